R06 to R08: scan chains ordered by clock leaf
=============================================

Cause
-----

In run R05, 11,254 of the 77,252 placed cells were hold buffers, and 6,670
of those stood in front of scan inputs. The chains were stitched after global
placement by location, in vertical strips walked by height, so that two
neighbours in a chain often hung on different clock leaves. A shift step
from QN to SI has no logic: the flop's clock-to-output at FF (about 29 ps)
has to cover the 5 ps hold time, the 10 ps hold uncertainty and the skew
that the reconvergence credit does not take back on the two leaves' own
branches. In R05, 5,605 of the 12,168 scan inputs had at least one buffer
in front.

Change
------

The tree stage orders each chain anew once the tree is built, before hold
repair (``flow/scan_restitch.tcl``). A chain keeps its flops, its first flop
and its ports; the flops of one leaf net follow each other, leaves in the
order in which the chain first meets them, flops of a leaf in chain order,
and no chain ends on a synchronizer's first stage. 10,692 of the 12,152
shift steps then lie within one leaf. The scan-shift check reads the order
that the tree stage writes.

Results
-------

R06 (commit 920820c, clean checkout, ``make signoff``) gave SIGNOFF FAIL on
two checks. Hold missed by 0.9 ps at FF in the functional mode, from
scan_in[14] to the first flop of chain 14. The record check failed because
cell area and wire length had moved by more than 2% from the recorded figures.

The flow had timed that path with 2 ps to spare. Sign-off takes each
corner's port budgets from a reference register of its own, nearest to that
corner's mean clock arrival. The flow's session holds both corners, and its
reference register, nearest to the mean at both, sits a few ps away at FF.
The ECO stage now repairs input-port hold against minimum input delays 6 ps
below the budgets of 0, keeping 30 ps of setup slack in hand. On the R06
route that added 41 hold buffers.

R07 (commit c81d551, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``)
gave SIGNOFF PASS, with the record check writing its 20 figures into
``runs/signoff.csv`` rather than comparing them. R08 (commit 1daaa86, which
holds those figures, clean checkout, ``make signoff``, 16.7 minutes) gave
SIGNOFF PASS with 29 checks passed, the record check among them, and every
figure equal to R07's.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: R05 against R08
   :header-rows: 1

   * - Figure
     - R05
     - R08
   * - Setup slack, func, SS
     - +28.3 ps
     - +34.0 ps
   * - Worst hold slack, FF
     - +4.7 ps
     - +6.6 ps
   * - Placed cells
     - 77,252
     - 72,561
   * - Hold buffers (in front of scan inputs)
     - 11,254 (6,670)
     - 6,506 (1,207)
   * - Cell area, placed utilization
     - 11,095 um², 58.9%
     - 10,718 um², 57.5%
   * - Wire length
     - 432,123 um
     - 417,405 um
   * - Power on the workload, TT
     - 45.9 mW
     - 45.8 mW
   * - Static IR drop, VDD
     - 2.34%
     - 2.34%
   * - Scoreboard loop slack, extracted
     - +254.6 ps
     - +259.1 ps
   * - Clock latency, skew, slew at TT
     - 258 ps, 18 ps, 24.5 ps
     - 261 ps, 19 ps, 24.1 ps

The project's own checks pass on the R08 layout: the scan shift through all
16 chains and its broken-chain case, the four-state reset check on the RTL
and the netlist (53 of 53 each) and its two bad inputs, the scoreboard loop at
+259.1 ps, the floorplan and scan check (25 of 25), the SLVT share (0% of
72,561 cells) and the LEF abstract (40 M7 bands, 33.35% of the width, open).

The placed count stays above the planned 50,000: synthesis gives 60,171
cells at SETUP_CYCLES = 6, and the tree and hold repair add about 8,000.

Equivalence with the RTL
------------------------

The equivalence tool's proof of the synthesized netlist against the RTL had
ended without an answer in every job tried. A search that pairs registers by
name showed why: 241 compare points in the sequencer and in the scoreboard's
issue registers differ only where the reference holds x. The RTL reads its
24-entry tables with 5-bit pointers, and a read past the end is x in the
reference. Taken as a free input, that x makes the points differ at pointer
values 24 to 31, which no state after reset holds. With x taken as
don't-care, the proof ends equivalent in about 20 s, in continuous
integration. On R08's build (commit 1daaa86), the RTL job and the
register-by-register proofs of the placed and of the routed netlist against
the synthesized one all end equivalent; the last drops the 82,328 fill, decap
and tap cells of the routed netlist. The job answers not equivalent on a synthesized netlist with
vtx_ready inverted (``make equiv-rtl-bad``, about 3.5 minutes). On a
netlist with one AND gate turned into an OR gate, in the write controls of
the plane-set buffer's SRAM, the job named that gate as the suspect but
found no trace from reset within its 40-minute budget, and ended with no
answer (exit 2). Such a fault is refused, since only exit 0 passes, but it
is not shown to be a difference: a weakness of the job, listed here.
