Sample layout of the kit's hold cells
=====================================

Reason
------

Hold repair can only stack LVT BUFx2 and BUFx4 buffers, about 12 ps each at
FF, because the flow keeps out every RVT and SLVT cell and the platform's
barred cells (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``). The kit's hold cells
HB1xp67 to HB4xp67 fall under the platform's ``*xp*`` pattern, although one
HB4xp67_ASAP7_75t_R gives about 40 to 47 ps at FF. A cell that the platform
keeps out may enter the flow only after a sample of it has been placed and
routed and its pin access and DRC have been looked at.

Sample
------

``make cell-sample THREADS=4`` writes two netlists (``scripts/cell_sample.py``),
lays each out with ``flow/cell_sample.tcl``, streams it as the block's GDS is
streamed and runs the platform's KLayout deck on it in batch mode, as the
platform's flow does. The sample holds the eight cells under test
(HB1xp67 to HB4xp67, ``_R`` and ``_L``) and BUFx2_ASAP7_75t_R and
BUFx2_ASAP7_75t_L. Each of the ten cells lies on 32 register-to-register
paths between DFFHQNx1_ASAP7_75t_L flops, 16 through one copy and 16 through
two, so 48 copies of each. The paths form 40 chains of eight stages from an
input port to an output port, and the cells take turns along each chain, so
that different cells sit side by side. The control sample holds only the two
BUFx2 cells, 240 copies of each, on the same 320 paths and 360 flops.

The layout script takes the block's libraries and settings (``flow/setup.tcl``
and ``flow/config.tcl``): the site, the platform's tracks, the M7 bands, end
caps of TAPCELL_ASAP7_75t_L, the block's own power grid (``flow/pdn.tcl``,
whose macro grids find no macro here), the placement density and seed, the
clock tree's skew and slew bounds with clock wires priced on M5, global and
detailed routing on M2 to M7, and fill of all three flavours. The cells under
test are allowed again, while the control's cells are only instantiated,
since the flow keeps BUFx2_ASAP7_75t_R out. The core is sized for 57.5%, the
block's placed utilization. The sample's die is 20.574 x 15.660 um, and its
cells fill 58.6% of the core after placement and 60.1% with the clock tree.
The tree builder took 23 INVx8 and one CKINVDCx10 (LVT), none of the cells
under test. Every other copy of each sampled cell is mirrored in its row,
because the block's placement leaves some of its BUFx2 cells mirrored too, so
each cell under test is routed in all four orientations (N, FS, FN and S, 6
to 18 copies each). No repair runs, and the sampled cells stay as placed.

The router's pin-access step runs before detailed routing, and the layout
script counts for each sampled cell the pins with no preferred access point.
After fill, the router's own check runs on the whole layout. The judgement
(``scripts/cell_sample.py judge``) also places each pin's M1 shapes as the
DEF places them and counts the M2 tracks on which a VIA12 fits inside the
pin, and it sorts the deck's markers by rule and by the cells that they lie
in or touch. The target fails on any router violation, any pin without
access, any deck rule that the control does not break and any marker on a
cell under test.

Results
-------

The target took 3 minutes 29 seconds: under 2 seconds for each layout and
about 2 minutes for each run of the deck. The router finished both samples
with no violation, and its check of the filled layouts found none. Its first iteration on the sample left three M2 spacing
violations beside the QN pins of flops, which the next iteration removed.
Every pin of every sampled cell was reached.

.. list-table:: Pin access in the sample
   :header-rows: 1

   * - Cell
     - Copies
     - Pins without access
     - Sides before fill: open, sampled cell, other cell
     - Fewest M2 tracks at a pin
     - Sides at another flavour after fill
   * - HB1xp67_ASAP7_75t_R
     - 48
     - 0
     - 67, 18, 11
     - 4
     - 38
   * - HB2xp67_ASAP7_75t_R
     - 48
     - 0
     - 56, 27, 13
     - 4
     - 38
   * - HB3xp67_ASAP7_75t_R
     - 48
     - 0
     - 55, 26, 15
     - 4
     - 38
   * - HB4xp67_ASAP7_75t_R
     - 48
     - 0
     - 62, 18, 16
     - 3
     - 38
   * - HB1xp67_ASAP7_75t_L
     - 48
     - 0
     - 60, 25, 11
     - 4
     - 13
   * - HB2xp67_ASAP7_75t_L
     - 48
     - 0
     - 48, 24, 24
     - 4
     - 8
   * - HB3xp67_ASAP7_75t_L
     - 48
     - 0
     - 64, 17, 15
     - 4
     - 9
   * - HB4xp67_ASAP7_75t_L
     - 48
     - 0
     - 60, 20, 16
     - 3
     - 18
   * - BUFx2_ASAP7_75t_R
     - 48
     - 0
     - 64, 21, 11
     - 4
     - 42
   * - BUFx2_ASAP7_75t_L
     - 48
     - 0
     - 58, 20, 18
     - 4
     - 15
   * - DFFHQNx1_ASAP7_75t_L
     - 360
     - 0
     -
     - 6
     - 114

