R19 to R28: the 1 GHz grade (release 1.2)
==========================================

The 1 GHz grade is release 1.1's function in a new layout with clk at
1,000 ps, in release 1.0's outline and with its pins and pin order
(specification, section The 1 GHz grade). The port budgets outside the
block are those of the 900 MHz grade, so the whole 111 ps cut of the period
falls inside the block. Every run below was made in the working checkout,
on the build of R10 with R15's ECO layout in ``build/eco/``, except where a
clean checkout is named.

R19: release 1.1's layout at 1,000 ps
-------------------------------------

Before any change, R15's routed layout was timed with the grade's
constraints (``constraints/tsu_1ghz_func.sdc``) by ``make grade-reading``:
static timing alone, one corner a session, on the layout's extracted
parasitics (``scripts/period_reading.tcl``). Every failing end is counted
once and grouped by the unit of its start and end point.

.. code-block:: text

   corner slow: setup_worst_ps -90.4   setup_tns_ps -37139.5   setup_failing_ends 828   setup_classes 31
                hold_worst_ps 11.8     hold_failing_ends 0
   corner fast: setup_worst_ps 148.9   setup_failing_ends 0
                hold_worst_ps 2.3      hold_failing_ends 0
   scoreboard loop at SS: loop_slack_ps 147.1 (256 state registers)

