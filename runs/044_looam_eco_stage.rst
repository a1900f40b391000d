Run 044: the loss-of-OAM switch as a metal-only ECO on release 2.0's partition
==============================================================================

Release 2.1 makes a ``LOOAM_LIMIT`` of 0 turn LOOAM detection off. This run
built the stage (``make eco-oam_group``, ``flow/oam_group/looam_eco.tcl``) on
release 2.0's final partition database in scratch copies of run 042's build
folder, one attempt after another, and judged the attempts that routed with
``signoff`` on ``signoff/oam_group_eco.toml`` (``signoff`` 1.6d). The RTL
and test patch (``eco/looam_limit_zero.patch``) was built beside it; its
benches passed on the patched copy before any layout existed (lock, design,
bench, coverage and mutants at both levels, top mutants included).

Before the change (release 2.0, run 042's database, slow corner with the
grade):

.. list-table::
   :header-rows: 1

   * - point
     - setup slack
     - hold slack
   * - ``u_sink.defects[1]`` D, critical term (forward select through the
       context loop)
     - 86.4 ps
     - 96.0 ps
   * - ``u_sink.defects[1]`` D, third term of its AND3
     - 162.7 ps
     - 119.9 ps
   * - ``u_sink.defects[1]`` D, basic OAM term
     - 753.2 ps
     -
   * - ``u_regs.diag_data[19]`` D, critical term
     - 42.6 ps
     -
   * - ``u_regs.diag_data[19]`` D, third term
     - 95.9 ps
     - 164.2 ps

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the third term gated; five NAND2 and four OR2 spares, each OR2 and
       the AND2 the nearest free cell of its kind
     - the third OR2 came from a sixth group, so 27 changed nets against the
       26 derived for five groups. Routed in one session (0 violations, 0
       held nets rewired, 1,259 s). The fifth NAND2 in group 51 put the QN
       nets of limit bits 8 and 9 at 118.4 and 121.7 ps of slew at the slow
       corner, over the grade's 120 ps
   * - 2
     - the OR2 cells and the AND2 held to the NAND2 groups
     - stopped by hand in its route, because the fifth NAND2 still stood in
       group 51
   * - 3
     - bits 8 and 9 through an AND2 and an INVx2 in the four groups around
       the limit flops; 11 spares, 26 changed nets
     - routed in one session (0 violations, 1,384 s); QN slews at most 97.8
       ps. ``signoff``: frozen PASS with ``nets_rerouted`` 26 and no cell
       changed, goals PASS, timing PASS (setup +11.3 ps, hold +8.1 ps, as
       release 2.0), but equiv and rtl FAIL on ``u_regs.diag_data[19]``, and
       gatesim FAIL on the bench's ``looam`` case
   * - 4
     - the basic OAM term gated at the AND3 and at the capture's AO21; 11
       spares, 27 changed nets
     - routed in one session (0 violations, 0 held nets rewired, 1,899 s);
       ``signoff`` below

Attempt 3's equivalence failure was a fault of the chosen point, not of the
route::

    FAIL  equiv        5 of 6 items passed, 435 s
            fail registers: 1 of 7740 registers' next states differ from the synthesised netlist: u_regs.diag_data[19]
    FAIL  gatesim      23 of 24 items passed, 621 s
            fail final/test=limits,looam,cases=oam_group: ... MISMATCH cycle 296 reg_rsp_rdata expected 81918 actual 1918

