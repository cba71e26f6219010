# Babusar-TSU

The TSU is the lens-matched warp setup unit of a VR desktop GPU, one per
graphics cluster. It takes clip-space vertices and triangles from the
geometry pipeline, classifies each triangle into the lens quadrants it
covers, warps its vertices per quadrant (w' = w + A·x + B·y), projects them
to signed 16.8 screen coordinates, culls, and sends one FP32 plane set per
covered quadrant to the rasterizer. It is a flat ASAP7 hard macro at 900 MHz
with seven SRAM macros, configured over APB.

![Routed layout, run R07](runs/images/r07_final.png)

The picture shows the routed block of runs R07 and R08: the vertex buffer at the west
edge, the two warped-vertex stores in one column at the north edge, the
plane-set buffer in the north-east corner with the plane-set bus crossing it
on M6 to the east pins, and the M7 bands kept for the GPU top.

## Status

`make signoff` from a clean checkout of commit 1daaa86 rebuilds the block to
GDS and gives `SIGNOFF PASS` (run R08, equal to run R07), and the project's
own checks pass on it. The RTL and the outline
are frozen (RTL as of 93fa462, outline in commit c77638c). The equivalence
tool proves the synthesized netlist equal to the RTL, with x in the RTL taken
as don't-care, and the placed and routed netlists equal to the synthesized
one. Continuous integration runs the first two proofs, and `make signoff`
the first and the last. One item stays open in
`signoff/pending`: the placed count is above the planned size.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 33 ps | 1,111 ps | +34.0 ps setup slack | R08, 1daaa86 |
| Hold at SS and FF, both modes | ≥ 0 | +6.6 ps | R08 |
| Scoreboard loop slack at SS, no exception | ≥ 0 | +259.1 ps on the extracted layout | R08 |
| Strip throughput x SETUP_CYCLES | ≥ 0.9 | 0.1633 x 6 = 0.98 | R08 (bench workload) |
| Placed cells | about 50,000 | 72,561 (60,171 synthesized; SETUP_CYCLES = 6, nearest in range) | R08 |
| Starting utilization, outline 1.4:1 | 53% | 52.92%, core 189.756 x 135.540 um, die 191.916 x 137.700 um | R08 |
| Static IR drop per rail | ≤ 3% | 2.34% (VDD, 16.4 mV) | R08 |
| SLVT share | ≤ 32% | 0% | R08 |
| M7 tracks left to the top | one third | 40 bands, 33.35% of the width, open in the LEF | R08 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | R08 |
| Scan | 16 chains, full scan | 15 x 802-803 on clk, 129 on pclk; shift through all passes | R08 |
| Equivalence, RTL to routed netlist | proved | equivalent: RTL to synthesis, synthesis to placement and to the routed netlist | R08's build at 1daaa86 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R08, 1daaa86 |

The planned size of 50,000 placed cells is not reachable with the sizing
parameter: SETUP_CYCLES moves only plane setup, and 6, the value nearest the
target, already gives 60,171 synthesized cells (records R01 and R02).
Ordering the scan chains by clock leaf after the clock tree took the layout
from 77,252 to 72,561 cells (record R06); the clock tree and hold repair
still add about 8,000. The design is neither padded nor cut.
Flat timing across a hierarchy does not apply: the block has one level.

## Layout

- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them in order.
- `tb/`: the top-level testbench (twelve runs), the macro models and unit benches.
- `model/`: the bit-exact Python reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases and the floorplan check's bad inputs.
- `constraints/`: SDC for the functional and scan-shift modes.
- `flow/`: floorplan, macros, pins, M7 reservation, power grid, scan and placement scripts, and the cell sample.
- `scripts/`: the project's own checks (floorplan and scan, loop slack, unit counts, cell samples).
- `signoff/`: the sign-off configuration and the specification's locked limits.
- `doc/`: the specification, the interface, the integration notes and the design review.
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
| `make cell-sample` | a routed sample of the kit's hold cells beside a control of plain buffers, judged by the router and the kit's DRC deck (outside CI) |
| `tb/run.sh` | the twelve bench runs in Verilator |

Build results go to `build/`, which may be a link to a folder elsewhere.
