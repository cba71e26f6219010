Runs
====

Every run below was made from a clean build of the commit named, R09, R10,
R13 to R15, R19 to R26, R29, R33 to R35, R39, R40, R44, R45, R49, R50 and R58 to R60 in the working checkout, and R54 there on R51's build. R10, R11 and R12 have one layout,
byte for byte, and R14 and R15 the ECO layout of release 1.1 on it. Slack
before R03 is placement with ideal clocks; from R03 on it is the sign-off
command's, with extracted parasitics at every corner. Setup slack is the
slow corner (SS, 0.63 V, 100 C) and hold the fast one, with 5% derates and
33 ps of setup uncertainty, clocks ideal before the tree.
Cells exclude taps and macros; area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - R01
     - 8cc8749 with SETUP_CYCLES = 4
     - placement
     - +49.3
     - 0
     - not timed
     - not routed
     - not routed
     - 67,888
     - 10,406
   * - R02
     - 79d1237
     - placement
     - +39.0
     - 0
     - not timed
     - not routed
     - not routed
     - 64,447
     - 9,983
   * - R03
     - bef9bdd
     - GDS and sign-off
     - +32.5
     - 0
     - -31.4 (shift)
     - 0
     - 0 router, 188 deck (M6.W.2)
     - 76,489
     - 11,006
   * - R04
     - 9d06851 with the flow files of 89c138b
     - SIGNOFF PASS
     - +28.3
     - 0
     - +4.7
     - 0
     - 0
     - 77,252
     - 11,095
   * - R05
     - 1388206, clean checkout, ``make signoff``
     - SIGNOFF PASS
     - +28.3
     - 0
     - +4.7
     - 0
     - 0
     - 77,252
     - 11,095
   * - R06
     - 920820c, clean checkout, ``make signoff``
     - SIGNOFF FAIL (hold, record)
     - +34.0
     - 0
     - -0.9 (func, FF, scan_in[14])
     - 0
     - 0
     - 72,520
     - 10,714
   * - R07
     - c81d551, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, figures recorded
     - +34.0
     - 0
     - +6.6
     - 0
     - 0
     - 72,561
     - 10,718
   * - R08
     - 1daaa86, clean checkout, ``make signoff``
     - SIGNOFF PASS
     - +34.0
     - 0
     - +6.6
     - 0
     - 0
     - 72,561
     - 10,718
   * - R09
     - a393c82, ``make final``, sign-off ``--only timing``
     - GDS, timing checks pass
     - +32.3
     - 0
     - +1.05
     - 0
     - 0 router, deck not run
     - 66,553
     - 10,185
   * - R10
     - f0a50a4, ``make final``, ``make signoff``
     - SIGNOFF FAIL (record only: cell area 5% below the record)
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,538
     - 10,183
   * - R11
     - 97128f4, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, figures recorded
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,538
     - 10,183
   * - R12
     - dbbcb4c (release 1.0), clean checkout, ``make signoff``
     - SIGNOFF PASS, 31 checks, faults and rebuilt views among them
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,538
     - 10,183
   * - R13
     - 1f849ce, release 1.1 ECO on R12's layout
     - ECO sign-off FAIL: two ports meet new logic unbuffered, no 1.1 views, no record
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,607
     - 10,200
   * - R14
     - 49f66ea, release 1.1 ECO
     - ECO sign-off, every check but the record (no figures yet)
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,607
     - 10,200
   * - R15
     - 497c73b, release 1.1 ECO, ``--record``
     - ECO sign-off, figures recorded after R14's were read
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,607
     - 10,200

   * - R16
     - a8d45bb, clean checkout, ``make signoff``
     - release 1.0 SIGNOFF PASS; release 1.1's sign-off FAIL at rebuilt (committed models of an earlier ECO layout), stopped
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,607
     - 10,200

   * - R17
     - 3c76f13 (release 1.1), clean checkout, ``make signoff``
     - SIGNOFF PASS for release 1.0 (31 checks) and release 1.1 (32 checks)
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,607
     - 10,200
   * - R18
     - 3c76f13, R17's build, ``signoff run signoff/tsu_eco.toml --release``
     - SIGNOFF PASS with the release bars, 32 checks, none open
     - +32.3
     - 0
     - +1.5
     - 0
     - 0
     - 66,607
     - 10,200
   * - R19
     - 68ce8c2 with the grade's constraints, R15's layout timed at 1,000 ps
     - static timing, one corner a session (``make grade-reading``)
     - -90.4
     - -37,140 (828 ends)
     - +2.3
     - 0
     - 0
     - 66,607
     - 10,200
   * - R20
     - working checkout before 12a0843, grade: SLVT in synthesis and repair
     - GDS; flow timing only
     - -14.7 (flow, SS alone)
     - -14.7
     - +2.1 (flow)
     - 0
     - 0 router
     - 64,798
     - not read
   * - R21
     - working checkout before 12a0843, grade: and a setup repair at SS alone after routing
     - GDS; sign-off slack and electrical only
     - +3.2
     - 0
     - +1.5
     - 0
     - 0 router
     - 64,900
     - not read
   * - R22
     - 12a0843, grade: and rebuilt cones in setup repair
     - sign-off FAIL: equiv (138 scoreboard registers), bench; 234 flops without scan
     - not read
     - not read
     - not read
     - 0
     - 0 router
     - 64,956
     - not read
   * - R23
     - 64af4f5, grade: restitch keeps shared scan output paths
     - GDS; the project's checks: equivalence passes, 234 flops without scan
     - +14.4 (flow)
     - 0
     - +2.1 (flow)
     - 0
     - 0 router
     - 64,936
     - 10,095
   * - R24
     - 64af4f5 with the SLVT scan twins of 10c083b, grade
     - sign-off FAIL: electrical (vtx_valid meets logic unbuffered)
     - not read
     - not read
     - not read
     - 0
     - 0 router
     - 64,788
     - not read
   * - R25
     - b224aff and 10c083b, grade: port buffers kept
     - sign-off FAIL: record (no figures yet), gatesim; bench, coverage and mutants open
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - 65,214
     - 10,133
   * - R26
     - b224aff and 10c083b, grade, ``--record`` on R25's layout
     - sign-off OPEN: bench, coverage, mutants and gatesim on the locked bench's reset run
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - 65,214
     - 10,133
   * - R27
     - 0e78421, clean checkout, ``make signoff`` (57.5 min)
     - release 1.0 PASS (31 checks), release 1.1 PASS (32), grade OPEN (27 passed, 4 open)
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - 65,214
     - 10,133
   * - R28
     - 0e78421, R27's build, ``signoff run signoff/tsu_1ghz.toml --release``
     - SIGNOFF FAIL with the release bars: 27 passed, the four pending checks fail
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - 65,214
     - 10,133
   * - R29
     - f589472 with the first version of the reset rounds, not committed, working build, ``--only bench,gatesim,coverage,mutants,faults`` on all three configurations
     - all pass; the grade's coverage and mutants run for the first time
     - not timed
     - not timed
     - not timed
     - as R27
     - as R27
     - as R27
     - as R27
   * - R30
     - 91dfc90, clean checkout, ``make signoff`` (56.3 min)
     - release 1.0 PASS (31 checks), release 1.1 PASS (32), grade PASS (32); all three layouts byte for byte as R27
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - 65,214
     - 10,133
   * - R31
     - 91dfc90, R30's build, ``signoff run signoff/tsu_1ghz.toml --release``
     - SIGNOFF PASS with the release bars: 32 passed
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - 65,214
     - 10,133
   * - R32
     - 91dfc90, R30's build, ``make grade-clock-reading``
     - port skew 28.1 ps from one warp-lane bank behind an SRAM clock branch; leakage at SS 2.14 mW (release 1.1: 1.64 mW)
     - not timed
     - not timed
     - not timed
     - as R27
     - as R27
     - 65,214
     - 10,133
   * - R33
     - 8e07836, working checkout, the spare-cell base's first layout (18-cell clusters)
     - sign-off FAIL: rebuilt (no views/1.3 yet) and record (no row yet); 30 checks pass
     - +17.3
     - 0
     - +1.7
     - 0
     - 0
     - 66,352
     - 10,280
   * - R34
     - c516d7a, working checkout, the layout after the review
     - the project's equivalence check refused the routed netlist: a clock gate moved behind another bank's gate
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not counted
     - not counted
   * - R35
     - 9bf053d, working checkout, ``--record`` at 169ee34
     - SIGNOFF PASS tsu_1ghz_spare (31 checks); the project's checks pass
     - +29.8
     - 0
     - +1.4
     - 0
     - 0
     - 66,069
     - 10,236
   * - R36
     - 169ee34, clean checkout, ``make signoff`` (75.3 min, with a CI run beside it)
     - release 1.0 PASS (31 checks), release 1.1 PASS (32), grade PASS (32), spare-cell base PASS (32); releases 1.0 to 1.2 byte for byte as R30, the base as R35
     - +29.8
     - 0
     - +1.4
     - 0
     - 0
     - 66,069
     - 10,236
   * - R37
     - 169ee34, R36's build, ``signoff run signoff/tsu_1ghz_spare.toml --release``
     - SIGNOFF PASS with the release bars: 32 passed
     - +29.8
     - 0
     - +1.4
     - 0
     - 0
     - 66,069
     - 10,236
   * - R38
     - 42ed112's scripts on R36's build, ``make spare-clock-reading spare-views-readback spare-vt-share-bad spare-check spare-check-bad``
     - port skew 11.7 ps; leakage at SS 2.16 mW; SRAM lead at FF 20.5 to 43.5 ps; views read back 52 of 54 (the stated clk mean at SS 0.1 ps off); spare check and its eight faults pass
     - not timed
     - not timed
     - not timed
     - as R36
     - as R36
     - 66,069
     - 10,236
   * - R39
     - 54ac965, working checkout, ``make spare-stepping-rehearsal`` on R35's layout
     - revision bit 0 moved to its spare tie by metal alone: same cells, fill and supply wiring, 2 nets routed again, ID reads 0x54535503; not signed off
     - not timed
     - not timed
     - not timed
     - not read
     - 0 router
     - 66,069
     - 10,236
   * - R40
     - working checkout, ``make meco-final meco-signoff`` on R35's layout, ``--record`` (figures at 2e7f21b)
     - release 1.4: 22 nets routed again, no cell changed; SIGNOFF OPEN tsu_1ghz_meco (29 passed; open the two [frozen] items that the command miscounts); the project's checks pass
     - +29.8
     - 0
     - +1.4
     - 0
     - 0
     - 66,069
     - 10,236
   * - R41
     - 3a591e4, clean checkout, ``make signoff`` (114.7 min, with R43 beside it)
     - release 1.0 PASS (31 checks), 1.1 PASS (32), grade PASS (32), spare-cell base PASS (32), stepping OPEN (30 passed, the two pending items open); releases 1.0 to 1.3 byte for byte as R30 and R35, the stepping as R40; the project's checks pass on every layout, and make signoff ends failing on the stepping's verdict
     - +29.8
     - 0
     - +1.4
     - 0
     - 0
     - 66,069
     - 10,236
   * - R42
     - 3a591e4, R41's build, ``signoff run signoff/tsu_1ghz_meco.toml --release``
     - SIGNOFF FAIL with the release bars: 30 passed, frozen and goals failed on the two pending items, which a release run does not take
     - +29.8
     - 0
     - +1.4
     - 0
     - 0
     - 66,069
     - 10,236
   * - R43
     - 3a591e4's scripts on the working build (R40's layouts, the base's and the stepping's views rebuilt), ``make spare-views-readback meco-views-readback``
     - views read back: release 1.3 54 of 54, release 1.4 54 of 54
     - not timed
     - not timed
     - not timed
     - as R40
     - as R40
     - 66,069
     - 10,236
   * - R44
     - c74de3e, working checkout, release 1.5's first swap list (the layout tool's extraction, 20 ps guard)
     - sign-off FAIL: rebuilt (views not yet committed), faults (the copy lacked the list) and record; 29 checks pass
     - +26.2
     - 0
     - +2.2
     - no net routed again
     - 0
     - 66,607
     - 10,200
   * - R45
     - 3c18566 with the views' parasitics and the recorded figures, working checkout, ``LP_SIGNOFF_FLAGS=--record make lp-signoff``
     - SIGNOFF PASS, 31 checks; project checks pass; views read back 53 of 54 (tri_valid at FF, 2.2 ps against 2 ps)
     - +12.2
     - 0
     - +2.4
     - no net routed again
     - 0
     - 66,607
     - 10,200
   * - R46
     - 965d704, clean checkout, ``make signoff``
     - SIGNOFF PASS for tsu, tsu_eco, tsu_lp, tsu_1ghz and tsu_1ghz_spare; tsu_1ghz_meco OPEN on its two pending items; releases 1.0 to 1.4 byte for byte (30 of 30 files) and release 1.5 as R45; project checks pass
     - +12.2
     - 0
     - +2.4
     - no net routed again
     - 0
     - 66,607
     - 10,200
   * - R47
     - R46's build, ``signoff run signoff/tsu_lp.toml --release``
     - SIGNOFF PASS, 32 checks
     - +12.2
     - 0
     - +2.4
     - as R46
     - as R46
     - 66,607
     - 10,200
   * - R48
     - R46's build, ``make lp-views-readback``
     - views read back: 53 of 54, the miss release 1.1's at tri_valid (FF setup, 2.2 ps against 2 ps)
     - not timed
     - not timed
     - not timed
     - as R46
     - as R46
     - 66,607
     - 10,200
   * - R49
     - f6bfad0 with the trial floorplan's flow uncommitted, working checkout, ``make compact-final compact-views``, then sign-off
     - sign-off FAIL: IR (VSS 3.68% in the channel east of the plane-set buffer) and record; project spare check fails (reach 63.9 um)
     - +12.2
     - 0
     - +2.5
     - 0 (8 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 68,122
     - 10,348
   * - R50
     - 83a0072, working checkout, ``make compact-final compact-views``, ``signoff run signoff/tsu_compact.toml --record``
     - SIGNOFF PASS, 32 checks; project checks pass (guard, spare reach 22.1 um, port wire 1.62 um)
     - +12.1
     - 0
     - +1.9
     - 0 (29, then 16 gcell edges over the adjusted capacity, free tracks)
     - 0
     - 68,037
     - 10,351
   * - R51
     - 5e3b3eb, clean checkout, ``make signoff``
     - SIGNOFF PASS for tsu, tsu_eco, tsu_lp, tsu_1ghz, tsu_1ghz_spare and tsu_compact; tsu_1ghz_meco OPEN on its two pending items; releases 1.0 to 1.5 byte for byte as R46 (36 files) and release 1.6 as R50; project checks pass
     - +12.1
     - 0
     - +1.9
     - as R50
     - 0
     - 68,037
     - 10,351
   * - R52
     - R51's build, ``signoff run signoff/tsu_compact.toml --release``
     - SIGNOFF PASS, 32 checks
     - +12.1
     - 0
     - +1.9
     - as R51
     - as R51
     - 68,037
     - 10,351
   * - R53
     - R51's build, the views read back against R51's sign-off of tsu_compact
     - views read back: 54 of 54, largest model gap 0.8 ps (scan_out[9], setup at SS)
     - not timed
     - not timed
     - not timed
     - as R51
     - as R51
     - 68,037
     - 10,351
   * - R54
     - d575fc0 to 5c3f144, working checkout, R51's layouts: ``signoff run --only timing --record`` on every level, one checkout a level; the scan-enable check and the capture simulation on every level
     - timing group passes on all seven levels with the capture mode (capture setup at least +931.4 ps, hold at FF at least +1.4 ps); scan_en at most 1,592.4 ps at SS; capture simulation 40 of 40 on every level, planted faults refused
     - as R51
     - 0
     - as R51
     - as R51
     - 0
     - as R51
     - as R51
   * - R55
     - 3c2550f, clean checkout, ``make signoff`` in two streams (145 min)
     - SIGNOFF PASS with the capture mode for tsu, tsu_eco, tsu_lp, tsu_1ghz, tsu_1ghz_spare and tsu_compact; tsu_1ghz_meco OPEN on its two pending items; releases 1.0 to 1.6 byte for byte as R51 (43 files); capture simulation 40 of 40 and project checks pass on every level
     - +12.1
     - 0
     - +1.9
     - as R51
     - 0
     - 68,037
     - 10,351
   * - R56
     - R55's build, ``signoff run --release`` for tsu_lp and tsu_compact
     - SIGNOFF PASS for both, 32 checks each
     - as R55
     - 0
     - as R55
     - as R55
     - as R55
     - as R55
     - as R55
   * - R57
     - R55's build, release 1.6's views read back against R55's sign-off of tsu_compact
     - views read back: 68 of 68 (54 before, with 14 new for capture); capture hand-off SDC equal to sign-off at SS and FF
     - not timed
     - not timed
     - not timed
     - as R55
     - as R55
     - 68,037
     - 10,351
   * - R58
     - working checkout before 959290c, the RTL patch without the place count's rewrite: synthesis and placement of tsu_deep
     - placement; the 9-bit place count short of ps_ready
     - -29.5
     - -56.9
     - not timed
     - not routed
     - not routed
     - 65,329
     - 10,102
   * - R59
     - c708c90 to d3868fa, working checkout: tsu_deep's trial layout to GDS, views and sign-off
     - all checks but record; views read back 65 of 68
     - +12.3
     - 0
     - +3.1
     - 0 (27 gcell edges above the adjusted capacity, all with free tracks)
     - 0
     - 67,898
     - 10,381
   * - R60
     - d3868fa, working checkout, R59's layout: ``make deep-signoff`` with ``--record``
     - SIGNOFF PASS tsu_deep, 31 checks; project checks pass
     - +12.3
     - 0
     - +3.1
     - as R59
     - 0
     - 67,898
     - 10,381
   * - R61
     - 0c26c27, clean checkout, ``make signoff`` in two streams (168 min)
     - SIGNOFF PASS for tsu, tsu_eco, tsu_lp, tsu_1ghz, tsu_1ghz_spare, tsu_compact and tsu_deep; tsu_1ghz_meco OPEN on its two pending items; releases 1.0 to 1.7 byte for byte as R55 (43 files and 42 constraint files), release 1.8 as R60 (9 files); project checks pass on every level
     - +12.3
     - 0
     - +3.1
     - as R59
     - 0
     - 67,898
     - 10,381
   * - R62
     - R61's build, ``signoff run --release`` for tsu_deep
     - SIGNOFF PASS, 32 checks
     - as R61
     - as R61
     - as R61
     - as R61
     - as R61
     - 67,898
     - 10,381
   * - R63
     - R61's build, release 1.8's views read back against R61's sign-off of tsu_deep
     - views read back: 65 of 68; the three misses are the model against the netlist at ret_ready (3.3 ps) and ps_ready (7.7 ps at SS, 3.8 ps at FF), the model the more pessimistic
     - not timed
     - not timed
     - not timed
     - as R61
     - as R61
     - 67,898
     - 10,381

Records
-------

* ``r01_first_synthesis.rst``: the first synthesis and placement, the count
  of each unit and the choice of SETUP_CYCLES.
* ``r02_placement.rst``: the placed design at SETUP_CYCLES = 6, its timing,
  the scoreboard loop and the floorplan checks.
* ``r03_first_full_pass.rst``: the first pass to GDS and the first whole
  sign-off run, its failures and their fixes.
* ``r04_signoff_pass.rst``: the layout that passes sign-off, with the project's
  own checks, and its rebuild from a clean checkout by ``make signoff`` (R05).
* ``r06_scan_order.rst``: the chains ordered by clock leaf after the tree
  (R06), the port-hold guard band of the ECO stage (R07, R08), and the
  equivalence proof of the synthesized netlist against the RTL.
* ``r09_hold.rst``: hold cells by unit and class in R08, the FF hold paths
  before repair, the three causes, and the SRAM clocks, hold cells and
  repair without padding that took the hold cells from 6,506 to 695 (R09,
  R10).
* ``cell_sample.rst``: a routed sample of the kit's hold cells HB1xp67 to
  HB4xp67 in RVT and LVT against a control of BUFx2, its pin access and the
  deck's markers (``make cell-sample``).
* ``views_readback.rst``: the hand-off views of the layout of R10 to R12 by
  mode and corner, read back in fresh sessions and compared with sign-off's
  figures (53 of 54 checks pass; the FF model gap at tri_valid is the miss).
* ``r12_release.rst``: release 1.0, its clean-checkout sign-off (R12) and
  the release bars.
* ``r13_eco.rst``: release 1.1 as an ECO on release 1.0's routed database,
  the patch's size before the run, the stage's development faults, R13's
  failure, R14's figures against R12, R16's stale views, and release 1.1
  from a clean checkout with its release bars (R13 to R18).
* ``r19_1ghz.rst``: the 1 GHz grade: release 1.1's layout timed at 1,000 ps
  by path class (R19), the layout attempts and their causes and fixes (R20
  to R25), the locked bench's reset run at 1,000 ps, the grade's figures
  against R15, its clean-checkout sign-off (R19 to R28), and the clock tree
  at the port registers and the leakage at SS (R32).
* ``r29_reset_rounds.rst``: the testbench's core-reset rounds counted in clk
  edges, the rounds of seed 7 at both periods, the planted fault, and
  release 1.2 signed off from a clean checkout with its release bars (R29
  to R31).
* ``r33_spare_base.rst``: release 1.3, the spare-cell base: the first
  layout (R33), the clock gate that equivalence refused (R34), the
  signed-off layout with the spare check and its figures against release
  1.2 (R35), its clean-checkout sign-off with the release bars and the
  clock readings (R36 to R38), and a revision stepping rehearsed by metal
  alone (R39).
* ``r40_meco_stepping.rst``: release 1.4, the first metal-only stepping: the
  edit list's dry run, the layout and its comparison with the base, the two
  [frozen] items that the command miscounts, the routed delays through the
  used spares against the plan, the figures against release 1.3, and the
  clean-checkout sign-off with its release bars (R40 to R43).
* ``r44_leakage_recovery.rst``: release 1.5, the threshold swap on release
  1.1's routed database: the first list and its review (R44), the
  extraction that matches sign-off's, the dry run's batches, the recorded
  layout with its leakage by unit and class and its figures against
  release 1.1 (R45), and the clean-checkout sign-off with its release bars
  and the views read back (R46 to R48).
* ``r49_compact_derivative.rst``: release 1.6, the compact derivative: the
  trial floorplan and its IR and spare-reach failures (R49), the channel and
  spare grid that fixed them, the recorded layout with its figures against
  release 1.1 and its pictures (R50), and the clean-checkout sign-off with
  its release bars and the views read back (R51 to R53).
* ``r54_scan_capture.rst``: release 1.7, scan capture on every level (R54 to
  R57).
* ``r58_deep_buffer.rst``: release 1.8, the deep-buffer derivative: the
  first placement and the place count's fix (R58), the trial layout with
  its pictures (R59), the recorded layout with its figures against release
  1.6 (R60), and the clean-checkout sign-off with its release bars and the
  views read back (R61 to R63).
