Run 037: release 1.2, make signoff from a clean checkout of commit c5d7301
==========================================================================

This run is the single ``make signoff`` of release 1.2: in a fresh clone,
with an empty build folder, it rebuilds release 1.1's databases of both
levels from the committed base flow, applies the APS alarm enable ECO to the
partition (``eco/aps_alarm_enable.patch`` and ``flow/oam_group/aps_eco.tcl``),
streams the top again with the changed partition, and runs ``signoff`` on
both ECO configurations and the project's checks on the changed design. It
ran at the flow's own thread counts (4 up to the clock tree, 8 for routing
and for the ECO stage's route, 8 for ``signoff``).

First attempt, commit 26c9ed6
-----------------------------

The same command in a fresh clone of commit 26c9ed6, started at 11:35, built
both of release 1.1's partition stages, the ECO and the changed partition's
views, and signed off the changed partition (``SIGNOFF PASS oam_group_eco``,
29 checks: the clone's folder had no locked limits beside it, so the lock
check was not applicable), then stopped at the top::

    flow: .../build/oam_group/views/oam_group.lef is missing; build the partition's views first
    == signoff step FAILED: signoff-eco-oam_egress (0 s)
    signoff: 4 passed, 3 failed

The top's release 1.1 build reads the partition's release 1.1 views, and the
partition's ECO steps build only the changed partition's views. Run 035 had
not met this, because its build folder already held those views. Commit
c5d7301 adds the step ``eco-top-inputs`` (in ``flow/eco.mk``), which builds
the partition's release 1.1 views and the changed partition's views in a make
of its own, then the top, ahead of the top's ECO sign-off, checks and scan
simulation; ``make views`` uses it too. The top's three steps then ran in
that first folder at commit c5d7301 (SIGNOFF PASS oam_egress_eco, 31 checks;
the project checks failed only on the insertion margin). That folder is not
the release record: this one is.

Result
------

The clean run at commit c5d7301 started at 13:14 and ended at 16:53, 3 h 39 min::

    SIGNOFF PASS oam_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == signoff step passed: signoff-eco-oam_group (5366 s)
    == signoff step passed: checks-eco-oam_group (168 s)
    == signoff step passed: scan-eco-oam_group (47 s)
    SIGNOFF PASS oam_egress_eco: 31 passed; not applicable: antenna, rebuilt, faults
    == signoff step passed: signoff-eco-oam_egress (5038 s)
    clock_insertion: FAIL (func slow insertion 572.2 ps at u_reg_spine.g_slice[1].forward_report_q[27]$_DFF_P_/CLK, over 570 ps (30 ps kept))
    == signoff step FAILED: checks-eco-oam_egress (2125 s)
    == signoff step passed: scan-eco-oam_egress (411 s)
    == signoff step passed: reset-x-eco (3 s)
    failed steps: checks-eco-oam_egress
    signoff: 6 passed, 1 failed

Every step passed but ``checks-eco-oam_egress``, whose only failed check is
the insertion margin of ``signoff/pending`` (572.2 ps against the
specification's 600 ps less the plan's 30 ps), as in runs 033 and 035. So the
runner's closing line counts one failed step; that row is open, and every
other check of the run passed.

The final netlists and DEFs of release 1.1's partition and top, and of the
changed partition, are byte for byte those of run 035's build folder, and so
are the changed partition's Liberty views. The GDS files differ only in the
time stamps of their library and structure records.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff`` (in ``make signoff``)
     - ``signoff --release``
     - setup / hold (ps)
     - IR drop
     - power (mW, typical corner, bench workload)
   * - ``oam_group_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - +6.1 / +8.4
     - 0.272%
     - 57.06
   * - ``oam_egress_eco``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - +15.3 / +7.6
     - 1.116%
     - 463.3

The partition's frozen check kept ports, pins, pin order and outline, and its
goals passed: 0 cells moved, 101 added (at most 1,919), 0 removed (at most
747), 120 resized, 31,968 nets rerouted (at most 51,237). The top's frozen
check kept every kind and layer of release 1.1's top (26 items), and its
levels check read the partition's passing run. The record check compared
both configurations with ``runs/signoff.csv`` (16 and 17 items) and passed;
``lock`` compared the project with the locked limits and passed at both
levels. ``signoff --release`` ran on the same build in runs of their own
after the partition's and the top's ``make signoff`` steps
(``reports/oam_group_eco_signoff_release_run037.txt``,
``reports/oam_egress_eco_signoff_release_run037.txt``).

Project checks
--------------

Every project check passed but the insertion margin
(``reports/checks_run037.txt``), with the figures of run 035:

.. list-table::
   :header-rows: 1

   * - check
     - run 037
   * - partition insertion from the pin, skew, clock slew
     - 151.3 to 187.6 ps, 36.3 ps, PASS
   * - partition layout figures (utilization, SLVT, trunk, pins), latency
     - PASS; SLVT 6.4%, trunk 91.7% on M5 and M6
   * - partition scan shift
     - PASS, eight chains (chain 0 963 flops, inverted)
   * - flat setup / hold
     - +6.1 ps (the partition's alarm path) / +7.6 ps
   * - core registers, flat, slow corner
     - 519.1 to 572.2 ps, margin FAIL by 2.2 ps (listed)
   * - AXI registers, block-wide skew, flat clock slew
     - up to 597.1 ps, 77.9 ps, PASS
   * - view check, worst model less flat
     - ``rx`` setup +4.45 and hold -4.56 ps, control setup +13.72 and hold
       -5.48 ps, PASS
   * - top layout figures, latency, abstracts
     - PASS; trunk 93.6% on M6 and M7, SLVT 6.5% with every partition copy
   * - top scan shift, four-state reset on the patched RTL
     - PASS (chain 0 7,982 flops), PASS

CI
--

``.ci/run`` with an empty home passed on a fresh clone of commit c5d7301
(``ci: 8 passed, 0 failed``, 21 minutes with 6 threads beside this run's
top).

Not run here
------------

The base configurations (``make signoff-base``), which run 036 signed off on
release 1.1's databases of run 035's build folder; this run rebuilt the same
databases byte for byte.
