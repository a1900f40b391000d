Run 028: the top with the tap nets split half way
=================================================

This run repeated run 027's top from its clock tree, on run 027's partition,
with the split of long tap nets reworked in two steps (commits 29b4b6e and
5c41660). A far run of registers now takes a BUFx12f half way between the
tree's driver and the run, and a net counts as long when its sinks and its
driver together span more than 40 um. The flow files are those of commit
5c41660. Threads were 4 up to the clock tree, 8 for routing and 8 for
``signoff``.

Clock tree stage
----------------

The first step (buffers half way) left 18 pins over 60 ps on the flow's
estimate, all on one net of partition 3's tap that drove 13 registers within
6 um from 56 um away (66.8 ps). Counting the driver in the span split that
net too::

    post_cts: 26 runs of tap registers split off their tree nets
    clock_report: 2692 clock net input pins, worst slew 59.5 ps, 0 over 60 ps

.. list-table::
   :header-rows: 1

   * - clock tree stage, slow corner
     - run 027
     - run 028
   * - clock net input pins over 60 ps
     - 22 (87.0 ps at a split buffer's input)
     - 0 (59.5 ps worst)
   * - partition clock pins
     - 411.0 to 414.2 ps
     - 411.0 to 414.2 ps

Routing and ECO
---------------

Detailed routing left setup at -5.9 ps at the slow corner. The ECO stage
swapped 13 cells to faster flavours::

    eco: slow/func before, setup WNS -5.92 ps, hold WNS 30.87 ps
    eco: slow/func after, setup WNS 5.59 ps, hold WNS 30.87 ps
    eco: fast/func after, setup WNS 176.90 ps, hold WNS 6.92 ps

Sign-off
--------

A first ``signoff`` run passed electrical and clocks, whose rows in the
pending list from run 026 then had nothing under them, and it was stopped
after 12 minutes so that the rows could be dropped. The second run, with
``--record`` (``reports/oam_egress_signoff_run028.txt``), took 34 minutes at
8 threads, DRC most of it::

    PASS  clocks       13 of 13 items passed, 710 s
    PASS  drc          3 of 3 items passed, 2028 s
    figures: ... cell_area_um2=2719 ... power_mw=463.62 period_ns=1 setup_slack_ns=0.00559 hold_slack_ns=0.006921 ...
    SIGNOFF PASS oam_egress: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With run 027's partition, which says SIGNOFF PASS under the same GDS and
RTL, the levels check passes, so ``signoff`` signs off both levels.

Flat checks
-----------

The project's flat checks (``reports/oam_egress_checks_run028.txt``) pass
the clock slew at every corner and mode for the first time, with the
partitions' trees included (59.2 ps worst, at a buffer, at the slow
corner):

.. list-table::
   :header-rows: 1

   * - check, slow corner
     - run 026
     - run 027
     - run 028
   * - partition flops
     - 544.1 to 593.2 ps
     - 526.9 to 569.9 ps
     - 526.7 to 569.8 ps
   * - top core registers
     - 531.3 to 579.2 ps
     - 508.7 to 599.4 ps
     - 507.4 to 578.4 ps
   * - latest AXI register
     - 651.5 ps
     - 643.9 ps
     - 643.0 ps
   * - block-wide skew
     - 120.2 ps
     - 135.2 ps
     - 135.6 ps
   * - clock slew over 60 ps
     - 90 pins
     - 26 pins
     - none
   * - flat setup
     - -8.4 ps
     - -11.2 ps
     - -12.2 ps on ``rpt_out_ready``
   * - flat hold, fast corner
     - +6.5 ps
     - +6.8 ps
     - +6.7 ps
   * - trunk on M6 and M7
     - 94.4%
     - 94.1%
     - 94.2%

Every core register lands 21.6 ps inside the specification's 600 ps, short
of the plan's 30 ps margin. The AXI registers land about 90 ps after the core
registers' mean, behind the divider flop and the clock mux, so the
block-wide skew that counts them misses 100 ps. The flat setup miss is on the
report port's input, where flat timing takes the port reference over every
register, the partitions' flops included. Latency, pins, SLVT share and
utilization pass.

The partition clock pins see the clock 369.8 to 376.3 ps late at the slow
corner on the top's routed layout, inside the trunk's 380 ps budget. (This
record first gave 369.8 ps as the latest pin. It is the earliest, that of
``u_group7``, which the view check's clock row shows. ``make clock-report-oam_egress`` on this run's final database, run during run 029,
gives the whole range.) The abstracts pass
``check-lef`` and the scan shift simulation passes. The view model check
still fails on ``rx`` hold at the slow and typical corners, where the top on
the partition's views reads up to 8.7 ps and 5.4 ps more slack than flat
timing, against its 5 ps tolerance::

    slow     rx_stream    4288          1.1         8.65      41.9/41.1      54.4/50.3      1172       641
    compare_views: FAIL (10 listed differences beyond the tolerance or missing values)

Pictures
--------

``oam_group_layout.png`` (run 027's partition, 0.25 um a pixel) and
``oam_egress_layout.png`` (run 028's top, 1 um a pixel, the partitions as
abstracts) show the final databases with the supply nets hidden, drawn by
``scripts/layout_picture.tcl``.

Not run
-------

``make signoff`` on a clean checkout of commit 5c41660 has not run. The
levels were built stage by stage in folders of their own, the partition in
run 027 and the top here, with the stage stamps carried over between folders.
