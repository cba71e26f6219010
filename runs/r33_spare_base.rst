R33 to R39: the spare-cell base
===============================

Release 1.3 is the 1 GHz grade's function in a new layout with 60 spare
clusters, revision ties beside the ID read path and the level's own clock
step (specification, section The spare-cell base). Runs R33 to R35 and R39
were made in the working checkout, R36 and R37 from a clean checkout, and
R38 read R36's build. The layout of each run took about two minutes
from synthesis to GDS.

R33: the first layout
---------------------

The first layout had clusters of 18 cells with three ties of 8, 10 and 12
inputs, and copied the driver of every tree net that carried SRAM leaves
beside register branches. Sign-off (without ``--record``) passed 30 checks
and failed the two that a first run must fail:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/1.3/tsu.lef
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tsu_1ghz_spare: run once with --record, and commit it
   SIGNOFF FAIL tsu_1ghz_spare (not signed off): 30 passed; failed: rebuilt, record

Its logic, equivalence, crossings, gatesim and faults checks passed with the
spares in the netlist, so sign-off needs no entry for them. The spare step's
first version named each tie net as its tie cell, which the netlist reader
of sign-off's power and IR checks refused (``Cannot add cell
`\spare_0_0_tie_0' because a signal with the same name was already
created``); tie nets and the copies' nets now end in ``_net``. The review of
the plan (design review, section Review of the spare-cell base) then found
the faults that R34 mends.

R34: the layout after the review, refused by equivalence
--------------------------------------------------------

R34 had four ties a cluster, the revision gate fixed beside its ties, and
branch copies only where the SRAM leaves slow the driver by more than 10 ps.
Its clock step also moved one far clock gate,
``u_vertex_buffer.u_class.u_sub_y.u_out_gate.u_icg``, 23.5 um from its
driver, to a net 1.0 ps from the mean. That net lay behind another bank's
clock gate, so the moved gate's registers took that bank's enable as well.
The project's equivalence check of the routed netlist against the
synthesized one refused it as not equivalent, and named the clock net of
``u_vertex_buffer.u_class.u_sub_y.y[23]`` as the suspect (the tool's own
lines are in ``tools/README.rst``).

A clock gate now moves only to a net behind the same clock gates as its own
(``gates_above`` in ``flow/spare_clock.tcl``). In R35 no far gate has such a
net within 20 um that gains 5 ps, so none moves. The same check passed the
spare flops, which it lists as registers without a partner that no port
rests on.

R35: the signed-off layout
--------------------------

R35 is the layout of commit 9bf053d, recorded with ``--record`` after its
figures were read (commit 169ee34):

.. code-block:: text

   SIGNOFF PASS tsu_1ghz_spare: 31 passed; not applicable: antenna, levels, record

The clock step copied three branch drivers, each a BUFx3 that the SRAM
leaves slowed by 23.4, 15.4 and 11.6 ps, and left three drivers that they
slowed by 7.0 ps or less:

.. code-block:: text

   level clock: 4 sram leaves of clkbuf_5_6_0_clk (BUFx3_ASAP7_75t_L, 1 other loads, 23.4 ps slower with them) moved to sram_branch_clkbuf_5_6_0_clk
   level clock: 2 sram leaves of clkbuf_5_18_0_clk (BUFx3_ASAP7_75t_L, 1 other loads, 15.4 ps slower with them) moved to sram_branch_clkbuf_5_18_0_clk
   level clock: 2 sram leaves of clkbuf_5_20__f_clk (BUFx3_ASAP7_75t_L, 1 other loads, 11.6 ps slower with them) moved to sram_branch_clkbuf_5_20__f_clk
   level clock: 3 sram branch copies, 0 clock gates moved

The project's checks on the layout (``make spare-scripts``) all passed:

.. code-block:: text

   PASS counts: 1140 grid spares (AO22x1 60, AOI21x1 60, BUFx2 120, INVx2 120, NAND2x1 120, NOR2x1 120, OAI21x1 60, SDFHx1 120, TIEHIx1 60, TIELOx1 240, XOR2x1 60), 8 revision spares
   PASS reach: largest distance to the nearest spare of each kind 23.5 um over 64921 cells (plan 25 um): AO22x1 23.0, AOI21x1 21.0, BUFx2 22.8, INVx2 23.4, NAND2x1 22.2, NOR2x1 21.4, OAI21x1 23.5, SDFHx1 19.9, TIEHIx1 21.8, TIELOx1 22.0, XOR2x1 22.3
   PASS connections: 1148 spares, inputs on 240 cluster ties, other outputs open
   PASS ties: 240 tie nets, at most 8 inputs (limit 8)
   PASS places: 1156 spares and revision ties fixed, each where its step placed it
   PASS revision: revision ties read 0x02 (0x02 expected), each beside a spare tie of the other value within 3 um of its loads
   PASS spare_floorplan_bad: a spare flop on scan_en is refused: FAIL scan.coverage 12168/12169 1 scan flops on no chain (spare_4_3_flop_0), 0 on two
   PASS vt_share 19.81% SLVT of 66069 cells (LVT 52072, RVT 909, SLVT 13088), limit 32%
   loop_slack_ps 193.1

The spare check's seven planted faults (a spare moved, a spare output on a
function net, a kind miscounted, a spare input open, a revision tie flipped,
a tie reaching into another cluster, the inverters of the middle columns
gone) each failed the check that they aim at. The scan shift passed on all
16 chains with the broken chain refused, the four-state check on the netlist
passed 53 items and read ID 0x54535502 through the tie cells, the floorplan
and scan check passed 26 items with the 120 spare flops counted apart, and
the equivalence job proved the synthesized netlist equal to the patched RTL and the
routed netlist equal to the synthesized one. The bench's fault
revision_bit_flipped (bit 0 on a high tie) failed the registers run, and
reset_tri_ready_ungated the reset run.

.. figure:: images/r35_spare_floorplan.png

   The layout of R35 (``make spare-floorplan-picture``): release 1.0's macros,
   pins and outline, the cells coloured by unit and the 60 spare clusters in
   red, drawn 0.6 um larger on every side. The ten grid points on the PSB
   have no cluster. The revision ties stand beside the ID read path near
   x = 40 to 55 um, y = 15 to 21 um, too small to show.

.. list-table:: Release 1.3 (R35) against release 1.2 (R26, R30 and R32), sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, of them spares
     - 65,214, none
     - 66,069, 1,148 (1,140 on the grid, 8 revision ties)
   * - Spares by kind
     - none
     - 120 each of INVx2, BUFx2, NAND2x1, NOR2x1 and SDFHx1; 60 each of
       AOI21x1, OAI21x1, XOR2x1, AO22x1 and TIEHIx1; 240 TIELOx1; reach at
       most 23.5 um
   * - Cell area, utilization
     - 10,133.5 um², 55.20%
     - 10,236.0 um², 55.60%
   * - Setup slack, func, SS / TT / FF
     - +26.6 / +153.5 / +210.5 ps
     - +29.8 / +161.3 / +220.3 ps
   * - Hold slack, func, SS / TT / FF
     - +8.6 / +4.3 / +1.8 ps
     - +10.1 / +6.0 / +1.4 ps
   * - Clock latency at SS, skew, skew at the port registers
     - 269.3 ps, 42.4 ps, 28.0 ps
     - 264.3 ps, 33.8 ps, 11.4 ps
   * - Worst port register (clock reading, R32 and R38)
     - ``u_warp_lane.u_recip.u_mul_t.y[3]``, 28.1 ps late
     - ``u_plane_buffer.used_q[5]``, 11.7 ps early
   * - Clock buffers and gates, leaves (clock reading)
     - 1,419 and 221, 1,045 leaves
     - 1,440 and 221, 976 leaves
   * - SRAM clock lead over the registers' mean, FF / SS (R38)
     - 7.4 to 34.0 / 20.0 to 70.4 ps
     - 20.5 to 43.5 / 41.6 to 84.2 ps
   * - SLVT share
     - 19.42%
     - 19.81%
   * - Leakage at SS, no activity (R32, R38)
     - 2.143 mW (SLVT 0.604, LVT and RVT 0.637, macros 0.902)
     - 2.163 mW (SLVT 0.618, LVT and RVT 0.642, macros 0.902)
   * - Power on the workload, of it clock, leakage
     - 49.48 mW, 2.48 mW, 1.10 mW
     - 49.95 mW, 2.81 mW, 1.10 mW
   * - Static IR drop (VDD)
     - 2.57%, 18.0 mV
     - 2.57%, 18.0 mV
   * - Scoreboard loop at SS (project's check)
     - +206.1 ps
     - +193.1 ps
   * - Wire length, vias
     - 409,740 um, 662,842
     - 414,236 um, 666,371
   * - Coverage, mutants
     - 98.65% lines, 98.36% branches, 27 of 30 and 20 of 20
     - the same

The port skew falls from 28.0 to 11.4 ps, and no functional interface lies
more than 11.7 ps from the mean (ps_ready's earliest register). No bank now
hangs behind an SRAM branch: the three BUFx3 drivers that the SRAM leaves
slowed by 11.6 to 23.4 ps each drive one register branch again. The SRAM
leads at FF rose, so the SRAM inputs have more hold margin than in the
grade, and the SRAM write paths gave up setup that they had to spare. The
spare flops on clk cost 0.34 mW of clock power on the workload (2.48 to
2.81 mW) and 21 clock buffers; they joined leaves of their neighbourhood,
and the tree has 69 leaves fewer than the grade's. Hold at FF is 0.4 ps
closer than in the grade, at the 10 ps hold uncertainty of the
specification. The spares' own leakage is about 6 uW; the rest of the rise
at SS comes from the SLVT cells that this layout's repair chose.

R36 to R38: release 1.3 from a clean checkout
---------------------------------------------

R36 ran ``make signoff`` on a clean checkout of 169ee34 (75.3 minutes, with a
CI run on the same machine for 14 of them):

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz_spare: 32 passed; not applicable: antenna, levels

The synthesized netlists, final DEFs, GDS, LEF abstracts and SS and FF
timing models of releases 1.0, 1.1 and 1.2 matched R30's by sha256, 18 of
18, and the base's six matched R35's, so its record check passed (22 of 22)
and its figures are R35's. Every project check of ``make signoff`` passed on
all four layouts. R37 ran ``signoff run signoff/tsu_1ghz_spare.toml
--release`` on R36's build: ``SIGNOFF PASS tsu_1ghz_spare: 32 passed``.

R38 ran the later targets of the level on R36's build, with the scripts of
42ed112. The spare check and its eight planted faults passed, as did the
SLVT share check's all-SLVT copy (``FAIL vt_share 98.62% SLVT``, refused).
The clock and leakage readings gave the figures of the table above, and the
SRAM clock leads those of the grade (R30's build) and the base:

.. code-block:: text

   clk port_skew_ps 11.70 at u_plane_buffer.used_q[5]$_SDFF_PP0_ (252.8, mean 264.5), 793 port registers
   sram_lead_grade_fast.txt:sram_lead_ps min 7.4 max 34.0 over 12 pins
   sram_lead_spare_fast.txt:sram_lead_ps min 20.5 max 43.5 over 12 pins

The views read back as the top reads them (``make spare-views-readback``)
passed 52 of 54 items. The timing models agree with the netlist within
0.7 ps at every port, and the pin and LEF items pass. The two misses are the
mean clk arrival that the hand-off SDC states for SS, in both modes:

.. code-block:: text

   FAIL netlist_func_ss_clk_mean stated 264.4 ps, measured 264.50 ps
   FAIL netlist_shift_ss_clk_mean stated 264.4 ps, measured 264.50 ps

The file states the mean to 0.1 ps and the check allows 0.1 ps, so a
rounding of up to 0.05 ps and a reader's session that differs by a little
more fail it; no slack moves by more than the gap. The make target stops at
the first failed session, so the two project sessions at SS and the
comparison with sign-off were run by hand with the same scripts. The misses
stay listed; views.tcl, which writes the files of every release, was not
changed.

R39: a metal-only stepping rehearsed
-----------------------------------

``make spare-stepping-rehearsal`` on R35's routed database
(``flow/revision_stepping.tcl``) moved revision bit 0 from its low tie to
the high spare tie beside it, freeing the touched cells and nets from
dont-touch and holding them again, and routed the two nets alone (detailed
routing 1.2 s, no violation). The stepping's DEF against the base's:

.. code-block:: text

   stepping: bit 0 moved from u_config.g_revision\[0\].u_tie.g_low.u_cell to spare_revision_0_hi, 2 pins
   PASS cells: 151075 components, fill included, in the same places
   PASS supply: 2 special nets unchanged
   PASS nets: 2 nets routed again (_022064_, revision_0_net), limit 2
   PASS the comparison refuses the placed DEF: FAIL cells: 149742 component lines differ, so a base layer changes

The four-state check on the stepping's netlist, with the expected ID set to
0x54535503, passed 53 items and read ``54535503`` at every ID read; with
0x54535502 expected it fails those three reads and passes the other 50.
The stepping was not signed off: no timing, deck or sign-off [frozen] check
with ``base_layers`` was run on it, and its GDS was not written. That is the
next job's.

Continuous integration
----------------------

The first CI run with the level (.ci/run on a clean clone of ce9ecbb, empty
HOME, 13.3 minutes) failed the spare check on the placed DEF, where no tree
exists yet:

.. code-block:: text

   FAIL connections: 1148 spares, inputs on 240 cluster ties, other outputs open
     spare_0_0_flop_0/CLK is on clk, not on a clock tree net

The check had taken a clock pin on a tree buffer's net for clk. It now
follows the net through the tree's buffers to its port and requires clk,
which holds at placement (the port's own net) and after the tree, and an
eighth planted fault, a spare flop's clock moved to its cluster's tie, fails
it.

Not checked: no functional fix has been made on this base, so the cost of
a fix at full reach (section Spare cells of the specification) was not
routed or timed, and the revision stepping of R39 was not signed off. The base layers of a
stepping are compared by sign-off's base_layers only when a stepping has its
own configuration.
