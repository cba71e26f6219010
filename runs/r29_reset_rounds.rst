R29 to R32: the reset rounds by clk edge, and release 1.2 signed off
====================================================================

The grade's sign-off had stopped at OPEN on one run of the testbench,
``test=reset,seed=7`` at clk 1.000 ns (record ``r19_1ghz.rst``, R27). Its
core-reset rounds presented the held triangle at whatever clk edge the
traffic left free after rst_n fell and always expected its credit, while the
interface specification (section Resets) lets the block drop a transfer
accepted at the first two edges that sample rst_n low. At 1.111 ns the
traffic happened to push the triangle past those edges. The RTL, releases
1.0 and 1.1 and the grade's layout are unchanged. Of the testbench only
``tb/tsu_tb_reset.svh`` changed, and the fault below is new.

The rounds
----------

Every round counts clk edges from the first edge that samples rst_n low and
presents its vertex write and triangle at the first edge, the second edge or
a later one (3 to 8) in turn. The port's acceptance edge decides the
expectation. A transfer taken at the first or second edge must be dropped:
no credit or plane set of its tag may appear, and the round presents it
again after rst_n rises and then expects one credit. A transfer taken after
rst_n rises must go in within the old bound (8 cycles, or 200 behind a
configuration write) and get one credit. From the third low edge to the
third edge after rst_n rises, vtx_ready and tri_ready must be low at every
edge, and from the fourth low edge ret_valid and ps_valid too.

ret_valid and ps_valid are registers that the reset clears at the third
edge. With the first version of the rounds, a check of them at that edge
failed at 1.000 ns on a plane set transferred at the third edge of the
fourth core reset (27,003.5 ns). The interface specification said that all four outputs are low from the third
edge. It now says what every release's RTL does, low from the fourth edge
for the two valids, with a transfer at the first three edges a normal one
(review case T3 in the TSU design review, section Review of the reset
rounds). Gating the two valids with the synchronized reset would change the
RTL of releases 1.0 and 1.1, so it was not done.

A review of the first version found the vertex write never presented at a
later edge, an aborted port driver that could still drive a case transfer
after the reset at large gaps, resets of seven low edges where the
simulated clock rounds to 1.112 ns, and a traffic case that read stale
counters when the reset came late. All four are fixed. The cases and the
runs that cover them are in the design review.

The rounds of seed 7, from the bench logs of R30's sign-off (release 1.0's
RTL at 1.111 ns in ``tsu``, the patched copy at 1.000 ns in ``tsu_1ghz``;
release 1.1's copy at 1.111 ns in ``tsu_eco`` gives the same rounds as
release 1.0's):

.. list-table:: Traffic rounds of test=reset,seed=7
   :header-rows: 1

   * - Round
     - Tag
     - With vertex write
     - Presented at, 1.111 / 1.000 ns
     - Outcome at both periods
   * - 0
     - be00
     - no
     - edge 1 / edge 1
     - accepted at edge 1, dropped, accepted again at the fourth edge after
       rst_n rose, credited
   * - 1
     - be01
     - yes
     - edge 2 / edge 2
     - accepted at edge 2, dropped, accepted again, credited
   * - 2
     - be02
     - no
     - edge 5 / edge 3
     - held, accepted at the fourth edge after rst_n rose, credited
   * - 3 (with an APB reset)
     - be03
     - yes
     - edge 1 / edge 1
     - accepted at edge 1, dropped, accepted again, credited
   * - 4
     - be04
     - no
     - edge 2 / edge 2
     - accepted at edge 2, dropped, accepted again, credited
   * - 5
     - be05
     - yes
     - edge 5 / edge 8
     - held, accepted at the fourth edge after rst_n rose, credited

.. list-table:: All 86 rounds of test=reset,seed=7 (6 in traffic, 60 in each cycle of an APB transfer, 20 with an APB reset as well)
   :header-rows: 1

   * - Presented at
     - Dropped, then credited, 1.111 / 1.000 ns
     - Held and credited, 1.111 / 1.000 ns
   * - edge 1
     - 20 / 20
     - 9 / 9
   * - edge 2
     - 20 / 19
     - 9 / 10
   * - edges 3 to 8
     - 0 / 0
     - 28 / 28

