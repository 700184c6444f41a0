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

![Macros, units, placement regions and pin groups of revision A (layout A10)](runs/tortona_csi_a_units.png)

## Status

Release 2.0 is commit 5d098fa. It fixes the outline again at the second
RTL freeze for 57% planned utilization and re-sizes revision B's strip for
64%: layout A10 (revision A, 289.008 x 180.630 um, 57.04% planned) and
layout B12 (revision B, 589 of 661 rows, 289.008 x 161.190 um, 64.02%
planned). The recorded runs are S17 (A10) and S18 (B12). The release run
(S19 for revision A, S20 for revision B) was started as
`make signoff SIGNOFF_ARGS=--release` in a clean worktree of commit ce34ddb
with an empty build folder, so it built every stage from committed files,
synthesis included. ce34ddb did not yet hold S18's figures in
`runs/signoff.csv`, against which the release run's `record` check compares
revision B, so after S19 had passed and before revision B's sign-off began
the worktree was moved to 5d098fa, which adds only documents, run records
and those figures (`git diff --stat ce34ddb 5d098fa`); no input of any
stage differs. Both gave SIGNOFF PASS with the `record` check, revision A
with 29 checks passed and revision B with 30. The rebuilt A10 and B12 have
the final DEF files of S17 and S18 byte for byte. The commits after 5d098fa change only documents, run
records and hand-off manifests (`runs/handoff_a.txt`, `runs/handoff_b.txt`,
made by `make handoff` and `make revb-handoff` in the release worktree).
The run record
"Runs A10 and B11: Outline at the Second Freeze" gives the trials of both
revisions (A10a to A10f, B11a to B12), and Specification 5 the outline,
the regions and the clock plan.

Release 1.1 (commit 6b39ba6) stays buildable at its commit. The
specification's limits file has changed since, so a sign-off run of that
commit now fails the lock check.

Release 1.1 signs off both revisions. It is commit 6b39ba6, on which
the release runs S15 and S16 gave SIGNOFF PASS from a clean checkout, and
the commits after it up to c3d4ec6 change only documents, run records and
pin tables.
Its RTL is that of the second freeze (commit dc1a652), and its layouts are A9
(revision A) and B10 (revision B, the ECO on A9's routed database). It
moves the scan pins and `rst_rpt_n` to the south edge, so that the north
edge holds the `sb_*` sideband alone, and holds the report path's units in
placement regions along its data flow, with the search in the centre band
by the channel banks (Specification 5.2 and the run record "Runs A9 and
B10: South Scan Pins and Report Path Regions"). Release 1.0 was commit
c8bfa80, on layouts A8 and B9.

The whole sign-off runs are listed below. The run records "Runs S6 to
S12: Sign-off of Revisions A and B", "Runs S13 to S16: Sign-off of
Release 1.1" and "Runs A10 and B11: Outline at the Second Freeze" (S17 to
S20) give their causes and figures, and excerpts of all are in `runs/`.
Release 1.1's release runs were made in a clean worktree of 6b39ba6 whose
flow stages had been built beforehand from the same flow inputs, so
`make signoff` built no stage again, and the final DEF files have the
checksums of S13 and S14. `make handoff` and `make revb-handoff` built
both hand-off sets there (manifests in `runs/handoff_a.txt` and
`runs/handoff_b.txt`). The local CI run was not repeated for release 1.1.

| Run | Revision, layout | Commit | Command | Verdict |
|---|---|---|---|---|
| S6 | A, A8 | dc7d1eb | `signoff run signoff/tortona_csi.toml --record` | SIGNOFF PASS, 28 passed, 6 not applicable (`runs/signoff_s6.txt`) |
| S7 | B, B8 | c7488dd | `signoff run signoff/tortona_csi_revb.toml --record` | SIGNOFF FAIL on electrical, slew of one scan_en net (`runs/signoff_s7.txt`) |
| S8 | B, B9 | c5b7e1d | `signoff run signoff/tortona_csi_revb.toml --record` | SIGNOFF PASS, 29 passed, 5 not applicable (`runs/signoff_s8.txt`) |
| S9 | A, A8 | 65469d7 | `make signoff SIGNOFF_ARGS=--release`, clean checkout | SIGNOFF PASS, 29 passed with `record`, 5 not applicable (`runs/signoff_s9.txt`) |
| S10 | B, B9 | 65469d7 | the same run, revision B | SIGNOFF PASS, 30 passed with `record`, 4 not applicable (`runs/signoff_s10.txt`) |
| S11 | A, A8 | c8bfa80 | `make signoff SIGNOFF_ARGS=--release`, new machine, empty build folder | SIGNOFF PASS, 29 passed with `record`, 5 not applicable (`runs/signoff_s11.txt`) |
| S12 | B, B9 | c8bfa80 | the same run, revision B | SIGNOFF PASS, 30 passed with `record`, 4 not applicable (`runs/signoff_s12.txt`) |
| S13 | A, A9 | e3f8cc0 | `make signoff SIGNOFF_ARGS=--record` | SIGNOFF PASS, 28 passed, 6 not applicable (`runs/signoff_s13.txt`) |
| S14 | B, B10 | e3f8cc0 | the same run, revision B | SIGNOFF PASS, 29 passed, 5 not applicable (`runs/signoff_s14.txt`) |
| S15 | A, A9 | 6b39ba6 | `make signoff SIGNOFF_ARGS=--release`, clean checkout | SIGNOFF PASS, 29 passed with `record`, 5 not applicable (`runs/signoff_s15.txt`) |
| S16 | B, B10 | 6b39ba6 | the same run, revision B | SIGNOFF PASS, 30 passed with `record`, 4 not applicable (`runs/signoff_s16.txt`) |
| S17 | A, A10 | 8bce0a7 | `make signoff-a SIGNOFF_ARGS=--record`, outline of the second freeze | SIGNOFF PASS, 28 passed, 6 not applicable (`runs/signoff_s17.txt`) |
| S18 | B, B12 | 3714b47 | `make signoff-b SIGNOFF_ARGS=--record`, outline of the second freeze | SIGNOFF PASS, 29 passed, 5 not applicable (`runs/signoff_s18.txt`) |
| S19 | A, A10 | ce34ddb | `make signoff SIGNOFF_ARGS=--release`, clean checkout, empty build folder | SIGNOFF PASS, 29 passed with `record`, 5 not applicable (`runs/signoff_s19.txt`) |
| S20 | B, B12 | 5d098fa | the same run, revision B, after the worktree moved to 5d098fa | SIGNOFF PASS, 30 passed with `record`, 4 not applicable (`runs/signoff_s20.txt`) |

`signoff/pending` is empty.

## Targets and results

The table below gives each target of the requirements against the
figures of release 2.0's recorded runs S17 (revision A, layout A10, commit
8bce0a7) and S18 (revision B, layout B12, commit 3714b47). The release
runs S19 and S20 rebuilt both layouts from committed files (the same final DEF files, byte for byte) with the same figures.

