Hand-off views read back (layout of R10, R11 and R12)
=====================================================

The views are of the routed layout that runs R10, R11 and R12 share. R11
(a clean checkout of 97128f4) and R12 (a clean checkout of the release
commit dbbcb4c) rebuilt R10's ``final.def`` and ``final.gds`` byte for byte.
The views were written by ``make views`` and read back by ``make -j4
views-readback`` in R10's build at commit ed7fab1, whose flow and view files
equal dbbcb4c's. The sign-off figures are those of R10's whole sign-off run
(run record R09 and R10: hold repair at its causes), whose layout figures
equal R11's. The read-back passed 53 of its 54 checks. The one failure is
the timing model's setup slack at ``tri_valid`` at FF (section Differences).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsu.lef``
     - abstract: 693 signal pins and the supply pins, M1 to M6 closed over
       the die, M7 closed between the 40 bands of the top; also committed in
       ``views/``
   * - ``tsu_func_ss.lib``, ``tsu_func_ff.lib``
     - timing models of the functional mode, libraries ``tsu_func_ss`` and
       ``tsu_func_ff``, written from the functional SDC without its drivers,
       with the SPEF read back and propagated clocks; also committed in
       ``views/``
   * - ``tsu_func_ss.sdc``, ``tsu_func_ff.sdc``, ``tsu_shift_ss.sdc``,
       ``tsu_shift_ff.sdc``
     - stand-alone constraints of each mode for one corner
   * - ``tsu.v``, ``tsu.spef``
     - netlist and its parasitics; ASAP7 has one set of extraction rules, so
       one SPEF serves both corners
   * - ``tsu.gds``
     - the routed block

Form of the views
-----------------

The project's SDC takes its port budgets from at_mean_arrival, a procedure
of the sign-off command, which names a reference register near the mean
clock arrival. The timing model has no such register, so the hand-off SDC
states the mean as a number and moves each budget by it. Inputs arrive the
budget plus the mean after the edge at the clk pin, and outputs are due the
budget minus the mean before it. The mean differs by corner (clk 257.3 ps at
SS and 155.6 ps at FF, pclk 145.6 ps and 82.3 ps), so each mode has one file
per corner. The file sets propagated clocks, because with ideal clocks the
timer reads the model's clock-tree tables as an offset. The drivers and
loads of the interface stay in the file. Every session of ``make views``
reads the SPEF back before it times, so the models and the means include
the wires.

This form came from reading back R08's views. Their models were written
right after the extraction, which the layout tool passes to its timer only
through a SPEF, so they held no wire delay and differed from the netlist by
up to 282.5 ps of slack. R08's abstract obstructed M1 to M7 only under the
block's own shapes, so a top router could have run through the gaps.

Read-back
---------

Every view was read once in a session of its own. The abstract was read with
the kit's technology LEF. All 693 pins lie on the edges that the
specification gives (west 188 on M4, east 386 on M6, south 119 on M5), each
of M1 to M6 has one obstruction over the die, none of the 41 M7 obstructions
enters a band, and M7 is covered between the bands, with 33.35% of the width
open. The GDS has the one top cell ``tsu`` and the abstract's outline
(191.916 x 137.7 um), and its 695 labels match the abstract's pins, 188 on
M4, 119 on M5, 386 on M6 and the two supplies on M9. Each model names the
functional mode in its comment and has the abstract's 693 pins. Each of its
237 inputs has the arcs of its own clock (setup and hold on data inputs, a
setup arc on the resets, none on scan_en and scan_mode), and each of its 454
outputs a clock-to-output arc. ``make release-views`` read the copies in
``views/`` back, first lines and all.

The netlist was timed with its SPEF in one session for each mode and corner.
Every loaded net is annotated (193 drivers have no parasitics, and none of
them drives a load), no endpoint is unconstrained, and the sign-off
command's mean_clock_arrival measures the stated means within 0.1 ps
(257.32 ps for the 257.3 ps of clk at SS). The same sessions were repeated
with the project's SDC, so that the constraints' share of each difference
can be told from the parasitics'. Slack in ps:

.. list-table:: Worst slack by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - func, SS
     - +32.3
     - +24.9
     - +10.7
     - +11.8
   * - func, FF
     - +261.2
     - +273.7
     - +1.5
     - +2.3
   * - shift, SS
     - +967.3
     - +965.5
     - +10.7
     - +11.8
   * - shift, FF
     - +1,039.6
     - +1,038.8
     - +1.5
     - +2.3

.. list-table:: Port slack in func (inputs to registers, registers to outputs)
   :header-rows: 1

   * - Corner, check
     - Sign-off
     - Views, hand-off SDC
     - Views, project SDC
     - Timing model
   * - SS, input setup
     - +42.2
     - +62.7
     - +41.2
     - +62.7
   * - SS, input hold
     - +24.3
     - +44.2
     - +24.7
     - +44.0
   * - SS, output setup
     - +212.1
     - +186.4
     - +207.8
     - +186.4
   * - SS, output hold
     - +92.2
     - +70.7
     - +92.1
     - +70.8
   * - FF, input setup
     - +261.2
     - +273.7
     - +261.5
     - +273.7
   * - FF, input hold
     - +7.0
     - +14.8
     - +8.1
     - +14.6
   * - FF, output setup
     - +362.7
     - +347.0
     - +359.3
     - +346.9
   * - FF, output hold
     - +45.9
     - +33.0
     - +45.2
     - +33.0

