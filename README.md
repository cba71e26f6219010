# Babusar-TSU

The TSU is the lens-matched warp setup unit of a VR desktop GPU, one per
graphics cluster. It takes clip-space vertices and triangles from the
geometry pipeline, classifies each triangle into the lens quadrants it
covers, warps its vertices per quadrant (w' = w + A·x + B·y), projects them
to signed 16.8 screen coordinates, culls, and sends one FP32 plane set per
covered quadrant to the rasterizer. It is a flat ASAP7 hard macro at 900 MHz
with seven SRAM macros, configured over APB, with a 1 GHz grade in the same
footprint, a spare-cell base of that grade, the base's first metal-only
stepping, a low-leakage release of the 900 MHz block, and a compact
derivative of it in a smaller outline.

![Floorplan of the signed-off layout, runs R10 to R12](runs/images/floorplan.png)

The picture shows the floorplan of the signed-off layout: the vertex buffer
(VB0 to VB2) at the north end of the west edge, above the vertex, triangle
and credit pins, the two
warped-vertex stores (WVS0, WVS1) in one column at the north edge, the
plane-set buffer (PSB0, PSB1) in the north-east corner in front of the
plane-set pins on the east edge, and the standard cells coloured by unit,
with the warp lane filling the north-west. The routed picture is kept in
`runs/images/r10_final.png`. The 1 GHz grade's floorplan, the same macros and pins with the cells
placed anew, is `runs/images/r25_grade_floorplan.png`, and the spare-cell
base's, with its 60 spare clusters drawn in red, is
`runs/images/r35_spare_floorplan.png`, and the first stepping's used spares
and rerouted nets are in `runs/images/r40_meco_stepping.png`.

## Status

Seven releases build from this checkout, and release 1.7 adds the scan
capture mode to each of them without changing a layout. Release 1.0 (`rtl/`, 900 MHz) is
the layout that the GPU top integrates. Release 1.1 is an ECO on its routed
layout: the eight event counters saturate at 0xFFFFFFFF, and ID reads
0x54535502. Release 1.2 is the 1 GHz grade: release 1.1's function in a new
layout with clk at 1,000 ps, in release 1.0's outline, pins, pin order and
M7 bands. Release 1.3 is the grade's spare-cell base: the same function and
footprint, with 1,140 spare cells in 60 clusters over the core and the
revision field of ID (bits 7:0) on tie cells, so that the next steppings
can be made in metal alone, and with the cause of release 1.2's port skew
removed in its own clock step. Release 1.4 is the base's first stepping
in metal alone: STATUS.ERROR and ID 0x54535503, made by connecting seven
spares and a revision tie of release 1.3's routed database, with no cell
added, moved or changed and 22 nets routed again. Release 1.5 is release
1.1 with 43,337 cells moved from LVT to RVT of the same cell and drive on
its routed database, with every place, wire and metal mask of release 1.1
and its function and ID, so that its standard cells leak 57% less at SS.
Release 1.6 is the compact derivative: release 1.1's function with the
revision ties, laid out anew in 21,676 um2 of die (at most 21,800; release
1.0: 26,427) at 65% starting utilization, with release 1.3's spare cells,
every port buffer at its pin and release 1.5's threshold swap.
`make signoff` from a clean checkout
rebuilds release 1.0 to GDS and signs it off with `signoff/tsu.toml`,
applies the patches of `eco/` to a copy of the sources and signs release
1.1's ECO off with `signoff/tsu_eco.toml`, swaps release 1.1's cells in
`build/lp/` and judges the result with `signoff/tsu_lp.toml`, synthesizes and lays out the
grade in `build/1ghz/` and judges it with `signoff/tsu_1ghz.toml`, then the
spare-cell base in `build/spare/` with `signoff/tsu_1ghz_spare.toml`, the
compact derivative in `build/compact/` with `signoff/tsu_compact.toml`, and
the stepping in `build/meco/` with `signoff/tsu_1ghz_meco.toml`, running
the project's own checks on each layout.

Release 1.7 is commit 3c2550f. Its capture mode
(`constraints/tsu_capture.sdc`, TSU specification, section Scan test)
is timed at SS and FF in the sign-off of every level, the scan-enable check
bounds scan_en's tree on every layout, and the capture simulation passes 40
of 40 patterns on every routed netlist (runs R54 and R55, record
`runs/r54_scan_capture.rst`). The figures in the capture row come from R54,
recorded at f8f0a1f. `make signoff` from a clean checkout of 3c2550f (run
R55, 145 minutes in two streams) rebuilt releases 1.0 to 1.6 byte for byte as
run R51 had built them (43 files) and gave `SIGNOFF PASS` with the capture
mode timed for the six signed-off levels and `SIGNOFF OPEN` for release 1.4
on its two pending items; the release bars of releases 1.5 and 1.6 pass (run
R56), and release 1.6's views, with the capture files, read back 68 of 68
(run R57). The commits after 3c2550f add release 1.6's early check to continuous
integration and change documents only.

Releases 1.0 to 1.3, 1.5 and 1.6 are signed off, and release 1.4 is not:
its sign-off reads `SIGNOFF OPEN`. Release 1.6 is commit 5e3b3eb, and its
figures are those that run R50 recorded. `make signoff` from a clean
checkout of it (run R51) rebuilt releases 1.0 to 1.5 byte for byte as run
R46 had built them (36 files) and release 1.6 as run R50 had, gave `SIGNOFF
PASS` for release 1.6 and the five levels of releases 1.0 to 1.3 and 1.5,
and ran the project's own checks, which passed on every layout; release
1.6's release bars pass (run R52) and its views read back 54 of 54 (run
R53, record `runs/r49_compact_derivative.rst`). Release 1.5 is commit
965d704, signed off from a clean checkout in runs R46 and R47 (record
`runs/r44_leakage_recovery.rst`). Release 1.4 is commit 3a591e4, first
built from a clean checkout in run R41. For release 1.4 the command's
[frozen] check counts the stepping's new V1 vias as changes of M1 and the
two spare ties that it connects as added cells, although the M1 shapes of
the GDS and every cell are the base's; both items stand in
`signoff/pending` as faults of the command, with a comparison of the kept
GDS layers and of the DEF against the base in their place (record
`runs/r40_meco_stepping.rst`). Everything else of its sign-off passes, and
`make signoff` ends with a failure on that verdict. With the release bars,
which take no pending item, its sign-off fails on the same two items (run
R42); in R46 and R51 it again read `SIGNOFF OPEN` on those two alone. Release 1.3 was signed
off at commit 169ee34 (runs R36 and R37), release 1.2 at 91dfc90 (runs R30
and R31), release 1.1 at 3c76f13 (runs R17 and R18) and release 1.0 at
dbbcb4c (run R12). The plans of the stepping, the leakage recovery and the compact derivative
were each reviewed before their recorded layouts (design review, sections
Review of the first metal-only stepping, Review of the leakage recovery and
Review of the compact derivative).
The cell count stays open
as before: the placed count is above the 50,000 of the original plan,
though within the specification's derived size.

