===============
TSU integration
===============

The TSU is delivered to the GPU top as one flat ASAP7 hard macro named
``tsu``, with its seven SRAM macros inside. The geometry pipeline connects
on the west edge, the rasterizer on the east edge, and APB, clocks, resets
and scan on the south edge. The top routes its own buses across the block in
the M7 bands and feeds the block from M9. The ports, their protocol and the
register map are specified in the TSU interface specification, and the
floorplan, power grid and clock tree are derived in the TSU specification.

Figures read from a layout are marked with the run that built it. The
current figures are from run R11, ``make signoff`` from a clean checkout of
commit 97128f4. Runs R10 and R12 built the same layout, with the same
``final.def`` and ``final.gds``, so the tables marked R11 hold for all three.

Outline
=======

The die is a rectangle with its origin at the lower left corner. Every
coordinate in this document is in um from that origin. The core is inset by
four rows (1.08 um) on every side. The outline is frozen with the RTL.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 191.916 x 137.700 um, from (0, 0) to (191.916, 137.700)
   * - Core
     - 189.756 x 135.540 um, from (1.080, 1.080) to (190.836, 136.620)
   * - Rows
     - 502 rows of site asap7sc7p5t, 0.270 um high, sites of 0.054 um
   * - Signal layers
     - M1 to M7 (the router uses M2 to M7)
   * - Supply layers
     - M8 and M9, pins on M9

The routed layout of run R11 has exactly this die area (DIEAREA in its DEF),
and its LEF abstract has the same origin and size (FOREIGN tsu 0 0, SIZE
191.916 BY 137.7).

Pins
====

Every signal pin lies on the die edge, on the layer of its edge. Spans run
from south to north on the west and east edges and from west to east on the
south edge, and the groups below follow each other in that direction.
Positions are pin centres along the edge. The pins stand on the layer's
routing tracks, so neighbours are one of two track multiples apart, and the
table gives the mean pitch over each span. The north edge has no pins.

.. list-table:: Pin edges (run R11)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Pin shape (um, along x by y)
   * - west (x = 0)
     - M4
     - 188
     - y = 3.276 to 82.092, below the vertex buffer
     - 0.384 or 0.432, mean 0.421
     - 0.084 x 0.024
   * - east (x = 191.916)
     - M6
     - 386
     - y = 43.152 to 135.504, in front of the plane-set buffer
     - 0.192 or 0.256, mean 0.240
     - 0.070 x 0.032
   * - south (y = 0)
     - M5
     - 119
     - x = 9.804 to 182.124
     - 1.440 or 1.488, mean 1.460
     - 0.024 x 0.084

.. list-table:: Pin order (run R11)
   :header-rows: 1

   * - Edge
     - Group, in order from the start of the span
     - From (um)
     - To (um)
     - Bit order
   * - west
     - vtx_pos
     - 3.276
     - 56.796
     - 127 first
   * - west
     - vtx_slot, vtx_ready, vtx_valid
     - 57.228
     - 59.724
     - 4 first
   * - west
     - ret_tag, ret_ready, ret_valid
     - 60.156
     - 67.308
     - 15 first
   * - west
     - tri_cull, tri_tag, tri_slot2, tri_slot1, tri_slot0, tri_ready,
       tri_valid
     - 67.740
     - 82.092
     - highest bit first
   * - east
     - ps_valid, ps_ready
     - 43.152
     - 43.408
     -
   * - east
     - ps_data
     - 43.664
     - 135.504
     - 0 first
   * - south
     - scan_in
     - 9.804
     - 31.692
     - 0 first
   * - south
     - scan_mode, scan_en, rst_n, pclk, presetn, apb_psel, apb_penable,
       apb_pwrite
     - 33.180
     - 43.404
     -
   * - south
     - apb_paddr, apb_pwdata
     - 44.844
     - 107.628
     - 0 first
   * - south
     - clk
     - 109.116
     - 109.116
     -
   * - south
     - apb_prdata, apb_pready, apb_pslverr
     - 110.556
     - 158.748
     - 0 first
   * - south
     - scan_out
     - 160.188
     - 182.124
     - 0 first

The 693 signal pins and the two supply pins make the 695 ports of the LEF
abstract and the GDS.

M7 bands
========

The top keeps a third of the M7 tracks over the block for its own buses. The
block holds a routing blockage on M7 in each band, so no M7 shape of the
block lies inside one, and the LEF abstract leaves the bands open. M7 runs
vertically, and each band spans the full height of the die.

.. list-table:: M7 bands
   :header-rows: 1

   * - Figure
     - Value
   * - First band
     - x = 2.5 to 4.1 um
   * - Band k (k = 0 to 39)
     - x = 2.5 + 4.8·k to 4.1 + 4.8·k um, y = 0 to 137.7 um
   * - Last band
     - x = 189.7 to 191.3 um
   * - Period and width
     - 4.8 um (75 M7 tracks) and 1.6 um (25 tracks)
   * - M7 tracks
     - x = 0.016 + 0.064·n um, n = 0 to 2,998
   * - Tracks in band k
     - n = 39 + 75·k to 63 + 75·k
   * - Share left to the top
     - 40 bands, 64.0 um of 191.916 um (33.35%), 1,000 of 2,999 tracks

The settings are ``m7_period``, ``m7_band`` and ``m7_band_start`` in the
layout configuration, and the first band starts clear of the M5 supply pairs
at the west edge. The bands hold whole tracks when the block is placed so
that its track grid coincides with the top's.

The abstract covers each of M1 to M6 with one obstruction over the whole
die, and M7 with one obstruction in each of the 41 gaps beside and between
the bands, so below M8 it leaves the top only the tracks inside the bands.
On M8 and M9 its obstructions are the block's supply straps (section Power).
The top must keep its routing over the block to the M7 bands and to its M9
supply straps, because the block's sign-off covers no other wires over it.

Power
=====

The block has one supply (VDD) and one ground (VSS). Its grid is joined
from M1 and M2 rails through M5 pairs to horizontal M8 straps and vertical
M9 straps, and the M9 straps are the block's supply pins. The M8 straps
stay inside the block and are obstructions in the abstract.

