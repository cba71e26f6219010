R02: placement at SETUP_CYCLES = 6
==================================

The design of commit 79d1237 was synthesized, floorplanned and placed with
``make place``. The outline comes from the synthesized area after scan
substitution (9,706 um² of cells and 3,980 um² of macros) at 53% and 1.4:1:
a core of 190.512 x 136.080 um in a die of 192.672 x 138.240 um (26,635 um²),
at a starting utilization of 52.79%. Placement grew the cells to 9,983 um²
(53.86% with the macros).

Timing at placement, slow corner, ideal clocks::

    worst slack max 39.02
    tns max 0.00
    scoreboard loop: 256 state registers, worst slack 261.5 ps

The worst paths run through plane setup's operand selection into the
shared FP multipliers and through the warp lane's multiplier stages. The
scoreboard loop (every register-to-register path into or out of the 256
state flops) has 261.5 ps to spare, so it is not the path that sets the
clock at this stage.

The floorplan check passed 25 of 25 items on the placed DEF:

.. code-block:: text

   PASS outline.aspect 1.4000
   PASS outline.utilization 0.5279
   PASS macros.orientation psb:N,vb:FN,wvs:N
   PASS keepout.cells 0/67441
   PASS pins.west 188
   PASS pins.east 386
   PASS pins.south 119
   PASS layers.m7_bands 0.3335(40bands)
   PASS scan.chains 802,802,803,802,803,802,803,802,803,802,803,802,803,802,803,128
   PASS scan.balance 802-803

The fifteen clk chains hold 802 or 803 flops and the pclk chain 128. The
M7 bands cover 33.35% of the die width.

.. image:: images/r02_place.png

Not checked at this stage: the clock tree, hold, routing, DRC and IR drop,
which follow in the first full pass.
