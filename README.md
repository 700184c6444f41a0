# Tortona-CSI

Tortona-CSI is the coherent joint-transmission CSI engine of a handset
modem. It takes channel estimates of up to four transmission points on a
128-bit stream, projects them onto oversampled beam grids, solves a small
eigen problem per point and frequency unit, scores every point subset and
co-phasing candidate, and sends the enhanced Type II report on a 64-bit
stream in the report clock domain. It is one flat ASAP7 block with 36
`fakeram7_256x32` and 4 `fakeram7_64x28` macros, closed at 1.5 GHz, in two
revisions: A on the frozen outline, and B with a full-width north strip
given to the neighbouring block.

![Macros, units, placement regions and pin groups of revision A (layout A12)](runs/tortona_csi_a_units.png)

## Release 2.1

Release 2.1 recovers power and area on release 2.0's macro field and grid,
and is built from the RTL of the third freeze (commit ae7f4bb). That
freeze mends the ingest: a channel packet that is malformed by its beat
count now leaves its point not arrived, even one that had arrived, where
the report was computed from its beats before (Tortona-CSI Interface,
section 2). Hold repair takes RVT delay cells, with the flow's margins set
from its measured difference to sign-off on A10 and B12 (run record
"Layouts A10 and B12: Added Cells, Power and the Flow's Margins"). After
the ECO a recovery stage swaps SLVT cells to LVT and LVT cells to RVT
wherever paths keep their margins, and a shift check times scan shift on
the result (Specification 5.4 and 5.5). Revision B starts from revision
A's cells as revision A's ECO left them, and may take SLVT cells in its
setup repairs. The layouts are A12 and B14 (run record "Runs A12 and B14:
Third Freeze"), recorded by sign-off runs S23 (A12, commit 87bfca8) and
S24 (B14, commit 0e2075a). No release run has been made, so release
2.1 has no release commit yet. A11 and B13 (runs S21 and S22) were the
same flow on the second freeze's RTL.

The third freeze's count is 0.2% smaller, so revision A keeps its outline
at 56.92% planned utilization and revision B's strip grows by one row to
588 rows (63.99%). Revision B's north edge and north pins lie 0.27 um
lower than in release 2.0, and the west and east pins of both revisions
0.128 to 0.144 um lower, since they are centred in revision B's centre
band (integration notes, section 2.2).

The table below gives each target of the requirements and of this
release's plan against the recorded runs, with release 2.0's figures
(S17, S18) in brackets.

| Target | Limit | Revision A, A12 (S23) | Revision B, B14 (S24) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 667 ps, setup slack >= 0 | +8.4 ps (+9.2) | +9.3 ps (+8.3) |
| Hold at FF, function and shift modes | slack >= 0 | +6.0 ps (+6.1) | +6.4 ps (+2.8) |
| Scan shift, reset-bypass bound | 667 ps | +109.6 ps (+74.1) | +73.5 ps (+31.9) |
| Report clock and port budgets (west, north, east) | 2.034 ns; 433, 300, 814 ps | met | met |
| Port register skew, `clk` at SS | at most 33.4 ps | 9.0 ps (12.1) | 7.5 ps (5.7) |
| Slew and load | 320 ps, Liberty load | met, worst 228.9 ps SS, 199.5 ps FF | met, worst 237.6 ps SS, 227.8 ps FF |
| SLVT share | at most 28% of instances | 3.79% (2.94%) | 10.56% (7.31%) |
| RVT share | none | 63.8% | 59.5% |
| Static IR drop per rail | at most 3% | 1.50% VDD, 1.57% VSS | 1.42% VDD, 1.50% VSS |
| Signal layers, router DRC, opens | M1 to M7, none | met, 0, 0 | met, 0, 0 |
| Pin edges, die, outline | as the requirements give them | met (`make check-floorplan`) | met (`make revb-check-floorplan`) |
| Utilization, planned and final | 57% (A), 64% (B) planned | 56.92%, 64.79% (66.28%) | 63.99%, 72.55% (74.09%) |
| Report latency, full four-point report, at the specification's minimum report interval (26,000 cycles) | 65,000 cycles | 64,926 | 64,926 |
| Report latency at first chance | 65,000 cycles at `BEAMS` = 2 | 78,948 at `BEAMS` = 1, not bound (S23); 40,395 at `BEAMS` = 2 (`make bench-beams`) | 78,948 at `BEAMS` = 1, not bound (S24) |
| Line and branch coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.9%, 95.1%; 28 of 30, 18 of 20 | 97.9%, 95.1%; 28 of 30, 18 of 20 |
| Revision B pins, ports and logic | kept, equal to revision A | - | 232 of 232 kept; `make revb-equivalence` equivalent |
| Power, `workload` at TT (estimate) | none | 139.6 mW (143.0) | 139.9 mW (142.1) |
| Logic power (total less macros) | 5% lower (plan) | 66.52 mW (69.94), 4.9% lower, missed | 66.82 mW (69.10), 3.3% lower, missed |
| Leakage, standard cells, TT | 40% lower (plan) | 0.160 mW (0.233), 31% lower, missed | 0.258 mW (0.307), 16% lower, missed |
| Leakage figure, TT, macros included | 40% lower (plan) | 5.316 mW (5.389), 1.4% lower, missed | 5.414 mW (5.463), 0.9% lower, missed |
| Added cells' area | 25% lower (plan) | 2,746.7 um2 (3,352.2), 18.1% lower, missed | 2,687.9 um2 (3,276.2), 18.0% lower, missed |
| `clk` mean insertion at SS | at most 240 ps (plan) | 268.3 ps (274.7), missed | 273.1 ps (282.3), missed |
| `clk` register skew at SS / FF | 45 / 35 ps (plan) | 41.1 / 32.4 ps (57.5 / 40.1) | 51.6 / 44.4 ps (61.2 / 39.1), missed |
| Sink groups of the clock plan | inside their windows (plan) | channel and beam-domain banks, array's early end outside, missed | channel and beam-domain banks, search, frequency-domain banks at FF outside, missed |

Planned utilization is revision A's grid-stage count over each core
(Specification 5), and logic power is the sign-off power less the macros'.
Power, total leakage, IR drop and the paths through the macros rest on
typical-only macro views and are estimates. The first-chance latency is
the figure that a source sending each report at its first chance sees
(Specification 3.2).

Earlier releases, each of which signed off both revisions:

* Release 2.0, commit 5d098fa, layouts A10 and B12, runs S17 to S20
* Release 1.1, commit 6b39ba6, layouts A9 and B10, runs S13 to S16
* Release 1.0, commit c8bfa80, layouts A8 and B9, runs S9 to S12

Releases 2.0 and 1.1 stay buildable at their commits. The specification's
limits file has changed since release 1.1, so a sign-off run of that
commit now fails the lock check. The run record "Releases 1.0 to 2.0:
Sign-off Runs and Targets" keeps their status, runs, targets and RTL freeze.

## Closed and open

Release 2.0 closed every target of the requirements on both revisions
(S19, S20), and `signoff/pending` is empty. In release 2.1 the recorded
runs S23 and S24 give SIGNOFF PASS on A12 (28 passed) and B14
(29 passed). Closed by this release:

* A malformed channel packet no longer becomes report data (third freeze,
  design review row F1); the bench's `malformed` run holds the case and
  fails on the second freeze's RTL.
* The `workload` run takes the specification's minimum report interval as
  a fixed figure, so a slower report fails the latency goal (seen to fail
  at an interval of 27,000 cycles), and it gives the first-chance figure.
* Hold cells are RVT delay cells, 37% less hold area on both revisions
  (measured on A11 and B13).
* The flow's hold margins are the measured difference to sign-off, and
  the ECO patches hold below its own margin (review rows W4 and T1).
* Threshold recovery with a shift check on both revisions.
* Revision B keeps no global-route reserve on M6, where it crosses the
  bank pairs, and enters detailed routing with no overflow.

Open:

* No release run of 2.1 has been made. Release 2.1 is not released until
  `make signoff SIGNOFF_ARGS=--release` passes from one commit. `.ci/run`
  passed on a clean checkout of commit eb551d2 with an empty build folder
  and an empty HOME (11 steps passed, none failed or not run, 87 minutes);
  the later commits change only documents, run records and the excerpt
  script.
* Targets of this release's plan that three attempts missed (run record
  "Runs A11 and B13", sections 5 and 6): a designed clock trunk, so the
  `clk` mean stays at 268 to 273 ps against 240 and the banks miss the
  clock plan (review rows R2 and W1); the added cells' area, 18% lower on
  both revisions against 25%; the logic power, 4.9% lower on A12 against
  5%; and the leakage figure, which the macros' 5.156 mW hold to within a
  few percent. Standard-cell leakage at TT is 31% lower on A12 and 16%
  lower on B14, short of 40% (A11 on the second freeze reached 46%), and
  the logic power 3.3% lower on B14. Revision B's setup repairs take SLVT
  cells (10.56% on B14).