| Target | Limit | Revision A, A10 (S17) | Revision B, B12 (S18) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 667 ps, setup slack >= 0 | +9.2 ps | +8.3 ps |
| Hold at FF, function and shift modes | slack >= 0 | +6.1 ps | +2.8 ps (`chn_valid` input) |
| Scan shift, reset-bypass bound | 667 ps | +74.1 ps | +31.9 ps |
| Report clock and port budgets (west, north, east) | 2.034 ns; 433, 300, 814 ps | met | met |
| Port register skew, `clk` at SS | at most 33.4 ps | 12.1 ps | 5.7 ps |
| Slew and load | 320 ps, Liberty load | met (worst 272.4 ps SS, 285.3 ps FF) | met (worst 286.7 ps SS, 299.8 ps FF) |
| SLVT share | at most 28% of instances | 2.94% (4,178 of 142,004) | 7.31% (10,374 of 141,832) |
| Static IR drop per rail | at most 3% | 1.58% VDD, 1.76% VSS | 1.57% VDD, 1.49% VSS |
| Power, `workload` at TT (estimate) | - | 143.0 mW | 142.1 mW |
| Signal layers, router DRC, opens | M1 to M7, none | met, 0, 0 | met, 0, 0 |
| Pin edges | clock, reset, scan south; sideband north; stream west; report east | met (`make check-floorplan`) | met (`make revb-check-floorplan`) |
| Die | 1.6 to 1, at most 52,450 um2; goals A 52,153 to 52,335, B 46,526 to 46,670 um2 | 289.008 x 180.630 um, 52,204 um2, 1.600 to 1 | 289.008 x 161.190 um, 46,585 um2 |
| Utilization (cells, taps, macros over core) | 57% planned (A), 64% (B) | 57.04% planned, 66.28% final | 64.02% planned, 74.09% final |
| Report latency, full four-point report | 65,000 cycles | 64,926 | 64,926 |
| Line and branch coverage | 90% | 97.9%, 95.1% | 97.9%, 95.1% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Revision B pins | west, east, south kept; north order and x kept | - | 232 of 232 kept (`make revb-compare-pins`) |
| Revision B ports and logic | equal to revision A and the RTL | - | `frozen` passed; `make revb-equivalence` equivalent on B12 |

