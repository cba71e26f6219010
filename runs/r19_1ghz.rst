R19 to R26: the 1 GHz grade (release 1.2)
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