.. list-table:: Supply shapes (run R11)
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - VDD
     - M9, pins
     - 20
     - 1.6
     - x = 6.28 + 9.6·k, k = 0 to 19
     - y = 1.071 to 136.629
   * - VSS
     - M9, pins
     - 20
     - 1.6
     - x = 3.08 + 9.6·k, k = 0 to 19
     - y = 1.071 to 136.629
   * - VDD
     - M8, inside
     - 28
     - 0.6
     - y = 4.68 + 4.8·k, k = 0 to 27
     - across the core
   * - VSS
     - M8, inside
     - 28
     - 0.6
     - y = 2.28 + 4.8·k, k = 0 to 27
     - across the core

The top joins each rail on all 20 of its M9 pin shapes, with M9 straps of
its own laid over them at the same positions and width, so that its M9 mesh
continues across the block at the 9.6 um pitch. In the abstract, the two
shapes of each VSS and VDD pair and the 1.6 um between them are covered by
one M9 obstruction.

IR drop
-------

The specification allows a static drop of 3% of the supply on each rail
for the whole chip. Drops of a hierarchy add, so the limit is shared between
the levels. The block's analysis held every M9 pin shape at the supply along
its whole length, so its figure is the block's share, and the top's grid
from its bumps to the M9 shapes may take only the rest.

.. list-table:: IR drop share (run R11, TT, 0.7 V)
   :header-rows: 1

   * - Rail
     - Limit, whole chip
     - Block, measured
     - Worst point
     - Left to the top
   * - VDD
     - 3% (21.0 mV)
     - 2.34% (16.4 mV)
     - VB macro 1, (4.12, 110.592)
     - 0.66% (4.6 mV)
   * - VSS
     - 3% (21.0 mV)
     - 2.27% (15.9 mV)
     - VB macro 0, (4.12, 127.584)
     - 0.73% (5.1 mV)

The drop was computed at the power of the testbench's workload run (the
strip-ordered mesh of the throughput target, 5,283 ns at clk 1.112 ns and
pclk 5 ns) on the extracted layout at TT, in the functional mode. The macro
power is the sum of what the macros' Liberty views give for that activity
and the power that the specification assigns to each macro.

.. list-table:: Power at which the drop was measured (run R11, TT)
   :header-rows: 1

   * - Part
     - Count
     - Specified per macro
     - From the Liberty view, per macro
     - Total
   * - VB (fakeregfile_32x46)
     - 3
     - 0.5 mW
     - 4.97 to 4.98 mW
     - 16.42 mW
   * - WVS (fakeregfile_128x64)
     - 2
     - 1.2 mW
     - 4.98 to 4.99 mW
     - 12.37 mW
   * - PSB (fakeram7_64x256)
     - 2
     - 2.0 mW
     - 2.56 mW
     - 9.12 mW
   * - Macros
     - 7
     - 7.90 mW in all
     - 30.01 mW in all
     - 37.91 mW
   * - Standard cells
     -
     -
     -
     - 7.58 mW
   * - Block
     -
     -
     -
     - 45.49 mW

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin (um)
     - func
     - shift
   * - clk
     - south, x = 109.116
     - 1,111 ps (900 MHz)
     - 10 ns (100 MHz)
   * - pclk
     - south, x = 37.548
     - 5 ns (200 MHz), asynchronous to clk
     - 10 ns (100 MHz)

The two clocks are asynchronous. Every path between them ends in a
synchronizer or is held stable by the configuration handshake, and the top
needs no relation between them. The constraints carry 33 ps of setup and
10 ps of hold uncertainty on each clock.

The insertion delay below counts from the clock pin, driven by a
BUFx2_ASAP7_75t_L as in the constraints, to the clock pins of the block's
registers, midway between the early and late arrival with 5% OCV, on the
extracted layout. Clock gates and the SRAM macros are not among the sinks.
Skew is the spread of these arrivals, and port skew is the largest distance
of a port register from the mean.

.. list-table:: Clock tree as built (run R11, functional mode)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk insertion delay, mean (12,039 registers)
     - 257.9 ps
     - 193.0 ps
     - 156.5 ps
   * - clk insertion delay, least and most
     - 247.1 to 268.6 ps
     - 186.5 to 199.9 ps
     - 149.5 to 163.5 ps
   * - clk skew
     - 21.5 ps
     - 13.4 ps
     - 14.0 ps
   * - clk port skew (793 port registers)
     - 9.0 ps
     - 6.6 ps
     - 7.0 ps
   * - pclk insertion delay, mean (129 registers)
     - 145.2 ps
     - 104.9 ps
     - 82.1 ps
   * - pclk insertion delay, least and most
     - 144.2 to 147.5 ps
     - 103.6 to 108.0 ps
     - 80.9 to 85.1 ps
   * - pclk skew
     - 3.4 ps
     - 4.4 ps
     - 4.2 ps
   * - pclk port skew (85 port registers)
     - 2.3 ps
     - 3.1 ps
     - 2.9 ps
   * - Slew at register clock pins
     -
     - 23.7 ps (limit 60 ps)
     -

The shift mode uses the same tree, so its insertion delay is the same. A top
that balances its own registers at the ports against the block's must bring
the clock edge to the clk and pclk pins earlier by the mean insertion delay
of each corner.

Resets
======

Both resets are active low and asynchronous at the pins. Each enters its own
two-flop synchronizer inside the block, so the top may assert and release
them asynchronously and need not synchronize them. The two are independent.

.. list-table:: Resets
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time, clocks running
     - Bound inside the block
   * - rst_n
     - clk
     - 8 clk cycles (8.9 ns)
     - 1,111 ps from the pin to the synchronizer, no hold check
   * - presetn
     - pclk
     - 4 pclk cycles (20 ns)
     - 1,111 ps from the pin to the synchronizer, no hold check

The derivation of the lengths is in the TSU specification, and the cycles in
which the ports open after each reset are in the interface specification
(section Resets). In scan shift both pins are held high, and scan_mode
selects the raw pins in place of the synchronizers.

At a core reset the geometry pipeline and the rasterizer see the edges
below, counted from the first clk edge that samples rst_n low. The block
keeps no record of what it dropped, so upstream must send again every
vertex write and triangle that it has no credit for, and must treat every
slot as free and unwritten.

.. list-table:: Ports at a core reset
   :header-rows: 1

   * - clk edge
     - vtx_ready, tri_ready
     - ret_valid, ps_valid
   * - first and second
     - as before the reset; a vertex write or triangle accepted here is
       dropped without a credit
     - as before the reset; a credit or plane set transferred here is a
       normal one
   * - third
     - low
     - can still be high; a credit or plane set transferred here is a
       normal one
   * - fourth to the last that samples rst_n low
     - low
     - low
   * - first to third that sample rst_n high
     - low
     - low
   * - fourth that samples rst_n high
     - the first vertex write or triangle can be accepted
     - as the new traffic gives

