R58 to R63: the deep-buffer derivative
======================================

Release 1.8 takes release 1.6's recipe with the plane-set buffer at 256
entries on two fakeram7_256x256 macros (TSU specification, section
Deep-buffer derivative). R58 and R59 were made in the working checkout, R60
recorded R59's layout there, R61 is ``make signoff`` from a clean checkout,
and R62 and R63 read R61's build. The layout takes under three minutes from
synthesis to the swapped GDS on eight threads, the views five, and a
sign-off run about fifteen.

R58: the first placement
------------------------

The first synthesis of the patched copy missed the clock by 98.2 ps at
ideal clocks and wires by fan-out, and placement left two endpoints short:

.. code-block:: text

   Startpoint: ps_ready (input port clocked by clk)
   Endpoint: u_plane_buffer.used_q[8]$_SDFF_PP0_
                        555.00  555.00 v input external delay
     1    1.61   65.86   38.46  714.62 ^ _092606_/CON (FAx1_ASAP7_75t_L)
     ...                                 (seven full adders in a row)
                                -29.49   slack (VIOLATED)

ps_ready arrives half a period late and decides the pop, and at 258
places the place count ``used_q + reserve - release - pop`` is 9 bits
wide. Synthesis built it as a ripple chain, two full adders longer than
release 1.1's 7 bits. The patch forms the count and its bound both with
and without a pop, so that ps_ready only selects between them. The
derivative's buffer is proved equal to release 1.1's buffer at 256 entries
register by register (``make deep-count-equiv``), and the proof fails with
the bound after a pop set to 257.

R59: the trial layout
---------------------

With the count formed both ways, placement met setup with 38.0 ps at ideal
clocks. The floorplan put the two macros side by side flush with the north
edge, PSB0 mirrored at x = 91.276 um with its pins east and PSB1 at
x = 144.686 um with its pins west, across a 20.16 um channel, and the
store at 0.325 of the core's width. The floorplan and scan check passed
(26 of 26), and the spare check read a reach of 23.2 um over the placed
cells with 60 clusters.

