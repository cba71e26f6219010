R40 to R43: the first metal-only stepping
=========================================

Release 1.4 adds STATUS.ERROR and moves the revision to 0x03 on release
1.3's routed database by connecting spare cells (specification, section The
first metal-only stepping). R40 was made in the working checkout, R41 and
R42 from a clean checkout, and R43 read R41's build. The dry run of the
edit list takes 8 s, and the layout step, from the base's database to the
routed DEF with its timing reports, 7 s.

R40: the stepping's layout and sign-off
---------------------------------------

The edit list's dry run passed before the layout step ran: the six named
nets had their functions, and 12,828 register inputs, clock-gate enables
and outputs of the edited base netlist equalled the patched copy's
synthesis over 4,096 patterns. It moved 28 pins and changed the pins of 22
nets, which set the goals. The layout step routed those 22 nets again with
no router violation, and the comparison with the base found nothing else
changed:

.. code-block:: text

   PASS cells: 151075 components, fill included, in the same places
   PASS supply: 2 special nets unchanged
   PASS clock: 1678 clock nets unchanged
   PASS listed: every net routed again is one of the edit list's 22
   PASS nets: 22 nets routed again (...), limit 26

The first sign-off of the layout (without ``--record``) failed three
checks:

.. code-block:: text

   FAIL  frozen       12 of 13 items passed, 146 s
           fail layer/M1: 20 changes: _000103_ (VIA12 new at 43.173 9.909), _022064_ (VIA12 gone from 55.323 19.899), ...
   FAIL  goals        9 of 10 items passed, 0 s
           fail cells_added: 2 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tsu_1ghz_meco (not signed off): 29 passed; failed: frozen, goals, record

The record fails on every first run. The other two are faults of the
sign-off command, not of the layout:

* ``layer/M1`` lists the stepping's new and removed V1 vias as changes of
  M1. Every connection to a cell pin needs a V1 via, and the via's landing
  lies inside the pin. The merged shapes of every layer that the plan keeps,
  compared in the two GDS files (``make meco-layers``), are the base's
  exactly, M1 among them (715,541 merged shapes), while the same comparison
  of M2 finds 109 shapes changed.
* ``cells_added`` counts 2 where no cell is added. The two cells are the
  spare TIEHIx1 cells that the stepping connects, whose pins were all open in
  the base: with one of them left open in a copy of the stepping's DEF, the
  figure read 1. The same check's placement and base-layer items find every
  cell in its place with its master.

Both stand in ``signoff/pending`` with their reasons starting ``tool:``, and
the GDS layer comparison and ``scripts/stepping_compare.py`` stand in for
them. The review of the plan (design review, section Review of the first
metal-only stepping) was answered before the run that was recorded: the
layout step now gives each touched cell and net its base dont-touch state
back and reports both scan links, and the comparison fails on any changed
clock net and on any net outside the dry run's list. The DEF did not change.

The recorded sign-off (``--record``, figures committed at 2e7f21b) gave ``SIGNOFF OPEN``:
29 checks passed, and only the two pending items were open. The project's
own checks ran after it. The equivalence job first ended undecided, because
the spare flop that holds the flag has no name partner in the synthesis; its
checks now give the flop the register's name in a copy of the netlist (the
edit list pairs them), and the job then proved the routed netlist equal to
the patched synthesis. The other checks passed: the scan shift through all
16 chains with chain 2 at 803 flops, the four-state check reading ID
0x54535503 and STATUS 0 after each reset, the scoreboard loop at
+193.1 ps, the floorplan and scan check with the flop on chain 2, the spare
check and its eleven faults, and the edit list's bad copy refused by the dry
run.

.. image:: images/r40_meco_stepping.png
   :alt: The configuration unit's area with the used spares in dark red and the 22 nets routed again coloured by layer

The picture (``make meco-picture``) shows the used spares of cluster 2_0
and the revision tie in dark red, and the wires of the 22 nets routed
again coloured by layer (M2 light blue, M3 blue, M4 green, M5 orange, M6
purple, M7 grey). The long wires belong to existing nets such as the reset
root, ``write | error`` and the scan_en leaf, which were routed again whole
rather than only in their new branch.

Routed delays against the plan
------------------------------

``make meco-delays`` reports the worst path through each used spare at SS
with the routed parasitics.

