# prml_adapt

`prml_adapt` is the PRML adaptation engine of an archival optical-disc drive
controller, implemented on IHP SG13G2 for a long-life grade at 140 MHz, with a
150 MHz grade of the same layout in progress (revision 1.6, below). Each
cycle it equalizes four 8-bit read-channel samples with a FIR per lane, trains
the taps by sign-data LMS against a PR(1,2,2,2,1) target built from the
Viterbi detector's decisions, learns a 256-entry table of signal levels by
context, and streams that table to the detector at the end of every epoch. A
16-bit packet link from the drive controller configures it. The block holds
about 30,000 logic cells and ten 256x32 two-port SRAMs.

![Routed layout of the current base (runs repro-6 and signoff-21, layout of commit 3a63553), drawn by flow/scripts/layout_image.py](doc/images/prml_adapt_routed.png)

## Register crossing and the current base

The register crossing no longer lets a reset of one domain disturb data
that the other domain samples (the design review's section 7). The
`STATUS` clear bits travel in the held request data, and the held request
data and the read snapshot each load only while one flop of their own
domain is set, which that domain's reset clears (the specification,
section 6.3). A request now waits one more `clk_ctrl` edge after the
previous acknowledge, and a read returns its register at the edge that
raises the acknowledge. The RTL changed in commit 78e3944 and the SDC in
ae4cc07. The change is checked by `make unit-crossing` and by sign-off's
crossings check without an entry for the decoder's register, each seen to
fail on the crossing before the change (run crossing-1), and the rest of
the RTL is proven equal to release 1.5's (`make retime-equiv`).

The change needed a new base. The first one (runs repro-5 and signoff-20)
missed the 140 MHz cell-area goal by 3,965 um2. In it, the SRAMs' 2,540
constant inputs each had a tie cell of their own, 18,440 um2 (run
area-1). The current base shares them: after legal placement, neighbouring
constant inputs of one SRAM and one level share a tie, at most seven
within 20 um, and the other 2,000 ties go, so that no other cell moves
(commit dc2e1a3). Sharing them in the floorplan instead moved the whole
placement and stopped the route stage at -0.740 ns at 150 MHz (run area-2).
The fix stage now also buffers a driver of a pin over 0.6 ns of slew on a
path under zero setup slack, which took the worst setup slack from
-0.328 ns to -0.151 ns at 150 MHz and from +0.134 ns to +0.311 ns at
140 MHz (commit 3a63553). Two builds of commit dc2e1a3 into
empty folders, each carried on through the fix stage of commit 3a63553,
gave the same final DEF and GDS (run repro-6). Run signoff-21, `make
signoff` in a clean checkout of commit f40c7d5 on build A of run repro-6,
ended as follows:

- `prml_adapt` (140 MHz): `SIGNOFF PASS`, 29 checks with the five goals: setup +0.311 ns against the goal of 0.252 ns, hold +0.120 ns, 91.856 mW against 97.0 mW, cell area 637,509 um2 against 647,040 um2; with the fill grounded +0.120 ns, every end over +0.050 ns (run fill-27)
- `prml_adapt_150` (150 MHz): `SIGNOFF OPEN`, 27 checks passed, setup -0.151 ns and its goal open, as the pending list states
- own steps: 26 of 28 passed; `fill-timing-150` and the 150 MHz verdict fail, both on the pending list

The current base is built from `rtl/` in full by the committed stages; no
ECO script or patch of an earlier layout applies to it, and none is kept
for one. Release 1.5 (tag `v1.5`) holds both crossing faults. The current base is
signed off at 140 MHz and is not tagged: release 1.6 is to be the release
of both grades, and the 150 MHz grade is open.

## The 150 MHz grade (revision 1.6)

Revision 1.6 of the specification adds a speed grade of the same layout,
with `clk_chan` at 150 MHz (600 Msample/s), signed off by its own
configuration, `signoff/prml_adapt_150.toml`. The flow now closes the
layout at 150 MHz, and the configuration `prml_adapt` judges the same
layout at 140 MHz.

