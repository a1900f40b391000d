Run 031: release 1.0, make signoff from a clean checkout of commit c05895b
==========================================================================

Release 1.0 is commit c05895b. This run is one ``make signoff`` in a fresh
clone of that commit, with an empty build folder, at the flow's own thread
counts (4 up to the clock tree, 8 for routing, 8 for ``signoff``), started at
14:17 and ended at 17:13. ``signoff run --release`` then ran at both levels on
the same build, the partition's beside the top's build and the top's beside
its project checks.

Result
------

::

    SIGNOFF PASS oam_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == signoff step passed: signoff-oam_group (3102 s)
    == signoff step FAILED: checks-oam_group (179 s)
    == signoff step passed: scan-oam_group (59 s)
    SIGNOFF PASS oam_egress: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    == signoff step passed: signoff-oam_egress (4694 s)
    == signoff step passed: checks-oam_egress (2245 s)
    == signoff step passed: scan-oam_egress (297 s)
    == signoff step passed: reset-x (3 s)
    signoff: 6 passed, 1 failed

Both levels rebuilt from the committed files equal the stage-by-stage builds:
the partition's final netlist and DEF are byte for byte those of run 027, and
the top's those of run 029. The GDS files differ in their time stamps only.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff``
     - ``signoff --release``
     - setup / hold (ps)
     - power (mW, typical corner, bench workload)
   * - ``oam_group``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +6.9 / +8.1
     - 57.1
   * - ``oam_egress``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - +24.7 / +5.8
     - 463.7

The release bars list no [[fault]] for either level, so ``faults`` has
nothing to judge, and the record check compared every figure with
``runs/signoff.csv`` and passed.

Project checks
--------------

The partition's checks: clock insertion FAIL (207.8 ps at
``u_insert.stage5_block[53]``, against 190 ps), the layout figures FAIL on the
trunk share (89.9% of 4,000.2 um on M5 and M6), clock slew PASS, latency PASS,
scan shift PASS.

The top's checks all pass, with the figures of run 029 after the edge loads:

.. list-table::
   :header-rows: 1

   * - check, slow corner unless named
     - release 1.0
   * - flat timing
     - setup +7.0 ps, hold +5.8 ps at the fast corner
   * - clock insertion and skew
     - core registers 529.7 to 575.7 ps, AXI registers up to 600.3 ps, block-wide skew 70.6 ps
   * - clock slew
     - no pin over 60 ps
   * - layout figures
     - trunk 93.4% on M6 and M7, SLVT and pins pass
   * - view check against flat timing
     - PASS at every corner (``rx`` hold -4.96 ps at worst)
   * - abstracts, scan shift, latency, four-state reset
     - PASS

Open at release 1.0
-------------------

- The partition's clock insertion, timed alone with the BUFx2 driver that its
  constraints give the clock input: 207.8 ps against its 190 ps tree budget.
- The partition's trunk share: 89.9% of its clock nets above the leaves on
  M5 and M6, against 90%.
- The plan's 30 ps insertion margin: every core register lands by 575.7 ps,
  24.3 ps inside 600 ps; the trunk reaches the latest partition pin at
  381.8 ps, 1.8 ps over its 380 ps share.

Hand-off views
--------------

``make signoff`` built every view of both levels on the way (``make views``
names the same stages): GDS, LEF, Liberty and insertion files for the slow,
typical and fast corners, the netlists with and without power pins, SPEF for
each corner, SDC for each mode and the grade script, in
``build/<level>/views/``. ``make views``, run afterwards in the same
checkout, rebuilt no stage, added the trunk layer report of each level to its
views and passed ``check-lef`` on both abstracts.

The reports of ``signoff --release`` are
``reports/oam_group_signoff_release_1_0.txt`` and
``reports/oam_egress_signoff_release_1_0.txt``.