The trial ran from synthesis to the routed database in under a minute, so
its placement slack and global route were judged from the logs, and the
congestion picture (drawn from a global route of the tree's database) and
the layout picture were read once the trial had been routed, not before
its detailed routing. Global route left no overflow, with 27 gcell edges above the adjusted
capacity by 28 tracks, all with free tracks (release 1.6: 29, then 16 after
repair). The guides run hottest at the south end of the middle channel,
where the write data enter between the macros, and in plane setup's
datapath below the buffer. The router left no violation. The tree took
1,653 clock buffers against 1,453 in release 1.6, and hold repair 936
buffers against 894. The LVT layout kept 21.4 ps of setup at SS and 2.1 ps
of hold at FF in the layout tool's timer, and the swap turned 43,582 cells
to RVT with 12.0 ps kept.

.. image:: images/r59_deep_floorplan.png

.. image:: images/r59_deep_congestion.png

The placer put the plane-set registers that drive the port into the east
channel beside their buffers, and plane setup's output stage into the
middle channel, so the write data enter it from the south and ps_data
crosses PSB1 from the middle channel's registers.

.. image:: images/r59_deep_layout.png

Sign-off of the trial read every check but one:

.. code-block:: text

   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tsu_deep: run once with --record, and commit it
   SIGNOFF FAIL tsu_deep (not signed off): 29 passed; failed: record

The goals of the plan went into ``signoff/tsu_deep.toml`` with the views
of ``views/1.8/`` and the port buffer fault. The plan was reviewed after
R59 and before the recorded run (design review, section Review of the
deep-buffer derivative); no fault of the review asked for a change of the
layout.

R60: the recorded layout
------------------------

R60 is R59's layout signed off again with the goals and ``--record``, which
wrote the level's row into ``runs/signoff.csv``.

.. list-table:: Release 1.8 (R60) against release 1.6 (R50, read again in R55)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.8
   * - Plane-set buffer, places
     - 64 entries, 66
     - 256 entries, 258
   * - Die, core
     - 21,676 um2, 21,036 um2
     - 25,398 um2, 24,705 um2
   * - Starting utilization, with spares and port buffers
     - 64.8%, 65.7%
     - 65.2%, 65.9%
   * - Placed utilization (floorplan check)
     - 68.1%
     - 68.1%
   * - Placed cells, synthesized cells
     - 68,037, 60,272
     - 67,898, 60,144
   * - Wire length
     - 381,893 um
     - 386,184 um
   * - Global route (gcell edges above the adjusted capacity, all with
       free tracks)
     - 29, then 16 after repair
     - 27
   * - Setup at SS, hold at FF, hold at SS
     - +12.1 ps, +1.9 ps, +14.8 ps
     - +12.3 ps, +3.1 ps, +16.1 ps
   * - Scoreboard loop at SS
     - +150.0 ps
     - +162.0 ps
   * - Stall throughput x SETUP_CYCLES (release 1.1's copy)
     - 0.1145 x 6 = 0.687
     - 0.1666 x 6 = 0.9996
   * - Strip throughput x SETUP_CYCLES
     - 0.98
     - 0.98
   * - Port skew at SS, clock skew
     - 14.3 ps, 26.3 ps
     - 6.9 ps, 17.9 ps
   * - Insertion delay of clk (mean arrival), SS and FF
     - 266.2 ps, 158.8 ps
     - 283.3 ps, 166.8 ps
   * - Vt of the placed cells: SLVT, LVT, RVT
     - 0%, 34.4%, 65.6%
     - 0%, 34.2%, 65.8%
   * - Leakage at TT, power on the workload, clock power
     - 0.938 mW, 45.48 mW, 2.42 mW
     - 0.938 mW, 45.71 mW, 2.61 mW
   * - IR drop (worst rail)
     - 2.46%
     - 2.50%
   * - Longest pin-to-cell wire of a signal port
     - 1.62 um
     - 1.58 um (ps_data[104])
   * - Spare reach
     - 22.1 um
     - 23.2 um
   * - Scan-enable tree at SS, capture setup at SS
     - 1,362.3 ps, +931.4 ps
     - 960.1 ps, +942.9 ps

Release 1.1's figure in the stall row is the stall run on release 1.1's
copy with the 64-entry buffer (``make deep-stall-before``), beside the
derivative's run of the same stimulus. Power rises by 0.23 mW over release
1.6, of which 0.18 mW is the clock tree's, since the registers spread over
a core 17% larger. The specification limits no power, and the level's goal
is set at 45.75 mW from that cause.

The derivative's bench runs thirteen runs, since sign-off's list holds
twelve. The deep run (stall, four fills of 258 places, a core reset with
the buffer full and the pointers' wrap, and case ``wide``) is in the list,
and ``+test=basic +seed=1`` runs from ``make deep-bench`` in continuous
integration instead. Coverage reads 98.65% of lines and 98.38% of
branches, and 27 of 30 mutants are caught (20 of 20 in control logic). The
one survivor new to the derivative, bit 190 of PSB0's write data stuck at
0, got case ``wide``, which the deep run now runs. The other three are
release 1.1's, which its bench notes explain cannot show at any pin.

The views read back 65 of 68 checks against R59's sign-off. Three port
checks compare the timing model with the netlist and miss the 2 ps bar, in
each case with the model the more pessimistic:

.. code-block:: text

   FAIL model_ports_setup_ss 687 ports, largest gap 3.3 ps at ret_ready (model +216.2, netlist +219.5), at most 2 ps
   FAIL model_ports_hold_ss 687 ports, largest gap 7.7 ps at ps_ready (model +72.4, netlist +80.1), at most 2 ps
   FAIL model_ports_hold_ff 687 ports, largest gap 3.8 ps at ps_ready (model +32.7, netlist +36.5), at most 2 ps

The netlist's hold path at ps_ready ends at ``used_q[3]``, through the
pop's select of the place count, the short path that the patch made. Both
paths were timed again, one session in each timer, from the same netlist,
SPEF and hand-off constraints. The cells and wires agree but for one
AND-OR cell on each path, whose delay the layout tool's timer, which
writes the model, takes differently from sign-off's:

.. code-block:: text

   ps_ready to used_q[3], hold at SS    _092983_ (AO33x2)   20.7 ps in the layout tool, 28.3 ps in sign-off's timer
   ret_ready to u_out_gate, setup at SS _079148_ (AO221x1)  47.4 ps in the layout tool, 44.1 ps in sign-off's timer

So the model carries the layout tool's delay of these cells, and the
read-back, which times the netlist in sign-off's timer, reads the gap.
In release 1.6 the same ports met the bar, because their worst paths run
through other cells. The misses stay in as listed.

R61 to R63: from a clean checkout
---------------------------------

The first start of R61, on a clean checkout of e1ed82a, stopped after 40
minutes: the capture simulation's macro cone asked for a model of every
plane-set macro it knew, and the 64-entry levels' model folder holds no
fakeram7_256x256.

.. code-block:: text

   macro_cone: no model of fakeram7_256x256
   FAIL scan capture: no bench

It now asks only for the macros that the netlist holds (0c26c27), and
release 1.0's capture passed 40 of 40 again on R55's build before the
restart. ``make signoff`` on a clean checkout of 0c26c27 (R61) then took
168 minutes in two streams, against 145 for R55's seven levels:

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz_spare: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN tsu_1ghz_meco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels
   SIGNOFF PASS tsu_deep: 32 passed; not applicable: antenna, levels

The 43 files of releases 1.0 to 1.6 that R55 compared (netlists, final
DEFs, GDS, abstracts, SS and FF models, swap lists) came out byte for byte
as R55 and R51 built them, and the 42 constraint files of those levels'
views, the capture files of release 1.7 among them, as R55 built them.
Release 1.8's netlist, final DEF, GDS, abstract, models, swap list and
constraints (9 files) came out as R60 built them. The project's checks
passed on every layout. Release 1.4 reads OPEN on its two pending items
alone, with the command at 1.6d.

R61's ``make signoff`` ended with status 0 although release 1.4 is not
signed off: each stream's group of make calls returned the status of its
last call only, so the second stream's failure on release 1.4 was lost
behind release 1.8's pass. 443bfca keeps each stream's failures, which was
tried on a copy of the recipe with the make calls replaced by stubs
(release 1.4 failing gives status 1, every level passing 0, release 1.1
failing stops release 1.8's sign-off with its message and gives 1). It
changes no built file, and R61 was not run again.

R62 ran the release bars on R61's build, beside R61's last runs:

.. code-block:: text

   SIGNOFF PASS tsu_deep: 32 passed; not applicable: antenna, levels

R63 read release 1.8's views back on R61's build against R61's sign-off
of tsu_deep: 65 of 68 checks pass, the capture files' among them, and the
three misses are R59's, at the same ports and by the same figures (above).

Not run or open
---------------

* No top has placed or timed the derivative, and no functional fix has
  been made on its spares.
* The stall pattern run is the regular one of 1,000 cycles low and 1,000
  high. Irregular patterns that break L - 2H <= 1,548 stop plane setup and
  were not run.
* At three setup cycles the stall goal cannot be met (0.75 at most); the
  level is built at six.
* The model's three port gaps above, pessimistic by up to 7.7 ps.
