============
TSU releases
============

Release 1.8, deep-buffer derivative
===================================

Release 1.8 is the 900 MHz block with a plane-set buffer of 256 entries on
two fakeram7_256x256 macros, for a rasterizer that stops taking plane sets
for up to 1,000 clk cycles at a time and for at most half of the time (TSU
specification, section Deep-buffer derivative). It is release 1.6's recipe:
release 1.1's sources with release 1.3's revision patch and the
derivative's patch, synthesized at 1,111 ps and laid out anew with release
1.3's spare cells, every port buffer at its pin and release 1.5's threshold
swap. Its ports, clocks, edges, pin order, layers and M7 bands are release
1.1's, and so are its function and interface rules but for the deeper
buffer. Release 1.8 is commit 0c26c27, and its figures are those that
run R60 recorded (committed in e1ed82a). A clean checkout of it rebuilt
releases 1.0 to 1.7 byte for byte as run R55 had built them (43 files and
the 42 constraint files of their views) and release 1.8 as R60 had, and
``make signoff`` gave ``SIGNOFF PASS`` for release 1.8 and the six levels
signed off before, and ``SIGNOFF OPEN`` for release 1.4 on its two pending
items (run R61, 168 minutes). Release 1.8's release bars pass (run R62).
Commit 443bfca then made ``make signoff`` keep each stream's failures,
which R61's run had lost, and changed no built file.

Changes against release 1.6
---------------------------

* The buffer holds 258 plane sets (256 in the macros, one each in the
  output and skid registers) against 66. Under the rasterizer's pattern of
  1,000 cycles without ps_ready and 1,000 with it, the plane-set port moves
  0.1666 plane sets a cycle, 0.9996 of plane setup's rate at six setup
  cycles, against 0.1145 (0.687) for release 1.1's buffer on the same
  stimulus (R60).
* PARAMS[31:24] (PSB_LOG2) reads 8, and zero in releases 1.0 to 1.7, so one
  read tells the derivative from every earlier release. ID reads
  0x54535502, as in releases 1.1 and 1.6 (TSU interface specification,
  section Registers, table PARAMS).
* The buffer's place count is formed with and without a pop, because
  ps_ready arrives half a period late and the 9-bit count's ripple adder
  missed setup by 29.5 ps at placement (R58). The buffer is proved equal to
  release 1.1's at 256 entries, register by register.
* The die is 188.136 x 135.000 um, 25,398 um2 against the limit of 25,600,
  at 65.2% starting utilization (65.9% with spares and port buffers). The
  two macros stand side by side flush north, PSB0 mirrored with its pins
  east and PSB1 with its pins west across a 20.16 um channel, 9.12 um
  inside the east edge as in release 1.6.
* Setup at SS keeps +12.3 ps, hold +3.1 ps at FF and +16.1 ps at SS, the
  scoreboard loop +162.0 ps. IR drop is 2.50%, power on the workload
  45.71 mW (release 1.6: 45.48 mW), leakage at TT 0.938 mW, no SLVT cell
  (R60).
* The hand-off views in ``views/1.8/`` include the constraints of the func,
  shift and capture modes at SS and FF beside the abstract and the timing
  models, and ``views/1.8/pins.rst`` gives the pins against release 1.6's.

Known limitations
-----------------

* The stall goal holds for the released build of six setup cycles, and at
  five. At three the port's limit of one plane set every two cycles while
  ps_ready is high caps the share at 0.75.
* Plane setup stops during a stall whenever a stretch of L stalled and H
  ready cycles gives L - 2H > 1,548, for example two 1,000-cycle stalls with
  one ready cycle between them. The bench runs the regular pattern only.
* Power on the workload is 0.23 mW above release 1.6's and 0.21 mW above
  release 1.1's, from the longer clock tree of the larger core.
* The timing models differ from the netlist by up to 7.7 ps at ps_ready
  (hold at SS) and 3.3 ps at ret_ready (setup at SS), over the read-back's
  2 ps, with the model the more pessimistic in each case. The layout tool,
  which writes the model, takes the delay of one AND-OR cell on each of
  these paths differently from sign-off's timer (AO33x2 20.7 against
  28.3 ps, AO221x1 47.4 against 44.1 ps). The views read back 65 of 68
  checks.
