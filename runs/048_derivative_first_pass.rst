Run 048: the derivative's first full pass
=========================================

This run took ``oam_group128`` and ``oam_egress128`` to GDS with the scripts
of commit 8d7370f and judged both with ``signoff run`` in every mode and the
project's checks. The partition was built by make in order (``make
routed-views-oam_group128``). To fit the session, the top was built ahead of
the routed partition, on views of the partition's clock tree database
(``VIEW_STAGE=cts``, run 047), in a folder of its own, and moved into
``build/oam_egress128`` once final; its ``signoff`` run, flat timing and every
check read the routed partition's views, netlist and parasitics. The top's
own repair and balancing therefore saw the partition's estimated clock and
timing, which is the cause of some of its misses below. ``make signoff``
builds the top on the routed views, and was not run in this session.

Partition
---------

Global routing had no overflow; detailed routing ended with 0 violations.
The ECO stage took setup from -15.05 ps to +7.20 ps at the slow corner with
539 flavour swaps (7.0% SLVT). ``signoff run signoff/oam_group128.toml``::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 11 pins over; worst _56187_/A 0.1773 ns (at most 0.12), _58403_/B 0.1773 ns (at most 0.12)
    FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 74.714 ps (at most 60), u_group.u_status.g_path[9].pending_q[4]$_SDFF_PN0_/CLK; 3 of 9843 pins over
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for oam_group128: run once with --record, and commit it
    SIGNOFF FAIL oam_group128 (not signed off): 26 passed; failed: clocks, electrical, record

Every other check passes: design, bench, coverage (99.7% lines, 99.6%
branches), mutants (29 of 30, 20 of 20 in control), gate simulation,
equivalence, RTL check, crossings, placement, macros, grid, routing, power
(61.3 mW), IR (0.338% against 0.4%), DRC, LVS, corners, parasitics, slack
(setup +7.2 ps, hold +7.9 ps), exceptions, constraints and the goal of one
word a cycle. The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew at every tree pin and corner (``make checks-oam_group128``)
     - FAIL: 90.0 ps at the slow corner, 99 pins over 60 ps, all of them
       flops below the small clock gates of the ``u_status`` rows
   * - insertion and skew from the pin
     - FAIL: 171.9 to 227.5 ps at the slow corner against the partition's
       190 ps (the plan's derivative share is 170 ps); skew 55.6 ps
       against 80 ps
   * - layout figures
     - PASS: starting utilization 53.5%, final 65.8%; SLVT 7.0%; trunk
       93.2% on M5 and M6; every port on its edge
   * - latency
     - PASS: 8 cycles
   * - scan shift through every chain (Icarus)
     - PASS: 8 chains, 9,843 flops
   * - spare cells (final database)
     - PASS: 100 groups, 1,400 cells, every site within 13.01 um of a group

Top
---

The top's die is the plan's, 1,154.358 by 152.55 um; global routing had no
overflow and detailed routing 0 violations. ``signoff run
signoff/oam_egress128.toml`` read the routed partition's views::

    ERROR equiv        5 of 6 items passed
        error registers: 1 of 2239 registers' next states are undecided: spare_8_sdfhx1
    FAIL  slack        23 of 30 items passed
        fail setup/func/SS: -0.013972 ns (at least 0), rx7_data[54] to u_egress.u_group7/rx_data[54]; 72 of 9130 endpoints miss, by 0.3879 ns in all
        fail hold/func/FF: -0.006077 ns (at least 0), u_egress.u_group3/rpt_out_path[3] to u_egress.u_reg_spine.g_slice[3].forward_report_q[8]$_DFF_P_/D; 11 of 9128 endpoints miss, by 0.02974 ns in all

The equiv row is the standard top's tool row (the AXI slave's spare flop).
The run ended::

    FAIL  drc          3 of 4 items passed, 4447 s
        fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (900.50, 125.11) in oam_egress128, (1042.20, 125.11) in oam_egress128; stock blocks have none
    FAIL  levels       0 of 1 items passed
        fail oam_group128: build/signoff/oam_group128/report.json says FAIL
    SIGNOFF FAIL oam_egress128 (not signed off): 25 passed; failed: equiv, drc, slack, levels, record

Both DRC markers stand at the same place inside a partition, (24.4, 110.0)
um in partitions 6 and 7; the partition's own drc ran on other sampled
windows of its die and did not meet it. IR (1.103% against 1.6%, 497.5 mW),
LVS, clocks, electrical, routing, gate simulation, bench, coverage (99.4%
lines, 97.6% branches), mutants (26 of 30, 16 of 20 in control), the RTL
check and the goal of one word a cycle pass.
The project's checks on the flat design:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing across the hierarchy
     - FAIL: setup -19.1 ps at the slow corner (``rx7_data[31]`` into
       partition 7, the farthest, TNS -989.4 ps), hold -6.3 ps at the fast
       corner (``rpt_out_path`` of partition 3 into its spine slice)
   * - insertion from the clock pin, flat
     - FAIL: core registers 599.5 to 670.0 ps at the slow corner, against
       600 ps and the plan's 570 ps; the partition pins lead their flops by
       the partition's own 172 to 228 ps; the divider 534.2 ps and the AXI
       registers up to 682.2 ps, against 715 ps
   * - block-wide skew, flat
     - PASS: 82.7 ps against 100 ps
   * - clock slew at every tree pin and corner
     - FAIL: 792 pins over 60 ps at the slow corner, the partition's 99 in
       each of its eight copies
   * - model against flat timing (views)
     - FAIL: five ``rx_data`` setup slacks of partition 0 differ by 5.3 to
       6.1 ps between the partition's Liberty and flat timing
   * - layout figures
     - PASS: SLVT 7.0% with every partition copy; trunk 93.9% on M6 and M7;
       every port on its edge
   * - latency
     - PASS
   * - LEF of both levels
     - PASS

Causes and next steps
---------------------

Insertion misses because both trees are the standard part's on a larger
design (run 047): the trunk has 13 repeaters to each partition pin, and the
partition tree reaches its latest flop 227.5 ps after the pin. Each copy's
earliest flop lands 599.5 to 607.6 ps from the clock pin and the partition's
own earliest is 171.9 ps from its pin, so the routed trunk reaches the
partition pins at about 428 to 436 ps (478.5 ps on placement estimates in run
047, 381.4 ps on the standard top). To meet the plan's 570 ps, the two trees
together must give up about 100 ps. The redesign
that the plan names (branch points at the ends of full repeater spans, fewer
partition tree stages) is the next work, and the flat ``rx`` setup miss on
partition 7 comes from the same late clock at the far partitions. The ``rx``
and ``rpt_out_path`` misses at the top also carry the top's balance against
the partition's estimated clock, which a make of the top on the routed views
removes. The partition's clock slew misses are the ``u_status`` rows' small
gates driving their flops directly over the row's spread; its data slews are
11 pins of one net, which the ECO stage does not repair (it swaps flavours
only).

The RTL has no change from this pass; the derivative's RTL is frozen at
commit 06d7c34 (the plan's *128-path derivative*).

Not run or not finished
-----------------------

``make signoff`` was not run on the derivative, so the top built on the
routed partition views by make has not been judged, and ``signoff --record``
was not run at either level (the record rows of a release). The top's scan
shift simulation passed (Verilator, 8 chains, 80,983 flops) and its final
spare check passed (168 spare cells, all free).
