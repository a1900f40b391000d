Run 050: both resets applied a cycle after the edge copies, and the standard part laid out again
==============================================================================================

Each reset pin enters two synchronizers whose first stages sample it on
their own (``u_core_sync`` and ``u_core_edge_sync``, and the same for
``rst_axi_n``). A pin change that they take a cycle apart left the AXI ready
outputs high for one AXI edge after the register bridge and the top
registers had entered reset, so a request could be accepted there. The mend
(commit 36a81be) takes both resets from one more flop after each two-flop
copy, so the logic enters reset in cycle *a+3*, a cycle after the edge copy
forces the ready outputs low, and on a release the ready outputs follow the
new copies. Only the tops' netlists change (two flops). The flow changes of
commit 660ecfb rebuild both partitions from their clock tree stage and both
tops from synthesis. Every level was judged with ``signoff run --record`` and
the project's checks, each top after its partition's run had finished.

The reset skew bench
--------------------

``tests/reset_skew_tb.sv`` (``make reset-skew`` and ``make reset-skew-128``)
forces the first stage of one synchronizer of a pin to keep its old value
over the edge at which the other takes a change, in both orders. Around core
resets at 24 offsets after a handshake the host presents a write of 0x12 to
0x88D8 and a read of 0x0008 at every AXI edge; around AXI resets, at both
divider phases, it holds its valids low. On the RTL before the mend, with the
new bench, both products fail with the same three failures::

    reset_skew: FAIL core reset, edge copy late, 6 cycles after a handshake: awready wready arready 110, handshake 1, at the AXI edge of cycle 2856 with the bridge or the top registers in reset
    reset_skew: FAIL core reset, edge copy late, 20 cycles after a handshake: awready wready arready 001, handshake 1, at the AXI edge of cycle 4186 with the bridge or the top registers in reset
    reset_skew: FAIL AXI reset, edge copy late, axi_phase 1: awready wready arready 001, handshake 0, at the AXI edge of cycle 4812 with the slave's AXI flops or the bridge's AXI side in reset

On the mended RTL both pass (4,826 cycles, 250 handshakes, 842 AXI edges in
reset with every ready output low). The model, the vector generator and the
top bench follow the one-cycle shift; ``signoff run --only
lock,design,bench,coverage,mutants`` passes at all four levels (standard top
99.55% of lines, 28 of 30 and 20 of 20 mutants; derivative top 99.37%, 26 of
30 and 16 of 20; standard partition 100%, 30 of 30 and 19 of 20). The
surviving mutants are those of run 049.

Flow changes and what was tried
-------------------------------

- Partition tree. Six per-path status rows, 13 flops over boxes of 49 to
  59 um on one ICGx5, held the latest registers of run 049 (192.2 ps after
  the pin). Copying every small gate wider than 25 um (80 gates) was tried
  first: at the tree stage it put every trunk tap 4 to 5 ps later and the
  latest register at 210.9 ps against 204.6 ps (placement estimates from the
  clock port), so that build was stopped. Stronger gates (ICGx5p33DC,
  ICGx6p67DC, ICGx8DC) on the wide rows put the latest register at 212.3 ps
  in the same estimate, through their larger clock input. The flow now copies
  only a small gate of more than 12 flops whose box measures more than 45 um
  across and up (10 gates in the standard partition, 35 in the derivative's),
  which gave 200.2 ps in the estimate.
- Top, divider branch. A repeater half way up the strip on the 127 um branch
  put the AXI registers 16 ps later at the tree stage (73.7 ps after the core
  registers' mean, against 57.6 ps without it). A BUFx12f leaf buffer 25 um
  short of the divider keeps them at 57.9 ps and takes the branch to 102 um.
- Top, tap depths. Registers that stand fewer buffers below their tap than
  most of that tap's registers get a copy of their driver for each missing
  level. On run 049's routed top this would have deepened 44 registers (the
  two early spine registers of slice 5 among them); on this run's placement
  it deepened one.
- Top, ``rx_valid`` port buffers are BUFx4f.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - standard, run 049
     - standard, this run
   * - partition ``signoff``
     - PASS, 28 passed
     - PASS, 28 passed; setup +9.0 ps, hold +8.2 ps, IR 0.292%, 57.7 mW
   * - partition tree from its pin (190 ps)
     - 145.6 to 192.2 ps FAIL
     - 146.0 to 185.2 ps, skew 39.2 ps
   * - top ``signoff``
     - OPEN on the equiv tool row, 28 passed
     - OPEN on the equiv tool row, 28 passed; setup +8.3 ps, hold +3.3 ps,
       IR 1.128%, 468.2 mW
   * - flat setup / hold
     - +11.2 / +5.0 ps
     - +8.3 / +3.3 ps
   * - core insertion from the pin, flat
     - 489.8 to 565.8 ps
     - 514.0 to 560.4 ps
   * - AXI registers, flat
     - 596.0 to 598.7 ps
     - 598.8 to 602.3 ps
   * - block-wide skew, flat (100 ps)
     - 108.9 ps FAIL
     - 88.3 ps
   * - clock slew, flat (60 ps)
     - 64.6 ps FAIL
     - 58.8 ps, at a buffer
   * - model against flat timing
     - FAIL: five ``rx_valid`` slacks 5.0 to 5.2 ps apart (5 ps)
     - ``rx`` within 3.1 ps; FAIL on the control group's worst setup slack,
       22.4 ps apart (20 ps)
   * - scan shift
     - 64,853 flops in 64,851 cycles
     - 64,855 flops in 64,853 cycles

The derivative partition's ``signoff`` ends OPEN on its data slew alone: 8
pins over 120 ps at the slow corner, worst 140.1 ps (11 pins and 177.3 ps in
run 049). Its status rows' clock slew, open since run 048, passes now (the
first whole run failed its clocks item only on that pending row, which was
removed before the second). Setup +6.3 ps, hold +6.7 ps, IR 0.299%,
61.5 mW.

What failed or was not run
--------------------------

- The standard top's view comparison fails on the control group: flat timing
  gives ``u_group5/rpt_in_path[6]`` 206.0 ps of setup slack and the
  partition's Liberty 229.0 ps, and the group's worst slacks are 206.0 and
  228.4 ps, 22.4 ps apart against 20 ps. That pin sees 72.3 ps of slew behind
  an INVx3, where the model assumes an ideal edge (run 049's worst pair was
  16.1 ps apart). A faster driver for partition pins with slow edges, in the
  tops' ECO stage, was not tried in this run.
- The derivative top's ``signoff`` and its project checks were started after
  its partition's second whole run and had not finished when this record was
  written; the derivative top's figures in the pending list are those of
  runs 048 and 049. The derivative partition's project checks of this run
  miss its tree (176.2 to 223.9 ps after its pin, against 190 ps) and clock
  slew (42 pins over 60 ps, worst 67.7 ps at the trunk root ``clktrunk_1``;
  99 pins in run 049); layout, latency, spare cells and scan shift pass.
- ``make signoff`` and ``make signoff-standard`` were not run as single
  commands; their steps ran one by one in the same build folder.
- CI on a clean clone was not run in this pass.