* The port arcs differ from release 1.6's models by up to 118.6 ps at SS
  (ret_valid's clock to output), so the top's timing against release 1.6's
  views does not carry over.
* Release 1.6's and 1.1's limitations of the capture mode hold (section
  Release 1.7).

Not run
-------

* No top has placed, routed or timed the derivative.
* No functional fix has been made on its spares.
* No stall pattern other than the regular one was simulated.

Release 1.7, scan capture
=========================

Release 1.7 adds the scan capture mode to every release of the block. The
procedure is the TSU specification's, section Scan test: the chains
are loaded by shift, scan_en falls in a cycle without a pulse, one pulse of
clk or of pclk captures, scan_en rises in the next cycle without a pulse,
and the chains are unloaded, with scan_mode, rst_n and presetn held at 1
throughout. No layout, netlist, RTL or register changes, so releases 1.0 to
1.6 keep their masks, function and IDs, and every figure of their own
release notes stands. Release 1.7 is commit 3c2550f. A clean checkout of it
rebuilt releases 1.0 to 1.6 byte for byte as run R51 had built them (43
files), and ``make signoff`` gave ``SIGNOFF PASS``, with the capture mode
timed, for the six signed-off levels and ``SIGNOFF OPEN`` for release 1.4 on
its two pending items, with the capture simulation and the project's other
checks passing on every layout (run R55). The release bars of releases 1.5
and 1.6 pass (run R56), and release 1.6's views, with the capture files,
read back 68 of 68 checks against R55's sign-off (run R57). The capture figures are those that run R54 recorded. The commits
after 3c2550f add release 1.6's early check to continuous integration and
change documents only.

Changed for every release
-------------------------

* The TSU specification, section Scan test, gives the capture
  procedure with the reasons for its choices, what the macros do in
  capture, the bound on scan_en's tree and the statement that at-speed
  capture is not supported.
* ``constraints/tsu_capture.sdc`` and a [[mode]] ``capture`` in the
  sign-off configuration of every level: clk and pclk at 10 ns from their
  pins, scan_mode at 1 and scan_en at 0, both reset pins at 1, and the
  crossings bound as in the other modes. Every level meets it at SS and FF
  (integration notes, table Capture figures of each release): setup at
  least +931.4 ps, hold at least +1.4 ps at FF, in every case the same
  worst hold slack as the functional mode.
* The scan-enable check (``make scan-enable-bound``) times scan_en from the
  pin to all 12,389 scan-enable and clock-gate test-enable pins on every
  routed layout, from a change 3 ns into the cycle before the pulse. The
  longest delay is 1,592.4 ps at SS (release 1.1), with at least
  5,425.5 ps of setup slack.
* The capture simulation (``make scan-capture``) runs 20 clk and 20 pclk
  patterns on every level's routed netlist and compares every scan flop
  with the next state of that level's RTL. It passes 40 of 40 on every
  level, and refuses two flops exchanged in the chain list, an input change
  at a capture edge and a clock gate whose enable would read a macro
  output. The first of these is also a sign-off fault of tsu.
* ``make views`` writes ``tsu_capture_ss.sdc`` and ``tsu_capture_ff.sdc`` for
  every level, in the form of the shift files.
* ``make signoff`` runs its seven levels in two streams side by side, and
  ``make ci`` its checks in three, at pinned thread counts. ``make signoff``
  took 145 minutes (run R55) and continuous integration 9 min 53 s, where
  release 1.6's took 198 minutes and 19.7 min.

Known limitations
-----------------

* In a clk pattern, 1,460 scan flops capture the SRAM macros' read data,
  which the load has left unknown, so the tester must mask them (the mask
  list of each netlist gives chain and position). A pclk pattern captures no
  macro output.
* A capture pulses one clock only. Patterns that pulse clk and pclk in the
  same cycle are not allowed, because the crossings have no hold check and
  the pclk tree runs about 80 to 110 ps ahead of the clk tree at SS.
* Both reset pins stay at 1 in test, so stuck-at faults on the pin inputs of
  the three reset synchronizers and of the bypass gates are not detected.
* At-speed capture (transition faults at 900 MHz) is not supported, because
  the block has no on-chip clock controller and the procedure gives one
  pulse per capture.
* The capture simulation loads three pointer registers
  (u_sequencer.class_ptr_q, u_sequencer.fill_ptr_q,
  u_scoreboard.queue_read_q) within the ranges that the RTL can reach,
  because the RTL reads a table past its end as unknown for the others,
  which no functional state reaches. With them loaded freely, 2 of 40
  patterns of release 1.0 differ in the RTL's unknown bits alone.
* No capture miss was found on any layout, so no pending item and no
  layout fix was needed.

Not run
-------

* No ATPG and no fault coverage; the block ships no patterns.
* No capture simulation with delays (SDF); the simulation is zero-delay on
  the routed netlist, and the timing rests on sign-off's capture mode.
* No simulation of a capture that pulses both clocks.
* The views of the capture mode were read back for release 1.6 only.

Release 1.6, compact derivative
===============================

Release 1.6 is release 1.1's function in a 1.4:1 outline of 21,676 um2 of
die against release 1.0's 26,427 um2, for a GPU of the same family with a
smaller slot for the TSU (TSU specification, section Compact derivative).
It is a new layout of release 1.1's sources with release 1.3's revision
patch, synthesized at 1,111 ps and laid out at 64.8% starting utilization,
with release 1.3's spare cells and every port buffer at its pin, and then
swapped from LVT to RVT by slack as release 1.5 was. Its ports, clocks,
edges, pin order, pin layers, M7 bands and port budgets are release 1.1's,
and its pins lie along the shorter edges (TSU integration notes, section
Release 1.6, compact derivative). ID reads 0x54535502, as in release 1.1,
so software cannot tell release 1.6 from release 1.1 by ID or by any
register; a system tells them apart by the part it is built into. Releases
1.0 to 1.5 stay as they were. Release 1.6 is commit 5e3b3eb. A clean
checkout of it rebuilt releases 1.0 to 1.5 byte for byte as run R46 had
built them and release 1.6 as run R50 did, and ``make signoff`` gave
``SIGNOFF PASS`` for release 1.6 and the five other signed-off levels, with
the project's own checks passing on every layout (run R51). Its release
bars pass (run R52), and its views read back 54 of 54 (run R53). Its
figures are those that run R50 recorded.

Changed against release 1.1
---------------------------

* A new layout, not an ECO: ``flow/compact.tcl`` sets the outline (171.612 x
  122.580 um of core), a channel of 9.12 um between the plane-set buffer
  and the east edge for that port's buffers, spare clusters and a supply
  pair, release 1.3's spare clusters on a 16 x 5 grid, and the port-buffer
  step ``flow/port_buffers.tcl``, over release 1.0's stages and settings.
* Every signal port's pin drives or is driven by one buffer, fixed at the
  free site nearest the pin; the longest pin-to-cell wire is 1.62 um where
  release 1.1 had up to 57.74 um (``scripts/port_wire_check.py``).
* 1,140 spare cells of release 1.3's kinds and counts in 60 clusters, and
  the revision ties beside their loads; the reach is 22.1 um (plan 25 um).
* Release 1.5's swap on the routed layout: 43,543 cells to RVT, with the
  spares, the port boundary, the clock tree and the synchronizers kept.
  SLVT 0%, LVT 34.4%, RVT 65.6%. Standard-cell leakage at SS 0.322 mW
  (release 1.1: 0.740 mW), the whole block 1.224 mW.
* 68,037 placed cells, placed utilization 68.1%, 381,893 um of wire. Setup
  at SS +12.1 ps, hold at FF +1.9 ps and at SS +14.8 ps, scoreboard loop
  +150.0 ps, port skew 14.3 ps, IR drop 2.46%, power on the workload
  45.48 mW, leakage at TT 0.938 mW.
* The views are built by ``make compact-views``, and the abstract and the
  timing models are committed in ``views/1.6/`` with the pin position
  table.

Changed for every release
-------------------------

* The interface specification now states when the core takes and answers
  reads, CONTROL writes and error transfers (at the third clk edge after
  the bridge's request; captured at P+3 and complete at P+7 in the 1 GHz
  stepping), what a core reset does when it is first sampled at the core's
  answer or at the completing edge, and what an APB reset first sampled one
  to three pclk edges after P does (section APB, section Resets and the
  table of requests that meet). These are what the frozen RTL does; no RTL
  changed.
* The stepping's bench (``eco/meco_bench.patch``) checks each of them in its
  registers, reset and APB reset runs, on the stepping's RTL and on its
  routed netlist. Release 1.4's layout does not change.

Known limitations
-----------------

* The port arcs differ from release 1.1's models by up to 162 ps at SS,
  because each port's wire now lies behind its buffer, inside the arc. Every
  port meets its budget, but the top's timing against release 1.1's views
  does not carry over.
* The clock tree is longer than release 1.1's: the mean arrival of clk is
  266.2 ps at SS against 257.5 ps, port skew 14.3 ps against 8.9 ps, and
  clock power 2.42 mW against 2.34 mW. The power goal (below release 1.1's
  45.50 mW) passes by 7 uW.
* Setup at SS keeps 12.1 ps, the swap's guard band, as in release 1.5.
* As in every release, a configuration write whose answer meets a core
  reset is taken again by the core after the reset, so the word holds the
  written value, and the block can accept traffic with the reset value for
  a few cycles before the repeated write closes the ports (interface
  specification, section Resets).
* The limitations of release 1.1 hold, but for the gap of its views at
  tri_valid: with the buffer at the pin the models agree with the netlist
  within 0.8 ps at every port (run R53).

Not run
-------

* No top placed, routed or timed with release 1.6's views; no capture
  mode, no ATPG.
* No functional fix has been made on this layout's spares.

Release 1.5, leakage recovery
=============================

Release 1.5 is release 1.1, the 900 MHz block that the GPU top integrates,
with 43,337 of its cells moved from LVT to the RVT cell of the same
function and drive on release 1.1's routed database (TSU specification,
section Leakage recovery). No cell was added, removed, moved or resized in
drive, no net was routed again, and every metal and via mask is release
1.1's, so the release needs new masks for the threshold implants alone.
The function, the netlist's connections and ID (0x54535502) are release
1.1's: software cannot tell release 1.5 from release 1.1 by ID or by any
register. The standard cells' leakage at SS falls from 0.740 mW to
0.316 mW, 57% less, and power on the workload from 45.50 mW to 45.27 mW.
Releases 1.0 to 1.4 stay as they were. Release 1.5 is commit 965d704. A
clean checkout of it rebuilt releases 1.0 to 1.4 byte for byte as runs R30,
R35 and R40 had built them and release 1.5 as run R45 did, and ``make
signoff`` gave ``SIGNOFF PASS`` for release 1.5 and the four other signed-off
levels, with the project's own checks passing on every layout (run R46).
Its release bars pass (run R47), and its views read back as release 1.1's
do (run R48). Its figures are those that run R45 recorded.

