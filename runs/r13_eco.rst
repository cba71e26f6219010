R13 to R18: release 1.1 as an ECO on release 1.0
=================================================

Release 1.1 makes the event counters saturate and moves ID to 0x54535502
(specification, section Revisions). It is made as a functional ECO on the
routed database of release 1.0, the layout of R10 to R12, so that the pins,
the outline and the abstract that the top holds stay as they are. The
patches in ``eco/`` are applied to a copy of the sources, the copy is
synthesized with release 1.0's script, and ``flow/eco_patch.tcl`` takes the
changed registers' cones into the database. All three runs were made in the
working checkout on the build of R10, whose ``build/flow/final.def`` is
R12's.

The patch's size
----------------

The dry run of the edit list (``make eco-edits``) reads the two synthesized
netlists and the start layout's netlist before any layout step. The patch
names its registers in ``eco/registers.txt``: the 256 counter bits and bits
0 and 1 of the response register.

.. code-block:: text

   changed_endpoints 258
   cells_added 938
   nets_added 939
   leaf_nets 336
   cells_removed_estimate 904
   nets_losing_loads 391
   nets_touched_estimate 1361

The goals of ``signoff/tsu_eco.toml`` were set from these lines: at most
1,030 cells added (938 and 10% for buffers), exactly the 904 swept gates
removed, no start cell resized or moved, and at most 2,500 nets rerouted
(939 new, 904 gone and 422 that gain or lose loads, 2,265 in all, and 10%
for the neighbours that the router moves).

Synthesis maps the whole design afresh after the change: the fan-in cones
of 6,486 of the 26,593 endpoints (register, clock-gate and macro inputs and
output ports) differ in structure between the two netlists, and 140
registers outside the counters come out at another drive strength. The cones are therefore chosen by the patch's own list, not
by comparing the netlists, and the equivalence proofs show that no other
register changed.

Development runs of the stage
-----------------------------

Three faults of the ECO stage were found on its first layout runs, before
R13, and fixed there:

- Repair on the whole design. With ``repair_timing`` free to work anywhere,
  its first round resized 1,190 cells and added 289 buffers across the warp
  lane and plane setup, because the new cones come from synthesis without
  the fan-out buffers and sizes that release 1.0's flow gave its logic
  (setup -275 ps at the counters after routing). Every start cell and every
  net that the patch leaves alone is now held with dont_touch while
  ``repair_design``, ``repair_timing`` and hold repair work on the new cones.
- A start cell nudged. ``repair_design`` moved one start cell
  (``_079464_``) by one site to seat a buffer. The stage now puts every
  start cell back to its start place before the new cells are legalized.
- Shared gates copied. The first cones reached through the named reset
  bypass gates of the core reset synchronizer to the ``rst_n`` and
  ``scan_mode`` ports. Named cells that the start layout holds are now
  leaves, like registers and ports.

R13: ports without buffers
--------------------------

R13 (commit 1f849ce) ran the ECO layout and the whole ECO sign-off in 18.9
minutes and failed three checks.

.. code-block:: text

   ERROR rebuilt      error run: rebuilt.committed: there is no file views/1.1/tsu.lef
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: tri_valid, vtx_valid
   PASS  frozen       7 of 7 items passed
   ERROR record       error run: runs/signoff.csv has no row for tsu_eco
   SIGNOFF FAIL tsu_eco (not signed off): 29 passed; failed: electrical, rebuilt, record

The cone of the response register's bit 0 (the STATUS busy bit) reads
``tri_valid`` and ``vtx_valid``. The stage joined a port leaf behind the
port's buffer only when that buffer's name began with ``input``, but hold
repair of release 1.0 had replaced both buffers with ``rebuffer909`` and
``rebuffer910``, so the new gate was tied to the port nets. The stage now
takes the single buffer behind a port, whatever its name. The second repair
round was also given a margin: in the flow's two-corner session the worst
new path, a counter's carry to bit 31, read +7.3 ps where release 1.0's own
worst path reads +24.9, so the second round now repairs new paths below
20 ps, to +20.6 ps.

R14 and R15
-----------

R14 (commit 49f66ea) ran the ECO sign-off again on the new layout, with the
views of release 1.1 committed, in 18.5 minutes. Every check passed but the
record, which had no figures of the configuration yet. Its figures were
read, and R15 (commit 497c73b, the same layout byte for byte) ran with
``--record``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 904 changes
   PASS  goals        10 of 10 items passed
   PASS  faults       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   figures: cells_added=973 cells_removed=904 cells_resized=0 cells_moved=0 nets_rerouted=2443

The ECO stage (``make eco-layout``) takes 1.6 minutes on eight threads, of
which the two detailed routes of the changed nets take 15 and 28 seconds.

