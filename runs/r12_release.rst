R11 and R12: release 1.0
========================

R11 and R12 sign off the layout of R10 (record R09 and R10) from clean
checkouts. The three runs have one layout: ``final.def`` and ``final.gds``
are byte-equal.

R11
---

R11 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 97128f4 in 18.5 minutes (synthesis to GDS in 1.5, the sign-off
command in 16, the project's checks in under one). It gave SIGNOFF PASS with
28 checks passed, and the record check wrote its figures into
``runs/signoff.csv`` after R10's figures had been read (record R09 and R10).
Every project check passed.

R12
---

R12 ran ``make signoff`` from a clean checkout of the release commit
dbbcb4c in 23.4 minutes, beside a continuous-integration run on the same
machine. The release commit adds to R11's the fourteen planted faults, the
committed views with their [[rebuilt]] entries, and the recorded figures.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels

The project's checks passed: scan shift through all 16 chains and its bad
input, the four-state reset checks on the RTL and the netlist and their bad
inputs, the scoreboard loop at +258.1 ps, the RTL and routed-netlist
equivalence proofs, the floorplan and scan check, the SLVT share and the open
M7 bands of the LEF abstract. Every figure equals R11's but the simulation
time and the share of control mutants caught, which rose from 95% to 100%
with the bench cases of the release.

.. list-table:: Figures of R12
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS and FF (func)
     - +32.3 ps, +261.2 ps
   * - Hold slack, SS and FF (both modes)
     - +10.7 ps, +1.5 ps
   * - Placed cells, synthesized cells
     - 66,538, 60,171
   * - Cell area, utilization
     - 10,183 um², 55.4%
   * - Wire length
     - 411,095 um
   * - Power on the workload, leakage
     - 45.49 mW, 0.99 mW
   * - Static IR drop
     - 2.34% (16.4 mV)
   * - Clock latency, skew, slew
     - 258 ps, 21.5 ps, 23.7 ps
   * - Strip throughput x SETUP_CYCLES
     - 0.98

Release bars
------------

``signoff run signoff/tsu.toml --release -j 8`` ran once, on R12's build in
the same checkout, in 20.9 minutes. It ran every check with the release bars
and gave SIGNOFF PASS with 31 checks passed and the same three not
applicable; the report marks the run as a release and lists no check as not
run, so no bar stands open.

.. code-block:: text

   PASS  faults       14 of 14 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tsu: 31 passed; not applicable: frozen, antenna, levels

The row ``cells_planned`` stays in ``signoff/pending``. It is one of the
project's own keys, not a check of the sign-off command, so the release bars
do not judge it: the layout's 66,538 placed cells lie within the
specification's derived size of about 67,000 and above the 50,000 of the
original plan.

Not run for the release: a top placed or routed against the abstract, a GDS
merged into a top, and the kit's DRC deck over all the die's windows (each
sign-off run takes a sample of 56 of 280).