Release 1.0 builds with `make final views` into `build/` from `rtl/`, which
the lock holds, and its abstract and timing models are in `views/`. Release
1.1 builds with `make eco-final eco-views` into `build/eco/`, with its views
in `views/1.1/`. The grade builds with `make grade-final grade-views` into
`build/1ghz/`, with its views in `views/1.2/`, and the spare-cell base with
`make spare-final spare-views` into `build/spare/`, with its views in
`views/1.3/`, and the stepping with `make meco-final meco-views` into
`build/meco/`, with its views in `views/1.4/`, release 1.5 with `make
lp-final lp-views` into `build/lp/`, with its views in `views/1.5/`, and
release 1.6 with `make compact-final compact-views` into `build/compact/`,
with its views and pin table in `views/1.6/`. The
release note
(`doc/release.rst`) lists for each release what changed, the known
limitations and what was not run.

| Target | Specification | Release 1.1 (900 MHz, ECO) | Release 1.2 (1 GHz grade) | Release 1.3 (spare-cell base) | Release 1.4 (metal-only stepping) | Release 1.5 (leakage recovery) | Release 1.6 (compact derivative) |
|---|---|---|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1,111 ps; 1,000 ps for the grade | +32.3 ps setup slack (R15) | +26.6 ps setup slack at 1,000 ps (R26) | +29.8 ps at 1,000 ps (R35) | +29.8 ps at 1,000 ps (R40) | +12.2 ps (R45) | +12.1 ps (R50) |
| Hold at SS and FF, both modes | ≥ 0 | +1.5 ps (FF), +10.7 ps (SS) (R15) | +1.8 ps (FF), +8.6 ps (SS) (R26) | +1.4 ps (FF), +10.1 ps (SS) (R35) | +1.4 ps (FF), +10.1 ps (SS) (R40) | +2.4 ps (FF), +15.1 ps (SS) (R45) | +1.9 ps (FF), +14.8 ps (SS) (R50) |
| Scoreboard loop slack at SS, no exception | ≥ 0 | +258.1 ps (R15) | +206.1 ps at 1,000 ps (R26) | +193.1 ps at 1,000 ps (R35) | +193.1 ps at 1,000 ps (R40) | +165.6 ps (R45) | +150.0 ps (R50) |
| Strip throughput x SETUP_CYCLES | ≥ 0.9 | 0.1633 x 6 = 0.98 (R15) | 0.1632 x 6 = 0.98 (R26) | 0.1632 x 6 = 0.98 (R35) | 0.1632 x 6 = 0.98 (R40) | 0.1633 x 6 = 0.98 (R45) | 0.1633 x 6 = 0.98 (R50) |
| Placed cells | about 50,000 (derived again: about 67,000) | 66,607 (60,384 synthesized) (R15) | 65,214 (59,678 synthesized) (R26) | 66,069, of them 1,148 spares (59,404 synthesized) (R35) | 66,069, the base's cells (59,557 synthesized from the patched copy) (R40) | 66,607, release 1.1's cells (R45) | 68,037, of them 1,148 spares and revision ties and 691 port buffers (60,272 synthesized) (R50) |
| Vt mix | SLVT ≤ 32% | SLVT 0%, LVT 98.6%, RVT 1.4% (R15) | SLVT 19.42%, largest in plane setup (33.1% of its cells) (R25) | SLVT 19.81%, no spare in SLVT (R35) | SLVT 19.81% (R40) | SLVT 0%, LVT 33.5%, RVT 66.5%; 43,337 cells swapped to RVT (R45) | SLVT 0%, LVT 34.4%, RVT 65.6%; 43,543 cells swapped to RVT (R50) |
| Static IR drop per rail | ≤ 3% | 2.34% (VDD, 16.4 mV) (R15) | 2.57% (VDD, 18.0 mV) (R26) | 2.57% (VDD, 18.0 mV) (R35) | 2.57% (VDD, 18.0 mV) (R40) | 2.34% (VDD, 16.4 mV) (R45) | 2.46% (VDD, 17.2 mV), VSS 2.17% (R50) |
| Power on the workload | not limited | 45.50 mW, leakage 0.99 mW (R15) | 49.48 mW, leakage 1.10 mW (R26); leakage at SS 2.14 mW against 1.64 mW for release 1.1 (R32) | 49.95 mW, clock 2.81 mW, leakage 1.10 mW (R35); leakage at SS 2.16 mW (R38) | 49.95 mW (R40) | 45.27 mW, leakage 0.94 mW (R45); leakage at SS 1.219 mW, standard cells 0.316 mW against 0.740 mW for release 1.1, 57% less (R45) | 45.48 mW, leakage 0.94 mW (R50); leakage at SS 1.224 mW, standard cells 0.322 mW (R50) |
| Skew at the port registers | ≤ 5% of the period | 8.8 ps (R15) | 28.0 ps of 50 ps, from one warp-lane flop bank behind an SRAM clock branch; functional ports within 7.5 ps (R26, R32) | 11.4 ps of 50 ps (R35) | 11.4 ps of 50 ps (R40) | 9.1 ps (R45) | 14.3 ps of 55.5 ps (R50) |
| Starting utilization, outline 1.4:1 | 53%; release 1.6: about 65%, die at most 21,800 um2 | 52.92%, die 191.916 x 137.700 um (R15) | release 1.0's outline ([frozen] passes) (R26) | release 1.0's outline ([frozen] passes), 55.60% placed (R35) | release 1.3's cells in their places (R40) | release 1.1's outline and places ([frozen] passes) (R45) | 64.84%, 65.7% with spares and port buffers, die 173.772 x 124.740 um, 21,676 um2 against at most 21,800 (R50) |
| ECO size: cells added, removed, resized, moved | at most 1,030, 904, 0, 0 | 973, 904, 0, 0 (R15) | not an ECO | not an ECO | 0, 0, 0, 0 by the DEF; sign-off counts 2 added, a fault of the command, pending (R40) | 0, 0, 43,337 in threshold flavour only, 0 (R45) | not an ECO |
| ECO size: nets rerouted | at most 2,500 | 2,443 (R15) | not an ECO | not an ECO | 22, at most 26 (R40) | 0 (R45) | not an ECO |
| Frozen against release 1.0 | 1.1: ports, pins, pin order, outline, placement, clock tree; 1.2: ports, pins, pin order, outline; 1.6: ports and pin order, against release 1.1 | unchanged but the 904 swept gates (R15) | unchanged (R26) | unchanged (R35) | against release 1.3: ports, pins, pin order, outline, placement, base layers, clock tree unchanged; V0, M8, V8, M9 unchanged; M1 shapes unchanged in the GDS, sign-off counts its new V1 vias, pending (R40) | against release 1.1: ports, pins, pin order, outline, placement, clock tree, logic and every layer from V0 to M9 unchanged (R45) | against release 1.1: ports and pin order unchanged (R50) |
| M7 tracks left to the top | one third | 40 bands, 33.35% of the width, open in the LEF (R15) | the same 40 bands open in the LEF (R25) | the same 40 bands open in the LEF (R35) | the same 40 bands open in the LEF (R40) | the same 40 bands open in the LEF (R45) | 36 bands, 33.15% of the width, open in the LEF (R50) |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass (R15) | 0 router violations, DRC and LVS pass (R26) | 0 router violations, DRC and LVS pass (R35) | 0 router violations, DRC and LVS pass (R40) | no net routed again; DRC and LVS pass (R45) | 0 router violations, DRC and LVS pass (R50) |
| Scan | 16 chains, full scan | 15 x 802-803 on clk, 129 on pclk; shift passes (R15) | 15 x 803 on clk, 129 on pclk; shift passes (R25) | 15 x 802-803 on clk, 129 on pclk, the 120 spare flops apart; shift passes (R35) | 15 x 802-803 on clk, chain 2 with the flag's flop at 803, 129 on pclk; shift passes (R40) | release 1.1's chains; shift passes (R45) | 15 x 802-803 on clk, 129 on pclk, the 120 spare flops apart; shift passes (R50) |
| Equivalence, patched RTL to routed netlist | proved | equivalent (R15) | equivalent (R25, R26) | equivalent, with the revision patch (R35) | equivalent, with both patches (R40) | equivalent to release 1.1's synthesis and to release 1.1's routed netlist (R45) | equivalent, with the revision patch (R50) |
| Counter saturation | stops at 0xFFFFFFFF, clear wins | unit bench from deposits and a proof on the unit (`make eco-unit`, `make eco-formal`) | the same RTL | the same RTL | the same RTL | the same RTL | the same RTL |
| Hand-off views read back as the top reads them | agree with sign-off | 52 of 54 checks pass (R15's views) | see `runs/views_readback.rst` (R25's views) | 52 of 54 checks pass, the stated clk mean at SS 0.1 ps off in both modes (R38); 54 of 54 with the means corrected in release 1.4 (R43) | 54 of 54 checks pass (R43) | 53 of 54 checks pass, the miss release 1.1's at tri_valid (R48) | 54 of 54 checks pass, largest model gap 0.8 ps (R50's build, and R53 on R51's); 68 of 68 with the capture files (R57) |
| Planted faults | caught | 5 of 5, the reset fault with the new logic's four (release 1.0: 15 of 15) (R30) | 1 of 1, tri_ready not gated by the reset (R30) | 2 of 2: the reset fault and a revision tie flipped (R35) | 3 of 3: the flag not cleared, set by a good transfer, the revision kept (R40) | 1 of 1: a clock buffer added to the swap list, refused by the swap check (R45) | 1 of 1: a port buffer moved 20 um from its pin, refused by the port wire check (R50) |
| Spare cells by kind, reach | the plan's 1,140 in 60 clusters, reach at most 25 um | none | none | 1,140 by kind as planned, reach 23.5 um (R35) | 7 spares and a revision tie in use; reach of the free spares 28.7 um at most (R40) | none | 1,140 by kind as planned, reach 22.1 um (R50) |
| Revision field ID[7:0] on tie cells | each bit changeable in metal alone | constants | constants | 0x02 on eight ties, each fixed beside a tie of the other value and its gate (R35) | 0x03, bit 0 on its spare high tie (R40) | constants, 0x02 as release 1.1 | 0x02 on eight ties, each beside a tie of the other value and its gate (R50) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, releases 1.0 and 1.1, from one clean checkout (R30, 91dfc90; first R17, 3c76f13) | SIGNOFF PASS, and the release bars (R30, R31, 91dfc90) | SIGNOFF PASS, and the release bars (R36, R37, 169ee34) | SIGNOFF OPEN: the two pending items of the [frozen] check, faults of the command (R40, R41); the release bars fail on the same two (R42) | SIGNOFF PASS, and the release bars (R45, R46, R47, 965d704) | SIGNOFF PASS, and the release bars (R50, R51, R52, 5e3b3eb) |
| Scan capture (release 1.7): setup at SS, hold at FF, simulation | timed at SS and FF, ≥ 0; capture simulation passes; scan_en within the cycle | +967.4 ps, +1.5 ps; 40 of 40; scan_en 1,592.4 ps, +5,425.5 ps (R54) | +974.8 ps, +1.8 ps; 40 of 40; scan_en 1,001.1 ps (R54) | +976.2 ps, +1.4 ps; 40 of 40; scan_en 1,070.4 ps (R54) | +976.2 ps, +1.4 ps; 40 of 40; scan_en 1,071.1 ps (R54) | +945.6 ps, +2.4 ps; 40 of 40; scan_en 1,550.1 ps (R54) | +931.4 ps, +1.9 ps; 40 of 40; scan_en 1,362.3 ps (R54) |
| Longest pin-to-cell wire of a signal port | one cell within 10 um (release 1.6) | 57.74 um, ret_ready (R50's check on R15's layout) | not measured | not measured | not measured | release 1.1's | 1.62 um, each of 691 ports on one cell (R50) |