Changed against release 1.1
---------------------------

* ``flow/vt_swap_list.tcl`` chooses the cells by their setup slack at SS,
  one corner and one mode a session, and keeps 12 ps at SS and every hold
  floor at FF in both modes; ``flow/vt_swap.tcl`` changes their masters on
  release 1.1's final database. The clock tree, the port boundary, the
  synchronizers, the hold cells, ties, taps, fill and decap keep their
  masters, and ``scripts/vt_swap_check.py`` holds the list and the layout
  to that.
* Setup at SS +12.2 ps (release 1.1: +32.3 ps), hold at FF +2.4 ps
  (+1.5 ps) and at SS +15.1 ps (+10.7 ps), scoreboard loop at SS +165.6 ps
  (+258.1 ps, read with the layout tool's own extraction). Leakage at SS of
  the whole block 1.219 mW (1.642 mW); sign-off's leakage at TT on the
  workload 0.937 mW (0.987 mW). SLVT 0%, LVT 33.5%, RVT 66.5% of the placed
  cells. Port skew 9.1 ps, IR drop 2.34%, as release 1.1.
* The views are built by ``make lp-views`` and timed with the parasitics
  that sign-off extracts; the abstract is release 1.1's but for the
  threshold implants' obstructions, and the timing models are committed in
  ``views/1.5/``.

Known limitations
-----------------

* The abstract is not release 1.1's byte for byte: it carries the cells'
  threshold implants (LVTN, LVTP, RVTN, RVTP) as obstructions, which follow
  the swap. Every other line is release 1.1's (``make lp-release-views``).
* Port arcs differ from release 1.1's models by up to 17.3 ps at SS and
  8.4 ps at FF, of which the swap's own share is at most 2.0 ps; the rest
  comes from timing the views with sign-off's parasitics (TSU integration
  notes, section Release 1.5, leakage recovery).
