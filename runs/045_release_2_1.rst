Run 045: release 2.1, make signoff of the loss-of-OAM switch
=============================================================

This run built release 2.1 in a clean clone and signed it off with one
``make signoff``. The clone's base databases (release 2.0's stages of both
levels) were built first by ``make routed-views-oam_group`` and ``make
views-oam_egress`` at commit d43f32c, whose stage inputs are the same as the
release commit's: every stamp has the hash of run 042's, and the final
partition database is byte for byte run 042's. ``make signoff`` then ran at
commit d5615c5 while the top's base stages were still finishing in their own
make. The clone was moved forward twice while it ran, to b7ffd35 and
e953e28, which add only the sign-off records of both ECO configurations, the
top's pending row and run 044's record, before the steps that read them. No
stage restarted. The runner's closing line::

    signoff: 9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``signoff-eco-oam_group`` (with the ECO stage, the changed views and the patched synthesis)
     - SIGNOFF PASS ``oam_group_eco``, 30 checks with the record (16 items)
     - 3,510 s
   * - ``checks-eco-oam_group``
     - clock slew, insertion (154.4 to 188.3 ps from the pin), layout (trunk 93.6%, SLVT 6.5%), latency: PASS
     - 307 s
   * - ``check-spares-eco-oam_group``
     - PASS: 11 spares used as listed, 757 logic cells and 128 tie cells free
     - 10 s
   * - ``scan-eco-oam_group``
     - PASS
     - 123 s
   * - ``signoff-eco-oam_egress`` (with the top's stream and views on the changed partition)
     - SIGNOFF OPEN ``oam_egress_eco``: 30 passed, equiv open on the 'tool:' row, record 17 items, frozen and levels PASS
     - 3,856 s
   * - ``checks-eco-oam_egress``
     - flat timing (setup +3.7 ps, hold +6.2 ps), clock slew (56.8 ps), insertion (core registers 514.8 to 563.5 ps, AXI up to 600.4 ps, skew 85.6 ps), layout (trunk 93.8%, SLVT 6.6%), latency, views and LEF: PASS
     - 3,383 s
   * - ``check-spares-eco-oam_egress``
     - PASS, every top group free
     - 9 s
   * - ``scan-eco-oam_egress``
     - PASS
     - 596 s
   * - ``reset-x-eco``
     - PASS, 219 cycles, no unknown control output (patched RTL)
     - 7 s

``signoff run signoff/oam_group_eco.toml --release`` in the same folder,
after the partition's steps, ended ``SIGNOFF PASS oam_group_eco: 30 passed``.
The top's ``--release`` was not run: the top layout is release 2.0's, and an
open item fails it, so it fails on the equiv row as release 2.0's did.

The partition's frozen check starts from release 2.0's final partition and
keeps ports, clock tree, placement, base layers, pins, pin order and outline;
its goals (0 cells added, removed, moved or resized, at most 27 nets
rerouted) are met with 0, 0, 0, 0 and 27. The top's frozen check keeps every
kind and layer of release 2.0's top with 0 nets rerouted. The top's equiv
leaves ``spare_8_sdfhx1`` undecided, the AXI slave's spare flop, as on
release 2.0's top (``oam_egress_eco:equiv:registers`` in ``signoff/pending``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 042)
     - release 2.1 (run 045)
   * - partition setup / hold (``signoff``)
     - +11.3 / +8.1 ps
     - +11.3 / +8.1 ps
   * - partition tree from its pin, skew, slew
     - 154.4 to 188.3 ps, 34.0 ps, 51.7 ps
     - the same
   * - partition power, IR drop
     - 57.39 mW, 0.283%
     - 57.39 mW, 0.283%
   * - top setup / hold (``signoff``)
     - +3.7 / +6.2 ps
     - +3.7 / +6.2 ps
   * - flat setup / hold
     - +3.7 / +6.2 ps
     - +3.7 / +6.2 ps
   * - block insertion (core registers), skew, flat slew
     - 514.8 to 563.5 ps, 85.6 ps, 56.8 ps
     - the same
   * - partition spares
     - 896, all free
     - 11 used, 757 logic cells and 128 tie cells free
   * - top power, IR drop
     - 466.0 mW, 1.122%
     - 466.0 mW, 1.122%

The change sits off every worst path, so no figure of either level moved at
the 0.1 ps that the reports give. The paths of the change itself are in run
044. The changed partition's database and netlist are byte for byte run 044's
final attempt; the GDS differs only in its header's date. The lines above are
in ``runs/reports/make_signoff_run045.txt``.

Not run or not judged
---------------------

- The top's ``signoff --release`` (see above).
- ``signoff``'s antenna check has no rules for the kit, and its DRC runs on
  36 of the partition's 144 windows, as in every earlier release.
