R03: first full pass to GDS and sign-off
========================================

The design of commit bef9bdd went through the whole flow (``make final``:
synthesis, floorplan, placement and stitching, clock tree, routing, fill and
GDS) and the whole sign-off run at the slow, typical and fast corners in both
modes. 22 checks passed. The run failed crossings, electrical, slack,
exceptions, drc, ir and record.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +32.5 ps
   * - Hold slack, func, FF and SS
     - +3.1 ps and +10.1 ps
   * - Hold slack, shift
     - -31.4 ps (one endpoint)
   * - Clock latency and skew
     - 246 ps and 21 ps, clock-pin slew 25 ps at TT
   * - Placed cells
     - 76,489 (60,884 synthesized)
   * - Cell area, utilization
     - 11,006 um², 58.1%
   * - Router violations
     - 0
   * - Power on the workload
     - 45.5 mW
   * - Static IR drop, VDD
     - 7.71% (limit 3%)

Of the 12,000 cells that the clock tree and repair added, about 9,700 are hold
buffers: 5,000 sit on scan paths (one flop's QN straight into its neighbour's
SI), and the rest on short functional paths at the fast corner.

The failures and what followed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2157 crossings with no [[crossing]] entry: ...
           rst_n (asynchronous) to u_warp_lane.valid[9] (clk) and 10 more
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 12 pins over; worst rebuffer400/A 0.336 ns (at most 0.32)
           fail port_buffers: 7 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.031372 ns, scan_in[15] to u_apb_bridge.xfer_wdata[4]$_DFF_P_/SI
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 188 of 'Max. vertical width of M6 : 640nm'
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 7.7133 % (at most 3), 54 mV at u_vertex_buffer.u_sram.u_macro0

* Crossings: synthesis had folded the reset synchronizer's scan bypass
  (``scan_mode ? ~rst_n : held``) into one complex gate, so scan_mode = 0 no
  longer cut rst_n off the 2,072 reset registers. The bypass is now a kit AND
  and OR, and the crossings between the bridge and the core are listed.
* Slew and port buffers: the routed design got no design repair after global
  routing, and placement put no buffer at the ports. Both are added.
* Shift hold: the flow repaired hold in the functional mode only. The clock
  tree stage now also repairs hold under the shift constraints.
* M6.W.2: every M5 stack to the 1.2 um M8 straps left an M6 pad 1.2 um tall.
  The M8 straps are now 0.6 um wide at twice the density.
* IR drop: the standard cells saw at most 11 mV, but the vertex-buffer macros
  54 mV, because their M4 supply pins met only the edge of one M5 strap. Every
  macro now gets M5 pairs of its own, joined to M4 below and M8 above.
* Record: no ``runs/signoff.csv`` yet; the next whole run records it.

The exceptions check also failed, on a mixed reading: the constraints were
edited while the run was in progress, so part of it read the older file. Its
finding that the reset exceptions lacked a reason directly above them was
right and is mended.
