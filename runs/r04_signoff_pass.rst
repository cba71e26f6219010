R04: sign-off pass
==================

The layout built from commit 9d06851 gave SIGNOFF PASS: 28 checks passed, and
frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, faults and
record were not applicable. It differs from R03 by the fixes that R03's
failures called for (record R03), the warp lane's packed stage addresses,
and the ECO stage that repairs the slew of the scan-enable tree on the routed
database. Four flow files of that build (placement, clock tree, routing and
power grid) were still uncommitted then; they were committed unchanged as
89c138b.

``make signoff`` then ran from a clean checkout of commit 1388206 (run R05,
20.6 minutes): it rebuilt every stage to GDS and the views, and gave SIGNOFF
PASS with 29 checks passed, the record check among them, and every figure
equal to R04's. The project's own checks passed there too.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: R03 against R04
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - Setup slack, func, SS
     - +32.5 ps
     - +28.3 ps
   * - Worst hold slack
     - -31.4 ps (shift)
     - +4.7 ps (func and shift, FF)
   * - Slew over the limit
     - 12 pins
     - none
   * - Ports without a buffer
     - 7
     - none
   * - M6.W.2 markers
     - 188
     - 0
   * - Static IR drop, VDD
     - 7.71%
     - 2.34% (16.4 mV)
   * - Placed cells
     - 76,489
     - 77,252
   * - Cell area, utilization
     - 11,006 um², 58.1%
     - 11,095 um², 58.9%
   * - Power on the workload
     - 45.5 mW
     - 45.9 mW

The clock tree has a latency of 258 ps, 18 ps of skew, 24.5 ps of slew at
the register clock pins at TT and 9.8 ps of skew at the port registers. The
workload run gives 0.1633 plane sets a cycle at SETUP_CYCLES = 6, a share of
0.98 of plane setup's rate.

The project's own checks on the same layout all passed: the scan shift
through all 16 chains (802 or 803 flops on clk, 129 on pclk) and its broken
chain case, the four-state reset check on the RTL and the netlist (53 of 53
each), the scoreboard loop at +254.6 ps on the extracted layout, the floorplan
and scan check (25 of 25), the SLVT share (0% of 77,252 cells) and the LEF
abstract, which keeps all 40 M7 bands (33.35% of the width) open.

The equivalence tool proves the placed netlist equal to the synthesized one
register by register, but its proof of the synthesized netlist against the
RTL ended inconclusive in every job tried (replace with and without the
reset named, reset, settled, paired registers), in up to 50 minutes. The
sign-off command's own rtl check passed; 726 of its 38,037 compare points
rest on 20,000 random cycles, all in plane setup's shared multipliers. The proof against the RTL was reached later (record R06).
