R44 to R48: leakage recovery
============================

Release 1.5 swaps cells of release 1.1's routed database from LVT to RVT of
the same function and drive wherever timing allows (specification, section
Leakage recovery). R44 and R45 were made in the working checkout, R46 and
R47 from a clean checkout, and R48 read R46's build. The dry run takes about
a minute and a half, five timer sessions of 7 to 15 s each and two leakage
readings, and the stage with its four timing sessions and the GDS half a
minute.

R44: the first list and its review
----------------------------------

The first dry run timed release 1.1 with the layout tool's own extraction
and a guard of 20 ps, which the difference between the two timers on
release 1.1 seemed to call for: that extraction read the worst endpoint at
20.6 ps where sign-off reads 32.3 ps. Two faults of the first script
showed before any list was kept. Swapping a batch and then taking back
cells on the paths that missed, while reading later paths of the same
round, took back cells of earlier batches that had no part in the misses,
since a path end is stale once a cell changes: 24,539 cells stayed swapped
where the corrected script keeps 41,578. And a miss with no swapped cell
on its path came from the side inputs of its cells, whose slower slews the
timer carries to the output:

.. code-block:: text

   before    1.18   25.86   53.21  507.29 v eco_067649/Y (OR5x1_ASAP7_75t_L)
   after     1.18   26.29   53.21  507.29 v eco_067649/Y (OR5x1_ASAP7_75t_L)

The script now traces every miss of a round before it changes a cell, and
looks for the batch's cells on the path, on its nets, on its registers'
clock leaves and in the fan-in of its cells.

R44's list swapped 41,500 cells, and its sign-off (working checkout, no
record) passed 29 checks with setup at SS of +26.2 ps, hold at FF of
+2.2 ps, 45.28 mW and leakage at TT of 0.939 mW. It failed the rebuilt
check (the views were not yet committed), the faults check (its copy of the
project lacked the swap list) and the record. The review of the plan (design
review, section Review of the leakage recovery) then found the guard band
short by endpoint (L1), the port arcs of the scan ports moved by up to
41 ps (L3) and three inverters of the reset synchronizers swapped (L4).

R45: the recorded list and layout
---------------------------------

The swap's sessions now read OpenROAD's extraction with the platform's cut
resistances, the same SPEF as sign-off's, the guard is 12 ps, and the scan
ports' registers and the synchronizers' inner logic stay LVT. The dry run
swapped by batches of falling slack:

.. list-table:: Batches of the dry run at SS (R45)
   :header-rows: 1

   * - Batch from
     - Chosen
     - Kept
     - Swapped in all
     - Worst setup
   * - 500 ps
     - 16,976
     - 16,976
     - 16,976
     - 32.0 ps
   * - 300 ps
     - 5,155
     - 5,155
     - 22,131
     - 32.0 ps
   * - 200 ps
     - 3,996
     - 3,932
     - 26,063
     - 28.3 ps
   * - 150 ps
     - 3,937
     - 3,569
     - 29,632
     - 20.6 ps
   * - 110 ps
     - 5,396
     - 4,636
     - 34,268
     - 12.3 ps
   * - 80 ps
     - 6,169
     - 4,705
     - 38,973
     - 12.1 ps
   * - 60 to 14 ps (seven batches)
     - 15,857
     - 4,442
     - 43,415
     - 12.0 ps

Hold at FF took back 78 cells on the clock leaves and nets of five
endpoints, and the final list of 43,337 cells kept 12.0 ps at SS and 2.5 ps
of hold at FF in the layout tool's timer.

The recorded sign-off of the swapped layout (``--record``, working
checkout) passed:

.. code-block:: text

   PASS  frozen       25 of 25 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       1 of 1 items passed
   figures: ... power_mw=45.271 period_ns=1.111 setup_slack_ns=0.012168 hold_slack_ns=0.002446 ...
   SIGNOFF PASS tsu_lp: 31 passed; not applicable: antenna, levels, record