* The hold margins were measured on layouts without RVT logic and
  checked in function mode only: on A12 and B14 the routed flow reads at
  most 0.98 and 2.07 ps more hold slack than sign-off, inside the ECO's
  3.5 ps margin (review row T2).
* The port arcs and the clock insertion of the views move (integration
  notes, sections 4.1 and 7), and the west and east pins move by up to
  0.144 um, so a top must take release 2.1's views and pins.
* The routed pictures show the routing and the placement regions; the
  macros lie under the routing there and are drawn in the unit pictures.
* Carried from release 2.0: four mutant survivors (three cannot be shown
  by legal input, and the `DROPS` saturation mutant needs about 65,500
  dropped reports, a few times 10^7 cycles, beyond the bench's time for a
  run); deep cones closed by sizing, not in the RTL; the array's
  ports `xw_ant[3]` and `xw_data[127:96]` always 0; the sign-off `rtl`
  check resting some points on random cycles; the views' timing models
  without `-through` and `-to` exceptions; typical-only macro views; a GDS
  that holds its write time.

## Building

`make ci`, which `.ci/run` calls, runs the sign-off command on the lock,
design, bench, mutants and coverage, the flow at full size to the final
layout with its early sign-off, equivalence, floorplan, scan, reset and
layout checks, and revision B through placement with its pin comparison.
`make signoff` builds both revisions to GDS and runs the project's own
checks and the whole sign-off command on each (`SIGNOFF_ARGS=--release` or
`--record` passes through). Only its SIGNOFF PASS signs a revision off.