The sign-off input figures are the worst endpoints whose worst path starts at
an input port. No port path reaches an SRAM macro (a search of the netlist
in func at SS from every data input to the macro pins, and from the macro
outputs to every output, found none), so these figures do not rest on the
macros' typical-only views.

The comparison ended as follows:

.. code-block:: text

   PASS model_ports_setup_ss 687 ports, largest gap 2.0 ps at tri_valid (model +161.6, netlist +163.6), at most 2 ps
   PASS model_ports_hold_ss 687 ports, largest gap 1.2 ps at tri_valid (model +49.7, netlist +48.5), at most 2 ps
   FAIL model_ports_setup_ff 687 ports, largest gap 2.3 ps at tri_valid (model +383.0, netlist +385.3), at most 2 ps
   PASS model_ports_hold_ff 687 ports, largest gap 1.8 ps at tri_valid (model +22.4, netlist +20.6), at most 2 ps
   53 passed, 1 failed

Differences
-----------

Worst setup at SS is 7.4 ps lower on the views. The project's SDC on the
hand-off SPEF gives the same +24.9 ps, so the gap lies in the parasitics.
The hand-off SPEF is the layout tool's extraction, and sign-off extracts its
own. Hold reads 1.1 ps (SS) and 0.8 ps (FF) more on the views, with either
SDC. The stated means, measured on the hand-off SPEF, lie 0.2 to 0.9 ps
from sign-off's (clk 257.9 and 156.5 ps, pclk 145.2 and 82.1 ps).

Port slack differs by the form of the budgets. With the project's SDC the
views give sign-off's port figures within 4.3 ps (output setup at SS). With
the hand-off SDC on the same SPEF, inputs read 6.7 to 21.5 ps better and
outputs 12.2 to 21.4 ps worse, about 21 ps at SS and 12 ps at FF either way.
The budgets of the interface count from the mean arrival, while the
project's SDC counts them from a reference register's clock, which the timer
takes with its own derated path. Read so, sign-off judged the output budgets
up to 21 ps more kindly, and the input budgets as much more strictly, than
their definition. Under the hand-off SDC every port still meets its budget,
the least being input hold at FF (+14.8 ps). Setup at FF is worst at an
input (``ps_ready``), so it moves with the inputs. Shift mode shows
differences of the same size against sign-off (inputs 7.8 to 19.9 ps better,
outputs 12.9 to 26.1 ps worse).

The model and the netlist agree within 0.8 ps at every port but
``tri_valid`` and ``ret_ready``. These two, and ``vtx_valid`` with a smaller
gap, are the data inputs whose pin drives a long wire to its first cell, a
buffer of the setup repair. Every other data input reaches its first cell in
at most 6.0 um of wire (``ps_ready``), and 231 of the 235 in at most 3.1 um.
The model holds that wire as pin capacitance. Gaps are the model's slack less
the netlist's, in ps:

.. list-table:: Ports with a long input wire
   :header-rows: 1

   * - Port
     - Wire to the first cell
     - Pin capacitance in the model, FF
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - tri_valid
     - 55.0 um (rebuffer909)
     - 7.9 fF
     - -2.0
     - +1.2
     - -2.3
     - +1.8
   * - ret_ready
     - 57.7 um (rebuffer882)
     - 8.5 fF
     - -1.0
     - +1.0
     - -1.5
     - +1.3
   * - vtx_valid
     - 33.4 um (rebuffer910)
     - 5.4 fF
     - -0.6
     - +0.2
     - -0.6
     - +0.4

Path reports of ``tri_valid`` at FF, taken from both views on the same files
in sessions of their own, show where the setup gap lies. The port driver
takes 2.8 ps more in the netlist (12.8 ps into the RC line, 10.1 ps into the
model's lumped pin). The model's setup arc from the pin, 86.1 ps, is 4.9 ps
longer than the 81.2 ps that the netlist needs (153.8 ps of data to the
clock gate enable of ``u_config.g_word[12].u_gate.u_icg``, less 103.2 ps of
clock, plus 30.7 ps of setup). With the clock pin 0.1 ps later in the
netlist, the model reads 2.3 ps less slack (+383.0 against +385.3 ps). On a port with a short
wire the two agree (``vtx_pos[56]``, driver 1.15 and 1.20 ps, the same
slack). At these three ports the model reads up to 1.8 ps more hold slack
than the netlist, which is the optimistic side, against +20.6 ps of hold
slack at ``tri_valid`` on the netlist. The check's limit of 2 ps stays, and
the FF setup check stays in as a listed failure.

The model cannot hold the bound of 1,111 ps on rst_n and presetn, which
ignores the clock latency. It writes a setup arc against the clock, and
reads 129.7 ps (SS) and 75.3 to 75.4 ps (FF) more slack than the netlist,
which leaves over 1,000 ps (+1,037.7 ps on rst_n at SS).

With the kit's sequential libraries as they are, shift mode leaves 18,226
endpoints unconstrained at SS, because with scan_en held at 1 the timer
passes no clock edge through the clock gates, whose arcs carry a when
condition. The read-back times a run-time copy with those conditions
removed, as sign-off does, and then finds none. A top that times shift mode
needs the same copy. Func mode at SS gave equal figures with the files as
they are.

Bad inputs
----------

Each check below was seen to refuse a changed copy of R08's views when the
read-back was written, and none was given a bad input again on this layout:
R08's abstract (M1 to M6 partly open, M7 open between the bands); an
abstract with M7 closed over the die (bands entered); an abstract with
``vtx_pos[7]`` moved off the west edge; an abstract with one pin renamed and
the outline made taller (pins of model and abstract differ, outline and
labels differ from the GDS, closure fails); a GDS without the label of
``ps_data[100]``; R08's SS model (comment without the mode, port gaps up to
282.5 ps); a model without the hold arc of ``vtx_pos[5]``; a SPEF without
one loaded net; an SDC stating 250.0 ps for the clk mean; a missing session
result and a missing sign-off report. On this layout the model's port check
failed on the views themselves (section Differences).

