Run 040: why release 1.2's ECO route stopped at 810 violations
===============================================================

Release 1.2's ECO (run 035) could not route its changed nets while every
other net kept its wires, so the shipped stage routed all 31,968 signal nets
again. This run looked for the cause on release 1.2's own change, in a
scratch folder: release 1.1's final partition, the 101 cells of commit
c5d7301's ``aps_eco.tcl`` placed as in the sign-off build, and 378 changed
nets freed (277 that gain a pin and 101 new ones). Every route ran in
OpenROAD at 4 threads. Nets are compared by their wire shapes, because the
router writes many untouched nets back in another order.

Cause
-----

The first detailed route stopped in its first iteration on a pin of an
untouched net, a scan enable branch 28.8 um from the nearest new cell::

    [ERROR DRT-1231] Pin stage2_data\[111\]$_DFF_P_/SE does not have access point

The script then freed that net and called ``detailed_route`` again in the same
session, as run 035 did. That call stalled::

    iteration:  0     1     2     3    4    5    6 ... 64
    violations 1935  1191  1108   872  863  861  861 ... 861

Iterations 6 to 64 took 0 to 7 s each, and the reports of iterations 10 and 64
are the same byte for byte. The same route with the net freed before it, in a
fresh session, reached 1,074, 330, 247, 11 and 0 violations in four
iterations (23 minutes). Why the second call in one session does nothing was
not traced inside the router.

The 861 markers were shorts (368), end-of-line keep-outs (295), metal and
end-of-line spacing (134) and cut spacing and shorts (64), on M2 to M6 and V2
to V5. 681 lay between a changed net and a held one, and 593 on a new cell or
within 1 um of it, where the new cells stood in former fill under release
1.1's wiring (305 held nets had M1 or M2 wires across a new cell). Every held
net had guides, and the router, which keeps held wires in its first three
iterations, rerouted 188 to 192 of them from the fourth on.

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - route
     - violations
     - other nets changed
     - time
   * - the same session after DRT-1231 (reproduction)
     - 861, flat
     - 193
     - 38 min
   * - a fresh session, the stopping net freed first
     - 0
     - 189, one clock net among them
     - 23 min
   * - guides only on the changed nets
     - 84 at iteration 16, stopped
     - not measured
     - 34 min
   * - guides only on the changed nets, and every held net over a new cell freed
     - 0
     - 307, 13 row clocks among them
     - 23 min
   * - guides only on the changed nets, and the 70 held nets that the 84 name freed
     - 0
     - 72, no clock net
     - 24 min
   * - held nets made special in the DEF
     - stopped on DRT-1231 at the same pin in three tries
     - -
     - -
   * - release 1.2 as shipped (every net from its guides)
     - 0
     - 31,968
     - about 30 min

Procedure
---------

``flow/lib/eco_change.tcl`` holds the procedure. ``route_changed_nets``
routes the changed nets globally, frees the nets on a list, takes every other
net's guides off and runs one detailed route of at most ten iterations, then
puts the guides back. A net that stops the route with DRT-1231, or a held net
that a remaining violation names, is added to the list and the session ends
with an error, so that the next session starts fresh. ``connect_spare_input``
and ``connect_spare_output`` move a spare's pin off its tie net or give its
output a net, and refuse any other pin. On release 1.2's change the procedure
took three sessions (14, 26 and 24 minutes): the first stopped on the same
pin, the second left 114 violations naming 81 held nets, and the third
routed clean with 83 nets changed besides the 378 (81 freed, 2 that gained
only a router patch), no clock net, every guide restored.

Not checked
-----------

OpenROAD's ``check_drc`` shows 8 markers on the result that release 1.1's
database lacks (it shows 249 there, and that database passed sign-off), on M3
near x = 41.9 um. ``signoff`` was not run on the result, nor antenna checks or
timing. The trial on release 2.0's routed partition with its own spare cells
was not run, nor the loop that starts each session again, nor a second route
after a clean one in the same session. Why the scan enable pin loses its
access point was not found.
