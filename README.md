# Tortona-CSI

Tortona-CSI is the coherent joint-transmission CSI engine of a handset
modem. It takes channel estimates of up to four transmission points on a
128-bit stream, projects them onto oversampled beam grids, solves a small
eigen problem per point and frequency unit, scores every point subset and
co-phasing candidate, and sends the enhanced Type II report on a 64-bit
stream in the report clock domain. It is one flat ASAP7 block with 36
`fakeram7_256x32` and 4 `fakeram7_64x28` macros, closed at 1.5 GHz.

![Routed layout, revision A](runs/tortona_csi_a_routed.png)

![Units, macros and pin groups of the routed revision A](runs/tortona_csi_a_units.png)

![Units, macros and pin groups of the routed revision B](runs/tortona_csi_b_units.png)

**Status: not signed off.** The RTL was reopened after the first freeze
to rebuild the grid phase (commit dc1a652), and a full report now takes
38,930 cycles alone and 64,926 with the wait at the minimum interval,
inside the 65,000-cycle goal (sign-off bench, commit f362aa8, 16 of 16
runs passed). The new netlist has been taken through the flow once (run
A8, below), and the sign-off layout checks on it (placement, grid, macros,
slack, routing, constraints) passed, but no whole sign-off run has been
made on it. The last whole
sign-off run (S5, commit c3d8422, layout A7) was on the earlier netlist
and ended SIGNOFF OPEN on the latency goal alone. Revision B is built by
an ECO on revision A's routed database and has not been signed off. The
runs are in `runs/`.

## Targets and results

The table below gives each target of the requirements against the last
measured figure, with its run. S5 figures are from the earlier netlist
(layout A7, `runs/signoff_a7.rst`); A8 figures are from the flow and the
sign-off layout checks on the
netlist of commit dc1a652.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 667 ps, setup slack >= 0 | +5.3 ps (S5); +9.6 ps (A8, sign-off `slack`) | S5; A8 layout checks, `runs/signoff_a8_layout.txt` |
| Hold at FF, both modes | slack >= 0 | +11.0 ps (S5); +4.8 ps (A8, sign-off `slack`, both modes) | S5; A8 layout checks |
| Report clock, scan shift | 2.034 ns, 5 ns | met in both modes (S5) | S5 `slack` |
| West, north, east port budgets | 433, 300, 814 ps | met (S5) | S5 `slack` |
| SLVT share | at most 28% of instances | 3.08% (S5); 2.96% (A8, 4,102 of 138,567) | `scripts/utilization.py` on the final DEF |
| Static IR drop per rail | at most 3% | 1.56% on VDD, 1.51% on VSS at 139 mW (S5) | S5 `ir` |
| Signal layers | M1 to M7 | met (S5) | S5 `routing` |
| Router DRC | none | 0 (S5); 0 (A8) | flow ECO stage |
| Utilization | 57% planned at the frozen outline | 59.69% planned for the new netlist, so the outline is kept; 68.29% final | floorplan report, `scripts/utilization.py` |
| Outline | 1.6 to 1, die at most 50,004 um2 | die 282.312 x 177.120 um (50,003 um2) | floorplan report |
| Report latency, full four-point report | 65,000 cycles | 64,926 with the wait at a 26,000-cycle interval (38,930 alone) | sign-off bench at f362aa8, `workload` |
| Line and branch coverage | 90% | 97.9% of lines, 94.9% of branches | sign-off run at 25d5567, `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (four survivors, `runs/signoff_a7.rst` section 7) | sign-off run at 25d5567, `mutants` |
| Revision B at 64% | signed off | routed by the ECO on A8 (B7): setup +6.0 ps, hold +6.4 ps, 0 DRC, 73.61%, SLVT 7.57%, all 232 pins kept; not signed off | flow ECO stage, `scripts/utilization.py`, `make revb-compare-pins` |

Open items:

* No whole sign-off run on either revision, so neither has SIGNOFF PASS,
  and `signoff run --release` has not been run. Revision B's layout checks
  (run B7) fail slack in shift mode by 4.6 ps on one reset-bypass endpoint,
  listed in `signoff/pending`.
* Revision B has been built on the new netlist through the final GDS (run
  B7 on layout A8): the flow's slow setup is +6.0 ps and fast hold +6.4 ps,
  with 0 DRC at 73.61%. No whole sign-off run of
  `signoff/tortona_csi_revb.toml` has been made.
* The review of the rebuilt grid left three cases without a bench run
  (findings T3 to T5 in `doc/design_review.rst`).
* `make handoff` and `make revb-handoff` write every file of the hand-off
  sets but stop at the sign-off report, which neither revision has yet.
  `signoff run --release` has not been run.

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
B's routing, the views or the hand-off. Each step that passes leaves a file in `build/ci/passed`, and
the closing line counts those files and names any step that did not run.
`make signoff` runs the whole sign-off on the routed layout.
Only a SIGNOFF PASS from it signs the block off.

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
| `make revb-views` | revision B's LEF, Liberty and SPEF per corner, SDC, in `build/b/views` |
| `make handoff` | revision A's hand-off set with its manifest in `build/a/handoff`; stops without a sign-off report |
| `make revb-handoff` | revision B's hand-off set with its manifest in `build/b/handoff`; stops without a sign-off report |
| `make revb-equivalence` | revision B's final netlist against revision A's and against the RTL |
| `make bench-beams` | bench at `BEAMS` = 2 and 3 |
| `make equivalence` | synthesized netlist against the RTL |
| `make equivalence-final` | final netlist against the RTL |
| `make check-floorplan` | floorplan, pin, macro, scan and SLVT checks |
| `make scan-shift` | scan shift simulation of every chain in the final netlist |
| `make reset-x` | four-state simulation of both minimum resets on the final netlist |
| `make unit-picture` | picture of macros, units and pin groups in `build/a/reports/units.png` |
| `make pin-table` | pin table by bus, edge and layer in `build/a/reports/pin_table.rst` |
| `make signoff` | the whole sign-off run |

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
| `scripts/region_density.py` | cell density of the north, centre and south bands and of their east parts |
| `tests/pins/move_pin.py` | a layout with one pin moved, on which the pin comparison must fail |
| `tests/scan/scan_shift.py` | loads and unloads every scan chain of the final netlist in the simulator |
| `tests/reset/reset_x.py` | both resets at their minimum length on the final netlist from an unknown start, no control output unknown after |
| `flow/pdn.tcl` (grid stage) | static drop with the planned macro powers and the logic power budget |

The SDC sets no slew limit on clock paths, so there is no own clock slew
measurement beyond the sign-off command's clock checks.