| Target | Result |
|---|---|
| `make synth`, `make place` | synthesized netlist, then floorplan to placement in `build/a` |
| `make route`, `make final` | clock trees and routing; then ECO, threshold recovery, shift check, final DEF, netlist, GDS |
| `make views`, `make revb-views` | LEF, Liberty and SPEF per corner, SDC |
| `make revb`, `make revb-compare-pins` | revision B from A's routed database to GDS, and its pin comparison |
| `make handoff`, `make revb-handoff` | hand-off set with its manifest; stops without a sign-off report |
| `make signoff`, `make signoff-a`, `make signoff-b` | both revisions or one, with their own checks and sign-off |

The other targets (checks, reports, pictures) are in the `Makefile` and
its includes. `build/` is a link to a folder under `/var/cache`, made by
hand, so that a fresh checkout starts empty.

The project needs the installed `signoff` command (sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS,
Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `models/` | SystemVerilog RTL, one module per file; behavioural models of the two SRAM macros |
| `model/`, `tb/` | bit-exact reference model; self-checking top-level testbench |
| `tests/` | test cases written by the model's generator (`cases/`), gate-level scan shift and four-state reset checks (`scan/`, `reset/`), moved-pin layouts (`pins/`) |
| `sdc/` | constraints by mode |
| `flow/` | one Tcl script per layout stage |
| `eco/` | revision B, one script per stage on revision A's routed database |
| `tools/` | synthesis script and tool commands |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `runs/releases.rst` | releases 1.0 to 2.0, their sign-off runs and targets |

## Own checks

The checks below are the project's own and cover what the sign-off command
does not measure. The block is one flat level, so there is no hierarchy to
time flat.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.py` | planned utilization within 0.1 point of the target, the die 1.6 to 1 within one row and inside the configuration's goal, utilization, macro bands and orientation, keep-outs, every port on the edge that the requirements give it, scan chains with their ends within 10 um of their pins and the scan enable tree, routing layers |
| `scripts/power_sources.py` | each configuration holds its grid stage's bump sources (`make signoff`) |
| `scripts/utilization.py` | utilization and the SLVT share (at most 28% of instances) |
| `scripts/compare_pins.py` | revision B pins against revision A |
| `scripts/port_arcs.py` | port arcs of the timing views; each fast view's clock-to-output below the slow view's |
| `scripts/region_density.py` | cell density of the north, centre and south bands and of their east parts |
| `tests/pins/move_pin.py` | a layout with one pin moved, on which the pin comparison must fail, or with `scan_in[0]` moved to the north edge, on which the floorplan check must fail |
| `tests/scan/scan_shift.py` | loads and unloads every scan chain of the final netlist in the simulator |
| `tests/reset/reset_x.py` | both resets at their minimum length on the final netlist from an unknown start, no control output unknown after |
| `flow/pdn.tcl` (grid stage) | static drop with the planned macro powers and the logic power budget |

The SDC sets no slew limit on clock paths, so there is no own clock slew
measurement beyond the sign-off command's clock checks.
