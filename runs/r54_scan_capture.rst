R54 to R57: scan capture
========================

Release 1.7 adds the capture mode (interface specification, section Scan
test) to the sign-off of all seven levels and checks it on every routed
netlist. No layout changes. R54 ran the new checks on the layouts that R51
had built, in the working checkout. R55 is ``make signoff`` from a clean
checkout, R56 the release bars of tsu_lp and tsu_compact on R55's build,
and R57 the read-back of release 1.6's views with their capture files.

R54: capture on the released layouts
------------------------------------

Sign-off's timing group ran on each level's layout with the capture mode
and wrote its figures with ``--record``, one checkout a level, so that no
two runs wrote ``runs/signoff.csv`` at once. Every level passed all eight
timing checks. Capture timing differs from the other two modes only where
the case analysis of scan_en opens the functional data pins: the worst
setup path is a crossing held to its bound of one clk period, and the worst
hold path at FF is the same scan-input path as in the functional mode,
because the timer keeps the hold check of the scan input whatever scan_en
is. Release 1.6's lines:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   setup/capture/SS | 0.93142 ns (at least 0), u_apb_bridge.xfer_open$_SDFFE_PP0P_/QN to u_config.u_open_sync.meta$_SDFF_PP0_/D
   hold/capture/FF | 0.001931 ns (at least 0), u_warp_lane.u_mul_z.y[2]$_DFF_P_/QN to u_warp_lane.valid[13]$_SDFF_PP0_/SI
   PASS  exceptions   3 of 3 items passed
   figures: period_ns=1.111 setup_slack_ns=0.012083 hold_slack_ns=0.001931 timed_endpoints=76936 exceptions=24 excepted_endpoints=504 max_delays_ns=1.111

The capture constraints add eight exceptions (four case analyses and four
path exceptions), from 16 to 24, and the timed endpoints of the three modes
grow from 51,292 to 76,936, which the record now holds for every level.

The scan-enable check timed scan_en from its pin on each layout at SS and at
FF. Release 1.1, the longest tree:

.. code-block:: text

   scan enable bound (slow): 12389 pins (12168 flops, 221 clock gates), 0 tied, 0 unreached, delay 18.4 to 1592.4 ps, setup slack 5425.5 ps
   scan enable bound (fast): 12389 pins (12168 flops, 221 clock gates), 0 tied, 0 unreached, delay 10.2 to 861.8 ps, setup slack 6157.0 ps

The capture simulation passed 40 of 40 patterns on every level, and each
planted fault was refused. Release 1.6's lines:

.. code-block:: text

   scan capture bench: 12168 chain flops, 120 spare flops on no chain, 50 register bits without a flop, 7 macros, 217 input bits, 40 patterns (20 clk, 20 pclk), 803 shifts
   macro cone: 1460 of 12288 scan flops read a macro output through logic alone, no enable of the 221 clock gates does
   PASS clk pattern 0 (seed 1000): 12168 flops compared, 1460 behind a macro output
   40 passed, 0 failed
   PASS macro cone refuses a clock gate whose enable reads a macro output
   PASS exchanged flop u_warp_lane.u_mul_r.stage_valid refused
   PASS exchanged flop u_plane_buffer.phase_q refused
   PASS input change at a capture edge refused: FAIL protocol at 8050000 ps: scan_en or an input changes outside 0 to 3 ns

