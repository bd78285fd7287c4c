# prml_adapt

`prml_adapt` is the PRML adaptation engine of an archival optical-disc drive
controller, implemented on IHP SG13G2 for a long-life grade at 140 MHz. Each
cycle it equalizes four 8-bit read-channel samples with a FIR per lane, trains
the taps by sign-data LMS against a PR(1,2,2,2,1) target built from the
Viterbi detector's decisions, learns a 256-entry table of signal levels by
context, and streams that table to the detector at the end of every epoch. A
16-bit packet link from the drive controller configures it. The block holds
about 30,000 logic cells and ten 256x32 two-port SRAMs.

![Routed layout of run signoff-11 (commit 675a284), drawn by flow/scripts/layout_image.py; release 1.0's picture is in its tag](doc/images/prml_adapt_routed.png)

Release 1.1 is the commit that records run signoff-11, tagged `v1.1`. Its
layout was built by `make signoff` in a fresh clone of commit 675a284 with
an empty build folder (run signoff-11), which ended with `SIGNOFF PASS` (28
checks, DRC and LVS among them) and all 14 of its own steps passed, the
clock report and the clock-route check with layers, widths and spacing
among them (0 faults on 408 clock nets above the leaf buffers). Setup slack
is +0.261 ns and hold slack +0.099 ns. `signoff run --release` on that
build ended with `SIGNOFF PASS` (29 checks, the record's 17 figures
compared), with the run's record in the clone and again at the tagged
commit, 0c829e8. The release run's DRC leaves out
the kit's extra rules, which it skips for a release of over 10,000 cells;
the whole run signoff-11 ran them, clean. Neither run checks metal density:
the block carries no metal fill, which is left to the chip (integration
notes, section "Figures of the routed block").

Run signoff-11 repeats run signoff-10 (a clean checkout of 29685d3, the same
flow) on another machine. Up to the eco stage's repair the two agree at
every printed digit; from the clock nets' own route on they differ by a few
picoseconds (setup +0.261 ns against +0.264 ns), for a cause not found.
`signoff run --release` also passed on run signoff-10's build, at commit
e3e4c39. Earlier runs of this flow are in `runs/`: run signoff-8 (61323e2,
clean checkout) passed sign-off but had 68 clock-spacing faults, which
commit cbb4d28 removed, and run signoff-9 (cbb4d28) continued run
signoff-8's build.

Release 1.0 is commit b5b46f2, tagged `v1.0`. Its layout was built by
`make signoff` in a fresh clone at commit 4641a57 (run signoff-4), and
`make signoff` in a fresh clone at a35b846 on that build (run signoff-5)
ended with `SIGNOFF PASS`. `signoff run --release` at b5b46f2 also ended
with `SIGNOFF PASS` (29 checks). Release 1.0's layout has 802 faults on 176
of 271 clock nets above the leaf buffers under the project's clock-route
rule (clock nets above the leaves on Metal4 and Metal5 only, at twice the
minimum width and spacing), the closure's completion criterion.

The completion criterion is met on the layout of run signoff-11. The
pending list is empty; the sign-off tool accepts one list of open items, so
there is no separate `tb/pending`, and the bench has no open item. The
known limits of the block and its flow are listed under "Known limits"
below.

The RTL is frozen at commit b80101b. After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

Each result names the run that produced it. Runs are recorded in `runs/`,
and the sign-off figures of run signoff-11 (a clean checkout of 675a284)
are generated into the sign-off results (`doc/results.rst`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock compared in the project's checkout, passes) | signoff-11 (675a284, clean checkout) |
| Sign-off, release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` 29 checks | signoff-5 (a35b846), b5b46f2 |
| Channel clock, slow corner with OCV and aging | 140 MHz (7.1428 ns) | setup +0.261 ns | signoff-11 (675a284) |
| Hold at every corner, both modes | no violation | met, worst +0.099 ns at fast | signoff-11 (675a284) |
| Slew | 1.2 ns (SDC) | met | signoff-11 (675a284) |
| Capacitance | 300 fF (SDC), the SRAM outputs' own limits | met | signoff-11 (675a284) |
| Buffer at each port | every switching port | met | signoff-11 (675a284) |
| Equalizer latency, sample to equalized output | at most 7 cycles | 6 cycles, checked at every row | bench, signoff-8 (61323e2) |
| Sustained throughput | 560 Msample/s | 560 (`bench_msample_per_s`) | bench `test=workload`, signoff-11 (675a284) |
| Cells | at most 62,000 | 30,449 logic cells (5 taps), sign-off's size check | signoff-11 (675a284) |
| Die area | at most 2,958,400 um2 | 2,958,303 um2 (3,274.56 x 903.42 um), core 3,254.4 x 880.7 um | signoff-11 (675a284) |
| Starting utilization | 52% | 52.00% at the floorplan (floorplan check) | signoff-11 (675a284) |
| Global route overflow | 0 | 0 | signoff-11 (675a284) |
| Router markers, antenna | 0 | 0, antenna check passes | signoff-11 (675a284) |
| Routing and LVS | no open or short | routing and LVS pass | signoff-11 (675a284) |
| DRC | clean | clean (0 violations) | signoff-11 (675a284) |
| Mutants caught | 85% of 30, 70% of 20 control | 100% and 95% | signoff-11 (675a284) |
| Coverage | 90% lines and branches | passes, one exclusion with its reason | signoff-11 (675a284) |
| Scan | 8 chains, one domain each | 7 chains of 620 or 621 flops on clk_chan, 120 on clk_ctrl; shift simulation of 6_final.v passes | signoff-11 (675a284) |
| Clock skew, insertion delay | 0.6 ns, 3.0 ns | 0.560 ns, 2.882 ns at slow (own clock report, extracted) | signoff-11 (675a284) |
| Clock-pin slew at the typical corner | 120 ps (review), 150 ps (sign-off) | 81 ps (own report); sign-off's clocks check passes | signoff-11 (675a284) |
| Clock nets above the leaves on Metal4 and Metal5 | pin-access stubs of at most 1.0 um, twice the minimum width | no layer, width or stub fault on any of the 408 nets; release 1.0: 802 faults | signoff-11 (675a284); signoff-4 (4641a57) |
| Clock nets above the leaves, spacing | twice the minimum (0.42 um) | 0 faults; signoff-8: 68 faults, least gap 0.275 um | signoff-11 (675a284) |
| SRAM read paths and input hold (DR-5) | met at every corner | read +0.261 ns (slow), input hold +0.117 ns (fast); the eq SRAM leads a read register by 0.417 ns at slow, over the plan's 0.3 ns (own report, listed as a departure) | signoff-11 (675a284) |
| Hand-off views against the block's timing | 10 ps | 0.1 ps at every corner, 426 arcs each | signoff-11 (675a284) |
| Static IR drop | 3% per rail | 0.081% worst rail (0.973 mV) | signoff-11 (675a284) |
| Power, functional workload | none set | 109.00 mW at typical | signoff-11 (675a284) |

## Known limits

The limits below were found by runs or by reading the flow, and are open.
None of them is a sign-off item; each is stated with the run that shows it.

- The eco stage draws every signal wire again after its repair, on the
  route stage's guides, rather than only the nets that repair touched. Its
  0.35 ns setup margin covers the redraw's loss (run eco-4: -0.264 ns on
  the worst path). Run inc-1 routed only the touched nets and 19 neighbours
  clean, with the clock nets held, and kept the repaired slack, but the
  neighbours came from a failed first route, so the method needs two routes
  or a rule that chooses them in advance; it is not in the flow.
- The route stage keeps a 0.5 ns setup margin for the gap between its
  global-route estimate and the extracted layout: the gap was 0.451 ns in
  run signoff-11 (route +0.316 ns, extracted -0.135 ns). It was not lowered
  further, so no area or power figure before and after a change exists.
- Two runs of the same flow on two machines, at the same thread counts,
  differ from the eco stage's clock route on (runs signoff-10 and
  signoff-11: setup +0.264 and +0.261 ns). The cause was not found.
- The flow reads the constraints before its corners and parasitics, and
  then times output ports against a reference register clocked 0.22 ns
  after the clock's mean arrival at fast (run signoff-8). The flow is the
  more pessimistic, so the gap costs delay cells at output ports (48 in
  runs signoff-10 and signoff-11) and hides no miss.
- Control mutant 102 (`u_sweep.sweep_active` stuck at 1 in `sweep_busy`)
  survives (runs signoff-10 and signoff-11). `sweep_busy` only opens the
  learner lanes' clock gates, so the mutant keeps those clocks running and
  changes no port; the bench observes the ports alone, and no test catches
  it.
- The abstract's pins carry no antenna areas (integration notes, section
  "Limits of each view"), so the chip's antenna check sees neither the
  gates behind the block's inputs nor the drivers behind its outputs. No
  diode stands at the block's input pins; a long chip wire into an input
  needs a diode on the chip's side.
- A router check of run eco-7's layout found 324 markers of the clock
  rule's spacing within single clock nets (run inc-1). The clock-route check
  measures spacing between nets only, and the kit's DRC passes; the router
  check was not repeated on the layouts of runs signoff-10 and signoff-11.
- The release run's DRC leaves out the kit's extra rules for a release of
  over 10,000 cells, no run checks metal density, and the block has no
  metal fill.

## Own checks

Each of the project's own checks is seen to fail on a bad input, as listed
in the table below.

| Check | Seen to fail on |
|---|---|
| Stage checks (`flow/scripts/checks.tcl`): unconstrained endpoints, SDC commands matching nothing, SRAM placement, supply pins, buffers driving nothing (spares excepted), ports without a buffer of their own or an input without its antenna diode, spares moved, resized, used or removed, and a cell farther than 320 um from a whole spare group | faults planted in scratch copies of the floorplan and the stitched database, in CI (`flow-faults`): among them a missing diode, a moved, a used and a resized spare, and three spare groups removed (a cell then 442.9 um from the nearest group) |
| Floorplan and utilization, release 1.1's outline, scan chains (`scripts/check_floorplan.py`) | faults planted in a scratch copy of the floorplan and placement facts, in CI (`flow-faults`), a die 0.48 um wider among them |
| Scan shift and four-state simulations (`scripts/scan_shift_sim.py`, `scripts/xcheck_sim.py`) | faults planted in the netlists, in CI (`netlist-faults`) |
| Clock-route check (`scripts/clock_route_check.py`) | generated DEFs with off-layer, narrow, unrouted and gated faults, pin-access stubs over the bound or outside the cell, and Metal4 and Metal5 neighbours closer than twice the minimum spacing (a signal wire at 0.21 um, a corner at 0.41 um, a signal via pad and a supply strap at 0.30 um, a short), with clean copies at 0.42 um and at a 0.424 um corner, in CI (`clock-route-faults`) |
| Clock report (`scripts/clock_report.tcl`) | the 100 um-street scratch layout of run route-1: clock-pin slew 204 ps at typical; its DR-5 items on run signoff-7's layout read against faulty constraints (`make clock-report-faults`, a step of `make signoff`): a 6.5 ns channel period (eq SRAM read setup -0.407 ns at slow) and 0.5 ns of hold uncertainty (input hold -0.251 ns at fast) |
| GDS stream check (`flow/scripts/stream_gds.py`) | the DEF read with relative LEF paths: 5 via cells missing (run route-2) |
| Abstract check (`scripts/check_lef.py`), with the pins' antenna areas against the final DEF | a pin moved to Metal3, `clk_ctrl`'s Metal5 pin moved to Metal3, a narrower die, a TopMetal1 obstruction, integration notes without `clk_ctrl`'s row in the pin table, a gate area off by 0.0005 um2, a dropped gate and a dropped diffusion statement, and a diffusion area where there is none (`make views-faults`, a step of `make signoff`) |
| Pin compatibility with release 1.1 (`scripts/compare_lef.py`) | copies of release 1.1's abstract with a pin moved, the outline changed, a pin dropped, a supply strap moved and the file cut short (`make abstract-compare-faults`, a step of `make signoff`) |
| Fill timing report (`scripts/fill_timing.py`) | seven bad copies of its inputs (`make fill-timing-faults`) |
| Clock-net router markers (`scripts/clock_spacing.py`) | a planted same-net gap of 0.15 um (judged a real fault), one of 0.30 um (judged false), and cut, missing or short router reports (`make clock-spacing-faults`) |
| Interface check (`scripts/interface_check.tcl`) | a fast view written with three corners loaded (2,139 ps off), a truncated view, a deleted hold arc and the project's SDC in place of the standalone one, each run once on the views of run signoff-2; not repeated by a make target |
| Results document (`scripts/results.py`) | eleven damaged copies of a sign-off folder (`make results-faults`, a step of `make signoff` after the results document; needs a finished sign-off run, so not in CI); all eleven caught on run signoff-7's folder with its clock reports written again in the current format |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from a whole run signs the block off. It also needs Yosys
(with `read_slang`), OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3.11 or later and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform in `$FLOW_HOME`.

## Test command

    bash .ci/run

It runs `make ci`: a check that the committed vectors equal the generator's
output, `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement and scan stitching with its own checks (stage checks, floorplan,
chains, scan shift simulation, four-state simulation), the planted faults
that each of those checks and the clock-route check must reject, and
`signoff run --early` on the stitched database. It closes with a line of
passed and failed counts. The project's CI command ran in fresh clones with an empty HOME and passed, 7 of 7 steps, at commit 675a284 in 950 s and at 0c829e8 in 995 s.

## Build

Each stage saves its database in `build/prml_adapt/` and is redone only when
the content of its inputs changes. `THREADS` (default 4) is the thread count
of each OpenROAD run; detailed routing runs at `ROUTE_THREADS` (default 8).
The targets are listed in the table below.

| Target | Result |
|---|---|
| `make scan` | Synthesis, floorplan on release 1.1's outline, power grid, placement, scan stitching, a buffer at every port but the clocks, an antenna diode at every input but the clocks, and 33 spare groups, fixed and kept from repair (`4_scan.odb`, spare list `reports/4_scan.spares.tsv`) |
| `make route` | Clock tree with idle buffers removed (`5_cts.odb`); global route with repair (wires over 500 um split, 20% slew and capacitance margin, delay cells at SRAM inputs); detailed route and antenna repair (`6_route.odb`) |
| `make eco` | Repair on the extracted layout of `6_route.odb` (slew and capacitance with 20% margins): buffers at the drivers of nets over 1.0 ns, sg13g2_buf_4 buffers in front of clock pins more than 0.62 ns ahead of their clock's latest pin, setup (0.35 ns margin) and hold, delay cells in front of output port buffers within 0.2 ns of hold; every wire is then drawn again on the route stage's guides, the clock nets above the leaves first and alone on Metal4 and Metal5, held as special nets while the rest is routed, and spliced back (`6_eco.odb`) |
| `make finish` | From `6_eco.odb`: extraction, final reports with the SRAM read and input-hold margins and the spares' count and distance, `6_final.odb`, `.def`, `.v`, `.spef`, the GDS, the layout picture and the picture with the spare groups marked |
| `make views` | Hand-off GDS, abstract with antenna areas at the pins (checked against the specification and the final DEF), netlist, standalone SDC per mode, and Liberty and SPEF for each corner |
| `make abstract-compare` | The abstract against release 1.1's (`handoff/prml_adapt_1.1.lef`): outline, signal pins and supply pins |
| `make fill-timing FILL_SOURCE=...` | A layout folder filled by the platform's fill rules below TopMetal2, its metal density per layer, and `signoff run --only slack,electrical` on the bare, filled and grounded-fill copies |
| `make clock-spacing SPACING_SOURCE=...` | The router's own check of a final layout, each marker classified and judged by the kit's rules on the GDS |
| `make interface-check` | Each Liberty view timed against the block's own STA at its corner, 10 ps limit |
| `make signoff` | Build to GDS, views and their checks, the interface check, the floorplan and chain checks, the scan shift and four-state simulations of `6_final.v`, the clock report and its planted DR-5 faults, the clock-route check, the whole `signoff run` with `--record`, the results document (`RUN=name`) and its planted faults |
| `make results RUN=... COMMIT=...` | `doc/results.rst` and `runs/RUN-excerpts.txt` from the last sign-off folder |
| `make ci` | The CI steps of the test command |

`make signoff` prints one line a step and ends with a count of passed and
failed steps. Only `SIGNOFF PASS` from its `signoff` step signs the block off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | Vectors and bad inputs written by the project's generators |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Kit-tightening script and the Yosys and OpenROAD stage scripts |
| `scripts/` | Floorplan and chain check, netlist simulations, clock report, clock-route check, abstract and interface checks, results generator, CI and sign-off scripts |
| `tests/netlist/` | Testbenches of the netlist simulations |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes, generated sign-off results |
| `runs/` | Table of runs and their records |
