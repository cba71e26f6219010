# Babusar-TSU

The TSU is the lens-matched warp setup unit of a VR desktop GPU, one per
graphics cluster. It takes clip-space vertices and triangles from the
geometry pipeline, classifies each triangle into the lens quadrants it
covers, warps its vertices per quadrant (w' = w + A·x + B·y), projects them
to signed 16.8 screen coordinates, culls, and sends one FP32 plane set per
covered quadrant to the rasterizer. It is a flat ASAP7 hard macro at 900 MHz
with seven SRAM macros, configured over APB.

![Placed layout, run R02](runs/images/r02_place.png)

The picture shows the placed block of run R02: the vertex buffer at the west
edge, the two warped-vertex stores in one column at the north edge, the
plane-set buffer in the north-east corner, and the M7 bands kept for the GPU
top.

## Status

The design is **not signed off**. The RTL, its testbench and the flow through
placement are in place (runs R01 and R02); the clock tree, routing, GDS, the
hand-off views and the full sign-off run are the next work. Open items stand
in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 1,111 ps | +39.0 ps WNS at placement, ideal clocks | R02, 79d1237 |
| Scoreboard loop slack at SS, no exception | ≥ 0 | +261.5 ps at placement | R02, 79d1237 |
| Placed cells | about 50,000 | 64,447 (SETUP_CYCLES = 6, nearest in range) | R02, 79d1237 |
| Starting utilization, outline 1.4:1 | 53% | 52.79%, core 190.512 x 136.080 um | R02, 79d1237 |
| Strip throughput x SETUP_CYCLES | ≥ 0.9 | 0.1633 x 6 = 0.98 | bench workload run, 79d1237 |
| Hold at SS and FF | ≥ 0 | not yet timed (no clock tree) | |
| SLVT share | ≤ 32% | 0% at placement (LVT only) | R02 |
| Static IR drop per rail | ≤ 3% | not yet measured | |
| M7 tracks left to the top | one third | 33.35% of the die width in bands | R02 |
| Sign-off | SIGNOFF PASS | lock, design, bench and coverage pass; mutants, layout and timing checks open | |

The planned size of 50,000 placed cells is not reachable with the sizing
parameter: SETUP_CYCLES moves only plane setup, and 6, the value nearest the
target, gives 64,447 (record R01). The design is neither padded nor cut.

## Layout

- `rtl/`: SystemVerilog, one module per file; `rtl/files.f` lists them in order.
- `tb/`: the top-level testbench (twelve runs), the macro models and unit benches.
- `model/`: the bit-exact Python reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases and the floorplan check's bad inputs.
- `constraints/`: SDC for the functional and scan-shift modes.
- `flow/`: floorplan, macros, pins, M7 reservation, power grid, scan and placement scripts.
- `scripts/`: the project's own checks (floorplan and scan, loop slack, unit counts).
- `signoff/`: the sign-off configuration and the specification's locked limits.
- `doc/`: the specification, the interface and the design review.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions (`tools/README.rst`).

## Use

The project needs the machine's EDA tools (see `tools/README.rst`), the
ORFS ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command of continuous integration: the cases against their generator, the sign-off function checks (lock, design, bench, mutants), synthesis through placement with its stage checks, the scoreboard loop slack, the floorplan and scan check and its bad inputs, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed DEF |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make count` | cells of each unit |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `tb/run.sh` | the twelve bench runs in Verilator |

Build results go to `build/`, which may be a link to a folder elsewhere.
