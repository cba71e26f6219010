=================
TSU design review
=================

The architecture was reviewed before design work by readers who had only the
requirements and the plan. Each finding below is a failing case worked
through the plan. Findings R1 to R11 come from the first review. S1 to S4
come from a second review of the revised ordering rules, and each of them is
settled in the TSU specification or in the interface specification. No
target was relaxed.

Every high finding is also put back into a copy of the RTL as a planted
fault (``tests/faults/``), and the faults check of the sign-off
configuration requires the run or simulation named below to fail on it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A vertex write to slot 7 and a triangle (5, 6, 7) are accepted in one
       cycle. With a registered in-use test the write sees the triangle that
       it must precede, and waits for its credit while the triangle waits
       for the write. Both ports stop.
     - high
     - The write is tested against the slot-in-use vector of triangles
       accepted earlier, and lands before a triangle of the same cycle. The
       combined input queue (ordering rules 1 and 2) now carries this rule.
     - Testbench run interlock (write and triangle in one cycle in every
       slot state). Murphi models, marked-triangle variant must fail.
   * - R2
     - The first triangle of a stream names three empty slots. The request
       stage raises three warp requests in one cycle, the warp lane takes
       one, and the other two entries stay pending forever.
     - high
     - 16-entry warp-request FIFO ahead of the lane. The request stage stalls
       on a registered almost-full (fewer than three free entries).
     - Testbench runs workload (stream start) and cross (four-quadrant first
       triangle). Murphi scoreboard pipeline model (FIFO overflow check, and
       the planted fault without almost-full must fail).
   * - R3
     - Lens center at 0, quadrant 3 with A = B = 0.5, triangle (−1.2, −1.2),
       (1.0, −0.2), (−0.2, 1.0), w = 1. Vertex v0 gets w' = −0.2, the
       emission is culled, and the part of the triangle near the center is
       never drawn.
     - high
     - The block does not clip. Upstream clips to a guard band with w' > 0
       in every quadrant and coordinates within 16.8. An emission that still
       breaks this is culled and counted as an input error.
     - Testbench run errors (precondition kept and broken, counters
       checked). The planted fault lets an emission with w' not positive
       through. The part of the triangle that is lost is upstream's to
       keep by clipping, so no fault in the block can show it.
   * - R4
     - Synchronous resets behind clock gates that open only on valid or
       write enable. During rst_n the gates stay closed, so loaded bits,
       scoreboard banks and configuration words keep their power-up values,
       and ps_valid and ret_valid are unknown after reset.
     - high
     - Every clock gate's enable includes its domain's synchronized reset.
       The minimum reset length counts the gate's latch cycle.
     - Four-state simulation (no control output unknown after reset).
       Testbench run reset (core reset in mid-traffic, then reuse of old
       slots). Planted faults: configuration words (four-state simulation)
       and loaded bits (run reset) gated without the reset. The
       scoreboard's state gate without the reset shows at no pin, because
       a landing write empties its slot's four entries before any request
       can read them (TSU testbench, Known weaknesses).
   * - R5
     - An APB write waits for the drain while ps_ready is low, and presetn
       pulses. The next write loads the bridge's holding registers, and the
       core applies it at the old write's address, or the old acknowledge
       completes the new transfer.
     - high
     - The core copies address and data when it takes a request and shows a
       synchronized busy level. After either reset the bridge starts no
       transfer until acknowledge and busy are both low.
     - Testbench runs apbreset (APB reset in each cycle of a transfer,
       with a long drain, first access after the reset) and registers
       (read-back of every word).
   * - R6
     - A lens-center write while idle. A vertex accepted one cycle before the
       write applies is classified with the old center after the sweep has
       passed its slot, and a triangle accepted after the apply is classified
       during the sweep. Classification is no longer conservative.
     - high
     - Both ready outputs stay low from the start of the configuration write
       until the sweep's last side-bit write, and the write applies only with
       the input queue and the class unit empty (ordering rule 13).
     - Testbench runs apply (lens-center writes with port traffic around
       them) and config.
   * - R7
     - The unit estimates sum to about 50,500 synthesized cells, but the
       target counts placed cells, and placement adds about 6,000.
       ``SETUP_CYCLES`` moves plane setup by about one multiplier, so its
       range cannot absorb the difference.
     - medium
     - ``SETUP_CYCLES`` is chosen from the first synthesized count plus the
       growth measured at the first placement. If no value comes near the
       target, the specification corrects the planned size.
     - First synthesis and placement record in runs/.
   * - R8
     - WVS0 and WVS1 placed side by side at the north edge. All pins are on
       each macro's left edge, so one macro's pins face the other's back or
       share a narrow channel with the PSB, and the channel gets no taps.
     - medium
     - The WVS macros are stacked in one 67.2 um column, flush with the
       north edge, facing the logic.
     - Floorplan check script (macro orientation and pin edges).
   * - R9
     - With 16 triangles in flight at ``SETUP_CYCLES`` = 3, the block allows
       53 cycles from acceptance to credit, against an estimated latency of
       50 or more. Any growth stalls the stream.
     - medium
     - ``N_TRI`` = 24 and a look-ahead of 12. The specification gives a
       latency budget per unit and the occupancy it needs.
     - Testbench run workload (rate, latency and occupancy printed).
   * - R10
     - The plane-set bus over the PSB was planned on M5 to M7, but M5 and M7
       are vertical and the macros block M1 to M4, so only M6 can carry it
       east.
     - low
     - The bus runs on M6, and the east pins in front of the PSB are on M6.
     - Floorplan check script (pin layers and sides).
   * - R11
     - Sixteen chains balanced by length cannot hold, because the pclk
       domain has about 90 flops against about 570 per clk chain.
     - low
     - The 15 clk chains are balanced among themselves. The pclk chain is
       shorter.
     - Scan shift simulation through every chain.
   * - S1
     - Slot 5 is held by T0. A write W to slot 5 and a triangle T1 naming
       slot 5 are accepted in one cycle. W waits for slot 5, T1 is marked
       and waits for W, and T1 also holds slot 5, so when T0 retires W waits
       for T1 and T1 for W. Both ports stay low forever.
     - high
     - Fixed by the combined input queue. A triangle holds its slots only
       from the cycle it leaves the queue, and it leaves only after the
       write of its own entry has landed. The marked triangle is gone.
     - Testbench run interlock. Murphi models (deadlock check, and the
       marked-triangle variant must fail).
   * - S2
     - Writes W1 (cycle 0) and W2 (cycle 4) to one free slot, then triangle
       T naming it (cycle 5). W1's class result clears the single
       class-pending bit in cycle 8, T is classified in cycle 9 with W1's
       side bits, and W2's arrive in cycle 12. Emissions of T are missing
       and no error is counted.
     - high
     - Fixed by the class-pending rule. A class result clears the bit only
       if no younger write to the same slot is still in the class unit
       (ordering rule 4).
     - Testbench run interlock (repeated writes to one slot). Murphi models
       (version check at classification, and the single-bit variant must
       fail).
   * - S3
     - The bridge captures read data at the edge at which the core's
       synchronous reset clears the configuration words. The bridge learns
       of the reset 5 to 10 ns later, so the corrupted data is returned
       without PSLVERR.
     - high
     - Fixed by a core read-data register that the core reset does not
       clear and that loads only when a request is taken, and by the
       bridge's own synchronizer on rst_n. The bridge waits three pclk
       cycles after capturing the answer and ends the transfer with PSLVERR
       if a core reset was seen at any time during it.
     - Testbench run reset (core reset, alone and with an APB reset, in
       each cycle of an APB transfer, PSLVERR required inside the
       interface's window). The planted fault takes out both parts of the
       fix, because either part alone keeps corrupted data from
       completing without PSLVERR. A bridge without the three-cycle wait, or
       one that stops watching at the capture, fails the run on its own and
       is planted too. A read-data register cleared by the core
       reset shows at no pin while the bridge waits, since the read then
       ends with PSLVERR and data 0 in both cases.
   * - S4
     - With ps_ready held low, the PSB fills, plane setup stops, credits stop,
       slots stay held and a configuration write waits forever. If the
       rasterizer waits for a register write on the same APB bus, the
       system hangs.
     - high
     - Fixed in the specification. Plane setup takes an emission only with
       a PSB entry reserved for it, so a full PSB stops credits, and the
       interface requires that ps_ready never waits for a credit, a
       configuration write or an APB transfer.
     - Testbench run apbreset (configuration write with ps_ready and
       ret_ready held low, completing after they rise, and a configuration
       write behind a full plane-set buffer of exactly 66 plane sets).
       Murphi slot protocol model (the variant in which the rasterizer waits
       for a configuration write must fail). The rasterizer's part is a
       rule of the interface, which no fault in the block can show.

Review of the reset rounds
==========================

The core-reset rounds of the testbench were rewritten for release 1.2 so
that they count clk edges from the first edge that samples rst_n low. The
change was read against the interface specification (section Resets) and
against the rounds of release 1.1, by a reader who had not written it,
looking for a check that had become weaker, a case no longer reached and a
race in the new code. T1 to T13 are its cases. The runs named are those of
tb/run.sh at both periods and of sign-off (runs R29 and R30).

.. list-table:: Reset rounds
   :header-rows: 1
   :widths: 5 33 12 28 22

   * - Case
     - What was read
     - Finding
     - Fix or reason for none
     - Covered by
   * - T1
     - The planted fault with tri_ready not gated by the synchronized reset,
       so the port accepts at the third edge.
     - holds
     - None needed. The rounds of release 1.1 pass with this fault at
       1.111 ns, the new ones fail it at both periods.
     - Run reset (fault reset_tri_ready_ungated on release 1.0's RTL and on
       the patched copy, faults check of all three configurations).
   * - T2
     - vtx_ready and tri_ready low from the third low edge and at the first
       three edges after rst_n rises, in every run after power-up.
     - holds, stronger
     - None needed. The locked protocol checker starts at the fourth edge.
     - Every run of tb/runs.json at both periods.
   * - T3
     - ret_valid and ps_valid at the third edge. The section named them with
       the ready outputs, low from that edge, and called a credit or plane
       set at the first two edges a normal transfer.
     - deviation
     - Both are registers that the reset clears at the third edge, and a
       plane set moved there in seed 7 at 1.000 ns (and a credit or plane
       set in 39 of 48 probe runs, seeds 1 to 12). Gating them with the
       synchronized reset would change the RTL of releases 1.0 and 1.1,
       which stay as they are. The Resets section now states the RTL's
       behaviour: they are low from the fourth edge, and a transfer at the
       first three edges is a normal one, which the expected credits and
       plane sets check. The timing cost of gating them was not studied.
     - Run reset (checks from the fourth edge); locked expected-credit and
       plane-set queues at the third edge.
   * - T4
     - Presentation at the first, the second and a later edge, for the
       triangle and for the vertex write.
     - not reached for the vertex write
     - Six traffic rounds in place of four, so the vertex rounds present at
       the second, the first and a later edge.
     - Run reset: 28 rounds at each of the three in every run.
   * - T5
     - A dropped transfer: no credit and no plane set of its tag, counters,
       presented again, one credit.
     - holds, one gap
     - The round's final check now also refuses a plane set of its tag.
     - Run reset (every dropped round); a probe with the input queue left
       out of the reset fails the run.
   * - T6
     - The port driver of the aborted case, whose gap loop does not see the
       abort and can drive a case transfer after the reset.
     - race
     - A branch of the round takes any such transfer off the port while
       the round's own transfer is not on it, and the credit is expected
       from the moment the port takes the transfer.
     - Probe runs with +gap=90 (seed 21 at 1.000 ns failed before the fix).
   * - T7
     - rst_n released after 8 periods in nanoseconds, while the simulated
       clock rounds to 1.112 ns, so a reset could see only 7 low edges.
     - deviation, also in release 1.1's rounds
     - rst_n rises after the eighth low edge.
     - Probe runs (seed 4, +gap=30, at 1.111 ns failed before the fix).
   * - T8
     - The release timer started from the fall of rst_n.
     - holds, better
     - None needed. Release 1.1's rounds stop the simulator with +gap=90,
       from a negative delay after a long wait for the port.
     - Probe runs with +gap=90.
   * - T9
     - The bound on going in after rst_n rises (8 cycles, 200 behind a
       configuration write).
     - holds
     - None needed. It is now measured on the round's own transfer.
     - Run reset: every round is taken at the fourth edge after rst_n rises.
   * - T10
     - Reset lengths, APB cases, counters, the case after the reset, the
       first read after both resets.
     - holds
     - Unchanged.
     - Runs reset and apbreset.
   * - T11
     - Ordering of the quarter-cycle drive, the edge monitor and the waits.
     - holds
     - None needed. The edge counters are read only in their own block and
       by level-sensitive waits.
     - Runs reset at both periods.
   * - T12
     - The traffic case after a finished case, with the reset late enough
       to come after the case's counter reads.
     - latent failure, outside the change
     - The round clears the counters before its case.
     - Probe run seed 7, +gap=90 +stall=30, at 1.000 ns.
   * - T13
     - The fixes of T4 to T7 together over a sweep.
     - holds
     - None needed.
     - 120 probe runs of the reset test (seeds 1 to 12, five stall and gap
       settings, both periods) pass.

Review of the spare-cell base
=============================

The plan of release 1.3 (specification, section The spare-cell base) was
read by a reader who had not written it, against the requirements and the
grade's layout. The reader ran the grade's scripts from its floorplan with
spares and revision ties added as the plan describes, so its figures are at
placement and are estimates. S1 to S11 are its cases. The runs named are R35
(the layout after the fixes, working checkout), R36 (``make signoff`` from a
clean checkout) and R37 (the release bars).

.. list-table:: Spare-cell base
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Spares taken by the repair and scan steps: without the skips, the
       scan stitch takes every SDFH flop and the restitch removes the 120
       open spare buffers as unloaded.
     - none
     - With the skips (names ``spare_*`` in the stitch, dont-touch cells in
       the restitch) and the fixed places, no spare was moved, sized,
       removed, buffered or stitched at any step.
     - Spare check (counts, connections, places) on the final DEF of R35
       and R36.
   * - S2
     - Spare flops clocked from clk: the cost was missing. In the reader's
       run six leaf buffers served spare flops alone, clock buffers rose
       from 1,423 to 1,580 and clock power by about 0.7 mW at SS.
     - medium
     - The cost is stated in the plan and measured on the layout; the flops
       stay on clk, because a tied clock would have a metal fix wire an
       unbalanced clock at 1,000 ps.
     - Clock reading and the power check of R35 (record, release 1.3).
   * - S3
     - Tie fanout: three ties with 8, 10 and 12 loads; repair warned on
       every tie above 8.
     - low
     - Four ties a cluster with 8, 7, 7 and 8 loads; the spare check holds
       each tie to 8.
     - Spare check (ties), its fault ``spread``.
   * - S4
     - SLVT share: the plan predicted a fall to 19.1%; repair in the
       reader's run took 669 more SLVT cells (20.05%). IR drop about 2.61%.
     - low
     - The plan quotes the share read from the layout, not a prediction.
     - SLVT share check and sign-off's ir check of R36.
   * - S5
     - A revision bit's gate was moved 7.7 um by repair after the tree, so
       its ties ended beyond the 3 um of the plan's check.
     - medium
     - The revision step fixes the bit's gate beside its two ties, and all
       three are dont-touch.
     - Spare check (revision, places), its fault ``flipped``; fault
       revision_bit_flipped in the bench.
   * - S6
     - The clock change copied all seven drivers that carry SRAM leaves:
       register spread 26.9 ps, over the tree's 25 ps bound, and SRAM leads
       moved by up to 30 ps. Copying only the slowed BUFx3 took the bank
       from +36.4 to +12.6 ps.
     - medium
     - Only drivers that the SRAM leaves slow by more than 10 ps at SS are
       copied; the copy has less load, so SRAM leads do not shrink.
     - Port skew and clocks of R36 and the clock reading of R35.
   * - S7
     - The wire cost was taken with a BUFx2 driving the wire out of the
       spare; the x1 gates drive 4.7 to 5.3 ps/fF, so a multiplexer fix at
       full reach costs about 70 ps, not 60.
     - medium
     - The plan gives the cost by kind (45 ps through a buffer, 60 to 70 ps
       through an x1 gate).
     - Reading of the plan only; no fix was routed.
   * - S8
     - The layers that may change also hold the supply rails on M2, the
       stripes, the via stacks and the block pins, and base_layers compares
       cells only.
     - low
     - The plan's table names what stays on those layers; a stepping's
       [frozen] table keeps pins and outline, and its own check compares
       the supply shapes.
     - The first metal stepping's sign-off (not yet made).
   * - S9
     - The floorplan and scan check fails the spare flops as off the chains
       and off scan_en.
     - high
     - The check counts apart only flops named by the spare step with D,
       SI and SE on a spare tie; any other flop off the chains fails.
     - Floorplan check on R35 and R36, and its bad case (a spare flop on
       scan_en is refused).
   * - S10
     - Counting by cell type fails, since the layout holds the router's
       own tie cells and the revision ties.
     - low
     - The check counts the spare step's names and lists the revision
       ties apart.
     - Spare check (counts), its fault ``counted``.
   * - S11
     - The router refuses to connect to a dont-touch net or cell, and the
       plan's metal change did not say so.
     - low
     - The plan states that the stepping's script clears dont-touch on what
       it rewires and sets it again.
     - The first metal stepping (not yet made).

Review of the first metal-only stepping
=======================================

The plan of release 1.4 (specification, section The first metal-only
stepping) was read by a reader who had not written it, against the
interface specification, the RTL change, the edit list and the stepping's
first layout in a working checkout, whose timing reports it read and whose
RTL it simulated around a core reset. M1 to M6 are its cases, beside the
cases it worked without a fault (below the table). The runs named are R40
(the stepping's layout and sign-off, working checkout) and R41 (``make
signoff`` from a clean checkout).

.. list-table:: First metal-only stepping
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Core reset and an error transfer: rst_n low for 8 clk cycles, the
       bridge starts a read of 0x01C during it, the core decodes it after
       the reset and sets ERROR, and the next STATUS read returns 2. The
       specification said the reset clears ERROR whichever comes first and
       that the first read after a reset returns it clear.
     - medium
     - The specification was wrong, not the logic: the core answers that
       transfer with an error. The section Error flag and the table of
       requests that meet now say that such a transfer sets ERROR, and the
       plan's reset case says the same. No metal change.
     - Interface specification; the reset run of the bench reads STATUS 0
       after every reset with only good transfers across it, and from
       release 1.5 on it also starts each error kind in the setup phase of
       a minimum core reset (STATUS reads 2 after it) and after the core
       has answered (STATUS reads 0), and the APB reset run holds an error
       kind in flight across an APB reset alone (no response, STATUS reads
       2 after it).
   * - M2
     - Clock wiring: the router may move a clock net's wires on M2 to M7,
       and the comparison only counted changed nets, so a clock leaf moved
       by 36 nm passed with 23 of 26.
     - medium
     - The comparison fails on any changed clock net and on any net outside
       the dry run's list, and ``make meco-compare`` runs it and sees it
       refuse the placed DEF.
     - ``make meco-compare`` in R40 and R41: 1,678 clock nets unchanged, 22
       nets routed again, all from the list.
   * - M3
     - Scan links: the link into the spare's SI had the least hold slack at
       FF, 14.5 ps, and the plan named only the link out of QN (16.3 ps),
       on the reasoning that the gated counters clock later.
     - low
     - The plan names both links; their arrivals at FF lie within a few
       picoseconds of the spare flop's. The layout step reports both. A
       spare buffer of the cluster stays free for either.
     - ``meco_link_in`` and ``meco_link_out`` reports, and hold in shift
       at FF in the sign-off of R40 and R41.
   * - M4
     - Estimates: the spare flop's clock to QN was given as 50 ps with 4
       loads (Liberty gives 78 ps with 3, routed 85.5 ps), the tapped nets
       as 8 um away (9.8 to 16.0 um), and the cost of the extra load on
       ``~decode`` (23 ps on the counters' clock-gate enables) was missing.
     - low
     - Figures corrected in the plan; every path keeps far more slack.
     - Run record of R40 (routed delays against the plan).
   * - M5
     - Dont-touch: the layout step marked every touched cell and net
       dont-touch, among them the reset root, a scan_en leaf and the spare
       flop, which the base leaves free.
     - low
     - Each touched cell and net gets its base state back, and only new
       nets that a tie drives are held.
     - ``flow/meco.tcl`` in R41.
   * - M6
     - The goal's comment in ``signoff/tsu_1ghz_meco.toml`` split the 22
       nets wrongly (6 spare tie nets where there are 4, the scan link and
       the scan_en leaf left out).
     - low
     - Comment corrected; the total of 22 and the goal of 26 stand.
     - Dry run of the edit list.

Cases worked without a fault: the flag cleared at the third clk edge of a
minimum-length reset (RTL simulation); the gates' functions and polarities
against the RTL, with the flop's QN; the routed read path (163.6 ps at SS
against 206.0 ps before, 42.4 ps for the AO22x1 against 46 ps planned) and
the flag's path (503.2 ps); the gates' delays against the estimates; the
reach of each used spare (within 16 um); the chain lengths (802 and 803) and
the chain's inversion; the counts of pins and nets against the base; the
rows for a clear and for an APB reset. The reader did not run sign-off, the
netlist simulations, the equivalence runs or the power check.

Review of the leakage recovery
==============================

The plan of release 1.5 (specification, section Leakage recovery) was read
by a reader who had not written it, against the requirements, the dry run's
scripts and list of R44, release 1.1's sign-off reports and the swapped
layout of R44 with its sign-off, which it timed again in sessions of its
own. L1 to L5 are its cases, beside the cases it worked without a fault
(below the table). The runs named are R45 (the swap's recorded run) and R46
(``make signoff`` from a clean checkout).

.. list-table:: Leakage recovery
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Guard band: compared with sign-off's own slack by endpoint, the
       layout tool's extraction read an input-queue endpoint 14.7 ps above
       sign-off, beyond the 11.9 ps that the plan derived, so a swap that
       stopped there at the 20 ps guard would leave 5.3 ps against a goal
       of 8 ps; at FF a register endpoint of the swapped layout read 6.0 ps
       above sign-off against a hold guard of 5 ps.
     - medium
     - The swap's sessions read an extraction in OpenROAD with the
       platform's cut resistances, which equals sign-off's SPEF on release
       1.1; the spread is then 2.96 ps for setup and 1.47 ps for hold, the
       guard is 12 ps and the goal 9 ps.
     - ``make lp-guard`` on every register endpoint within 100 ps, seen
       failing on a table 5 ps high; sign-off of R45.
   * - L2
     - The fault of ``signoff/tsu_lp.toml`` could not run: sign-off's copy
       of the project left out the swap list and the DEFs (over 1 MB), and
       the check then stopped with a traceback, not a verdict.
     - medium
     - The fault names those files under needs, and the check fails with
       its own message on a missing file.
     - Sign-off's faults check (R45).
   * - L3
     - Port arcs: the plan said the models keep their port arcs, but
       scan_out's clock to output grew by 41.1 ps and scan_in's setup by
       24.4 ps at SS, since the chains' ends were swapped, and ps_ready's
       setup by 2.0 ps, since a kept gate's other input is driven by a
       swapped cell.
     - medium
     - The scan ports' registers are kept; the plan says which arcs can
       still move and why, and the integration notes give the largest
       change by port group at SS and FF.
     - ``make lp-arcs``; integration notes, section Release 1.5.
   * - L4
     - Synchronizers: the inverters between the stages of both reset
       synchronizers (``_074297_``, ``_074054_``) and the one from
       ``u_apb_reset.held`` to its merge cell were swapped, which shortens
       the first stage's resolution time by 4.2 ps; the check passed them.
     - low
     - The dry run and the check keep the logic from each first stage to
       the next and into each reset merge cell, 31 cells in all.
     - ``make lp-list-bad`` with ``_074297_``.
   * - L5
     - Power: the plan said the RVT cells' internal energy is within a few
       percent of the LVT cells', but the kit's TT tables are 14 to 17%
       lower; sign-off's power fell by 219 uW, of which 48 uW is leakage,
       so the power goal would pass with no leakage saved.
     - low
     - The plan says so, and the leakage goal is the one that judges the
       swap.
     - Sign-off's goals (R45).

Cases worked without a fault: no clock-tree cell, reset-tree cell or cell in
the cones of scan_mode, scan_en, rst_n or presetn swapped; both stages of
every synchronizer kept; hold at FF in both modes (2.2 ps at sign-off), the
SRAM macros' pins (hold grows, the worst from 1.9 to 5.1 ps) and the scan
links; setup at SS in both modes; the scoreboard loop (150.3 ps against
258.1 ps); the 85 crossings; the RVT twins' pins, functions and arcs at SS,
TT and FF, none faster than its LVT twin; cells, places and nets against
release 1.1; DRC, slew and capacitance; clock and port skew; the minimum
pulse width. The reader also read 1.24 mW as release 1.1's standard-cell
leakage in run R32; that is the 1 GHz grade's figure, and R32 gives 0.740 mW
for release 1.1, as the plan says. The reader did not run the dry run with 8
threads.

Review of the compact derivative
================================

The plan of release 1.6 (specification, section Compact derivative) was read
by a reader who had not written it, against the requirements, release
1.1's sign-off reports and run records, and the trial layout R49 with its
sign-off, on which it ran probes of its own (the port wire check, the spare
check, the scoreboard loop's report, a parse of the supply wiring and of
the M7 shapes, the channel's contents, the port arcs of the new models
against the budgets). C1 to C6 are its cases, beside the cases it worked
without a fault (below the table). The runs named are R50 (the recorded
layout run after the fixes) and R51 (``make signoff`` from a clean
checkout).

.. list-table:: Compact derivative
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - IR drop: VSS dropped 3.68% at a clock leaf buffer in the channel
       east of the plane-set buffer (170.8, 119.9), against the plan's
       estimate of 2.4% and the limit of 3%. The core's M5 pair there fell
       inside the macro's halo, and the stripes that the grid generator
       drew in the 4.32 um channel lay inside the last M7 band, with no
       stack to M8, so the channel's VSS was fed from 97 um away. VDD read
       2.46% at the vertex-buffer macros, where the plan said the drop
       would not change.
     - high
     - The channel grows by one M5 period to 9.12 um, so a core pair with
       its stacks stands in the open part of the M7 period behind the
       halo; the plan states the measured drops in place of the scaling
       estimate.
     - Sign-off's IR check on both rails (R50).
   * - C2
     - Spare reach: no grid point of the 11 x 8 grid fell in the channel,
       and 964 cells there lay up to 63.9 um from a spare of some kind,
       against the 25 um of the plan; the project's spare check failed.
     - high
     - A grid of 16 x 5 points with three left out puts clusters in the
       wider channel and keeps 60 clusters; the reach is 22.1 um at
       placement.
     - ``make compact-spare-check`` on the final layout and the spare check
       on the placed design in continuous integration.
   * - C3
     - Channel sizing: the plan gave the channel 409 um2 for the port
       buffers, but behind the 2.16 um halo only 204 um2 could take cells,
       and the placer put 737 other cells there (plane-set registers,
       inverters, clock and hold buffers), 74.5% of the placeable area.
     - medium
     - The plan derives the channel's width from what must stand behind
       the halo (buffers, a spare cluster row, the plane-set registers and
       a supply pair).
     - Global route and sign-off of R50.
   * - C4
     - Goals: the plan set the cell count, leakage and power goals, but the
       sign-off configuration held only the outline goal; the leakage goal
       of 0.938 mW stood 0.1 uW above R49's figure, and no goal held the
       swap's guard band as in release 1.5.
     - medium
     - ``signoff/tsu_compact.toml`` holds the four goals; the leakage
       allowance for pin states is the 0.0051 mW that R49 read above the
       dry run, rounded up to 0.006 mW, and setup slack is held at 9 ps.
     - Sign-off's goals check (R50).
   * - C5
     - Clock tree: the plan expected a shorter tree, but R49's mean arrival
       was 277.3 ps at SS and 165.4 ps at FF against release 1.1's 258.0
       and 156.6 ps, with about 1,030 hold buffers against about 670, and
       the LVT layout kept 20.8 ps of setup against release 1.1's 32.3 ps.
     - low
     - The plan states the figures. The port budgets count from the mean
       arrival and hold (9.7 ps of port skew in R49).
     - Sign-off's slack and port skew (R50); ``make compact-reading``.
   * - C6
     - Unsupported statements: the channel table put the warped-vertex
       store's pins in the channel west of the plane-set buffer, where the
       LEF puts them on the macro's west edge, facing the warp lane; the
       IR scaling took the ratio of core areas (82%) where the standard
       cells' areas give 78.5%, and R49's worst standard-cell drop fell
       (0.26% against 0.41%), so the model did not predict it; the leakage
       aim was not attributed.
     - low
     - Corrected in the plan: the warped-vertex store's pins face the warp
       lane's channel, the plane-set buffer's face plane setup's, the IR
       section gives the measured drops, and the aim is the release's.
     - Plan, section Compact derivative.

Review of the scan capture
==========================

The capture procedure (TSU specification, section Scan test) was read
by a reader who had not written it, against the requirements, the three
constraint files, the RTL, the macro models and the scan-enable check, with
read-only probes of its own on release 1.0's routed netlist (a structural
cone search from the macro outputs, the reset bypass's fan-out, the clock
gates' enables and the ports' domains). K1 to K9 are its cases with a fault.
The runs named are R54 (capture timing, the scan-enable check and the
capture simulation on the layouts of R51) and R55 (``make signoff`` from a
clean checkout).

.. list-table:: Scan capture
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - No test: a clk pattern that loads u_core_reset.held with 1, then one
       that loads it with 0 and the configuration unit in its decode state,
       must unload the reset values and then the read value, but only the
       scan shift simulation existed. The sign-off's [[inserted]] entry
       holds scan_mode at 0, so equivalence never sees the reset bypass.
     - high
     - The capture simulation (``make scan-capture``) loads every chain at
       random, captures on clk or on pclk, unloads, and compares every scan
       flop with the next state of the level's RTL from the same deposited
       state, 20 patterns of each clock. It runs on every level's routed
       netlist without delays. No timing simulation with SDF was run.
     - ``make scan-capture`` and ``scan-capture-bad`` on seven levels (R54,
       R55); the sign-off fault scan_chain_flops_exchanged on tsu.
   * - K2
     - First unload bit: the capture pulse puts each chain's last flop on
       scan_out, and the first unload pulse replaces it, while the
       procedure strobed nothing in the recovery cycle.
     - medium
     - scan_out is strobed at the end of the recovery cycle and of every
       unload cycle but the last.
     - The capture simulation decodes all 803 bits of each chain (R54).
   * - K3
     - Masked flops: a count in the specification could not serve a
       tester, which masks by chain position, and the count depends on the
       release. The probe counted 1,460 flops whose data cone reaches a
       macro's read data, none on pclk and no clock gate's enable among
       them.
     - medium
     - The specification gives the rule (data pin or gate enable behind a
       macro output) and the integration notes the count for each release.
       The capture run writes the mask list by chain and position, and
       stops if a clock gate's enable reads a macro output, which a planted
       gate shows.
     - The macro cone of every capture run (R54, R55).
   * - K4
     - The integration notes still said that capture is not timed, and the
       test pin and views tables had no capture entries.
     - medium
     - Capture rows in both tables, the hand-off SDC of capture, the top's
       test program and the figures of each release.
     - Integration notes, sections Scan and Scan capture.
   * - K5
     - The scan-enable check took any tied scan-enable pin for a spare's. A
       functional flop with its scan enable tied would still shift and pass
       both the shift simulation and the check.
     - medium
     - Only a spare flop (spare_*_flop_*) may have a tied scan enable. A
       second bad run ties release 1.0's u_core_reset.held in the session
       and must fail.
     - ``make scan-enable-bound-bad`` on every level (R54, R55).
   * - K6
     - The tester's pulse was given by its rising edge only, while the
       constraints' waveform and the clock gates' latches assume a pulse
       high for the first half of the cycle.
     - low
     - The test pin table gives the pulse as high for the first 5 ns.
     - TSU specification, section Scan test.
   * - K7
     - The crossings' bound in tsu_capture.sdc gave no reason that fits a
       mode in which the source last changed 20 ns before the capture, and
       the hold false paths rested on a rule that nothing imposed. With both
       clocks pulsed, the pclk tree (145.6 ps at SS) runs ahead of the clk
       tree (257.3 ps), so a request could change before its synchronizer
       samples it.
     - low
     - The constraint's comment gives the launch at the last shift pulse and
       the bound as a limit on the synchronizers' inputs. The specification
       makes one clock per capture a rule for the pattern generator and
       gives the race as its reason.
     - The capture simulation's protocol check, which requires one clock in
       each capture cycle (its planted fault is an input change at a
       capture edge, not a second clock) (R54).
   * - K8
     - Statements that the RTL does not bear out: scan_mode adds the pin to
       the synchronizer's output rather than replacing it; with scan_mode
       at 1, rst_n reaches vtx_ready and tri_ready through logic; a set
       second stage resets only the registers that have a reset; a gated
       destination captures only when its gate is open; the pin inputs of
       the bridge's rst_n synchronizer are also left untested.
     - low
     - Each statement corrected in the TSU specification (sections Design
       for test and Scan test) and the interface specification (section
       Ports).
     - Specification.
   * - K9
     - At-speed reason: the capture paths of a clk pattern are the
       functional paths signed off at 1,111 ps, so the missing part is a
       procedure and a sign-off for two pulses, not only a clock controller.
     - low
     - The section states that at-speed capture is not supported, because
       the block has no clock controller and the procedure gives one pulse
       per capture, and that a two-pulse capture from the top is neither
       specified nor signed off.
     - TSU specification, section Scan test.

The reader also worked these cases and found them handled: the reset
synchronizer with its second stage loaded 1 or 0 and its first stage loaded
1; the acknowledge's crossing into the bridge in a clk and in a pclk
capture; a closed clock gate, whose registers keep their loaded bits; an
SRAM read or write in the capture cycle; the ports' clocks, each of which
reaches only registers of the clock that its constraint names; scan_en
changing 3 ns into the set-up cycle, whose furthest pin (a clock gate in the
warp lane) keeps 5,441.9 ps of setup slack at SS; and the functional outputs
at the set-up strobe, which show loaded flops. Hold in capture at FF was
read from an unfinished run and is taken from R54 instead.

Review of the deep-buffer derivative
====================================

The plan of release 1.8 (TSU specification, section Deep-buffer derivative)
was read by a reader who had not written it and who had only the
requirements, the section and the level's limits. It worked the cases
below with numbers, without running any tool. The review was made after
the first placement (R58) and the trial layout (R59) had been built, not
before the first layout as planned, and before the recorded layout run.
D1 to D13 are its faults, and the cases it found handled follow the table.

.. list-table:: Deep-buffer derivative
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Case
     - Failing case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Stall goal at three setup cycles: the port moves at most 0.5 plane
       sets a cycle for 1,000 cycles of every 2,000, so at most 500 a
       period, 0.25 a cycle, whatever the depth. At three setup cycles the
       share is at most 0.75, and each stall starts from the 91 places that
       the last ready period left, so it fills in 501 cycles, not the 774
       that the table gave.
     - medium
     - The table gives the periodic figures at three cycles and the 0.75
       ceiling, and the section states that the goal holds for the
       released build of six cycles (and at five), with four at the port's
       limit. The limit's range of setup cycles stays as the
       specification's, since the level is built at six.
     - Specification; the stall run at six cycles (R59).
   * - D2
     - Stall pattern: "up to 1,000 cycles at a time, at most half of the
       time" allows two 1,000-cycle stalls with one ready cycle between,
       which fill the 258 places about 550 cycles into the second stall.
     - medium
     - The section gives the condition under which plane setup never
       stops, L - 2H <= 1,548 over every stretch of L stalled and H ready
       cycles, and states that the bench runs the regular pattern only.
     - Specification; not covered by a run (listed).
   * - D3
     - Place count: the equivalence of the RTL with the netlist proves
       only that the netlist matches the patched RTL, not that the
       rewritten count equals release 1.1's form. The miss and the pass
       were credited to one run, and both are placement slacks.
     - medium
     - ``make deep-count-equiv`` proves the derivative's plane-set buffer
       equal to release 1.1's built at 256 entries, register by register
       (3,668 equivalences), and its bad run with the bound after a pop at
       257 fails. The first placement is R58 and the trial layout R59.
       The routed sign-off slack at SS is +161.6 ps into the reservation
       flag and +282.1 ps from ps_ready into the count (R59).
     - ``make deep-count-equiv`` and its bad run, in continuous
       integration.
   * - D4
     - M5 pairs of the mirrored macro: the reader could not tell from
       which edge the macro grid's 0.4 um offset counts once PSB0 is
       mirrored, and either way found the two macros' pairs out of phase.
     - low
     - The grid counts the offset from each macro's west edge in either
       orientation. The section gives the pairs' phases in the 4.8 um
       period (0.48 and 1.20 um for PSB0, 1.09 and 1.81 um for PSB1, the
       core's at 1.58 and 2.30 um), all clear of the bands from 2.5 to
       4.1 um. The phases differ, and need not match.
     - The floorplan check's M7 supply item (0 of 4,159 supply shapes in a
       band) and the grid check of the floorplan stage (R59).
   * - D5
     - Tests of the new states: one stall writes 167 plane sets, so
       neither the address wrap at 256 writes nor the pointer wrap at 512
       is reached, and a full buffer, a reset with the pointers' top bits
       unequal and an access right after a reset are not named.
     - medium
     - The deep run fills all 258 places four times and checks the count,
       the 24 triangles in flight, the closed input ports and STATUS. The
       first fill drains with ps_ready low in half the cycles, the second
       ends in a core reset of the minimum length with the buffer and
       output stage full, after which the port, STATUS, counters and words
       must read their reset values, and the third and fourth drain past
       the address's wrap at 256 writes and the pointers' at 512. Every
       plane set is compared with the model. The run fails on release
       1.1's copy at the first fill (66 places held).
     - The deep run in sign-off's bench and ``make deep-bench-bad``, in
       continuous integration (R60).
   * - D6
     - CI: the section counted synthesis and placement only, and gave no
       stream time against the 20 minutes.
     - medium
     - Continuous integration runs the level's lock, design and bench
       checks, the count proof with its bad run, synthesis through
       placement, the floorplan, scan and spare checks and sign-off's
       early checks. On a clean clone of d3868fa, CI passed in 11 min 10 s
       (its streams 665 s), beside the recorded sign-off run, against
       9 min 53 s before the level.
     - Continuous integration.
   * - D7
     - Reset and credits: most plane sets in a full buffer belong to
       triangles whose credits have already left (rule 11), so a reset
       takes credits from at most 24 triangles, not from 258 plane sets.
     - low
     - The section says so and points to the upstream rule after a core
       reset.
     - Specification.
   * - D8
     - Channel table: the first channel is 54.35 um, not 54.3, and only
       the core is 1.4:1 (the die is 1.394:1).
     - low
     - Both corrected, with the store's x given.
     - Specification; the floorplan check (R59).
   * - D9
     - Orientation distances: ps_data runs about 42 um from the middle
       channel to its pins, not 33.25 um, and the rejected arrangement
       would have run the lower half about 96 um, not 75 um.
     - low
     - Both corrected.
     - Specification.
   * - D10
     - Spare count: every second point of the 16-point south row is eight
       points, which would leave 59 clusters.
     - low
     - The section names the seven points left out (columns 1 to 13, odd).
     - The spare check's counts (60 clusters, R59).
   * - D11
     - PARAMS: log2 of 64 entries is 6, yet the field reads 0 in the
       64-entry releases.
     - low
     - The section and the interface specification define a PSB_LOG2 of
       zero as 64 entries, as earlier releases define the bits as zero.
       Releases 1.1 and 1.6 still read the same PARAMS and ID.
     - The bench's registers test reads PSB_LOG2 = 8 (R59).
   * - D12
     - M7 share: 39 bands of 1.6 um cover 62.4 um against a third of the
       die's 188.136 um.
     - low
     - The section gives the measured share, 33.2% of the width, as the
       floorplan check reads it, against one third.
     - The floorplan check (R59).
   * - D13
     - Estimates: the macro power and leakage and the macro paths' timing
       rest on the kit's models of the smaller macro.
     - low
     - The section marks them as the specification's estimates, and
       sign-off notes the typical-only views of the macros.
     - Sign-off's IR and slack notes (R59).

The reader also worked these cases and found them handled: the pointers
through a fill, a wrap and a drain, which keep full and empty apart; the
reservations, which never send a write to a full macro; the stall table at
six setup cycles and release 1.1's figure of 0.70; the core height rule and
the die, with one more row pair at 25,602 um2; the areas and utilizations;
the vertical fit and the channels' placeable widths; the plane-set pins'
span; the reset's length at any depth; the chain balance (15 x 803 + 129);
and the absence of SLVT cells.
