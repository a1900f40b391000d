Run 051: sharper edges at the partitions' inputs, and both products laid out from an empty build
================================================================================================

Run 050's standard top missed the project's view comparison on its control
group: flat timing gave ``u_group5/rpt_in_path[6]`` 206.0 ps of setup slack
and the partition's Liberty model 228.4 ps at the group's worst, 22.4 ps apart
against 20 ps. That pin saw 72.3 ps of slew at the slow corner behind an
INVx3. The partition's model times each input from an ideal edge, while flat
timing carries the pin's slew into the partition's first gates, so a slow edge
at a partition input makes the model optimistic. The derivative top's layout
of run 049 also predated the reset mend of commit 36a81be, and its run 050
sign-off had not landed.

The change
----------

Commit 962439c adds one step to the tops' ECO stage, in each slow-corner
session after the slew repair: every partition input whose slew exceeds
50 ps takes its net's driver one flavour faster, one step a session, kept as a
setup swap that a fast-corner session may take back for hold. Flavour twins
differ only in their implant layers, so no pin or wire moves. Before the run,
the step was tried on the derivative partition's placed database, whose four
SRAM macros stand in for partitions, with the limit lowered to 10 ps: it found
284 pins and swapped 274 drivers.

Both products were built by make from an empty build folder with the scripts
of commit 962439c: ``make views`` and ``make views-standard`` side by side at
the flow's fixed thread counts (four to the clock tree, eight for routing and
finishing), then ``make signoff-LEVEL`` (``signoff run`` with 8 cores) and
each level's project checks, each top's sign-off after its own partition's.
The partitions' scripts did not change since run 050, and both partitions came
out with run 050's slack, slew, tree and power figures; the derivative
partition's IR drop reads 0.302%, against 0.299% in run 050.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - session
     - standard top
     - derivative top
   * - round 1, slow, func
     - 278 partition inputs over 50 ps, 270 drivers faster
     - 448 over 50 ps, 440 drivers faster
   * - round 1, slow, shift
     - 113 over 50 ps, 105 drivers faster
     - 271 over 50 ps, 263 drivers faster
   * - round 2, slow, both modes
     - 51 over 50 ps, every driver already SLVT or kept
     - 114 over 50 ps, every driver already SLVT or kept
   * - fast sessions
     - no swap taken back
     - no swap taken back

Results, standard part
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 050
     - this run
   * - partition ``signoff``
     - PASS, 28 passed
     - PASS, 29 passed (record compared); setup +9.0 ps, hold +8.2 ps,
       IR 0.292%, 57.7 mW
   * - partition tree from its pin (190 ps), skew, clock slew
     - 146.0 to 185.2 ps, 39.2 ps, 52.8 ps
     - the same
   * - top ``signoff``
     - OPEN on the equiv tool row, 28 passed
     - OPEN on the equiv tool row, 29 passed (record compared); setup
       +8.3 ps, hold +3.3 ps, IR 1.128%, 468.2 mW
   * - flat setup / hold
     - +8.3 / +3.3 ps
     - +8.3 / +3.3 ps
   * - control group, flat worst setup slack at the slow corner
     - 206.0 ps
     - 225.2 ps
   * - model against flat timing
     - FAIL: control group 22.4 ps apart (20 ps)
     - PASS: control group 14.7 ps apart at most, ``rx`` 3.1 ps
   * - core insertion, AXI registers, block skew, flat
     - 514.0 to 560.4 ps, up to 602.3 ps, 88.3 ps
     - the same
   * - clock slew, flat (60 ps)
     - 58.8 ps
     - 58.8 ps
   * - scan shift, four-state reset, reset skew
     - PASS
     - PASS (64,855 flops in 64,853 shift cycles)

The control group's worst hold slack at the slow corner fell from 33.9 ps to
23.4 ps flat and its model/flat difference from -5.4 ps to -3.7 ps; hold at
the fast corner, +3.3 ps at ``u_axi_slave.request_pending``, is not on a
partition pin and did not move. The layout picture of the standard top is the
same drawing as run 050's, because flavour swaps draw no change in it.

Results, derivative
-------------------