Port budgets
============

A budget is the top's share of the period at a port. It counts from the
mean arrival of the clock at the block's registers at each corner. The
project's constraints take that mean from the register nearest it, and the
hand-off SDC states it as a number (section Views). An input
may arrive at most the input budget after that edge, and must not change
before it. An output is valid the output budget before the next edge, and
holds until that edge. The block was closed with a BUFx2_ASAP7_75t_L driving
every input and 3 fF on every output, and the top's drivers and loads must
not be weaker or heavier.

.. list-table:: Port budgets in func (clk 1,111 ps, pclk 5 ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - vtx_valid, vtx_slot, vtx_pos, tri_valid, tri_slot0, tri_slot1,
       tri_slot2, tri_tag, tri_cull / vtx_ready, tri_ready
     - clk
     - 445 ps, 0
     - 445 ps, 0
   * - ret_ready / ret_valid, ret_tag
     - clk
     - 500 ps, 0
     - 500 ps, 0
   * - ps_ready / ps_valid, ps_data
     - clk
     - 555 ps, 0
     - 555 ps, 0
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata /
       apb_prdata, apb_pready, apb_pslverr
     - pclk
     - 2.25 ns, 0
     - 2.25 ns, 0
   * - scan_in / scan_out, chains 0 to 14
     - clk
     - 500 ps, 0
     - 500 ps, 0
   * - scan_in / scan_out, chain 15
     - pclk
     - 500 ps, 0
     - 500 ps, 0
   * - rst_n, presetn
     - async
     - section Resets
     -
   * - scan_mode, scan_en
     - static, held at 0
     -
     -

In shift, every port has an input and an output budget of 3 ns (minimum 0)
against the 10 ns clocks.

The block's ready outputs never depend on valid in the same cycle, and the
top must not make a valid depend on ready. Two rules of the interface bind
the top beyond timing:

* ps_ready must never wait for a credit (ret_valid or a credit transfer),
  for a configuration write, or for any APB transfer. A full plane-set
  buffer stops plane setup, and credits and configuration writes wait for
  plane setup, so the rasterizer side of the top must raise ps_ready from
  its own free space alone, or the block and the top can deadlock.
* ret_ready must never wait for vtx_ready, tri_ready, a configuration write
  or any APB transfer. A held credit keeps its triangle's slots held, which
  stops vertex writes to them, new triangles at the limit of 24 and
  configuration writes.

Scan
====

Every flop of the block is a mux-D scan flop with an inverting output, on 16
chains. Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 14 are on
clk and chain 15 holds the pclk flops. Because every stage inverts, a chain
of odd length gives its scan-in bits back inverted at scan_out.

.. list-table:: Scan chains (run R11)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - scan_out against scan_in
   * - 0, 2, 5, 7, 10, 12
     - clk
     - 802
     - same polarity
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - clk
     - 803
     - inverted
   * - 15
     - pclk
     - 129
     - inverted

A full load takes 803 shift cycles, for 12,168 flops in all. The order of
the flops in each chain, from scan_in to scan_out, is written by the clock
tree stage to ``build/flow/scan_chains_cts.txt`` (one line per flop, chain
and instance). The scan shift simulation of the routed netlist passes
through all 16 chains (run R11).

.. list-table:: Test pins in each mode
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - rst_n, presetn
     - Clocks
   * - func
     - 0
     - 0
     - functional resets
     - clk 1,111 ps, pclk 5 ns
   * - shift
     - 1
     - 1
     - held at 1
     - clk and pclk 10 ns (100 MHz), from their own pins
   * - capture
     - 1
     - 0
     - held at 1
     - one pulse of clk or of pclk in a 10 ns cycle, never both

scan_en also drives the test enable of every clock gate, so every register
bank shifts. The capture procedure is the TSU specification's, section
Scan test. From release 1.7 on, the block's sign-off times the capture mode
(constraints/tsu_capture.sdc) at SS and FF on the layout of every release,
and a capture simulation checks it on every routed netlist (section Scan
capture below).

Scan capture
------------

The top's test program must keep to the procedure of the TSU
specification, section Scan test. In particular it must:

* hold scan_mode, rst_n and presetn at 1 from the first load to the last
  unload;
* change scan_en only in a cycle without a clock pulse, within 3 ns of its
  start, with one such cycle before and after every capture pulse;
* pulse exactly one of clk and pclk in a capture cycle, and never both, so
  its pattern generator needs a clock rule that keeps the two apart;
* treat every flop that the mask list names as unknown at unload in a clk
  pattern, because its captured value comes from an SRAM macro's read data;
* strobe scan_out at the end of the recovery cycle and of every unload cycle
  but the last;
* apply no at-speed pattern, because the block has no on-chip clock
  controller and no capture at the functional period is signed off.

The pattern generator can model the seven macros as sources of unknown
values in place of the mask list, which then keeps the faults in front of
the masked flops that do not depend on the read data. The block ships no
patterns, and no fault coverage has been computed.

.. list-table:: Capture figures of each release (R54 on the layouts of R51)
   :header-rows: 1

   * - Release (level)
     - Setup at SS
     - Hold at FF, SS
     - scan_en delay at SS, setup slack
     - Masked flops
   * - 1.0 (tsu)
     - +967.3 ps
     - +1.5 ps, +10.7 ps
     - 1,576.0 ps, +5,441.9 ps
     - 1,460
   * - 1.1 (tsu_eco)
     - +967.4 ps
     - +1.5 ps, +10.7 ps
     - 1,592.4 ps, +5,425.5 ps
     - 1,460
   * - 1.2 (tsu_1ghz)
     - +974.8 ps
     - +1.8 ps, +8.6 ps
     - 1,001.1 ps, +6,079.6 ps
     - 1,460
   * - 1.3 (tsu_1ghz_spare)
     - +976.2 ps
     - +1.4 ps, +10.1 ps
     - 1,070.4 ps, +5,970.3 ps
     - 1,460
   * - 1.4 (tsu_1ghz_meco)
     - +976.2 ps
     - +1.4 ps, +10.1 ps
     - 1,071.1 ps, +5,969.5 ps
     - 1,460
   * - 1.5 (tsu_lp)
     - +945.6 ps
     - +2.4 ps, +15.1 ps
     - 1,550.1 ps, +5,470.1 ps
     - 1,460
   * - 1.6 (tsu_compact)
     - +931.4 ps
     - +1.9 ps, +14.8 ps
     - 1,362.3 ps, +5,642.7 ps
     - 1,460
   * - 1.8 (tsu_deep, R59)
     - +942.9 ps
     - +3.1 ps, +16.1 ps
     - 960.1 ps, +6,201.5 ps
     - 1,460

Every release meets the capture mode at both corners, so no layout was
changed for it. The worst setup path of capture is a crossing, held to the
bound of one clk period, and its worst hold path at FF is a scan path with
the slack of the functional mode (on release 1.6 the same cell pair in all
three modes), because the timer keeps the scan input's hold check whatever
scan_en is. The scan-enable check reaches all 12,389
scan-enable and test-enable pins of each release (12,390 in release 1.4,
whose stepping uses one spare flop), and the spare flops' tied enables are
the only tied ones. The capture simulation (``make scan-capture``, which
``make signoff`` runs on every level's routed netlist) passes 40 of 40
patterns on every release, 20 on each clock, and writes the mask list of the
netlist into the level's ``scan_capture/good/mask.txt`` (chain, position
from scan_in, instance) beside its log. Every chain is 802
or 803 flops long on clk and 129 on pclk in every release, so a load takes
803 cycles.

Views
=====

``make views`` writes the hand-off views into ``build/views/`` from the
routed layout after its ECO stage. It runs six layout sessions, one for
each of the three modes at SS and at FF. The first session writes the netlist, the SPEF
and the abstract, and every session reads that SPEF back before it times,
so the timing models and the clock arrivals stated in the SDC include the
wires. ``make release-views`` copies the abstract and the two timing models
into ``views/`` in the repository, each with a first line that marks it as
generated, and sign-off compares the committed copies with the ones just
built. The figures in this section are those of the views that the release
commit's scripts write from this layout.

.. list-table:: Hand-off views (``make views``)
   :header-rows: 1

   * - View
     - File in build/views
     - Made by
     - Corner
     - Mode
   * - GDS
     - tsu.gds
     - the flow's GDS stream, with the kit's cell layouts. The seven SRAM
       macros have no layout and are empty cells.
     -
     -
   * - LEF abstract
     - tsu.lef, also in views/
     - write_abstract_lef, with the M7 band blockages replaced by one
       obstruction over the die on each of M1 to M6 and one on M7 in each
       gap between the bands
     -
     -
   * - Liberty
     - tsu_func_ss.lib (library tsu_func_ss), also in views/
     - write_timing_model with the SPEF read back and propagated clocks,
       from the functional constraints without their port drivers
     - SS (0.63 V, 100 C)
     - func
   * - Liberty
     - tsu_func_ff.lib (library tsu_func_ff), also in views/
     - as tsu_func_ss.lib
     - FF (0.77 V, 0 C)
     - func
   * - Netlist
     - tsu.v
     - write_verilog, with the fill, decap and tap cells
     -
     -
   * - SPEF
     - tsu.spef
     - extract_parasitics with the platform's rules, which hold one set for
       every corner
     - every corner
     -
   * - SDC
     - tsu_func_ss.sdc, tsu_func_ff.sdc
     - the functional constraints, stand-alone, with the port budgets stated
       against the clock pins at the corner's mean clock arrival
     - one file each
     - func
   * - SDC
     - tsu_shift_ss.sdc, tsu_shift_ff.sdc
     - the shift constraints in the same form
     - one file each
     - shift
   * - SDC
     - tsu_capture_ss.sdc, tsu_capture_ff.sdc
     - the capture constraints in the same form
     - one file each
     - capture

The timing models are written without the ``set_driving_cell`` lines,
because a driver on clk would count into every arc of the model. The
hand-off SDC keeps the drivers and loads of the interface, so the top's
timer applies them at the model's pins. The project's own constraints
(constraints/tsu_func.sdc, tsu_shift.sdc and tsu_capture.sdc) take the port
reference from a register through the sign-off installation's
``sdc.tcl`` and are not for the top.

A timing model has no register to serve as a reference, so each hand-off SDC
states the mean clock arrival of its corner as a number and moves every
budget by it. An input arrives its budget plus the mean after the edge at
the clock pin, and an output is due its budget minus the mean before it.
The file sets propagated clocks, because the means hold only with the
block's tree propagated. The means are measured on the hand-off SPEF, and
they lie within 0.9 ps of sign-off's (table Clock tree as built).

.. list-table:: Mean clock arrival stated in the hand-off SDC (layout of R11)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - clk
     - 257.3 ps
     - 155.6 ps
   * - pclk
     - 145.6 ps
     - 82.3 ps

The top times the functional mode with the Liberty models, with propagated
clocks and the hand-off SDC of the same corner (tsu_func_ss.lib with
tsu_func_ss.sdc, tsu_func_ff.lib with tsu_func_ff.sdc), whose derates apply
to the model as to any cell. Scan shift is timed on the netlist with its
SPEF and tsu_shift_ss.sdc or tsu_shift_ff.sdc, and scan capture in the same
way with tsu_capture_ss.sdc or tsu_capture_ff.sdc. For shift, the kit's
sequential libraries must be read from a run-time copy in which the clock
gates' arcs lose their when condition (``(ENA) + (!ENA * SE)``). With
scan_en held at 1, the timer otherwise passes no clock edge through the
gates, and 18,226 endpoints stay unconstrained at SS. The functional mode
at SS gives the same figures with the libraries as they are.

Read back in fresh sessions (run record Hand-off views read back, layout of
R10, R11 and R12), the models give every port's slack within 0.8 ps of the
netlist with its SPEF under the same SDC, except at tri_valid and ret_ready.
These two pins drive 55 and 58 um of wire to their first buffers, which the
model holds as pin capacitance (7.9 and 8.5 fF at FF). There the model reads
up to 2.3 ps less setup slack and up to 1.8 ps more hold slack than the
netlist (tri_valid at FF). The models cannot hold the bound of 1,111 ps on
rst_n and presetn, which ignores clock latency. They write it as a setup arc
and read 129.7 ps (SS) and 75.4 ps (FF) more slack than the netlist, which
still leaves over 1,000 ps. Under the hand-off SDC every port meets its
budget, the least being input hold at FF (+14.8 ps on the netlist).

``make signoff`` checks that the abstract keeps all 40 bands open. The
netlist instantiates the macros by their masters (fakeregfile_32x46,
fakeregfile_128x64, fakeram7_64x256), whose LEF and Liberty views are the
ASAP7 platform's and whose simulation models are in ``tb/models``.

Estimates
=========

The SRAM macros have a typical view only. Every corner takes that view, and
the constraints derate it by 10% early and late, twice the cell derate. The
figures that rest on these views are therefore estimates:

* the access arcs of the SRAMs (clock to read data, and the setup and hold
  of address, data and enables) at SS and FF, and with them the slack of
  every path that starts or ends at a macro pin and the minimum period of
  the macros;
* the power of the macros (table Power at which the drop was measured), and
  with it the IR drop of both rails and the share left to the top.

No port path passes through a macro, so the port timing of the block does
not rest on the macro views. Every output comes from a flop, and a search of
this layout's netlist with its SPEF in the functional mode at SS, for
unconstrained paths from every data input to the macro pins and from the
macro outputs to every output, found none.

Release 1.1
===========

Release 1.1 is an ECO on the routed layout of release 1.0 (specification,
section Revisions). For the top it changes the following.

.. list-table:: Release 1.1 against release 1.0 (runs R12 and R14)
   :header-rows: 1

   * - View or figure
     - Release 1.1
   * - Outline, pins, pin order
     - unchanged ([frozen] ports, pins, pin_order and outline pass)
   * - LEF abstract (``views/1.1/tsu.lef``)
     - pins, size and the obstructions on M1 to M7 unchanged, so the 40 M7
       bands stay open; 32 rectangles of the implant layers LVTN, LVTP,
       RVTN and RVTP differ, because the new cells and the fill placed
       around them change where each threshold implant lies
   * - Timing models (``views/1.1/tsu_func_ss.lib``, ``tsu_func_ff.lib``)
     - written anew from the ECO layout; the port paths are those of
       release 1.0, whose worst slacks are unchanged
   * - Clock tree
     - the same cells, places and sinks ([frozen] clock_tree); the router
       moved the wires of 17 of the counters' gated clock nets
   * - Scan chains
     - unchanged: 16 chains of the same order and lengths
   * - Power on the workload, IR drop
     - 45.50 mW (45.49 mW), 2.34% on VDD (unchanged)
   * - Software
     - ID reads 0x54535502, and the event counters saturate at 0xFFFFFFFF

A top that integrated release 1.0 takes release 1.1 by replacing the GDS,
the netlist, the SPEF and the timing models. The abstract's change lies in
implant layers only, which no router reads. The figures in this section are
those of run R14, whose layout runs R15 and R17 (the clean-checkout
sign-off of the release commit 3c76f13) share byte for byte. The
views of release 1.1 are built by ``make eco-views`` into
``build/eco/views/``, and the abstract and the timing models are committed
in ``views/1.1/``.

Release 1.2, the 1 GHz grade
============================

Release 1.2 is the TSU of the GPU's 1 GHz bin: release 1.1's function in a
new layout with clk at 1,000 ps (TSU specification, section The 1 GHz
grade). It keeps release 1.0's footprint, so one place in the top serves
both grades.

.. list-table:: Release 1.2 against release 1.1 (runs R25 and R15)
   :header-rows: 1

   * - View or figure
     - Release 1.2
   * - Outline, pins, pin order
     - release 1.0's ([frozen] ports, pins, pin_order and outline pass
       against release 1.0's routed DEF)
   * - LEF abstract (``views/1.2/tsu.lef``)
     - size, pins, supply pins and the obstructions on M1 to M9 as in release
       1.0, so the 40 M7 bands stay open; the implant layers differ, because
       the cells are placed anew, and SLVTN and SLVTP appear with the SLVT
       cells
   * - Clock
     - clk 1,000 ps; pclk, scan shift and the port budgets outside the block
       unchanged
   * - Clock tree (SS)
     - mean latency at the registers 269 ps (258 ps), skew 42.4 ps (21.5 ps),
       skew at the port registers 28.0 ps (8.8 ps), within 5% of the period
   * - Power on the workload
     - 49.48 mW (45.50 mW), of which leakage 1.10 mW (0.99 mW) and the SRAM
       macros 41.16 mW; the workload runs 5.0 us at 1 GHz
   * - Leakage at SS, for the top's power budget
     - 2.14 mW (1.64 mW), of which the SRAM macros 0.90 mW, with no
       activity annotated (run R32)
   * - Static IR drop
     - 2.57% on VDD, 18.0 mV (2.34%)
   * - Timing models (``views/1.2/tsu_func_ss.lib``, ``tsu_func_ff.lib``)
     - written from the grade's layout; SS setup slack +26.6 ps, FF hold
       +1.8 ps inside the block
   * - Cells
     - 65,214 placed cells, 19.42% of them SLVT; 16 scan chains on the same
       ports, of 803 and 129 flops
   * - Software
     - as release 1.1: ID reads 0x54535502, the counters saturate

The top tells the two grades' views apart by their folders (``views/`` and
``views/1.1/`` for 900 MHz, ``views/1.2/`` for 1 GHz) and by the comment of
each timing model, which names the constraints it was written from
(``tsu_1ghz_func.sdc`` for the grade). The libraries and the cell keep the
names ``tsu_func_ss``, ``tsu_func_ff`` and ``tsu`` in both grades, so that
the top's netlist and scripts stay the same: a top run reads one grade's
views, never both. The stand-alone SDC of the grade (``tsu_func_ss.sdc`` in
``build/1ghz/views/``) creates clk at 1,000 ps and states the port budgets
against the grade's own mean clock arrival. The views of release 1.2 are
built by ``make grade-views`` into ``build/1ghz/views/``, and the abstract
and the timing models are committed in ``views/1.2/``. The figures in this
section are those of run R25.