The pins of the cells under test are M1 shapes on BUFx2's pattern, the same
in RVT and LVT: a vertical bar at x = 0.027 um for A, from y = 0.063 to
0.207 um, and one for Y from 0.027 to 0.243 um near the right edge (at 0.189,
0.243, 0.297 and 0.351 um from HB1xp67 to HB4xp67; HB2xp67's pins are
BUFx2's). The platform's M2 tracks, six to a row besides the one on the
rail, cross the A pin of HB1xp67 to HB3xp67 on four tracks where a VIA12 fits
inside the pin, in either row orientation, as for BUFx2. HB4xp67 offers one
track fewer at A, because the lower stub of its A pin sits at y = 0.081 to
0.099 um in place of 0.063 to 0.081 um, so its bar starts at 0.081 um. Of
the placed pins of the cells under test, 38 to 50% also have such a place on
an M3 track (BUFx2 38 and 46%, the flop 67%), and the router reaches the
others over a short M2 wire, as it does for every cell of the library.

.. list-table:: Deck markers by rule
   :header-rows: 1

   * - Rule
     - Sample
     - Control
     - Where
   * - LIG.S.4-5
     - 2
     - 2
     - inside DFFHQNx1_ASAP7_75t_L, once for each orientation
   * - V1.S.4
     - 2
     - 2
     - inside DFFHQNx1_ASAP7_75t_L, once for each orientation
   * - V2.M3.AUX.2
     - 1
     - 1
     - power grid via VIA23 (1 x 3)
   * - V4.M5.AUX.2
     - 2
     - 2
     - power grid via VIA45 (1 x 2)
   * - V5.M6.AUX.2
     - 9
     - 9
     - power grid vias VIA56
   * - V7.M8.AUX.2
     - 8
     - 8
     - power grid via of M7 to M8
   * - M4.S.5
     - 4
     - 4
     - M4 wires into port pins at the die's south edge

The deck runs hierarchically, so a marker lies in the cell whose layout
causes it, or in the top cell where shapes of different cells meet. No marker
lies in a cell under test, and none of the top cell's touches one. Every rule
that the sample breaks is broken in the control as often, by the flop, the
power grid's vias and the wires into the sample's ports.

.. code-block:: text

   sample: 0 violations after detailed routing, 0 in the router's check of the filled layout (0 on sampled cells), 0 router warnings
   control: 0 violations after detailed routing, 0 in the router's check of the filled layout (0 on sampled cells), 0 router warnings
   total 28 in the sample, 28 in the control
   PASS cell sample: no router violation, every pin reached, no deck marker beyond the control's

A timing session on the sample's netlist with the kit's Liberty alone (no
wires, each copy driven by a flop's QN and driving one pin) gave these delays
from A to Y, which bear out the figures above.

.. list-table:: Delay of one copy without wires
   :header-rows: 1

   * - Corner
     - HB1xp67 R, L
     - HB2xp67 R, L
     - HB3xp67 R, L
     - HB4xp67 R, L
     - BUFx2 R, L
   * - FF
     - 14.3, 12.1 ps
     - 23.1, 19.2 ps
     - 33.1, 27.2 ps
     - 44.3, 36.3 ps
     - 13.6, 11.5 ps
   * - SS
     - 31.0, 24.0 ps
     - 51.0, 38.4 ps
     - 57.2, 54.6 ps
     - 73.8, 55.6 ps
     - 30.0, 23.2 ps

HB1xp67 to HB4xp67 in RVT and LVT are therefore safe for hold repair as far
as pin access and DRC go. Allowing them remains a change to the flow's
set_dont_use list, which this record does not make.

The judgement was seen to fail on a bad layout. One copy of
HB4xp67_ASAP7_75t_R in the routed sample was moved by one site, the layout
was streamed again and the deck run on it. The router's check found 3
violations (M1 spacing and minimum area at the moved cell's pins), the deck
found GATE.S.1 and M1.A.1, both on that cell and absent from the control, and
the judgement printed FAIL with exit 1. A pin without access, written into a
copy of the access report, and a missing marker file each gave FAIL as well.

Unchecked
---------

* The delays above have no wires, and no repair ran, so the gain of the cells
  in hold repair and what the repair would pick are still to be seen in the
  block.
* The deck has no rule on the boundary between threshold flavours other than
  their overlap (VT.AUX.2). Each RVT cell under test abuts LVT cells or fill
  on 38 of its 96 sides, and nothing was found there, but nothing of that
  kind is checked either.
* Rows of 18.4 um are shorter than the tap distance, so the sample has end
  caps only and no taps inside the rows.
* The sample's ports lie on M4 and M5 where the pin placer put them, not as
  the block's, and only one placement seed was run.
* LVS and the sign-off command were not run on the sample.
