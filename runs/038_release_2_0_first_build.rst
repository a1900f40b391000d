Run 038: release 2.0's first build, with spare cells at both levels
=====================================================================

Release 2.0 takes release 1.2's function into the RTL and benches of both
levels, puts spare cell groups into both layouts and changes both clock trees
(the plan's *Spare cells* and *Clocking*). This run built both levels stage by
stage from a fresh clone of commit bb6b860, with the partition's synthesis
copied from an earlier build of the same inputs, at the flow's thread counts
(4 up to the clock tree, 8 for routing, 8 for ``signoff``). The partition's
project checks ran with the latency check of commit 458a336, which passes
over the spare tie cells' open outputs; no stage reads that script.

Partition
---------

The floorplan makes 64 groups, FIRM, with their supplies connected before the
gates and ties become ``dont_touch``::

    spares: 832 spare gates and ties are dont_touch
    spares: 64 groups, 896 cells, 101.7 um2
    clock: root clktrunk_0 33.6 um from the pin, 0.0 um from its taps' centre, slews 54.3 ps at the pin net and 54.3 ps at its own
    clock: root clktrunk_1 79.6 um from the pin, 8.8 um from its taps' centre, slews 47.5 ps at the pin net and 49.0 ps at its own

Every spare survived placement, repair, the tree, routing and the ECO stage
(``make check-spares-final-oam_group``: 64 free groups of the plan's mix, every
site within 14.26 um of a group, every spare flop five cells below ``clk``, in
a chain). Detailed routing ended with no violation after 29.7 minutes, and the
ECO stage needed no flavour swap.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 037)
     - this run
   * - ``signoff`` on ``oam_group.toml``
     - PASS (``oam_group_eco``, 30 checks)
     - PASS, 28 checks (lock not compared in the clone's folder)
   * - setup / hold
     - +6.1 / +8.4 ps
     - +7.4 / +4.9 ps
   * - cells placed, of which spare
     - 50,371 (none)
     - 50,785 (896, 1.8%)
   * - start utilization (layout check)
     - 52.3% (release 1.1's floorplan)
     - 52.9% with the spares, 52.1% without
   * - final utilization, SLVT share
     - 62.7%, 6.4%
     - 63.2%, 6.4%
   * - power, typical corner, bench workload
     - 57.06 mW (SRAMs 34.06, clock 5.07, registers 10.58, logic 7.36)
     - 57.34 mW (SRAMs 34.06, clock 5.17, registers 10.64, logic 7.47;
       leakage 0.62)
   * - IR drop
     - 0.272%
     - 0.252%
   * - trunk on M5 and M6
     - 91.7%
     - 92.9%
   * - tree from the pin, slow corner (project check)
     - 151.3 to 187.6 ps, skew 36.3 ps
     - 153.3 to 190.7 ps, skew 37.4 ps: FAIL against 190 ps
   * - clock slew (project check)
     - 56.1 ps
     - 61.7 ps: FAIL at three pins
   * - scan chains
     - 8 chains
     - 8 chains, 7,762 flops (the 64 spare flops among them)

Two of the partition's project checks fail::

    clock_slew: FAIL (3 pins over 60 ps at func slow; 3 pins over 60 ps at shift slow)
         61.7 ps  func  slow    clkleaf_u_insert_g_stage7_gate_0__u_gate_u_cell_3/A (BUFx6f_ASAP7_75t_SL)
    clock_insertion: FAIL (func slow insertion 190.7 ps at u_status.g_path[27].last_errored_q$_SDFFE_PN0P_/CLK, over 190 ps)

The slew misses are three of the 17 leaf buffers on the one output net of
``u_insert.g_stage7_gate[0]``, all of which read 55.8 to 61.7 ps. In release 1.2
that gate drove 10 leaves, whose flops spanned 39.2 by 10.0 um, and its leaves
read about 35 ps. The spare groups of the grid's two lowest rows stand among
the stage-7 flops near the south edge, and placement spread that gate's 139
flops over 39.3 by 29.4 um, so the clock script's 20 um groups made 17 leaves.
The insertion miss follows from the new root rule, which puts the northern
root 79.6 um from the pin for the lowest slews (74 um in release 1.2), so the
pin buffer's longer wire comes before every register under it.

Commit aeff6c4 copies a large gate whose flops need more than 12 leaves, each
copy driving half of them on the gate's own clock, enable and test enable
nets, and places each root where the latest clock at its taps is earliest
while both nets' estimated slews stay within 55 ps. On this run's placed
partition the tree then copies four gates and brings the taps of both roots to
96.8 ps at the clock tree stage (estimate); run 039 routes it.

Top
---

The top was built on this partition's views. Its placement hook makes 12
groups, one at the centre of each unit's named cells (every group within
0.72 um of it), and the AXI slave's flop takes the AXI clock. The tree stage
halved three nets below the west tap (``clknet_2_0__leaf`` 20 buffers over
8.0 by 33.5 um, 47.9 to 25.4 ps estimated; ``clknet_2_1__leaf`` and
``clknet_2_2__leaf``), and the balancer, now free to trade an HB4xp67 for
BUFx2 cells, left every tap within -7.3 to +6.1 ps of its target::

    clock_balance: clk_tap_u_group3 with 0 HB4xp67_ASAP7_75t_SL and 3 BUFx2_ASAP7_75t_SL is 4.6 ps from the target
    clock_balance: clk_tap_u_group5 with 0 HB4xp67_ASAP7_75t_SL and 2 BUFx2_ASAP7_75t_SL is -3.9 ps from the target
    clock_balance: clk_tap_west with 0 HB4xp67_ASAP7_75t_SL and 0 BUFx2_ASAP7_75t_SL is 5.5 ps from the target

Detailed routing ended with no violation after 31.9 minutes, and the ECO
stage made 24 setup swaps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 037)
     - this run
   * - ``signoff`` on ``oam_egress.toml``
     - PASS (``oam_egress_eco``, 31 checks)
     - FAIL: 28 passed; equiv (one spare flop undecided, below) and
       record (the figures of release 1.1 that ``runs/signoff.csv`` holds)
   * - top setup / hold
     - +15.3 / +7.6 ps
     - +4.7 / +8.1 ps
   * - top IR drop
     - 1.116%
     - 1.121%
   * - top cells, of which spare
     - 21,116 (none)
     - 21,746 (168, 0.8%)
   * - flat setup / hold
     - +6.1 / +7.6 ps
     - +4.7 / +4.9 ps (``rpt_out_ready`` at the slow corner; ``u_group6``
       stage 2 to 3 at the fast corner)
   * - latest core register, flat (against 570 ps)
     - 572.2 ps, FAIL
     - 563.5 ps, PASS (a partition flop; the top's own by 552.2 ps)
   * - trunk at the partition pins
     - 371.7 to 381.4 ps
     - 372.4 to 376.4 ps
   * - AXI registers, block-wide skew
     - up to 597.1 ps, 77.9 ps
     - up to 596.4 ps, 82.8 ps
   * - clock slew, flat
     - 57.8 ps
     - 61.7 ps at the same three leaves in each copy, FAIL; no top pin over
   * - top trunk on M6 and M7, SLVT share
     - 93.6%, 6.5% with every copy
     - 94.8%, 6.5% with every copy

The block's insertion margin closes: every core register lands by 563.5 ps
in flat timing, 36.5 ps inside 600 ps. The flat clock slew fails only on the
partition's three leaf pins, eight copies each. The views, LEF, latency,
layout, spare, scan shift (both levels) and four-state reset checks pass.

``signoff``'s equiv check leaves one register undecided::

    ERROR equiv        5 of 6 items passed, 43 s
            error registers: 1 of 2239 registers' next states are undecided: spare_8_sdfhx1

``spare_8_sdfhx1`` is the AXI slave's spare flop, on the divided clock. Its D
is on the group's low tie net, its SE on the buffered ``scan_en`` and its QN
on the next flop's SI, so with ``scan_en`` at 0, the only mode that equiv
compares, no compared output depends on it. The 11 other top spare flops and
the partition's 64, all on the core clock, are decided. The row
``oam_egress:equiv:registers`` in ``signoff/pending`` says so with 'tool:',
and ``make check-spares-final-oam_egress`` (which fails on a spare flop whose
D, SE, SI or QN is off its place) stands in for it. The record check fails
because ``runs/signoff.csv`` still holds release 1.1's top figures; release
2.0's are recorded with ``signoff --record`` at its release build.

Not run on this build: ``signoff --release`` and ``--record`` at either
level.
