Hand-off views read back
========================

The views are of the routed layout of run R08 (commit 1daaa86). It was
rebuilt from a copy of R08's build with ``make final`` at commit abed14b,
whose flow files equal 1daaa86's, and the rebuilt ``final.def`` and
synthesized netlist are byte-equal to R08's. The views were written by
``make views`` and read back by ``make views-readback`` at commit 0d3a3a2.
The sign-off figures come from ``signoff run signoff/tsu.toml --only slack
--out build/signoff/slack -j 4`` on the same layout (36 of 36 items passed),
since no whole sign-off run was made on this build.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsu.lef``
     - abstract: 693 signal pins and the supply pins, M1 to M6 closed over
       the die, M7 closed between the 40 bands of the top
   * - ``tsu_func_ss.lib``, ``tsu_func_ff.lib``
     - timing models of the functional mode, libraries ``tsu_func_ss`` and
       ``tsu_func_ff``, written from the functional SDC without its drivers
   * - ``tsu_func_ss.sdc``, ``tsu_func_ff.sdc``, ``tsu_shift_ss.sdc``,
       ``tsu_shift_ff.sdc``
     - stand-alone constraints of each mode for one corner
   * - ``tsu.v``, ``tsu.spef``
     - netlist and its parasitics; ASAP7 has one set of extraction rules, so
       one SPEF serves both corners
   * - ``tsu.gds``
     - the routed block

Changes
-------

The project's SDC takes its port budgets from at_mean_arrival, a procedure
of the sign-off command, which names a reference register near the mean
clock arrival. The timing model has no such register, so the hand-off SDC
states the mean as a number and moves each budget by it: inputs arrive the
budget plus the mean after the edge at the clk pin, and outputs are due the
budget minus the mean before it. The mean differs by corner (clk 261.7 ps at
SS and 160.5 ps at FF, pclk 145.5 ps and 82.2 ps), so each mode has one file
per corner. The file sets propagated clocks: with ideal clocks the timer
reads the model's clock-tree tables as an offset, and the SS model read
-188.2 ps of input setup and -176.2 ps of output hold, against +60.6 ps and
+72.6 ps. The drivers and loads of the interface stay in the file.

Until now the timing models were written right after the extraction, which
the layout tool passes to its timer only through a SPEF, so they held no
wire delay. Each session now reads the SPEF back before it times. R08's SS
model, read back under the new SDC, differed from the netlist with its SPEF
by up to 282.5 ps of setup and 252.4 ps of hold slack (``ps_data[254]``);
the new models differ by at most 1.5 ps.

R08's abstract obstructed M1 to M7 only under the block's own shapes (about
83% of M3, 79% of M4, 63% of M5, 50% of M6 and 18% of M7), so a top router
could have run through the gaps. The abstract now has one obstruction over
the die on each of M1 to M6 and 41 on M7, between the bands. M8 and M9 keep
the obstructions of the block's straps.

Read-back
---------

Every view was read once in a session of its own. The abstract was read with
the kit's technology LEF: all 693 pins lie on the edges that the
specification gives (west 188 on M4, east 386 on M6, south 119 on M5), M1 to
M6 are covered over the die, no M7 obstruction enters a band, and M7 is
covered between them, with 33.35% of the width open. The GDS has the one
top cell ``tsu``, the abstract's outline, and a label on the right layer for
every pin. Yosys and OpenSTA read both models with their generated first
line. Each model has the abstract's pins, setup and hold at its own clock on
every data input, and a clock-to-output arc on every output. Timed as a
black box under its corner's hand-off SDC, the model gives each of 687 ports
within 1.5 ps of the netlist's slack under the same SDC.

The netlist was timed with its SPEF in one session for each mode and corner.
Every loaded net is annotated (the 193 drivers without parasitics drive
nothing: 151 unused SRAM read bits, 41 full-adder carry outputs and one tie
cell), no endpoint is unconstrained, and the sign-off command's
mean_clock_arrival measures the stated means within 0.1 ps. The same
sessions were repeated with the project's SDC, so that the constraints'
share of each difference can be told from the parasitics'. Slack in ps:

.. list-table:: Worst slack by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - func, SS
     - +34.0
     - +26.9
     - +25.0
     - +24.6
   * - func, FF
     - +260.1
     - +272.2
     - +6.6
     - +6.5
   * - shift, SS
     - +963.9
     - +962.7
     - +25.0
     - +24.6
   * - shift, FF
     - +1038.2
     - +1037.6
     - +6.6
     - +6.5

