Run 041: a metal-only ECO trial on release 2.0's spare cells
=============================================================

This run connected a few of release 2.0's spare cells to a trial change on
the routed partition of run 039 and routed only the changed nets with the
procedures of ``flow/lib/eco_change.tcl`` (run 040), in a scratch folder,
with OpenROAD at 4 threads. The change has no function; it shows what a
change of a few gates costs in wires and cells.

The group nearest the core's centre is ``spare_28`` (its NAND2x1 at 63.88,
50.36 um). The change takes the NAND2x1's inputs off the tie net onto the two
nearest signal nets with one to four loads, drives the INVx2 from it, and the
spare flop's D from the inverter:

.. list-table::
   :header-rows: 1

   * - pin
     - before
     - after
   * - ``spare_28_nand2x1/A``
     - ``spare_28_tie_low``
     - ``_20933_`` (an AO21x1 output, 0.86 um away)
   * - ``spare_28_nand2x1/B``
     - ``spare_28_tie_low``
     - ``net13918`` (a BUFx2 output, 0.94 um away)
   * - ``spare_28_nand2x1/Y``
     - open
     - ``spare_28_eco_nand``
   * - ``spare_28_invx2/A``
     - ``spare_28_tie_low``
     - ``spare_28_eco_nand``
   * - ``spare_28_invx2/Y``
     - open
     - ``spare_28_eco_inv``
   * - ``spare_28_sdfhx1/D``
     - ``spare_28_tie_low``
     - ``spare_28_eco_inv``

The first attempt stopped at the first edit::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_28_nand2x1

The spare gates, tie cells and tie nets are ``dont_touch``, and the procedures
did not lift it. The trial lifted it around the edits and set it again before
the route; the procedures now do the same (``lift_dont_touch``), which a
scratch session showed on the same pins.

Result
------

::

    eco_change: 5 changed nets routed, 0 held nets rewired, 0 violations

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - changed nets
     - 5 (the two signal nets, the two new nets, the tie net)
   * - route sessions
     - 1
   * - violations after the first and the last iteration
     - 2 (M2 shorts), then 0
   * - other nets whose wires changed
     - 0
   * - cells moved, resized, added or removed
     - 0 of 104,100 (name, master, place, orientation and status compared)
   * - time
     - 21.7 minutes, of which about 7 for pin access and two router
       iterations over the whole partition

Nearly all of the time is fixed: the router prepares pin access and runs its
iterations over the whole partition however small the change.

Not run: ``signoff`` (with a ``[frozen]`` table that keeps every base layer),
``check_drc``, antenna checks, extraction and timing of the result, and a
second session of the retry loop.
