Run 039: the partition tree with copied clock gates and roots placed for the earliest taps
==========================================================================================

Run 038's partition missed its clock slew (61.7 ps at three leaves of
``g_stage7_gate[0]``, which drove 17 leaf buffers) and its tree budget
(190.7 ps against 190 ps). Commit aeff6c4 copies a large clock gate whose
flops need more than 12 leaves, each copy driving half of them on the gate's
own clock, enable and test enable nets, and places each root where the latest
clock at its taps is earliest while both of its nets' estimated slews stay
within 55 ps. This run took run 038's placed partition (the same synthesis,
floorplan, spares and placement) and built the clock tree, routing, the ECO
stage, the final stage and the views from a fresh clone of commit 4b504dc
(aeff6c4 with a comment reflowed), at the flow's thread counts. The top
was not rebuilt on it.

::

    clock: 46 gates drive 354 leaf buffers, 12 of them half way to a far group, with 4 gates copied
    clock: root clktrunk_0 36.3 um from the pin, 0.0 um from its taps' centre, taps by 96.8 ps, slews 54.1 ps at the pin net and 57.6 ps at its own
    clock: root clktrunk_1 69.7 um from the pin, 17.4 um from its taps' centre, taps by 96.8 ps, slews 41.6 ps at the pin net and 54.5 ps at its own

No step of the southern root's line kept both slews within 55 ps, so it took
the step of the lowest (57.6 ps estimated); routed, every pin of the tree is
within 49.8 ps. Detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 038
     - run 039
   * - tree from the pin, slow corner
     - 153.3 to 190.7 ps, skew 37.4 ps, FAIL
     - 154.4 to 188.3 ps, skew 34.0 ps, PASS
   * - worst clock slew, slow corner
     - 61.7 ps at a leaf buffer, FAIL
     - 51.7 ps at a register, 49.8 ps at a buffer, PASS
   * - setup / hold, the ECO stage's sessions
     - +7.4 / +4.9 ps
     - +11.3 / +8.1 ps
   * - hold buffers at the tree stage
     - 2,907
     - 2,971
   * - trunk on M5 and M6, SLVT share
     - 92.9%, 6.4%
     - 93.6%, 6.5%
   * - cells placed
     - 50,785
     - 50,813

Every project check of the partition passes on this build: clock slew,
insertion, layout (utilization, SLVT, trunk, pins), latency and the spare
cells on the final database. ``signoff`` passes, with the locked limits
compared and the copied gates proved as enables by equiv::

    PASS  equiv        6 of 6 items passed, 117 s
    SIGNOFF PASS oam_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup and hold are +11.3 and +8.1 ps, its power 57.39 mW (clock 5.18 mW)
and its IR drop 0.283%.