* 15,765 LVT cells stay LVT because their paths keep less setup slack than
  their swap would cost; they leak 153 uW at SS, half of what is left.
* The limitations of release 1.1 hold.

Not run
-------

* No top placed, routed or timed with release 1.5's views; no capture
  mode, no ATPG.
* No silicon leakage or power was measured; the figures are the kit's
  models at SS and at sign-off's TT corner.

Release 1.4, the first metal-only stepping
==========================================

Release 1.4 is the first stepping of the 1 GHz grade made in metal alone on
release 1.3's routed database. It adds STATUS.ERROR, set when the core
answers a transfer with an error and cleared by CONTROL.CLEAR or a core
reset, and ID reads 0x54535503 (TSU interface specification, section Error
flag). No cell was added, removed, resized or moved, and 22 signal nets
were routed again on V1 to M7, so the stepping needs new masks for those
layers alone (TSU integration notes, section Release 1.4, the first
metal-only stepping). Releases 1.0 to 1.3 stay as they were. Release 1.4
is commit 3a591e4. A clean checkout of it rebuilt releases 1.0 to 1.3 byte
for byte as runs R30 and R35 built them and release 1.4 as run R40 did, and
``make signoff`` gave ``SIGNOFF PASS`` for the four earlier levels and
``SIGNOFF OPEN`` for release 1.4, whose only open items are the two faults
of the sign-off command below, with the project's own checks passing on
every layout (run R41). With the release bars, which take no pending item,
sign-off fails on the same two items and passes every other check (run
R42). Its figures are those that run R40 recorded.

Changed against release 1.3
---------------------------

* ``eco/meco.patch`` adds the flag to a copy of release 1.3's sources and
  sets the revision to 0x03, and patches of the model, the bench and the
  four-state check follow it. The bench's registers, reset and APB reset
  runs check the flag; three planted faults (the flag not cleared, set by a
  good transfer, the revision left at 0x02) fail the registers run.