.. list-table:: Port slack in func (inputs to registers, registers to outputs)
   :header-rows: 1

   * - Corner, check
     - Sign-off
     - Views, hand-off SDC
     - Views, project SDC
     - Timing model
   * - SS, input setup
     - +39.7
     - +60.6
     - +38.5
     - +60.6
   * - SS, input hold
     - +34.7
     - +49.3
     - +33.8
     - +49.0
   * - SS, output setup
     - +212.7
     - +188.2
     - +210.3
     - +187.8
   * - SS, output hold
     - +95.6
     - +72.5
     - +94.8
     - +72.6
   * - FF, input setup
     - +260.1
     - +272.2
     - +259.3
     - +272.1
   * - FF, input hold
     - +11.1
     - +18.5
     - +11.9
     - +18.3
   * - FF, output setup
     - +362.2
     - +348.8
     - +361.7
     - +348.8
   * - FF, output hold
     - +46.7
     - +33.8
     - +46.5
     - +33.7

The sign-off input figures are the worst endpoints whose worst path starts at
an input port. Shift mode shows the same port differences. None of these
worst paths goes through an SRAM macro; paths that do rest on the macros'
typical-only views, with the 10% derate, and are estimates.

Differences
-----------

Worst setup at SS is 7.1 ps lower on the views. The project's SDC on the
hand-off SPEF gives the same +26.9 ps, so the gap lies in the parasitics:
the hand-off SPEF is the layout tool's extraction, and sign-off extracts its
own. Hold agrees within 0.4 ps.

Port slack differs by the form of the budgets. With the project's SDC the
views give sign-off's port figures within 2.4 ps. With the hand-off SDC on
the same SPEF, inputs read 6.6 to 22.1 ps better and outputs 12.7 to 22.3 ps
worse. The budgets of the interface count from the mean arrival, while a
reference register brings its own clock path. The differences fit a
reference clock taken at its late arrival on max paths and at its early
arrival on min paths, about 22 ps from the mean at SS and 13 ps at FF. Read
so, sign-off judged the output budgets up to 22 ps more kindly, and the
input budgets more strictly, than their definition. Under the hand-off SDC
every port still meets its budget, the least being output hold at FF
(+33.8 ps). Setup at FF is worst at an input (``ps_ready``), so it moves
with the inputs.

The model cannot hold the bound of 1,111 ps on rst_n and presetn, which
ignores the clock latency: it writes a setup arc against the clock, and
reads 129.7 ps (SS) and 75.4 ps (FF) more slack than the netlist, which
leaves over 1,000 ps.

With the kit's sequential libraries as they are, shift mode leaves 18,226
endpoints unconstrained at SS: with scan_en held at 1, the timer passes no
clock edge through the clock gates, whose arcs carry a when condition. The
read-back times a run-time copy with those conditions removed, as sign-off
does, and then finds none. A top that times shift mode needs the same copy.
Func mode at SS gave equal figures with the files as they are.

A second extraction, in an FF session, gave the same total capacitance on
78,042 of the 78,043 nets, and one part in a million more on the last.

Bad inputs
----------

Each check below was seen to refuse a changed copy of the views: R08's
abstract (M1 to M6 partly open, M7 open between the bands); an abstract with M7
closed over the die (bands entered); an abstract with ``vtx_pos[7]`` moved
off the west edge; an abstract with one pin renamed and the outline made
taller (pins of model and abstract differ, outline and labels differ from the
GDS, closure fails); a GDS without the label of ``ps_data[100]``; R08's SS
model (comment without the mode, port gaps up to 282.5 ps); a model without
the hold arc of ``vtx_pos[5]``; a SPEF without one loaded net; an SDC
stating 250.0 ps for the clk mean; a missing session result and a missing
sign-off report.

Not checked
-----------

The checks of pin counts, supply pins, band share and the single top cell
were not given a bad input. No top was placed or routed against the
abstract, and the GDS was not merged into one. The models are of the
functional mode only. The hand-off SDC keeps the macros' derate lines, which
match nothing in a session that reads only the model. The ``[[rebuilt]]``
entries for the committed views are not yet in the sign-off configuration.
