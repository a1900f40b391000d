Run 029: the top balanced on the partition's derated insertion
==============================================================

This run repeated run 028's top from its clock tree, on run 027's partition,
with three changes to the top's clock (commit f1dded6):

- The partition's views now include an insertion file for each corner, the
  derated late arrival at every register and SRAM clock pin from the clock
  port. The top's tap chains aim at the mean partition pin plus that file's
  mean. Up to run 028 they aimed at the midpoint of the Liberty view's
  ``min_clock_tree_path`` and ``max_clock_tree_path``, which
  ``write_timing_model`` writes without the grade's derates (132.4 to
  174.9 ps at the slow corner, where flat timing gives the flops 157 to
  194 ps after the pin), so the top's registers came about 20 ps before the
  partitions' flops.
- A long tap net is split by copies of its driver, fed from the net above,
  so that a split run keeps its depth. A driver that stands apart from all its
  runs moves to the nearest run. Runs 027 and 028 put a BUFx12f in series
  before each far run, which made its registers a stage late.
- The divider's branch leaves the west run beside its last repeater, through
  one BUFx16f over 126 um to the divider's BUFx6f, and the divider flop is an
  SLVT SDFHx4 in place of scan's LVT SDFHx1 (about 26 ps faster from clock to
  output at the slow corner into its load). The scan simulation has a model
  for it.

The partition's views were written again for the insertion files. Its Liberty
views came out byte for byte as before. Threads were 4 up to the clock tree, 8
for routing and 6 for ``signoff``. All figures are late arrivals at the slow
corner with the grade unless a corner is named.

Clock tree stage
----------------

The first tree of this run moved no driver, so one net of partition 3's tap
kept 13 registers 56 um from its driver (66.9 ps of slew on the flow's
estimate, 18 pins over 60 ps). With the driver moved to its run::

    clock: the divider branch leaves clk_trunk_west_1 at 80.6 um and runs 126.1 um
    post_cts: 45 runs of tap registers split off their tree nets, 32 by a copy of the driver;
        4 drivers moved to their nearest run
    post_cts: partition clock pins at 413.0 ps, register target 588.8 ps
    clock_balance: clk_branch_divider needs no delay buffers, 50.6 ps

.. list-table::
   :header-rows: 1

   * - clock tree stage, ``make clock-report-oam_egress CLOCK_STAGE=cts``
     - run 028
     - run 029
   * - top core registers
     - 551.3 to 621.9 ps, mean 574.8 ps
     - 569.9 to 607.8 ps, mean 589.1 ps
   * - AXI registers less core registers, means
     - 107.9 ps
     - 48.8 ps
   * - block-wide window, partition flops placed by their view
     - 543.5 to 684.0 ps, 140.5 ps
     - 566.3 to 639.2 ps, 72.9 ps
   * - clock net input pins over 60 ps
     - 0 (59.5 ps worst)
     - 0 (59.5 ps worst)

The clock-tree stage reads the trunk 35 to 40 ps later than the routed
layout, so these windows lie later than the routed ones below.

Routing and ECO
---------------

Global routing had no overflow. Its hold session at the slow corner read
setup at -1.3 ps (run 028: -9.1 ps). Detailed routing ended with no
violations and setup at +24.7 ps, so the ECO stage found nothing to swap::

    eco: slow/func before, setup WNS 24.66 ps, hold WNS 30.49 ps
    eco: fast/func before, setup WNS 188.56 ps, hold WNS 5.78 ps

Final clock report
------------------

``make clock-report-oam_egress`` on the final database, with the partition
flops placed by the partition's insertion view:

.. list-table::
   :header-rows: 1

   * - final database, slow corner
     - run 028
     - run 029
   * - partition clock pins
     - 369.8 to 376.3 ps
     - 373.3 to 381.8 ps
   * - top core registers
     - 507.4 to 578.4 ps, mean 531.9 ps
     - 529.7 to 570.7 ps, mean 550.6 ps
   * - AXI registers
     - 639.4 to 643.0 ps
     - 596.6 to 600.3 ps
   * - divider flop, and the AXI registers after it
     - 457.1 ps, 184.1 ps
     - 450.8 ps, 147.6 ps
   * - worst clock slew
     - 58.4 ps
     - 59.1 ps

The latest partition pin is 1.8 ps over the trunk's 380 ps budget. Every
trunk stage came 0.2 to 4.5 ps later than in run 028, the first segment of
the pin run most: its net has 17.4 fF against 16.2 fF, and the divider's new
branch runs beside it on M6 for about 75 um. The branch net is not under the
trunk's spacing rule. That cause is read from the extracted loads and the
layout, and no run has tested it.

Flat checks
-----------

``make -k checks-oam_egress scan-oam_egress`` (excerpt in
``reports/oam_egress_checks_run029.txt``):