* ``flow/meco_edits.tcl`` connects seven spares of cluster 2_0 (two NOR2x1,
  a NAND2x1, the OAI21x1, the AO22x1, a SDFHx1 and the TIEHIx1) and revision
  bit 0's spare high tie. ``make meco-edits`` holds the edited netlist to the
  patched synthesis before ``flow/meco.tcl`` routes the changed nets.
* The flag's flop joins scan chain 2, which holds 803 flops.
* Setup at SS +29.8 ps at 1,000 ps, hold at FF +1.4 ps and at SS +10.1 ps,
  port skew 11.4 ps, power 49.95 mW, IR drop 2.57%, scoreboard loop
  +193.1 ps, 19.81% SLVT, all as in release 1.3. The read path into
  ``xfer_rdata[1]`` lost 42.4 ps and keeps 163.6 ps.
* The views are built by ``make meco-views``; the abstract is release
  1.3's, and the timing models are committed in ``views/1.4/``.

Changed for every release
-------------------------

* The hand-off SDC of every release states the mean clock arrivals as
  sign-off's timer measures them, in a session of its own on the hand-off
  netlist and SPEF, which is how a reader of the views measures them. The
  stated values changed in release 1.0's ``tsu_func_ss.sdc`` and
  ``tsu_shift_ss.sdc`` (``set pclk_mean 145.6`` is now ``145.5``) and in
  release 1.3's (``set clk_mean 264.4`` is now ``264.5``); releases 1.1 and
  1.2 state the same values as before, and no other view of releases 1.0 to
  1.3 changed.
* The spare check reads a stepping against its edit list, and the stepping
  comparison fails on a changed clock net or a net outside the list. The
  equivalence job of routed netlists can give a spare flop the name of the
  register it stands for. The layouts of releases 1.0 to 1.3 build byte for
  byte as before (run R41).

Known limitations
-----------------

* Sign-off reads ``SIGNOFF OPEN``, not ``SIGNOFF PASS``, for release 1.4:
  its [frozen] check counts the new V1 vias as changes of M1 and the two
  connected spare ties as added cells. Both are listed in
  ``signoff/pending`` as faults of the command, and the comparison of the
  kept GDS layers and of the DEF against the base stand in (run R40).
* The spares of cluster 2_0 that the stepping used leave a reach of up to
  28.7 um for NOR2x1, OAI21x1, AO22x1 and TIEHIx1 near the configuration
  unit.
* A transfer of an error kind that overlaps a core reset and reaches the
  core after it sets the flag (interface specification, section Error
  flag).
* The limitations of release 1.3 hold.

Not run
-------

* The bench sends no error transfer across a core or APB reset.
* No fix at the plan's full reach of 25 um has been routed.
* As release 1.3: no top placed or routed against the abstract, no capture
  mode, no ATPG.

Release 1.3, the spare-cell base
================================

Release 1.3 is the next stepping of the 1 GHz grade. Its function is
release 1.2's (saturating counters, ID 0x54535502), in a new layout with 60
clusters of spare cells over the core and the revision field of ID on tie
cells, so that later steppings can be made in metal alone (TSU
specification, section The spare-cell base). It keeps release 1.0's
outline, pins, pin order, M7 bands and power grid (TSU integration notes,
section Release 1.3, the spare-cell base). Releases 1.0, 1.1 and 1.2 stay
as they were. Release 1.3 is commit 169ee34. A clean checkout of it
rebuilt releases 1.0, 1.1 and 1.2 byte for byte as run R30 built them and
gave ``SIGNOFF PASS`` for all four levels with ``make signoff`` (run R36),
and release 1.3 passes the release bars on the same build (run R37). Its
figures are those that run R35 recorded, on the same layout.

Changed against release 1.2
---------------------------

* The revision field ID[7:0] comes from eight tie cells behind the wrapper
  ``tsu_tie``, added by ``eco/revision.patch`` to a copy of release 1.1's
  sources. ID still reads 0x54535502. Each tie stands fixed beside the gate
  that reads its bit and beside a spare tie of the other value.
* 60 spare clusters on a 10 x 7 grid, 1,140 cells: 120 each of INVx2,
  BUFx2, NAND2x1, NOR2x1 and SDFHx1, 60 each of AOI21x1, OAI21x1, XOR2x1,
  AO22x1 and TIEHIx1, and 240 TIELOx1 that tie the inputs, all LVT. Every
  standard cell has a spare of each kind within 23.5 um (plan 25 um). The
  spares are fixed, their inputs tied, their outputs open, and the spare
  flops are clocked by clk outside the scan chains.
* The clock step of this level gives SRAM leaves that slow a register
  branch's driver by more than 10 ps a driver of their own, which removes
  the cause of release 1.2's port skew: 11.4 ps against 28.0 ps.
* Setup at SS +29.8 ps at 1,000 ps, hold at FF +1.4 ps, power on the
  workload 49.95 mW (clock 2.81 mW against 2.48 mW), IR drop 2.57%,
  scoreboard loop +193.1 ps, 19.81% SLVT, 66,069 placed cells, leakage at
  SS 2.16 mW (run R38).