Release 1.3, the spare-cell base
================================

Release 1.3 is the next stepping of the 1 GHz grade (TSU specification,
section The spare-cell base). Its function is release 1.2's, and it has
release 1.0's footprint: the same outline, pins, pin order, M7 bands, supply
pins and scan ports, so it replaces release 1.2 in the same place of the top
with the same abstract pins. Its views are in ``views/1.3/`` and in
``build/spare/views/`` after ``make spare-views``.

The layout holds 60 clusters of spare cells on a grid of about 19 um over
the core and a pair of tie cells beside each bit of the revision field, so
that the next steppings can be made in metal alone. A metal-only stepping
keeps every base layer and cell (TSU specification, section Metal-only
changes) and changes wiring on V1 to M7 only, within the open two thirds of
M7. For the top this means:

* the GDS of a stepping differs only on V1 to M7, outside the supply shapes
  and the pins, so the top's DRC of the boundary and its LVS against the
  block's pins stay valid in every base layer;
* the LEF abstract of a stepping keeps its size, pins and obstructions, and
  the timing models are written again from the changed wiring, so the top
  reads new Liberty files but no new abstract;
* the netlist gains no cell: a fix connects spares that the netlist of the
  base already holds.

.. list-table:: Revision field of ID
   :header-rows: 1

   * - Field
     - Value in release 1.3
     - Set by
   * - ID[31:8]
     - 0x545355
     - constants of the RTL
   * - ID[7:0], the revision
     - 0x02
     - eight tie cells, ``u_config.g_revision[k].u_tie``, TIEHIx1 for a 1
       and TIELOx1 for a 0, each beside a fixed spare tie of the other value
       (``spare_revision_k_hi`` or ``_lo``) and the gate that reads the bit

