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

![Macros, units and pin groups of revision A (layout A8)](runs/tortona_csi_a_units.png)

## Status

Both revisions are signed off. Release 1.0 is commit c8bfa80, tagged
`release-1.0`. Its RTL is that of the second freeze (commit dc1a652). Its
layouts are A8 (revision A) and B9 (revision B, the ECO on A8's routed
database), and `make` rebuilds both bit for bit from a clean checkout
(same DEF and netlist checksums as the runs below). The release runs S9
and S10 were made by `make signoff` on a clean checkout of commit 65469d7.
The commits after it up to `release-1.0` change only documents, run
records, pictures and the tool notes. `make handoff` and `make
revb-handoff` built both hand-off sets on that checkout, from the reports
of S9 and S10 (manifests in `runs/handoff_a.txt` and `runs/handoff_b.txt`).
The runs S11 and S12 repeated both release runs from `release-1.0` on a
new machine with an empty build folder, with the same layouts, verdicts
and figures. The commits after `release-1.0` add the port-arc table of
the views and its check (`make port-arcs`) and these records; they change
no RTL, constraint or flow stage.

The whole sign-off runs are listed below, and the run record "Runs S6 to
S12: Sign-off of Revisions A and B" gives their causes and figures.
Excerpts are in `runs/`.

| Run | Revision, layout | Commit | Command | Verdict |
|---|---|---|---|---|
| S6 | A, A8 | dc7d1eb | `signoff run signoff/tortona_csi.toml --record` | SIGNOFF PASS, 28 passed, 6 not applicable (`runs/signoff_s6.txt`) |
| S7 | B, B8 | c7488dd | `signoff run signoff/tortona_csi_revb.toml --record` | SIGNOFF FAIL on electrical, slew of one scan_en net (`runs/signoff_s7.txt`) |
| S8 | B, B9 | c5b7e1d | `signoff run signoff/tortona_csi_revb.toml --record` | SIGNOFF PASS, 29 passed, 5 not applicable (`runs/signoff_s8.txt`) |
| S9 | A, A8 | 65469d7 | `make signoff SIGNOFF_ARGS=--release`, clean checkout | SIGNOFF PASS, 29 passed with `record`, 5 not applicable (`runs/signoff_s9.txt`) |
| S10 | B, B9 | 65469d7 | the same run, revision B | SIGNOFF PASS, 30 passed with `record`, 4 not applicable (`runs/signoff_s10.txt`) |
| S11 | A, A8 | c8bfa80 | `make signoff SIGNOFF_ARGS=--release`, new machine, empty build folder | SIGNOFF PASS, 29 passed with `record`, 5 not applicable (`runs/signoff_s11.txt`) |
| S12 | B, B9 | c8bfa80 | the same run, revision B | SIGNOFF PASS, 30 passed with `record`, 4 not applicable (`runs/signoff_s12.txt`) |

`signoff/pending` is empty.

## Targets and results

The table below gives each target of the requirements against the
figures of the recorded runs S6 (revision A) and S8 (revision B).

| Target | Limit | Revision A (S6) | Revision B (S8) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 667 ps, setup slack >= 0 | +9.6 ps | +6.7 ps |
| Hold at FF, function and shift modes | slack >= 0 | +4.8 ps | +5.8 ps |
| Scan shift, reset-bypass bound | 667 ps | met | +12.3 ps |
| Report clock and port budgets (west, north, east) | 2.034 ns; 433, 300, 814 ps | met | met |
| Port register skew, `clk` at SS | at most 33.4 ps | 13.7 ps | 23.2 ps |
| Slew and load | 320 ps, Liberty load | met | met (worst 264.6 ps) |
| SLVT share | at most 28% of instances | 2.96% (4,102 of 138,567) | 7.57% (10,620 of 140,339) |
| Static IR drop per rail | at most 3% | 1.56% VDD, 1.61% VSS | 1.45% VDD, 1.57% VSS |
| Power, `workload` at TT (estimate) | - | 139.4 mW | 140.1 mW |
| Signal layers, router DRC, opens | M1 to M7, none | met, 0, 0 | met, 0, 0 |
| Die | 1.6 to 1, at most 50,004 um2; B 46,496 to 46,650 um2 | 282.312 x 177.120 um, 50,003 um2 | 282.312 x 164.970 um, 46,573 um2 |
| Utilization (cells, taps, macros over core) | 57% planned (A), 64% (B) | 59.69% planned, 68.29% final | 64% planned, 73.61% final |
| Report latency, full four-point report | 65,000 cycles | 64,926 with the wait at a 26,000-cycle interval (38,930 alone) | 64,926 |
| Line and branch coverage | 90% | 97.9%, 94.9% | 97.9%, 95.1% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Revision B pins | west, east, south kept; north order and x kept | - | 232 of 232 kept (`runs/revb_pins.txt`) |
| Revision B ports and logic | equal to revision A and the RTL | - | `frozen` passed; `make revb-equivalence` equivalent on B9 |