The grade is not signed off, and release 1.6 has not been made. On the
previous base (run speed-5's layout, commit 017a785), run signoff-19 gave
`SIGNOFF PASS` at 140 MHz (setup +0.567 ns) and `SIGNOFF OPEN` at
150 MHz, with +0.105 ns of bare setup against the grade's fill goal of
0.417 ns and -0.077 ns with the fill grounded (run fill-22). The goal is
the largest loss with the fill grounded among the ends under 0.5 ns of
bare slack, 0.367 ns (run fill-21), plus 0.050 ns. The ends that lose most
to the fill are on wires that cross the block between the sweep in the
middle and the learners' channels. Run speed-6, the eco stage repaired
against the grounded fill's parasitics on a trial copy, brought the
grounded worst to +0.025 ns with every item passing, one end still under
+0.050 ns, and left the SRAM reads (+0.111 ns bare) below that layout's own
goal of 0.247 ns.

The current base has -0.151 ns of bare setup at 150 MHz (run
signoff-21), at `in_row[10]` to `u_equalizer_1.product[15]` and then on
the sweep's lane-word adders (-0.115 ns), which runs speed-3 to speed-5
had closed on the previous base. Its setup item, the grade's goal and the
grounded-fill step stand in `signoff/pending`. No work on the 150 MHz
grade was done with the register-crossing change or the shared ties. The
next steps are a lead for the learners' SRAMs and the fill-aware repair as
a stage of the flow; neither has been built.

The two grades on the current base (run signoff-21; slack at slow for
setup and at fast for hold, power at the workload and the typical corner):

| | 140 MHz (`prml_adapt`) | 150 MHz (`prml_adapt_150`) |
|---|---|---|
| `clk_chan`, throughput | 7.1428 ns, 560 Msample/s | 6.6667 ns, 600 Msample/s |
| Setup, bare | +0.311 ns (goal 0.252) | -0.151 ns |
| Setup, fill grounded | +0.120 ns (run fill-27) | -0.342 ns, 15 ends under +0.050 ns |
| Hold | +0.120 ns | +0.120 ns |
| Power, sign-off | 91.856 mW (goal 97.0) | 98.373 mW (goal 103.9) |
| Cell area | 637,509 um2 (goal 647,040) | the same layout |
| Static IR drop, worst rail | 0.99 mV (0.083%) | 1.06 mV (0.088%) |
| Clock skew and insertion, slow | 0.445 ns and 2.745 ns | the same |
| Verdict | `SIGNOFF PASS` | `SIGNOFF OPEN` |

The access-count power was not run on this base; on the previous base it
read 106.2 mW at 140 MHz and 113.6 mW at 150 MHz (run signoff-19).

Worst setup paths at 150 MHz, before and after (sign-off's extraction,
slow corner):

| Layout | Start | End | Slack (ns) |
|---|---|---|---|
| Release 1.5 (run speed-1) | `u_delay_line.row_count[2]` | `u_delay_line.status_address[7]` | -0.179 |
| Release 1.5 (run speed-1) | `u_tap_trainer.subtract[18]` | `u_tap_trainer.accumulator[2]` | -0.099 |
| Release 1.5 (run speed-1) | `in_row[5]` | `u_equalizer_0.product[16]` | -0.063 |
| Release 1.5 (run speed-1) | raw SRAM `A_DOUT[23]` | `u_delay_line.raw_read[23]` | -0.016 |
| Run signoff-19 | equalized SRAM `A_DOUT[19]` | `u_delay_line.eq_read[19]` | +0.105 |
| Run signoff-19 | `u_sweep.lane_word_0[0]` | `u_sweep.pair_count_01[10]` | +0.123 |
| Run signoff-19 | `in_row_prev1[17]` | `u_equalizer_0.product[52]` | +0.165 |
| Run signoff-20 | `u_sweep.lane_word_1[2]` | `u_sweep.pair_count_01[10]` | -0.092 |
| Run signoff-21 | `in_row[10]` | `u_equalizer_1.product[15]` | -0.151 |
| Run signoff-21 | `u_sweep.lane_word_1[1]` | `u_sweep.pair_count_01[11]` | -0.115 |

Release 1.5's layout missed 150 MHz on 28 ends in four classes (run
speed-1). The equalized-row address now counts on its own and the context
unit forms the trainer's error a stage ahead, both proven equal to release
1.5's RTL cycle by cycle (`make retime-equiv`); the read registers sit at
their SRAM's pins; the tree stage aims each SRAM's clock up to 0.3 ns ahead
of its read registers and removes the rebuffer chains that setup repair
left (runs speed-2 to speed-5). The design review's section 6 lists DR-14
to DR-18 and the risks of these changes with the run that answers each.

Targets of both grades on the previous base, run signoff-19 (the current base reads as in the first table of this section):

| Target | 140 MHz | 150 MHz |
|---|---|---|
| Sign-off | `SIGNOFF PASS`, 29 checks | `SIGNOFF OPEN`, 28 checks passed, goals open |
| Setup at slow, both modes | +0.567 ns | +0.105 ns |
| Setup margin for the chip's fill (goal) | at least 0.252 ns: met | at least 0.417 ns: open |
| Hold at every corner, both modes | +0.128 ns at fast | +0.128 ns at fast |
| Crossing and reset bounds | 7.1428 ns | 6.6667 ns |
| Power at the workload (goal) | 91.419 mW, at most 97.0 | 97.741 mW, at most 103.9 |
| Cell area (goal, 140 MHz) | 638,250 um2, at most 647,040 | the same layout |
| Throughput (goal) | 560 Msample/s | 600 Msample/s, at least 600 |
| Clock skew and insertion, slow | 0.519 ns and 2.711 ns, limits 0.6 and 3.0 | the same |
| Clock-pin slew, typical | 82 ps, limit 120 ps | the same |
| SRAM read setup, input setup and hold | every SRAM, every corner (clock report) | every SRAM, every corner, worst read +0.105 ns |
| Clock nets above the leaves | 264, no fault (clock-route check) | the same |
| Grounded fill, every end at least +0.050 ns | +0.385 ns (run fill-23) | -0.077 ns: open (`fill-timing-150`) |
| DRC with the extra rules, LVS, antenna, routing | pass | pass |
| IR drop, 3% per rail | 0.08% | 0.08% |
| Scan shift and four-state simulations, chains, floorplan | pass | the same netlist |
| Mutants, coverage, equivalence, gate-level simulation | pass; control mutant 105 (release 1.5's 104) survives | pass |
| Hand-off views against the layout's timing | 10 ps, passes | 10 ps, passes |
| Abstract against release 1.1's | equal | the same abstract |
| Equal rebuilds of the new base | not run | not run |

Release 1.5 is commit a04ce26 (run signoff-18), tagged `v1.5`, with
`SIGNOFF PASS` and `signoff run --release` passed (29 checks). Its layout, a new
full-mask base built from `rtl/` at commit c30afcd, was built twice into
empty folders with equal final DEF and GDS (run repro-4). Run signoff-18,
`make signoff` in a clean checkout of commit ee706fe on that build, ended
with `SIGNOFF PASS` (28 checks, the goals among them, the setup-margin goal
too) and every own step passing (17 of 17): setup +0.283 ns at slow
against the goal of 0.252 ns, hold +0.109 ns at fast, 90.531 mW at the
workload against 97.0 mW, and cell area 635,622 um2 against 647,040 um2.

Release 1.5 differs from release 1.4 as follows.

- The block is timed with a metal fill that meets the kit's density.
  `flow/fill.toml` holds the fill rules, which the specification (section
  10.6) hands to the chip, and `make fill-timing` and `make fill-density`
  fill a copy of the layout, time it and run the kit's density deck on it
  through sign-off. The integration notes (section 9.1) give the reason for
  each spacing.
- Each level learner selects the sweep's bank from its own copy of the
  active bank, one edge behind it, because the single select crossed the
  strip to all eight banks and failed setup with that fill (run fill-19).
  No function at the ports changes, the locked bench passes unchanged, and
  the new case `bank_swap` runs in the bench entry with `epoch_length`. The
  design review's section 5 lists the risks with the case or run that
  answers each.
- The sign-off configuration holds the bare layout's setup slack to at
  least 0.252 ns: the loss of run fill-20 with the fill grounded, 0.202 ns,
  plus a guard of 0.050 ns.
- The integration notes give the chip a power budget from the SRAMs'
  access counts beside sign-off's figure (section 3.4), and the supply
  table of the release run (section 3.2).

Metal fill, releases 1.4 and 1.5 (slack at slow and fast in ns; the filled
layout reads as the bare one, since sign-off's extraction does not see
fill; grounded fill bounds its coupling from above):

| | Release 1.4, platform's rules (run fill-18) | Release 1.4, own rules (run fill-19) | Release 1.5, own rules (run fill-20) |
|---|---|---|---|
| Spacing to metal, Metal1 / Metal2 and Metal3 / Metal4 and Metal5 / TopMetal1 (um) | 1.0 / 1.0 / 1.0 / 4.9 | 0.42 / 0.7 / 1.5 / 4.9 | 0.42 / 0.7 / 1.5 / 4.9 |
| Spacing between fill (um) | 1.2 (3.0 on TopMetal1) | 0.42 / 0.42 / 0.6 / 3.0 | 0.42 / 0.42 / 0.6 / 3.0 |
| Shapes (um) | 2 x 5 (5 x 10 on TopMetal1) | squares of 5, 3, 2, 1 (10, 5 on TopMetal1) | the same |
| Global density, Metal1 to Metal5, TopMetal1 | 26.6, 24.7, 28.3, 32.3, 33.9, 41.4% | 43.3, 37.0, 37.5, 42.1, 43.0, 41.6% | 43.3, 37.5, 38.3, 42.8, 43.5, 41.6% |
| Least 800 um window, Metal1 to Metal5 | 23.7, 14.4, 18.2, 23.6, 27.8% | 42.7, 28.9, 28.1, 34.6, 33.9% | 42.6, 28.6, 27.9, 36.1, 34.1% |
| Kit's density deck | not run | metal rules pass; AFil.g and TM2.c fail (the chip's layers) | the same |
| Net capacitance added, grounded | 4.15% | 7.90% | 8.04% |
| Setup, bare / filled / grounded | +0.179 / +0.179 / +0.026 | +0.179 / +0.179 / -0.076 | +0.283 / +0.283 / +0.081 |
| Hold at fast, bare / filled / grounded | +0.049 / +0.049 / +0.054 | +0.049 / +0.049 / +0.067 | +0.109 / +0.109 / +0.106 |
| Every slack and electrical item, grounded | pass | setup fails | pass |