A stepping that changes the function also changes the revision: each bit
whose value changes has its wire moved from its own tie's pin to the pin of
the neighbouring spare tie, a change on V1 and M2 within a few tracks. A
first metal stepping, for example, reads 0x54535503 by moving bit 0 from its
low tie to the high one. Software tells the steppings apart by ID[7:0]
alone; the counters and every register other than ID read as in release
1.2.

.. list-table:: Spare cells (run R35)
   :header-rows: 1

   * - Kind
     - Cells
     - Largest distance from a standard cell
   * - INVx2, BUFx2, NAND2x1, NOR2x1
     - 120 each
     - 21.4 to 23.4 um
   * - AOI21x1, OAI21x1, XOR2x1, AO22x1 (multiplexer)
     - 60 each
     - 21.0 to 23.5 um
   * - SDFHx1, clocked by clk as sinks of the tree, D, SI and SE tied low,
       not on a scan chain
     - 120
     - 19.9 um
   * - TIEHIx1, output open; TIELOx1, tying the cluster's inputs
     - 60 and 240
     - 21.8 and 22.0 um

The spare flops stand outside the scan chains, so the chains, their lengths
and the shift procedure are those of release 1.2, and a spare flop taken
into use by a stepping is not scan-tested until a full-layer stepping
stitches it. The spare flops' clock pins load the tree, which the timing
models and the clock figures below include.