The 50,000 placed cells of the original plan are not reachable with the
sizing parameter: SETUP_CYCLES moves only plane setup, and 6, the value
nearest the target, already gives 60,171 synthesized cells (records R01 and
R02). Two later attempts took the layout down: ordering the scan chains by
clock leaf after the clock tree, from 77,252 to 72,561 cells (record R06),
and repairing hold at its causes, with the SRAM clocks ahead of the
registers, the kit's RVT hold cells and no padding of ends that already
meet, from 72,561 to 66,538 (record R09). The specification now derives
about 67,000 placed cells from what synthesis, the tree and repair add. The
design is neither padded nor cut. Flat timing across a hierarchy does not
apply: the block has one level.

## Layout

- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them in order.
- `tb/`: the top-level testbench (twelve runs), the macro models and unit benches.
- `model/`: the bit-exact Python reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases and the floorplan check's bad inputs.
- `constraints/`: SDC for the functional, scan-shift and scan-capture modes.
- `flow/`: floorplan, macros, pins, M7 reservation, power grid, scan and placement scripts, and the cell sample.
- `scripts/`: the project's own checks (floorplan and scan, scan shift and capture simulation, scan_en's bound, loop slack, unit counts, cell samples).
- `signoff/`: the sign-off configuration and the specification's locked limits.
- `doc/`: the specification, the interface, the integration notes, the design review and the release note.
- `views/`: release 1.0's LEF abstract and timing models, generated by `make views` and copied by `make release-views`; release 1.1's in `views/1.1/`, by `make eco-views eco-release-views`; the 1 GHz grade's in `views/1.2/`, by `make grade-views grade-release-views`; the spare-cell base's in `views/1.3/`, by `make spare-views spare-release-views`; the stepping's in `views/1.4/`, by `make meco-views meco-release-views`; the low-leakage release's in `views/1.5/`, by `make lp-views lp-release-views`; the compact derivative's in `views/1.6/`, by `make compact-views compact-release-views compact-pin-table`.
- `eco/`: release 1.1's patches of the RTL, the reference model and the testbench, its design description, the registers it changes, and the proof of the counters' saturation; `eco/revision.patch`, the revision ties of release 1.3, applied on top of them; `eco/meco*.patch`, release 1.4's error flag and revision in the RTL, the model, the bench and the four-state check.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions (`tools/README.rst`).