* The views are built by ``make spare-views``, and the abstract and the
  timing models are committed in ``views/1.3/``.
* ``signoff/tsu_1ghz_spare.toml`` includes the specification's limits of
  the level unchanged. Its faults are release 1.2's reset fault and a
  revision tie flipped on bit 0, which fails the registers run.

Changed for every release
-------------------------

* The shared flow scripts gained lists of a level's own steps, empty for
  releases 1.0 to 1.2, and the scan steps skip spares. The other levels
  built byte for byte as before (run R36).
* The floorplan and scan check counts spare flops apart, only those named
  by the spare step with D, SI and SE on a spare tie.

Known limitations
-----------------

* Hold at FF is met by 1.4 ps, with the 10 ps hold uncertainty of the
  specification on top, 0.4 ps less than in release 1.2.
* A spare flop taken into use by a metal stepping is not on a scan chain,
  and a fix in the pclk domain has no spare flop on its clock.
* The spare flops cost 0.34 mW of clock power on the workload.
* Read back as the top reads them, the views pass 52 of 54 checks: the
  hand-off SDC states the mean clk arrival at SS as 264.4 ps, and a
  reader's session measures 264.50 ps, 0.1 ps off against a tolerance of
  0.1 ps (run R38). The timing models agree with the netlist within 0.7 ps
  at every port. Release 1.4 corrected the stated means of every release
  at their cause (section Release 1.4).
* The limitations of release 1.2 hold, but for the port skew.

Not run
-------

* No functional fix has been made on this base, so the cost of a fix at
  full reach rests on the plan's figures. A revision stepping (bit 0 to its
  spare tie, ID 0x54535503) was rehearsed on the routed database with the
  same cells, fill and supply wiring and two nets routed again (run R39),
  but not signed off.
* As release 1.2: no top placed or routed against the abstract, no capture
  mode, no ATPG.

Release 1.2, the 1 GHz grade
============================

Release 1.2 is the TSU of the GPU's 1 GHz bin. It is release 1.1's function
(saturating counters, ID 0x54535502) in a new layout with clk at 1,000 ps,
in release 1.0's outline and with its pins, pin order, M7 bands, scan ports
and power grid (TSU integration notes, section Release 1.2, the 1 GHz
grade). Releases 1.0 and 1.1 stay as they were, and ``make signoff`` still
rebuilds and signs them off. Release 1.2 is commit 91dfc90. A clean
checkout of it rebuilt releases 1.0 and 1.1 byte for byte against the
builds of 0e78421 and 3c76f13 and gave ``SIGNOFF PASS`` for all three with
``make signoff`` (run R30), and the grade passes the release bars on the
same build (run R31). Its layout figures are those that run R26 recorded,
on the same layout.

Changed against release 1.1
---------------------------

* A new layout, not an ECO: synthesis of release 1.1's patched sources at
  1,000 ps with LVT and SLVT, and release 1.0's flow scripts with the
  settings of ``flow/grade_1ghz.tcl``: SLVT allowed, SLVT scan twins for
  SLVT flops, setup repair that may rebuild late cones, and a setup repair
  at SS alone after routing (``flow/setup_repair.tcl``).
* ``constraints/tsu_1ghz_func.sdc`` differs from the functional constraints
  only in the period of clk and in the 1,000 ps bound on crossings and reset
  pins. ``signoff/tsu_1ghz.toml`` includes the specification's grade limits
  unchanged, and its [frozen] table holds the ports, pins, pin order and
  outline against release 1.0's routed DEF.
* 19.42% of the cells are SLVT (limit 32%), 65,214 placed cells against
  66,607. Setup at SS +26.6 ps at 1,000 ps, hold at FF +1.8 ps, power on the
  workload 49.48 mW, IR drop 2.57%, scoreboard loop +206.1 ps. Leakage at
  SS is 2.14 mW against release 1.1's 1.64 mW (run R32).
* The views are built by ``make grade-views``, and the abstract and the
  timing models are committed in ``views/1.2/``. The abstract has release
  1.0's size, pins and metal; its implant layers differ.

Changed for every release
-------------------------

* The testbench's core-reset rounds count clk edges from the first edge
  that samples rst_n low. They present the held vertex write and triangle
  at the first edge, the second or a later one in turn, require a transfer
  taken at the first two edges to be dropped without a credit and sent
  again, and check the ready and valid outputs at every edge of the reset
  (record ``runs/r29_reset_rounds.rst``). The old rounds expected a credit
  for a triangle taken at the second edge whenever the traffic left the
  port free there, which failed ``test=reset,seed=7`` at 1.000 ns. Releases
  1.0 and 1.1 were signed off again with the new rounds, on the same RTL
  and layouts (run R30).