.. list-table::
   :header-rows: 1

   * - check, slow corner
     - run 028
     - run 029
   * - partition flops
     - 526.7 to 569.8 ps
     - 530.2 to 575.3 ps
   * - top core registers
     - 507.4 to 578.4 ps
     - 529.7 to 570.7 ps
   * - AXI registers
     - up to 643.0 ps
     - 596.6 to 600.3 ps
   * - block-wide skew
     - 135.6 ps
     - 70.6 ps
   * - clock slew over 60 ps
     - none
     - none (59.2 ps worst, at a buffer)
   * - flat setup
     - -12.2 ps on ``rpt_out_ready``
     - +7.0 ps, inside partition 1
   * - flat hold, fast corner
     - +6.7 ps
     - +5.8 ps
   * - trunk on M6 and M7
     - 94.2%
     - 93.4%
   * - SLVT share at the top
     - 6.2% with the copies
     - 7.7% at the top, 6.2% with the copies

``clock_insertion``, ``flat_timing``, ``clock_slew``, ``latency``, the layout
figures, ``check-lef`` and the scan shift through all eight chains pass.
Block-wide skew meets 100 ps with the AXI registers counted. The report port
input that missed in run 028 now has +123.8 ps at the typical corner and is
not among the slow corner's worst paths, because the top's registers, the
port reference of sign-off, now sit where the block's mean is.

Every core register lands by 575.3 ps, 24.7 ps inside 600 ps, short of the
plan's 30 ps margin (run 028: 21.6 ps). The latest now sits in partition 1,
whose pin is the trunk's latest (381.8 ps) and whose flops land up to
193.5 ps after it.

The view model check fails as in run 028, on ``rx`` hold only::

    slow     rx_stream    4288         1.07         8.63      25.3/24.6      52.1/51.2      1083       647
    typical  rx_stream    4288            -         5.43              -      28.0/27.5        35        26
    compare_views: FAIL (10 listed differences beyond the tolerance or missing values)

Sign-off
--------

``signoff`` with ``--record`` (``reports/oam_egress_signoff_run029.txt``)
took 57 minutes at 6 threads beside two other builds, DRC the longest::

    PASS  drc          3 of 3 items passed, 3132 s
    figures: ... cell_area_um2=2509.9 ... power_mw=463.65 period_ns=1 setup_slack_ns=0.02466 hold_slack_ns=0.005781 ...
    SIGNOFF PASS oam_egress: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's cell area fell from 2,719 to 2,510 um2 against run 028, most of it
in hold buffers. With run 027's partition, which says SIGNOFF PASS under the
same GDS and RTL, the levels check passes, so ``signoff`` signs off both
levels on this layout.

Pictures
--------

``oam_egress_layout.png`` is this run's top (1 um a pixel, the partitions as
abstracts, supply nets hidden), drawn by ``scripts/layout_picture.tcl``.

Edge loads in flat timing
-------------------------

The view check's ``rx`` hold difference was read path by path on
``u_group0/rx_data[376]`` at the slow corner. The model side drives the
partition pin with its port buffer into 2.42 fF (31.1 ps), flat timing into
0.36 fF (25.0 ps), and the 6 ps difference in data arrival is the difference
in hold slack (68.8 against 63.3 ps). The top's SPEF holds 0.27 fF of wire on
that net and the partition's SPEF 1.64 fF, and ``report_net`` in the flat
session shows no wire capacitance on it at all: a net at the edge has its
driver in one file and its loads in the other, and the timer annotates
neither part. The model's pin capacitance (2.15 fF) holds the partition's part,
so the model was the more complete of the two.

``scripts/signoff/boundary_caps.py`` now sums both parts of each of the 9,568
nets at the edge of the eight copies (19.0 pF of wire in all), and both flat
sessions (``flat_session.tcl`` and the view check's flat role) add the sum to
the net as a lumped load, without the wire's resistance. It fails on a SPEF
with no net and on a top whose nets reach no copy. Run again on this run's
databases (``reports/oam_egress_checks_run029_edge_loads.txt``):

.. list-table::
   :header-rows: 1

   * - slow corner unless named
     - edge nets bare
     - edge nets loaded
   * - view check, ``rx`` hold, model minus flat
     - up to 8.63 ps (FAIL)
     - -4.96 ps (PASS at every corner)
   * - flat ``rx`` stream setup / hold
     - 20.1 / 53.9 ps
     - 16.1 / 56.4 ps
   * - flat ``tx`` stream setup / hold
     - 339.7 / 94.9 ps
     - 328.6 / 101.3 ps
   * - flat setup / hold at the fast corner
     - +7.0 / +5.8 ps
     - +7.0 / +5.8 ps
   * - latest core register
     - 575.3 ps
     - 575.7 ps

Flat timing, clock insertion and skew (70.6 ps) and clock slew still pass.

Open
----

- The plan's 30 ps insertion margin (24.7 ps), with the trunk 1.8 ps over its
  380 ps share and the partition's flops up to 193.5 ps after their pin.
- The partition's own tree budget and trunk share, unchanged from run 027.
- The view model check's ``rx`` hold tolerance, until the edge loads above.
