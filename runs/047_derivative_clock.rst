Run 047: the derivative's first clock trees
===========================================

The plan asks for insertion and skew in the derivative's first clock trees,
before routing, because its strip is 137.6 um longer than the standard top's
and the standard part kept its 30 ps margin by only 6.5 ps (release 2.0). This
run built the partition's tree with the standard script (``make
cts-oam_group128``) and the top's trunk with the standard script on a scratch
top whose partition views come from that tree (``flow/lib/views.tcl`` with
``VIEW_STAGE=cts``), and read both on placement parasitics at the slow corner
with the grade. The routed figures are run 048's.

Partition tree
--------------

``flow/oam_group/tree_report.tcl`` on the clock tree database, from the
partition's clock pin:

.. list-table::
   :header-rows: 1

   * - tree
     - slow corner, earliest to latest
     - skew
     - worst clock slew
   * - standard partition, run 027's placed database (run 032)
     - 168.1 to 203.9 ps
     - 35.8 ps
     -
   * - ``oam_group128``, first netlist
     - 184.0 to 222.8 ps
     - 38.7 ps
     - 61.9 ps at ``clktrunk_0_2/A`` (4 pins over 60 ps)
   * - ``oam_group128``, after run 046's RTL change
     - 184.9 to 228.7 ps
     - 43.8 ps
     - 63.6 ps at ``clktrunk_0_2/A`` (6 pins over 60 ps)
   * - the same with BUFx24 taps, BUFx12f leaves and ICGx5 small gates
     - 190.4 to 232.9 ps
     - 42.5 ps
     - 73.7 ps (31 pins over 60 ps)
   * - the same with trunk fanouts of 4 and 4
     - stopped: 119 ps of slew on the pin buffer's net
     -
     -

The tree keeps the standard structure, five cells from the pin to every sink
(pin buffer, root, tap, gate or branch buffer, leaf or small gate), over a
core 15% wider with 9,847 sinks against 7,766. Larger cells load the stage
above more than they gain, as run 032 found for the standard partition, and
four roots on the pin buffer overload its net. The hand-off view written from
the tree (the clock port with an ideal slew) gives 198.6 to 255.9 ps, mean
220.4 ps.

Top trunk
---------

The trunk script plans the standard balanced tree on the longer strip and
needs 13 repeaters from the clock pin to each partition pin, against 10 on
the standard top::

    clock: BUFx12f_ASAP7_75t_SL at most 125 um apart (110 um before a branch), 5 + 1 + 3 + 2 + 2 repeaters from the clock pin to each partition pin
    post_cts: partition clock pins at 478.5 ps, register target 698.8 ps

.. list-table::
   :header-rows: 1

   * - stretch
     - standard top
     - derivative
   * - clock pin to root fork
     - 467 um, 4 repeaters (117 um)
     - 535 um, 5 repeaters (107 um)
   * - root fork and root to quarter point
     - 248 um, 1 + 2 repeaters
     - 283 um, 1 + 3 repeaters (84 um)
   * - quarter to eighth point
     - 124 um, 1 BUFx16f
     - 141.7 um, 2 repeaters (71 um)
   * - eighth point to partition pin
     - 62 um, fork and last repeater
     - 70.8 um, fork and last repeater
   * - partition pins, mean, placement parasitics
     - 381.4 ps routed, flat (run 033)
     - 478.5 ps

Each branch run is just over what a repeater count covers (141.7 um against
125 um, 253 um against 2 x 110 um), so three stages are added for 129 um more
trunk, and at about 37 ps a stage the trunk reaches the pins about 100 ps
later than the standard top.

Insertion
---------

On these estimates the latest partition flop would land at about 478.5 +
255.9 = 734 ps, over the 600 ps target by about 134 ps and over the plan's
budget (400 ps trunk, 170 ps tree) at both levels. The estimates read above
the route (run 032 estimated the standard partition's tree at 168 to 204 ps,
and release 2.0's routed tree reads 154 to 188 ps, though the two trees are
not the same), so run 048's flat insertion check gives the figure that
stands in the pending list. Neither tree meets its share as built, and the
plan's redesign is needed at both levels: the trunk's branch runs cut to the
repeater's reach so that the stage count falls back towards the 9 or 10 that
1,083 um need at 110 to 125 um a stage (about 100 ps), and a partition tree
with fewer stages between its pin and its gates. Those are not built in this
run.

Not run: routed timing of either tree, the fast corner's insertion at the
top, and flat skew, which are run 048's.
