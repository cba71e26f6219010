# Babusar-TSU

The TSU is the lens-matched warp setup unit of a VR desktop GPU, one per
graphics cluster. It takes clip-space vertices and triangles from the
geometry pipeline, classifies each triangle into the lens quadrants it
covers, warps its vertices per quadrant (w' = w + A·x + B·y), projects them
to signed 16.8 screen coordinates, culls, and sends one FP32 plane set per
covered quadrant to the rasterizer. It is a flat ASAP7 hard macro at 900 MHz
with seven SRAM macros, configured over APB.

![Floorplan of the signed-off layout, runs R10 to R12](runs/images/floorplan.png)

The picture shows the floorplan of the signed-off layout: the vertex buffer
(VB0 to VB2) at the north end of the west edge, above the vertex, triangle
and credit pins, the two
warped-vertex stores (WVS0, WVS1) in one column at the north edge, the
plane-set buffer (PSB0, PSB1) in the north-east corner in front of the
plane-set pins on the east edge, and the standard cells coloured by unit,
with the warp lane filling the north-west. The routed picture is kept in
`runs/images/r10_final.png`.

## Status

Release 1.0. `make signoff` from a clean checkout of the release commit
dbbcb4c rebuilds the block to GDS and gives `SIGNOFF PASS` (run R12),
and the project's own checks pass on it. Its figures equal those recorded by
run R11 (clean checkout of 97128f4, `make signoff SIGNOFF_FLAGS=--record`).
`signoff run signoff/tsu.toml --release` on the same build also gave
`SIGNOFF PASS`, with no release bar open (record R11 and R12). The RTL and
the outline are frozen (RTL as of 93fa462, outline in commit c77638c). The
equivalence tool proves the synthesized netlist equal to the RTL, with x in
the RTL taken as don't-care, and the placed and routed netlists equal to the
synthesized one. One item stays open in `signoff/pending`: the placed count
is above the 50,000 of the original plan, though within the specification's
derived size. The release note (`doc/release.rst`) lists the views, the
known limitations and what was not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1,111 ps | +32.3 ps setup slack | R12 |
| Hold at SS and FF, both modes | ≥ 0 | +1.5 ps (FF), +10.7 ps (SS) | R12 |
| Scoreboard loop slack at SS, no exception | ≥ 0 | +258.1 ps on the extracted layout | R12 |
| Strip throughput x SETUP_CYCLES | ≥ 0.9 | 0.1633 x 6 = 0.98 | R12 (bench workload) |
| Placed cells | about 50,000 (derived again: about 67,000) | 66,538 (60,171 synthesized; SETUP_CYCLES = 6, nearest in range; 695 hold cells) | R12 |
| Starting utilization, outline 1.4:1 | 53% | 52.92%, core 189.756 x 135.540 um, die 191.916 x 137.700 um | R12 |
| Static IR drop per rail | ≤ 3% | 2.34% (VDD, 16.4 mV) | R12 |
| Vt mix | SLVT ≤ 32% | SLVT 0%, LVT 98.6%, RVT 1.4% | R12 |
| M7 tracks left to the top | one third | 40 bands, 33.35% of the width, open in the LEF | R12 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | R12 |
| Scan | 16 chains, full scan | 15 x 802-803 on clk, 129 on pclk; shift through all passes | R12 |
| Equivalence, RTL to routed netlist | proved | equivalent: RTL to synthesis, synthesis to placement and to the routed netlist | R12 |
| Hand-off views read back as the top reads them | agree with sign-off | 53 of 54 read-back checks pass; the FF timing model is 2.3 ps off the netlist at tri_valid, over the read-back's 2 ps | R10's views, same layout |
| Planted faults | caught | 14 of 14, one or more for each high finding of the design review | R12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | R12, dbbcb4c |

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
- `constraints/`: SDC for the functional and scan-shift modes.
- `flow/`: floorplan, macros, pins, M7 reservation, power grid, scan and placement scripts, and the cell sample.
- `scripts/`: the project's own checks (floorplan and scan, loop slack, unit counts, cell samples).
- `signoff/`: the sign-off configuration and the specification's locked limits.
- `doc/`: the specification, the interface, the integration notes, the design review and the release note.
- `views/`: the released LEF abstract and timing models, generated by `make views` and copied by `make release-views`.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions (`tools/README.rst`).

## Use

The project needs the machine's EDA tools (see `tools/README.rst`), the
ORFS ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command of continuous integration: the cases against their generator, the sign-off function checks (lock, design, bench, coverage, mutants), synthesis through placement with its stage checks, the scoreboard loop slack, the floorplan and scan check and its bad inputs, equivalence of the synthesized netlist with the RTL and of the placed netlist with the synthesized one, the RTL job's bad input, sign-off's early checks on the placed DEF, and the four-state reset check |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off command and the project's own checks, with the equivalence of the RTL, the synthesized and the routed netlists |
| `make final views` | the routed layout after its ECO stage, its GDS, and the hand-off views in `build/views/`: GDS, LEF abstract, netlist, SPEF, the Liberty models of the functional mode at SS and FF (`tsu_func_ss.lib`, `tsu_func_ff.lib`), and stand-alone SDC of both modes at each corner (`tsu_func_ss.sdc` and so on) |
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