## Use

The project needs the machine's EDA tools (see `tools/README.rst`), the
ORFS ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command of continuous integration, in three streams side by side after the patched sources are made (log of each in `build/ci/`): the cases against their generator, the sign-off function checks (lock, design, bench, coverage, mutants), synthesis through placement with its stage checks, the scoreboard loop slack, the floorplan and scan check and its bad inputs, equivalence of the synthesized netlist with the RTL and of the placed netlist with the synthesized one, the RTL job's bad input, sign-off's early checks on the placed DEF, and the four-state reset check; for release 1.1, the patches applied to the copy, the configuration-unit bench, the saturation proof and its bad input, and the sign-off lock, design and bench checks of the ECO; for the 1 GHz grade, its sign-off lock, design and bench checks at 1,000 ps, and synthesis through placement with sign-off's early checks on the placed DEF; for the spare-cell base, the same, and the spare check with its planted faults on the placed DEF; for the stepping, its sign-off lock, design and bench checks on the patched copy; for the low-leakage release, its sign-off lock and design checks; for the compact derivative, its sign-off lock and design checks, and synthesis through placement with the floorplan and spare checks and sign-off's early checks on the placed DEF; every early check holds the functional, shift and capture modes |
| `make signoff` | the seven levels in two streams side by side (logs in `build/signoff/streams/`), each level after the one its layout builds on; for every level the checks below include the capture mode, the scan-enable check with its two bad runs and the capture simulation with its planted faults; release 1.0: every stage to GDS and the hand-off views, the sign-off command and the project's own checks, with the equivalence of the RTL, the synthesized and the routed netlists; then release 1.1: the ECO, its views, its sign-off and the same checks on its layout; then release 1.5: the swap list's dry run, the swap, its views, its sign-off, the same checks, the swap check and its faults, the guard check against sign-off's slack and the GDS layers against release 1.1's; then the 1 GHz grade: its layout, views, sign-off and the same checks; then the spare-cell base: its layout, views, sign-off, the same checks and the spare check with its faults; then the compact derivative: its layout, swap, views, sign-off, the same checks, the spare check, the port wire check and the guard check; then the stepping: its synthesis, edit list and dry run, layout, views, sign-off, the same checks, the spare check of the stepping, the comparison with the base and the kept GDS layers |
| `make eco-source` | the sources of release 1.1 in `build/eco/src`: a copy with the patches of `eco/` applied, failing if one does not apply exactly |
| `make eco-final eco-views` | the ECO on release 1.0's routed database (`flow/eco_patch.tcl`), its GDS, and the views of release 1.1 in `build/eco/views/` |
| `make grade-final grade-views` | the 1 GHz grade: release 1.1's patched sources synthesized at 1,000 ps and laid out by the same scripts with `flow/grade_1ghz.tcl`, its GDS and its views in `build/1ghz/views/`; `make grade-release-views` copies the abstract and the models into `views/1.2/` |
| `make grade-reading` | release 1.1's routed layout timed with the grade's constraints, one corner a session, by path class |
| `make grade-clock-reading` | the clock arrival at the port registers of the grade and of release 1.1 at SS, with each register's clock path, and the leakage of both at SS and FF by threshold voltage and for the SRAM macros |
| `make grade-signoff` | the grade's sign-off (`signoff/tsu_1ghz.toml`) and the project's checks on its layout |
| `make spare-final spare-views` | the spare-cell base: release 1.1's sources with `eco/revision.patch`, synthesized at 1,000 ps and laid out by the grade's scripts with `flow/spare_1ghz.tcl` (spare clusters, revision ties, the level's clock step), its GDS and its views in `build/spare/views/`; `make spare-release-views` copies the abstract and the models into `views/1.3/` |
| `make spare-check spare-check-bad` | the spares and revision ties of the final DEF against the plan's figures (counts and reach by kind, ties, connections, fixed places, revision), and the same check failing on eight copies with one fault each |
| `make spare-signoff` | the spare-cell base's sign-off (`signoff/tsu_1ghz_spare.toml`) and the project's checks on its layout |
| `make spare-clock-reading` | the clock arrival at the port registers of the spare-cell base at SS, its leakage at SS and FF, and the SRAM clock lead of the base and of the grade at both corners |
| `make spare-stepping-rehearsal` | a metal-only stepping of revision bit 0 on the routed base, its DEF held to the base's cells, fill and supply wiring, and the four-state check reading ID 0x54535503 on its netlist (outside CI) |
| `make meco-edits meco-edits-bad` | the dry run of the stepping's edit list on release 1.3's routed netlist (spare pins on ties, the named nets' functions, every register input of the edited netlist against the patched synthesis, the nets whose pins change), and the dry run refusing a bad copy of the list |
| `make meco-final meco-views` | the stepping: the edit list on release 1.3's routed database (`flow/meco.tcl`), its GDS and its views in `build/meco/views/`; `make meco-release-views` copies the models into `views/1.4/` |
| `make meco-compare meco-check meco-check-bad meco-layers` | the stepping against the base (cells, fill, supply, clock nets, the nets routed again), the spare check on the stepping and its eleven faults, and the kept layers of the GDS compared shape by shape |
| `make meco-signoff` | the stepping's sign-off (`signoff/tsu_1ghz_meco.toml`) and the project's checks on its layout |
| `make meco-delays meco-picture` | the worst path through each used spare at SS, and the picture of the used spares and the nets routed again |
| `make spare-floorplan-picture` | the floorplan picture of the spare-cell base's final layout with the spares drawn enlarged |
| `make lp-list lp-list-bad` | the dry run of release 1.5's threshold swap on release 1.1's routed database (the list, its timing at SS and FF in both modes, its leakage at SS and TT) and the swap check, and the check refusing lists with a clock buffer, a synchronizer cell or a port register added |
| `make lp-final lp-views` | release 1.5: the swap on release 1.1's routed database (`flow/vt_swap.tcl`), its timing, its GDS and its views in `build/lp/views/`; `make lp-release-views` compares the abstract with release 1.1's and copies the abstract and the models into `views/1.5/` |
| `make lp-signoff` | release 1.5's sign-off (`signoff/tsu_lp.toml`) and the project's checks on its layout |
| `make lp-leakage lp-arcs lp-picture` | the leakage of releases 1.1 and 1.5 at SS by threshold, unit and class, the port arcs of release 1.5's models against release 1.1's, and the picture of the cells by threshold |
| `make compact-final compact-views` | release 1.6: synthesis of release 1.1's sources with the revision patch, the layout with the level's settings (`flow/compact.tcl`) into `build/compact/base/`, the swap's dry run and the swap into `build/compact/flow/`, its GDS and its views; `make compact-release-views compact-pin-table` copies the abstract and the models into `views/1.6/` and writes the pin position table there |
| `make compact-signoff` | release 1.6's sign-off (`signoff/tsu_compact.toml`) and the project's checks on its layout: release 1.1's, the floorplan check at the level's outline, the spare check with its faults, the swap check, the port wire check with its fault and the guard check |
| `make compact-reading compact-pictures compact-views-readback` | the clock at the port registers and the leakage at SS of releases 1.6 and 1.1, the floorplan, congestion and routed pictures of release 1.6, and its views read back against its sign-off |
| `make eco-unit eco-formal eco-bench` | release 1.1's configuration-unit bench, the proof of the counters' saturation, and the sign-off bench on the patched copy |
| `make final views` | the routed layout after its ECO stage, its GDS, and the hand-off views in `build/views/`: GDS, LEF abstract, netlist, SPEF, the Liberty models of the functional mode at SS and FF (`tsu_func_ss.lib`, `tsu_func_ff.lib`), and stand-alone SDC of the three modes at each corner (`tsu_func_ss.sdc`, `tsu_shift_ss.sdc`, `tsu_capture_ss.sdc` and so on) |
| `make scan-capture scan-capture-bad` | the capture simulation of the routed netlist (20 clk and 20 pclk patterns, every scan flop against the RTL's next state, the mask list of flops behind a macro output), and its planted faults; `make scan-capture-levels` runs it on all seven levels |
| `make scan-enable-bound scan-enable-bound-bad` | scan_en's tree on the final layout timed from a change 3 ns into the cycle before the pulse, at SS and FF, and its two bad runs |
| `make views-readback` | the hand-off views read back in fresh sessions as the top reads them, and compared with the figures of a sign-off run (its slack group at least); outside CI |
| `make release-views` | copies the LEF abstract and the two Liberty models into `views/` and reads the copies back |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make count` | cells of each unit |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make hold-table` | the hold cells of the final layout counted by unit and path class |
| `make floorplan-picture` | the floorplan picture of the final layout (`build/flow/floorplan.png`), macros named and cells coloured by unit |
| `make cell-sample` | a routed sample of the kit's hold cells beside a control of plain buffers, judged by the router and the kit's DRC deck (outside CI) |
| `tb/run.sh` | the twelve bench runs in Verilator |

Build results go to `build/`, which may be a link to a folder elsewhere.
