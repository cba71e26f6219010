# Babusar-TSU

The TSU is the lens-matched warp setup unit of a VR desktop GPU, one per
graphics cluster. It takes clip-space vertices and triangles from the
geometry pipeline, classifies each triangle into the lens quadrants it
covers, warps its vertices per quadrant (w' = w + A·x + B·y), projects them
to signed 16.8 screen coordinates, culls, and sends one FP32 plane set per
covered quadrant to the rasterizer. It is a flat ASAP7 hard macro at 900 MHz
with seven SRAM macros, configured over APB. Release 1.0 is the layout that
the GPU top integrates, and every later release is derived from it.

![Floorplan of release 1.0, runs R10 to R12](runs/images/floorplan.png)

The vertex buffer (VB0 to VB2) stands on the west edge above its pins, and
the plane-set buffer (PSB0, PSB1) in the north-east corner in front of the
plane-set pins. The other layouts' pictures are in `runs/images/`.

## Status

Releases 1.0 to 1.3, 1.5, 1.6 and 1.8 are signed off, and release 1.7 adds
the scan capture mode to each of them without changing a layout. Only a
`SIGNOFF PASS` of the sign-off command counts as signed off. Release 1.4
reads `SIGNOFF OPEN` on two pending items that are faults of the command.

The signed-off state is commit 3c2550f (release 1.7). `make signoff` from a
clean checkout of it (run R55, 145 minutes in two streams) rebuilt releases
1.0 to 1.6 byte for byte as run R51 had built them (43 files), and gave
`SIGNOFF PASS` with the capture mode timed for the six signed-off levels and
`SIGNOFF OPEN` for release 1.4. The release bars of releases 1.5 and 1.6
pass (run R56), and release 1.6's views read back 68 of 68 checks with the
capture files (run R57). The capture figures were recorded by run R54 at
f8f0a1f. Every level meets capture setup at SS by at least +931.4 ps and
hold at FF by at least +1.4 ps, scan_en reaches its pins within 1,592.4 ps
at SS, and the capture simulation passes 40 of 40 patterns on every routed
netlist (TSU integration, section Scan capture). The commits after 3c2550f
add release 1.6's early check to continuous integration, change documents
and add release 1.8.

Release 1.8 (level tsu_deep) is the deep-buffer derivative of the 900 MHz
block, for a rasterizer that stops taking plane sets for up to 1,000 cycles
at a time (TSU specification, section Deep-buffer derivative). Its plane-set
buffer holds 256 entries on two fakeram7_256x256 macros, and PARAMS[31:24]
(PSB_LOG2) reads 8. Release 1.8 is commit 0c26c27, and its figures are
those that run R60 recorded (committed in e1ed82a). `make signoff` from a
clean checkout of 0c26c27 (run R61, 168 minutes) gave `SIGNOFF PASS` for
release 1.8 and the six levels signed off before, and `SIGNOFF OPEN` for
release 1.4, with releases 1.0 to 1.7 built byte for byte as R55 built
them, and release 1.8's release bars pass (run R62). The commits after
0c26c27 change documents, the exit status of `make signoff` and
continuous integration, which now runs sign-off's early check on every
level, and no built file. The
die is 188.136 x 135.000 um, 25,398 um2 against at most 25,600, with a
starting utilization of 65.2% (65.9% with spares and port buffers) and
67,898 placed cells. Setup at SS keeps +12.3 ps, and hold +3.1 ps at FF and
+16.1 ps at SS. The bench's stall run gives 0.1666 x 6 = 0.9996 against the
goal of 0.9 (release 1.1's 64-entry buffer on the same stimulus:
0.1145 x 6 = 0.687), and the strip run 0.1633 x 6 = 0.98.
IR drop is 2.50%, power on the workload 45.71 mW (release 1.6: 45.48 mW),
leakage 0.938 mW, and no cell is SLVT.

## Targets and results

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 33 ps of uncertainty,
and hold at FF and SS in every mode. The clk period is 1,111 ps, and
1,000 ps for releases 1.2 to 1.4. Each row's figures come from the run in its last
column. The release notes (TSU releases) give the other figures of each
release.

| Release | Setup at SS | Hold at FF, SS | Loop at SS | Strip throughput | Run |
|---|---|---|---|---|---|
| Target | ≥ 0 | ≥ 0 | ≥ 0, no exception | ≥ 0.9 | |
| 1.0 | +32.3 ps | +1.5 ps, +10.7 ps | +258.1 ps | 0.1633 x 6 = 0.98 | R12 |
| 1.1 | +32.3 ps | +1.5 ps, +10.7 ps | +258.1 ps | 0.1633 x 6 = 0.98 | R15 |
| 1.2 | +26.6 ps | +1.8 ps, +8.6 ps | +206.1 ps | 0.1632 x 6 = 0.98 | R26 |
| 1.3 | +29.8 ps | +1.4 ps, +10.1 ps | +193.1 ps | 0.1632 x 6 = 0.98 | R35 |
| 1.4 | +29.8 ps | +1.4 ps, +10.1 ps | +193.1 ps | 0.1632 x 6 = 0.98 | R40 |
| 1.5 | +12.2 ps | +2.4 ps, +15.1 ps | +165.6 ps | 0.1633 x 6 = 0.98 | R45 |
| 1.6 | +12.1 ps | +1.9 ps, +14.8 ps | +150.0 ps | 0.1633 x 6 = 0.98 | R50 |
| 1.8 | +12.3 ps | +3.1 ps, +16.1 ps | +162.0 ps | 0.1633 x 6 = 0.98; stall 0.1666 x 6 = 1.00 | R60 |

| Release | Die, starting utilization | Placed cells | SLVT | IR drop | Power, leakage | Run |
|---|---|---|---|---|---|---|
| Target | 1.4:1, 53% | about 67,000 | ≤ 32% | ≤ 3% | not limited | |
| 1.0 | 191.916 x 137.700 um, 52.92% | 66,538 | 0% | 2.34% | 45.49 mW, 0.99 mW | R12 |
| 1.1 | release 1.0's | 66,607 | 0% | 2.34% | 45.50 mW, 0.99 mW | R15 |
| 1.2 | release 1.0's | 65,214 | 19.42% (R25) | 2.57% | 49.48 mW, 1.10 mW | R26 |
| 1.3 | release 1.0's | 66,069 | 19.81% | 2.57% | 49.95 mW, 1.10 mW | R35 |
| 1.4 | release 1.3's | 66,069 | 19.81% | 2.57% | 49.95 mW | R40 |
| 1.5 | release 1.1's | 66,607 | 0% | 2.34% | 45.27 mW, 0.94 mW | R45 |
| 1.6 | 173.772 x 124.740 um, 64.84% | 68,037 | 0% | 2.46% | 45.48 mW, 0.94 mW | R50 |
| 1.8 | 188.136 x 135.000 um, 65.2% | 67,898 | 0% | 2.50% | 45.71 mW, 0.938 mW | R60 |

Release 1.6's die of 21,676 um2 (release 1.0: 26,427) meets its limit of
21,800 um2 at the planned 65%, and its power stays below release 1.1's
45.50 mW as its goal requires. Release 1.8's die of 25,398 um2 meets its
limit of 25,600 um2, and its stall throughput its goal of 0.9.

| Release | Level | What it is | Commit | Sign-off |
|---|---|---|---|---|
| 1.0 | tsu | the 900 MHz block | dbbcb4c | PASS (R12), and with 1.1 from one clean checkout (R30) |
| 1.1 | tsu_eco | ECO on 1.0's routed layout, saturating counters, ID 0x54535502 | 3c76f13 | PASS (R17, R30), release bars (R18) |
| 1.2 | tsu_1ghz | 1 GHz grade in 1.0's outline | 91dfc90 | PASS (R30), release bars (R31) |
| 1.3 | tsu_1ghz_spare | spare-cell base of the grade | 169ee34 | PASS (R36), release bars (R37) |
| 1.4 | tsu_1ghz_meco | metal-only stepping, STATUS.ERROR, ID 0x54535503 | 3a591e4 | OPEN (R41), release bars fail (R42) |
| 1.5 | tsu_lp | 43,337 cells of 1.1 swapped to RVT | 965d704 | PASS (R46), release bars (R47) |
| 1.6 | tsu_compact | 1.1's function in a smaller outline | 5e3b3eb | PASS (R51), release bars (R52) |
| 1.7 | every level | scan capture, no layout change | 3c2550f | PASS for six levels, 1.4 OPEN (R55) |
| 1.8 | tsu_deep | 256-entry plane-set buffer | 0c26c27 | PASS (R60, R61), release bars (R62) |

## Open items

- The placed count of every release is above the 50,000 cells of the
  original plan, though within the specification's derived size of about
  67,000 (`cells_planned` in `signoff/pending`). SETUP_CYCLES moves only
  plane setup, and 6, the value nearest the target, already gives 60,171
  synthesized cells (records R01 and R02). Scan chains ordered by clock leaf
  (record R06) and hold repair at its causes (record R09) took release 1.0
  from 77,252 to 66,538 cells.
- Release 1.4's [frozen] check counts the stepping's new V1 vias as changes
  of M1 and the two spare ties that it connects as added cells, although the
  GDS's M1 shapes and every cell are the base's. Both are listed in
  `signoff/pending` as `tool:` items, faults of the command, and the
  comparisons of the kept GDS layers and of the DEF with the base stand in
  for them (record R40 to R43). `make signoff` therefore ends with a
  failure. The release bars fail on the same two items (run R42), and runs
  R46, R51 and R55 read `SIGNOFF OPEN` on those two alone.
- The spares that release 1.4 uses leave the free spares a reach of up to
  28.7 um against the plan's 25 um (run R40).
- Release 1.6's port arcs differ from release 1.1's models by up to 162 ps
  at SS, because each port's wire now lies behind its buffer, so the top's
  timing against release 1.1's views does not carry over. Its power goal
  passes by 7 uW.
- The timing models of releases 1.1 and 1.5 put setup at tri_valid 2.2 ps
  from the netlist's, over the read-back's 2 ps (52 of 54 checks for R15's
  views, 53 of 54 in R48).
- Scan capture has no ATPG and no fault coverage, and the block ships no
  patterns. The capture simulation is zero-delay, with no SDF, and no
  capture that pulses both clocks was simulated. Both reset pins stay at 1
  in test, so stuck-at faults on the reset inputs of the three reset
  synchronizers and of the bypass gates are not detected. At-speed capture
  is not supported. In a clk pattern 1,460 flops capture SRAM read data and
  must be masked. Three pointer registers are loaded only within the ranges
  that the RTL can reach. No top was timed with the capture views, which
  were read back for release 1.6 only (TSU releases, section Release 1.7,
  scan capture).
- No top has been placed, routed or timed against the views of any release.
- Release 1.8 meets its stall goal only for the released build of six
  setup cycles (and five). At three the port caps the share at 0.75, and
  stall patterns with L - 2H > 1,548 over a stretch of L stalled and H
  ready cycles stop plane setup; the bench runs the regular pattern only.
  Its power on the workload is 0.23 mW above release 1.6's, from the
  longer clock tree of the larger core, and its port arcs differ from
  release 1.6's models by up to 118.6 ps at SS. Its timing models read up
  to 7.7 ps more pessimistic than the netlist at ps_ready and ret_ready,
  over the read-back's 2 ps (65 of 68 checks, run R63).

## Use

The project needs the machine's synthesis, layout, simulation and
equivalence tools, the ORFS ASAP7 platform in `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Everything
that names those tools, with their versions and which tool runs each step,
is in `tools/` (`tools/README.rst`). Build results go to `build/`, which may
be a link to a folder elsewhere. Every command is described in Building and
signing off (`doc/use.rst`).

| Command | Does |
|---|---|
| `make ci` | continuous integration in four streams, with every level's early check, logs in `build/ci/` |
| `make signoff` | every level rebuilt to GDS and views, signed off and checked, in two streams, logs in `build/signoff/streams/` |
| `signoff run signoff/tsu.toml --release` | the sign-off command on a built level with the release bars (`--record` writes `runs/signoff.csv`) |
| `tb/run.sh` | the twelve bench runs |

| Release | Build | Sign-off | Folder | Views |
|---|---|---|---|---|
| 1.0 | `make final views` | `make release10-signoff` | `build/` | `views/` |
| 1.1 | `make eco-final eco-views` | `make eco-signoff` | `build/eco/` | `views/1.1/` |
| 1.2 | `make grade-final grade-views` | `make grade-signoff` | `build/1ghz/` | `views/1.2/` |
| 1.3 | `make spare-final spare-views` | `make spare-signoff` | `build/spare/` | `views/1.3/` |
| 1.4 | `make meco-final meco-views` | `make meco-signoff` | `build/meco/` | `views/1.4/` |
| 1.5 | `make lp-final lp-views` | `make lp-signoff` | `build/lp/` | `views/1.5/` |
| 1.6 | `make compact-final compact-views` | `make compact-signoff` | `build/compact/` | `views/1.6/` |
| 1.8 | `make deep-final deep-views` | `make deep-signoff` | `build/deep/` | `views/1.8/` |

Each level's views are built into `views/` of its folder, and its abstract
and timing models are committed in the last column's folder.

