R09 and R10: hold repair at its causes
======================================

Hold cells in R08
-----------------

The signed-off layout of run R08 held 72,561 placed cells, and 6,506 of them
were hold buffers, all LVT BUFx2 (4,349) and BUFx4 (2,157). The census below
follows each hold buffer forward to the register, SRAM pin or port that it
serves and back to the cell that drives the chain, with inverters and
buffers passed through (``make hold-table``). A buffer that serves several
ends counts once, for the first class in the table's order.

.. list-table:: Hold buffers of R08 by unit and class
   :header-rows: 1

   * - Unit
     - Scan input
     - SRAM data and address
     - Input port
     - Warp-lane delay line
     - FP unit pipeline
     - Register to register, no logic
     - Through logic
     - Total
   * - Plane-set buffer
     - 80
     - 1,741
     - 0
     - 0
     - 0
     - 366
     - 36
     - 2,223
   * - Warp lane
     - 356
     - 0
     - 0
     - 1,313
     - 121
     - 0
     - 24
     - 1,814
   * - Input queue
     - 27
     - 0
     - 516
     - 0
     - 0
     - 0
     - 1
     - 544
   * - Vertex buffer
     - 56
     - 423
     - 0
     - 0
     - 0
     - 6
     - 1
     - 486
   * - Warped-vertex store
     - 0
     - 403
     - 0
     - 0
     - 0
     - 0
     - 0
     - 403
   * - Plane setup
     - 238
     - 0
     - 0
     - 0
     - 8
     - 22
     - 0
     - 268
   * - Others
     - 460
     - 0
     - 99
     - 0
     - 0
     - 200
     - 9
     - 768
   * - Total
     - 1,217
     - 2,567
     - 615
     - 1,313
     - 129
     - 594
     - 71
     - 6,506

No hold buffer served a synchronizer or an output port. By stage, 5,498
came from the repair after the tree, 967 from the repair after global
routing and 41 from the ECO stage. The repair after global routing found one
end below the 2 ps margin and still added 967 buffers, because the repair
by default also pads ends that meet the margin narrowly.

Paths before repair
-------------------

The tree stage of R08 was run again up to its hold repair, and every end
below 12 ps of hold slack at FF was read (3,576 ends, 1,246 of them below
the 2 ps margin). The table gives the worst and a median end of each class,
with clock arrivals at the register or macro pin including the 5% derates,
the reconvergence credit, the library hold time and the data delay from the
launching clock pin.

.. list-table:: FF hold paths of R08 before repair (ps)
   :header-rows: 1

   * - Class
     - Ends below 12 ps
     - End
     - Launch clock
     - Capture clock
     - Credit
     - Hold time
     - Data delay
     - Slack
   * - SRAM input, worst
     - 608
     - WVS1 wdata_in[50]
     - 163.1
     - 191.7
     - 2.3
     - 50.0
     - 53.1
     - -33.1
   * - SRAM input, median
     -
     - PSB1 wd_in[122]
     - 162.8
     - 192.4
     - 11.1
     - 50.0
     - 58.7
     - -19.8
   * - Input port, worst
     - 320
     - input queue data_q[84] from vtx_pos[84]
     - 162.0 (reference)
     - 187.7
     - 0
     - 5.5
     - 12.3
     - -28.9
   * - Scan step, worst
     - 977
     - warp lane delay_depth stage 4 SI
     - 163.1
     - 194.8
     - 2.3
     - 5.5
     - 30.2
     - -14.6
   * - Delay line, worst
     - 1,258
     - warp lane delay_depth stage 4 D
     - 163.5
     - 195.0
     - 2.3
     - 5.4
     - 35.5
     - -9.1
   * - Delay line, median
     -
     - warp lane delay_position stage 5 D
     - 162.2
     - 187.3
     - 11.5
     - 5.9
     - 36.9
     - +7.5
   * - Register to register
     - 325
     - plane-set buffer hold_data_q[304]
     - 159.8
     - 190.3
     - 8.0
     - 5.9
     - 38.4
     - 0.0
   * - FP unit pipeline
     - 88
     - 1/w' keep register
     - 162.1
     - 191.3
     - 11.5
     - 4.7
     - 35.5
     - +3.2

Three causes stand out.

* The SRAMs ask 50 ps of hold at every input, and the registers that feed
  them give 53 to 59 ps of clock-to-output and logic. The tree balances each
  SRAM pin to the registers' latency through a leaf buffer of its own and a
  padding chain of small buffers, so the SRAM pin arrives with the registers
  and, with the late derate, about 29 ps after its launching register at
  FF. This class took 2,567 buffers.