Worst setup paths at slow, before and after (sign-off's own extraction,
bare and with the fill grounded):

| Layout | Start | End | Bare (ns) | Grounded (ns) |
|---|---|---|---|---|
| Release 1.4 (runs signoff-17, fill-19) | `u_sweep.active_bank/Q` | `u_learner_2.u_bank_1.u_macro/B_DIN[26]` | +0.179 | -0.054 |
| Release 1.4 (runs signoff-17, fill-19) | `u_sweep.active_bank/Q` | `u_learner_1.u_bank_1.u_macro/B_ADDR[2]` | +0.193 | -0.076 |
| Release 1.5 (runs signoff-18, fill-20) | `u_delay_line.row_count[2]/Q` | `u_delay_line.status_address[7]/D` | +0.283 | +0.081 |
| Release 1.5 (runs signoff-18, fill-20) | `u_delay_line.row_count[2]/Q` | `u_delay_line.row_status[81]/D` | +0.293 | +0.150 |

Power at the workload, corner typ_1p20V_25C, by group (`make power-report`;
release 1.4 from run signoff-17, release 1.5 from run signoff-18):

| Group | Release 1.4 (mW) | Release 1.5 (mW) | Change (mW) |
|---|---|---|---|
| SRAM, delay line | 16.943 | 16.943 | 0.000 |
| SRAM, accumulator banks | 17.708 | 17.708 | 0.000 |
| Clock network, buffers and gates | 14.978 | 14.031 | -0.947 |
| Register clock pins | 17.568 | 17.570 | +0.002 |
| Registers | 8.674 | 8.666 | -0.008 |
| Port buffers | 0.147 | 0.148 | +0.001 |
| Repair cells | 7.023 | 6.876 | -0.147 |
| Other logic | 8.519 | 8.343 | -0.176 |
| Sum of groups | 91.561 | 90.286 | -1.275 |
| Sign-off `power_mw` | 91.804 | 90.531 | -1.273 |

Sign-off reads each accumulator bank with its enables' duty squared; the
access count puts the block at 105.3 mW, the figure that the chip should
budget for (the integration notes, section 3.4).

Hold cells and port delay cells that remain in release 1.5 (`make
hold-cells` on run signoff-18's layout, `runs/signoff-18-hold-cells.rpt`;
power from `make power-report` on the same run). The reasons are those of
release 1.4, given in the README at tag `v1.4`.

| Repair | Cells | mW |
|---|---|---|
| `repair_timing -hold` in the route and eco stages | 1,088 | 0.984 |
| Route stage's delay cells at SRAM inputs | 469 | 0.572 |
| Eco stage's delay cells at ends near hold | 144 | 0.092 |
| Eco stage's delay cells in front of output port buffers | 74 | 0.065 |

What stays open is listed under "Known limits" below.

Release 1.4 is commit 9ebcad6 (run signoff-17), tagged `v1.4`, with
`SIGNOFF PASS` and `signoff run --release` passed (29 checks), and stays
buildable from that commit: its base was built twice with equal final DEF
and GDS (run repro-3).

Release 1.3 is commit 66fb922 (runs signoff-14 and signoff-15), tagged
`v1.3`, with `SIGNOFF PASS` and `signoff run --release` passed. It stays
buildable from that commit.

Release 1.2 is commit 1898b3f (runs signoff-12 and signoff-13), tagged
`v1.2`, and stays buildable from that commit; its layout is not rebuilt
exactly (see above).

Release 1.1 is commit 0c829e8 (run signoff-11), tagged `v1.1`, and stays
buildable from that commit: run signoff-11, a fresh clone of 675a284 with an
empty build, ended with `SIGNOFF PASS` (28 checks), setup +0.261 ns and hold
+0.099 ns, and `signoff run --release` passed at 0c829e8. Release 1.0 is
commit b5b46f2 (runs signoff-4 and signoff-5), tagged `v1.0`; its layout has
802 faults under the project's clock-route rule. Earlier runs are in
`runs/`.

The pending list holds the 150 MHz grade's two open items; the sign-off tool accepts one list of open items,
so there is no separate `tb/pending`, and the bench has no open item.