Utilization and the SLVT share come from `scripts/utilization.py` on the
final DEF, because the sign-off command's area figures count the bounding
box. Power, IR drop and the paths through the macros rest on the macros'
typical-only timing and power views and are estimates. S6 ran on the bench
of commit dc7d1eb and S8 on that of commit 75b2c48, which adds four cases,
hence the branch figures. The figures of S6 and S8 are in
`runs/signoff.csv`.

What stays open, with nothing in `signoff/pending`:

* Four mutants survive (run record "Runs S1 to S5: Full Sign-off of the Routed Revision A", section 7).
  Three have a full argument that no legal input shows them. The `DROPS`
  saturation mutant needs more than 3 x 10^7 cycles, beyond the bench's
  time limit.
* The remaining deep cones (lane multipliers, search, quantizer squarers,
  the report counter from the FIFO synchronizer) are closed by sizing and
  buffering, not in the RTL.
* The array's ports `xw_ant[3]` and `xw_data[127:96]` are always 0.
* The sign-off `rtl` check compares 1,765 of 71,232 points by 20,000
  random cycles rather than by proof, as its note says.
* The views' timing models leave out exceptions with `-through` or `-to`,
  so they may be tighter than the block's constraints, and the three SPEF
  files of a revision carry the same parasitics (one set of extraction
  rules).

## RTL freeze

The RTL was first frozen at commit 7abdde8, and the outline that 57%
utilization gave, a die of 282.312 x 177.120 um (core 280.152 x 174.960
um), is now a ceiling in the floorplan stage and a limit in
`scripts/check_floorplan.py`. The RTL was reopened once, at commit dc1a652,
for these reasons:

* The grid phase took 106,496 of 125,443 cycles at `BEAMS` = 1 (review
  finding G1, `workload` run), so the report latency goal was missed.
* Beam powers and effective channels were written to banks that nothing
  read (findings G2 and G3).
* The deepest cones of layout A7 passed only with late capture clocks
  (run record "Layout A7: Worst Setup Endpoints"): the sequencer counts,
  the serializer, the frequency-domain decode, the bank write data and the
  quantizer fold now have registered decisions or precomputed compares.

The new netlist fills 59.69% of the frozen core as planned from synthesis,
so the outline is kept. The RTL is frozen again at commit dc1a652, because
that netlist placed and globally routed on revision B's outline (run B6,
603 of 648 rows) misses slow setup by 9.8 ps, within 2% of the period,
with scan flops, clock gates, OCV and uncertainty in, and 120 gcell edges
of overflow, fewer than the 1,559 that detailed routing cleared in run B5.
Its worst path is the quantizer's amplitude code cone
(`u_quantizer.g_code[0].c_amp`, 19 cells), which sizing and buffering must
close on revision B.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the lock, the design description, the bench, the mutants and
coverage, the bench at the other `BEAMS` settings, the flow at full size
through detailed routing and the ECO, the early sign-off run on the placed
design, the equivalence check of the last netlist against the RTL, the
floorplan and scan check, the scan shift and four-state reset simulations,
and the sign-off layout checks (placement, macros, grid, routing, slack,
constraints), then revision B through placement with its pin comparison
and its early sign-off run. CI does not run the whole sign-off, revision
B's routing and ECO, the views or the hand-off sets. Each step that passes
leaves a file in `build/ci/passed`, and the closing line counts those files
and names any step that did not run.