* An input port's minimum delay of 0 counts from a reference register whose
  clock is taken early, and the capturing register's clock is taken late.
  With no common clock path, the two derates alone cost about 16 ps at FF,
  and the 10 ps uncertainty and 5.5 ps hold time follow. The input buffer
  gives 12 ps. Each bit needed four to five LVT buffers (615 in all).
* The warp lane's delay lines, the plane-set buffer's holding registers and
  the scan steps between leaves join registers behind different clock
  gates. The worst delay-line path has its two gates under different
  branches of the root: the clocks share only the root buffer, the credit
  takes back 2.3 ps, and 31.5 ps of skew and derate stand against 35.5 ps of
  clock-to-output and inverter. Most such ends met the margin narrowly and
  were padded by the repair; the delay lines took 1,313 buffers, of which
  only 94 ends missed the margin before repair.

One repair buffer adds little at FF. At 10 ps input slew and 1 fF load the
Liberty tables give:

.. list-table:: Delay per cell at FF (ps)
   :header-rows: 1

   * - Cell
     - Rise
     - Fall
     - Area (um²)
   * - BUFx2, LVT
     - 11.5
     - 12.1
     - 0.073
   * - BUFx4, LVT
     - 15.4
     - 15.8
     - 0.087
   * - HB1xp67, RVT
     - 16.0
     - 16.4
     - 0.058
   * - HB2xp67, RVT
     - 23.1
     - 25.4
     - 0.073
   * - HB3xp67, RVT
     - 30.9
     - 35.6
     - 0.087
   * - HB4xp67, RVT
     - 39.5
     - 46.9
     - 0.102

Fixes
-----

Every fix went into one run (R09, commit a393c82).

* The SRAM clock pins are clocked ahead of the registers
  (``flow/macro_clock.tcl``, after the tree is built). Each SRAM leaf buffer
  is fed from higher up its own branch, at the buffer output whose fast
  arrival lies nearest 40 ps ahead of its present input, and the padding
  chain goes. The SRAM pins then run 25 to 30 ps ahead at FF and 60 to 70 ps
  at SS. On the tree stage before repair, the worst SRAM input went from
  -33.1 to +1.9 ps of hold slack, the least setup slack at an SRAM input
  from 259 to 212 ps, and the warped-vertex store's read path, the tightest,
  from 68 to 113 ps.
* Hold repair uses the kit's hold cells HB1xp67 to HB4xp67 in RVT and nothing
  else (specification, Cell use). One HB4xp67 gives what took three to four
  LVT buffers.
* Hold repair pads no end that already meets its margin (the router's own
  option, in ``tools/pnr_hooks.tcl``). The margin stays at 2 ps.

The same tree stage, repaired four ways, shows what each fix is worth:

.. list-table:: Hold cells added by the repair after the tree
   :header-rows: 1

   * - SRAM clock
     - Cells
     - Padding
     - Hold cells
   * - as R08
     - LVT buffers
     - yes
     - 5,444
   * - ahead
     - LVT buffers
     - yes
     - 2,548
   * - ahead
     - LVT buffers
     - no
     - 1,209
   * - ahead
     - RVT hold cells
     - no
     - 542
   * - as R08
     - RVT hold cells
     - no
     - 1,162

A margin of 4 ps in place of 2 ps would have cost 881 cells there in place
of 542.

R09 reached 66,553 placed cells with 710 hold cells, and sign-off's timing
checks alone (``--only timing``) passed with +32.3 ps of setup and +1.05 ps
of hold slack. Reading R09's ECO stage showed a fault of the flow: the
extraction reaches the timer only through a SPEF file, so the ECO stage's
slew and hold repair and the route and ECO reports had timed on estimates.
Both stages now write the SPEF and read it back for each corner (R10, commit
f0a50a4). On R10 the ECO stage found 32 ends below the margin on the
extracted routing and added 30 hold cells.

Results
-------

R10 was signed off from the working checkout at commit f0a50a4, with the
build of ``make final``. Every check passed but record, which failed as it
must after a change of this size, on cell area (10,183 against the recorded
10,718 um²). The project's own checks all passed (scan shift through every
chain, the four-state simulations, the scoreboard loop at +258.1 ps, both
equivalence proofs, the floorplan check, the SLVT share and the open M7
bands of the LEF abstract).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       21 of 22 items passed
           fail cell_area_um2: 10183, recorded as 10718 (within 214)
   SIGNOFF FAIL tsu (not signed off): 28 passed; failed: record

