# prml_adapt

`prml_adapt` is the PRML adaptation engine of an archival optical-disc drive
controller, implemented on IHP SG13G2 for a long-life grade at 140 MHz. Each
cycle it equalizes four 8-bit read-channel samples with a FIR per lane, trains
the taps by sign-data LMS against a PR(1,2,2,2,1) target built from the
Viterbi detector's decisions, learns a 256-entry table of signal levels by
context, and streams that table to the detector at the end of every epoch. A
16-bit packet link from the drive controller configures it. The block holds
about 30,000 logic cells and ten 256x32 two-port SRAMs.

![Routed layout (run route-5, commit 5cc186a)](doc/images/prml_adapt_routed.png)

The block is **not signed off**, and release 1.0 has not been made. The
release run (signoff-3), a `make signoff` from a fresh clone at commit
c952cae, ended with `SIGNOFF FAIL`: its route stage routed the clock nets in
a first pass on Metal4 and Metal5, and the full detailed route then cut 74
of them open, so routing, parasitics, LVS and DRC failed on those nets. The
pass is out of the flow since commit 5cc186a, and the same flow without it
(run route-5, sign-off items slack, electrical, parasitics, routing, LVS and
clocks) leaves setup 0.140 ns short at four SRAM address pins and four pins
6 ps over the slew limit; hold, capacitance, port buffers, routing and
clocks pass. Every open item stands in `signoff/pending` with its figure and
cause. The sign-off tool accepts one list of open items, so there is no
separate `tb/pending`; the bench has no open item.

The RTL is frozen at commit b80101b. After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

Each result names the run that produced it. Runs are recorded in `runs/`,
and the sign-off figures of run signoff-3 are generated into the sign-off
results (`doc/results.rst`), read with its 74 open clock nets.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, DRC, LVS, parasitics and electrical fail, slack open, 22 checks pass | signoff-3 (c952cae) |
| Channel clock, slow corner with OCV and aging | 140 MHz (7.1428 ns) | setup -0.140 ns, 4 endpoints (TNS -0.334) | route-5 (5cc186a) |
| Hold at every corner, both modes | no violation | met | route-5 (5cc186a) |
| Slew | 1.2 ns (SDC) | 4 pins over at slow, worst 1.206 ns | route-5 (5cc186a) |
| Capacitance | 300 fF (SDC) | met | route-5 (5cc186a) |
| Buffer at each port | every switching port | met (149 port buffers) | route-5 (5cc186a) |
| Equalizer latency, sample to equalized output | at most 7 cycles | 6 cycles, checked at every row | bench, signoff-3 (c952cae) |
| Sustained throughput | 560 Msample/s | 560 (`bench_msample_per_s`) | bench `test=workload`, signoff-3 (c952cae) |
| Cells | at most 62,000 | 30,449 logic cells (5 taps) | signoff-3 (c952cae) |
| Die area | at most 2,958,400 um2 | 2,958,303 um2 (3,274.56 x 903.42 um), core 3,254.4 x 880.7 um | signoff-3 (c952cae) |
| Starting utilization | 52% | 52% at the floorplan, 56% routed | route-5 (5cc186a) |
| Global route overflow | 0 | 0 | route-5 (5cc186a) |
| Router markers, antenna | 0 | 0, antenna check passes | route-5 (5cc186a) |
| Routing and LVS | no open or short | routing and LVS pass | route-5 (5cc186a) |
| DRC | clean | not run on this flow; 149 Metal4/Metal5 markers at the cut clock wires of signoff-3 | signoff-3 (c952cae) |
| Mutants caught | 85% of 30, 70% of 20 control | passes (sign-off `mutants`) | signoff-3 (c952cae) |
| Coverage | 90% lines and branches | passes, one exclusion with its reason | signoff-3 (c952cae) |
| Scan | 8 chains, one domain each | 7 chains of 620 or 621 flops on clk_chan, 120 on clk_ctrl; shift simulation of 6_final.v passes | signoff-3 (c952cae) |
| Clock skew, insertion delay | 0.6 ns, 3.0 ns | 0.675 ns, 2.760 ns at slow (own clock report, extracted) | route-5 (5cc186a) |
| Clock-pin slew at the typical corner | 120 ps (review), 150 ps (sign-off) | 78 ps (own report) | route-5 (5cc186a) |
| Clock nets above the leaves on Metal4 and Metal5 | pin-access stubs of at most 1.0 um | 840 faults on 176 of 267 nets, Metal3 wires up to 82.6 um | route-5 (5cc186a) |
| SRAM read paths and input hold (DR-5) | met at every corner | read +0.432 ns (slow), input hold +0.030 ns (fast) | route-5 (5cc186a) |
| Hand-off views against the block's timing | 10 ps | 0.1 ps at every corner, 426 arcs each | signoff-3 (c952cae) |
| Static IR drop | 3% per rail | 0.062% VDD, 0.105% VSS | signoff-3 (c952cae) |
| Power, functional workload | none set | 107.38 mW at typical | signoff-3 (c952cae) |