.. list-table:: Release 1.3 against release 1.2 (runs R35 and R26)
   :header-rows: 1

   * - View or figure
     - Release 1.3
   * - Outline, pins, pin order
     - release 1.0's ([frozen] ports, pins, pin_order and outline pass
       against release 1.0's routed DEF)
   * - LEF abstract (``views/1.3/tsu.lef``)
     - size, pins, supply pins and obstructions as in release 1.0, the 40 M7
       bands open; the implant layers differ, as in release 1.2
   * - Clock tree (SS)
     - mean latency at the registers 264 ps (269 ps), skew 33.8 ps
       (42.4 ps), skew at the port registers 11.4 ps (28.0 ps)
   * - Power on the workload
     - 49.95 mW (49.48 mW), of which clock 2.81 mW (2.48 mW) and leakage
       1.10 mW
   * - Leakage at SS, for the top's power budget
     - 2.16 mW (2.14 mW), with no activity annotated (run R38)
   * - Static IR drop
     - 2.57% on VDD, 18.0 mV, as release 1.2
   * - Timing models (``views/1.3/tsu_func_ss.lib``, ``tsu_func_ff.lib``)
     - written from this layout; SS setup slack +29.8 ps, FF hold +1.4 ps
       inside the block
   * - Cells
     - 66,069 placed cells, of which 1,148 spares, 19.81% SLVT
   * - Software
     - as release 1.2; ID[7:0] is the revision, 0x02 in release 1.3

The top tells the views of release 1.3 from release 1.2's by their folder
(``views/1.3/``) alone: both are written from the same constraints, so the
comments of their timing models read alike. The libraries and the cell keep
the names ``tsu_func_ss``, ``tsu_func_ff`` and ``tsu``, so a top run reads
one release's views, never two. The figures in this section are those of
run R35.

Release 1.4, the first metal-only stepping
==========================================

Release 1.4 is release 1.3 with STATUS.ERROR and ID 0x54535503 (TSU
interface specification, section Error flag), made by connecting spare
cells of release 1.3's layout. No cell was added, removed, resized or
moved, and only 22 signal nets were routed again, on V1 to M7. Its views
are in ``views/1.4/`` and in ``build/meco/views/`` after ``make
meco-views``. The top takes it in place of release 1.3 as follows.

.. list-table:: What the top redoes for release 1.4
   :header-rows: 1
   :widths: 30 70

   * - View or step
     - For release 1.4
   * - Abstract (LEF)
     - unchanged: ``views/1.4/tsu.lef`` equals ``views/1.3/tsu.lef``, so
       the top keeps its placement, pins, blockages and routing
   * - GDS
     - replaced; it differs from release 1.3's on V1 to M7 alone, and the
       device, M1, M8, M9 and boundary layers are the same shapes, so the
       top's boundary DRC and supply connections stand
   * - Netlist
     - replaced; the same cells, with 28 pins on other nets, so the top's
       LVS and any flat netlist take the new file
   * - Timing models and SPEF
     - replaced and read again at SS and FF; the arcs of vtx_ready and
       tri_ready move by up to 6.4 ps at SS (3.5 ps at FF), because the
       core reset's root net that gates them was routed again, and no
       other arc by more than 4.6 ps
   * - Flat timing and hold at the top
     - run again with the new models or netlist; the block's own port
       budgets are met at sign-off
   * - Scan
     - chain 2 holds 803 flops in place of 802, with the flag's flop
       between ``u_config.g_counter[0].count_q[6]`` and ``count_q[28]``;
       the tester's chain lengths and patterns change for that chain only
   * - Power grid and IR drop
     - unchanged supply wiring; the block's own drop is read again at
       sign-off
   * - Software
     - tells release 1.4 by ID[7:0] = 0x03 and can read STATUS.ERROR; no
       other register changes

A later stepping works the same way: the edit list names the spares and
nets (``flow/meco_edits.tcl``), its dry run holds the edited netlist to the
patched synthesis, and the layout step routes only the nets whose pins
change. The spares that release 1.4 used are no longer free, so the reach
of NOR2x1, OAI21x1, AO22x1 and TIEHIx1 near the configuration unit grows to
at most 28.7 um (run R40).

Release 1.5, leakage recovery
=============================

