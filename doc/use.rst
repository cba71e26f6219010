========================
Building and signing off
========================

Every release of the TSU is built by make from this checkout, from the RTL
to GDS and the hand-off views, and judged by the machine's ``signoff``
command, which is the project's sign-off. Each release is a level with its
own sources, build folder, sign-off configuration and views. ``make
signoff`` rebuilds every level from a clean checkout, signs it off and runs
the project's own checks on its layout, and ``make ci`` is the test command
of continuous integration.

Requirements
============

* The synthesis, layout, simulation and equivalence tools of the machine.
  Their versions, and which tool runs each step, are given in Tools
  (``tools/README.rst``). Every command, option and message of theirs stays
  in ``tools/``, and the rest of the project calls them through the
  variables of ``tools/tools.mk``.
* The ORFS ASAP7 platform in ``$FLOW_HOME``.
* The installed ``signoff`` command.
* Python 3, and the rumur package for the Murphi models.

Build results go to ``build/``, which may be a link to a folder elsewhere.
Every layout step takes ``THREADS`` threads (8 by default).

Levels
======

Release 1.0 is built from ``rtl/``, which stays release 1.0's. Every other
level is built from a copy of the sources in its own build folder with the
patches of ``eco/`` applied, or on the routed database of the level that it
changes. Make stops when a patch does not apply exactly. Release 1.7 has no
level of its own, because it adds the capture mode to the sign-off of every
level.

.. list-table:: Levels
   :header-rows: 1
   :widths: 8 14 44 16 18

   * - Release
     - Level
     - Made from
     - Build folder
     - Committed views
   * - 1.0
     - tsu
     - ``rtl/``
     - ``build/``
     - ``views/``
   * - 1.1
     - tsu_eco
     - ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, as an
       ECO on release 1.0's routed database (``flow/eco_patch.tcl``)
     - ``build/eco/``
     - ``views/1.1/``
   * - 1.2
     - tsu_1ghz
     - release 1.1's sources, synthesized at 1,000 ps and laid out with
       ``flow/grade_1ghz.tcl``
     - ``build/1ghz/``
     - ``views/1.2/``
   * - 1.3
     - tsu_1ghz_spare
     - release 1.1's sources with ``eco/revision.patch``, laid out with
       ``flow/spare_1ghz.tcl``
     - ``build/spare/``
     - ``views/1.3/``
   * - 1.4
     - tsu_1ghz_meco
     - release 1.3's sources with ``eco/meco*.patch``, as an edit list
       (``flow/meco_edits.tcl``) on release 1.3's routed database
       (``flow/meco.tcl``)
     - ``build/meco/``
     - ``views/1.4/``
   * - 1.5
     - tsu_lp
     - release 1.1's routed database, swapped to RVT by ``flow/vt_swap.tcl``
     - ``build/lp/``
     - ``views/1.5/``
   * - 1.6
     - tsu_compact
     - release 1.1's sources with the revision patch, laid out with
       ``flow/compact.tcl`` and then swapped as release 1.5
     - ``build/compact/``
     - ``views/1.6/``, with the pin table
   * - 1.8
     - tsu_deep
     - release 1.1's sources with the revision patch, ``eco/deep.patch`` and
       ``eco/deep_bench.patch``, laid out with ``flow/deep.tcl`` and then
       swapped as release 1.5
     - ``build/deep/``
     - ``views/1.8/``, with the constraints and the pin table

