=================
TSU release 1.0
=================

Release 1.0 hands the TSU to chip integration as a flat ASAP7 hard macro at
900 MHz with seven SRAM macros. The layout holds 66,538 placed cells and
passes sign-off at SS and FF in both modes. The release commit and the
sign-off run that gave its figures are named in the README, and the runs
table lists every run.

Delivered
=========

.. list-table:: Views
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Made by
     - Corner and mode
   * - GDS (``tsu.gds``)
     - ``make final``: the routed layout after its ECO stage, streamed with
       the cells' layouts
     - none
   * - LEF abstract (``tsu.lef``)
     - ``make views``: M1 to M6 closed over the die, M7 closed outside the 40
       bands kept for the top, supply pins on M9
     - none
   * - Liberty (``tsu_func_ss.lib``, ``tsu_func_ff.lib``)
     - ``make views``, one session a corner, from the extracted layout and the
       functional constraints without their port drivers
     - SS and FF, functional mode
   * - Netlist (``tsu.v``)
     - ``make views``, written from the routed layout
     - none
   * - SPEF (``tsu.spef``)
     - ``make views``, the layout tool's extraction with the platform's rules
     - one set of rules serves both corners
   * - SDC (``tsu_func_ss.sdc``, ``tsu_func_ff.sdc``, ``tsu_shift_ss.sdc``,
       ``tsu_shift_ff.sdc``)
     - ``make views``: the project's constraints of each mode with the port
       budgets stated against the clock pin, standing alone
     - one file for each mode and corner

``make views`` writes every view into ``build/views/``. The LEF abstract and
the two Liberty models are also committed in ``views/``, each with a first
line that marks it as generated and names its make target, and sign-off
compares them with the ones just built. No GDS, SPEF, netlist or database is
committed. How the top uses each view is given in the TSU integration notes.

Known limitations
=================

* The SRAM macros have a typical view only. Their timing carries a 10%
  derate at SS and FF, and their power is the figure of the specification.
  Every slack through a macro, the macro power and the IR drop are therefore
  estimates.
* The placed count, 66,538, lies within the specification's derived size of
  about 67,000 but far above the 50,000 of the original plan. It stays in
  ``signoff/pending`` with its cause: synthesis alone gives 60,171 cells at
  SETUP_CYCLES = 6, the nearest value of the range.
* Hold at FF is met by 1.5 ps, with the 10 ps hold uncertainty of the
  specification on top.
* The sign-off command's own proof of the netlist against the RTL rests on
  random cycles for 722 of its 38,082 compare points. The project's
  equivalence job proves the synthesized netlist equal to the RTL, but a
  netlist with one AND gate of the plane-set buffer's write control turned
  into an OR gate ended with no answer after 40 minutes: the job refuses
  that netlist without showing the difference.
* Three mutants survive the testbench, each with its reason in the
  testbench notes.
* The timing models cover the functional mode only, and cannot hold the
  bound on rst_n and presetn, which ignores clock latency.

Not run
=======

* No top was placed or routed against the abstract, and the GDS was not
  merged into a top.
* ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The kit's DRC deck runs on a sample of the die's windows in each sign-off
  run, not on all of them.
* No capture mode (scan_mode 1, scan_en 0) is constrained or timed.
* No ATPG or fault coverage figure was made for the scan chains; the shift
  simulation checks every chain end to end.