Planned utilization is the grid-stage count of revision A over each
revision's core (Specification 5); revision B's own grid stage counts
64.01%. Final utilization and the SLVT share come from
`scripts/utilization.py` on the final DEF. Power, IR drop and the paths
through the macros rest on the macros' typical-only views and are
estimates. The figures of S17 and S18 are in `runs/signoff.csv`, the worst
endpoints of both layouts in `runs/worst_a10.txt` and `runs/worst_b12.txt`,
and their clock figures in `runs/clocks_2_0.txt` and the integration notes
(Tortona-CSI Integration Notes, section 4.1).

The rest of this section gives release 1.1's figures.

The table below gives each target of the requirements against the
figures of the recorded runs S13 (revision A, layout A9) and S14
(revision B, layout B10), both made from commit e3f8cc0.

| Target | Limit | Revision A (S13) | Revision B (S14) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 667 ps, setup slack >= 0 | +3.8 ps | +6.9 ps |
| Hold at FF, function and shift modes | slack >= 0 | +6.6 ps | +6.9 ps |
| Scan shift, reset-bypass bound | 667 ps | +108.8 ps | +52.8 ps |
| Report clock and port budgets (west, north, east) | 2.034 ns; 433, 300, 814 ps | met | met |
| Port register skew, `clk` at SS | at most 33.4 ps | 17.5 ps | 9.2 ps |
| Slew and load | 320 ps, Liberty load | met (worst 276.2 ps) | met (worst 316.8 ps) |
| SLVT share | at most 28% of instances | 5.14% (7,427 of 144,375) | 11.13% (16,122 of 144,830) |
| Static IR drop per rail | at most 3% | 1.73% VDD, 1.63% VSS | 1.22% VDD, 1.29% VSS |
| Power, `workload` at TT (estimate) | - | 140.0 mW | 141.4 mW |
| Signal layers, router DRC, opens | M1 to M7, none | met, 0, 0 | met, 0, 0 |
| Pin edges | clock, reset, scan south; sideband north; stream west; report east | met (`make check-floorplan`) | met (`make revb-check-floorplan`) |
| Die | 1.6 to 1, at most 50,004 um2; B 46,496 to 46,650 um2 | 282.312 x 177.120 um, 50,003 um2 | 282.312 x 164.970 um, 46,573 um2 |
| Utilization (cells, taps, macros over core) | 57% planned (A), 64% (B) | 59.69% planned, 69.39% final | 64% planned, 74.24% final |
| Report latency, full four-point report | 65,000 cycles | 64,926 with the wait at a 26,000-cycle interval (38,930 alone) | 64,926 |
| Line and branch coverage | 90% | 97.9%, 95.1% | 97.9%, 95.1% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Revision B pins | west, east, south kept; north order and x kept | - | 232 of 232 kept (`runs/signoff_s14.txt`) |
| Revision B ports and logic | equal to revision A and the RTL | - | `frozen` passed; `make revb-equivalence` equivalent on B10 |

Utilization and the SLVT share come from `scripts/utilization.py` on the
final DEF, because the sign-off command's area figures count the bounding
box. Power, IR drop and the paths through the macros rest on the macros'
typical-only timing and power views and are estimates. The figures of S13
and S14 are in `runs/signoff.csv`. The clock trees' insertion delays and
skews, for a top level, are in the integration notes (Tortona-CSI
Integration Notes, section 4.1).

What stays open, with nothing in `signoff/pending`:

* Revision B meets the route stage's entry check with little to spare:
  its global route on B12 has no overflowed edge and -16.0 ps of setup
  against the -20.0 ps bound, and of the B12 trials only B12e, whose
  settings B12 took, met both. Repair at global route still leaves single
  edges a track over on most trials, and relief rounds that spread the
  cells around them did not clear them (run record "Runs A10 and B11:
  Outline at the Second Freeze").
* B12's hold slack at sign-off is +2.8 ps, at the `chn_valid` input (run
  S18), against +6.1 ps on A10.
