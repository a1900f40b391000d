Run 035: release 1.2, the APS alarm enable ECO on release 1.1's partition
=========================================================================

Release 1.2 makes an APS change raise the partition's alarm only while the new
APS alarm enable (``ALARM_STATUS`` [8]) is 1 (the interface specification,
*Alarm*). The RTL and test change is the patch ``eco/aps_alarm_enable.patch``,
which make applies to a copy of the sources, and the layout change is the
scripted stage ``flow/oam_group/aps_eco.tcl`` on release 1.1's final partition
database (the plan, *APS alarm enable ECO*). This run rebuilt release 1.1's
databases from the committed flow in one build folder, stage by stage, at the
flow's thread counts, then ran the ECO stage, the changed partition's views,
the top's GDS and views on the changed partition, ``signoff`` on both ECO
configurations and the project's checks on the changed design.

Cone and goals
--------------

Three registers change their next state (``u_status.alarm``,
``u_regs.reg_rsp_rdata[8]`` and the new ``u_regs.cfg_aps_alarm_enable``). The
stage adds 99 cells and removes no logic cell, and 276 existing nets gain a
pin. The goals of ``signoff/oam_group_eco.toml``, set from this cone before
the sign-off run, are 0 cells moved, at most 738 removed (fill cells that a
new cell overlaps), at most 1,881 added (the 99 cells and one-site fillers)
and at most 51,235 nets rerouted.

Attempts
--------

The first stage freed only the wires of the nets that gained a pin, and let
the detailed router route them among the others. Its first pass stopped with
DRT-1231 on a pin of an untouched net::

    [ERROR DRT-1231] Pin stage2_data\[111\]$_DFF_P_/SE does not have access point

The stage now frees such a net's wires and routes again, which cleared it in
the second attempt. But the router then ended at 810 violations (337 shorts,
390 end-of-line and 70 spacing errors) around the new OR4 gates among the
pending flops, the same count for its last passes. Freeing the nets of every
cell beside a new cell as well (1,058 nets) left 2,249. The router does not
clear its own violations while it keeps the other nets' wires on this block,
so the stage now routes every signal net again from its global route guides,
which the final database keeps. That route ended at 0 violations in about 30
minutes, as release 1.1's own route did.

The routed result then missed setup by 71.0 ps at the slow corner (-51.0 ps
after 29 flavour swaps). The worst path ran from ``rst_n``, whose budget puts
it 350 ps after the clock, through the reset tree and a pending flop's reset
AND2 into the new OR4 tree. The second path ran from
``u_regs.request_addr[8]`` through the decode of the pending clears into the
old alarm tree, 111.4 ps from clock to QN where release 1.1 had 67.6 ps,
because the new decode gate hung on that QN net 40 um away. The stage now
takes each next pending bit ahead of its reset AND2 (256 of 256 bits) and
applies the reset once in the final AO22, uses SLVT cells for the new tree,
and places each gate that reads an address or control QN net beside the
flops that drive it. A first attempt with those changes also stopped at once,
because the script was edited while the session read it; it ran again
unchanged.

The stage as committed placed 99 cells so, routed to 0 violations, and then
broke the 120 ps slew limit at ten pins (207 ps at the read term's output),
because the register logic spans about 60 um between the request flops and
the write data flop. The enable flop and its next-state gates now sit beside
the write data flop, and INVx3 and BUFx4f cells drive the select, the enable
and the read term across, which makes 101 cells.

Partition
---------

::

    aps_eco: 256 of 256 change bits taken ahead of their reset gate
    aps_eco: 101 cells added, 277 existing nets take new pins
    aps_eco: 277 changed nets; 51111 signal nets lose their wires and keep their guides
    [INFO DRT-0199]   Number of violations = 0.
    aps_eco: 52077 fill cells, 51956 restored, 849 one-site fillers in the gaps
    eco: slow/func before, setup WNS -49.04 ps, hold WNS 9.69 ps
    eco: slow/func after, setup WNS 6.10 ps, hold WNS 9.69 ps
    SIGNOFF PASS oam_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The enable flop joined chain 0 ahead of ``u_regs.request_wdata[8]``, on clock
leaf ``clkleaf_free_2_net``. After the full route the slow corner missed
setup by 49.0 ps, and the base ECO stage's flavour swaps (121, to faster
flavours of the cells on the failing paths) brought it to +6.1 ps. The
``signoff --record`` run of ``signoff/oam_group_eco.toml`` wrote the
configuration's 14 figures to ``runs/signoff.csv`` and passed every check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 033)
     - release 1.2 (this run)
   * - setup / hold, ``signoff``
     - +7.7 / +8.0 ps
     - +6.1 / +8.4 ps
   * - power, typical corner, bench workload
     - 57.1 mW
     - 57.06 mW (SRAMs 34.06, clock 5.07, registers 10.58, logic 7.36,
       leakage 0.62)
   * - IR drop
     - 0.273%
     - 0.272%
   * - clock insertion from the pin, skew, slew
     - 151.1 to 187.4 ps, 36.2 ps, 56.3 ps
     - 151.3 to 187.6 ps, 36.3 ps, 56.1 ps
   * - trunk on M5 and M6, SLVT share
     - 91.5%, 6.1%
     - 91.7%, 6.4%
   * - registers, scan chain 0
     - 7,697, 962 flops
     - 7,698, 963 flops (inverted)