.. list-table:: Release 1.5 (R45) against release 1.1 (R15, R32)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.5
   * - Leakage at SS, standard cells (no activity)
     - 0.740 mW
     - 0.316 mW
   * - Leakage at SS, SRAM macros
     - 0.902 mW
     - 0.902 mW
   * - Leakage at TT, sign-off, workload
     - 0.987 mW
     - 0.937 mW
   * - Internal power, workload
     - 33.50 mW
     - 33.36 mW
   * - Switching power, workload
     - 3.12 mW
     - 3.08 mW
   * - Clock power, workload
     - 2.34 mW
     - 2.33 mW
   * - Power on the workload
     - 45.50 mW
     - 45.27 mW
   * - Cells by threshold (LVT, RVT, SLVT)
     - 98.6%, 1.4%, 0%
     - 33.5%, 66.5%, 0%
   * - Setup at SS (func, shift)
     - +32.3 ps, +967.4 ps
     - +12.2 ps, +945.6 ps
   * - Hold at FF and at SS
     - +1.5 ps, +10.7 ps
     - +2.4 ps, +15.1 ps
   * - Scoreboard loop at SS
     - +258.1 ps (layout tool's extraction)
     - +165.6 ps (sign-off's parasitics)
   * - Port skew, clock skew
     - 8.8 ps, 21.5 ps
     - 9.1 ps, 21.3 ps
   * - Largest port arc change, swap alone (SS, FF)
     -
     - 2.0 ps (ps_ready setup), 0.9 ps (scan_out)
   * - Largest port arc change against release 1.1's models (SS, FF)
     -
     - 17.3 ps (apb_pwdata setup), 8.4 ps (scan_in setup)

By unit, the standard cells' leakage at SS (``make lp-leakage``):

.. list-table:: Leakage at SS by unit, uW (R45)
   :header-rows: 1

   * - Unit
     - Cells
     - Swapped
     - Release 1.1
     - Release 1.5
   * - warp lane
     - 24,561
     - 16,688
     - 250.8
     - 101.7
   * - plane setup
     - 14,420
     - 9,449
     - 151.4
     - 61.2
   * - clock-tree, hold, repair and port buffers
     - 6,361
     - 1,755
     - 68.9
     - 59.1
   * - vertex buffer
     - 6,346
     - 4,048
     - 60.9
     - 26.2
   * - quadrant sequencer
     - 3,754
     - 3,352
     - 58.0
     - 11.8
   * - configuration
     - 2,999
     - 2,225
     - 46.9
     - 13.5
   * - reuse scoreboard
     - 3,526
     - 2,933
     - 45.1
     - 12.0
   * - plane-set buffer
     - 3,631
     - 2,593
     - 42.4
     - 17.5
   * - the rest
     - 1,009
     - 294
     - 15.4
     - 13.5
   * - all
     - 66,607
     - 43,337
     - 739.8
     - 316.4

What is left: 15,765 LVT cells held by setup leak 153.1 uW (warp lane
75.3 uW, plane setup 45.3 uW, vertex buffer 17.2 uW), the port boundary
49.7 uW and the clock tree 40.4 uW; the swapped registers leak 38.4 uW and
the swapped logic 34.2 uW. The paths that stop the swap are the pipelined
multipliers and the reciprocal of the warp lane and plane setup, whose
worst endpoints now stand at the guard:

.. code-block:: text

   clk 12.0 u_warp_lane.scale_x[6]$_DFF_P_ -> u_warp_lane.u_mul_scale_x.g_stage[0].data[47]$_DFF_P_
   clk 12.0 u_warp_lane.u_recip.u_sub_u.y[4]$_DFF_P_ -> u_warp_lane.u_recip.u_mul_r1.g_stage[0].data[61]$_DFF_P_

Endpoints within 30 ps at SS in the layout tool's timer went from 17 to
329 and within 50 ps from 257 to 814; sign-off's worst is 12.2 ps, on the
reciprocal's subtractor into its first multiplier.

The cut resistances, which the layout tool's extraction leaves out, were
the whole gap between the two timers: with the stage's extraction the
release 1.1 endpoint that the layout tool read at 20.6 ps reads 32.0 ps,
against sign-off's 32.3 ps. The guard check (``make lp-guard``) on the
swapped layout found sign-off at most the figures below under the layout
tool's timer, within the 3 ps that the guard leaves.

.. image:: images/r45_leakage_recovery.png
   :alt: The core with each standard cell coloured by threshold, LVT orange and RVT blue, macros grey

The picture shows the cells that stay LVT: the clock tree's buffers, the
port boundary along the plane-set pins on the east edge and the vertex and
triangle pins at the north end of the west edge, and rings in the warp
lane's and plane setup's multiplier arrays, whose paths set the clock.

Not run: the dry run with other batch steps or guards (the target was met
with the first list that the review accepted), and any timing of a top with
release 1.5's views.

R46 to R48: release 1.5 from a clean checkout
---------------------------------------------

``make signoff`` from a clean checkout of 965d704 (R46) built release 1.5
as R45 had, byte for byte: the swap list, the DEF, the GDS, the abstract
and both timing models. It gave:

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz_spare: 32 passed; not applicable: antenna, levels

and the project's checks passed on release 1.5's layout as on the others:
scan shift through all 16 chains, the four-state check on the netlist, the
scoreboard loop at +165.6 ps, equivalence with release 1.1's synthesis and
with release 1.1's routed netlist, the floorplan and scan check, the Vt
share, the abstract's M7 bands, the swap check and its four bad lists, the
guard check (sign-off at most 0.09 ps under the layout tool's timer for
setup and 1.33 ps for hold) and its bad table, and the GDS layers (29 of
29 unchanged, and the copy with one M3 wire moved refused). The stepping
(release 1.4) read ``SIGNOFF OPEN tsu_1ghz_meco: 30 passed; open: frozen,
goals``, the two items of ``signoff/pending`` that are faults of the
command, as in R41; a run of those two checks alone in the working build
read them the same, so both rows stay. Its bench (16 of 16) and its
netlist simulation (24 of 24) passed with the new error transfers across a
core reset and an APB reset. Releases 1.0 to 1.4 rebuilt byte for byte as
R30, R35 and R40 had built them: 30 of 30 files (netlists, final DEFs, GDS,
abstracts and SS and FF models). ``make signoff`` ends failing on the
stepping's verdict, since only a pass counts.

R47, ``signoff run signoff/tsu_lp.toml --release`` on R46's build, gave
``SIGNOFF PASS tsu_lp: 32 passed``.

R48 read release 1.5's views back as the top reads them, against R46's
sign-off: 53 of 54 checks pass. The miss is release 1.1's, at tri_valid,
whose 55 um input wire keeps the model's FF setup 2.2 ps from the
netlist's against a limit of 2 ps; release 1.1's views missed the same
check and its SS twin (views read back, section Release 1.1 views).