## Own checks

Each of the project's own checks is seen to fail on a bad input, as listed
in the table below.

| Check | Seen to fail on |
|---|---|
| Stage checks (`flow/scripts/checks.tcl`): unconstrained endpoints, SDC commands matching nothing, SRAM placement, supply pins, buffers driving nothing, ports without a buffer of their own | faults planted in scratch copies of the floorplan and the stitched database, in CI (`flow-faults`) |
| Floorplan and utilization, scan chains (`scripts/check_floorplan.py`) | faults planted in a scratch copy of the placement facts, in CI (`flow-faults`) |
| Scan shift and four-state simulations (`scripts/scan_shift_sim.py`, `scripts/xcheck_sim.py`) | faults planted in the netlists, in CI (`netlist-faults`) |
| Clock-route check (`scripts/clock_route_check.py`) | generated DEFs with off-layer, narrow, unrouted and gated faults and pin-access stubs over the bound or outside the cell, in CI (`clock-route-faults`) |
| Clock report (`scripts/clock_report.tcl`) | the 100 um-street scratch layout of run route-1: clock-pin slew 204 ps at typical |
| GDS stream check (`flow/scripts/stream_gds.py`) | the DEF read with relative LEF paths: 5 via cells missing (run route-2) |
| Abstract check (`scripts/check_lef.py`) | a pin moved to Metal3, a narrower die and a TopMetal1 obstruction (`make views-faults`, a step of `make signoff`) |
| Interface check (`scripts/interface_check.tcl`) | a fast view written with three corners loaded (2,139 ps off), a truncated view, a deleted hold arc and the project's SDC in place of the standalone one, each run once on the views of run signoff-2; not repeated by a make target |
| Results document (`scripts/results.py`) | ten damaged copies of a sign-off folder (`make results-faults`); needs a finished sign-off run, so not in CI |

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
passed and failed counts. A run from a fresh clone at b262b0c, with an empty
`HOME`, took 21 minutes 9 seconds and passed 7 of 7 steps; the CI steps have
not been timed since port buffering and the new stage checks came in.

## Build

Each stage saves its database in `build/prml_adapt/` and is redone only when
the content of its inputs changes. `THREADS` (default 4) is the thread count
of each OpenROAD run; detailed routing runs at `ROUTE_THREADS` (default 8).
The targets are listed in the table below.

| Target | Result |
|---|---|
| `make scan` | Synthesis, floorplan, power grid, placement, scan stitching and a buffer at every port but the clocks (`4_scan.odb`) |
| `make route` | Clock tree with idle buffers removed (`5_cts.odb`); global route with repair (wires over 500 um split, 20% slew and capacitance margin, delay cells at SRAM inputs); detailed route and antenna repair (`6_route.odb`) |
| `make finish` | Extraction, final reports with the SRAM read and input-hold margins, `6_final.odb`, `.def`, `.v`, `.spef`, the GDS and the layout picture |
| `make views` | Hand-off GDS, abstract (checked against the specification), netlist, standalone SDC per mode, and Liberty and SPEF for each corner |
| `make interface-check` | Each Liberty view timed against the block's own STA at its corner, 10 ps limit |
| `make eco` | Repair on extracted parasitics with an incremental detailed route (`6_eco.odb`); not part of the chain to GDS, as its detailed route stops on pins without access points (run route-4) |
| `make signoff` | Build to GDS, views and their checks, the interface check, the floorplan and chain checks, the scan shift and four-state simulations of `6_final.v`, the clock report, the clock-route check, the whole `signoff run` with `--record`, and the results document (`RUN=name`) |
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