.. list-table:: Frozen check against release 1.1's final database
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - at most 1,919
     - 101 (the check does not count fill)
   * - ``cells_removed``
     - at most 747
     - 0
   * - ``cells_resized``
     - (no goal)
     - 120 flavour swaps
   * - ``nets_rerouted``
     - at most 51,237
     - 31,968

The frozen check keeps ports, pins, pin order and outline, and all four
passed. The partition's project checks all passed on the changed database:
clock insertion, slew, layout figures, latency, and the scan shift
simulation of all eight chains (chain 0 now 963 flops).

Top
---

The top's database, netlist and parasitics are release 1.1's. The ECO
variant streamed its GDS again with the changed partition and wrote its views
again on the changed partition's Liberty. Its first record run stopped on the
frozen check, which refuses a start that is the final layout itself (the
changed top's database is a copy of release 1.1's), so the configuration
starts from release 1.1's final DEF, and the check then kept every kind and
every layer (26 items)::

    ERROR frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself
    SIGNOFF PASS oam_egress_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check read the partition's passing run. Setup +15.3 ps and hold
+7.6 ps, 463.3 mW and 1.116% of IR drop are release 1.1's, and the frozen
figures are all 0. The record run wrote the configuration's 15 figures to
``runs/signoff.csv``. ``signoff`` gives the top a ``clock_skew_ns`` of 110.0
ps, which the plan's clock section takes apart (the divider flop at 414.5 ps
against the top's latest core register at 524.5 ps, each the midpoint of its
early and late arrival).

A make of the ECO's top views in the same build folder first started the top
again from synthesis, because the top's stamps had been named in the first
make of this folder, before the partition's views existed, and the hash of
the top's synthesis reads those views. The rebuild was stopped after
placement, the stamps of the later stages were renamed to the hashes that the
committed files give, and the clock tree, routed and final databases of the
first build were kept. The rebuilt synthesis, floorplan and placement were
not compared with the first build's. ``make views`` now builds the top in a
make of its own (commit b295dca).

Project checks on the changed design
------------------------------------

Every check passed but the insertion margin, which stands in
``signoff/pending`` as in release 1.1 (``reports/checks_run035.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - run 033 (release 1.1)
     - run 035 (release 1.2)
   * - flat setup / hold
     - +7.7 / +7.6 ps
     - +6.1 / +7.6 ps (setup on the partition's alarm path)
   * - core registers, flat, slow corner
     - 519.1 to 572.2 ps (partition flops by 565.2 ps)
     - 519.1 to 572.2 ps (partition flops by 565.5 ps), margin FAIL by 2.2 ps
   * - AXI registers, block-wide skew
     - up to 597.1 ps, 77.9 ps
     - up to 597.1 ps, 77.9 ps
   * - flat clock slew
     - 57.8 ps
     - 57.8 ps
   * - view check, worst model less flat
     - ``rx`` setup +4.45 and hold -4.54 ps, control setup +13.72 and hold
       -5.47 ps
     - ``rx`` setup +4.45 and hold -4.56 ps, control setup +13.72 and hold
       -5.48 ps
   * - top trunk on M6 and M7, SLVT share
     - 93.6%, 6.2%
     - 93.6%, 6.5% with every partition copy
   * - latency, abstracts, scan shift, four-state reset
     - PASS
     - PASS (the reset check on the patched RTL; chain 0 is 7,982 flops)

Not run
-------

One ``make signoff`` from a clean checkout, which would build release 1.1's
databases, apply the ECO and sign off in one run, was not run: this record
comes from one build folder, stage by stage, with the corrections above
between stages. ``signoff --release`` passed on both ECO configurations, each in a
run of its own after the record runs (partition 30 checks, top 31,
``reports/oam_group_eco_signoff_release_1_2.txt`` and
``reports/oam_egress_eco_signoff_release_1_2.txt``).