* The interface specification (section Resets) now says that ret_valid and
  ps_valid are low from the fourth edge of a core reset, and that a credit
  or plane set at the first three edges is a normal transfer. This is what
  the RTL of every release does; the section had named them with the ready
  outputs, which are low from the third edge.
* A planted fault with tri_ready not gated by the synchronized reset fails
  the reset run in the sign-off of all three releases.

Known limitations
-----------------

* Setup at SS is met by 26.6 ps. The worst port path, ps_ready to the
  plane-set buffer's reservation flag, reads worse in the flow's own timing
  than in sign-off's, because the flow takes the port budget from a
  reference register.
* Skew at the port registers is 28.0 ps against the limit of 50 ps, where
  release 1.1 has 8.8 ps. All of it is one bank of 64 warp-lane flops, one
  of which heads scan chain 3: the SRAM clock step hangs three SRAM leaf
  buffers on a BUFx3 branch buffer that it does not resize, and the bank's
  clock takes a detour through it (run R32, record ``runs/r19_1ghz.rst``).
  Every functional interface lies within 7.5 ps of the mean. No new layout
  was made for it.
* The limitations of releases 1.0 and 1.1 below hold for release 1.2 too,
  but for those of the ECO.

Not run
-------

* The items not run of release 1.0 below hold for release 1.2: no top placed
  or routed against the abstract, no capture mode, no ATPG.
* No top bench run reaches a counter's top value, as in release 1.1.
* The new reset rounds were swept over other seeds and settings on release
  1.0's RTL only; sign-off runs seed 7.

Release 1.1
===========

Release 1.1 makes the eight event counters saturate at 0xFFFFFFFF and moves
ID to 0x54535502. It is a functional ECO on the routed layout of release
1.0, so the outline, the pins, the scan chains, the clock tree and the
abstract that the top holds stay as they are (TSU integration notes,
section Release 1.1). Every cell of release 1.0 keeps its place and size,
973 cells are added and 904 removed. Release 1.1 is commit 3c76f13. A
clean checkout of it signed off both releases with ``make signoff`` (run
R17) and release 1.1 with the release bars (run R18); its figures are those
that run R15 recorded, on the same layout.

Changed
-------

* The RTL, the reference model and the testbench of release 1.1 are the
  patches in ``eco/``, applied by make to a copy of the sources in
  ``build/eco/src``. ``rtl/`` stays release 1.0's, and ``make signoff``
  rebuilds and signs off release 1.0 before the ECO.
* ``flow/eco_patch.tcl`` is the ECO stage on release 1.0's routed database,
  and ``signoff/tsu_eco.toml`` its sign-off configuration, with the
  specification's limits, a [frozen] table against release 1.0's layout and
  the ECO's size goals.
* The views of release 1.1 are built by ``make eco-views``, and the
  abstract and the timing models are committed in ``views/1.1/``. The
  abstract differs from release 1.0's in the implant layers only.

Known limitations
-----------------

* In the read-back of the 1.1 views, the timing models' setup slack at
  ``tri_valid`` lies 2.2 ps from the netlist's at SS and FF, over the
  read-back's 2 ps, on the side of less slack (record Hand-off views read
  back). The patch hangs one more gate behind that port's buffer.
* The worst new paths, the counters' carry to bit 31, keep +20.6 ps of
  setup slack in the ECO stage's own timing, where release 1.0's worst path
  reads +24.9 ps; sign-off's worst path is still release 1.0's (+32.3 ps).

Not run
-------

* No top bench run and no netlist run reaches a counter's top value:
  counting 2^32 events is out of reach, and the top bench may not deposit
  into the design. The saturation rests on the configuration unit's bench,
  which deposits the counters near the top in the RTL, and on the proof on
  the unit (``make eco-formal``).
* The detailed router moved the wires of 143 nets whose pins the patch did
  not change, 17 of them gated clock nets of the counters. No way of holding
  them was tried beyond the router's own.
* The limitations and the items not run of release 1.0 below hold for
  release 1.1 too.

Release 1.0
===========

Release 1.0 hands the TSU to chip integration as a flat ASAP7 hard macro at
900 MHz with seven SRAM macros. The layout holds 66,538 placed cells and
passes sign-off at SS and FF in both modes. It is commit dbbcb4c, signed off
in run R12 (31 checks, with the release bars on the same build), and its
figures were recorded by run R11 at 97128f4. Releases 1.0 and 1.1 were
signed off again from one clean checkout in run R30. The runs table lists
every run.

Delivered
---------