Every round got exactly one credit. The rounds that presented at the first
two edges and were held (18 at 1.111 ns, 19 at 1.000 ns) came during
configuration writes whose drain had already closed the ports. Every reset
had eight low edges.

The planted fault
-----------------

``tests/faults/reset_tri_ready_ungated.patch`` takes the synchronized reset
out of tri_ready, so the port still accepts at the third edge. It is a
[[fault]] of ``signoff/tsu.toml`` (release 1.0's RTL) and of
``signoff/tsu_eco.toml`` and ``signoff/tsu_1ghz.toml`` (the patched copy),
each requiring the reset run to fail.

.. list-table:: The reset run with the fault planted (tb/run.sh reset, and the faults check of R30)
   :header-rows: 1

   * - Rounds
     - Release 1.0's RTL, 1.111 ns
     - Patched copy, 1.000 ns
   * - Release 1.1's rounds
     - passes, fault missed
     - fails on the old credit race, at 19,749 ns
   * - Release 1.2's rounds
     - fails: tri_ready 1 at clk edge 3 of a core reset (5,275.9 ns)
     - fails: tri_ready 1 at clk edge 3 of a core reset (5,254.5 ns)

A probe, not a listed fault, that leaves the input queue out of the core
reset fails the run at both periods, at 1.000 ns on the new checks of a
dropped transfer among others:

.. code-block:: text

   BENCH FAIL 34949.000 ns reset: after core reset in traffic: 2 credits of be04, expected one
   BENCH FAIL 47937.000 ns reset: after core reset 1 cycles into a transfer: 2 credits of c001, expected one
   BENCH FAIL 14173.261 ns reset: after core reset: counter 140 reads 00000002 pslverr 0, expected 00000001

R29: the first version on the working build
-------------------------------------------

R29 ran ``signoff run --only bench,gatesim,coverage,mutants,faults`` with
the first version of the rounds, before the review and never committed, on
the working build of all three configurations. Everything passed, and the grade's coverage and mutant runs
started for the first time: 98.65% of lines and 98.36% of branches on every
level, 27 of 30 mutants over all modules and 20 of 20 in control logic, the
same three survivors as release 1.1's (R27). The review's fixes came after
it, so R30 is the run of record.

R30 and R31: from a clean checkout
----------------------------------

R30 was ``make signoff`` from a clean checkout of commit 91dfc90 (56.3
minutes, 8 threads):

.. code-block:: text

   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS tsu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels

The synthesized netlists, final DEF and GDS, LEF abstracts and timing
models of all three releases are byte for byte those of R27, and the
grade's views equal the committed ``views/1.2/``. The project's own checks
passed on the three layouts. The bench, the gate-level simulations (24
runs on each level, from three random starts and from all ones), coverage
(98.65% of lines, 98.36% of branches), the mutants (27 of 30 over all
modules, 20 of 20 in control logic) and the faults (15, 5 and 1) passed on
each level. No recorded figure moved: the record check passed 22 of 22 on
each configuration against ``runs/signoff.csv``, so nothing was recorded
again.

R31 ran ``signoff run signoff/tsu_1ghz.toml --release`` on R30's build
(16.5 minutes). The release bars take no pending row, and
every check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tsu_1ghz: 32 passed; not applicable: antenna, levels

R32: the grade's two readings
-----------------------------

``make grade-clock-reading`` on R30's build read the clock tree at the port
registers and the leakage at SS and FF of the grade and of release 1.1. The
figures and the cause of the skew are in the grade's record
(``r19_1ghz.rst``, section R32).

Not run
-------

The reset rounds were swept over seeds 1 to 12 with five stall and gap
settings at both periods (120 runs of ``test=reset``, all pass) on release
1.0's RTL only, and only ``test=reset,seed=7`` of ``tb/runs.json`` runs in
sign-off. No gate-level run and no mutant run used another seed. The timing
cost of gating ret_valid and ps_valid with the synchronized reset was not
studied.