`make signoff` builds revision A and then revision B to GDS and, for each,
runs the floorplan and scan check, the scan shift and four-state reset
simulations, the SLVT share, revision B's pin comparison and the whole
sign-off command (`SIGNOFF_ARGS=--release` or `--record` passes through).
Only a SIGNOFF PASS from it signs a revision off.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/a/synth` |
| `make place` | floorplan, macros, pins, grid, scan and placement in `build/a/pnr` |
| `make route` | clock trees, global and detailed route |
| `make eco` | timing ECO on the routed database |
| `make final` | final DEF, netlist, GDS and the layout picture |
| `make views` | LEF, Liberty and SPEF per corner, SDC, from the final database as it stands |
| `make revb-place` | revision B from revision A's routed database, through placement, in `build/b/pnr` |
| `make revb` | revision B through routing, ECO and final GDS in `build/b/final` |
| `make revb-compare-pins` | revision B pins against revision A, after a check that a moved pin fails |
| `make revb-check-floorplan`, `revb-scan-shift`, `revb-reset-x` | revision B's floorplan and SLVT, scan shift and reset checks |
| `make revb-views` | revision B's LEF, Liberty and SPEF per corner, SDC, in `build/b/views` |
| `make handoff` | revision A's hand-off set with its manifest in `build/a/handoff`; stops without a sign-off report |
| `make revb-handoff` | revision B's hand-off set with its manifest in `build/b/handoff`; stops without a sign-off report |
| `make port-arcs` | setup, hold and clock-to-output of sample ports from both revisions' slow and fast views; fails unless each fast view is the faster |
| `make revb-equivalence` | revision B's final netlist against revision A's and against the RTL |
| `make bench-beams` | bench at `BEAMS` = 2 and 3 |
| `make equivalence` | synthesized netlist against the RTL |
| `make equivalence-final` | final netlist against the RTL |
| `make check-floorplan` | floorplan, pin, macro, scan and SLVT checks |
| `make scan-shift` | scan shift simulation of every chain in the final netlist |
| `make reset-x` | four-state simulation of both minimum resets on the final netlist |
| `make unit-picture` | picture of macros, units and pin groups in `build/a/reports/units.png` |
| `make pin-table` | pin table by bus, edge and layer in `build/a/reports/pin_table.rst` |
| `make signoff` | both revisions to GDS, their own layout checks and the whole sign-off run of each |
| `make signoff-a`, `make signoff-b` | the same for one revision |

`build/` is a link to a folder under `/var/cache`, made by hand, so that a
fresh checkout starts empty.

The project needs the installed `signoff` command (sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS,
Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | test cases written by the model's generator |
| `tests/scan/`, `tests/reset/` | gate-level scan shift and four-state reset checks |
| `sdc/` | constraints by mode |
| `flow/` | one Tcl script per layout stage |
| `eco/` | revision B, one script per stage on revision A's routed database |
| `tools/` | synthesis script and tool commands |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |

## Own checks

The checks below are the project's own and cover what the sign-off command
does not measure. The block is one flat level, so there is no hierarchy to
time flat.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.py` | frozen outline, utilization, aspect ratio, macro bands and orientation, keep-outs, pin edges, scan chains and the scan enable tree, routing layers |
| `scripts/utilization.py` | utilization and the SLVT share (at most 28% of instances) |
| `scripts/compare_pins.py` | revision B pins against revision A |
| `scripts/port_arcs.py` | port arcs of the timing views; each fast view's clock-to-output below the slow view's |
| `scripts/region_density.py` | cell density of the north, centre and south bands and of their east parts |
| `tests/pins/move_pin.py` | a layout with one pin moved, on which the pin comparison must fail |
| `tests/scan/scan_shift.py` | loads and unloads every scan chain of the final netlist in the simulator |
| `tests/reset/reset_x.py` | both resets at their minimum length on the final netlist from an unknown start, no control output unknown after |
| `flow/pdn.tcl` (grid stage) | static drop with the planned macro powers and the logic power budget |

The SDC sets no slew limit on clock paths, so there is no own clock slew
measurement beyond the sign-off command's clock checks.