Flops not compared, on every level: the spare flops, which are on no chain
(120 in releases 1.3 and 1.6, 119 in release 1.4, where one stands for
STATUS.ERROR and is compared under that register's name), and the 50 RTL
register bits that synthesis removed as unused (u_plane_setup.u_control.q
bits 26, 27, 52 and 53, and bits 0 to 22 of u_vertex_buffer.u_class.u_sub_x.y
and u_sub_y.y). Each pattern is captured twice in the RTL, with those bits at
0 and at random, and every compared flop agreed. Three pointers are loaded
within the range that the RTL can reach (u_sequencer.class_ptr_q and
fill_ptr_q below 24, u_scoreboard.queue_read_q below 11): loaded freely,
release 1.0 gave 38 passed and 2 failed, where the RTL reads a table past its
end as unknown (129 and 41 flops) and the netlist gives a value.

.. list-table:: Capture before and after (releases 1.0 to 1.6)
   :header-rows: 1

   * - Figure
     - R51
     - R54
   * - Capture mode in sign-off
     - not defined, untimed
     - timed at SS, TT and FF on all seven levels, 0 violations
   * - Capture setup at SS, worst level
     - untimed
     - +931.4 ps (release 1.6)
   * - Capture hold at FF, worst level
     - untimed
     - +1.4 ps (releases 1.3 and 1.4)
   * - scan_en tree, longest delay at SS
     - untimed
     - 1,592.4 ps (release 1.1), setup slack at least +5,425.5 ps
   * - Capture simulation
     - none
     - 40 of 40 patterns on every level, 12,168 flops compared (12,169 in 1.4)
   * - Flops behind a macro output, to be masked
     - not counted
     - 1,460 on every level
   * - Exceptions, timed endpoints (record)
     - 16, 51,292
     - 24, 76,936

R55: make signoff from a clean checkout
---------------------------------------

A clean checkout of 3c2550f ran ``make signoff`` in two streams side by
side: releases 1.0, 1.1, 1.5 and 1.6 in one, releases 1.2, 1.3 and 1.4 in
the other, layouts on eight threads and each sign-off run on six. It took
145 minutes, against 198 for R51's single stream without the capture
checks. Every level's verdict:

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz_spare: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN tsu_1ghz_meco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels

Release 1.4 is open on its two pending items alone (frozen layer/M1 and
goals cells_added, both faults of the command, which is still 1.6d). Its
stepping's own comparisons stand in as before. The record check passed on
every level against the figures that R54 wrote, and the capture figures,
the scan-enable check and the capture simulation gave R54's numbers on
every level. The new sign-off fault of tsu passed:

.. code-block:: text

   scan_chain_flops_exchanged: the command exited with 2 and printed 'FAIL clk pattern 14 (seed 1014): 2 of 12168 flops differ: u_plane_buffer.phase_q (netlist 1, rtl 0)'

All 43 files of releases 1.0 to 1.6 (netlists, final DEFs, GDS, LEF, SS
and FF Liberty, and the swap lists of releases 1.5 and 1.6) came out byte
for byte as R51 built them, so no layout moved and the capture mode needed
no fix.

R56 and R57
-----------

R56 ran the release bars of tsu_lp and tsu_compact on R55's build:

.. code-block:: text

   SIGNOFF PASS tsu_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_compact: 32 passed; not applicable: antenna, levels

R57 read release 1.6's views back as the top reads them, now with the
capture constraints at SS and FF, against R55's sign-off of tsu_compact:
68 of 68 checks passed (54 before, and 14 for the capture mode). The
hand-off capture constraints read the same worst slack as sign-off:

.. code-block:: text

   capture SS   setup             +931.4    +931.4    +931.4         -
   capture SS   hold               +14.8     +14.8     +14.8         -
   capture FF   setup            +1021.5   +1021.5   +1021.5         -
   capture FF   hold                +1.9      +1.9      +1.9         -
   PASS netlist_capture_ss_clk_mean stated 266.2 ps, measured 266.22 ps
   PASS netlist_capture_ff_constrained 0 lines from check_setup
   68 passed, 0 failed

Continuous integration
----------------------

``.ci/run`` on a clean clone of 8c504f5 with an empty HOME passed in
9 min 53 s, of which the three streams of ``make ci`` took 587 s, while
R56's second release-bar run and R57 ran beside it. At release 1.6 it took
19.7 min in one stream, without the capture mode in its early checks and
without release 1.6's early check, which it now runs.

What was not run
----------------

* No ATPG and no fault coverage.
* No capture simulation with delays; the simulation is zero-delay on the
  routed netlists.
* No simulation of a capture that pulses both clocks, which the procedure
  forbids; the bench's protocol check would refuse one, but no such pattern
  was planted.
* No top timed with the capture views.