The RTL is frozen at commit b80101b. After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Commit ec3a52d changed it for revision 1.3 of the specification, the
commits of release 1.4 for revision 1.4, commit c30afcd for release 1.5,
with run fill-19 as its reason, commits a366d45 and eb93b0e for the 150 MHz
grade (the design review's section 6), and commit 78e3944 for the
register-crossing faults of the design review's section 7.

## Targets and results

The table below is release 1.5's. Each result names the run that produced
it. Runs are recorded in `runs/`. The sign-off results (`doc/results.rst`)
are now generated from run signoff-21's 140 MHz run on the current base,
whose figures the first section gives; release 1.5's are those of its tag.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, goals (5), equiv, rtl and gatesim among them (lock compared in the project's checkout, passes) | signoff-18 (ee706fe) |
| Sign-off, earlier releases | SIGNOFF PASS | SIGNOFF PASS, and `--release` passed, each: releases 1.4, 1.3, 1.2 and 1.1 | signoff-17 (79a316e), signoff-15 (a0d4f7b), signoff-13 (1898b3f), signoff-11 (0c829e8) |
| Setup margin for the chip's fill | at least 0.252 ns at slow (release 1.5's goal: the grounded fill's loss of 0.202 ns plus 0.050 ns) | +0.283 ns | signoff-18, fill-20 |
| Timing with the fill of the specification's section 10.6 | every slack and electrical item with the fill grounded | all pass; setup +0.081 ns, hold +0.106 ns at fast | fill-20 |
| Metal density with that fill | the kit's density rules on Metal1 to Metal5 and TopMetal1 | all pass; AFil.g (Activ 33.1%) and TM2.c fail, on layers that are the chip's | fill-20 |
| Power at the workload, typical | at most 97.0 mW (release 1.4's goal, 10% under release 1.3) | 90.531 mW (release 1.4: 91.804 mW); 105.3 mW by the SRAMs' access counts | signoff-18 |
| Cell area | at most 647,040 um2 (release 1.3's) | 635,622 um2 | signoff-18 |
| Base rebuilt exactly | two builds of the release commit into empty folders | same final DEF and GDS, one clone with an empty HOME and a bare environment | repro-4 |
| Netlist against revision 1.5 | proved | equiv against the resynthesized RTL and rtl against the RTL pass; gatesim runs the bench on the netlist | signoff-18 |
| Channel clock, slow corner with OCV and aging | 140 MHz (7.1428 ns) | setup +0.283 ns | signoff-18 |
| Hold at every corner, both modes | no violation | met, worst +0.109 ns at fast (`u_delay_line.row_status[88]` to `row_status[93]`, a scan input) | signoff-18 |
| Slew | 1.2 ns (SDC) | met | signoff-18 |
| Capacitance | 300 fF (SDC), the SRAM outputs' own limits | met | signoff-18 |
| Buffer at each port | every switching port | met | signoff-18 |
| Equalizer latency, sample to equalized output | at most 7 cycles | 6 cycles, checked by the bench at every stream | signoff-18 (bench) |
| Sustained throughput | 560 Msample/s | 560 (`bench_msample_per_s`) | bench `test=workload`, signoff-18 |
| Cells | at most 62,000 | 31,590 logic cells of the revision's synthesis (5 taps), sign-off's size check | signoff-18 |
| Die area | at most 2,958,400 um2 | 2,958,303 um2 (3,274.56 x 903.42 um), core 3,254.4 x 880.7 um, release 1.1's outline taken as given | signoff-18 |
| Abstract against release 1.1's | same outline, pins and supply pins | the same: 152 signal and 2 supply pins (`make abstract-compare`) | signoff-18 |
| Antenna data at the pins | gate and diffusion areas from the final netlist | abstract check with the areas against the final DEF passes; 70 input diodes | signoff-18 |
| Spare cells | 1 to 2% of the logic cells, a whole group near every cell | 528 cells in 33 groups, all whole; every cell within 296.0 um of a whole group | signoff-18 |
| Starting utilization | 52% (release 1.1, which set the outline) | 51.53% at the floorplan with tie cells and scan flops, judged near 52% by the floorplan check | signoff-18 |
| Global route overflow | 0 | 0 | repro-4 |
| Router markers, antenna | 0 | 0, antenna checks pass | repro-4, signoff-18 |
| Routing and LVS | no open or short | routing and LVS pass | signoff-18 |
| DRC | clean | clean (0 violations, the kit's extra rules included) | signoff-18 |
| Mutants caught | 85% of 30, 70% of 20 control | 100% and 95%; control mutant 104 survives (see "Known limits") | signoff-18 |
| Coverage | 90% lines and branches | 100% and 100% (869 lines, 347 branches), one exclusion with its reason | signoff-18 |
| Revision 1.3 cases | fail on release 1.2's RTL | `sparse` and `sparse_reset` fail on `base/rtl` and pass on `rtl` (`make bench-base`) | CI |
| Scan | 8 chains, one domain each | 7 chains of 564 or 565 flops on clk_chan, 122 on clk_ctrl; shift simulation of 6_final.v passes | signoff-18 |
| Clock skew, insertion delay | 0.6 ns, 3.0 ns | 0.544 ns, 2.755 ns at slow (own clock report, extracted); sign-off's clock_skew_ns 0.547 | signoff-18 |
| Clock-pin slew at the typical corner | 120 ps (review), 150 ps (sign-off) | 118 ps on clk_chan, 93 ps on clk_ctrl (own report); sign-off's clocks check passes (118.15 ps) | signoff-18 |
| Clock nets above the leaves on Metal4 and Metal5 | pin-access stubs of at most 1.0 um, twice the minimum width and spacing | no fault on any of the 225 nets (clock-route check) | signoff-18 |
| SRAM read paths and input hold (DR-5) | met at every corner | read +0.445 ns (slow), input hold +0.138 ns (fast); each SRAM's clock leads its read registers by at most 0.140 ns at slow, within the plan's 0.3 ns (own report) | signoff-18 |
| Hand-off views against the block's timing | 10 ps | 0.1 ps at every corner, 426 arcs each | signoff-18 |
| Static IR drop | 3% per rail | 0.066% worst rail (0.788 mV, VSS) | signoff-18 |

## Known limits

The limits below were found by runs or by reading the flow, and are open.
None of them is a sign-off item; each is stated with the run that shows it.

- Control mutant 105 (`u_sweep.sweep_active` stuck at 1 in `sweep_busy`,
  release 1.5's 104,
  numbered 102 in release 1.3) survives. `sweep_busy` only widens the
  learner lanes' clock-gate enables, so the mutant changes no port. Run
  mutant-1 tried two tests, and a lockstep comparison of the RTL and the
  mutant on every output for 5 million random channel cycles found no
  difference. The design and the bench are unchanged.
- The eco stage still draws every signal wire again after its repair. Run
  inc-1 routed only the touched nets cleanly once a second attempt took
  their neighbours from the first attempt's markers, and no rule chooses
  those neighbours in advance for an eco's several hundred touched nets.
  Releases 1.4 and 1.5 were built without such a trial.
- The route and eco stages' setup margins (0.5 ns and 0.35 ns) and the
  route stage's hold margin (0.08 ns) come from release 1.3's measured
  losses (run repro-2) with a stated guard; the 20% slew and capacitance
  margins stay, since an SRAM output read 20.6% over its repaired
  capacitance once drawn again (run signoff-15, 61.76 fF against 51.2 fF).
  `repair_timing -recover_power` after the eco stage's setup repair
  saved 0.196 mW and broke setup and recovery at slow (run power-4), so it
  is left out.
- Power was judged at the route stage (run power-2), not at placement or
  the clock tree: sign-off's power check needs routed nets, and the flow
  has no workload activity of its own before routing.
- Sign-off times an SRAM's power from the probability of its enable pins
  multiplied as if independent, while the wrapper ties A_MEN to A_REN and
  B_MEN to B_WEN. It therefore reads each accumulator bank below the
  macro's access energies (3.80 against 5.48 mW on release 1.3, run
  power-1), and the saving of revision 1.4 falls with the square of the
  access rate there. The goal is judged on sign-off's figure; the power
  report gives the access-count estimate beside it.
- Two candidates of the power plan were measured and not made: combining
  back-to-back updates of one context (2.3% of the workload's updates) and
  a clock gate on the equalizers' tap copies (about 1 mW), the latter
  because each gated branch costs clock skew.
- The case `group_learn` lines its learning disable up with an update in
  flight by the timing of the crossing at the bench's period; a change of
  the crossing or of the program before the write could leave it passing
  without testing that. The case `group_edges` shows a stale read in one
  lane and one context, by 4 quarter-LSB of one level.
- That a set of `STATUS.sparse_level` wins over a clear at the same edge
  is proved by the equivalence checks against the RTL, not tested by the
  bench: the two cannot be lined up from the ports through the crossing.
- The clock inputs `clk_chan` and `clk_ctrl` have no antenna diode, because
  their nets are held to Metal4 and Metal5. The abstract states their gate
  areas, and a long chip wire into either needs a diode on the chip's side.
  The abstract's antenna areas are the netlist's alone; the block's own
  wires between pin and gate are not stated.
- The block is timed with the fill rules of the specification, section
  10.6, and with that fill grounded, an upper bound, every slack and
  electrical item passes (run fill-20). A chip fill that is denser, closer
  to the block's shapes or drawn on another grid was not timed, and the
  chip's own extraction was not run. The kit's Activ density rule (AFil.g,
  35%) fails on the block alone at 33.1%, and its TopMetal2 rule fails since
  the block draws none; both layers are the chip's. The block's GDS holds
  no fill.
- The learners' copy of the bank select may lag the swap by up to seven
  edges without a visible effect at the ports, since the first SRAM read of
  a sweep comes eight edges after the swap. Only the learner's assertion
  `sweep_bank_one_edge` fails a lag of two to seven edges (the sign-off
  fault lags it by two); the assertion of the brief's form,
  `sweep_bank_in_use`, and the level checks fail at eight. The assertions
  are off only while the channel reset is asserted, so a simulation that
  starts from random values fires them before the first reset; the locked
  bench, coverage and gate-level runs start from known values. Icarus does
  not parse them, and no flow compiles the RTL with Icarus.
- The register-crossing unit test stands for a late reset branch by forcing
  two flops for one edge. No simulation runs a reset tree with skew or
  metastable flops, and sign-off's crossings check judges the structure of
  a crossing, not the stability of its data.
- The crossing needs a `clk_chan` period of at most four `clk_ctrl`
  periods, which the specification (section 6.1) now states; with a
  slower channel clock a controller reset can go unseen by the channel
  (design review DR-22, shown at 95 ns to 120 ns by a simulation that is
  not among the project's tests). The RTL is not changed for it, since both
  grades run the channel clock at under half a `clk_ctrl` period.
- In each learner Yosys merges `issue_bank`, which has the same input,
  clock and reset, into the kept bank-select copy, as it did in release
  1.5; the netlist check counts the copies by name.
- The 150 MHz grade is not signed off (the pending list). The current base
  misses 150 MHz by 0.151 ns, on an equalizer product and the sweep's
  lane-word adders (run signoff-21), which the previous base met
  (+0.105 ns, run signoff-19), and ends on the wires between the sweep and
  the learners lose up to 0.367 ns with the fill grounded.
  Run speed-6 repaired the eco stage against the grounded fill on a trial
  copy of the stage, which is not in the committed flow, and left the SRAM
  reads as the binding ends (+0.111 ns). The learners' SRAMs have no clock
  lead, since their read registers' leaf nets have no room one level up.
- The sweep's lane-word adders join lane words that sit beside the western
  learners to pair sums beside the eastern ones, 1.8 mm apart, so their
  slack follows each placement: -0.740 ns at global route at 150 MHz when
  the ties were shared before placement, against -0.400 ns on the current
  base (runs area-2 and repro-6).
- The current base was built twice into empty folders with equal final
  DEF and GDS (run repro-6). In run area-2, two builds of another commit
  differed after the tree stage in the orientation of two cells, which
  `optimize_mirroring` set; further runs of that step on the same database
  were equal, and the cause is not known. A rebuild can therefore differ
  from the base, though no repro run of a committed base has.
- The route stage's setup repair leaves chains of rebuffer cells, which
  the tree stage removes after its own repair: 352 chained rebuffers in the
  current base (295 in run signoff-20's layout). Removing them at global route crashed OpenROAD
  (`remove_buffers` with global-route parasitics), and on a stopped
  database the removal did not improve the worst end (run area-2), so the
  flow keeps them.
- The fix stage leaves every wire of the eco stage in place, and the router
  reads about 220 spacing faults on the clock nets' wires that it cannot
  mend (232 on the current base, run repro-6); the stage lists them, and
  sign-off's routing, DRC and LVS checks and the clock-route check judge
  the same wires (runs fix-1 and signoff-21). Its buffer for weak drivers
  on failing paths looks only at pins over 0.6 ns of slew, the one kind of
  loss that the eco redraw left on the current base (run repro-6). The eco stage's
  redraw of every wire still moves the setup slack by up to 0.23 ns at
  150 MHz from one repair to the next (runs eco-7 and eco-8).
- The chip's power budget, 105.3 mW, prices the SRAMs' access counts at
  the macro's typical energies; its IR drop of about 0.08% is the sign-off
  drop scaled by the current, not a run of its own.
- The flow reads the constraints before its corners and parasitics, and
  then times output ports against a reference register clocked 0.22 ns
  after the clock's mean arrival at fast (run signoff-8). The flow is the
  more pessimistic, so the gap costs delay cells at output ports (74 in
  release 1.5) and hides no miss.
- The release run's DRC leaves out the kit's extra rules for a release of
  over 10,000 cells; the whole runs ran them.
- The hold margin at fast is 109 ps at sign-off (run signoff-18). Ends
  that were within 0.12 ns of hold before the eco stage's redraw but had
  under 1.0 ns of setup slack get no delay cell and rely on the repair's
  0.05 ns margin less what the redraw takes (about 0.08 ns in the flow's
  reading, run repro-3); sign-off reads every end above +0.109 ns.
- Release 1.2's own layout cannot be rebuilt exactly: its eco stage
  numbered its slew buffers in the order of the timer's handles (runs
  signoff-12 and repro-1).

## Own checks

Each of the project's own checks is seen to fail on a bad input, as listed
in the table below.

| Check | Seen to fail on |
|---|---|
| Stage checks (`flow/scripts/checks.tcl`): unconstrained endpoints, SDC commands matching nothing, SRAM placement, supply pins, buffers driving nothing (spares excepted), ports without a buffer of their own or an input without its antenna diode, spares moved, resized, used or removed, and a cell farther than 320 um from a whole spare group (one whose spares drive no cell outside the spares) | faults planted in scratch copies of the floorplan and the stitched database, in CI (`flow-faults`): among them a missing diode, a moved, a used and a resized spare, three spare groups removed and three groups put in service |
| Floorplan and utilization, release 1.1's outline, scan chains (`scripts/check_floorplan.py`) | faults planted in a scratch copy of the floorplan and placement facts, in CI (`flow-faults`), a die 0.48 um wider among them |
| Scan shift and four-state simulations (`scripts/scan_shift_sim.py`, `scripts/xcheck_sim.py`) | faults planted in the netlists, in CI (`netlist-faults`) |
| Clock-route check (`scripts/clock_route_check.py`) | generated DEFs with off-layer, narrow, unrouted and gated faults, pin-access stubs over the bound or outside the cell, and Metal4 and Metal5 neighbours closer than twice the minimum spacing (a signal wire at 0.21 um, a corner at 0.41 um, a signal via pad and a supply strap at 0.30 um, a short), with clean copies at 0.42 um and at a 0.424 um corner, in CI (`clock-route-faults`) |
| Clock report (`scripts/clock_report.tcl`) | the 100 um-street scratch layout of run route-1: clock-pin slew 204 ps at typical; its SRAM items read against faulty copies of each grade's constraints (`make clock-report-faults GRADE=140` and `GRADE=150`, steps of `make signoff`): a channel period of 6.0 ns in the grade's file (read setup -0.589 ns at 140 MHz and -0.574 ns at 150 MHz on release 1.5's layout) and 0.5 ns of hold uncertainty (input hold -0.216 ns at fast) |
| GDS stream check (`flow/scripts/stream_gds.py`) | the DEF read with relative LEF paths: 5 via cells missing (run route-2) |
| Abstract check (`scripts/check_lef.py`), with the pins' antenna areas against the final DEF | a pin moved to Metal3, `clk_ctrl`'s Metal5 pin moved to Metal3, a narrower die, a TopMetal1 obstruction, integration notes without `clk_ctrl`'s row in the pin table, a gate area off by 0.0005 um2, a dropped gate and a dropped diffusion statement, and a diffusion area where there is none (`make views-faults`, a step of `make signoff`) |
| Pin compatibility with release 1.1 (`scripts/compare_lef.py`) | copies of release 1.1's abstract with a pin moved, the outline changed, a pin dropped, a supply strap moved and the file cut short (`make abstract-compare-faults`, a step of `make signoff`) |
| Fill timing report and fill rules (`scripts/fill_timing.py`) | five bad copies of its inputs, three bad rules files (a layer missing, TopMetal2 filled, sizes smallest first) and a density run without a drc check (`make fill-timing-faults`, run on run fill-19's results) |
| Grounded-fill margin (`scripts/fill_timing.py grounded`): every late end of every mode and corner at least `FILL_SETUP_MIN` (0.050 ns) with the fill grounded | a margin 1 ps over the worst end, a table cut before its end line, a missing table, a shift-mode end planted under the margin and a failed slack check, on copies of run speed-1's 140 MHz tables (`make fill-timing-faults`); release 1.5's layout at 150 MHz, 46 ends under the margin |
| Whole-top equivalence with release 1.5's RTL, the register-crossing change applied to it (`scripts/retime_equiv.sh`, `tests/cases/retime/register_crossing.patch`) | a copy of the RTL whose equalized-row counter starts at 250 (`make retime-equiv-faults`, in CI and `make signoff`) |
| Register-crossing unit test (`scripts/unit_crossing.sh`, `tests/unit/register_crossing_tb.sv`): the read snapshot and the held request data hold when a late reset branch clears the handshake flops ahead of the up levels | the crossing before commit 78e3944 (four checks fail, run crossing-1), and copies with either load enable built from several flops again (`make unit-crossing-faults`, in CI and `make signoff`, and two of sign-off's faults) |
| Bank-select copies in the synthesized netlist (`scripts/check_bank_copies.py`) | a copy of the netlist in which one copy serves all four learners (`make check-bank-copies-faults`, in CI and `make signoff`), and a scratch synthesis with the four copies on one clock and no keep attribute |
| The 150 MHz design file against `design.json` (`scripts/ci.sh`, step `designs`) | a copy that had drifted in its bench runs |
| Clock-net router markers (`scripts/clock_spacing.py`) | a planted same-net gap of 0.15 um (judged a real fault), one of 0.30 um (judged false), and cut, missing or short router reports (`make clock-spacing-faults`) |
| Interface check (`scripts/interface_check.tcl`) | a fast view written with three corners loaded (2,139 ps off), a truncated view, a deleted hold arc and the project's SDC in place of the standalone one, each run once on the views of run signoff-2; not repeated by a make target |
| Bench cases of revision 1.3 (`sparse` and `sparse_reset`, run by `scripts/bench_base.sh`) | release 1.2's RTL (`base/rtl`), on which both fail while they pass on the revision's RTL (`make bench-base`, in CI) |
| Power report by group (`flow/scripts/power_groups.tcl`) | the activity without the SRAM pins' lines, the SRAM pins without toggles, sign-off's `power_mw` doubled, another SRAM's Liberty and a missing SPEF (`make power-report-faults`, run power-1; needs a finished sign-off run, so not in CI) |
| Hold cell census (`scripts/hold_cells.py`) | the power grid's database, which has no hold cell (`make hold-cells-faults`), and a missing database, run once on run signoff-16's build; not in CI |
| Build comparison (`scripts/compare_builds.py`): final DEF and GDS of two build folders, GDS dates left out | copies of a final layout with a component moved by 0.48 um, a boundary byte changed, the GDS and the DEF cut short, the DEF missing and the same file given twice, and copies that differ only in dates, which pass (`make base-compare-faults`, a step of `make signoff`) |
| Results document (`scripts/results.py`) | eleven damaged copies of a sign-off folder (`make results-faults`, a step of `make signoff` after the results document; needs a finished sign-off run, so not in CI); all eleven caught on run signoff-7's folder with its clock reports written again in the current format |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from a whole run signs the block off. It also needs Yosys
(with `read_slang`), OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3.11 or later and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform in `$FLOW_HOME`.

## Sign-off configurations

One layout is signed off at two grades of the channel clock, each by its
own configuration in `signoff/`. Both include the layout, macro, port,
crossing, inserted-logic and coverage settings of
`signoff/prml_adapt.shared.toml` and the power workload and IR feed points
of `signoff/prml_adapt.power.toml`. They differ as the table below lists.

| | `prml_adapt` (140 MHz) | `prml_adapt_150` (150 MHz) |
|---|---|---|
| Locked limits | `signoff/prml_adapt.limits.toml` | `signoff/prml_adapt_150.limits.toml` |
| `clk_chan` period and setup uncertainty | 7.1428 ns, 0.2143 ns | 6.6667 ns, 0.200 ns |
| Crossing and reset bounds | 7.1428 ns | 6.6667 ns |
| Design file, whose `clk_chan` period the bench runs at | `design.json` | `designs/prml_adapt_150.json` |
| Constraints, functional and shift mode | `constraints/prml_adapt_func.sdc`, `prml_adapt_shift.sdc` | `constraints/prml_adapt_150_func.sdc`, `prml_adapt_150_shift.sdc` |
| Throughput goal | `bench_msample_per_s` at least 560 | `msample_per_s_150`, which is `bench_msample_per_s` x 150/140, at least 600 |
| Power goal at the workload | 97.0 mW | 103.9 mW |
| Cell area goal | 647,040 um2 | none |
| Setup-margin goal | 0.252 ns | not set yet, taken from a fill run of the layout at 150 MHz |
| Sign-off folder | `build/signoff/prml_adapt` | `build/signoff/prml_adapt_150` |

Each grade's constraints source its grade file (`prml_adapt_grade.sdc` or
`prml_adapt_150_grade.sdc`), which sets the channel period and its setup
uncertainty once, and then the mode's file (`prml_adapt_func_mode.sdc` or
`prml_adapt_shift_mode.sdc`) with `prml_adapt_common.sdc`. Every crossing
and reset bound is one channel period of the grade. The flow closes the
layout with the 150 MHz grade's functional constraints.

## Test command

    bash .ci/run

It runs `make ci`: a check that the committed vectors equal the generator's
output, a check that `designs/prml_adapt_150.json` equals `design.json` but
for the channel clock and the flow's SDC,
`signoff run --only lock,design,bench,mutants,coverage` under
`prml_adapt` and `signoff run --only lock,design,bench` under
`prml_adapt_150`, whose bench runs at 150 MHz, the revision 1.3
cases of the bench on release 1.2's RTL, where they must fail (`make bench-base`), the equivalence
with release 1.5's RTL and the register-crossing unit test, each with its
planted faults, the flow through
placement and scan stitching with its own checks (stage checks, floorplan,
chains, scan shift simulation, four-state simulation), the planted faults
that each of those checks and the clock-route check must reject, and
`signoff run --early` on the stitched database under both configurations.
It closes with a line of passed and failed counts. The project's CI command ran in a fresh clone with an empty HOME and a bare environment and passed, 17 of 17 steps, at commit 8d8e247 in 639 s of step time.

## Build

Each stage saves its database in `build/prml_adapt/` and is redone only when
the content of its inputs changes. `THREADS` (default 4) is the thread count
of each OpenROAD run; detailed routing runs at `ROUTE_THREADS` (default 8).
`GRADE` (150, the default, or 140) selects the grade that the clock report,
the interface check and the fill timing judge. The targets are listed in
the table below.

| Target | Result |
|---|---|
| `make scan` | Synthesis of `rtl/`, floorplan on release 1.1's outline, power grid, placement (after which neighbouring constant inputs of one SRAM share a tie cell, up to seven within 20 um), scan stitching, a buffer at every port but the clocks, an antenna diode at every input but the clocks, and 33 spare groups, fixed and kept from repair (`4_scan.odb`, spare list `reports/4_scan.spares.tsv`) |
| `make route` | Clock tree with idle buffers removed (`5_cts.odb`); global route with repair (wires over 500 um split, 20% slew and capacitance margin, 0.5 ns setup and 0.08 ns hold margin, delay cells at SRAM inputs); detailed route and antenna repair (`6_route.odb`) |
| `make eco` | Repair on the extracted layout of `6_route.odb` (slew and capacitance with 20% margins): buffers at the drivers of nets over 1.0 ns and at the pin of any driver left over its capacitance limit, sg13g2_buf_4 buffers in front of clock pins more than 0.62 ns ahead of their clock's latest pin, setup (0.35 ns margin) and hold (0.05 ns), a delay cell at each end still within 0.12 ns of hold whose setup slack is over 1.0 ns, delay cells in front of output port buffers within 0.2 ns of hold; every wire is then drawn again on the route stage's guides, the clock nets above the leaves first and alone on Metal4 and Metal5, held as special nets while the rest is routed, and spliced back (`6_eco.odb`) |
| `make fix` | Every pin still over 1.1 ns of slew on the eco stage's redrawn wires (`6_eco.odb`), and every pin over 0.6 ns on a path under zero setup slack at slow, takes a sg13g2_buf_8 at its driver, and only the nets that it splits are routed again (`6_fix.odb`); router markers on other nets are listed in `reports/6_fix.other_markers.rpt` and left to sign-off's routing, DRC and LVS checks |
| `make finish` | The base, from `6_fix.odb`: extraction, final reports with the SRAM read and input-hold margins and the spares' count and distance, `6_final.odb`, `.def`, `.v`, `.spef`, the GDS, the layout picture and the picture with the spare groups marked |
| `make cell-area` | Standard-cell area of the final layout (`CELL_AREA_STAGE` for another stage) by master, by origin (netlist logic, repair, hold, spare, clock cells) and by what its tie cells drive; the total equals sign-off's `cell_area_um2` |
| `make base-compare COMPARE_A=... COMPARE_B=...` | The final DEF and GDS of two build folders compared, GDS dates left out |
| `make views` | Hand-off GDS, abstract with antenna areas at the pins (checked against the specification and the final DEF), netlist, standalone SDC of each mode at both grades (`prml_adapt_func.sdc`, `prml_adapt_shift.sdc`, `prml_adapt_150_func.sdc`, `prml_adapt_150_shift.sdc`), and Liberty and SPEF for each corner, the Liberty timed with the 150 MHz grade's functional constraints |
| `make abstract-compare` | The abstract against release 1.1's (`handoff/prml_adapt_1.1.lef`): outline, signal pins and supply pins |
| `make fill-timing FILL_SOURCE=...` | A layout folder filled by the rules of `flow/fill.toml` below TopMetal2, its metal density per layer and window, and `signoff run --only slack,electrical` under the grade's configuration on the bare, filled and grounded-fill copies; fails unless the grounded copy passes every slack and electrical item and keeps every setup end at `FILL_SETUP_MIN` (0.050 ns) or more |
| `make fill-density` | The kit's density deck on the filled copy of the last `make fill-timing`, through sign-off's drc check with a scratch configuration that sets `decks.density`; prints the deck's items |
| `make clock-spacing SPACING_SOURCE=...` | The router's own check of a final layout, each marker classified and judged by the kit's rules on the GDS |
| `make interface-check` | Each Liberty view timed against the block's own STA at its corner with the grade's functional constraints, 10 ps limit, and the grade's standalone SDC read in a plain session |
| `make clock-report` | Skew, insertion, clock-pin slew and each SRAM's read setup and input hold at every corner with the grade's functional constraints (`reports/clock_CORNER.rpt` at 140 MHz, `reports/clock_150_CORNER.rpt` at 150 MHz) |
| `make clock-report-faults` | The clock report on copies of the grade's constraints with the channel period cut to 6.0 ns and with 0.5 ns of hold uncertainty, each of which must fail |
| `make power-report POWER_SIGNOFF=...` | Sign-off's power at the workload split into SRAMs by role (with each macro's reads and writes per cycle), clock network (buffers, gates, register clock pins), registers, port buffers, repair cells and other logic, from a finished sign-off run's parasitics and activity; fails unless the groups sum to sign-off's `power_mw` within 1% |
| `make hold-cells` | Every hold cell of the final layout (the repairs' delay cells and hold buffers) followed to the pin that it delays, counted by repair, cell and destination (`reports/6_final.hold_cells.rpt`) |
| `make signoff` | Build to GDS, views and their checks, the abstract against release 1.1's and its planted faults, the build comparison's planted faults, the interface check at both grades, the floorplan and chain checks, the scan shift and four-state simulations of `6_final.v`, the clock report and its planted DR-5 faults at both grades, the clock-route check, the fill timing at 150 MHz, the whole `signoff run` of each configuration with `--record`, the results document of the 140 MHz run (`RUN=name`) and its planted faults |
| `make results RUN=... COMMIT=...` | `doc/results.rst` and `runs/RUN-excerpts.txt` from the last sign-off folder |
| `make ci` | The CI steps of the test command |

`make signoff` prints one line a step and ends with a count of passed and
failed steps. Only `SIGNOFF PASS` from its `signoff-140` and `signoff-150`
steps signs the block off at both grades.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, revision 1.5 of the specification |
| `base/rtl/` | Release 1.2's RTL, frozen, with a note of the commit it came from, on which `make bench-base` runs revision 1.3's cases |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | Vectors and bad inputs written by the project's generators |
| `constraints/` | SDC by grade (140 and 150 MHz) and mode (`func`, `shift`) |
| `designs/` | Design file of the 150 MHz grade |
| `flow/` | Kit-tightening script, the Yosys and OpenROAD stage scripts, and the fill rules that the block is timed with |
| `scripts/` | Floorplan and chain check, netlist simulations, clock report, clock-route check, abstract check, antenna areas and comparison with release 1.1, interface check, fill timing, clock-net router markers, hold cell census, results generator, CI and sign-off scripts |
| `tests/netlist/` | Testbenches of the netlist simulations |
| `tests/unit/` | Unit testbench of the register crossing |
| `tests/faults/` | Deliberate faults that sign-off's and the project's checks must catch |
| `signoff/` | Sign-off configurations of both grades and their shared settings, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes, generated sign-off results |
| `runs/` | Table of runs and their records |
| `handoff/` | Release 1.1's abstract, the reference for pin compatibility |