* Four mutants survive (run record "Runs S1 to S5: Full Sign-off of the Routed Revision A", section 7).
  Three have a full argument that no legal input shows them. The `DROPS`
  saturation mutant needs more than 10^9 cycles of legal input, and the
  sign-off command's bench rules do not let a test preload the counter.
* The remaining deep cones (lane multipliers, search, quantizer squarers)
  are closed by sizing and buffering, not in the RTL. The register read
  reply crosses the die through the register file's read multiplexer in
  one cycle, and the search result crosses it register to register.
* Release 1.1 (A9, B10) keeps its own weaknesses: the legalizer moved
  free cells out of the placement regions, B10 entered detailed routing at
  -84.7 ps with 341 overflowed edges, and a chain's head or tail lay up to
  215 um from its pin. Release 2.0 fixes all three (run record "Runs A10
  and B11").
* The clock plan (Specification 5.3) is missed on A10 by the channel and
  beam-domain banks, which spread from 54 ps ahead to 58 ps behind the
  register mean instead of leading it by 25 ps, and by the search, which
  reaches 43 ps behind the mean against 35. On B12 every bank leads, but
  the channel banks lie 53 to 5 ps ahead at slow, and the search and the
  report units end 42 and 45 ps behind the mean, so the register skew is
  61.2 ps against 45. The mean insertion is still 275 to 282 ps at the
  slow corner. Review row R2 stays open.
* The setup repair of the tree stage varies widely with small changes of
  placement: the same placed slack ended at -26.9 ps on A10 and at
  -84.2 ps on trial A10f.
* The array's ports `xw_ant[3]` and `xw_data[127:96]` are always 0.
* The sign-off `rtl` check compares 1,763 (A10) and 1,765 (B12) of
  71,232 points by 20,000 random cycles rather than by proof, as its note
  says.
* The views' timing models leave out exceptions with `-through` or `-to`,
  so they may be tighter than the block's constraints, and the three SPEF
  files of a revision carry the same parasitics (one set of extraction
  rules).
* Every repair of release 2.0's flow aims 10% inside the slew and load
  limits, but sign-off reads slews at the fast corner up to 299.8 ps on
  B12 (6% inside the 320 ps limit, at `scan_en_mid_51/A`) and 285.3 ps on
  A10, because the flow's extraction reads fast-corner slews lower than
  sign-off's. Release 1.1's B10 had 316.8 ps (run S14).
* The GDS is not byte for byte reproducible, because it carries the time
  it was written in its headers.

## RTL freeze

The RTL was first frozen at commit 7abdde8, with an outline that 57%
utilization gave, a die of 282.312 x 177.120 um (core 280.152 x 174.960
um). The RTL was reopened once, at commit dc1a652, for these reasons:

* The grid phase took 106,496 of 125,443 cycles at `BEAMS` = 1 (review
  finding G1, `workload` run), so the report latency goal was missed.
* Beam powers and effective channels were written to banks that nothing
  read (findings G2 and G3).
* The deepest cones of layout A7 passed only with late capture clocks
  (run record "Layout A7: Worst Setup Endpoints"): the sequencer counts,
  the serializer, the frequency-domain decode, the bank write data and the
  quantizer fold now have registered decisions or precomputed compares.

Release 1.1 kept the first outline, which the new netlist fills to 59.56%
by the grid-stage count. The flow of release 2.0 fixes the outline again
from that count at 57.04% (Specification 5). The RTL is frozen again at
commit dc1a652, because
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
| `make check-floorplan` | floorplan, pin, macro, scan and SLVT checks against the grid-stage count and the configuration's die goal |
| `make power-sources`, `make revb-power-sources` | write each configuration's bump sources from its grid stage |
| `make port-paths`, `make revb-port-paths` | every `chn_data` input path with its slack and the cells the flow added |
| `make clock-groups`, `make revb-clock-groups` | insertion and skew of each sink group of the clock plan at each corner |
| `make scan-shift` | scan shift simulation of every chain in the final netlist |
| `make reset-x` | four-state simulation of both minimum resets on the final netlist |
| `make unit-picture` | picture of macros, units, placement regions and pin groups in `build/a/reports/units.png` |
| `make clock-tree`, `make revb-clock-tree` | each clock's insertion delay and skew at each corner, and the ECO's late capture clocks |
| `make worst-paths`, `make revb-worst-paths` | twenty worst setup endpoints (slow) and ten worst hold endpoints (fast), with what closed each |
| `python3 scripts/unit_report.py --def DEF` | each unit's cells, mean position and extent, the nets between units and the report path's wire |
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