.. list-table:: Views
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Made by
     - Corner and mode
   * - GDS (``tsu.gds``)
     - ``make final``: the routed layout after its ECO stage, streamed with
       the cells' layouts
     - none
   * - LEF abstract (``tsu.lef``)
     - ``make views``: M1 to M6 closed over the die, M7 closed outside the 40
       bands kept for the top, supply pins on M9
     - none
   * - Liberty (``tsu_func_ss.lib``, ``tsu_func_ff.lib``)
     - ``make views``, one session a corner, from the extracted layout and the
       functional constraints without their port drivers
     - SS and FF, functional mode
   * - Netlist (``tsu.v``)
     - ``make views``, written from the routed layout
     - none
   * - SPEF (``tsu.spef``)
     - ``make views``, the layout tool's extraction with the platform's rules
     - one set of rules serves both corners
   * - SDC (``tsu_func_ss.sdc``, ``tsu_func_ff.sdc``, ``tsu_shift_ss.sdc``,
       ``tsu_shift_ff.sdc``)
     - ``make views``: the project's constraints of each mode with the port
       budgets stated against the clock pin, standing alone
     - one file for each mode and corner

``make views`` writes every view into ``build/views/``. The LEF abstract and
the two Liberty models are also committed in ``views/``, each with a first
line that marks it as generated and names its make target, and sign-off
compares them with the ones just built. No GDS, SPEF, netlist or database is
committed. How the top uses each view is given in the TSU integration notes.

Known limitations
-----------------

* The SRAM macros have a typical view only. Their timing carries a 10%
  derate at SS and FF, and their power is the figure of the specification.
  Every slack through a macro, the macro power and the IR drop are therefore
  estimates.
* The placed count, 66,538, lies within the specification's derived size of
  about 67,000 but far above the 50,000 of the original plan. It stays in
  ``signoff/pending`` with its cause: synthesis alone gives 60,171 cells at
  SETUP_CYCLES = 6, the nearest value of the range.
* Hold at FF is met by 1.5 ps, with the 10 ps hold uncertainty of the
  specification on top.
* The sign-off command's own proof of the netlist against the RTL rests on
  random cycles for 722 of its 38,082 compare points. The project's
  equivalence job proves the synthesized netlist equal to the RTL, but a
  netlist with one AND gate of the plane-set buffer's write control turned
  into an OR gate ended with no answer after 40 minutes: the job refuses
  that netlist without showing the difference.
* Three mutants survive the testbench, each with its reason in the
  testbench notes.
* The timing models cover the functional mode only, and cannot hold the
  bound on rst_n and presetn, which ignores clock latency.

Not run
-------

* No top was placed or routed against the abstract, and the GDS was not
  merged into a top.
* ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The kit's DRC deck runs on a sample of the die's windows in each sign-off
  run, not on all of them.
* No capture mode (scan_mode 1, scan_en 0) is constrained or timed.
* No ATPG or fault coverage figure was made for the scan chains; the shift
  simulation checks every chain end to end.

Figures of each release
=======================

The figures below complete the release sections above, each with the run
that made it.

.. list-table:: Sign-off figures not given in the sections above
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Figures
   * - 1.0
     - setup +32.3 ps at SS, hold +1.5 ps at FF and +10.7 ps at SS, loop
       +258.1 ps, strip throughput 0.1633 x 6 = 0.98, SLVT 0%, power
       45.49 mW with 0.99 mW of leakage, IR drop 2.34%, die 191.916 x
       137.700 um at 52.92%, 40 M7 bands (33.35% of the width), planted
       faults 14 of 14 (R12) and 15 of 15 (R30)
   * - 1.1
     - ECO of 973 cells added, 904 removed, none resized or moved, and
       2,443 nets rerouted (limits 1,030, 904, 0, 0 and 2,500); hold at SS
       +10.7 ps, leakage 0.99 mW, port skew 8.8 ps (R15); planted faults 5
       of 5 (R30); views read back 52 of 54 (R15's views)
   * - 1.2
     - hold at SS +8.6 ps, leakage 1.10 mW (R26); the SLVT share is largest
       in plane setup, 33.1% of its cells (R25)
   * - 1.3
     - hold at SS +10.1 ps, leakage 1.10 mW, placed utilization 55.60%, the
       1,148 spares and ties within the placed count, planted faults 2 of 2
       (R35)
   * - 1.4
     - 22 nets rerouted against at most 26, V0, M8, V8 and M9 unchanged,
       planted faults 3 of 3 (R40); views read back 54 of 54 for releases
       1.3 and 1.4 (R43); OPEN on the same two pending items in R46, R51
       and R55
   * - 1.5
     - views read back 53 of 54 (R48); planted fault 1 of 1, a clock buffer
       added to the swap list and refused by the swap check (R45)
   * - 1.6
     - starting utilization 64.84%, VSS IR drop 2.17%, 36 M7 bands (33.15%
       of the width), planted fault 1 of 1, a port buffer moved 20 um (R50);
       R51 rebuilt releases 1.0 to 1.5 byte for byte (36 files)
   * - 1.7
     - the capture figures were recorded by run R54 at f8f0a1f