Release 1.5 is release 1.1 with 43,337 of its cells moved from LVT to the
RVT cell of the same function and drive (TSU specification, section Leakage
recovery). No cell, pin or wire moved, every metal and via mask is release
1.1's, and the function and ID (0x54535502) are release 1.1's, so software
cannot tell the two releases apart. Its views are in ``views/1.5/`` and in
``build/lp/views/`` after ``make lp-views``. They are timed with the
parasitics that sign-off extracts, where release 1.1's were timed with the
layout tool's own extraction, so some arcs differ from release 1.1's
although the swap did not move them. The top takes release 1.5 in place of
release 1.1 in each of its twelve places as follows.

.. list-table:: Port arcs of release 1.5's models, largest change by port group (R45)
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Ports
     - SS, against release 1.1's models
     - FF, against release 1.1's models
     - SS, swap alone
     - FF, swap alone
   * - apb
     - 17.3 ps (apb_pwdata[30] setup)
     - 7.2 ps
     - 0.2 ps
     - 0.1 ps
   * - scan_in, scan_out
     - 14.6 ps (scan_out[3] clock to output)
     - 8.4 ps
     - 1.3 ps
     - 0.9 ps
   * - ps
     - 13.4 ps (ps_data[243] clock to output)
     - 5.4 ps
     - 2.0 ps (ps_ready setup)
     - 0.7 ps
   * - vtx
     - 11.9 ps (vtx_pos[88] setup)
     - 5.3 ps
     - 0.4 ps
     - 0.2 ps
   * - ret
     - 9.3 ps (ret_tag[1] clock to output)
     - 3.7 ps
     - 0.7 ps
     - 0.4 ps
   * - tri
     - 7.5 ps (tri_tag[12] hold)
     - 4.2 ps
     - 0.4 ps
     - 0.2 ps
   * - rst_n, presetn
     - 0.4 ps
     - 0.7 ps
     - 0.1 ps
     - 0.1 ps
   * - minimum period of clk
     - 1,090.4 to 1,099.0 ps
     - 663.6 to 666.8 ps
     - from 1,078.7 ps
     - from 661.3 ps
   * - minimum period of pclk
     - 471.0 to 500.4 ps
     - 265.7 to 275.8 ps
     - from 470.5 ps
     - from 265.2 ps

"Swap alone" compares release 1.5's models with models of release 1.1's
layout made the same way, with the same parasitics (``make lp-arcs``). The
port pins' capacitance differs from release 1.1's models by up to 0.98 fF,
all of it from the extraction.

.. list-table:: What the top redoes for release 1.5
   :header-rows: 1
   :widths: 30 70

   * - View or step
     - For release 1.5
   * - Abstract (LEF)
     - the same pins, metal and via obstructions as ``views/1.1/tsu.lef``;
       only the obstructions on the threshold implant layers (LVTN, LVTP,
       RVTN, RVTP) follow the swap, so the top keeps its placement, pins,
       blockages and routing
   * - GDS
     - replaced; every metal, via and device layer but the threshold
       implants is release 1.1's shape for shape, so the top's boundary
       DRC and supply connections stand
   * - Netlist
     - replaced; the same instances and connections with other masters, so
       the top's LVS and any flat netlist take the new file
   * - Timing models and SPEF
     - replaced and read again at SS and FF; the SPEF is now the
       extraction that sign-off reads
   * - Flat timing and hold at the top
     - run again with the new models or netlist; timing made with release
       1.1's views still holds on a port group where the top kept more
       than the change in the table above, and the block meets its own port
       budgets at sign-off
   * - Scan
     - unchanged: the same chains, lengths and order
   * - Power grid and IR drop
     - unchanged supply wiring; the block's leakage at SS falls from
       1.642 mW to 1.219 mW, its standard cells' from 0.740 mW to
       0.316 mW, and its power on the workload from 45.50 mW to 45.27 mW
   * - Software
     - nothing changes; release 1.5 reads ID 0x54535502 as release 1.1 does

Release 1.6, compact derivative
===============================

Release 1.6 is release 1.1's function in a smaller outline, for a GPU of the
same family with a smaller slot for the TSU (TSU specification, section
Compact derivative). It has release 1.1's ports, clocks, edges and pin
order, the same pin layers and widths, the same M7 bands and supply pins on
M9, and it meets the same port budgets. The revision field of ID sits on
tie cells, as in release 1.3, and ID reads 0x54535502, so software cannot
tell release 1.6 from release 1.1 by ID or by any register. Its views are
in ``views/1.6/`` and in ``build/compact/views/`` after ``make
compact-views``, timed with the parasitics that sign-off extracts.

The abstract is new. It is 173.772 x 124.740 um (21,676 um2) against
release 1.1's 191.916 x 137.700 um, with the 693 pins in the same order
along the same edges: the vertex, triangle and credit ports on M4 on the
west edge below the vertex buffer, the plane-set port on M6 on the east
edge, and scan, resets, clocks and APB on M5 along the south edge. M1 to M6
are closed over the die, and M7 is closed but for its 36 bands of 1.6 um
every 4.8 um, one third of its width, which stay open for the top's
routing. Every signal port's pin drives or is driven by one buffer within
10 um of it (at most 1.62 um of wire in R50), so the wire between the
top's driver and the block's first cell is the top's own.

.. include:: ../views/1.6/pins.rst

.. list-table:: Port arcs of release 1.6's models against release 1.1's, largest change by port group (R50)
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - SS
     - FF
   * - ps
     - clock to output up to 162.3 ps faster (ps_data[309]), up to
       64.5 ps slower (ps_data[304])
     - up to 88.0 ps faster, up to 31.9 ps slower; output transition
       up to 154.5 ps sharper
   * - vtx
     - setup up to 128.9 ps lower, hold up to 114.6 ps higher
       (vtx_pos[56])
     - setup up to 63.3 ps lower, hold up to 54.7 ps higher
   * - apb
     - setup up to 121.8 ps lower, hold up to 119.4 ps higher
       (apb_pwdata[1])
     - setup up to 68.0 ps lower, hold up to 66.6 ps higher
   * - scan_in, scan_out
     - setup up to 107.1 ps lower, hold up to 97.5 ps higher (scan_in[2])
     - setup up to 52.9 ps lower, hold up to 47.3 ps higher
   * - ret
     - clock to output up to 101.0 ps faster (ret_tag[10]), hold of
       ret_ready up to 21.9 ps higher
     - up to 51.5 ps faster, hold up to 18.2 ps higher
   * - tri
     - tri_ready up to 93.1 ps faster, setup of tri_valid up to 61.6 ps
       higher
     - up to 60.6 ps faster, setup up to 33.0 ps higher
   * - rst_n, presetn
     - up to 37.2 ps
     - up to 22.9 ps
   * - clock pins
     - pclk's minimum period up to 66.8 ps longer, clk's tree path up to
       15.3 ps longer
     - up to 23.1 ps and 10.6 ps

