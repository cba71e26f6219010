=============
TSU interface
=============

The TSU has four streaming interfaces on the core clock (vertex write,
triangle, retire credit and plane set), an APB slave on its own clock, and
the scan ports. Upstream writes vertices into 32 slots and sends triangles
that name them, the block returns one credit per triangle and sends one plane
set per visible triangle-quadrant to the rasterizer, and the warp
configuration is written over APB. The behaviour behind the ports is
specified in the TSU specification.

Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1,111 ps
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - vtx_valid
     - in
     - 1
     - clk
     - vertex write valid
   * - vtx_ready
     - out
     - 1
     - clk
     - vertex write ready, the same flop as tri_ready
   * - vtx_slot
     - in
     - 5
     - clk
     - slot written
   * - vtx_pos
     - in
     - 128
     - clk
     - x [31:0], y [63:32], z [95:64], w [127:96], FP32 each
   * - tri_valid
     - in
     - 1
     - clk
     - triangle valid
   * - tri_ready
     - out
     - 1
     - clk
     - triangle ready, the same flop as vtx_ready
   * - tri_slot0, tri_slot1, tri_slot2
     - in
     - 5 each
     - clk
     - slots of vertices v0, v1 and v2
   * - tri_tag
     - in
     - 16
     - clk
     - returned with the credit and in every plane set of the triangle
   * - tri_cull
     - in
     - 2
     - clk
     - bit 0 culls clockwise (area < 0), bit 1 culls counter-clockwise
       (area > 0)
   * - ret_valid
     - out
     - 1
     - clk
     - retire credit valid
   * - ret_ready
     - in
     - 1
     - clk
     - retire credit ready
   * - ret_tag
     - out
     - 16
     - clk
     - tag of the retired triangle
   * - ps_valid
     - out
     - 1
     - clk
     - plane set valid
   * - ps_ready
     - in
     - 1
     - clk
     - plane set ready
   * - ps_data
     - out
     - 384
     - clk
     - plane set (section Plane set)
   * - pclk
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to clk. pclk may stop between
       transfers, after the completing edge. The core runs without it.
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB select, enable and direction
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer error, valid with apb_pready
   * - scan_mode
     - in
     - 1
     - static
     - 1 in test, adds each raw reset pin to its synchronizer's output
   * - scan_en
     - in
     - 1
     - clk, pclk
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 16
     - clk, pclk
     - chain inputs. Chains 0 to 14 are on clk and chain 15 on pclk.
   * - scan_out
     - out
     - 16
     - clk, pclk
     - chain outputs, numbered as scan_in

Every output comes from a flop, and in functional operation (scan_mode 0) no
input reaches an output through logic alone. With scan_mode at 1, rst_n
reaches vtx_ready and tri_ready through the reset bypass. In the RTL, scan_in is unread and scan_out is tied to 0, because the
chains are stitched after placement.

Transfers
=========

The streaming ports are valid/ready. A transfer happens at a rising edge of
clk at which valid and ready are both high. The sender must not make valid
depend on ready, and once valid is high the payload must stay stable and
valid must stay high until the transfer. The block's ready outputs come from
flops and never depend on valid in the same cycle. vtx_ready and tri_ready
are one flop, so they are always equal, and a vertex write and a triangle can
transfer in the same cycle.

The block accepts one vertex write and one triangle per cycle at most. It
sends one credit and one plane set per cycle at most.

Vertex writes and triangles
===========================

A vertex write stores vtx_pos in slot vtx_slot. A triangle names three slots
in the order v0, v1, v2, which sets its winding. Upstream sees these
ordering rules at the ports:

1. A triangle sees every vertex write accepted in an earlier cycle and the
   vertex write accepted in the same cycle. A write and a triangle in one
   cycle are ordered write first, whatever slots they name.