Not checked
-----------

The checks of pin counts, supply pins, band share and the single top cell
were not given a bad input. No top was placed or routed against the
abstract, so no router has reached the edge pins under the M4 to M6 cover,
and the GDS was not merged into one. The models are of the functional mode
only. The hand-off SDC keeps the macros' derate lines, which match nothing
in a session that reads only the model. The path reports, the shift count
with the kit's libraries as they are and the func figures at SS with them
were taken in sessions of their own on the same views, outside ``make
views-readback``. Sign-off's comparison of the committed views with the
built ones came in after R10 and R11, so neither of them ran it.

Release 1.1 views
-----------------

The views of the release 1.1 ECO layout (R14 and R15) were written by
``make eco-views`` and read back by ``make eco-views-readback`` in the
working checkout, against R15's sign-off, with the same sessions and checks
as above. A first read-back took views that ``make eco-views`` had left
from an earlier ECO layout, because its sub-make holds the layout as old
and so never wrote them again; the rule now takes the views away first, and
the figures below are those of views written from R15's layout. They equal
the views that the clean-checkout run R16 built, byte for byte. 52 of the 54
checks passed, and the abstract passed every check.

.. code-block:: text

   FAIL model_ports_setup_ss 687 ports, largest gap 2.2 ps at tri_valid (model +157.9, netlist +160.1), at most 2 ps
   PASS model_ports_hold_ss 687 ports, largest gap 1.3 ps at tri_valid (model +52.5, netlist +51.2), at most 2 ps
   FAIL model_ports_setup_ff 687 ports, largest gap 2.2 ps at tri_valid (model +380.3, netlist +382.5), at most 2 ps
   PASS model_ports_hold_ff 687 ports, largest gap 1.9 ps at tri_valid (model +24.4, netlist +22.5), at most 2 ps

The gap lies at the same port as in release 1.0, whose 55 um input wire the
model holds as pin capacitance, and the patch's cone of the STATUS busy bit
hangs one more gate on the net behind that port's buffer. Setup now misses
the limit at SS as well as at FF, both on the safe side (the model reads
less slack). The two checks stay in as listed failures. Worst setup at SS
reads +21.4 ps on the views, 10.9 ps below sign-off's +32.3 ps, where
release 1.0's views read 7.4 ps below: on the layout tool's extraction the
worst paths are the new counter cones (+20.6 ps in the ECO stage's own
session), while sign-off's worst path is still release 1.0's.

Release 1.2 views
-----------------

The views of the 1 GHz grade's layout (R25, the layout that R26 recorded)
were written by ``make grade-views`` and read back by ``make
grade-views-readback`` in the working checkout, with the grade's constraints
for the project's own sessions, and compared with R25's sign-off. All 54
checks passed, the timing models within 1.5 ps of the netlist at every port.

.. code-block:: text

   mode corner  slack           sign-off  hand-off   project     model
   func SS      setup              +26.6     +16.5     +16.5         -
   func SS      inputs_setup       +53.1     +74.2     +52.2     +74.5
   func FF      hold                +1.8      +2.1      +2.1         -
   PASS model_ports_setup_ss 687 ports, largest gap 1.5 ps at tri_ready (model +193.5, netlist +195.0), at most 2 ps
   PASS model_ports_setup_ff 687 ports, largest gap 1.4 ps at vtx_ready (model +340.8, netlist +342.2), at most 2 ps
   PASS lef_m7_bands_open 40 bands, 33.35% of the width, 0 of 41 M7 obstructions inside a band
   54 passed, 0 failed

Worst setup at SS reads 10.1 ps lower on the views than at sign-off, on the
layout tool's extraction, as in releases 1.0 and 1.1. The gap at tri_valid
of the earlier releases does not appear on this layout, whose input wires
are its own; why was not examined. The models cannot hold the bound of
1,000 ps on rst_n and presetn, as before.
