=================
TSU specification
=================

Design
======

The TSU (lens-matched warp setup unit) sits between the geometry pipeline and
the rasterizer of one graphics cluster. Upstream writes clip-space vertices
(x, y, z and w in IEEE FP32) into 32 slots and then sends triangles as three
slot numbers. The block classifies each triangle conservatively into the lens
quadrants that it covers, by the signs of its vertices against the lens
center, and emits it once per covered quadrant. For each emission it replaces
w with the quadrant's warped w' = w + A·x + B·y, computes 1/w', projects the
vertices to signed 16.8 screen coordinates, culls zero-area and back-facing
results, and builds the z/w' and 1/w' planes (the value at vertex 0 and the x
and y gradients, in FP32). One 384-bit plane set per surviving emission goes
to the rasterizer, and one retire credit per triangle goes back upstream so
that its slots can be reused.

The block is one flat ASAP7 hard macro named ``tsu``. It runs at 900 MHz
(1,111 ps) and holds about 67,000 placed cells (the plan's 50,000 is
corrected under Size) and seven SRAM macros. The warp coefficients, the lens center and the viewport are written over a 32-bit
APB port on its own asynchronous clock. The ports and registers are specified
in the interface specification.

The sustained rate is one triangle-quadrant per ``SETUP_CYCLES`` cycles,
which is the rate of plane setup. ``SETUP_CYCLES`` is the sizing parameter of
the package ``tsu_pkg`` (3 to 6, built at 6), and the PARAMS register
reports the value built. At four cycles, a triangle that lies in one quadrant
issues every four cycles and a four-quadrant triangle every sixteen.

Units
=====

A vertex write stores the position in the vertex buffer (VB) and starts the
class unit, which computes the slot's side bits. A triangle waits until its
slots are classified, then the quadrant sequencer replays it once per covered
quadrant in ascending order. For every triangle-quadrant, the reuse scoreboard
requests a warp of each vertex that is not yet warped for that quadrant, and
issues the emission to plane setup once all three are valid. The warp lane
finishes one vertex-quadrant per cycle into the warped-vertex store (WVS).
Plane setup reads the three warped vertices, culls, builds the planes and
writes the plane-set buffer (PSB), which drains to the east port.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 45 15

   * - Unit
     - Module
     - Function
     - Rate
   * - Input queue
     - ``tsu_input_queue``
     - two-entry queue shared by the vertex and triangle ports, slot-in-use
       test of vertex writes
     - 1 transfer per cycle
   * - Vertex buffer
     - ``tsu_vertex_buffer``
     - VB macros, class unit (two FP32 multiplies, two subtracts, compares),
       per-slot side, loaded and class-pending bits, reclassification sweep
     - 1 vertex per cycle
   * - Quadrant sequencer
     - ``tsu_quadrant_sequencer``
     - triangle table (24 entries, in order from leaving the input queue to
       the credit, which serves as the classification queue and the credit
       FIFO), classification, quadrant replay, slot use counts, in-flight
       limit
     - 1 triangle-quadrant per cycle
   * - Reuse scoreboard
     - ``tsu_scoreboard``
     - 32 slots x 4 quadrants x 2-bit state (empty, pending, valid) in flops,
       request stage, warp-request FIFO (16), look-ahead queue (11) and
       issue register, together 12 triangle-quadrants
     - 1 check per cycle
   * - Warp lane
     - ``tsu_warp_lane``
     - VB read, w', 1/w', projection to signed 16.8, z/w', WVS write
     - 1 vertex-quadrant per cycle
   * - Plane setup
     - ``tsu_plane_setup``
     - three WVS reads, edge vectors, exact area, cull, 1/area, z/w' and 1/w'
       gradients, multipliers shared over ``SETUP_CYCLES``
     - 1 emission per ``SETUP_CYCLES``
   * - Plane-set buffer
     - ``tsu_plane_buffer``
     - 64 entries, write and read on alternate cycles, holding, output and
       skid registers, entry reservation for plane setup
     - 1 read per 2 cycles
   * - Configuration
     - ``tsu_apb_bridge``, ``tsu_config``
     - APB slave on pclk, handshake to the core, 26 configuration words,
       status and counters
     -

The FP32 operators are shared library modules (``tsu_fp_mul``,
``tsu_fp_add``, ``tsu_fp_recip``, ``tsu_fp_from_int``, ``tsu_fp_to_fix``).
Macros, clock gates and synchronizers stand behind wrappers
(``tsu_sram_vb``, ``tsu_sram_wvs``, ``tsu_sram_psb``, ``tsu_clock_gate``,
``tsu_sync``, ``tsu_reset_sync``).

Size
----

The planned size was about 50,000 placed cells, from unit estimates that
sum to 50,500 synthesized cells. The first synthesis at ``SETUP_CYCLES`` = 4
gave 64,282 cells and placement added 3,606 (run R01). ``SETUP_CYCLES`` moves
plane setup alone: 6 shares three FP multipliers and two adders where 4
shares four and three, and gives 60,891 synthesized and 64,447 placed cells
(run R02). No value from 3 to 6 comes near 50,000, so 6, the nearest, is
built, and the planned size was corrected to about 64,000 placed cells before
the clock tree. The design is neither padded nor cut to move it. The
throughput target follows the parameter (0.9 of one emission every six
cycles).

.. list-table:: Cells by unit at SETUP_CYCLES = 6 (``make count``, run R02)
   :header-rows: 1

   * - Unit
     - Cells
     - Estimate before synthesis
   * - Input queue
     - 595
     - with the sequencer
   * - Vertex buffer and class unit
     - 6,321
     - 4,500
   * - Quadrant sequencer
     - 3,758
     - 3,500
   * - Reuse scoreboard
     - 3,699
     - 1,000
   * - Warp lane
     - 24,645
     - 23,000
   * - Plane setup
     - 15,405
     - 14,500
   * - Plane-set buffer
     - 3,198
     - 1,500
   * - Configuration and APB bridge
     - 3,890
     - 2,500
   * - Total
     - 61,547
     - 50,500

The warp lane holds x, y and z for the 13 stages that 1/w' takes (1,248
flops), and each of the scoreboard's 256 state flops carries its own merge
and decoded write.

Scan, the clock tree and repair add to the synthesized count. Scan
substitution swaps each flop for its scan twin and adds no cell. From the
layouts of runs R08 and R10, the placed size is derived as follows.

.. list-table:: Planned placed size at SETUP_CYCLES = 6
   :header-rows: 1

   * - Part
     - Rule
     - Cells
   * - Synthesis
     - the synthesized netlist
     - 60,171
   * - Port buffers
     - one for each port bit
     - 686
   * - Clock tree
     - about one buffer for eight of the 12,175 clock pins
     - 1,500
   * - Setup and slew repair
     - about 6% of the synthesized cells
     - 3,500
   * - Hold repair
     - one hold cell for each input bit, and for the scan and register
       steps between clock gates under different branches
     - 700
   * - Total
     -
     - about 66,600

The planned size is therefore about 67,000 placed cells. It holds only with
the SRAM clocks ahead of the registers and the kit's hold cells (Clock tree,
Hold repair, Cell use): with the SRAMs clocked with the registers and hold
repaired with LVT buffers and padding, the layout of run R08 held 72,561
cells, 6,506 of them hold buffers. The layout of run R10 holds 66,538 cells,
695 of them hold cells. The 50,000 cells of the original plan remain out of
reach, since synthesis alone gives 60,171.

Pipeline and latency
====================

The FP32 operators have the latencies of ``tsu_pkg``: ``FP_MUL_LAT`` = 2 and
``FP_ADD_LAT`` = 2 cycles from input to registered output, and
``FP_RECIP_LAT`` = 1 + 2·``FP_MUL_LAT`` + ``FP_ADD_LAT`` = 7. The conversion
from integer to FP32 takes ``FP_ADD_LAT`` cycles and the conversion to 16.8
fixed point one cycle. Every unit derives its delay-matching registers from
these constants, so that either FP latency can be raised by one for timing
closure without other edits. The budgets below then grow by the counts of
multiplies and adds in their derivations.

The latency that matters is from a triangle's acceptance to its credit, for a
triangle whose new vertex is written in the same cycle, because that triangle
must wait for the class unit and for a new warp. The budget per unit was set
from the FP latencies before the RTL was written. The built column is read
from the RTL at ``SETUP_CYCLES`` = 4 and counts clk edges along the same path.
A directed simulation of the RTL at ``SETUP_CYCLES`` = 6 (one triangle whose
new vertex is written in the same cycle, ret_ready and ps_ready high) gave 54
cycles from acceptance to ret_valid and 55 to ps_valid, as the table
predicts for that value. Each count runs from the clk edge that accepts the
triangle to the first clk edge that samples ret_valid (ps_valid) high: the
block loads ret_valid at the 53rd edge, the 54th samples it, and ps_valid
is first sampled high at the 55th or 56th.

.. list-table:: Latency per unit (clk cycles)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Unit
     - Budget
     - Built
     - Derivation of the budget, and where the built figure comes from
   * - Input queue
     - 1
     - 1
     - accepted at one edge, lands (vertex) and leaves (triangle) at the
       next (``tsu_input_queue``)
   * - Class unit
     - 5
     - 5
     - c·w (``FP_MUL_LAT``), subtract (``FP_ADD_LAT``), side bits registered
       (1). Built as 1 + ``FP_MUL_LAT`` + ``FP_ADD_LAT`` in
       ``tsu_vertex_buffer``. The triangle's classification waits for it.
   * - Classification
     - 1
     - 1
     - quadrant mask from registered side bits. The triangle table write
       and the class register load overlap the class unit
       (``tsu_quadrant_sequencer``).
   * - Request stage
     - 1
     - 1
     - scoreboard read, merge, mark pending, write back (``tsu_scoreboard``)
   * - Warp-request FIFO
     - 1
     - 0
     - registered FIFO. Built, the lane reads the entry in the cycle after
       the request, which is counted as the lane's first stage.
   * - Warp lane
     - 22
     - 23
     - VB read (1), A·x and B·y (``FP_MUL_LAT``), two adds (2·``FP_ADD_LAT``),
       reciprocal (``FP_RECIP_LAT``), x·(1/w') and z·(1/w') (``FP_MUL_LAT``),
       scale (``FP_MUL_LAT``), offset (``FP_ADD_LAT``), fixed point (1), WVS
       write (1). Built with a register for the VB read data, so the WVS
       write is at stage 22 and its edge the 23rd (``tsu_warp_lane``).
   * - Completion
     - 1
     - 1
     - entry valid in the cycle after the WVS write
   * - Look-ahead queue and issue
     - 1
     - 2
     - issue check of the head triangle-quadrant. Built, the issue register
       checks the registered states and registers its own valid.
   * - Plane setup
     - 19
     - 17
     - three WVS reads and their data (4), edge vectors and area (2), cull
       and conversion of the area (``FP_ADD_LAT``), reciprocal
       (``FP_RECIP_LAT``), gradient times 1/area (``FP_MUL_LAT``), one
       shared-multiplier slot (1), plane-set register (1). Built from the
       operation schedule in ``tsu_plane_setup``, which overlaps the
       reciprocal's steps with the gradient terms. The built figure is 17 at
       ``SETUP_CYCLES`` = 3 and 4, and 18 at 5 and 6.
   * - Credit
     - 1
     - 2
     - credit FIFO to the ret_valid flop. Built, the done flag of the
       triangle table is registered before the ret_valid flop.
   * - Acceptance to ret_valid, counted from the clk edge that accepts the
       triangle to the first clk edge that samples ret_valid high
     - 53
     - 53
     - sum of the rows above (built 54 at ``SETUP_CYCLES`` = 5 and 6)
   * - Plane-set buffer
     - 4
     - 3 or 4
     - wait for the write phase, write, read, output register. Built, 4
       when the plane set arrives on a read cycle and waits in the holding
       register. Not in the credit path, because the credit is issued when
       plane setup has finished.

In terms of the package constants the budget from acceptance to ret_valid is
21 + 9·``FP_MUL_LAT`` + 7·``FP_ADD_LAT`` cycles. The part from the request
stage to issue (warp-request FIFO, warp lane, completion, issue) is 25
cycles in the budget and 26 built.

Two limits hold the in-flight work. ``N_TRI`` = 24 triangles may lie between
leaving the input queue and the credit handshake, and ``LOOKAHEAD`` = 12
triangle-quadrants (11 in the look-ahead queue and one in the issue
register) may lie between the request stage and issue. By Little's law, full
rate needs at least latency divided by issue interval in each. With ret_ready
high a triangle is in flight from the edge after its acceptance until the
edge after ret_valid rises, which is as long as the acceptance-to-ret_valid
latency. On a one-quadrant strip the issue interval is ``SETUP_CYCLES``:

.. list-table:: Occupancy needed at full rate
   :header-rows: 1

   * - ``SETUP_CYCLES``
     - Triangles in flight, budget (built)
     - ``N_TRI``
     - Triangle-quadrants waiting for issue, budget (built)
     - ``LOOKAHEAD``
   * - 3
     - 18 (18)
     - 24
     - 9 (9)
     - 12
   * - 4
     - 14 (14)
     - 24
     - 7 (7)
     - 12
   * - 5
     - 11 (11)
     - 24
     - 5 (6)
     - 12
   * - 6
     - 9 (9)
     - 24
     - 5 (5)
     - 12

Both limits cover the latency over the whole range, with six triangles and
three triangle-quadrants to spare at three cycles. On a strip, k triangles in
flight hold k + 2 slots, which is 20 of 32 at three cycles, so the new vertex
of every triangle finds a free slot without waiting for a credit.
Multi-quadrant triangles lengthen the issue interval per triangle and need
less. The throughput run of the testbench measures the rate that these
figures predict.

Arithmetic
==========

The Python model in model/ is the executable form of this section and is
bit-exact with the RTL.

FP32 rules
----------

Every FP32 value is IEEE 754 binary32, with these rules:

* Denormal inputs are read as zero of the same sign.
* A result is computed exactly, rounded to a 24-bit significand to nearest
  with ties to even, with an unbounded exponent. A rounded magnitude below
  2^-126 becomes zero of the result's sign, and a rounded magnitude of 2^128
  or more becomes infinity.
* Every NaN result is the quiet NaN 0x7FC00000, and a NaN input gives that
  NaN.
* fmul: infinity times zero is NaN. The sign is the XOR of the signs, for
  zero and infinite results too.
* fadd: infinity plus opposite infinity is NaN. An exact zero sum is +0,
  except (−0) + (−0) = −0. fsub(a, b) is fadd of a and b with its sign
  flipped.
* i2f(n, k) is the integer n times 2^−k, rounded to FP32. n = 0 gives +0.
* fix(v) is signed 16.8 fixed point in 24-bit two's complement, the integer
  nearest to v·256 with ties to even. If v is NaN or infinite, or the rounded
  value lies outside [−2^23, 2^23 − 1], the result is 0 and the out-of-range
  flag is set.

Reciprocal
----------

recip(x) is a seed table and one Newton-Raphson step:

* x NaN gives NaN, x = ±0 (after denormal flush) gives ±infinity and
  x = ±infinity gives ±0.
* Otherwise x = (−1)^s · m · 2^e with m in [1, 2) and e unbiased. The index i
  is the top seven fraction bits (bits 22:16 of x). The seed table holds
  T[i] = round_half_even(512 / (1 + (2i + 1) / 256)) for i = 0 to 127, which
  are integers from 256 to 511 (T[0] = 510). The seed
  r0 = (−1)^s · (T[i] / 256) · 2^(−e−1) is an exact FP32 value, or ±0 if
  −e−1 < −126.
* t = fmul(x, r0), u = fsub(2.0, t), r1 = fmul(r0, u), and recip(x) = r1.

Side classification
-------------------

The class unit computes four side bits per vertex against the lens center
(cx, cy):

* bad is set if w is not greater than +0 (after denormal flush) or is NaN,
  or if any of x, y, z and w is NaN or infinite.
* px = fmul(cx, w), dx = fsub(x, px), py = fmul(cy, w), dy = fsub(y, py).
* E(v) is the biased exponent field (bits 30:23), 0 for a denormal.
  near_x is set if dx is ±0 or E(dx) + 20 ≤ max(E(x), E(px)), and near_y
  likewise from dy, y and py. A vertex this close to a split line is treated
  as lying on both sides of it.
* If bad, or dx or dy is NaN or infinite, the side bits are all ones.
  Otherwise x_lo = near_x or dx < 0, x_hi = near_x or dx > 0, and y_lo and
  y_hi likewise.
* The bits are packed as side[3:0] = {y_hi, y_lo, x_hi, x_lo}.

Quadrant q (0 to 3) is {y_bit, x_bit}: q0 = (x_lo, y_lo), q1 = (x_hi, y_lo),
q2 = (x_lo, y_hi) and q3 = (x_hi, y_hi). With XL, XH, YL and YH the OR of
each bit over the three vertices, quadrant q is covered if
(x_bit ? XH : XL) and (y_bit ? YH : YL). A triangle covers 1, 2 or 4
quadrants, and its emissions go in ascending q.

Warp
----

Each quadrant q has six configuration words (A, B, scale_x, scale_y,
offset_x, offset_y). One vertex is warped for quadrant q as follows:

* p = fmul(A, x), t = fadd(w, p), r = fmul(B, y), wp = fadd(t, r) (this is
  w').
* iw = recip(wp) (this is 1/w').
* sxf = fadd(fmul(fmul(x, iw), scale_x), offset_x), and syf likewise with y,
  scale_y and offset_y. sx = fix(sxf), sy = fix(syf).
* zw = fmul(z, iw).
* flag_w is set if wp is not greater than +0, is NaN or is infinite.
  flag_nf is set if zw or iw is NaN or infinite. flag_range is set if fix()
  flags sx or sy.

The result is stored as one WVS word (see Memories).

Plane setup
-----------

An emission has the vertices v0, v1 and v2 (the triangle's slots in order)
read from the WVS words of its quadrant.

1. If any vertex has flag_w, the emission is culled and counted as err_wneg.
   Otherwise if any has flag_nf, it is culled and counted as err_nonfinite.
   Otherwise if any has flag_range, it is culled and counted as err_range.
   An emission counts in at most one of these.
2. e1x = sx1 − sx0, e1y = sy1 − sy0, e2x = sx2 − sx0, e2y = sy2 − sy0 as
   25-bit signed integers, and area = e1x·e2y − e2x·e1y as an exact signed
   integer (units of 2^−16 pixel²).
3. If area = 0, the emission is culled as zero_area. Otherwise if
   (cull bit 0 and area < 0) or (cull bit 1 and area > 0), it is culled as
   backface. Duplicate slots always give area 0.
4. FA = i2f(area, 16), ra = recip(FA), E1x = i2f(e1x, 8), E1y = i2f(e1y, 8),
   E2x = i2f(e2x, 8) and E2y = i2f(e2y, 8).
5. For a in (zw, iw): d1 = fsub(a1, a0), d2 = fsub(a2, a0),
   gx = fsub(fmul(d1, E2y), fmul(d2, E1y)),
   gy = fsub(fmul(d2, E1x), fmul(d1, E2x)), da/dx = fmul(gx, ra) and
   da/dy = fmul(gy, ra).
6. An emission that is not culled writes one plane set, with the layout given
   in the interface specification (section Plane set).

The block does not clip. Upstream must clip every triangle to a guard band in
which w' > 0 in every quadrant and every screen coordinate fits 16.8. An
emission that still breaks this is culled by step 1 and counted as an input
error. Every cull reason and every input error has a counter.

Ordering and hazard rules
=========================

These rules hold between the ports, the units and the memories.

1. The vertex and triangle ports share one ready flop and feed one in-order
   input queue of two entries. An entry holds what was accepted in one cycle
   (a vertex write, a triangle or both), and its vertex write is handled
   before its triangle. The ready flop is high when the queue will have a
   free entry in the next cycle, no configuration write is pending and the
   core is out of reset.
2. The head entry's vertex write is tested against the registered
   slot-in-use vector, which holds the triangles that left the queue in
   earlier cycles. A write to a free slot lands in that cycle: it writes the
   VB, sets the slot's loaded and class-pending bits, sets the slot empty in
   all four quadrants of the scoreboard and starts the class unit. A write to
   a slot in use waits at the head, and nothing behind it moves, until the
   slot is free. A triangle in the same entry leaves the queue only after its
   write has landed, in the same cycle at the earliest. At most one entry
   leaves per cycle, so the next head's write is tested a cycle later,
   against a vector that then includes a triangle that left in the previous
   cycle.
3. A slot is in use from the cycle in which a triangle naming it leaves the
   queue until that triangle's credit handshake (ret_valid and ret_ready both
   high). Each slot has a use count, and a triangle counts once per slot even
   if it names the slot twice.
4. A class result clears its slot's class-pending bit only if no younger
   write to the same slot is still in the class unit. A write that lands in
   the same cycle as a result for its slot sets the bit, and the set has
   priority over the clear. A triangle's
   classification waits while any of its slots is class-pending. Older
   triangles never meet a set bit, because no write lands in a slot that an
   unretired triangle names, and for the same reason no warp of a newly
   written slot is pending.
5. A triangle that names a slot whose loaded bit is clear is retired with a
   credit and no emission, and err_unwritten counts it once.
6. At most ``N_TRI`` = 24 triangles lie between leaving the queue and the
   credit handshake. At the limit the head triangle waits, so the queue fills
   and the ready flop falls. Every triangle keeps its entry in the
   sequencer's table of ``N_TRI`` entries until its credit handshake, so a
   held ret_ready never stops plane setup.
7. The request stage merges this cycle's warp completion and vertex
   invalidation into the three states it reads, marks the empty ones
   pending, and writes all three back from the merged value. Without the
   merge, a request that meets a completion writes pending over valid and the
   entry never completes. Every pending entry has exactly one warp in the
   warp-request FIFO, the warp lane or the completion register.
8. Warp requests go into the 16-entry warp-request FIFO, from which the warp
   lane takes one per cycle. The request stage stalls on a registered
   almost-full (fewer than three free entries), so the three requests of one
   triangle-quadrant are never lost. The flag is registered from the count
   after the cycle's pushes and pop, so it is exact and needs no further
   margin.
9. A warp completion sets its scoreboard entry valid in the cycle after its
   WVS write. The issue stage reads the registered states and has no
   completion bypass, so a setup read never meets a write to the same WVS
   entry.
10. Duplicate slots in one triangle request one warp. The emission is then
    zero-area and culled.
11. Emissions leave in triangle order and ascending quadrant order. Credits
    leave in triangle order. A triangle's credit becomes ready when plane
    setup has finished its last emission (culled or written), or at
    classification for a triangle with an unwritten slot, and never ahead of
    an older triangle's credit.
12. Plane setup accepts an emission only while the PSB, with its output
    and skid registers, has a free place reserved for it. A culled emission gives its
    reservation back. A full PSB (ps_ready held low) therefore stops plane
    setup, and with it credits, configuration writes and vertex writes to
    slots in use. The rasterizer must never hold ps_ready low while it waits
    for a credit, a configuration write or any APB transfer.
13. A write to a configuration word (addresses 0x000 to 0x084) first lowers
    the ready flop. It waits until the input queue is empty, no triangle lies
    between the queue and its credit handshake, and the class unit,
    scoreboard, warp lane and plane setup are idle. These idle flags come
    from registers in several units, so they must hold for four consecutive
    cycles to cover work passing between units. Then the write updates the
    word and sets every scoreboard entry empty. A write to LENS_CX or LENS_CY
    also sweeps all 32 slots through the class unit, so every loaded slot
    gets new side bits. After the sweep's last side-bit write, or two cycles
    after the update for other words, the core acknowledges. The ready flop
    rises only once the bridge's open level, which falls with the completing
    pclk edge of the APB transfer, has crossed back to clk, so traffic
    accepted after the transfer completes sees the new configuration.

Two memories can see a read and a write of one entry. Neither happens in one
cycle. A VB write lands only in a free slot (rule 2), while the warp lane
reads only slots of triangles in flight, and the sweep runs only with the
ports low and the block empty (rule 13). No warp of a slot is queued or in the
lane when a write to the slot lands, so the lane's VB read needs no bypass. A WVS entry is written only after it
was marked pending from empty, which needs a landed vertex write, so no
triangle in flight can read the entry while it is being written, and the
setup read of a newly warped entry comes at least one cycle after its write
(rule 9).

Model checking
==============

The ordering and hazard rules were checked in two Murphi models before the
scoreboard RTL was written. Both carry a data version per slot: every
triangle records the version of each slot it names as upstream sees it at
acceptance, and classification and plane setup must read side bits and WVS
entries made from exactly that version. Both models also check for deadlock,
and both end with cover statements that must be reached.

The slot protocol model holds the protocol as messages, so every step of
every unit can interleave with every other. A step that a state does not
expect is an error (a write landing in a slot in use or beside a warp of that
slot, a completion for an entry that is not pending, a second warp request
for one entry, a wrong version at classification or issue, an emission out of
order). The scoreboard pipeline model holds the input queue, sequencer and
scoreboard cycle by cycle, with one rule per clock, every stage reading the
registered state of the cycle, and only the bypass of rule 7. It adds checks
that the warp-request FIFO never overflows, that a setup read never meets a
store write to its entry, and that every pending entry has exactly one warp
in flight, and it bounds the cycles in which work is pending and nothing
moves.

.. list-table:: Model results (rules as specified)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - slot protocol
     - 7,510,534
     - 28,983,333
     - 83 s
     - no error
   * - scoreboard pipeline
     - 4,178,865
     - 19,003,254
     - 79 s
     - no error

The figures are from the model target (``make model``) on four threads.
Each earlier rule, and two planted faults, is kept in the models as a
constant, and the target requires each to fail with its own error:

.. list-table:: Variants that must fail
   :header-rows: 1

   * - Variant
     - Error found
     - Scenario
   * - marked triangle (both models)
     - deadlock
     - A write and a triangle naming a slot in use arrive in one cycle. The
       triangle leaves marked and holds the slot, so after the older triangle
       retires the write waits for the triangle and the triangle for the
       write.
   * - single class-pending bit (both models)
     - classified with another write's side bits
     - Two writes to one free slot land close together and a triangle naming
       the slot follows. The first class result clears the bit while the
       second write is still in the class unit.
   * - rasterizer waits for a configuration write (slot protocol)
     - deadlock
     - A two-quadrant triangle fills the plane-set buffer with its first
       emission. A configuration write waits for its credit, the credit for
       the second emission's reservation, and ps_ready for the configuration
       write.
   * - no almost-full stall (scoreboard pipeline, planted)
     - warp-request FIFO overflow
     - A triangle naming three new slots covers two quadrants and pushes
       three requests in each of two cycles.
   * - no completion merge (scoreboard pipeline, planted)
     - pending entry without a warp
     - A request reads an entry as pending in the cycle its warp completes
       and writes pending back over the completion.

The models decided these points, which rules 2, 4, 7, 8, 9, 12 and 13 now
state: one queue entry leaves per cycle and the next write is tested against
the registered vector a cycle later, a triangle leaves only after its own
entry's write has landed, a landing write's set of class-pending wins over a
result's clear, the request stage writes back from the merged state, the
almost-full margin equals the three requests of one triangle-quadrant, the
issue stage has no completion bypass, plane setup reserves PSB space, and a
configuration write applies only with the block empty. The credit of a
triangle with an unwritten slot waits behind older credits (rule 11). Each
counterexample is also a directed testbench case.

What the models leave out:

* Slot protocol model. Cycle timing, the FP data and the lens-center
  arithmetic are left out. Side bits are reduced to the write version they
  came from, and the quadrant cover is chosen freely at classification. A
  triangle names a set of slots, so corner order and duplicate slots are not
  distinguished, and the sweep after a lens-center write is one step. The
  size is 2 slots, 2 quadrants, 3 triangles, 3 writes and 1 configuration
  write per run, with ``N_TRI`` = 2 and queues of 2 (plane-set buffer 1).
* Scoreboard pipeline model. Configuration writes, the sweep, culling and
  the PSB's alternate-cycle access are left out, ps_ready and ret_ready are
  one bit, and the latencies are shortened (class unit, warp lane and plane
  setup 2 cycles each). The size is 3 slots (so one triangle-quadrant can
  raise three requests), 2 quadrants, 2 triangles and 3 writes, with
  ``N_TRI`` = 2, queues of 2 and a warp-request FIFO of 4 entries, cut so
  that the margin of 3 still matters.

Memories
========

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Contents
     - Access per cycle
   * - VB (3)
     - fakeregfile_32x46
     - 32 x 138
     - x, y, z, w of one slot
     - 1 write (input queue), 1 read (warp lane or sweep)
   * - WVS (2)
     - fakeregfile_128x64
     - 128 x 128
     - warped vertex of one slot and quadrant
     - 1 write (warp lane), 1 read (plane setup)
   * - PSB (2)
     - fakeram7_64x256
     - 64 x 512
     - one 384-bit plane set
     - write on even cycles, read on odd cycles

Every macro runs on clk, and a read returns data in the cycle after its
enable. The macro views are typical-only, so timing carries the 10% derate
that sign-off applies, and figures that rest on these views are estimates.

.. list-table:: VB word (address = slot)
   :header-rows: 1

   * - Bits
     - Field
     - Macro
   * - 31:0
     - x
     - VB0 bits 31:0
   * - 63:32
     - y
     - VB0 bits 45:32, VB1 bits 17:0
   * - 95:64
     - z
     - VB1 bits 45:18, VB2 bits 3:0
   * - 127:96
     - w
     - VB2 bits 35:4
   * - 137:128
     - unused, masked off on write, ignored on read
     - VB2 bits 45:36

.. list-table:: WVS word (address = {slot, quadrant}, 7 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - sx (signed 16.8)
   * - 47:24
     - sy (signed 16.8)
   * - 79:48
     - zw (z/w', FP32)
   * - 111:80
     - iw (1/w', FP32)
   * - 112
     - flag_w
   * - 113
     - flag_nf
   * - 114
     - flag_range
   * - 127:115
     - zero

WVS0 holds bits 63:0 and WVS1 bits 127:64.

PSB0 holds bits 191:0 of the plane set and PSB1 bits 383:192, each in bits
191:0 of its 256-bit word. The upper 64 bits of every PSB word are written 0
and never read. A phase flop, reset to 0, selects writes on even cycles and
reads on odd cycles, so the buffer drains at up to one plane set per two
cycles, faster than plane setup fills it at three cycles or more. A plane set
that arrives on a read cycle waits one cycle in a holding register. The macros
are followed by an output register and a skid register, so the buffer holds
66 plane sets, and plane setup reserves one of these 66 places for every
emission that it accepts (ordering rule 12).

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - clk
     - clk
     - 1,111 ps (900 MHz)
     - 10 ns
   * - pclk
     - pclk
     - 5 ns (200 MHz), asynchronous to clk
     - 10 ns

The clock uncertainty is 33 ps for setup and 10 ps for hold, with 5% OCV.
Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. Port budgets
count from the mean clock arrival at the registers, taken at each corner
from the register nearest that corner's mean. The layout's ECO stage repairs
input-port hold against minimum delays 6 ps below the budgets, keeping 30 ps
of setup slack, because the flow holds both corners in one session and takes
its reference from a register that can sit a few ps away at FF.

The two domains meet only in the configuration handshake:

* The bridge (pclk) holds address, write data and direction stable and raises
  a request level. The core synchronizes the request in two flops, copies
  address, data and direction into its own registers when it takes the
  request, acts, and raises an acknowledge level. It also raises a busy level
  from taking the request until it has finished.
* A read loads a core read-data register when the request is taken. A core
  reset does not clear this register.
* The bridge synchronizes acknowledge and busy in two flops each, captures
  the read data, and drops the request. The core drops acknowledge when it
  sees the request low.
* The bridge also synchronizes the raw rst_n pin into pclk and keeps a sticky
  flag per transfer.
* The bridge also holds an open level from the start of a transfer until its
  completing edge. The core keeps the vertex and triangle ports closed after
  a configuration write until this level, synchronized in two flops, falls.

Every path between the domains ends in a synchronizer's first stage or is
held stable by the handshake. These paths carry no setup check against the
other clock. Each is bounded by a maximum delay of 1,111 ps, the shorter of
the two periods, in both directions and without a hold check, which keeps a
qualified bus well inside the two-stage delay of its qualifier. The reset
pins rst_n and presetn get the same bound.

Clock tree
----------

The clk pin stands on the south edge at 57% of its width, below the warp
lane, so the tree's root lies near the middle of the sinks. The tree is
built on M5 wires, whose resistance is a third of the platform's default
clock estimate, with its skew bounded to 25 ps so that the registers at the
ports stay well within 5% of the period (55 ps) of the mean arrival, as the
port budgets require.
Clock gates sit one level up in their branches, and the builder balances the
gated branches against the free ones.

Each SRAM clock pin gets a leaf buffer of its own, which the builder pads
with a chain of small buffers to the registers' latency. The macros ask
50 ps of hold at every data, address and enable input, and the registers that
feed them give about 53 ps of clock-to-output and logic at FF, so with equal
clocks every such input needs hold cells. Once the tree is built, each SRAM
leaf buffer is therefore fed from higher up its own branch, at the buffer
output whose fast arrival lies nearest 40 ps ahead of its present input, and
the padding chain is removed. The SRAM pins then run 25 to 30 ps ahead of the
registers' mean arrival at FF and 60 to 70 ps at SS (run R10). The inputs give up that much setup
slack, of which they have more than 200 ps at SS, and the read paths gain
it. The SRAMs are on no port path, so the port skew limit does not apply to
them.

.. list-table:: Clock tree at sign-off (run R10)
   :header-rows: 1

   * - Figure
     - Value
   * - Latency (mean, at the registers, SS)
     - 258 ps
   * - Skew
     - 21.5 ps
   * - Slew at register clock pins, TT
     - 23.7 ps
   * - Skew at the port registers, SS, TT and FF
     - 9.0, 6.6 and 7.0 ps

Hold repair
-----------

Hold is repaired at SS and FF to a margin of 2 ps, after the tree, after
global routing and in the ECO stage on the extracted routing. Only the kit's
hold cells HB1xp67 to HB4xp67 in RVT are used (Cell use), and an end that
already meets the margin gets no padding. Each of the three causes below was
read from the FF hold paths of the layout before repair (run record R09
and R10: hold repair at its causes).

* SRAM inputs miss by up to 33 ps, for the 50 ps of hold that the macros ask.
  The early SRAM clock removes these.
* Input ports miss by up to 29 ps. Their minimum delay of 0 counts from a
  reference register whose clock is taken early, while the capturing
  register's clock is taken late, so the two derates alone cost about 16 ps
  at FF. One hold cell per input bit covers it.
* Register-to-register steps between two clock gates, such as the stages of
  the warp lane's delay lines and the scan steps between leaves, share only
  the first levels of the tree. The reconvergence credit then takes back 2
  to 15 ps of the derates, and about 30 ps of skew and derate at FF stand
  against 35 ps of clock-to-output. These meet the margin narrowly or miss by
  up to 15 ps.

Resets
======

rst_n resets the clk domain and presetn the pclk domain. Each goes through a
two-flop synchronizer (``tsu_reset_sync``) that drives an active-high
synchronous reset. ASAP7 scan flops have no reset pin, so every flop with a
reset uses a synchronous one. Datapath registers guarded by a valid bit have
no reset. Every clock gate's enable includes its domain's synchronized reset,
so the clear reaches gated registers.

Minimum lengths
---------------

.. list-table:: Reset length derivation
   :header-rows: 1

   * - Step
     - rst_n (clk cycles)
     - presetn (pclk cycles)
   * - First synchronizer stage samples the asynchronous low level
     - 1
     - 1
   * - Second synchronizer stage
     - 1
     - 1
   * - Clock gate latches the reset into its enable
     - 1
     - 1
   * - Synchronous clear at the next edge
     - 1
     - 1
   * - Own domain total
     - 4
     - 4
   * - Bridge sees the core reset: the low level must span one whole pclk
       period plus the sampling window (5 ns is 4.5 clk cycles)
     - 5
     -
   * - Specified minimum
     - 8 (8.9 ns)
     - 4 (20 ns)

rst_n must stay low for at least 8 clk cycles. The core needs 4, and the
bridge's synchronizer needs the level to last more than one pclk period so
that at least one pclk edge samples it cleanly. Without that, a short core
reset could clear the configuration words under an APB read that then
completes without an error. Eight cycles (8.9 ns) covers the 5 ns period and
the sampling window with 3 cycles to spare. presetn must stay low for at
least 4 pclk cycles. The core takes no part in an APB reset, because the
bridge waits for the core's handshake to end before it accepts a new
transfer. Both lengths apply with the clocks running.

Core reset alone
----------------

A core reset clears the input queue, every pipeline valid bit, the
scoreboard (every entry empty), the loaded, class-pending and side bits, the
slot use counts and the in-flight count, the triangle table, the
warp-request FIFO, the look-ahead queue, the PSB pointers, reservations and
holding, output and skid registers, the configuration words (to their reset values), the counters and
the core side of the handshake. SRAM contents are kept and are don't-care,
because every slot is unloaded and every scoreboard entry empty. Triangles in
flight and plane sets in the PSB are dropped with no credit, so upstream must
treat every slot as free and every triangle as dropped after a core reset. A
triangle that names a slot not written since the reset is retired as
unwritten (rule 5).

The bridge is not reset. An APB transfer that overlaps a core reset ends with
PSLVERR, and its write may or may not take effect. After capturing the
core's answer the bridge waits three more pclk cycles, and if the sticky
rst_n flag was set at any time during the transfer, it completes with
PSLVERR. Read data is returned from the core's read-data register, which the
reset does not clear, so an overlapping read never returns data cleared in
mid-capture without an error.

APB reset alone
---------------

An APB reset clears the bridge: its transfer state, the request, the open
level, the synchronizers, the sticky flag and the apb_pready, apb_pslverr
and apb_prdata flops. The core keeps its configuration, counters and traffic. A
core action already taken runs to completion and its acknowledge is
discarded. After the reset the bridge waits three pclk cycles, and then
keeps apb_pready low for a new transfer until the synchronized acknowledge
and busy are both low, so no acknowledge
of an action begun before the reset can complete a later transfer. A write
that was in progress at the APB reset may or may not take effect.

Both resets
-----------

With both resets asserted, every register of the block is cleared as above.
The bridge starts no transfer until its own reset has ended. A transfer
presented while the bridge sees rst_n low starts only once it sees rst_n
high, at the second pclk edge after the first that samples it high, and
completes normally. Only a transfer that starts before the bridge sees the
core reset, while rst_n is low or less than three pclk edges after it has
risen, can overlap the core reset as the bridge sees it and then ends with
PSLVERR. The first transfer that starts later completes normally. The exact
windows are given in the interface specification, section Resets.

Modes
=====

The block has three modes, each with its own constraints:

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk 1,111 ps, pclk 5 ns
   * - shift
     - 1
     - 1
     - clk and pclk 10 ns, rst_n and presetn held high
   * - capture
     - 1
     - 0
     - one pulse of clk or of pclk in a 10 ns cycle, rst_n and presetn held
       high

Design for test
===============

Every flop is a mux-D scan flop with an inverting output (SDFH, QN only), so
the chains invert between cells. There are 16 chains. Fifteen run on clk and
are balanced by length. The sixteenth holds the pclk flops and is shorter.
Chains are stitched after placement by location, and chain k runs from
scan_in[k] to scan_out[k], with the pclk chain as chain 15. Once the clock
tree is built, each chain is ordered anew by clock leaf, before hold repair:
it keeps its flops, its first flop and its ports, the flops of one leaf net
follow each other, leaves come in the order in which the chain first meets
them, and the flops of a leaf keep their order. A shift step between two
flops of one leaf shares the whole clock path, so the reconvergence credit
takes back the derate and the step meets hold without a buffer. No chain ends
on the first stage of a synchronizer, to avoid a metastable value at a scan
output.

scan_mode is static in test. It adds each raw reset pin to its
synchronizer's output, so the reset is controllable from the pins.
scan_en drives the test enable of every clock gate, so every register bank
shifts. Clock gates (``tsu_clock_gate`` around ICGx1_ASAP7_75t_R) sit on every
register bank of 16 or more bits that loads on an enable or a stage valid.

Scan test
=========

Every register of the block is a mux-D scan flop on one of 16 chains, and
every clock gate takes scan_en as its test enable. Chains 0 to 14 hold the
clk registers and chain 15 the pclk registers. The block has no on-chip clock
controller, so every test clock pulse comes from the tester through the clk
and pclk pins. Test runs at 100 MHz on both clocks.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Through test
     - Shift cycle
     - Capture cycle
   * - scan_mode
     - 1
     - 1
     - 1
   * - scan_en
     - changes only in a cycle without a pulse
     - 1
     - 0
   * - rst_n, presetn
     - 1
     - 1
     - 1
   * - clk, pclk
     - 10 ns tester cycle, a pulse high for the first 5 ns
     - both pulse
     - one of the two pulses
   * - functional inputs
     - applied 0 to 3 ns into a cycle
     - don't care
     - the pattern's values
   * - functional outputs
     - strobed from 3 ns before a cycle's end
     - not strobed
     - strobed in the cycle before the pulse
   * - scan_out
     - strobed from 3 ns before a cycle's end
     - strobed before each pulse
     - strobed in the cycle after the pulse

Capture procedure
-----------------

A pattern is applied in this order. Each step is one or more 10 ns tester
cycles.

1. Load. scan_en is 1, and every cycle pulses clk and pclk together. The
   longest chain sets the number of cycles (803 in every release so far, see
   the integration notes), and shorter chains take leading padding bits.
   The unload of the previous pattern overlaps the load.
2. Set-up cycle. No clock pulses. scan_en falls to 0 and the functional
   inputs take the pattern's values, both within 3 ns of the cycle's start.
   The functional outputs are strobed at the end of this cycle.
3. Capture cycle. Exactly one clock pulses, clk for a clk pattern or pclk for
   a pclk pattern.
4. Recovery cycle. No clock pulses. scan_en rises to 1 within 3 ns of the
   cycle's start. scan_out is strobed at the end of this cycle, because it
   shows each chain's last flop from the capture pulse on.
5. Unload. As the load, while the next pattern is shifted in. scan_out is
   strobed at the end of every unload cycle but the last.

scan_mode stays at 1 from the first load to the last unload. It adds each
reset pin, through a bypass gate, to the output of its synchronizer, so a
domain is in reset while its pin is low or its synchronizer's second stage is
set. The tester holds both pins at 1, so the bypass is inactive, and the
reset that a capture applies is the loaded state of the second stage
(u_core_reset.held, u_apb_reset.held). It drives the synchronous reset of its
domain as in functional operation. A pattern that loads that stage with 1
therefore tests the reset of every register that has one, and the tester
never drives a reset pin during test. Because both pins stay constant, the
pin paths into the first stage of the two reset synchronizers and of the
bridge's rst_n synchronizer (u_apb_bridge.u_core_reset_sync) are not
exercised. A stuck-at fault on those inputs and on the bypass gates' pin
inputs is therefore undetected, and no reset path from a pin is timed in
test.

A capture pulses one clock only, and the pattern generator's clock rules
must never pulse clk and pclk in the same capture. The crossings between clk
and pclk pass through two-flop synchronizers or are held by the handshake,
and in functional operation each direction is bounded by a maximum delay of
one clk period without a hold check. The two clock trees are not balanced
against each other. At SS the pclk tree reaches its registers some 80 to
110 ps before the clk tree in the releases so far, so with both clocks
pulsed in one cycle a crossing's source could change before its destination
samples it, and every crossing would need a hold check that the released
layouts were not built for. With one clock per capture, the registers of the
other domain last changed at the final load cycle, two tester cycles before
the pulse, and no edge of their clock comes near it. Each crossing keeps its
functional bound and needs no hold check. A synchronizer's first stage
captures the value that its source register was loaded with, and a register
behind a clock gate does so when its gate is open, so a crossing is tested
by a pattern of the destination's clock.

Registers of the domain that does not pulse keep their loaded value through
the capture cycle and are unloaded unchanged.

SRAM macros
-----------

The seven SRAM macros have no scan access, and their clock is clk. Every
load cycle can read or write them, because their enables, addresses and data
come from registers that are shifting, so their contents and their read data
are unknown at the capture pulse. A clk capture writes or reads them as in
functional operation, and the flops behind them sample the read data that
the last load cycle left. A scan flop whose combinational fan-in (to its D
pin, or to the enable of the clock gate that clocks it) reaches a macro's
read data captures an unknown value in a clk pattern. The tester must treat
these bits as unknown and mask them at unload. The integration notes give
their number for each release, and the build writes their chain and
position. A pclk pattern captures no macro output. The macros' inputs are
not observed by any scan flop, so their logic up to the macro pins is
observed only through its other loads.

scan_en
-------

Case analysis holds scan_en at 1 in shift and at 0 in capture, so neither
mode times its own tree. The procedure changes scan_en only in a cycle
without a clock pulse, at most 3 ns into the cycle, and the next pulse
comes at the start of the following cycle. Its delay from the pin to every
scan-enable pin of a scan flop and every test-enable pin of a clock gate must
therefore meet the setup of that pin against the next edge of its clock,
7 ns after the latest change, including the clock's insertion delay. The last
pulse before a change came a full cycle earlier, so the change cannot reach
a pin within that pulse's hold window. The bound is timed on each routed
layout at SS and FF from the pin (``make scan-enable-bound``), and the check
fails if any such pin has no timed path from scan_en or is tied, other than
a spare flop's.

At-speed test
-------------

At-speed capture is not supported, so transition and path-delay faults at
900 MHz are not tested. The block has no on-chip clock controller, and the
procedure gives one pulse per capture from the tester's 100 MHz clock, so
the patterns target stuck-at faults. A launch and a capture pulse 1,111 ps
apart, from a clock controller at the top, would use paths that the
functional mode times, but such a capture is neither specified nor signed
off for this block.

Floorplan
=========

The outline is a 1.4:1 rectangle with its long side horizontal, sized for
53% starting utilization. Utilization counts the cells after scan
substitution plus the macros, over the core area.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 3
     - 306
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - 562
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3,112
   * - Total
     -
     - 7
     - 3,980

With the estimate of 6,600 um² of cells after scan substitution, the core
would need (6,600 + 3,980) / 0.53 = 19,960 um², 167 x 119 um at 1.4:1. The
outline is derived the same way from the synthesized netlist: at
``SETUP_CYCLES`` = 6 the cells take 9,706 um² after scan substitution, so the
core needs (9,706 + 3,980) / 0.53 = 25,823 um², which at 1.4:1 and whole rows
(0.27 um) and sites (0.054 um) is 190.512 x 136.080 um (52.79%, run R02).
A margin of 1.08 um (four rows) on every side gives a die of 192.672 x
138.240 um. The outline is frozen from this derivation at RTL freeze.

Macro placement follows the data flow from west to east. Every macro has
all its signal pins on its left edge (M4), so each is mirrored where needed
to face the logic it serves. Macros are placed flush with the core edges,
because rows narrower than 14 um beside a macro get no tap cells.

.. list-table:: Macro placement (planning size)
   :header-rows: 1

   * - Macros
     - Position
     - Pins face
     - Column
   * - VB0 to VB2
     - one column, flush with the west edge from the north corner
     - east, towards the vertex intake and the warp lane
     - 6.08 x 50.4 um
   * - WVS0, WVS1
     - one column, flush with the north edge, between the warp lane and
       plane setup
     - west, towards the warp lane
     - 8.36 x 67.2 um
   * - PSB0, PSB1
     - one column, flush with the east and north edges
     - west, towards plane setup
     - 33.25 x 93.6 um

The two WVS macros are stacked in one column, never side by side, because
one macro's pins would face the other's back. The PSB column leaves 25.4 um
of rows below it at the east edge, which is more than the 14 um that taps
need. The reuse scoreboard and the quadrant sequencer form one compact
cluster near the triangle pins, so the scoreboard loop stays short.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer and span
   * - west
     - ``tri_``, ``ret_``, ``vtx_``
     - 188
     - M4, below the VB column
   * - east
     - ``ps_``
     - 386
     - M6, in front of the PSB column
   * - south
     - clk, rst_n, pclk, presetn, ``apb_``, ``scan_``
     - 119
     - M5

The plane-set bus runs from the output register over the PSB macros on M6.
The macros block M1 to M4, and M5 and M7 run vertically, so M6 is the only
layer that can carry it east. The 386 east pins fit on the 93.6 um of edge in
front of the PSB at a mean pitch of 0.24 um, which is more than three M6
tracks (0.064 um). At the planning size the 188 west pins have about 64 um
below the VB column, a mean pitch of 0.34 um or seven M4 tracks.

Layers and power
================

Signals use M1 to M7. The router is given M2 to M7, so M1 stays inside the
cells. M8 and M9 carry the power mesh, joined to the M1 and M2 rails by via
stacks through power stripes on M5.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, pitch (um)
   * - M1, M2
     - rails along every row
     - 0.018, 0.54
   * - M5
     - VDD and VSS pairs, 0.6 apart, in the open part of each M7 period
     - 0.12, 4.8
   * - M8
     - VDD and VSS pairs
     - 0.6, 4.8
   * - M9
     - VDD and VSS pairs, the block's supply pins
     - 1.6, 9.6

Each macro gets M5 pairs of its own over its M4 supply straps, joined to M4
below and to M8 above, placed from the macro's edge so that they also stand
in the open part of the M7 periods. The M8 straps are no wider than 0.64 um,
because every M5-to-M8 stack leaves an M6 pad as tall as the strap, and M6
allows no shape taller than 0.64 um.

The GPU top keeps a third of the M7 tracks for its own buses. In the block
this is a set of vertical routing-blockage bands on M7, one third of each
period wide. The layout settings use a period of 4.8 um (75 M7 tracks) and a
band of 1.6 um (25 tracks). The bands carry no block power, and the M5
stripes and the via stacks stand in the open part of each period, so no
stack enters a band. The LEF abstract leaves the bands open. Long vertical
routes therefore get two thirds of M7.

Static IR drop must be at most 3% of the supply on each rail, with macro
power of 0.5 mW per VB macro, 1.2 mW per WVS macro and 2.0 mW per PSB macro
and the cell power from the testbench's workload activity.

Cell use
========

The limits allow SLVT in at most 32% of the cells and put no bound on LVT
or RVT. Releases 1.0 and 1.1 are built in LVT, which meets the scoreboard
loop at SS, so no step spends SLVT leakage, and the kit's RVT hold cells carry
hold repair. The 1 GHz grade takes SLVT where its paths need it (section
The 1 GHz grade).

.. list-table:: Cells by step
   :header-rows: 1
   :widths: 18 40 42

   * - Step
     - Cells
     - Reason
   * - Synthesis
     - LVT logic and flops; the RVT clock gate ICGx1 of ``tsu_clock_gate``
     - LVT fits about 17 logic levels in the period at SS, RVT about 13, and
       the loop needs the former. The kit's only integrated clock gate is
       taken in RVT, in the wrapper alone.
   * - Scan substitution
     - SDFHx1 to SDFHx3 in LVT for DFFHQNx1 to DFFHQNx3
     - the scan twins of the flops synthesis uses
   * - Setup and slew repair
     - LVT
     - as synthesis; the loop meets its target without SLVT
   * - Clock tree
     - LVT buffers of the BUFx10 family, the RVT clock gates from synthesis
     - strong buffers for sharp edges on M5 wires
   * - Hold repair
     - HB1xp67 to HB4xp67 in RVT, nothing else
     - 16 to 47 ps each at FF, against 12 ps for an LVT BUFx2 of about the
       same area, so one cell mends what took three to four. RVT gives the
       most delay per cell and the least leakage, and hold ends have setup
       slack to spare.

Every step keeps out the platform's narrow sizes (``*xp*``, ``*x1p*``) and
DFFHQx4, which has no scan twin, and synthesis also keeps out the
asynchronous and latch cells. The hold cells are narrow sizes, so before the
flow was allowed them, 48 copies of each, in RVT and in LVT and in all four
orientations, were placed and routed with the block's settings beside a
control of BUFx2 buffers (``make cell-sample``, run record Sample layout of
the kit's hold cells). The router reached every pin and left no violation,
and the kit's deck found the same 28 markers in the sample as in the control,
none of them on or beside a hold cell. HB4xp67's input pin offers three M2
tracks where the others offer four, which the router met. The deck has no
rule for the edge where an RVT cell meets an LVT cell, so that edge is not
checked. On the block (run R10), 630 hold cells routed with no router
violation, and the sign-off DRC and LVS passed.

Scoreboard loop
===============

The scoreboard loop is the path that sets the clock. In one cycle the request
stage reads the three slots' states for its quadrant, merges this cycle's
warp completion and vertex invalidation, marks empty entries pending,
requests their warps and writes the states back, so that the next
triangle-quadrant, which usually shares two vertices, sees the marks. The
loop carries no multicycle or false-path exception. The state array is built
from flops with one-hot slot selects in LVT or SLVT (about 17 logic levels
fit in the period at SS, RVT about 13) and is placed as one compact cluster.
The loop gets its own slack report at SS, which must show zero or better.

Measured targets
================

The testbench's throughput run sends a strip-ordered mesh that brings one new
vertex per triangle. It prints the emission rate per cycle and
``SETUP_CYCLES``, and the rate times ``SETUP_CYCLES`` must be at least 0.9
(0.225 emissions per cycle at four cycles). The run also gives the activity
for power analysis.

Revisions
=========

Release 1.0 is the layout that the GPU top integrates. Release 1.1 changes
two things that software sees. The eight event counters hold at 0xFFFFFFFF
instead of wrapping to 0, and ID reads 0x54535502 in place of 0x54535501.
CONTROL.CLEAR still sets the counters to 0 and still wins over an event in
the same cycle. The interface specification gives the register behaviour of
both releases.

Release 1.1 is an ECO on the routed database of release 1.0, so the pins,
the outline, the LEF abstract, the M7 bands, the scan chains and the clock
tree are those of release 1.0. The RTL of release 1.0 stays in ``rtl/``, and
make still rebuilds its database. The changes to the RTL, the reference
model and the testbench are patches in ``eco/``, which make applies to a
copy of the sources in the build folder.

The counter keeps its register kind and its clock-gate enable (event, clear
or reset). It adds ``~&count_q`` instead of one, so at the top value it adds
nothing. The registers therefore keep their names, and no clock gate or
clock net changes. The patch changes the next state of the 256 counter bits
and of bits 0 and 1 of the configuration unit's response register, which
carry the ID's two changed bits.

The ECO stage synthesizes the patched copy with release 1.0's script and
copies the fan-in cones of those registers from that netlist into the
database. Register names match between the two netlists, but gate and net
names do not, so the cones are copied down to registers, ports and the named
cells that the database holds. The gates that the old cones leave without
loads are removed. The new cells are placed with every other cell locked.
Repair then buffers and sizes the new cells alone, with every start cell and
every untouched net held. Only the nets whose pins changed are routed
again, though the detailed router moves some neighbouring wires to make
room. A second repair round follows where a routed new path has less than
20 ps of setup slack. The patch's size is computed from the edit list
before any layout step, and the ECO's sign-off configuration holds it as
its goals.

The 1 GHz grade
===============

The GPU's faster bin runs its graphics clusters at 1 GHz. Its TSU, release
1.2, is release 1.1's function (saturating counters, ID 0x54535502) in a new
layout with clk at 1,000 ps. It keeps release 1.0's outline, pins, pin order,
M7 bands, scan ports and power grid, so that it drops into the same place in
the top with the same abstract pins. The grade's limits are release 1.0's
with clk at 1,000 ps in the functional mode. pclk, scan shift, the
uncertainty, the derates, the corners, the IR-drop limit, the layers, the
SLVT share and the throughput goal are unchanged. The port budgets are
unchanged in picoseconds, because the top keeps its side of the boundary as
it is, so the whole cut of 111 ps falls inside the block.

Budgets at 1,000 ps
-------------------

A register-to-register path has 1,000 ps less 33 ps of uncertainty, about
25 ps of setup and about 90 ps of clock-to-output at SS, which leaves about
850 ps of data path after the 5% late derate, or about 810 ps of cell and
wire delay. The clock's derate on the branches that launch and capture do
not share costs another 10 to 15 ps. The macros' typical views carry the
10% derate, so an SRAM read gives 240 ps of its 218 ps access and an SRAM
write asks 55 ps of its 50 ps setup. The SRAM clocks lead the registers by
60 to 70 ps at SS (section Clock tree), which the read paths gain and the
write paths lose. A port path has the period less its outside budget.

.. list-table:: Path classes at 1,000 ps (SS, 5% derates, 33 ps uncertainty)
   :header-rows: 1
   :widths: 22 26 22 30

   * - Class
     - Budget inside the block
     - Release 1.1's layout at 1,000 ps (run R19)
     - What closes it
   * - Warp lane FP stages (multipliers, adders, reciprocal)
     - about 810 ps of cells and wire
     - -85 to -72 ps, 24 to 29 levels, 900 to 940 ps of cells
     - SLVT where synthesis at 1,000 ps needs it, SLVT swaps and rebuilt
       cones in repair
   * - Plane setup (shared multipliers and adders behind the stage select,
       area)
     - about 810 ps
     - -86 ps (select to multiplier), -84 ps (to adder), -77 ps (area)
     - as above
   * - Class unit, configuration counters
     - about 810 ps
     - -81 ps and -90 ps
     - as above
   * - SRAM read (WVS to plane setup, VB to the class unit, PSB to the
       output register)
     - 1,000 + 65 - 33 - 240 - 25, about 765 ps of logic
     - +29 ps (WVS0, 20 levels), VB +523 ps, PSB +642 ps
     - no change needed
   * - SRAM write (address, data and enables)
     - 1,000 - 65 - 33 - 55 - 90, about 755 ps of logic
     - +171 ps (VB write enable, 15 levels), PSB +294 ps, WVS +409 ps
     - no change needed
   * - Inputs vtx_*, tri_* (budget 445 ps outside)
     - 555 ps, less setup and uncertainty
     - +27 ps and +29 ps
     - repair
   * - Input ret_ready (500 ps), ps_ready (555 ps)
     - 500 ps and 445 ps
     - +126 ps and -68 ps (ps_ready to the reservation flag, 12 levels)
     - a rebuilt cone that takes ps_ready to its last gates, and SLVT
   * - Outputs vtx_ready, tri_ready, ret_*, ps_*
     - 555, 500 and 445 ps, less clock-to-output and uncertainty
     - +48, +132 and +64 ps
     - no change needed
   * - APB on pclk, crossings and resets
     - 2,750 ps of the 5 ns pclk period; crossings and reset pins bounded
       by 1,000 ps, the faster period
     - +2,430 ps
     - no change needed
   * - Scoreboard loop
     - as any register-to-register path, with no exception
     - +147 ps
     - no change needed

Implementation
--------------

The grade is built by the same scripts as release 1.0, with the settings
of ``flow/grade_1ghz.tcl`` and the constraints of
``constraints/tsu_1ghz_func.sdc``, which differ from release 1.0's only in
the period and in the 1,000 ps bound on crossings and reset pins. The
shift mode is release 1.0's. Synthesis maps the patched sources to LVT and
SLVT at 1,000 ps, and picks SLVT only where a path needs it, by the cells'
own delay and leakage. Flops that synthesis takes in SLVT get their SLVT
scan twins. Setup repair may swap a cell to SLVT and rebuild the cones of
late paths, which takes a late input such as ps_ready to the last gates of
its cone. After routing, setup is repaired once more at SS alone, because a
session with one corner takes the port budgets from that corner's own mean
clock arrival, as sign-off does. Hold repair, the hold cells and the ECO
stage's guard band are release 1.0's.

The clock tree is built with release 1.0's settings. At 1,000 ps, 5% of the
period is 50 ps, and the tree's skew bound of 25 ps keeps the port registers
well within it. The SRAM clock lead of 40 ps at FF is kept, because the
macros' 50 ps of hold and the registers' clock-to-output do not change with
the period, and the write paths have more than 150 ps of setup to give.

.. list-table:: Clock tree of the grade at sign-off (run R26)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1 (run R15)
   * - Latency (mean, at the registers, SS)
     - 269 ps
     - 258 ps
   * - Skew
     - 42.4 ps
     - 21.5 ps
   * - Skew at the port registers, SS (limit 50 ps)
     - 28.0 ps
     - 8.8 ps
   * - Slew at register clock pins, TT
     - 24.1 ps
     - 23.7 ps

The tree builder reported 19.3 ps of skew at the registers of clk after the
tree. The port skew at sign-off comes from one bank of 64 warp-lane output
flops, one of which heads scan chain 3. The SRAM clock step hangs three SRAM
leaf buffers on the BUFx3 branch buffer that feeds the bank, and the bank's
clock detours through it to the west edge, so it arrives 28 ps after the
mean. Every functional interface lies within 7.5 ps of the mean (run R32).

.. list-table:: Results of the grade (run R26)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, 1,000 ps
     - +26.6 ps (ps_ready to the plane-set buffer's reservation flag)
   * - Hold slack at FF and SS
     - +1.8 ps and +8.6 ps
   * - Scoreboard loop at SS
     - +206.1 ps
   * - Placed cells, SLVT share
     - 65,214, 19.42% SLVT (33.1% of plane setup's cells, 22.9% of the
       warp lane's)
   * - Power on the workload, IR drop
     - 49.48 mW (leakage 1.10 mW), 2.57%
   * - Leakage at SS and FF, no activity (run R32)
     - 2.14 mW and 1.00 mW, of which the SRAM macros 0.90 mW

The spare-cell base
===================

Release 1.3 is the next stepping of the 1 GHz grade, built so that later
fixes can be made in metal alone. It is release 1.1's function at 1,000 ps
(saturating counters, ID 0x54535502) in a new layout with spare cells spread
over the core, and with the revision field of ID driven by tie cells that a
metal change can swap. Its sign-off level is ``tsu_1ghz_spare``, whose
limits are the grade's. It keeps release 1.0's outline, pins, pin order, M7
bands and power grid, so it drops into the same place in the top with the
same abstract pins. It is built by the grade's scripts and settings, with
the spare step and a clock step of its own (sections below); releases 1.0,
1.1 and 1.2 build as before.

Metal-only changes
------------------

A metal-only stepping keeps every mask of the base and changes only the
signal wiring above the cells. In ASAP7's layer map the layers divide as
follows.

.. list-table:: Layers of a metal-only change
   :header-rows: 1
   :widths: 28 22 50

   * - Layers
     - GDS layer
     - In a metal-only change
   * - Well, fin, Gate, GCut, Active, Nselect, Pselect, SDT, SLVT, LVT
     - 1, 2, 7, 10, 11, 12, 13, 88, 97, 98
     - unchanged: the devices and their threshold implants
   * - LIG, LISD, V0, M1
     - 16, 17, 18, 19
     - unchanged: the cells' own wiring and pins
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70
     - signal wiring may change; the supply rails on M2 with their V1
       vias, the M5 stripes, the via stacks and their pads, the macros'
       straps and the block pins on M4, M5 and M6 stay as they are
   * - V7, M8, V8, M9
     - 75, 80, 85, 90
     - unchanged: the power mesh
   * - BOUNDARY
     - 100
     - unchanged

Every cell therefore keeps its master, place and orientation, filler and
decap cells included, and a fix can only rewire cells that the base already
holds. Sign-off's [frozen] check with ``base_layers`` compares exactly that
(the same cells in the same places, fill too). It does not compare wires, so
a stepping's own [frozen] table also keeps the pins and the outline, and
``scripts/stepping_compare.py`` holds the stepping's DEF to the base's cells,
fill and supply wiring and bounds the nets routed again (run R39 rehearsed
a revision stepping so). A change of V1 to M7
still needs the M7 reservation of the top, so a fix routes in the open two
thirds of M7 like the base.

Spare cells
-----------

The spares are chosen from the changes that a stepping usually brings. A
condition that is wrong in one polarity takes an inverter. A missing term of
an enable or a select takes a two-input gate or an AND-OR or OR-AND gate. A
wrong choice between two values takes a multiplexer, and a missing pipeline
stage or state bit takes a flop. A late or weakly driven net takes a buffer,
and a term that must be held constant takes a tie cell. A parity or compare
fix takes an exclusive-OR. The cells are the sizes that synthesis uses for
such logic, all in LVT, so that a fix is as fast as the logic it repairs and
adds no SLVT cell. ASAP7 has no two-input multiplexer cell, so AO22x1 with a
spare inverter on the select serves as one. The flop is SDFHx1, the scan flop
that the design uses.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 22 10 30 38

   * - Cell
     - Count
     - For
     - Inputs tied to
   * - INVx2
     - 2
     - inversion, a multiplexer's select
     - the cluster's first TIELOx1
   * - BUFx2
     - 2
     - drive, delay
     - the first TIELOx1
   * - NAND2x1
     - 2
     - a missing term
     - the first TIELOx1
   * - NOR2x1
     - 2
     - a missing term
     - the second TIELOx1
   * - AOI21x1
     - 1
     - a term added to an existing gate
     - the second TIELOx1
   * - OAI21x1
     - 1
     - a term added to an existing gate
     - the third TIELOx1
   * - AO22x1
     - 1
     - a two-input multiplexer
     - the third TIELOx1
   * - XOR2x1
     - 1
     - parity, compare, a polarity by select
     - the fourth TIELOx1
   * - SDFHx1
     - 2
     - a new register bit
     - D, SI and SE to the fourth TIELOx1, CLK to clk
   * - TIEHIx1
     - 1
     - a constant 1
     - output open
   * - TIELOx1
     - 4
     - the cluster's ties, and a constant 0 from any of them
     -

A cluster holds 19 cells in two abutting rows, 3.0 um and 4.8 um long,
2.10 um² in all. Its four TIELOx1 cells drive 8, 7, 7 and 8 inputs, all
within the cluster, so no tie net leaves its 4.8 x 0.54 um box and repair
sees no tie above its fanout of 8.

The clusters stand on a grid of 10 columns and 7 rows over the core
(18.98 x 19.36 um), each at the legal place nearest its grid point. A grid
point on a macro or its halo gets no cluster, since no standard cell lies
there: ten points on the PSB are left out, so 60 clusters stand. The reach
of a kind is the largest Manhattan distance from the centre of any standard
cell to the centre of the nearest spare of that kind. Within the grid it is
half a pitch each way, 9.5 + 9.7 = 19.2 um, plus up to 2.4 um for the
cell's place in its cluster, so the plan's reach is 25 um for every kind,
to leave room at the macro edges. The layout's figures are read from its
final DEF.

A metal fix at that reach adds at most two wires of 25 um, one into the
spare and one out. With the platform's signal wire of 0.0323 kΩ and
0.173 fF per um, each is 4.3 fF and 0.81 kΩ. The wire in is driven by the
net's own driver, about a BUFx2 at SS (2.55 ps/fF), which costs 11 ps of
drive and 1.7 ps of wire delay. The wire out is driven by the spare. A
BUFx2 or INVx2 adds about 13 ps there, and the x1 gates (4.7 to 5.3 ps/fF)
20 to 23 ps, beside their own delay of 20 to 30 ps. A fix at full reach
therefore costs about 45 ps through a buffer or inverter and 60 to 70 ps
through an x1 gate, the most through AO22x1; a spare at half the reach
costs about half as much wire. Such a fix suits a path with that much
slack at SS, and a late path takes the nearest spare or a stronger spare
from a nearer cluster.

.. list-table:: Cost of the spares (planned; the layout's figures are in the run record of the spare-cell base)
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells
     - 60 clusters of 19, 1,140 cells, of which 240 TIELOx1 ties
   * - Area, utilization
     - 126.0 um², 0.49 points of the core's 25,720 um²
   * - Leakage at SS (LVT, mean of the Liberty states)
     - 5.6 uW, 0.3% of the grade's 2.14 mW (run R32)
   * - SLVT share
     - none among the spares; the layout's share is read from its final
       DEF, since repair picks its own SLVT cells in each layout
   * - Clock tree
     - the 120 spare flops are sinks of clk, so the tree gains leaves
       where they stand apart from other registers; its buffers, latency
       and clock power are read from the layout

Connection and keeping
----------------------

Every spare input is tied to one of its cluster's four TIELOx1 cells, and
every spare output is left open. A tie cell drives a gate input through its
own resistance, so no input sees the rail directly. The spare flops take clk
at their CLK pins before the tree is built, so the tree builder clocks them
as sinks of their neighbourhood: a fix that uses one changes only its D and
QN wiring, and gets a clock that is already balanced. The price is clock
power and tree buffers for flops that hold a constant (0.34 mW on the
workload and 21 clock buffers, run R35). A spare flop with its clock tied
instead would cost nothing until used, but a metal fix would then wire a
clock from the nearest leaf, which adds a load and skew to that leaf that
no tree step has balanced, at 1,000 ps where the port skew limit is 50 ps.
Their D, SI and SE are tied low, so they hold a constant and take no part
in scan. ASAP7's scan flops have no reset pin, and the design's resets are
synchronous, so a fix that needs a reset takes it through a spare gate on
D. A spare flop is clocked by clk only; a fix in the pclk domain needs a
clock wire of its own. Spare flops are outside the chains, so a flop taken
into use is not scan-tested until a full-layer stepping stitches it.

The spare step runs at the end of the floorplan, after the macros, the taps
and the power grid, and finds each cluster's place by query of the rows and
of the fixed cells already placed. Every spare is placed FIXED, so global
and detailed placement work around it. The gates and ties, and their tie
nets, are marked dont-touch, so that no repair, buffering, sizing or removal
step changes them. The spare flops are not marked, because the tree builder
must connect their clock pins, and a dont-touch flop stops it. They are
outside every timed path, since their inputs are constant and their outputs
open, so no repair sees them. The scan stitch skips every cell named
``spare_*``, and the removal of unloaded buffers after the chains are
ordered again skips every dont-touch cell, so no spare flop joins a chain
and no open spare buffer is removed. The project's checks then read the
final DEF (section Checks of the spare-cell base).

Revision field
--------------

ID is 0x54535502. Its upper 24 bits stay constants of the RTL, and bits 7:0,
the revision, come from eight tie cells, one a bit, each behind the wrapper
``tsu_tie`` as the SRAMs and clock gates are: TIEHIx1 for a 1 and TIELOx1 for
a 0. The change is a patch to release 1.1's sources (``eco/revision.patch``),
which make applies to a copy; ``rtl/`` and every locked file stay as they
are. Synthesis keeps the ties as instances and their output nets as the
inputs of the ID read path.

After global placement the revision step takes each bit's tie and the gate
that it feeds, in the read multiplexer of the response register, to the
legal place nearest that gate, and stands the gate, the tie and a spare tie
of the other value (output open) abutting in one row. All three and the
bit's net are fixed and dont-touch, so no repair moves the gate away from
its ties. A metal change then takes the bit's wire off its tie's M1 pin at
V1 and puts it on the neighbouring tie's pin, a move of at most 0.5 um in
M2, and the old tie's output is left open. Each bit thus has both values
within 3 um of its load, and each can be changed alone. A new revision then
reads, for example, 0x54535503, without any base layer changing. The
stepping's script clears dont-touch on the nets and cells that it rewires,
since the router refuses to connect to them, and sets it again after.

Clock tree
----------

The clock tree is the grade's, with one step changed at the cause of the
grade's port skew (run R32). The SRAM clock step hangs each SRAM leaf buffer
higher up its branch, about 40 ps earlier at FF. Where the new driver is a
branch buffer of the register tree, it gains the SRAM leaves' load without
being resized: in the grade a BUFx3 took three BUFx16f inputs at the end of
50 um of wire, and its stage grew by 20 ps for the 64 warp-lane registers
below it. In this level the SRAM leaves that land beside register branches
get a driver of their own where they slow the branch buffer by more than
10 ps at SS: a copy of the branch buffer, fed from the same net and placed
at the leaves, so the register branch keeps the load that the tree builder
sized its driver for. The copy carries less load than the shared driver
did, so the SRAM leaves arrive no later, and their lead at FF does not
shrink. Drivers that the SRAM leaves slow less stay as they are, so the
tree's spread is not moved for small gains.

The bank's clock also ran west to x = 19 um and back east to its gate at
x = 46 um. A clock gate whose tree driver lies more than 20 um away is
moved, in the same step, to the tree net within 20 um whose arrival brings
its registers nearest the mean, where that gains at least 5 ps. The new net
must lie behind the same clock gates as the old one, so the gate's
registers keep their enables (a first version without that rule moved a
gate behind another bank's gate, which the equivalence check refused, run
R34). Both changes
are in the level's own clock step (``flow/spare_clock.tcl``), which the
shared clock step sources only when the level's settings name it, so the
trees of releases 1.0 to 1.2 stay as they are.

Moving a late bank earlier shortens the hold margin of paths that it
launches at FF, where the grade had 1.8 ps (run R26), so hold repair runs
after the step as in every layout, and the FF hold slack is read at sign-off.

Checks of the spare-cell base
-----------------------------

The project's own checks on the final layout, beside the grade's (floorplan
and scan, scan shift through every chain, the four-state check on the
netlist, the scoreboard loop at SS at 1,000 ps and the M7 bands of the LEF):

* spares by kind on the final DEF, counted by the spare step's names (the
  router's own tie cells and the revision ties apart): 120 each of INVx2,
  BUFx2, NAND2x1 and NOR2x1, 60 each of AOI21x1, OAI21x1, XOR2x1 and AO22x1,
  120 SDFHx1, 60 TIEHIx1 and 240 TIELOx1, and the reach of every kind at
  most 25 um;
* every spare input on a tie net (clk for the flops' CLK), every spare output
  unloaded, and no net with a load driven by a spare;
* at most 8 inputs on each tie net, and each tie net inside its cluster;
* every spare fixed, and in the final DEF at the place where the spare step
  put it;
* the eight revision ties by value (0x02), each fixed beside a spare tie of
  the other value, and both within 3 um of the bit's load;
* the SLVT share at most 32% with the spares counted, and the check seen
  failing on a copy of the DEF with every LVT cell in SLVT;
* the floorplan and scan check counts the spare flops apart, only those
  named by the spare step with D, SI and SE on a spare tie; any other flop
  off the chains still fails it.

The first metal-only stepping
=============================

Release 1.4 is the 1 GHz grade's first stepping on release 1.3's routed
database. It adds STATUS.ERROR (interface specification, section Error flag)
and moves the revision to 0x03. Every cell of the base keeps its master and
place, fill included, and the stepping changes only the signal wiring of V1
to M7, so it needs new masks for those layers alone. The sources are release
1.3's with ``eco/meco.patch``, and the model, bench and four-state check
follow with patches of their own. ``make meco-synth`` synthesizes the
patched copy with release 1.0's script and the grade's thresholds, and that
netlist is the reference of the stepping's equivalence check.

Logic of the change
-------------------

The flag is one register, ``error_q``, written as a synchronous reset by the
core's synchronized reset ``rst``, a set by an error that the core decodes
(``state_q`` at S_DECODE and ``error``) and a clear by CONTROL.CLEAR. A set
and a clear never meet, since the clear is a good write to CONTROL. Its
next state is therefore

    error_d = ~rst & ((decode & error) | (error_q & ~(rst | clear)))

which synthesis of the patched copy builds from the base's own decodes. A
read of STATUS takes the flag into bit 1 of the response register, which
the core loads at S_DECODE with 0 for a write or an error. Bit 1 of that
register therefore gains the term ``is_status & ~(write | error) &
error_q``.

The first six existing nets below were found by simulating the base's
routed netlist from register states of the configuration unit, biased to
the addresses near CONTROL, and comparing each net with the RTL's decodes.
The seventh is the net on the response register's D pin.

.. list-table:: Existing nets that the stepping reads
   :header-rows: 1
   :widths: 22 38 40

   * - Net
     - Function
     - Place
   * - ``_031832_``
     - ``~decode`` (state_q is not S_DECODE)
     - an inverter beside the response register's clock gate
   * - ``_032715_``
     - ``rst``, the core's synchronized reset
     - the reset synchronizer's merge cell, root of the reset tree
   * - ``_040281_``
     - ``error``, the response register's error input
     - D of ``u_config.xfer_error``
   * - ``_048330_``
     - ``rst | clear``
     - root of the counters' clear tree
   * - ``_040283_``
     - ``write | error``
     - the gate that zeroes the read data
   * - ``_046400_``
     - ``is_status``
     - the read multiplexer's STATUS select
   * - ``_057696_``
     - bit 1 of the read data before the stepping
     - D of ``u_config.xfer_rdata[1]``

Mapping onto the spares
-----------------------

Every cell comes from cluster 2_0, the cluster nearest the configuration
unit's response registers (11 to 12 um from them), and the spare flop takes
the register's place. SDFHx1 has QN only, so the flag's gates read ``~error_q``.

.. list-table:: Spares of the stepping, with the planned wires and delays at SS
   :header-rows: 1
   :widths: 20 34 14 32

   * - Spare
     - Function
     - Wire out
     - Estimate at SS
   * - ``spare_2_0_nor2_0`` NOR2x1
     - ``decode & ~rst`` from ``~decode`` and ``rst``
     - 0.8 um
     - 30 ps, plus 5 ps on the reset root's 10 um
   * - ``spare_2_0_nand2_0`` NAND2x1
     - ``~(decode & ~rst & error)``
     - 1.2 um
     - 30 ps, plus 5 ps on ``error``'s 11 um
   * - ``spare_2_0_oai21_0`` OAI21x1
     - ``error_d = ~((rst | clear | ~error_q) & ~set)``
     - 1.7 um
     - 30 ps, plus 5 ps on the clear root's 12 um
   * - ``spare_2_0_flop_0`` SDFHx1
     - ``error_q``, clocked by clk as a tree sink since the base
     - 9.2 um
     - clock to QN about 80 ps with its 3 loads
   * - ``spare_2_0_nor2_1`` NOR2x1
     - ``~(write | error) & error_q``
     - 1.9 um
     - 30 ps, plus 7 ps on ``write | error``'s 16 um
   * - ``spare_2_0_mux_0`` AO22x1
     - ``read data 1 | (is_status & ~(write | error) & error_q)``
     - 13.5 um
     - 40 ps, plus 6 ps on the old read data's 13 um
   * - ``spare_2_0_tiehi_0`` TIEHIx1
     - ties the multiplexer's B2 high
     - 4.0 um
     -
   * - ``spare_revision_0_hi`` TIEHIx1
     - revision bit 0, beside its old tie, as rehearsed in run R39
     - 0.6 um
     -

Every spare lies within 16 um of the cells it connects, well inside the
plan's reach of 25 um, so the fix cost stays under the plan's full-reach
figures (45 ps through a buffer, 60 to 70 ps through an x1 gate). The
read-data path gains the AO22x1 and its wire, about 46 ps, where the base's
path from the address register into ``xfer_rdata[1]`` had 206 ps of slack at
SS. The flag's own path adds three gates behind the error decode, about
100 ps, on a path with far more than 400 ps. The NOR2x1 adds 3 fF to the
inverter that drives ``~decode``, which also feeds the counters' clock-gate
enables, and costs those paths about 25 ps of their more than 200 ps. These
figures are estimates, and the run record gives the routed delays.

Reset and scan
--------------

The spare flop has no reset input, so ``rst`` clears the flag through D.
Counted from the first clk edge that samples rst_n low, ``rst`` is high from
the third edge until the second edge after rst_n has risen (interface
specification, section Resets). A reset of the minimum length, 8 clk
cycles, therefore holds ``rst`` high at six or more edges, and the first of
them sets ``error_d`` to 0 and clears the flag. The flag is then 0 at least
five edges before the reset ends, and the first STATUS read after it
returns 0, unless a transfer of an error kind that overlapped the reset
reaches the core after it (interface specification, section Error flag).
An APB reset reaches neither ``rst`` nor the flag.

Full scan stays. The flop joins chain 2 between
``u_config.g_counter[0].count_q[6]`` and ``count_q[28]``, the link of an
802-flop chain nearest the cluster: SI takes the net from ``count_q[6]``,
SE the scan_en leaf of ``count_q[28]``, and QN drives ``count_q[28]``'s SI.
The clk chains then hold 802 and 803 flops, within one of each other, and
the chain gains one inversion, which the scan shift simulation follows from
the chain list. Both counters are clocked behind their clock gate and the
spare flop by a free leaf of the same tree, and their arrivals at FF lie
within a few picoseconds of the spare flop's, earlier or later, so both
links (``count_q[6]`` into the spare's SI, and the spare's QN into
``count_q[28]``) are held by clock to QN and the wire alone. Their hold at FF
is read at sign-off and reported by the layout step. A spare BUFx2 of the
cluster stays free to delay either link if it falls short.

Routing and what stays
----------------------

The edit list (``flow/meco_edits.tcl``) names each spare pin and the net it
joins. ``make meco-edits`` runs it dry on the base's routed netlist: the
pins it takes must stand on spare ties, the named nets must have their
functions, and every register input, clock-gate enable and output port of
the edited netlist must equal the patched copy's synthesis over 4,096
patterns. The dry run moves 28 pins and changes the pins of 22 nets: 8 new
ones, the 4 spare tie nets of the cluster, the old revision tie's net, the
scan link's net, the scan_en leaf and the 7 read nets above. No cell is
added, removed, resized or moved.

``flow/meco.tcl`` opens release 1.3's final database, frees the touched
spares and nets from dont-touch, connects the pins, removes the wires of
those 22 nets and routes them again with incremental global routing and the
detailed router, then gives every touched cell and net its dont-touch state
of the base back (new nets that a tie drives are held, as the base holds its
tie nets). The chain list gains
the flop before the link's second flop. Every other net keeps its wiring,
and ``scripts/stepping_compare.py`` fails the stepping where a cell, a
supply shape, a clock net or any net outside the dry run's list differs from
the base.

Sign-off runs at the grade's limits, with a [frozen] table against release
1.3's final DEF: ports, pins, pin order, outline, placement, base layers and
the clock tree kept, and the wires of V0, M1, V7, M8, V8 and M9 unchanged.
Its goals come from the dry run: no cell added, removed, resized or moved,
and at most 26 nets routed again, the 22 of the list and 4 for neighbouring
wires that the router may move.

Checks of the stepping
----------------------

Beside the grade's checks on the stepping's layout (scan shift through every
chain at its new length, the four-state check on the netlist with ID and
STATUS read after each reset, the scoreboard loop at SS and the M7 bands):

* the dry run of the edit list, and a bad copy of the list with the STATUS
  select swapped for ``error`` refused by it;
* the stepping against the base (cells, fill, supply, clock nets, and only
  the listed nets routed again), and the comparison refusing the placed DEF;
* the spare check on the stepping: the used spares by name with their pins
  on the nets of the edit list, every unused spare still on its ties, and
  the reach left by kind;
* the floorplan and scan check counting the used flop in its chain;
* equivalence of the routed netlist with the patched copy's synthesis, and
  of that netlist with the sources of release 1.1 and both patches.

Leakage recovery
================

Release 1.5 is release 1.1 with less leakage. Release 1.1 is the 900 MHz
block that the GPU top places twelve times, and its cells are LVT but for
the 509 RVT hold cells. Its standard cells leak 0.740 mW at SS and its
SRAM macros 0.902 mW (leakage reading of run R32), while its worst setup
path at SS keeps 32.3 ps and most paths keep far more. The release swaps
cells from LVT to the RVT cell of the same function and drive wherever
timing allows, on release 1.1's routed database. An RVT cell of the kit has
the LVT cell's outline, pins and metal, and differs only in its threshold
implant, so the swap changes no place, pin or wire and reuses every metal
and via mask. Function, netlist connectivity and ID (0x54535502) stay
release 1.1's, so software cannot tell the two releases apart. The level is
``tsu_lp`` and takes the 900 MHz limits unchanged.

Candidates
----------

Every LVT standard cell is a candidate unless its class is kept. The
classes and their leakage at SS in release 1.1, from the dry run of R45:

.. list-table:: Classes of release 1.1's standard cells
   :header-rows: 1
   :widths: 30 10 12 48

   * - Class
     - Cells
     - Leakage at SS
     - Treatment
   * - Registers outside the classes below
     - 11,278
     - 302.5 uW
     - candidates
   * - Logic outside the classes below
     - 47,824
     - 346.6 uW
     - candidates
   * - Clock tree: buffers, inverters and clock gates that drive a clock
       net
     - 1,740
     - 40.4 uW
     - kept: a slower tree moves every register's clock and the port
       skew, and hold at FF rests on the tree as routed
   * - Port boundary: the cells between each port and its first or last
       register, and those registers for the functional ports (vtx, tri,
       ret, ps, apb) and the scan inputs and outputs
     - 4,731
     - 49.7 uW
     - kept, so that the timing models keep their port arcs as far as
       their own cells decide them
   * - Synchronizers: both stages of every two-flop synchronizer and reset
       synchronizer, the logic from the first stage to the second, and the
       logic into each reset synchronizer's merge cell
     - 31
     - 0.4 uW
     - kept: a slower first stage or path shortens the time that the first
       stage has to resolve, and their leakage is too small to trade
       against an MTBF
   * - Hold cells, already RVT
     - 509
     - 0.2 uW
     - kept
   * - Ties, taps, fill and decap
     - 86,242
     - 0
     - kept: no timing, and fill of every flavour already stands beside
       cells of every flavour
   * - SRAM macros
     - 7
     - 902 uW
     - not standard cells; unchanged

The port boundary is traced over every arc, with the test ports and the
resets included, so the core reset's bypass for scan and the scan enable's
tree stay LVT. The registers behind rst_n, presetn, scan_en and scan_mode
are candidates, because those ports reach them only through logic that
test mode selects or through the reset synchronizers.

By unit the standard cells leak 251 uW in the warp lane, 151 uW in plane
setup, 69 uW in the clock-tree, hold, repair and port buffers, 61 uW in the
vertex buffer, 58 uW in the quadrant sequencer, 47 uW in configuration,
45 uW in the reuse scoreboard, 42 uW in the plane-set buffer and 15 uW in
the rest.

Guard band
----------

The swap is judged by the layout tool's timer, while sign-off extracts and
times the layout itself. With the layout tool's own extraction the two
disagreed on release 1.1 by endpoint from 14.7 ps less to 110 ps more at
sign-off, and the worst endpoint read 20.6 ps against 32.3 ps, because that
extraction leaves out the cut resistances. The swap's timer sessions
therefore read parasitics that ``flow/vt_extract.tcl`` extracts in OpenROAD
from the DEF, with each cut layer's resistance from the platform's RC
settings. For release 1.1 that file equals sign-off's SPEF but for its
date. With it, sign-off reads no endpoint of release 1.1 within 400 ps of
setup more than 2.96 ps below the layout tool's timer, and no hold endpoint
more than 1.47 ps below. The dry run's list is the same bit for bit from
runs with 4 and with 8 threads, so slack does not spread between runs.

The swap keeps every endpoint at 12 ps or more at SS in both modes in the
layout tool's timer, which leaves at least 9 ps at sign-off. It keeps every
endpoint at 5 ps or more of hold at FF in both modes, or at its own slack
where release 1.1 had less, which leaves at least 3.5 ps at sign-off where
release 1.1 had more. Slower data only adds hold, but a swapped register
changes its own hold time and clock to output and the load on its clock
leaf, and a swapped load changes the delay of the cell that drives it.
The 33 ps uncertainty and the 5% OCV of the specification stay in both
timers. ``make lp-guard`` reads every register endpoint within 100 ps of
the swapped layout in both timers and fails where sign-off reads one more
than 3 ps below the layout tool.

Method
------

``flow/vt_swap_list.tcl`` is the dry run, one corner and one mode a
session, on release 1.1's final database, and ``make lp-list`` runs it:

1. At SS in functional mode, the candidates are swapped in batches by the
   worst setup slack through them, from 500 ps down to 14 ps. After each
   batch the endpoints below the guard are traced, before any cell
   changes, to the cells of that batch on their paths, on the nets of
   their paths, on their registers' clock leaves or in the fan-in of their
   cells, since the timer carries the worst slew of every input to a
   cell's output. Those cells go back to LVT and stay there, and the round
   repeats until no endpoint is below the guard. A cell of an earlier
   batch never goes back.
2. At FF in both modes, an endpoint below its hold floor takes back the
   swapped cells on its registers' clock leaves and on its path's nets.
3. At SS in both modes, the final list is timed once more and must keep
   the setup guard.
4. The leakage of release 1.1 with and without the list is read at SS and
   at TT.

``scripts/vt_swap_check.py`` then checks the list against release 1.1's
DEF without the timer. It finds the kept classes by itself: the clock tree
by tracing from clk and pclk, the port boundary by tracing from every port
through logic, the synchronizers from the RTL's instances and the logic
around their stages, and ties, taps, fill, decap and macros by master.
Every swap must be LVT to RVT of one cell and drive with equal outline and
pin shapes in the LEF, and no cell of a kept class may change. ``make
lp-list-bad`` sees it refuse a list with a clock buffer, a synchronizer's
first stage, the inverter between the core reset synchronizer's stages or a
port's last register added.

``flow/vt_swap.tcl`` is the stage: it opens release 1.1's final database,
changes the listed masters and writes the database, DEF and netlist. The
swapped DEF is extracted again, ``flow/vt_timing.tcl`` times it at SS and
FF in both modes, each in a session of its own, and the GDS is streamed
again from the swapped database. The swap check runs again on the swapped
DEF, where every other cell, place and connection must be release 1.1's.

Expected result
---------------

The dry run (R45) swaps 43,337 cells, 9,802 registers and 33,535 logic
cells, and takes 78 cells back for hold. The standard cells' leakage at
SS falls from 739.8 uW to 316.4 uW, 57.2% less, and at TT from 75.6 uW to
29.8 uW. The SRAM macros' share is unchanged. What limits the saving is
setup: 15,765 LVT cells on paths that keep less than their swap would cost
hold 153 uW, 75 uW of it in the warp lane's multipliers and reciprocal and
45 uW in plane setup, whose paths set the clock. The port boundary keeps
50 uW and the clock tree 40 uW.

Sign-off's leakage at TT, with the workload's pin states, was 0.987 mW for
release 1.1, so the goal for release 1.5 is that less the dry run's
0.046 mW, plus 0.005 mW for pin states that the dry run reads at their
default probabilities: at most 0.946 mW. Power on the workload falls by
more than the leakage, since the kit's RVT cells at TT take 14 to 17% less
internal energy a transition than their LVT twins and up to 6.5% less pin
capacitance, so the goal of power below release 1.1's 45.50 mW holds with
or without the leakage saving, and the leakage goal is the one that judges
the swap.

Port arcs
---------

The kept boundary keeps each port's own cells, but not every arc. A kept
cell whose other input is driven by a swapped cell sees a slower slew, and
a swapped register's clock pin loads its leaf a little less. On the swapped
layout of R44, with the scan chains' first and last flops swapped, the
timing models moved ps_ready's setup by 2.0 ps at SS and the scan outputs'
clock to output by up to 41 ps; the scan ports' registers are kept since.

Release 1.5's views are timed with the stage's extraction, the parasitics
that sign-off reads, where releases 1.0 to 1.4 took the layout tool's own.
With the layout tool's extraction the swapped block's model would state a
minimum period of 1,127 ps for clk, above the 1,111 ps clock, although
sign-off meets it with 12 ps to spare; with the stage's it states
1,099.0 ps. ``make lp-arcs`` compares every port arc of the models at SS and
FF with release 1.1's as released and with models of release 1.1's layout
made the same way as release 1.5's, which tells the swap's share, and the
integration notes give both.

Sign-off
--------

``signoff/tsu_lp.toml`` includes the specification's 900 MHz limits. Its
[frozen] table starts from release 1.1's final DEF and keeps ports, pins,
pin order, outline, placement, clock tree and logic, with every metal and
via layer from V0 to M9. Its goals, set from the dry run: 0 cells added,
removed and moved, 0 nets routed again, at most 43,337 cells resized,
leakage at most 0.946 mW, power below 45.50 mW, and setup slack at least
9 ps. Beside sign-off, ``make lp-scripts`` runs scan shift, the four-state
check on the netlist, the scoreboard loop's own report, equivalence of the
routed netlist with release 1.1's synthesis and with release 1.1's routed
netlist, the floorplan and scan check, the Vt share, the M7 bands of the
abstract, the swap check on the layout, the guard check, and a comparison
of every metal, via and device layer of the GDS but the threshold implants
with release 1.1's, seen failing on a copy with one M3 wire moved.

The abstract keeps release 1.1's pins, obstructions and lines on every
metal and via layer. It also carries the cells' threshold implants (LVTN,
LVTP, RVTN and RVTP) as obstructions, and those follow the swap, so the
file is not release 1.1's byte for byte. ``make lp-release-views``
compares the two with those obstructions left out.

Compact derivative
==================

Release 1.6 is release 1.1's function in a smaller outline, for a GPU of the
same family whose slot for the TSU is smaller. It keeps release 1.1's clock,
ports, edges and pin order, and it takes the revision patch of release 1.3,
so that ID[7:0] sits on tie cells that metal alone can change. ID still
reads 0x54535502, so software cannot tell the derivative from release 1.1 by
ID. The level is ``tsu_compact``. Its limits are the 900 MHz block's, with
the outline goal of at most 21,800 um2 of die in place of release 1.0's
26,427 um2.

The layout is new, not an ECO. It is built from release 1.1's sources with
the revision patch, synthesized by release 1.0's script at 1,111 ps, and laid
out by release 1.0's stages with the level's settings
(``flow/compact.tcl``). The spare clusters and revision ties of release 1.3
are placed as in that release. Every port buffer stands at its pin. The
routed layout is then swapped from LVT to RVT by slack, as release 1.5 was.
The RTL, the patches and the earlier stages are unchanged, so releases 1.0
to 1.5 rebuild as before.

Outline
-------

The outline follows release 1.0's derivation, in which the synthesized cell
area after scan substitution and the seven macros make up the starting
utilization of the core. The die edge lies 1.08 um outside the core on every
side.

.. list-table:: Outline of the derivative (synthesis and floorplan of run R49)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.6
   * - Synthesized cell area after scan substitution
     - 9,631.4 um2
     - 9,658.7 um2
   * - Macro area (seven macros)
     - 3,980.4 um2
     - 3,980.4 um2
   * - Core (width x height)
     - 189.756 x 135.540 um
     - 171.612 x 122.580 um
   * - Die
     - 191.916 x 137.700 um, 26,427 um2
     - 173.772 x 124.740 um, 21,676 um2
   * - Starting utilization
     - 52.9%
     - 64.8%
   * - Spare cells and revision ties
     - none
     - 1,148 cells, 126.3 um2
   * - Port buffers
     - placed by the placer
     - 691, 50.4 um2, at the pins
   * - Starting utilization with spares and port buffers
     - 52.9%
     - 65.7%

The core height is the largest whole number of row pairs (0.54 um) whose
die, at 1.4:1 on the site grid, stays at or under 21,800 um2. One more row
pair gives 123.120 x 172.368 um of core and 21,865 um2 of die. The outline is
set in the level's settings, as release 1.0's is frozen in its own. The
spares and revision ties cost 0.6% of the core and the port buffers 0.24%,
so the utilization that placement sees is 65.7%.

Macros
------

The macros stand where the data flow of release 1.0 put them, scaled to the
new core. The three vertex-buffer macros are one column flush with the
north-west corner, pins east towards the input queue and the warp lane. The
two warped-vertex-store macros are one column flush north at 0.58 of the
core's width, pins west towards the warp lane. The two plane-set-buffer
macros are one column at the north-east corner, pins west towards plane
setup.

The plane-set buffer no longer touches the east edge. Its port's 386 pins
lie on that edge in front of the macro, and each needs its buffer within
10 um, so a channel is left between the macro and the edge. Its width is
set by what must stand in it, behind the macro's 2.16 um halo: the port
buffers, a spare cluster row of 4.75 um so that the cells there keep the
spares' reach, the plane-set registers that the placer draws towards their
pins, and one M5 supply pair of the core grid with its via stacks to M8 in
the open part of an M7 period. In the trial run R49 the channel was 4.32 um
wide, which left 2.16 um to place. The placer put 386 port buffers and 737
other cells there (74.5% of the placeable area), the nearest spares were
63.9 um away, and the core's M5 pair fell inside the halo. The power grid
generator filled the strip with stripes inside the last M7 band, which get
no stack, so VSS in the channel was fed from the stripe's south end alone
and dropped 3.68%. The M5 pairs repeat every 4.8 um, so the channel grows by
one period to 9.12 um. That leaves 6.96 um to place, with the core pair at
x = 168.5 um in the open part of the period, and room for spare clusters.

.. list-table:: Channels (core coordinates)
   :header-rows: 1
   :widths: 40 20 40

   * - Channel
     - Width
     - Demand
   * - Vertex buffer to warped-vertex store
     - 93.4 um
     - the warp lane and input queue, and the pins of the warped-vertex
       store on M4, which face west
   * - Warped-vertex store to plane-set buffer
     - 21.4 um
     - plane setup, and the 523 pins of each plane-set-buffer macro on M4,
       which face west
   * - Plane-set buffer to the east edge
     - 9.12 um, 6.96 um placeable
     - the plane-set port's buffers and registers, spare clusters and one
       M5 supply pair
   * - Below the plane-set buffer
     - 28.0 um
     - plane setup's output registers and the plane-set buffer's logic
   * - Below the vertex buffer
     - 70.2 um
     - the west port's buffers and registers

The channel west of the plane-set buffer is 21.4 um against release 1.0's
38.1 um. At 65% the placer spreads plane setup into the region below the
store and the buffer, so the channel's demand is judged at global route and
not set by rule. In R49 global route left no overflow, with seven gcell
edges above the adjusted capacity (all with free tracks), over the second
warped-vertex-store macro and at the plane-set buffer's pin edge.

Pins and the M7 bands
---------------------

The pins keep release 1.1's edges, order, layers and widths: the west
interface on M4 below the vertex buffer, the plane-set bus on M6 in front
of the plane-set buffer, and the scan, reset, clock and APB pins on M5 along
the south edge. Positions follow the shorter edges, with the same margins as
release 1.0. The M7 bands keep release 1.0's period of 4.8 um and width of
1.6 um, so one third of M7 is left to the top across the narrower die (36
bands) and is open in the abstract. The bands' start stays clear of the M5
supply pairs as before.

Port buffers
------------

In release 1.1 the placer chose where each port buffer stood, and some
inputs reach their first cell over up to 57.7 um of unbuffered wire
(ret_ready, 55 um for tri_valid). That wire lies outside the timing model's
port arcs and is the hand-off model's 2.2 ps gap at tri_valid. In release
1.6 every signal port's pin drives or is driven by one cell within 10 um of
it. After ``buffer_ports``, each port buffer is fixed at the free site
nearest its pin, with the spare step's row search (``flow/port_buffers.tcl``),
and the net between pin and buffer is dont-touch, so that no repair puts a
cell between them. The scan enable and scan mode inputs, which case
analysis hides from ``buffer_ports``, get their buffer by ``insert_buffer``.
The buffers keep their LVT master and are kept from the threshold swap with
the port boundary. ``scripts/port_wire_check.py`` reads the routed DEF and
fails any signal port that meets more or fewer than one cell, whose cell
stands more than 10 um from the pin, or whose wire is longer than 10 um. The
clock ports feed the clock tree's root buffer and are reported apart.

Power grid
----------

The grid is release 1.0's: M1 and M2 rails, M5 pairs in the open part of
each M7 period, the M8 and M9 mesh, and the macros' own M5 pairs. Its
pitches are set by the M7 bands, not by the core's size, so the denser core
gets the same grid over a smaller area, and the macro powers are the
specification's. The standard cells draw release 1.1's current over 78.5%
of its standard-cell area, so their current density rises by about 27%. In
release 1.5's sign-off the worst drop of a standard cell was 0.42% on VDD
and the block's worst, 2.34%, was at the vertex-buffer macros, which are
fed through their own M4 straps and M5 pairs. The trial run R49 read 2.46%
on VDD at the same macros, and 3.68% on VSS in the channel east of the
plane-set buffer, for the cause given under Macros. With the wider channel
the drop is expected at the macros' level again, about 2.5% against the 3%
limit, and sign-off's IR check on both rails is the measure.

Clock tree
----------

The tree is built with release 1.0's settings (skew bound 25 ps, sink slew
55 ps, clock wires on M5, the SRAM clock pins 40 ps ahead at FF). The skew
target at the port registers is 5% of the period, 55.5 ps, from the mean
arrival. The level takes no clock step of its own, because release 1.3's
step served the 1 GHz grade's SRAM leaves and far clock gates, and release
1.0's tree met the 900 MHz budgets without it. Hold at FF is repaired after
the tree and again after routing, with the guard at the input ports, as in
release 1.0. The trial's tree (R49) did not come out shorter than release
1.1's. Its mean arrival was 277.3 ps at SS and 165.4 ps at FF (258.0 and
156.6 ps in release 1.1), and hold took about 1,030 buffers against about
670. The port budgets count from the mean arrival, so they hold, with 9.7 ps
of port skew.

Scan
----

The chains are release 1.0's: 15 chains on clk and one on pclk, swapped
after the floorplan, stitched by place after global placement and ordered
by clock leaf after the tree. With release 1.1's 12,168 flops that gives
802 or 803 flops a chain on clk and 129 on pclk. The 120 spare flops are
not in any chain, as in release 1.3.

Spare cells
-----------

The spares are release 1.3's kinds and counts: 120 each of INVx2, BUFx2,
NAND2x1, NOR2x1 and SDFHx1, 60 each of AOI21x1, OAI21x1, XOR2x1, AO22x1 and
TIEHIx1, and 240 TIELOx1, in 60 clusters of two rows. The clusters stand on
a grid over the core and skip the points on macros and their halos. The
reach, the largest distance from any standard cell to the nearest spare of
each kind, must stay at most 25 um, as in release 1.3. Release 1.3's grid of
10 x 7 points leaves 58 free points in the smaller core, and the trial's 11
x 8 grid put no cluster in the channel east of the plane-set buffer, whose
cells lay up to 63.9 um from a spare (R49). The level takes a grid of 16 x 5
points (10.7 x 24.5 um), which leaves 63 free points, four of them in that
channel, and leaves out the three points whose absence raises the largest
distance least, all in the second row west of the warped-vertex store. On
the placed design the reach is 22.1 um. The revision ties stand beside
their loads as in release 1.3.

Threshold plan
--------------

The layout is built in LVT, as release 1.1 was, so that timing is closed
once, and then swapped to RVT wherever timing allows by release 1.5's steps
(``flow/vt_swap_list.tcl``, ``flow/vt_swap.tcl``), with the same guards (12
ps of setup at SS, 5 ps of hold at FF) and the same kept classes. Two
classes are added for this layout: the spare cells, which stay in the
flavour of their plan, and every dont-touch cell, which holds the revision
ties' loads. No SLVT cell is used, against the limit of 32%. Release 1.5's
swap brought standard-cell leakage at SS from 0.740 to 0.316 mW. The
derivative's own dry run reads about 0.75 mW before and 0.32 mW after, against
the release's aim of at most 0.370 mW.

Expected figures and goals
--------------------------

The goals of ``signoff/tsu_compact.toml`` are set here, from the trial run
R49 and the dry run of the swap, before the recorded layout run.

.. list-table:: Goals of the derivative
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Goal
     - Derivation
   * - placed_cells
     - at most 69,000
     - 60,279 synthesized cells, 1,148 spares and revision ties, 691 port
       buffers, 1,729 clock cells and about 4,300 from repair and hold
       (68,122 in R49), with about 1.3% for the recorded run
   * - leakage_power_mw
     - at most 0.939
     - the dry run's 0.933 mW at TT after the swap (0.031 mW of standard
       cells and 0.902 mW of macros), with 0.006 mW for the workload's pin
       states, which read 0.0051 mW above the dry run in R49
   * - power_mw
     - at most 45.49
     - below release 1.1's 45.50 mW on the workload (45.41 mW in R49)
   * - setup_slack_ns
     - at least 0.009
     - the swap's 12 ps guard in the layout tool's timer, less the 3 ps by
       which sign-off may read lower, as in release 1.5
   * - die_area_um2
     - at most 21,800
     - the specification's, 21,676 um2 here

Port buffers at the pins move the wire between pin and first cell from
outside the timing model's port arcs to inside them, so an input arc grows
by that wire's delay. In R49 tri_valid's setup arc grew by 70.6 ps and still
left about 97 ps of its budget.

Sign-off
--------

``signoff/tsu_compact.toml`` includes the compact limits, whose only change
from the 900 MHz block's is the outline goal. Its [frozen] table keeps
release 1.1's ports and pin order. Its fault moves the buffer of ret_ready
20 um from its pin, which the port wire check must refuse. Beside sign-off,
``make compact-scripts`` runs scan shift through all 16 chains, the
four-state check on the netlist, the scoreboard loop's own report, the
equivalence of the routed netlist with the synthesis and of the synthesis
with the RTL, the floorplan and scan check at the level's outline, the Vt
share, the M7 bands of the abstract, the spare check with its faults, the
swap check, the port wire check with its fault, and the guard check against
sign-off's slack.

Deep-buffer derivative
======================

Release 1.8 is release 1.6's recipe for a rasterizer that stops taking plane
sets for up to 1,000 clk cycles at a time, and for at most half of the time.
The plane-set buffer grows from 64 to 256 entries on two fakeram7_256x256
macros behind the same wrapper, still written on even cycles and read on odd
ones. The level is ``tsu_deep``. Its limits are the 900 MHz block's, with
2.0 mW of IR power for each fakeram7_256x256 (the kit's Liberty gives it the
access power and leakage of the 64-entry macro), at most 25,600 um2 of die,
and the goal that ``bench_stall_rate * bench_setup_cycles`` is at least 0.9.

The sources are release 1.1's with the revision patch, as in release 1.6,
and ``eco/deep.patch`` on top: ``PSB_DEPTH`` = 256, the 8-bit address and the
new macros in ``tsu_sram_psb``, the PARAMS field below, and the buffer's
place count formed with and without a pop (see Timing below). The model's
PARAMS value follows the package, and the bench's changes are a patch of
their own (``eco/deep_bench.patch``). Every other
interface rule is release 1.1's: credits, ordering, the 24-triangle limit,
configuration writes and resets. ID reads 0x54535502 as in releases 1.1 and
1.6.

.. list-table:: PARAMS (0x108) in release 1.8
   :header-rows: 1

   * - Bits
     - Name
     - Value
   * - 3:0
     - SETUP_CYCLES
     - 6
   * - 7:4
     -
     - zero
   * - 15:8
     - N_TRI
     - 24
   * - 23:16
     - LOOKAHEAD
     - 12
   * - 31:24
     - PSB_LOG2
     - 8: log2 of the plane-set buffer's macro entries

Releases 1.0 to 1.7 define PARAMS[31:24] as zero, and their buffer has 64
entries, so a PSB_LOG2 of zero stands for 64 entries. One read of PARAMS
tells the derivative from every earlier release. Releases 1.1 and 1.6
still read the same PARAMS and ID.

Buffer arithmetic
-----------------

The buffer holds 258 plane sets: 256 in the macros and one each in the
output and skid registers. Plane setup reserves a place for every emission
that it accepts and gives it back when the plane set leaves the port or is
culled, so with ps_ready low it keeps emitting until all 258 places are
taken. The macros are read on alternate cycles, so with ps_ready high the
buffer drains at up to one plane set every two cycles while plane setup
fills it at one every ``SETUP_CYCLES``.

.. list-table:: Plane-set buffer with ps_ready low and high for 1,000 cycles each
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 66 places, 6 cycles (1.1)
     - 258 places, 6 cycles
     - 258 places, 3 cycles
   * - Fill time from empty with ps_ready low
     - 396 cycles
     - 1,548 cycles
     - 774 cycles
   * - Plane sets written in each stall
     - 66 in 396 cycles, then plane setup stops
     - 167
     - from the 91 left by the last period to 258 in 501 cycles, then
       plane setup stops
   * - Net drain with ps_ready high (0.5 out less the fill)
     - 0.33 a cycle
     - 0.33 a cycle
     - 0.17 a cycle
   * - Backlog left after each ready period
     - none, drained in 198 cycles
     - none, drained in 500 cycles
     - 91 of 258
   * - Plane sets a period, and the share of plane setup's rate
     - 233, 0.70
     - 333, 1.0
     - 500 (the port's limit), 0.75
   * - Longest stall ridden out from empty without stopping plane setup
     - about 390 cycles
     - about 1,540 cycles
     - about 770 cycles

At the released ``SETUP_CYCLES`` of 6, a stall of 1,000 cycles leaves 167 plane
sets in the buffer, and the next 1,000 cycles with ps_ready high drain them
in about 500, so plane setup never stops and the rate over each 2,000-cycle
period stays at plane setup's own, one plane set every six cycles. The goal
of 0.9 leaves room for the cycles at which the scoreboard has no emission
ready. Release 1.1's 66 places fill in 396 cycles, after which plane setup
stops for the rest of the stall, so each period carries about 66 + 167 =
233 plane sets instead of 333, 0.70 of plane setup's rate before upstream
effects. The bench's stall run measures both releases.

The goal holds only for the released build. The port moves at most 0.5
plane sets a cycle while ps_ready is high, so at most 500 plane sets in a
period of 2,000 cycles whatever the depth. At five setup cycles a stall
writes 200 and the ready period drains them in 667 cycles. At four the
share reaches 1.0 only with the port at its limit and 250 places in use. At
three the share is at most 0.75, below the goal, as the table shows.

The rasterizer's pattern matters as well as its share of stall cycles.
Plane setup at six cycles never stops as long as every stretch of L
stalled and H ready cycles meets L/6 - H/3 <= 258, that is L - 2H <= 1,548.
Two 1,000-cycle stalls with one ready cycle between them break this, and
plane setup then stops for about 450 cycles of the second. The bench runs
the regular pattern of 1,000 and 1,000 only.

Full buffer and reset
---------------------

With all 258 places taken, plane setup accepts no emission, and with it
credits, configuration writes and vertex writes to slots in use stop
(ordering rule 12). Upstream can still send triangles until 24 are in
flight. When ps_ready rises, the output register leaves at once, the skid
register follows, and the macros drain at one plane set every two cycles in
the order written. Each pop frees a place, plane setup resumes, and a
triangle's credit leaves once plane setup has finished its last emission
(rule 11), so upstream resumes long before the buffer is empty.

A core reset with the buffer full clears the write and read pointers, the
phase flop, the holding, output and skid valid bits and the place count, so
the 258 plane sets are dropped and ps_valid falls at the reset's clearing
edge. Their triangles have mostly been credited already (rule 11), so only
the triangles still ahead of plane setup, at most 24, lose their credit.
Upstream treats every slot as free and every triangle as dropped after a
core reset (section Core reset alone), and no plane set of a triangle sent
before the reset reaches the port after it. The clear acts on the pointers and counts alone, not
on the macro entries, so it takes the same time at any depth, and release
1.1's minimum rst_n length of 8 clk cycles (section Resets) stands. After
the reset the pointers start at zero, and the first plane set after it is
read from entry 0 whatever the buffer held. The pointers are one bit wider
than the address, so the wrap after 256 writes keeps full and empty apart.

Timing
------

ps_ready arrives at 555 ps, half the clk period, and decides the pop. In
release 1.1 the place count ``used_q + reserve - release - pop`` is 7 bits
wide. At 9 bits its ripple adder put ps_ready 29.5 ps short of
``used_q[8]`` at placement in the first run, R58. The patch forms the count
and its bound of 258 both with and without a pop, and ps_ready only selects
between them. Placement of the trial layout R59 then met setup with
38.0 ps. ``make deep-count-equiv`` proves the derivative's buffer equal,
register by register, to release 1.1's buffer built at 256 entries, and
``make deep-count-equiv-bad`` sees the proof fail with the bound after a pop
set to 257.

Outline
-------

.. list-table:: Outline of the derivative (synthesis and floorplan of run R59)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.6
     - Release 1.8
   * - Synthesized cell area after scan substitution
     - 9,658.7 um2
     - 9,643.3 um2
   * - Macro area (seven macros)
     - 3,980.4 um2
     - 6,454.2 um2
   * - Core (width x height)
     - 171.612 x 122.580 um
     - 185.976 x 132.840 um
   * - Die
     - 173.772 x 124.740 um, 21,676 um2
     - 188.136 x 135.000 um, 25,398 um2
   * - Starting utilization
     - 64.8%
     - 65.2%
   * - Spare cells and revision ties
     - 1,148 cells, 126.3 um2
     - 1,148 cells, 126.3 um2
   * - Port buffers
     - 691, 50.4 um2, at the pins
     - 691, 50.4 um2, at the pins
   * - Starting utilization with spares and port buffers
     - 65.7%
     - 65.9%

The core height is the largest whole number of row pairs (0.54 um) whose
die stays at or under 25,600 um2, with the core's width 1.4 times its
height on the site grid and the die 1.08 um outside the core (1.394:1 for
the die). One more row pair gives 186.732 x 133.380 um of core and
25,602 um2 of die. The macros take 26.1% of the core, against 18.9% in
release 1.6.

Floorplan
---------

Each fakeram7_256x256 is 33.25 x 84 um, with its 523 pins on M4 along one
84 um edge. Two of them stacked need 168 um, more than the core's 132.84,
so they stand side by side, flush with the north edge, and leave 48.8 um of
core below them. The east macro (PSB1, bits 383:192) keeps release 1.6's
place, 9.12 um inside the east edge, in its own orientation (R0) with its
pins west. The west macro (PSB0, bits 191:0) is mirrored (MY) with its pins
east, so the two pin edges face each other across a 20.16 um channel. Both
macros' read data reach the output and skid registers in that channel, and
ps_data runs from there over PSB1 and the east channel to its pins, about
42 um, as from the west of the column in release 1.6. The write data come
from plane setup through the channel's open south end, or over PSB0 on M5
and M6, which the macros leave free. Facing both pin edges west instead
would put PSB0's registers west of it, and the lower half of ps_data would
run about 96 um over both macros and the channel to its pins.

The channel's width is four M5 periods and 0.96 um. Each macro's own M5
pairs start 0.4 um from its west edge in either orientation, so PSB0 at
x = 91.276 um (die) has its pairs at 0.48 and 1.20 um past a 4.8 um period
and PSB1 at x = 144.686 um at 1.09 and 1.81 um, both clear of the M7 bands
from 2.5 to 4.1 um of each period, as the core pairs at 1.58 and 2.30 um
are. The width leaves 15.84 um to place behind the halos: the 1,152 output, skid and holding flops with their multiplexers,
about 600 um2, and both macros' pin escapes. The warped-vertex store moves
west to 0.325 of the core's width, so that plane setup keeps release 1.6's
21.4 um between the store and the buffer.

.. list-table:: Channels (run R59)
   :header-rows: 1
   :widths: 40 20 40

   * - Channel
     - Width
     - Demand
   * - Vertex buffer to warped-vertex store (x = 61.506 um, die)
     - 54.35 um
     - the quadrant sequencer, scoreboard and input queue, and the store's
       pins on M4, which face west
   * - Warped-vertex store to PSB0
     - 21.4 um
     - plane setup, and the write data that pass PSB0
   * - PSB0 to PSB1
     - 20.16 um, 15.84 um placeable
     - both macros' 1,046 pins on M4, the buffer's output, skid and
       holding registers
   * - PSB1 to the east edge
     - 9.12 um, 6.96 um placeable
     - the plane-set port's buffers, spare clusters and one M5 supply pair,
       as in release 1.6
   * - Below the plane-set buffer
     - 48.8 um
     - plane setup's datapath and the warp lane
   * - Below the vertex buffer
     - 80.5 um
     - the warp lane and the west port's buffers and registers

Pins keep release 1.6's edges, order, layers and margins. The plane-set bus
lies on M6 along the east edge in front of the pair's 84 um span, at a
0.21 um step. The M7 bands keep their period of 4.8 um and width of 1.6 um,
39 bands across the wider die that block 33.2% of it (floorplan check), and
are open to the top in the abstract. The
power grid is release 1.6's, with each plane-set macro fed through its own
M5 pairs and M4 straps. A fakeram7_256x256 draws the 2.0 mW of the 64-entry
macro over 1.8 times its area, so the drop at the plane-set buffer is
expected below release 1.6's, and the worst rail stays at the vertex-buffer
macros (2.46% in release 1.6, limit 3%). The macro powers are the
specification's estimates, since the kit gives the larger macro the smaller
one's Liberty, and sign-off's IR check is the measure.

Spares, ports, scan and thresholds
----------------------------------

The spares and revision ties are release 1.3's kinds and counts, 60
clusters. A 16 x 6 grid leaves 67 free points: four in the middle channel,
four in the east channel, and the rest around the macros. The seven left
out are columns 1, 3, 5, 7, 9, 11 and 13 of the south row, where the grid is
densest. On the placed design of R59 the reach is 23.2 um, within the 25 um of release
1.3. The revision ties stand beside their loads as in release 1.3. Every
port buffer stands at its pin as in release 1.6.

The 12,174 scan flops (six more than release 1.1's, in the wider pointers
and place count) form 15 chains of 803 on clk and one of 129 on pclk, so the
longest chain and the shift time are release 1.6's.

The layout is built in LVT and swapped to RVT by slack with release 1.5's
guards (12 ps of setup at SS, 5 ps of hold at FF) and classes, as in release
1.6. No SLVT cell is used. The swap's dry run in R59 reads standard-cell
leakage at SS of 0.754 mW before and 0.326 mW after, and 0.933 mW for the
block at TT, of which 0.902 mW is the macros'.

Sign-off
--------

``signoff/tsu_deep.toml`` includes the derivative's limits and takes the
func, shift and capture modes, with [frozen] ports and pin order against
release 1.1 as in release 1.6. Beside sign-off, ``make deep-scripts`` runs
release 1.6's checks on the level: scan shift and capture, the scan-enable
bound, the four-state check, the scoreboard loop, equivalence, the
floorplan and scan check with the pair of plane-set macros, the Vt share,
the M7 bands, the spares, the swap, the port wires and the guard bands.

Continuous integration runs the level's lock, design and bench checks on
the patched copy, all thirteen bench runs and the deep run's failure on
release 1.1's copy, the stall run on that copy, the place count's proof with
its bad run, and its synthesis, floorplan and placement with sign-off's
early checks, the floorplan, scan and spare checks and the floorplan
check's bad copies. Synthesis takes about 20 s and placement about 10 s on
eight threads (R59). CI's duration is given in Building and signing off,
section Continuous integration.
``make signoff`` builds the level in the second stream after release 1.4,
and signs it off once the first stream has signed off release 1.1, whose
layout [frozen] compares against.