2. A triangle holds its three slots from acceptance until its credit
   transfer. A vertex write to a held slot is accepted and waits at the head
   of the block's two-entry input queue until the last triangle holding the
   slot has transferred its credit, and nothing behind it moves. The queue
   takes one more entry, and then vtx_ready and tri_ready stay low until the
   write has landed. A triangle accepted with the write, or after it, waits
   behind it. Upstream normally waits for the credit before it rewrites a
   slot, to avoid this stall.
3. Two or more writes to one free slot may be accepted in any cycles. A later
   triangle naming the slot sees the last of them.
4. A triangle that names a slot not written since the last core reset gets a
   credit and no plane set, and CNT_ERR_UNWRITTEN counts it once.
5. A triangle that names one slot twice or three times has zero area, so
   every emission that has no input error (section Clipping precondition)
   is culled and counted in CNT_ZERO_AREA. Rule 4 comes first. It gets a
   credit.
6. At most 24 triangles lie between leaving the input queue and their credit
   transfer. At that limit the next triangle waits in the queue, and once
   the queue is full vtx_ready and tri_ready fall. While a configuration
   write is pending they are low regardless.

Retire credit
=============

The block returns exactly one credit per accepted triangle, in acceptance
order, with the triangle's tag on ret_tag. Culled triangles and triangles
with an unwritten slot get one too. A credit is issued when plane setup has
finished the triangle's last emission, so it does not wait for its plane
sets to leave the ``ps_`` port. The credit transfer frees the triangle's slots.

The block keeps every triangle in flight in a 24-entry table until its
credit transfer, so a held ret_ready never stops plane setup. It does keep slots held and triangles counted in flight, so it stops
vertex writes to those slots, new triangles at the limit of 24, and
configuration writes. ret_ready must never wait for vtx_ready, tri_ready, a
configuration write or any APB transfer.

Plane set
=========

Each emission that is not culled gives one plane set. Plane sets leave in
triangle order, and the emissions of one triangle in ascending quadrant
order.