.. list-table:: R08 against R10 (sign-off figures)
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - Placed cells
     - 72,561
     - 66,538
   * - Hold cells
     - 6,506
     - 695
   * - Setup slack, func, SS and FF (ps)
     - +34.0, +260.1
     - +32.3, +261.2
   * - Setup slack, shift, SS and FF (ps)
     - +963.9, +1,038.2
     - +967.3, +1,039.6
   * - Hold slack, func, SS and FF (ps)
     - +25.0, +6.6
     - +10.7, +1.5
   * - Hold slack, shift, SS and FF (ps)
     - +25.0, +6.6
     - +10.7, +1.5
   * - Cell area (um²)
     - 10,718
     - 10,183
   * - Utilization
     - 57.5%
     - 55.4%
   * - Wire length (um)
     - 417,405
     - 411,095
   * - Power on the workload, total and leakage (mW)
     - 45.76, 0.995
     - 45.49, 0.987
   * - Clock latency, skew, slew (ps)
     - 260.6, 18.8, 24.1
     - 257.9, 21.5, 23.7
   * - Port register skew (ps)
     - 11.8
     - 9.0
   * - Cells by flavour, LVT, RVT, SLVT
     - 72,340, 221, 0
     - 65,608, 930, 0

.. list-table:: Hold cells of R10 by unit and class
   :header-rows: 1

   * - Unit
     - Scan input
     - SRAM data and address
     - Input port
     - Warp-lane delay line
     - Register to register
     - Others
     - Total
   * - Warp lane
     - 122
     - 0
     - 0
     - 126
     - 0
     - 1
     - 249
   * - Input queue
     - 1
     - 0
     - 127
     - 0
     - 0
     - 0
     - 128
   * - Plane-set buffer
     - 32
     - 0
     - 0
     - 0
     - 72
     - 0
     - 104
   * - Others
     - 194
     - 4
     - 6
     - 0
     - 0
     - 10
     - 214
   * - Total
     - 349
     - 4
     - 133
     - 126
     - 72
     - 11
     - 695

Of the 695, 630 are RVT hold cells (339 HB1xp67, 141 HB2xp67, 63 HB3xp67,
87 HB4xp67) and 65 LVT buffers that the setup repairs add for the hold ends
they meet on their way (21 after the tree and 45 after global routing).
Hold at FF is now met by 1.5 ps, in place of the 6.6 ps that the padding
had left.

The ten worst setup paths at SS, read on R10's final database with the SPEF
of the views in the router's timer (which reads them 7 ps worse than
sign-off, +24.9 against +32.3 ps), are all first stages of FP operators and
limited by logic depth: 27 to 32 cells and 900 to 930 ps of cell delay
against under 12 ps of wire.

.. list-table:: Ten worst setup paths at SS (R10)
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Path
     - Limit
   * - 24.9, 25.7, 26.8, 28.4
     - plane setup
     - stage valid to multiplier 0's first stage (product bits 47 to 58)
     - operand select and partial-product adders, 31 to 32 cells
   * - 27.8
     - plane setup
     - stage valid to multiplier 1's first stage
     - the same, 30 cells
   * - 27.3
     - plane setup
     - stage valid to adder 1's first stage
     - operand select and alignment, 30 cells
   * - 26.0, 26.7
     - warp lane
     - offset y to the viewport adder's first stage
     - alignment and add, 28 to 29 cells
   * - 28.2
     - warp lane
     - offset x to the viewport adder's first stage
     - the same, 27 cells
   * - 26.8
     - warp lane
     - the reciprocal's last product to the z multiplier's first stage
     - partial-product adders, 27 cells

The scoreboard loop, which sets the clock in the specification, keeps
+258.1 ps at SS on the extracted layout.

The same layout, rebuilt from clean checkouts, gave SIGNOFF PASS with the
figures recorded (R11) and again with them compared (R12, the release); see
record R11 and R12.

What is open
------------

The delay lines and the plane-set buffer's holding registers still take 198
hold cells, and the scan steps between leaves 349. Both come from registers
behind clock gates that hang under different branches of the tree. The tree
builder's placement of the gates was not changed: keeping the gates of
neighbouring stages under one branch would let the reconvergence credit take
back most of the derate on those steps. Input ports keep one hold cell per
bit, because the port budgets' minimum of 0 against early and late derates
is fixed by the specification.