The sign-off configuration of a level is ``signoff/<level>.toml``. It
includes the specification's locked limits of the level
(``signoff/*.limits.toml``) unchanged.

Sign-off
========

``make signoff`` first makes the patched sources that the levels share and
then builds the levels in two streams side by side, each in the order in
which a level builds on the one before. The first stream builds releases
1.0, 1.1, 1.5 and 1.6, and the second releases 1.2, 1.3, 1.4 and 1.8.
Release 1.8's sign-off compares its ports and pin order with release 1.1's
layout, so the second stream waits until the first has signed off release
1.1. Each sign-off run takes ``STREAM_SIGNOFF_THREADS`` threads (6 by
default), so that the two streams fill the machine without crowding it. The
logs are written to ``build/signoff/streams/``, and at the end every level's
verdict is printed. ``make signoff`` ends with a failure unless every level
gives ``SIGNOFF PASS``.

For every level, ``make signoff`` builds the layout to GDS and the hand-off
views, runs the sign-off command with the level's configuration, and runs
the project's own checks on the layout:

* scan shift through every chain, and a broken chain
* the capture simulation and its planted faults
* the scan-enable bound and its two bad runs
* the four-state reset check on the netlist
* the scoreboard loop slack on the extracted layout
* equivalence of the RTL, the synthesized and the routed netlists
* the floorplan and scan check, the SLVT share and the open M7 bands of the
  LEF abstract

Some levels add checks of their own.

.. list-table:: Checks that a level adds
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Checks
   * - 1.0
     - the four-state reset check on the RTL and its bad input
   * - 1.3
     - the spare check and its planted faults
   * - 1.4
     - the edit list's dry run and its bad copy, the spare check of the
       stepping, the comparison with the base and the kept layers of the GDS
   * - 1.5
     - the swap list's dry run, the swap check and its faults, the routed
       netlist proved equal to release 1.1's, the guard check against
       sign-off's slack and the GDS layers against release 1.1's
   * - 1.6
     - the spare check, the swap check, the port wire check with its fault and
       the guard check
   * - 1.8
     - those of release 1.6, with the floorplan check of the pair of
       plane-set macros and its two bad copies, the stall run on release
       1.1's copy as the figure before, and the proof of the place count
       with its bad run

The sign-off command can also be run by hand on a level that has been
built, for example ``signoff run signoff/tsu_compact.toml --release``.

.. list-table:: Options of the sign-off command
   :header-rows: 1
   :widths: 28 72

   * - Option
     - Effect
   * - ``--release``
     - judges with the release bars, which take no pending item
   * - ``--record``
     - writes the run's figures into ``runs/signoff.csv``. Through make it is
       passed in ``SIGNOFF_FLAGS`` for release 1.0 and in the level's own
       variable (``ECO_SIGNOFF_FLAGS``, ``DEEP_SIGNOFF_FLAGS`` and so on) for
       the others.
   * - ``--only lock,design,bench``
     - runs the named check groups alone
   * - ``--early <DEF>``
     - runs the early checks on a placed DEF
   * - ``-j <N>``, ``--out <folder>``
     - the threads, and the folder of the report

A level is signed off only when the command prints ``SIGNOFF PASS``.
``SIGNOFF OPEN`` means that all that failed is listed in
``signoff/pending``, and ``SIGNOFF PARTIAL`` that ``--only`` or ``--early``
left checks out. Neither is a sign-off. A pending item whose reason begins
with ``tool:`` is a fault of the command, and its reason names the
project's check that stands in for it.

Continuous integration
======================

``make ci`` first makes the patched sources and then runs four streams
side by side, with a log of each in ``build/ci/``. ``.ci/run`` runs it on a
clean clone. Every level that ``make signoff`` builds has sign-off's early
check here, in the functional, shift and capture modes at every corner: on
its placed DEF for the levels that CI places (releases 1.0, 1.2, 1.3, 1.6
and 1.8), and on its synthesized netlist for the others (releases 1.1 and
1.5 on release 1.1's synthesis, release 1.4 on the stepping's). A netlist
has no taps, so those three early checks leave out the tap rule. On a
clean clone of 83e48d2 with an empty HOME, CI passed in 13 min 46 s, its
streams taking 730 to 814 s. With a copy of the functional constraints of
both clock grades that leaves ret_ready without an input delay, each of
the three early checks on a synthesized netlist failed (constrained, 25 of
26 items), and make with it.

.. list-table:: Streams of make ci
   :header-rows: 1
   :widths: 12 88

   * - Stream
     - Checks
   * - first
     - The bench cases against their generator, sign-off's function checks
       (lock, design, bench, coverage, mutants), synthesis through placement
       with its stage checks, the scoreboard loop slack, the floorplan and
       scan check and its bad inputs, equivalence of the synthesized netlist
       with the RTL and of the placed netlist with the synthesized one, the
       RTL job's bad input, sign-off's early checks on the placed DEF, and
       the four-state reset check with its bad input.
   * - second
     - Release 1.1's configuration-unit bench, the saturation proof and its
       bad input, and the sign-off bench on the patched copy. Release 1.5's
       lock and design checks. Release 1.8's lock,
       design and bench checks, all thirteen of its bench runs, the deep run
       failing on release 1.1's copy, the stall run on that copy, the proof of
       its place count and its bad run, and its floorplan, scan, spare and
       early checks on the placed design with the floorplan check's two bad
       copies.
   * - third
     - The spare-cell base's lock, design and bench checks, its early checks
       and the spare check with its faults on the placed DEF. The stepping's
       lock, design and bench checks on the patched copy. Release 1.6's lock
       and design checks, and its floorplan, spare and early checks on the
       placed design.
   * - fourth
     - The early checks of releases 1.1 and 1.5 on release 1.1's synthesized
       netlist and of release 1.4 on the stepping's. The grade's lock,
       design and bench checks at 1,000 ps and its early checks on the
       placed DEF.

Building one level
==================

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make place``
     - synthesis, floorplan and placement into ``build/flow/``
   * - ``make final views``
     - the routed layout after its ECO stage, its GDS, and the hand-off views
       in ``build/views/``
   * - ``make release-views``
     - copies the LEF abstract and the two Liberty models into ``views/`` and
       reads the copies back
   * - ``make release10-signoff``
     - release 1.0's sign-off and the project's checks on its layout
   * - ``make count``
     - the cells of each unit
   * - ``make hold-table``
     - the hold cells of the final layout by unit and path class
   * - ``make floorplan-picture``
     - the floorplan picture of the final layout
       (``build/flow/floorplan.png``), macros named and cells coloured by unit

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make eco-source``
     - the sources of release 1.1 in ``build/eco/src``
   * - ``make eco-final eco-views``
     - the ECO on release 1.0's routed database, its GDS, and the views in
       ``build/eco/views/``. ``make eco-release-views`` copies the abstract
       and the models into ``views/1.1/``
   * - ``make eco-unit eco-formal eco-bench``
     - the configuration-unit bench, the proof of the counters' saturation,
       and the sign-off bench on the patched copy
   * - ``make eco-signoff``
     - the sign-off of release 1.1 and the project's checks on its layout

Release 1.2, the 1 GHz grade
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make grade-final grade-views``
     - release 1.1's sources synthesized at 1,000 ps and laid out by release
       1.0's scripts with the grade's settings, its GDS and its views in
       ``build/1ghz/views/``. ``make grade-release-views`` copies the
       abstract and the models into ``views/1.2/``
   * - ``make grade-signoff``
     - the grade's sign-off and the project's checks on its layout
   * - ``make grade-reading``
     - release 1.1's routed layout timed with the grade's constraints, one
       corner a session, by path class
   * - ``make grade-clock-reading``
     - the clock arrival at the port registers of the grade and of release 1.1
       at SS with each register's clock path, and the leakage of both at SS
       and FF by threshold voltage and for the SRAM macros

Release 1.3, the spare-cell base
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make spare-final spare-views``
     - release 1.1's sources with the revision patch, synthesized at 1,000 ps
       and laid out with the spare clusters, the revision ties and the level's
       clock step, its GDS and its views in ``build/spare/views/``. ``make
       spare-release-views`` copies the abstract and the models into
       ``views/1.3/``
   * - ``make spare-check spare-check-bad``
     - the spares and revision ties of the final DEF against the plan (counts
       and reach by kind, ties, connections, fixed places, revision), and the
       same check failing on eight copies with one fault each
   * - ``make spare-signoff``
     - the base's sign-off and the project's checks on its layout
   * - ``make spare-clock-reading``
     - the clock arrival at the port registers at SS, the leakage at SS and
       FF, and how far the SRAM clocks run ahead of the registers in the base
       and in the grade at both corners
   * - ``make spare-stepping-rehearsal``
     - a metal-only stepping of revision bit 0 on the routed base, held to the
       base's cells, fill and supply wiring, with the four-state check reading
       ID 0x54535503 on its netlist (outside CI)
   * - ``make spare-floorplan-picture``
     - the floorplan picture of the final layout with the spares drawn
       enlarged

Release 1.4, the first metal-only stepping
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make meco-edits meco-edits-bad``
     - the dry run of the edit list on release 1.3's routed netlist (spare pins
       on ties, the named nets' functions, every register input against the
       patched synthesis, the nets whose pins change), and the dry run
       refusing a bad copy of the list
   * - ``make meco-final meco-views``
     - the edit list on release 1.3's routed database, its GDS and its views
       in ``build/meco/views/``. ``make meco-release-views`` copies the
       models into ``views/1.4/``
   * - ``make meco-compare meco-check meco-check-bad meco-layers``
     - the stepping against the base (cells, fill, supply, clock nets, the
       nets routed again), the spare check on the stepping and its eleven
       faults, and the kept layers of the GDS compared shape by shape
   * - ``make meco-signoff``
     - the stepping's sign-off and the project's checks on its layout
   * - ``make meco-delays meco-picture``
     - the worst path through each used spare at SS, and the picture of the
       used spares and the nets routed again

Release 1.5, leakage recovery
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make lp-list lp-list-bad``
     - the dry run of the threshold swap on release 1.1's routed database (the
       list, its timing at SS and FF in both modes, its leakage at SS and TT)
       with the swap check, and the check refusing lists with a clock buffer,
       a synchronizer cell or a port register added
   * - ``make lp-final lp-views``
     - the swap, its timing, its GDS and its views in ``build/lp/views/``.
       ``make lp-release-views`` compares the abstract with release 1.1's and
       copies the abstract and the models into ``views/1.5/``
   * - ``make lp-signoff``
     - the sign-off of release 1.5 and the project's checks on its layout
   * - ``make lp-leakage lp-arcs lp-picture``
     - the leakage of releases 1.1 and 1.5 at SS by threshold, unit and class,
       the port arcs of the models against release 1.1's, and the picture of
       the cells by threshold

Release 1.6, compact derivative
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make compact-final compact-views``
     - synthesis of release 1.1's sources with the revision patch, the layout
       into ``build/compact/base/``, the swap's dry run and the swap into
       ``build/compact/flow/``, its GDS and its views. ``make
       compact-release-views compact-pin-table`` copies the abstract and the
       models into ``views/1.6/`` and writes the pin position table there
   * - ``make compact-signoff``
     - the sign-off of release 1.6 and the project's checks on its layout
   * - ``make compact-reading compact-pictures compact-views-readback``
     - the clock at the port registers and the leakage at SS of releases 1.6
       and 1.1, the floorplan, congestion and routed pictures, and the views
       read back against the level's sign-off

Release 1.8, deep-buffer derivative
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make deep-final deep-views``
     - synthesis of the patched copy with the 256-entry plane-set macro, the
       layout into ``build/deep/base/``, the swap's dry run and the swap into
       ``build/deep/flow/``, its GDS and its views. ``make
       deep-release-views deep-pin-table`` copies the abstract, the models and
       the constraints of every mode and corner into ``views/1.8/`` and writes
       the pin position table against release 1.6's there
   * - ``make deep-count-equiv deep-count-equiv-bad``
     - the plane-set buffer proved equal, register by register, to release
       1.1's buffer built at 256 entries, and the proof failing with the bound
       after a pop set to 257
   * - ``make deep-bench deep-bench-bad deep-stall-before``
     - all thirteen bench runs on the patched copy (sign-off's list holds
       twelve), the deep run failing on release 1.1's 64-entry copy, and the
       stall run on that copy as the figure before the change
   * - ``make deep-check-placed deep-check-floorplan-bad``
     - the floorplan, scan and spare checks on the placed design, and the
       floorplan check failing on a copy with PSB0 turned and one with PSB0
       moved
   * - ``make deep-signoff``
     - the sign-off of release 1.8 and the project's checks on its layout
   * - ``make deep-reading deep-arcs``
     - the clock at the port registers at both corners and the leakage at SS
       of releases 1.8 and 1.6, and the port arcs of the models against
       release 1.6's
   * - ``make deep-pictures deep-views-readback``
     - the floorplan, congestion and routed pictures, and the views read back
       against the level's sign-off

Scan test
=========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``make scan-capture scan-capture-bad``
     - the capture simulation of the routed netlist (20 clk and 20 pclk
       patterns, every scan flop against the RTL's next state, the mask list
       of flops behind a macro output), and its planted faults. ``make
       scan-capture-levels`` runs it on the levels of releases 1.0 to 1.6.
   * - ``make scan-enable-bound scan-enable-bound-bad``
     - scan_en's tree on the final layout timed from a change 3 ns into the
       cycle before the pulse, at SS and FF, and its two bad runs

Views
=====

``make views`` and each level's ``*-views`` target write the GDS, the LEF
abstract, the netlist, the SPEF, the Liberty models of the functional mode
at SS and FF (``tsu_func_ss.lib``, ``tsu_func_ff.lib``) and stand-alone SDC
of the three modes at each corner (``tsu_func_ss.sdc``,
``tsu_shift_ss.sdc``, ``tsu_capture_ss.sdc`` and so on). The abstract and
the timing models are committed, each with a first line that marks it as
generated and names its make target, and sign-off compares them with the
ones just built. ``make views-readback`` reads the views back in fresh
sessions as the top reads them and compares them with the figures of a
sign-off run (outside CI). How the top uses each view is given in TSU
integration, section Views.

Other commands
==============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Does
   * - ``tb/run.sh``
     - the twelve runs of the top-level testbench
   * - ``make model``
     - the Murphi models (outside CI)
   * - ``make cell-sample``
     - a routed sample of the kit's hold cells beside a control of plain
       buffers, judged by the router and the kit's DRC deck (outside CI)

Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - release 1.0's SystemVerilog, one module per file, listed in order in
       ``rtl/files.f``
   * - ``eco/``
     - the patches of the RTL, the reference model, the testbench and the
       four-state check that make the sources of the later releases, release
       1.1's design description and changed registers, and the proofs
   * - ``tb/``
     - the top-level testbench, the macro models and the unit benches
   * - ``model/``
     - the bit-exact Python reference model, the case generator and the Murphi
       models
   * - ``tests/cases/``
     - the generated bench cases and the floorplan check's bad inputs
   * - ``constraints/``
     - SDC of the functional, scan-shift and scan-capture modes
   * - ``flow/``
     - the layout scripts and each level's settings
   * - ``scripts/``
     - the project's own checks and each level's make targets
   * - ``signoff/``
     - each level's sign-off configuration, the specification's locked limits
       and the pending items
   * - ``doc/``
     - the specification, the interface, the integration notes, the design
       review, the release notes and this page
   * - ``views/``
     - the committed abstracts and timing models of every release
   * - ``runs/``
     - the table of runs, a record of each run that decided something, and
       the recorded sign-off figures
   * - ``tools/``
     - every file that names the synthesis, layout, simulation and
       equivalence tools, with their versions