The derivative top's layout now holds the reset mend. Its first whole
``signoff`` run (``--record``) ended FAIL on DRC alone, with the equiv tool
row and levels open: sign-off's DRC found no marker, so the pending row of run
049's two V1.S.2 markers failed as stale. The row was removed, and the second
whole run ended SIGNOFF OPEN, 28 passed, open on the equiv tool row and on
levels, which fails while the partition is OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - run 049
     - this run
   * - partition ``signoff``
     - OPEN on data slew and clock slew
     - OPEN on data slew alone, 28 passed: 8 pins over 120 ps, worst
       140.1 ps; setup +6.3 ps, hold +6.7 ps, IR 0.302%, 61.5 mW
   * - partition tree from its pin (190 ps), clock slew (60 ps)
     - 227.5 ps, 99 pins over
     - 176.2 to 223.9 ps FAIL, 42 pins over FAIL (67.7 ps at the trunk
       root)
   * - top setup / hold in ``signoff``
     - +0.9 / +6.2 ps
     - +9.7 / +5.1 ps
   * - top power, IR drop
     - 497.5 mW, 1.103%
     - 499.2 mW, 1.107%
   * - flat setup / hold
     - +0.9 / +7.1 ps
     - +8.5 / +5.1 ps
   * - core insertion from the pin, flat (570 ps)
     - 576.3 to 656.0 ps FAIL
     - 586.7 to 659.6 ps FAIL
   * - AXI registers, flat (685 ps)
     - up to 664.9 ps
     - 676.2 to 679.9 ps
   * - block-wide skew, flat (100 ps)
     - 88.6 ps
     - 93.1 ps
   * - clock slew, flat (60 ps)
     - 792 pins over FAIL
     - 336 pins over FAIL, 67.6 ps at each copy's trunk root
   * - model against flat timing
     - FAIL: five ``rx`` slacks of partition 0 at 5.4 to 6.1 ps
     - FAIL: 1,299 ``rx`` slacks over 5 ps in all eight copies, up to
       9.6 ps (setup) and 8.1 ps (hold); control within 12.5 ps
   * - scan shift, four-state reset, reset skew
     - PASS, PASS, not run
     - PASS (80,991 flops in 80,989 shift cycles), PASS, PASS

Two of the derivative top's listed misses came out worse than in run 049:

- Core insertion. The latest register is 3.6 ps later (659.6 ps against
  656.0 ps). The trunk now reaches the partition pins at 431.5 to 439.1 ps
  and each copy's tree its flops 172.7 to 220.5 ps after the pin; run 049's
  partition tree took 227.5 ps, so the trunk to the pins is about 10 ps
  slower than in run 049. Commit 660ecfb changed the derivative partition's
  tree and the top's divider branch and tap depths; which change slowed the
  trunk was not measured.
- View comparison. The ECO step leaves pins at 50 ps or less alone, and every
  ``rx`` pin is under that: each stands behind a BUFx2 port buffer (eight of
  them LVT, the ``rx_valid`` ones BUFx4f) at up to 43 ps, 3,068 of the 4,288
  pins above 20 ps. For each pin the setup difference, model minus flat, was
  read from the check's slack tables at the slow corner and set beside the
  pin's slew from a session on the final database: it averages 4.2 ps for pins
  under 20 ps (1,220 pins), 5.6 ps at 20 to 30 ps (2,796), 7.1 ps at 30 to 40
  ps (264) and 9.5 ps above 40 ps (8). The part that does not follow the slew
  is about 3 ps. Behind the trunk's 10.9 ps edge at its pin, each copy's tree
  reaches its flops 3.4 ps sooner than in the partition's own checks behind a
  24.9 ps edge, which moves captures earlier in flat timing; the edge that the
  partition's model was written with was not read, so how much of the 3 ps
  this explains is not established. Run 049's derivative, with the partition
  tree before commit 660ecfb, had its ``rx`` differences under 5 ps but at
  five pins. The standard top's ``rx`` pins, behind the same buffers on a
  shorter partition, stay within 3.1 ps. Stronger ``rx`` port buffers, as
  commit 660ecfb gave ``rx_valid``, were not built in this run. A what-if on
  the final database (the 4,224 ``rx_data`` drivers swapped in a timing
  session, wires unchanged) read the pins' slew at the slow corner: 23.5 ps
  median, 43.3 ps at most and 3,028 pins over 20 ps as built; 16.8 ps, 37.4 ps
  and 507 with SLVT drivers; 14.8 ps, 29.8 ps and 99 with BUFx4f drivers.
  Neither takes every pin under 20 ps, where the differences above still
  average 4.2 ps.

What failed or was not run
--------------------------

- The derivative partition's project checks fail on its tree and clock slew
  (as in run 050), and the derivative top's on insertion, clock slew and the
  view comparison. ``make checks-LEVEL`` stops at the first failing check, so
  each was run again with ``make -k`` to reach the checks after it.
- Both tops' equiv rows stay open on ``spare_8_sdfhx1`` (tool).
- ``make signoff`` and ``make signoff-standard`` were not run as single
  commands; their steps ran one by one in the same build folder, each
  partition's project checks beside its top's flow.
