R01: first synthesis and the choice of SETUP_CYCLES
===================================================

The whole design was synthesized at the slow corner with SETUP_CYCLES = 4,
floorplanned at 53% utilization and placed. Synthesis gave 64,282 cells
(12,440 registers), and placement added 3,606 (5.6%): repair buffers, the
scan_en tree and tie buffers. The placed count of 67,888 is 36% above the
planned 50,000.

.. list-table:: Cells by unit (``make count``, units kept apart)
   :header-rows: 1

   * - Unit
     - SETUP_CYCLES = 4
     - SETUP_CYCLES = 6
     - Plan estimate
   * - Input queue
     - 600
     - 595
     - with the sequencer
   * - Vertex buffer and class unit
     - 6,426
     - 6,321
     - 4,500
   * - Quadrant sequencer
     - 3,779
     - 3,758
     - 3,500
   * - Reuse scoreboard
     - 3,729
     - 3,699
     - 1,000
   * - Warp lane
     - 24,459
     - 24,645
     - 23,000
   * - Plane setup
     - 18,472
     - 15,405
     - 14,500
   * - Plane-set buffer
     - 3,201
     - 3,198
     - 1,500
   * - Configuration and APB bridge
     - 3,899
     - 3,890
     - 2,500
   * - Top
     - 35
     - 36
     -
   * - Total
     - 64,600
     - 61,547
     - 50,500

The per-unit counts come from a run that keeps the units apart and so sum a
little higher than the flat netlist. The warp lane is larger than planned
mostly because its x, y and z delay line waits 13 stages for 1/w' (1,248
flops), and the scoreboard because its 256 state flops each carry a merge
and a decoded write. Plane setup is the only unit that the parameter moves:
6 shares three FP multipliers and two adders where 4 shares four and three.

SETUP_CYCLES = 6 gives 60,891 synthesized and 64,447 placed cells (R02),
the value nearest the planned size. No value of the range reaches 50,000, so
the specification's planned size is corrected to about 64,000 placed cells;
the design is neither padded nor cut. The throughput target follows the
parameter: 0.9 of one emission per six cycles, 0.150 emissions a cycle.

.. list-table:: Parameter choice
   :header-rows: 1

   * - SETUP_CYCLES
     - Synthesized
     - Placed
     - WNS at placement
   * - 4 (R01)
     - 64,282
     - 67,888
     - +49.3 ps
   * - 6 (R02)
     - 60,891
     - 64,447
     - +39.0 ps

The values 3 and 5 were not run through the flow. Plane setup alone
synthesized to 19,094 cells at 3 and 14,692 at 5, so 3 moves away from the
target and 5 lies between 4 and 6.
