Run 043: the metal-only ECO trial with the held nets' tapers kept, judged by signoff's frozen check
===================================================================================================

Run 041 routed a trial change on three spare cells of run 039's partition and
found, by the procedures' own comparison of wire shapes, that no net besides
the 5 changed ones had changed. This run first put run 041's result to
``signoff``'s ``[frozen]`` check, in a scratch configuration with run 039's
final database as the start, keeping ports, clock tree, placement, base
layers, pins, pin order and outline (``signoff run ... --only frozen``,
``signoff`` 1.6d)::

    PASS  frozen       7 of 7 items passed, 96 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=88

Every kept item passed, so the change was metal-only, but the check counted
88 rerouted nets where the procedures had counted 5. Besides the 2 new nets,
the two DEF files that the check wrote differ in 102 nets: the 3 changed nets
that were there before, and 99 nets whose wires have the same centre lines
and vias. Those
99 are every net of the partition with a non-default rule: the clock trunk,
branch and gate nets. In the start, the stubs and vias where each of these
nets meets a pin are tapered (``TAPER`` in the DEF: drawn at the default
width); after the route they carry the net's rule, so they are drawn at the
rule's width. The net ``u_regs.diag_clk``, for example, has its M2 stubs
(31,869 to 31,887 at 93,195, and others) written with the rule
``clock_trunk`` after the route and without it before. The detailed router
writes every held net with a rule back into the database with the rule on
every piece, although it did not route it again, and the procedures compared
only shapes, without the rule, so they did not see it.

Fix (commit 19aaf14)
--------------------

``flow/lib/eco_change.tcl``:

- ``wire_shapes`` and ``net_shapes`` can name each segment's, via's and
  patch's rule, and ``route_changed_nets`` compares the held nets' wires with
  their rules. On run 041's start and result, in two sessions, the
  comparison without rules finds 0 held nets rewired and the comparison with
  rules finds 99, so the procedures' own report now fails on that result.
- Before the detailed route, ``keep_rule_wires`` copies the wire of each held
  net with a rule into a wire of the block on no net, which the router does
  not see. After the route, ``restore_rule_wires`` puts each copy back where
  the router left the net's shapes as they were, and drops the others. In a
  scratch session on run 039's final database, copying and putting back the
  99 wires gave the same raw wire data for all 99 and the same DEF nets.
- The decoders are deleted by renaming their command: with
  ``odb::delete_dbWireDecoder`` a session that had compared the wires twice
  stopped with a double free when it ended.

The trial script is now ``flow/oam_group/eco_trial.tcl``, and ``make
eco-trial-oam_group`` runs it from a copy of the final partition in
``build/eco_trial``, one session an attempt, and then ``signoff`` with
``signoff/oam_group_trial.toml``, whose ``[frozen]`` table keeps the same
seven items. The script fails when the route leaves a violation, rewires a
held net or changes a cell. The procedures now lift ``dont_touch`` around
each pin edit (commit e722f12), so the script no longer does it itself.

Result
------

``make eco-trial-oam_group`` at commit 19aaf14 in the build folder of run
039's partition (the same partition sources as release 2.0's), at four
threads and a lower priority beside two other builds::

    eco_change: 5 changed nets routed, 99 held nets with a non-default rule written back by the router and put back as they were, 0 held nets rewired, 0 violations
    trial: 0 cells moved, resized, added or removed
    trial: PASS
    eco-trial: routed in session 1
    PASS  frozen       7 of 7 items passed, 82 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 041
     - run 043
   * - changed nets (the two signal nets, two new nets, the tie net)
     - 5
     - 5
   * - ``signoff`` frozen: kept items
     - 7 of 7 (checked in this run)
     - 7 of 7
   * - ``signoff`` frozen: ``nets_rerouted``
     - 88
     - 5
   * - DEF nets that differ from the start
     - 3 changed, 2 new, and 99 held clock nets' tapers
     - 3 changed and 2 new
   * - cells moved, resized, added or removed
     - 0
     - 0
   * - router violations after the first and the second iteration
     - 2, then 0
     - 2, then 0
   * - route time
     - 21.7 minutes
     - 30.1 minutes, at a lower priority beside two builds

The change is in the metal and via layers only, and the route touched only
the changed nets.

Not run
-------

The rest of ``signoff`` on the trial: its change has no function, so equiv
and rtl cannot pass on it, and no GDS, extraction or timing of the trial was
made. ``check_drc`` and the antenna check were not run on it.
