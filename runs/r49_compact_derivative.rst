R49 to R53: the compact derivative
==================================

Release 1.6 lays release 1.1's function out anew in a 1.4:1 outline of at
most 21,800 um2 of die (specification, section Compact derivative). R49
and R50 were made in the working checkout, R51 from a clean checkout, and
R52 and R53 read R51's build. The layout takes about five minutes from
synthesis to the swapped GDS on eight threads, the views four and a half,
and a sign-off run about eighteen.

R49: the trial floorplan
------------------------

The first floorplan put the plane-set buffer 4.32 um inside the east edge,
so that its port's buffers could stand at their pins, and the spare
clusters on an 11 x 8 grid. Placement met setup with 40.8 ps at ideal
clocks, global route left no overflow (8 gcell edges above the adjusted
capacity before repair and 7 after, all with free tracks), and the router
left no violation. The swap kept 12.0 ps at SS in the layout tool's timer
and sign-off read 12.2 ps. Sign-off failed on two checks:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         drop/VSS 3.6843 % (at most 3), 25.8 mV at clkbuf_leaf_21__013014_ (170.829, 119.88)
   FAIL  record       runs/signoff.csv has no row for tsu_compact

and the project's spare check failed on the reach:

.. code-block:: text

   FAIL reach: largest distance to the nearest spare of each kind 63.9 um over 66974 cells (plan 25 um)

Both came from the channel east of the plane-set buffer. Behind the
macro's 2.16 um halo the channel left 2.16 um to place, in which the
placer put the 386 port buffers and 737 other cells, and no grid point of
the spares fell in it. The core's M5 supply pair lay inside the halo, and
the stripes that the grid generator drew in the strip lay inside the last
M7 band, which takes no via stack to M8, so the channel's VSS was fed from
the stripe's south end, 97 um from the worst cell. The review of the plan
(design review, section Review of the compact derivative) found the same
two cases (C1, C2), the channel's sizing (C3), goals missing from the
sign-off configuration (C4), and a longer tree than the plan expected (C5).

Fixes before R50
----------------

The channel grew by one period of the M5 pairs, to 9.12 um, so the core
pair at x = 168.5 um stands in the open part of an M7 period behind the
halo and 6.96 um can take cells. A width of 7.56 um was tried first: it
put the plane-set buffer's own M5 pairs into the M7 bands, and the
floorplan stage's grid check stopped on 2 blocks cut off from VSS. The
spare grid became 16 x 5 points with three left out, chosen as the points
whose absence raises the largest distance to a spare least over the placed
cells; a 19 x 4 grid read 26.4 um and a 13 x 6 grid with two of its
channel points left out 27.5 um at placement. The goals of the plan went
into the sign-off configuration.

R50: the recorded layout
------------------------

.. list-table:: Release 1.6 (R50) against release 1.1 (R15, read again in R46)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.6
   * - Die, core
     - 26,427 um2, 25,720 um2
     - 21,676 um2, 21,036 um2
   * - Starting utilization, with spares and port buffers
     - 52.9%
     - 64.8%, 65.7%
   * - Placed utilization (floorplan check)
     - 55.1%
     - 68.1%
   * - Placed cells, of them spares and revision ties
     - 66,607, none
     - 68,037, 1,148
   * - Wire length
     - 419,453 um
     - 381,893 um
   * - Global route (gcell edges above the adjusted capacity, all with
       free tracks)
     - 32, then 23 after repair
     - 29, then 16 after repair
   * - Setup at SS, hold at FF, hold at SS
     - +32.3 ps, +1.5 ps, +10.7 ps
     - +12.1 ps, +1.9 ps, +14.8 ps
   * - Scoreboard loop at SS
     - +258.1 ps
     - +150.0 ps
   * - Port skew at SS, clock skew
     - 8.9 ps, 21.5 ps
     - 14.3 ps, 26.3 ps
   * - Insertion delay of clk (mean arrival), SS and FF
     - 257.5 ps, 155.7 ps
     - 266.2 ps, 158.8 ps
   * - Vt of the placed cells: SLVT, LVT, RVT
     - 0%, 98.6%, 1.4%
     - 0%, 34.4%, 65.6%
   * - Standard-cell leakage at SS (read as in R32), whole block
     - 0.740 mW, 1.642 mW
     - 0.322 mW, 1.224 mW
   * - Sign-off leakage at TT, power on the workload
     - 0.987 mW, 45.50 mW
     - 0.938 mW, 45.48 mW
   * - IR drop (worst rail)
     - 2.34%
     - 2.46%
   * - Longest pin-to-cell wire of a signal port
     - 57.74 um (ret_ready)
     - 1.62 um

Sign-off's goals read 68,037 placed cells (at most 69,000), 0.938 mW of
leakage (at most 0.939), 45.48 mW of power (at most 45.49) and +12.1 ps of
setup (at least 9 ps). The power goal passes by 7 uW, and clock power is
2.42 mW against 2.37 mW in R49 and 2.34 mW in release 1.1. The swap turned
43,543 cells to RVT. The worst drop, 2.46% on VDD, is at the vertex-buffer
macros, as in R49.

The spare reach on the final layout is 22.1 um (plan 25 um), and the port
wire check reads the longest pin-to-cell wire at 1.62 um (ps_data[74]) and
the farthest buffer 1.87 um from its pin, over 691 signal ports. The
loop's worst path runs out of the scoreboard's state into
``wreq_full_q``.

The port arcs of the new models differ from release 1.1's by up to 162 ps
at SS, because each port's wire now lies behind its buffer, inside the
arc: ps_data's clock to output is up to 162 ps faster, vtx_pos[56]'s
setup constraint 129 ps lower and its hold constraint 115 ps higher. Every
port meets its budget at sign-off (integration notes, section Release
1.6).

.. image:: images/r50_compact_floorplan.png

.. image:: images/r50_compact_congestion.png

The congestion picture counts the tracks that the global route's guides
cover in each gcell, on a global route of the tree's database run again
with the route stage's settings. Guides are wider than the wires near the
pins, so the share reads high in dense logic; the router's own report is
the measure, and it left no overflow. The strip along the east edge is the
plane-set port's buffers, registers and wires to the M6 pins.

.. image:: images/r50_compact_layout.png

R51 to R53: from a clean checkout
---------------------------------

``make signoff`` on a clean checkout of 5e3b3eb (R51) rebuilt every level.
Releases 1.0 to 1.5 came out byte for byte as R46 built them (36 files:
the netlists, final DEFs, GDS, abstracts and SS and FF models, and release
1.5's swap list), and release 1.6's synthesis, swap list, DEF and GDS as
R50's. Sign-off read:

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz_spare: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN tsu_1ghz_meco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels

The stepping stays open on its two pending items alone (frozen layer/M1
and goals cells_added, faults of the command at 1.6d, tried again here),
and its bench passed 16 of 16 and its gate-level runs 24 of 24 with the
new checks of the interface's timing points. The project's checks passed
on every layout. R52 ran the release bars on R51's build: ``SIGNOFF PASS
tsu_compact: 32 passed``. R53
read release 1.6's views back against R51's sign-off: 54 of 54 checks
pass, and the timing models agree with the netlist within 0.8 ps at every
port (scan_out[9], setup at SS), where release 1.1's views missed by
2.2 ps at tri_valid.

Not run or open
---------------

* No top has placed or timed the derivative, and no functional fix has
  been made on its spares.
* The power goal passes by 7 uW.