.. list-table:: ps_data
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - z/w' at v0
     - FP32
   * - 63:32
     - d(z/w')/dx
     - FP32
   * - 95:64
     - d(z/w')/dy
     - FP32
   * - 127:96
     - 1/w' at v0
     - FP32
   * - 159:128
     - d(1/w')/dx
     - FP32
   * - 191:160
     - d(1/w')/dy
     - FP32
   * - 215:192
     - sx0
     - signed 16.8
   * - 239:216
     - sy0
     - signed 16.8
   * - 263:240
     - sx1
     - signed 16.8
   * - 287:264
     - sy1
     - signed 16.8
   * - 311:288
     - sx2
     - signed 16.8
   * - 335:312
     - sy2
     - signed 16.8
   * - 351:336
     - tag
     - tri_tag of the triangle
   * - 353:352
     - quadrant
     - 0 to 3
   * - 354
     - clockwise
     - 1 if area < 0
   * - 383:355
     - zero
     -

The gradients are per pixel of the quadrant's screen space. The arithmetic
is specified in the TSU specification, section Arithmetic.

Plane setup writes a plane set only into a buffer entry reserved for it, so
a full plane-set buffer (ps_ready held low) stops plane setup, and with it
credits, configuration writes and vertex writes to held slots. ps_ready must
never wait for a credit, a configuration write or any APB transfer.

Clipping precondition
=====================

The block does not clip. Upstream must clip every triangle to a guard band
in which w' = w + A·x + B·y > 0 for every vertex in every quadrant, and
every screen coordinate of every quadrant lies within signed 16.8
(−32,768 to 32,767.996). An emission that breaks this is culled and counted
as an input error: CNT_ERR_WNEG for w' not positive or infinite,
CNT_ERR_NONFINITE for a non-finite z/w' or 1/w', and CNT_ERR_RANGE for a
coordinate out of range, checked in that order. A vertex with w ≤ 0 or a
non-finite component is classified into every quadrant.

APB
===

The APB slave has 12-bit byte addresses and 32-bit data. A transfer starts
with a setup phase (apb_psel high, apb_penable low), followed by an access
phase (apb_penable high) that lasts until apb_pready is high at a rising
edge of pclk. apb_pready is high for exactly one cycle per transfer, and
apb_pslverr and apb_prdata are valid in that cycle. Every transfer crosses to
the core clock and back. A transfer starts at the pclk edge P that ends its
setup phase, or at a later edge if the bridge is still closing an earlier
handshake, at the latest at the third pclk edge after the earlier
transfer's completing edge with the func clocks (sooner if a core reset has
cleared that handshake). While the bridge sees the core in reset, a transfer
starts at the second pclk edge after the first that samples rst_n high. It
waits in its access phase until then and completes normally, with the
core's state after the reset, and the windows of section Resets count from
that start. A read, a write to CONTROL and every error response then
complete at the 7th to 9th pclk edge after P (after the start, where a core
reset delayed it), with the func clocks, so such a transfer takes 8 to 10
pclk cycles. A configuration write also waits until the block
is empty and reclassified (section Configuration writes), which can take as
long as the streaming ports allow. These figures are derived from the built
bridge and core logic (``tsu_apb_bridge``, ``tsu_config``).

The core takes a read, a write to CONTROL or an error transfer as it takes a
configuration write, three or four clk edges after the bridge raises its
request, and answers at the next clk edge with the read data, the error bit
and its acknowledge. The bridge captures the answer two pclk edges after the
first pclk edge that samples the acknowledge. It drives apb_pready,
apb_pslverr and apb_prdata from the third edge after the capture, so the
transfer completes at the fourth. In the RTL of the 1 GHz stepping (release
1.4), the core takes every request at the third clk edge and the bridge
samples the acknowledge at the first pclk edge after P, whatever the phase of
clk against pclk. The answer is therefore captured at the third pclk edge
after P, apb_pready is high from the sixth, and the transfer completes at
the 7th.

A transfer ends with apb_pslverr high, no effect and read data 0 for any of
these:

* an address that is not mapped, including 0x018 and 0x01C of each quadrant;
* an address with apb_paddr[1:0] not 0;
* a write to a read-only register;
* a read of CONTROL.

Registers
---------

.. list-table:: Register map
   :header-rows: 1
   :widths: 22 22 8 14 34

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 + 0x20·q
     - Q{q}_A
     - RW
     - 0x00000000
     - warp coefficient A of quadrant q, FP32
   * - 0x004 + 0x20·q
     - Q{q}_B
     - RW
     - 0x00000000
     - warp coefficient B of quadrant q, FP32
   * - 0x008 + 0x20·q
     - Q{q}_SCALE_X
     - RW
     - 0x3F800000
     - viewport scale in x of quadrant q, FP32
   * - 0x00C + 0x20·q
     - Q{q}_SCALE_Y
     - RW
     - 0x3F800000
     - viewport scale in y of quadrant q, FP32
   * - 0x010 + 0x20·q
     - Q{q}_OFFSET_X
     - RW
     - 0x00000000
     - viewport offset in x of quadrant q, FP32
   * - 0x014 + 0x20·q
     - Q{q}_OFFSET_Y
     - RW
     - 0x00000000
     - viewport offset in y of quadrant q, FP32
   * - 0x080
     - LENS_CX
     - RW
     - 0x00000000
     - lens center cx, FP32
   * - 0x084
     - LENS_CY
     - RW
     - 0x00000000
     - lens center cy, FP32
   * - 0x100
     - CONTROL
     - W
     - 0x00000000
     - see below
   * - 0x104
     - STATUS
     - R
     -
     - see below
   * - 0x108
     - PARAMS
     - R
     -
     - see below
   * - 0x10C
     - ID
     - R
     - 0x54535501 in release 1.0, 0x54535503 in release 1.4, 0x54535502 in
       every other release
     - block identifier
   * - 0x140
     - CNT_TRIANGLES
     - R
     - 0
     - triangles that left the input queue
   * - 0x144
     - CNT_EMISSIONS
     - R
     - 0
     - plane sets written to the plane-set buffer
   * - 0x148
     - CNT_ZERO_AREA
     - R
     - 0
     - emissions culled for zero area
   * - 0x14C
     - CNT_BACKFACE
     - R
     - 0
     - emissions culled by the cull mode
   * - 0x150
     - CNT_ERR_UNWRITTEN
     - R
     - 0
     - triangles naming an unwritten slot
   * - 0x154
     - CNT_ERR_WNEG
     - R
     - 0
     - emissions culled for w' not positive or infinite
   * - 0x158
     - CNT_ERR_NONFINITE
     - R
     - 0
     - emissions culled for a non-finite z/w' or 1/w'
   * - 0x15C
     - CNT_ERR_RANGE
     - R
     - 0
     - emissions culled for a coordinate outside 16.8

The 26 words from 0x000 to 0x084 (24 quadrant words and the lens center) are
the configuration words. The quadrant q is 0 to 3. Counters are 32 bits and
saturate. A counter that has reached 0xFFFFFFFF stays there on further
events until CONTROL.CLEAR or a reset sets it to 0. In release 1.0, whose ID
reads 0x54535501, the counters wrap to 0 instead. ID[31:8] (0x545355) names
the block and ID[7:0] is its revision. From release 1.3 on, a metal-only
stepping may change the revision and nothing else of ID.

.. list-table:: CONTROL (0x100)
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - CLEAR
     - writing 1 sets every counter to 0 and, in release 1.4 only, clears
       STATUS.ERROR. Writing 0 has no effect.
   * - 31:1
     -
     - ignored

.. list-table:: STATUS (0x104)
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - BUSY
     - the input queue holds an entry or a triangle is in flight
   * - 1
     - ERROR
     - set when the core answers a transfer with an error (release 1.4
       only; zero in every other release)
   * - 7:2
     -
     - zero
   * - 12:8
     - INFLIGHT
     - triangles between leaving the input queue and their credit transfer
   * - 31:13
     -
     - zero

.. list-table:: PARAMS (0x108)
   :header-rows: 1

   * - Bits
     - Name
     - Value
   * - 3:0
     - SETUP_CYCLES
     - cycles per emission in plane setup (3 to 6)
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
     - zero (64 entries); 8 in release 1.8

PSB_LOG2 is log2 of the plane-set buffer's macro entries in release 1.8,
whose buffer holds 256 (TSU specification, section Deep-buffer
derivative). Earlier releases read zero there, for 64 entries.

Error flag
----------

In release 1.4 only (ID 0x54535503), STATUS.ERROR records that the core has
answered a transfer with an error, for each of the four kinds listed under
APB. It is set in the clk cycle at which the core decodes such a transfer and
stays set until CONTROL is written with bit 0 at 1 or a core reset. An APB
reset alone leaves it as it is. A good transfer never sets it, a read of
STATUS among them, and neither does the PSLVERR that the bridge gives a
transfer because a core reset overlapped it. A read of STATUS returns ERROR
as it is in the clk cycle at which the core takes the read, so the read that
follows an error transfer returns it set. The core reset clears it at the
edge at which the reset takes effect, the third clk edge that samples rst_n
low, so a reset of the minimum length clears it.

A transfer that the bridge started before it saw the core reset can still
reach the core after the reset has ended. The bridge ends it with PSLVERR
(section Resets), but the core decodes it as any other, so such a transfer
of one of the four error kinds sets ERROR after the reset. With no such
transfer, the first read of STATUS after a core reset returns ERROR clear.

Configuration writes
--------------------

A write to a configuration word changes the arithmetic of later triangles
only. When the core takes the write, it lowers vtx_ready and tri_ready, waits
until every accepted vertex write and triangle has been finished, writes the
word and invalidates every warped vertex. A write to LENS_CX or LENS_CY also
reclassifies every loaded slot with the new center. The core then
acknowledges, and the bridge completes the APB transfer. The ports reopen
only after the bridge has reported the transfer complete through a second
synchronized level, so every vertex write and triangle accepted before the
ready outputs fall uses the old configuration, and every one accepted after
the APB transfer completes uses the new one. No transfer is accepted in
between. The core takes the write three or four clk edges after the bridge
raises its request, and the ready outputs fall two clk edges later. They
rise again three to five clk edges after the completing pclk edge.

Writes to CONTROL, reads and error responses do not touch the streaming
ports. A counter event in the same clk cycle as a clear is lost, because the
clear wins. A read of a counter or of STATUS during traffic returns the value
in the clk cycle at which the core took the read.

Requests that meet
==================

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Vertex write and a triangle naming its slot, accepted in one cycle
     - The write is ordered first. The triangle uses the new vertex.
   * - Vertex write to a held slot
     - The write waits at the head of the input queue until the last
       triangle holding the slot has transferred its credit, then lands. The
       ready outputs are low once the queue is full.
   * - Vertex write to a held slot and a triangle naming that slot, accepted
       in one cycle
     - The write waits for the slot as above. The triangle waits behind it,
       does not hold any slot while it waits, and then uses the new vertex.
   * - Two writes to one free slot in quick succession, then a triangle
       naming it
     - The triangle is classified and warped with the last write.
   * - Credit transfer that frees a slot and a vertex write waiting for it
     - The write lands in the second clk cycle after the credit transfer, because the slot counters see the handshake through a register that keeps ret_ready off their inputs.
   * - Configuration write during traffic
     - Ports low from the core's take until after the APB transfer
       completes. Traffic accepted before the ports fall uses the old
       configuration, and traffic accepted after the transfer completes uses
       the new one (section Configuration writes).
   * - Counter event and CONTROL.CLEAR in one clk cycle
     - The clear wins and the event is not counted.
   * - APB transfer presented while the bridge sees rst_n low
     - The transfer waits until the bridge sees rst_n high, then completes
       normally. A read returns the value after the reset, and a write
       takes effect (section APB).
   * - APB transfer overlapping a core reset
     - PSLVERR and read data 0. A write may or may not take effect (section
       Resets).
   * - APB transfer and a core reset first sampled at the clk edge at which
       the core answers
     - PSLVERR and read data 0. A read, a write to CONTROL or an error
       transfer completes at the 7th pclk edge after P. After a reset of the
       minimum length the core takes the request again, so a configuration
       write holds its new value and an error kind sets STATUS.ERROR
       (section Resets).
   * - APB transfer and a core reset first sampled by the bridge at the
       completing pclk edge
     - Normal completion with the read data. A write took effect before the
       reset, which then clears what it wrote.
   * - APB transfer overlapping an APB reset
     - The transfer is abandoned. A write may or may not take effect.
   * - APB reset first sampled at the first, second or third pclk edge after
       P
     - The transfer is abandoned without apb_pready. The core has already
       taken the request, so a write takes effect. The next transfer
       completes normally (section Resets).
   * - Error transfer and CONTROL.CLEAR (release 1.4)
     - Never in one clk cycle, since the core decodes one transfer at a
       time. STATUS.ERROR follows the later of the two.
   * - Error transfer and a core reset (release 1.4)
     - An error decoded before the reset takes effect is cleared by it. A
       good transfer that the bridge ends with PSLVERR because of the reset
       does not set STATUS.ERROR. A transfer of an error kind that the core
       decodes after the reset has ended sets it, although the bridge also
       ends that transfer with PSLVERR because of the reset.
   * - CONTROL.CLEAR and a core reset (release 1.4)
     - STATUS.ERROR and the counters are 0 after both.
   * - Error transfer and an APB reset (release 1.4)
     - An error that the core decoded before the APB reset sets
       STATUS.ERROR, which the APB reset leaves as it is, even though the
       transfer is abandoned. A transfer abandoned before the core decodes
       it does not set it.
   * - Read of STATUS and an error transfer
     - Never in one clk cycle. The read returns ERROR as it was when the core
       took the read.
   * - Read and write of one vertex buffer entry
     - Never in one cycle. A write lands only in a slot that no triangle in
       flight holds, while reads serve triangles in flight, and the
       reclassification sweep runs only with the block empty.
   * - Read and write of one warped-vertex entry
     - Never in one cycle. An entry is rewritten only after a vertex write to
       its slot, which needs the slot free, and an entry becomes readable
       one cycle after its write.
   * - Plane-set buffer write and read
     - Writes on even clk cycles and reads on odd ones, counted from reset.
       A plane set becomes visible at the port in order, after every older
       one.
   * - Two triangles needing the warp of one vertex in one quadrant
     - One warp, used by both.

Resets
======

The two resets are independent. The lengths below are minimums with the
clocks running. Their derivation is in the TSU specification, section
Resets.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - rst_n (core)
     - 8 clk cycles
     - every pipeline, the scoreboard, loaded bits, buffers, in-flight
       triangles and plane sets, configuration words (but see below for a
       configuration write that the reset meets at the core's answer),
       counters, STATUS.ERROR
     - SRAM contents (don't-care, never read before rewritten), the APB
       bridge
   * - presetn (APB)
     - 4 pclk cycles
     - the APB bridge and the transfer in progress
     - everything in the core, including traffic and configuration

No port accepts a transfer while its domain is in reset.

Counted from the first clk edge that samples rst_n low, the core reset takes
effect at the third edge. From that edge vtx_ready and tri_ready are low
until the reset ends, and from the fourth edge ret_valid and ps_valid are
low too. A vertex write or triangle accepted at the first two edges is
dropped, without a credit. vtx_ready and tri_ready are the ready flop gated
by the synchronized reset, so they fall at the edge at which the reset takes
effect. ret_valid and ps_valid are registers that the reset clears at that
edge, so a credit or plane set can still be transferred at any of the first
three edges, and such a transfer is a normal one. Counted from the first clk edge that samples
rst_n high, vtx_ready and tri_ready rise at the third edge, so the first
vertex write or triangle can be accepted at the fourth. A core reset drops
every triangle in flight and every plane set in the buffer without a credit,
so upstream must treat every slot as free and unwritten after it.

Counted from the first pclk edge that samples presetn low, the APB reset
takes effect at the third edge, and from then on apb_pready and apb_pslverr
are low and apb_prdata is 0. After the reset ends, the bridge waits three
pclk cycles and until the core has closed any handshake begun before the
reset. A transfer presented earlier waits in its access phase and then
proceeds normally. No answer that belongs to an earlier transfer can complete
it.

A transfer is abandoned if presetn is first sampled low at the first, second
or third pclk edge after P. The APB reset then takes effect at the third,
fourth or fifth edge after P, before the bridge would drive apb_pready, so
apb_pready and apb_pslverr stay low and the transfer never completes. The
core has taken the request before the first pclk edge after P and executes
it in full, so a write takes effect, a configuration write included, and an
error transfer sets STATUS.ERROR. The APB reset also clears the open level,
so after an abandoned configuration write the ports reopen once the core has
finished it. Counted from the first pclk edge that
samples presetn high, that edge being the first, the bridge can start the
next transfer at the sixth edge (five edges after it), or later while the
core is still closing the handshake of the abandoned one. That transfer completes normally with its own answer.

The bridge watches rst_n through its own synchronizer on pclk and flags a
transfer if a core reset is seen at any time during it. Let P be the pclk
edge at which the transfer starts and C the edge at which the bridge
captures the core's answer, four pclk edges before the transfer completes.

* If rst_n is low at any time from two pclk edges before P to C, the
  transfer ends with PSLVERR and read data 0, and a write may or may not take
  effect.
* If rst_n is high throughout from three pclk edges before P to one edge
  after C, the transfer completes normally.
* Otherwise either outcome can occur. A transfer that completes normally took
  effect before the reset, and the reset then cleared what it wrote.

The first transfer that starts three or more pclk edges after rst_n has
risen, and after the APB reset has ended as above, therefore completes
normally.

The outcome is decided by the bridge's own samples of rst_n on pclk. The
transfer ends with PSLVERR if a pclk edge from one edge before P to one edge
after C samples rst_n low, and it completes normally otherwise. A core reset
first sampled by the bridge at the completing edge, four edges after C, thus
leaves the transfer a normal one with its read data, and a write has taken
effect before the reset, which then clears what it wrote.

If the first clk edge that samples rst_n low is the edge at which the core
answers, the core still answers, because the reset takes effect two edges
later, and its acknowledge is then high for two clk cycles only. The bridge
samples rst_n low before it captures that answer, so the transfer ends with
PSLVERR and read data 0. A read, a write to CONTROL or an error transfer is
still captured at the third pclk edge after P and completes at the 7th. A
configuration write has already written its word. The bridge captures its
shortened acknowledge only if a pclk edge falls within those two cycles, and
otherwise keeps its request up until the core answers again. Counted from
the first clk edge that samples rst_n high, the core takes a request that is
still up at the third edge again at the fifth and executes it as a new
transfer. After a reset of the minimum length this is always the case, so
the configuration word holds the written value after the reset, and a
transfer of an error kind sets STATUS.ERROR.

Timing at the ports
===================

Every port is constrained with a BUFx2_ASAP7_75t_L cell as its driver and a
load of 3 fF.

A budget is the share of the clock period outside the block, counted from
the mean arrival of the clock at the block's port registers. An input arrives
at most the budget after that clock edge, and an output must be valid the
budget before the next edge.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - vtx_valid, vtx_slot, vtx_pos, tri_valid, tri_slot0, tri_slot1,
       tri_slot2, tri_tag, tri_cull / vtx_ready, tri_ready
     - clk
     - 445 ps
     - 445 ps
   * - ret_ready / ret_valid, ret_tag
     - clk
     - 500 ps
     - 500 ps
   * - ps_ready / ps_valid, ps_data
     - clk
     - 555 ps
     - 555 ps
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata /
       apb_prdata, apb_pready, apb_pslverr
     - pclk
     - 2.25 ns
     - 2.25 ns
   * - rst_n, presetn
     - async
     -
     -
   * - scan_in, scan_out (chains 0 to 14 on clk, chain 15 on pclk)
     - clk, pclk
     - 500 ps
     - 500 ps
   * - scan_mode (0), scan_en (0)
     - static
     -
     -

The 1 GHz grade (release 1.2) keeps these budgets in picoseconds with clk
at 1,000 ps, so the share inside the block is 111 ps shorter on every clk
port. Its ports, protocol, registers and reset behaviour are release 1.1's.

.. list-table:: Port budgets in shift (clk and pclk 10 ns)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - scan_in
     - 3 ns
     -
   * - scan_out
     -
     - 3 ns
   * - scan_mode (1), scan_en (1), rst_n (1), presetn (1)
     - static
     -
   * - every other port
     - 3 ns
     - 3 ns

Chains 0 to 14 are timed against clk and chain 15 against pclk. Capture
(scan_mode 1, scan_en 0, clk and pclk 10 ns) keeps these budgets, with every
functional port timed against the clock of its domain (TSU specification,
section Scan test). In func,
rst_n and presetn enter only the first stage of their synchronizers and of
the bridge's rst_n synchronizer, and are bounded by a maximum delay of one
clk period without a hold check.
