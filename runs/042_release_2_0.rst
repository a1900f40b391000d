Run 042: release 2.0, make signoff from a clean checkout
=========================================================

This run is the ``make signoff`` of release 2.0: in a fresh clone of commit
e722f12 with an empty build folder, started at 23:25, it built both levels
from the committed flow, signed them off with ``signoff`` 1.6d, and ran the
project's checks, spare checks, scan shift simulations and four-state reset
check. It ran at the flow's own thread counts (4 up to the clock tree, 8 for
routing and the final stage, 8 for ``signoff``).

The record (``signoff --record``) was taken beside it, in the build folder of
run 039 brought to the same commit: its partition stages were up to date for
the same inputs, the top was built there on that partition, and both levels
were signed off with ``--record``. The final partition and top databases of
that folder and of this run are the same byte for byte. The new figures were
committed (9ff2c14 for the partition, 47fcc4a for the top, which also drops
the record's pending row), and the clone was moved forward to them during the
run: to 9ff2c14 while the partition's views were written, before its
``signoff``, and to 47fcc4a while the top's detailed route ran, before the
top's ``signoff``. The commits between e722f12 and 47fcc4a change records,
documents, ``signoff/pending`` and the metal-only ECO trial (commit 19aaf14,
which no step of ``make signoff`` reads), and no stage input, so no stage
started again.

Result
------

The run ended at 03:26, 4 h 1 min after it started, with no failed step
(``reports/checks_run042.txt``)::

    SIGNOFF PASS oam_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == signoff step passed: signoff-oam_group (5469 s)
    == signoff step passed: checks-oam_group (241 s)
    == signoff step passed: check-spares-final-oam_group (7 s)
    == signoff step passed: scan-oam_group (91 s)
    SIGNOFF OPEN oam_egress (not signed off): 29 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults
    == signoff step passed: signoff-oam_egress (5634 s)
    == signoff step passed: checks-oam_egress (2549 s)
    == signoff step passed: check-spares-final-oam_egress (5 s)
    == signoff step passed: scan-oam_egress (443 s)
    == signoff step passed: reset-x (3 s)
    signoff: 9 passed, 0 failed

The partition is signed off. The top's ``signoff`` ends SIGNOFF OPEN: every
check passes but equiv, whose one failed item is the 'tool:' row of
``signoff/pending`` (below), so the step exits 0 and the runner counts it as
passed, but the top is not signed off. Every project check of both levels
passes, the block's insertion margin and both levels' clock slew among them.
The two partition clock rows that run 038 had put into ``signoff/pending``
have nothing left to describe and go.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff`` (in ``make signoff``)
     - ``signoff --release``
     - ``signoff --record`` (run 039's folder)
   * - ``oam_group``
     - SIGNOFF PASS, 29 checks (lock and record compared)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks; 14 figures written
   * - ``oam_egress``
     - SIGNOFF OPEN: 29 passed, equiv open (the 'tool:' row)
     - SIGNOFF FAIL: 29 passed, equiv (an open item fails the release bars)
     - 28 passed, equiv open; record failed only because the record's
       pending row had nothing left to fail under it; 15 figures written

``signoff``'s equiv leaves the AXI slave's spare flop ``spare_8_sdfhx1``
undecided at the top, as in run 038::

    ERROR equiv        5 of 6 items passed
            error registers: 1 of 2239 registers' next states are undecided: spare_8_sdfhx1

The same check on run 038's top, run again with ``signoff`` 1.6d at the start
of this session (``--only equiv``), gave the same. The flop is the only spare
flop on the divided clock; the 11 others of the top and the partition's 64
are decided. ``make check-spares-final-oam_egress`` stands in for it, and the
row stays in ``signoff/pending``. So the top is not signed off, and
``--release`` fails on that row alone.

Figures
-------

Release 1.2's figures are run 037's. Insertion, skew and slew are late
arrivals at the slow corner with the grade; setup is at the slow corner and
hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 037)
     - release 2.0 (this run)
   * - partition setup / hold
     - +6.1 / +8.4 ps
     - +11.3 / +8.1 ps
   * - top setup / hold
     - +15.3 / +7.6 ps
     - +3.7 (``rpt_out_ready`` to the report port) / +6.2 ps
   * - flat setup / hold
     - +6.1 / +7.6 ps
     - +3.7 / +6.2 ps (the top's own paths, as at the top alone)
   * - partition tree from its pin: earliest, latest, skew
     - 151.3, 187.6, 36.3 ps
     - 154.4, 188.3, 34.0 ps (budget 190 ps)
   * - block insertion, core registers, flat
     - 519.1 to 572.2 ps, FAIL against 570 ps
     - 514.8 to 563.5 ps, PASS (a partition flop of ``u_group0``; the top's own by 559.1 ps)
   * - AXI registers (through the divider), block-wide skew, flat
     - up to 597.1 ps, 77.9 ps
     - up to 600.4 ps, 85.6 ps (limit 100 ps)
   * - clock slew: partition, flat
     - 56.1 ps, 57.8 ps
     - 51.7 ps, 56.8 ps (a top clock buffer; partition pins 51.7 ps)
   * - trunk share: partition on M5 and M6, top on M6 and M7
     - 91.7%, 93.6%
     - 93.6%, 93.8%
   * - SLVT share: partition, top with every partition copy
     - 6.4%, 6.5%
     - 6.5%, 6.6% (7.9% of the top's own cells)
   * - partition utilization at the start (layout check), final
     - 52.3%, 62.7%
     - 52.9% with the spares and 52.1% without them, 63.2%
   * - partition cells placed, of which spare
     - 50,371, none
     - 50,813, 896 (1.8%, 101.7 um2)
   * - top cells placed, of which spare
     - 21,116, none
     - 21,066, 168 (0.8%)
   * - partition power, typical corner, bench workload
     - 57.06 mW: SRAMs 34.06, clock 5.07, registers 10.58, logic 7.36
     - 57.39 mW: SRAMs 34.06, clock 5.18, registers 10.65, logic 7.51;
       leakage 0.62
   * - top power (the eight partitions included)
     - 463.3 mW
     - 466.0 mW: partitions 459.14, clock 3.67, registers 2.76, logic 0.45;
       leakage 0.05
   * - IR drop: partition, top
     - 0.272%, 1.116%
     - 0.283%, 1.122% (limits 0.4% and 1.6%)
   * - spare groups: partition, top
     - none
     - 64 (every site within 14.26 um of a group), 12 beside their units
   * - scan: partition chains, top chain
     - 8 chains, 7,698 flops; top chain 0 7,982 flops
     - 8 chains, 7,762 flops (the 64 spare flops among them); 8 chains of
       8,039 to 8,048 flops through every copy (64,335), each with 280 of
       the top's, both shifted clean

The floorplan hook's own estimate of the partition's start utilization,
before placement, is 52.5% without the spares and 53.3% with them.

The partition's clock script copied four clock gates (``g_stage5_gate[1]`` and
``[2]``, ``g_stage6_gate[1]`` and ``g_stage7_gate[0]`` of ``u_insert``) and placed
its roots at 36.3 and 69.7 um from the pin, both roots' taps by 96.8 ps
(estimate)::

    clock: root clktrunk_0 36.3 um from the pin, 0.0 um from its taps' centre, taps by 96.8 ps, slews 54.1 ps at the pin net and 57.6 ps at its own
    clock: root clktrunk_1 69.7 um from the pin, 17.4 um from its taps' centre, taps by 96.8 ps, slews 41.6 ps at the pin net and 54.5 ps at its own

At the top, the tree stage halved two nets below the west tap, and the
balancer left every tap within -8.1 to +6.3 ps of its target. Detailed
routing ended with no violation at both levels.

Spare cells' effect on the clock and power
------------------------------------------

The spare flops are clock sinks, so they load the leaf nets that they sit on
and draw clock power; the other spare cells have constant inputs.

- Insertion and skew: a scratch run of the partition's slow ``func`` timing
  session (``scripts/signoff/flat_session.tcl``) on a copy of the final
  netlist with the 64 spare flops' clock pins left open moved no other
  register's late clock arrival by more than 0.06 ps, and left the
  partition's earliest and latest arrival and its 34.0 ps of skew as they
  are. The SPEF still held the wires to those pins, so the run takes off only
  the pins' load. The spare flops themselves land 0.6 to 22.5 ps after the
  partition's earliest register, inside its range. The same run of the flat
  slow ``func`` session with all 76 spare flops of the block open (the top's
  12 and 64 in each copy) moved no other register by more than 0.07 ps, and
  left the core registers at 514.8 to 563.5 ps and the AXI registers at 596.9
  to 600.4 ps. The top's spare flops land at 522.9 to 547.4 ps on the core
  clock and 598.0 ps on the AXI clock.
- Power, from ``signoff``'s instance table of the bench workload at the
  typical corner: the partition's 896 spare cells draw 0.081 mW, of which the
  64 flops' clock pins 0.080 mW (1.26 uW each), 0.14% of the partition's
  57.39 mW; the top's 168 draw 0.015 mW (its AXI spare flop, on the half-rate
  clock, 0.62 uW). The power of the leaf nets' extra load is in the clock
  tree's figure and is not separated.

Project checks
--------------

Every project check passed (``reports/checks_run042.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - run 042
   * - partition tree from the pin, skew, clock slew
     - 154.4 to 188.3 ps, 34.0 ps, 51.7 ps: PASS
   * - partition layout figures, latency
     - PASS; start 52.9%, final 63.2%, SLVT 6.5%, trunk 93.6% on M5 and M6
   * - partition spares (final database)
     - PASS: 64 free groups of 14 cells, every site within 14.26 um, every
       spare flop 5 cells below ``clk``, in a chain
   * - partition scan shift
     - PASS, eight chains of 970 and 971 flops
   * - flat setup / hold, both modes and every corner
     - +3.7 ps (``rpt_out_ready`` to the report port, slow) / +6.2 ps (spine
       slice 2 to 3, fast): PASS
   * - core registers, flat, slow corner
     - 514.8 to 563.5 ps against 570 ps: PASS; each copy's pin 373.4 to
       378.9 ps with a 10.3 to 10.8 ps edge, its registers 150.6 to 184.6 ps
       after it
   * - AXI registers, block-wide skew, flat clock slew
     - up to 600.4 ps, 85.6 ps, 56.8 ps: PASS
   * - view check, worst model less flat
     - ``rx`` setup +3.51 and hold -4.43 ps, control setup +16.05 ps: PASS
   * - top layout figures, latency, abstracts
     - PASS; trunk 93.8% on M6 and M7, SLVT 7.9% of the top's cells and 6.6%
       with every partition copy
   * - top spares (final database)
     - PASS: 12 groups, the AXI slave's flop on ``clk_axi``
   * - top scan shift, four-state reset
     - PASS (8 chains, 64,335 flops), PASS (219 cycles, no unknown control
       output)

CI
--

``.ci/run`` with an empty home passed on a fresh clone of commit 47fcc4a
(``ci: 6 passed, 0 failed``, 21 minutes with 6 threads beside this run's top),
and again on a fresh clone of commit 61dc23b, which holds this record (30
minutes with 12 threads).

Pictures
--------

``oam_group_layout.png``, ``oam_group_clock.png`` and ``oam_group_spares.png``
(0.25 um a pixel) and ``oam_egress_layout.png`` and ``oam_egress_clock.png``
(1 um a pixel) are drawn by ``scripts/layout_picture.tcl`` from the final
databases of the record's folder, which are byte for byte this run's.

Not run here
------------

``make views`` as a target of its own (the hand-off views are the ones that
``make signoff``'s stages wrote). The metal-only ECO trial ran on run 039's
folder (run 043), not on this one.