.. list-table:: Worst failing classes at SS (launch is clock latency and clock-to-output)
   :header-rows: 1

   * - Start to end
     - Ends
     - TNS (ps)
     - Worst (ps)
     - Levels
     - Cell (ps)
     - Wire (ps)
     - Launch (ps)
   * - configuration counters (release 1.1's saturating add)
     - 27
     - -1,152
     - -90.4
     - 27
     - 913.6
     - 9.7
     - 389.1
   * - plane setup stage valid to the shared multipliers
     - 90
     - -5,216
     - -86.2
     - 32
     - 923.2
     - 10.0
     - 348.5
   * - warp lane offset to the offset adders
     - 23
     - -1,184
     - -85.2
     - 29
     - 922.9
     - 3.7
     - 356.1
   * - warp lane reciprocal to the z, y and x multipliers
     - 76
     - -3,415
     - -84.2
     - 27
     - 927.8
     - 5.0
     - 341.4
   * - plane setup stage valid to the shared adders
     - 48
     - -2,775
     - -83.7
     - 30
     - 919.1
     - 11.7
     - 346.6
   * - class unit, within
     - 95
     - -4,712
     - -81.4
     - 30
     - 914.1
     - 4.7
     - 356.9
   * - warp lane reciprocal, within
     - 100
     - -4,110
     - -80.7
     - 29
     - 927.7
     - 6.9
     - 346.6
   * - plane setup area, within
     - 53
     - -2,790
     - -76.5
     - 26
     - 913.0
     - 4.6
     - 356.7
   * - ps_ready to the plane-set buffer's reservation flag
     - 1
     - -67.8
     - -67.8
     - 12
     - 401.6
     - 6.8
     - 838.5

Every failing class is logic: the data paths carry 24 to 32 levels and 900
to 940 ps of cell delay after the launch, against under 12 ps of wire. The
macro and port paths that do not fail read as follows (worst setup slack at
SS).

.. code-block:: text

   read  u_wvs.u_macro0 (WVS0)          +29.1 ps  20 levels  to u_plane_setup.u_area
   read  u_vertex_buffer (VB0 to VB2)  +523.1 ps
   read  u_plane_buffer (PSB0, PSB1)   +642.5 ps
   write u_vertex_buffer (VB0 to VB2)  +170.6 ps  15 levels  input queue to wen_in
   write u_plane_buffer (PSB0, PSB1)   +293.6 ps
   write u_wvs (WVS0, WVS1)            +409.4 ps
   input  vtx_*, tri_*                  +27.2, +29.4 ps  to clock-gate enables of the configuration
   output vtx_ready, tri_ready          +49.1, +48.0 ps
   input  ret_ready, output ret_*      +125.5, +132.0 ps
   input  ps_ready, output ps_*         -67.8, +64.4 ps
   apb_* on pclk                       +2,429.5 ps

Hold meets at both corners, as the period does not enter it. The cut of
111 ps leaves the loop 147 ps, so the loop is not the limit at 1 GHz; the FP
stages, plane setup's shared operators, the class unit, the counters and the
ps_ready input are, each 70 to 90 ps short in LVT. The budgets of each class
and what closes it are derived in the specification (section The 1 GHz
grade).

Layout attempts
---------------

Each attempt rebuilt the grade from synthesis or from the stage that its
change touched (``make grade-final grade-views``, ``build/1ghz/``). Synthesis
takes half a minute and the layout from floorplan to GDS about 1.2 minutes,
so every idea was judged on a routed layout, first in the flow's own timing
and then by sign-off.

R20: SLVT where paths need it. Synthesis of the patched sources at
1,000 ps with LVT and SLVT (``SYNTH_VTS``), and every flow stage free to use
SLVT. Synthesis took 15,217 of 59,685 cells in SLVT and estimated the clock
met with 22 ps to spare; LVT alone gave 64,042 cells and 7 ps. The first run
stopped in the scan restitch after the tree, because repair had put an
inverter pair on a scan output's path (``scan_out[0] is not buffered from
the chain's last flop``); the restitch was taught to follow inverters. The
routed layout then read -0.8 ps in the flow's two-corner session, and -14.7
ps at SS alone, on one end:

.. code-block:: text

   setup class port ps_ready -> register u_plane_buffer.psb_can_reserve | 1 | -14.7 | 12 levels | 327.6 ps cells | 8.1 ps wire

Every register-to-register class met. SLVT stood at 22.1% of 64,798 cells.
The difference between the two sessions lies in the port budget: with both
corners loaded, one reference register serves both corners, and at SS its
latency lay 15 ps below the mean of that corner.

R21: setup repair at SS alone. ``flow/setup_repair.tcl`` repairs setup
after routing in a session with the slow corner alone, where the port
budgets count from that corner's own mean, with a 10 ps margin. It mended
nothing: with ``-skip_pin_swap`` the repair may only size and buffer, and
the ps_ready cone (a chain of four full adders behind an OR of ps_ready)
kept its form (-14.6 to -13.3 ps). Sign-off's timing alone
(``--only slack,electrical``) read the same layout at +3.2 ps on that path
and +1.5 ps of hold, since sign-off counts the budget from the mean arrival
itself, about 16 ps later than the flow's reference register.

R22: rebuilt cones. Setup repair in every stage may now rebuild the cones of
late paths (``-skip_pin_swap -remap``). Placement rebuilt 519 cones and came
out at +38.7 ps, against +15.5 ps before; the routed layout read +11.0 ps
at SS alone. The whole sign-off then failed two checks, and the project's
floorplan and scan check a third:

.. code-block:: text

   FAIL  equiv   fail registers: 138 of 12168 registers' next states differ from the synthesised netlist:
                 u_scoreboard.g_quad[0].state_q[2], ... u_scoreboard.g_wreq[0].data_q[0] and 133 more
   FAIL  bench   fail run/test=reset,seed=7: BENCH FAIL 19749.000 ns reset: credit be02 after the core reset missing
   FAIL scan.plain_flops 234 flops without scan: u_config.g_word[24].value_q[10]$_SDFF_PP0_, ...

The placed netlist was still equal to the synthesized one, and the
netlist after the tree was not. The repairs after the tree had shared the
inverters behind some chains' last flops between the scan output and
functional loads (22 of them on chain 13), and the restitch moved that
shared path to the chain's new last flop. It now keeps a chain's last flop
where a cell of the scan output's path has other loads (three chains).
The 234 plain flops were synthesis's SLVT flops, which the scan swap did
not know; the grade now maps them to their SLVT scan twins. The bench
failure is the locked testbench's own (see below).

R23 and R24. With the restitch kept from moving shared paths (R23) the
equivalence job passed; the SLVT scan twins (R24) gave full scan, 16 chains
of 803 and 129 flops. R24's sign-off failed ``electrical`` once more:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: vtx_valid

A rebuilt cone at placement had taken the vtx_valid net straight to an
AOI22 of its cone. The router's hook now keeps each port's own buffer where
repair may rebuild cones.

R25: the layout of the grade. Every stage as in R24, with the ports' buffers
kept. The flow's timing by stage (SS, extracted after routing):

.. code-block:: text

   place        +40.3 ps   778 cones rebuilt, 10,562 threshold swaps
   cts          +21.9 ps   hold +2.3 ps
   route        +15.2 ps   hold -5.6 ps (before the ECO stage)
   route_setup  +15.7 ps at SS alone, +15.2 ps after its repair
   final        +15.2 ps   hold +2.1 ps

Sign-off passed every check but the record and the four that hang on the
bench's reset run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=49.481 period_ns=1 setup_slack_ns=0.026585 hold_slack_ns=0.001774 ...

The project's own checks passed on R25's layout: scan shift through all 16
chains (``16 passed, 0 failed``), the broken chain refused, the four-state
reset check on the netlist (53 passed), the scoreboard loop at SS at
1,000 ps (``loop_slack_ps 206.1``), equivalence of the patched RTL with the
grade's synthesis and of that with the routed netlist, the floorplan and
scan check (25 passed), the SLVT share (19.42%) and the M7 bands of the LEF.

.. figure:: images/r25_grade_floorplan.png

   The grade's layout (R25, ``make grade-floorplan-picture``): release 1.0's
   macros, pins and outline, the cells placed anew and coloured by unit.

.. list-table:: SLVT by unit on R25's layout (``scripts/vt_units.py``; gates take the unit of the cells they drive)
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - Share of the unit
   * - warp lane
     - 24,630
     - 5,631
     - 22.9%
   * - plane setup
     - 14,024
     - 4,637
     - 33.1%
   * - clock-tree, hold, repair and port buffers
     - 5,498
     - 1,126
     - 20.5%
   * - vertex buffer
     - 6,235
     - 1,071
     - 17.2%
   * - plane-set buffer
     - 3,620
     - 93
     - 2.6%
   * - reuse scoreboard
     - 3,535
     - 67
     - 1.9%
   * - configuration
     - 3,058
     - 31
     - 1.0%
   * - other units
     - 4,614
     - 10
     - 0.2%
   * - all
     - 65,214
     - 12,666
     - 19.42%

The bench's reset run at 1,000 ps
---------------------------------

The locked testbench's run ``test=reset,seed=7`` fails at clk 1.000 ns on
release 1.1's RTL and on release 1.0's alike (``PERIOD_NS=1.0 tb/run.sh
test=reset`` on both), so the failure belongs to no layout. A trace of the
ports around the third core reset of the run shows its cause:

.. code-block:: text

   19700.390  rst_n falls
   19700.5    first edge that samples rst_n low; tri_ready 1
   19701.5    second edge: tri_valid 1 (slots 1, 0, 2, tag be02), tri_ready 1, so the triangle is accepted
   19702.5    third edge: the core reset takes effect, tri_ready 0
   19708.4    rst_n rises; the bench then expects the credit of be02
   19749.0    BENCH FAIL reset: credit be02 after the core reset missing

The interface specification (section Resets) states that a transfer
accepted at the first two edges that sample rst_n low is dropped, and the
block drops it. The bench presents its triangle one clk cycle after rst_n
falls whenever the port is free at that moment, and then counts on a credit.
At 1.111 ns the run's traffic, which follows the period, is different: at
the same core reset the input queue is full at the first edge (tri_ready
low), the bench waits, and the triangle comes at the third edge, once the
reset has taken effect, so it is held and accepted after the reset and its
credit arrives (traced the same way). The run passes there by its traffic
alone, and the race stays latent in releases 1.0 and 1.1. The same run therefore
fails the gate-level simulations of both netlists, and coverage and the
mutant runs cannot start. These four stand in ``signoff/pending`` with this
cause, and the grade's sign-off is OPEN, not PASS. The testbench may not
change. An RTL change that closed the ports from the first edge would need
the raw rst_n in the port logic, outside its synchronizer, which the
specification's crossing rules forbid, so no RTL change was made. The
bench's reset rounds were later rewritten to count clk edges, and the run
passes at both periods (record ``r29_reset_rounds.rst``, runs R29 to R31).

R26: the grade's figures against release 1.1
--------------------------------------------

R26 ran the whole sign-off on R25's layout with ``--record`` after R25's
figures had been read, and gave the same figures: ``SIGNOFF OPEN tsu_1ghz
(not signed off): 26 passed; open: bench, coverage, mutants, gatesim``.

.. list-table:: Release 1.2 (R26, 1,000 ps) against release 1.1 (R15, 1,111 ps), sign-off figures
   :header-rows: 1

   * - Figure
     - R15
     - R26
   * - Setup slack, func, SS / TT / FF
     - +32.3 / +183.6 / +261.0 ps
     - +26.6 / +153.5 / +210.5 ps
   * - Hold slack, func, SS / TT / FF
     - +10.7 / +6.2 / +1.5 ps
     - +8.6 / +4.3 / +1.8 ps
   * - Setup slack, shift, SS / FF
     - +967.4 / +1,039.6 ps
     - +974.8 / +1,040.6 ps
   * - Hold slack, shift, SS / FF
     - +10.7 / +1.5 ps
     - +8.6 / +1.8 ps
   * - TNS, failing ends (setup and hold)
     - 0, 0
     - 0, 0
   * - SLVT share
     - 0%
     - 19.42%
   * - Placed cells, synthesized cells
     - 66,607, 60,384
     - 65,214, 59,678
   * - Cell area, utilization
     - 10,199.9 um², 55.46%
     - 10,133.5 um², 55.20%
   * - Power on the workload, of it leakage and SRAM macros
     - 45.50 mW, 0.99 mW, 37.91 mW
     - 49.48 mW, 1.10 mW, 41.16 mW
   * - Static IR drop (VDD)
     - 2.34%, 16.4 mV
     - 2.57%, 18.0 mV
   * - Clock latency at SS, skew, skew at the port registers
     - 258.0 ps, 21.5 ps, 8.8 ps
     - 269.3 ps, 42.4 ps, 28.0 ps
   * - Wire length, vias
     - 419,453 um, 677,470
     - 409,740 um, 662,842
   * - Router violations, deck violations, the deck's stock markers
     - 0, 0, 33,097
     - 0, 0, 33,216
   * - Scoreboard loop at SS (project's check)
     - +258.1 ps (+147.1 ps at 1,000 ps, R19)
     - +206.1 ps
   * - Run time
     - ECO stage 1.6 min, sign-off 17.7 min
     - synthesis 0.5 min, layout 1.2 min, views 0.2 min, sign-off 16.2 min

Hold repair pads to the same margin in both layouts, and the worst hold at
FF stays near 2 ps. The SRAM macros draw more power at 1 GHz, as the
workload runs in fewer nanoseconds, and leakage rises by 11% with a fifth
of the cells in SLVT. Sign-off's power is taken at its default corner, so
the leakage at SS, several times higher, was not read.

R27 and R28: from a clean checkout
----------------------------------

R27 was ``make signoff`` from a clean checkout of commit 0e78421 (57.5
minutes, 8 threads). It rebuilt release 1.0 and release 1.1 byte for byte
against the build of 3c76f13 (R17): the synthesized netlists, the final DEF
and GDS, the LEF abstracts and the timing models of both are the same files.
Their sign-off passed as before, and so did their [[rebuilt]] views and
their recorded figures:

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN tsu_1ghz (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

The grade's synthesis, layout and views came out byte for byte as R25's,
its record check passed against R26's figures (22 of 22), and the
project's own checks passed on all three layouts. ``make signoff`` ends
with an error, because its last step refuses any verdict but PASS.

R28 ran ``signoff run signoff/tsu_1ghz.toml --release`` on R27's build
(14.5 minutes). The release bars take no pending row, so the four checks
that hang on the bench's reset run fail there, and every other check
passes:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
   ERROR mutants      0 of 1 items passed
   ERROR coverage     1 of 2 items passed
   FAIL  gatesim      22 of 24 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL tsu_1ghz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

Sign-off's worst port register at SS is ``u_warp_lane.u_recip.u_mul_t.y[3]``,
28.0 ps after the mean of 269.3 ps (limit 50 ps); why the skew at sign-off
is twice that of release 1.1 was not analysed.

What was not run: no sign-off of the grade with the bench at another seed
or period (the locked runs stand as they are), no analysis of the larger
clock skew at sign-off, and no leakage figure at SS.

R32: the clock tree at the port registers and the leakage at SS
---------------------------------------------------------------

``make grade-clock-reading`` (``scripts/grade_clock_reading.tcl`` and
``scripts/grade_leakage_reading.tcl``) read the grade's layout and release
1.1's on R30's build, with the views' parasitics and one corner a session.
Its latencies are midway between early and late, as sign-off takes them,
and its port skew agrees with sign-off's at SS within 0.2 ps.

.. list-table:: Clock arrival at the clk registers at SS (R32)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Mean latency of 12,039 registers
     - 257.5 ps
     - 268.5 ps
   * - Minimum, 1st and 99th percentile, maximum
     - 246.1, 251.3, 265.2, 268.2 ps
     - 253.0, 259.4, 276.6, 297.1 ps
   * - Levels per register, counting clock gates
     - 8 to 10 (9 for 11,613)
     - 7 to 9 (8 for 8,341)
   * - Clock buffers and gates, leaves
     - 1,507 and 221, 970 leaves
     - 1,419 and 221, 1,045 leaves
   * - Port skew, register
     - 8.9 ps, ``u_plane_buffer.out_data_q[158]``
     - 28.1 ps, ``u_warp_lane.u_recip.u_mul_t.y[3]``
   * - Worst functional interface
     - ps_data, 8.9 ps
     - ps_ready, 7.5 ps
   * - Scan inputs of clk
     - 6.9 ps
     - 28.1 ps

Every functional interface of the grade lies within 7.5 ps of the mean,
closer than in release 1.1. The whole rise is one group: the 64 output
flops of ``u_warp_lane.u_recip.u_mul_t`` and ``u_warp_lane.u_add_wp``
arrive at 295 to 297 ps, and scan chain 3 begins at one of them, so the
bank counts as a port register through scan_in[3]. Its clock path:

.. code-block:: text

   cell                         master           at (um)        loads  out (ps)
   clkbuf_leaf_8_clk            BUFx24           42.8 100.3       11    154.1
   clkbuf_5_0__f_clk            BUFx3            18.3 125.7        4    206.9
   clkbuf_leaf_61_clk           BUFx12f          19.0 125.7        3    234.5
   u_mul_t.u_out_gate (ICG)     ICGx1_R          45.6 130.3        1    262.0
   clkbuf_0__013119_            BUFx10           46.5 130.0       32    294.7

``clkbuf_5_0__f_clk`` drives ``clkbuf_leaf_61_clk`` and the leaf buffers of
three SRAM clock pins on the west edge (``clkbuf_leaf_208_clk``, ``_210``,
``_212``, BUFx16f at x = 9.7 um). The SRAM clock step of the flow
(``flow/macro_clock.tcl``) hangs each SRAM's leaf higher up its branch and
does not resize the new driver, so a BUFx3 carries three BUFx16f inputs at
the end of about 50 um of wire. Its stage takes 52.8 ps, some 20 ps more
than the other stages of the path (26 to 37 ps), and the bank's clock then
runs west to x = 19 um and back east to its gates at x = 46 um. In release
1.1 the same gate hangs on two BUFx6f and a BUFx12f placed within 15 um of
it. The repair after routing touched no
clock cell: the final DEF holds the same 1,652 clock buffers and gates, by
name and master, as the clock-tree stage's DEF. No SLVT cell is in either tree.

No limit is missed (28.1 ps of 50 ps at SS), so no new layout was made. A
fix is a resize of the new driver in the SRAM clock step, which would
change the trees of all three layouts; for the grade alone it would be a
new layout with its own sign-off.

.. list-table:: Leakage by corner, no activity annotated (R32), and sign-off's power at its default corner (R26, R15)
   :header-rows: 1

   * - Layout, corner
     - SLVT cells
     - LVT and RVT cells
     - SRAM macros
     - Total
   * - Release 1.2, SS 0.63 V 100 C
     - 0.604 mW
     - 0.637 mW
     - 0.902 mW
     - 2.143 mW
   * - Release 1.2, FF 0.77 V 0 C
     - 0.063 mW
     - 0.035 mW
     - 0.902 mW
     - 1.001 mW
   * - Release 1.2, sign-off (TT, workload)
     -
     -
     -
     - 1.10 mW
   * - Release 1.1, SS
     - none
     - 0.740 mW
     - 0.902 mW
     - 1.642 mW
   * - Release 1.1, FF
     - none
     - 0.041 mW
     - 0.902 mW
     - 0.943 mW
   * - Release 1.1, sign-off (TT, workload)
     -
     -
     -
     - 0.99 mW

At SS the grade leaks 2.14 mW, 0.50 mW more than release 1.1, and its
standard cells leak 1.24 mW against 0.74 mW. The SLVT cells, a fifth of the
placed cells, leak as much as all the others. The SRAM macros have one
Liberty view, so their 0.90 mW is the same at every corner. The reading
takes the libraries' default pin probabilities for state-dependent leakage;
sign-off's power check annotates the workload's activity at its default
corner, so the two are not on the same basis. The reading script knows SS
and FF only, so no TT figure of its own was read.