The changes follow from the port buffers. An input's buffer now stands at
the pin and its wire to the logic lies inside the arc, so setup constraints
fall and hold constraints rise, and an output's buffer at the pin drives
only the pin, so clock to output and output transition fall where the
buffer of release 1.1 drove a long wire to the pin. The pins'
capacitance is up to 9.2 fF lower (ps_data[306]), since each pin now meets
one buffer with almost no wire, and at most 0.2 fF higher. Every port meets the interface budgets at SS and FF in both
modes at sign-off (R50).

.. list-table:: What the top redoes for release 1.6
   :header-rows: 1
   :widths: 30 70

   * - View or step
     - For release 1.6
   * - Abstract (LEF)
     - new outline and pin positions, same pins, layers, widths, order and
       M7 bands: the top places the block in its new slot, moves its pin
       connections along the shorter edges and routes to them again
   * - GDS
     - replaced; the top's boundary DRC, LVS and supply connections to the
       M9 straps are run again
   * - Netlist
     - replaced, release 1.1's function with the revision ties, spares and
       port buffers; flat netlists and the top's LVS take the new file
   * - Timing models and SPEF
     - replaced and read again at SS and FF; the SPEF is the extraction
       that sign-off reads
   * - Flat timing and hold at the top
     - run again, since arcs move by up to 162 ps at SS; the top's drivers
       and wires to the pins are its own to time
   * - Scan
     - the same 16 chains and ports; the chains hold 802 or 803 flops on
       clk and 129 on pclk as before, in a new order by clock leaf
   * - Power grid and IR drop
     - the same supply pins on M9 over a smaller die, with the block's
       power on the workload at 45.48 mW and its standard cells' leakage at
       SS at 0.322 mW; the top's bumps over the block are placed again
   * - Software
     - nothing changes; release 1.6 reads ID 0x54535502 as release 1.1 does

Release 1.8, deep-buffer derivative
===================================

Release 1.8 is release 1.6's recipe with a plane-set buffer of 256 entries,
for a rasterizer that stops taking plane sets for up to 1,000 clk cycles at
a time (TSU specification, section Deep-buffer derivative). It has release
1.1's ports, clocks, edges, pin order, pin layers and widths, the M7 bands
and supply pins on M9, release 1.1's function and interface rules, and it
meets the same port budgets. Its views are in ``views/1.8/`` and in
``build/deep/views/`` after ``make deep-views``: the abstract, the timing
models at SS and FF, and the constraints of the three modes at both corners.

Software tells release 1.8 from every earlier release by one read of PARAMS
(0x108). Its bits 31:24 (PSB_LOG2) read 8, and zero in releases 1.0 to 1.7.
ID reads 0x54535502, as in releases 1.1 and 1.6. The buffer holds 258 plane
sets against 66, so the rasterizer may hold ps_ready low for up to about
1,540 clk cycles before plane setup stops, and a core reset with the buffer
full drops up to 258 plane sets, whose triangles upstream treats as dropped
as before.

The abstract is 188.136 x 135.000 um (25,398 um2) against release 1.6's
173.772 x 124.740 um and release 1.1's 191.916 x 137.700 um, with the 693
pins in release 1.1's order along the same edges. M1 to M6 are closed over
the die, and M7 is closed but for its 39 bands of 1.6 um every 4.8 um,
33.2% of its width, which stay open for the top's routing. Every signal
port's pin drives or is driven by one buffer within 10 um of it.

.. include:: ../views/1.8/pins.rst

.. list-table:: Port arcs of release 1.8's models against release 1.6's, largest change by port group (R59)
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - SS
     - FF
   * - ret
     - 118.6 ps (clock to output of ret_valid)
     - 58.3 ps
   * - scan_in, scan_out
     - 115.9 ps (setup of scan_in[11])
     - 60.8 ps
   * - ps
     - 100.6 ps (setup of ps_ready), output transition up to 7.4 ps
     - 55.8 ps
   * - apb
     - 88.3 ps (hold of apb_pwdata[26])
     - 48.7 ps
   * - tri
     - 79.6 ps (clock to output of tri_ready)
     - 41.2 ps
   * - vtx
     - 59.8 ps (hold of vtx_valid)
     - 29.8 ps
   * - rst_n, presetn
     - 60.7 ps
     - 37.3 ps
   * - clock pins
     - pclk's minimum period up to 86.6 ps, clk's tree path up to 9.9 ps
     - 47.9 ps and 3.5 ps

Every port buffer still stands at its pin, so the changes come from the
paths inside the block, which the larger core and the new placement
lengthen or shorten: the registers behind each port lie at other distances
from their buffers, and the clock tree is longer (mean arrival at SS
283.3 ps against 266.2 ps). The pins' capacitance changes by at most
2.8 fF. Every port meets the interface budgets at SS and FF in every mode
at sign-off (R59).

.. list-table:: What the top redoes for release 1.8
   :header-rows: 1
   :widths: 30 70

   * - View or step
     - For release 1.8
   * - Abstract (LEF)
     - new outline and pin positions, release 1.1's pins, layers, widths and
       order: the top places the block in its slot and routes to the pins
       again
   * - GDS
     - replaced; the top's boundary DRC, LVS and supply connections to the
       M9 straps are run again
   * - Netlist
     - replaced, with the two fakeram7_256x256 macros in place of the two
       fakeram7_64x256; flat netlists and the top's LVS take the new file
   * - Timing models, SPEF and constraints
     - replaced and read again at SS and FF, with arcs moving by up to
       118.6 ps at SS against release 1.6's; the constraints of the func,
       shift and capture modes come with the views
   * - Scan
     - the same 16 chains and ports, 803 flops on each clk chain and 129 on
       pclk; the capture mask holds 1,460 flops, as before
   * - Power grid and IR drop
     - the same supply pins on M9 over a larger die, with the block's power
       on the workload at 45.71 mW and leakage at TT at 0.938 mW (R59)
   * - Software
     - PARAMS[31:24] reads 8; a driver that sizes its stall budget by the
       buffer reads it once