.. list-table:: Release 1.0 (R12) against release 1.1 (R14)
   :header-rows: 1

   * - Figure
     - R12
     - R14
   * - Cells added, removed, resized, moved
     -
     - 973, 904, 0, 0
   * - Nets rerouted
     -
     - 2,443 (974 new, 904 gone, 565 changed)
   * - Placed cells, synthesized cells
     - 66,538, 60,171
     - 66,607, 60,384
   * - Cell area, utilization
     - 10,183 um², 55.4%
     - 10,200 um², 55.5%
   * - Setup slack, func, SS and FF
     - +32.3 ps, +261.2 ps
     - +32.3 ps, +261.0 ps
   * - Setup slack, shift, SS and FF
     - +967.3 ps, +1,039.6 ps
     - +967.4 ps, +1,039.6 ps
   * - Hold slack, both modes, SS and FF
     - +10.7 ps, +1.5 ps
     - +10.7 ps, +1.5 ps
   * - Power on the workload, leakage
     - 45.49 mW, 0.987 mW
     - 45.50 mW, 0.987 mW
   * - Static IR drop, VDD and VSS
     - 2.34%, 2.27%
     - 2.34%, 2.27%
   * - Wire length, vias
     - 411,095 um, 666,344
     - 419,453 um, 677,470
   * - Router violations, deck violations
     - 0, 0
     - 0, 0
   * - Scoreboard loop slack at SS
     - +258.1 ps
     - +258.1 ps
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The worst setup and hold paths at every corner are release 1.0's, with the
same slack; the new cones' paths have more. The wire grew by 8.4 mm (2%),
more than the 973 cells alone explain: the configuration unit's rows are
full, so the legalizer put 109 new cells up to 6.7 um from their place, and
the counters' outputs now reach both the old read multiplexer and the new
cones.

The project's checks passed on the ECO layout: scan shift through all 16
chains (802 to 803 flops, 129 on pclk) and its broken-chain input, the
four-state reset check on the netlist (53 of 53), the scoreboard loop at
+258.1 ps, the equivalence job from the patched RTL to the ECO's synthesis
and from there to the routed netlist, the floorplan and scan check (25 of
25), the SLVT share (0%) and the 40 open M7 bands of the abstract.

R16: views of an earlier layout
-------------------------------

R16 ran ``make signoff`` from a clean checkout of commit a8d45bb. Release
1.0 signed off as before (SIGNOFF PASS, 31 checks passed), and the ECO
rebuilt R14's layout byte for byte (``final.def`` equal). The ECO's sign-off
then failed its first check, and the run was stopped there.

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed
           fail views/1.1/tsu_func_ff.lib: 68 entries differ from build/eco/views/tsu_func_ff.lib
           fail views/1.1/tsu_func_ss.lib: 88 entries differ from build/eco/views/tsu_func_ss.lib

``make eco-views`` runs the views rule in a sub-make that holds the ECO
layout as old, so once ``build/eco/views`` existed it never wrote them
again. The committed timing models, and the views that R14's and R15's
``rebuilt`` check and the first read-back compared, were those of the ECO
layout before R13's fixes. The abstract, the one view that does not follow
the wires, was equal. The rule now takes the old views away before the
sub-make, and the views written from R15's layout equal R16's byte for byte.
The project's checks that read the views (the scoreboard loop on the views'
SPEF and the abstract's M7 bands) were run again on them and passed, and
the read-back was done again (record Hand-off views read back).

R17 and R18: release 1.1
------------------------

R17 ran ``make signoff`` from a clean checkout of the release commit
3c76f13 in 43.0 minutes: release 1.0's flow and sign-off, then the ECO, its
views, its sign-off and the project's checks on its layout. Release 1.0
gave SIGNOFF PASS with 31 checks passed, its record check against R11's
figures among them, and release 1.1 SIGNOFF PASS with 32 checks passed,
its record check against R15's figures among them. The ECO layout's
``final.def`` and ``final.gds`` equal R15's byte for byte.

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels

The project's checks passed on both layouts, among them, on release 1.1's,
scan shift through all 16 chains and the refusal of a broken one, the
four-state reset check of the netlist (which reads ID 0x54535502 after
both resets), the scoreboard loop at +258.1 ps and both equivalence proofs.

R18 ran ``signoff run signoff/tsu_eco.toml --release -j 8`` once, on R17's
build in the same checkout, in 17.1 minutes. It ran every check with the
release bars and gave SIGNOFF PASS with 32 checks passed and antenna and
levels not applicable; the report marks the run as a release and lists no
check as not run, so no bar stands open.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels

What the router moved
---------------------

Of the 2,443 rerouted nets, 143 had no pin changed: the detailed router
moved their wires to make room, 17 of them clock nets of the counters'
gated clocks. The clock tree's cells, places and sinks are unchanged
([frozen] clock_tree), and the clock checks pass, but those wires are not
release 1.0's. The router offers no way to hold them; the remaining way,
routing the changed nets in a session where every other net is special
wiring and splicing the result back, was not tried.

Not checked
-----------

- The ECO's saturation is shown by the configuration unit's bench, with the
  counters deposited near the top in the RTL, and by the proof on the unit.
  No run of the top bench or of a netlist reaches a counter's top value.
- The kit has no antenna rules, so the stage's antenna check has nothing to
  repair.