The capture flop's D takes ``diag_select`` low AND (the word's new state
when the path's word is in stage 4, OR the current state for a read) AND the
AND3's second and third terms. Synthesis shares those two terms between both
cases, because the current LOOAM bit implies them. Gating the third term
therefore also cleared a read's current state at a limit of 0, so a
diagnostic read of an idle path that still holds LOOAM returned bit 19 as 0.
The bench's read at cycle 296 shows it (0x81918 expected, 0x1918 read). The
basic OAM term enters the capture only where it qualifies the word's new
state (an AO21 input, ``_48603_/A1``), so attempt 4 gates that term at both
the AND3 and the AO21 with one AND2. The term leaves the flop's buffers by
about 320 ps, far from the critical path. The derived count became 27 (the
term's two buffer nets, ``net10116`` and ``net10115``, that lose a pin, in
place of the third term's one net), and the goal in
``signoff/oam_group_eco.toml`` was set to 27 before attempt 4 routed.

Attempt 4
---------

The stage's own lines::

    looam_eco: basic OAM term net10116 at _41440_/A (AND3x1_ASAP7_75t_R) at (28.94, 85.45) um
    looam_eco: basic OAM term net10115 at _48603_/A1 (AO21x1_ASAP7_75t_R) at (31.05, 89.50) um
    looam_eco: 11 spares from groups 41, 42, 49, 50, 27 changed nets, 27 derived
    eco_change: 27 changed nets routed, 99 held nets with a non-default rule written back by the router and put back as they were, 0 held nets rewired, 0 violations
    looam_eco: PASS, session took 1899 s

.. list-table:: Spares used (Manhattan distances between cell centres, um)
   :header-rows: 1

   * - spare
     - function
     - inputs from
     - output to
   * - ``spare_50_nand2x1``
     - OR of limit bits 0 and 1
     - QN of bits 0 and 1, 10.02 and 11.58
     - ``spare_49_or2x2``, 14.63
   * - ``spare_49_nand2x1``
     - OR of bits 2 and 3
     - 13.20 and 14.28
     - ``spare_49_or2x2``, 0.97
   * - ``spare_42_nand2x1``
     - OR of bits 4 and 5
     - 13.90 and 16.17
     - ``spare_41_or2x2``, 14.63
   * - ``spare_41_nand2x1``
     - OR of bits 6 and 7
     - 17.74 and 15.74
     - ``spare_41_or2x2``, 0.97
   * - ``spare_50_and2x2``
     - NOR of bits 8 and 9
     - 12.66 and 13.04
     - ``spare_50_invx2``, 1.94
   * - ``spare_50_invx2``
     - OR of bits 8 and 9
     - 1.94
     - ``spare_50_or2x2``, 2.27
   * - ``spare_49_or2x2``
     - OR of bits 0 to 3
     - 14.63 and 0.97
     - ``spare_42_or2x2``, 29.65
   * - ``spare_41_or2x2``
     - OR of bits 4 to 7
     - 14.63 and 0.97
     - ``spare_42_or2x2``, 15.61
   * - ``spare_42_or2x2``
     - OR of bits 0 to 7
     - 29.65 and 15.61
     - ``spare_50_or2x2``, 14.04
   * - ``spare_50_or2x2``
     - the decode, OR of all ten bits
     - 14.04 and 2.27
     - ``spare_49_and2x2``, 15.93
   * - ``spare_49_and2x2``
     - the basic OAM term AND the decode
     - the term's buffer ``place10117``, 12.69, and 15.93
     - the AND3 ``_41440_``, 13.23, and the AO21 ``_48603_``, 11.29

Timing of the routed change with extracted parasitics and the grade
(OpenSTA on the finished database, before ``signoff``):

.. list-table::
   :header-rows: 1

   * - point
     - release 2.0
     - attempt 4
   * - critical term at ``defects[1]``, setup (slow)
     - 86.4 ps
     - 85.6 ps
   * - critical term at ``diag_data[19]``, setup (slow)
     - 42.6 ps
     - 41.5 ps
   * - worst path through the gating AND2, setup (slow) / hold (fast)
     -
     - 500.8 ps / 66.4 ps
   * - worst decode path, setup (slow)
     -
     - above 470 ps
   * - worst limit QN slew (slow, limit 120 ps)
     - 61.4 ps
     - 99.6 ps
   * - partition setup / hold (``signoff``)
     - +11.3 / +8.1 ps
     - +11.3 / +8.1 ps

``signoff`` on ``signoff/oam_group_eco.toml`` with ``--record``, on the
finished database of attempt 4 and the patched copy of commit d5615c5 (the
full list is in ``runs/reports/oam_group_eco_signoff_record_run044.txt``)::

    PASS  equiv        6 of 6 items passed, 201 s
    PASS  frozen       7 of 7 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 901 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS oam_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check keeps ports, clock tree, placement, base layers, pins, pin
order and outline, and counts 0 cells added, removed, resized or moved and
27 nets rerouted, the derived count. Setup and hold are release 2.0's
(+11.3 and +8.1 ps), power 57.39 mW, IR drop 0.283%, mutants 100% and 95%
(control). The 14 figures went into ``runs/signoff.csv`` as the record of
``oam_group_eco``. Attempt 3's lines are in
``runs/reports/oam_group_eco_signoff_run044_attempt3.txt``.

The layout picture (``runs/oam_group_looam_eco.png``) is drawn by
``scripts/layout_picture.tcl`` with ``LAYOUT_NETS=eco`` from release 2.1's
database: the window from (14, 72) to (46, 98) um with the spare groups
highlighted, the used spares in a second colour and the 27 changed nets.

Not checked here
----------------

The top's sign-off on the changed partition, and the project's checks of
both levels, ran in release 2.1's build (run 045). The databases of attempts
1 to 3 were not kept.