.. list-table:: Used spares at SS, planned and routed
   :header-rows: 1

   * - Spare
     - Planned
     - Routed stage delay
     - Worst setup slack through it
     - Worst hold slack at SS
   * - ``spare_2_0_nor2_0`` NOR2x1
     - 30 ps and 5 ps of wire in
     - 33.7 ps (input slew 129 ps on ``~decode``)
     - 620.9 ps
     - 161.8 ps
   * - ``spare_2_0_nand2_0`` NAND2x1
     - 30 ps and 5 ps
     - 25.8 to 28.4 ps
     - 503.2 ps
     - 131.1 ps
   * - ``spare_2_0_oai21_0`` OAI21x1
     - 30 ps and 5 ps
     - 8.5 to 15.6 ps
     - 503.2 ps
     - 71.6 ps (the flag's own loop)
   * - ``spare_2_0_flop_0`` SDFHx1
     - about 80 ps, clock to QN
     - 72.2 to 84.1 ps
     - 772.8 ps
     - 37.95 ps (into ``count_q[28]``)
   * - ``spare_2_0_nor2_1`` NOR2x1
     - 30 ps and 7 ps
     - 16.4 to 18.9 ps
     - 471.7 ps
     - 89.3 ps
   * - ``spare_2_0_mux_0`` AO22x1
     - 40 ps and 6 ps
     - 36.1 to 40.2 ps
     - 163.6 ps (206.0 ps before the stepping)
     - 89.3 ps

Every stage lies within the plan's per-stage figures, and each used spare
stands within 16 um of the cells it connects. The fix cost at full reach (45
ps through a buffer, 60 to 70 ps through an x1 gate at 25 um) was therefore
not reached: the most expensive stage, the AO22x1 with its 13.5 um of wire
out, took 40.2 ps, and the read-data path lost 42.4 ps. At FF, hold of the
two scan links was 14.5 ps into the spare's SI and 16.3 ps out of its QN.

Before and after
----------------

.. list-table:: Release 1.3 (R35) against release 1.4 (R40)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, hold at FF and SS
     - +29.8 ps, +1.4 ps, +10.1 ps
     - +29.8 ps, +1.4 ps, +10.1 ps
   * - Port skew at SS
     - 11.4 ps
     - 11.4 ps
   * - Scoreboard loop at SS
     - +193.1 ps
     - +193.1 ps
   * - IR drop, VDD and VSS
     - 2.57%, 2.49%
     - 2.57%, 2.49%
   * - Power on the workload
     - 49.95 mW
     - 49.95 mW
   * - Wire length
     - 414,236 um
     - 414,330 um
   * - Timed endpoints
     - 51,292
     - 51,296
   * - Placed cells, SLVT share
     - 66,069, 19.81%
     - 66,069, 19.81%
   * - Cells added, removed, resized, moved
     - not a stepping
     - 0, 0, 0, 0 (sign-off counts 2 added, pending)
   * - Nets routed again
     - not a stepping
     - 22 (goal at most 26)
   * - Spares free by kind
     - 1,140 and 8 revision ties
     - 1,133 and 7: one NAND2x1, both NOR2x1, the OAI21x1, the AO22x1, a
       SDFHx1 and the TIEHIx1 of cluster 2_0, and revision bit 0's high tie
   * - Reach of the free spares
     - 23.5 um at most
     - 28.7 um at most (AO22x1 28.7, OAI21x1 28.5, TIEHIx1 28.6, NOR2x1
       28.2; other kinds as before)
   * - Scan chains
     - 15 x 802 to 803 on clk, 129 on pclk
     - the same, chain 2 at 803
   * - ID
     - 0x54535502
     - 0x54535503

.. list-table:: Nets routed again, routed length before and after
   :header-rows: 1

   * - Net
     - Kind
     - Routed length in R40
   * - ``meco_error_n``, ``meco_rdata_1``
     - new: the flag's QN, the read data into ``xfer_rdata[1]``
     - 9.8 um, 13.5 um
   * - six other new nets
     - the gates' outputs, the tie and the revision bit
     - 0.6 to 4.1 um each
   * - ``_032715_`` (reset root), ``_048330_`` (clear root)
     - existing, one load more
     - 59.4 um, 29.2 um
   * - ``_040283_`` (write or error), ``_046400_`` (STATUS select)
     - existing, one load more
     - 76.6 um, 27.1 um
   * - ``_031832_``, ``_040281_``, ``_057696_``
     - existing, one load more (``_057696_`` also loses one)
     - 40.1 um, 15.8 um, 13.7 um
   * - ``_000103_`` (scan link), ``net17`` (scan_en leaf)
     - existing scan nets
     - 7.4 um, 67.7 um
   * - ``_022064_`` and the four spare tie nets of cluster 2_0
     - loads removed
     - rerouted among their remaining pins

The timing models of the stepping differ from release 1.3's by up to 6.4 ps
at SS (3.5 ps at FF) in the arcs of vtx_ready and tri_ready, whose gate
reads the reset root that was routed again, and by less elsewhere.

R41 to R43
----------

R41 is ``make signoff`` from a clean checkout of commit 3a591e4. It took
114.7 minutes, with R43 running beside it. Releases 1.0 to 1.3 rebuilt byte
for byte as runs R30 and R35 had built them (netlists, final DEFs, GDS, LEF
and Liberty, 24 of 24 files), and the stepping as R40 (6 of 6). The four
earlier levels gave ``SIGNOFF PASS``, and the stepping:

.. code-block:: text

   OPEN  frozen       12 of 13 items passed, 170 s
   OPEN  goals        9 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN tsu_1ghz_meco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels

The project's checks then passed on the stepping as in R40, and ``make
signoff`` ended failing on the stepping's verdict, since only a pass
counts. R42 ran sign-off's release bars on R41's build. A release run takes
no pending item, so it failed on the same two, with every other check
passing:

.. code-block:: text

   FAIL  frozen       12 of 13 items passed, 198 s
   FAIL  goals        9 of 10 items passed, 0 s
   SIGNOFF FAIL tsu_1ghz_meco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, levels

R43
read the views of releases 1.3 and 1.4 back after the views script took the
stated means from sign-off's timer: 54 of 54 checks passed for each,
where release 1.3's views had given 52 of 54 in R38. The stated clk mean at
SS is 264.5 ps for release 1.3 (measured 264.50 ps) and 264.5 ps for release
1.4 (measured 264.51 ps).

Not run
-------

No functional stepping was made at a spare 25 um away, so the fix cost at
full reach is still the plan's figure. The bench does not send an error
transfer across a core or APB reset (interface specification, section
Requests that meet). The flag's flop on chain 2 is shifted by the scan
shift simulation but, as for every flop, no capture pattern or ATPG was
run.
