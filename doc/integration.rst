Integration notes
=================

``oam_egress`` is a hard block of 1,016.8 by 135.8 um that holds eight copies
of the partition ``oam_group`` in one row, with the shared logic in a west
block and a spine along the south edge. It takes one clock, ``clk``, at
1.0 GHz, and makes its 500 MHz AXI clock inside. These notes tell you how to
place it in the switch chip, what it expects at its pins and which views you
get. The function and the registers are in the specification (*MTN path OAM
egress subsystem* and its interface document).

Release 2.1 is release 2.0 with one change of function, made in the metal
layers of the partition alone: a ``LOOAM_LIMIT`` of 0 turns loss-of-OAM
detection off (see *Loss of OAM switch* below). Its base layers, its outline,
pins and pin order, its LEF and the whole top layout are release 2.0's.
Run 045, release 2.1's ``make signoff`` in a clean clone, signs off the
changed partition (``oam_group_eco``: SIGNOFF PASS, and ``signoff
--release``) and passes every project check of both levels, and the top ends
SIGNOFF OPEN on the same equiv tool row as release 2.0's top. The figures
below are release 2.0's; release 2.1 gives the same at the 0.1 ps of the
reports (run 045).

Release 2.0 has release 1.2's function (the APS alarm enable, see *Alarm and
interrupt* below) in its RTL and is a new layout of both levels with spare
cells in the base layers (see *Spare cells* below), so that a later change
can be a metal-only ECO. Its outline, pins and pin order are release 1.2's.
Run 042, release 2.0's ``make signoff`` from a clean checkout, signs off the
partition (SIGNOFF PASS, and ``signoff --release``) and passes every project
check of both levels. The top's ``signoff`` ends SIGNOFF OPEN, because its
equiv check leaves one spare flop undecided, a fault of the tool (see the
README's open items), so the top is not signed off. The figures below come
from runs 017 to 042, and each one names its run. A figure marked
*estimate* rests on the SRAM's typical-only timing model or on a partition
abstract. The open misses that matter to you are given where they apply.

Placement
---------

Top
~~~

The block is a long rectangle, 1,016.766 by 135.810 um (run 017). The eight
partitions sit in one row in R0, fixed by the floorplan script, which derives
the outline from the partition's LEF. Between them are plain routing channels
of 10.04 um, with no standard cell rows. A 25.9 um west block holds the AXI
slave, the register bridge, the interrupt and report logic, the PM tick, the
clock divider and the reset synchronizers beside their pins. A 15.1 um spine
along the south edge holds the clock trunk, the egress port buffers and the
register slices. A strip of 5.9 um of rows north of the row holds the ingress
port buffers.

.. list-table:: Partition origins (lower left corner, um, run 017)
   :header-rows: 1

   * - instance
     - x
     - y
   * - ``u_group0``
     - 25.920
     - 15.120
   * - ``u_group1``
     - 150.336
     - 15.120
   * - ``u_group2``
     - 274.752
     - 15.120
   * - ``u_group3``
     - 399.168
     - 15.120
   * - ``u_group4``
     - 523.584
     - 15.120
   * - ``u_group5``
     - 648.000
     - 15.120
   * - ``u_group6``
     - 772.416
     - 15.120
   * - ``u_group7``
     - 896.832
     - 15.120

Origins are snapped to 1.728 um across and 2.16 um up, so that every
partition pin lies on a track of the top.

Partition
~~~~~~~~~

A partition is 114.372 by 114.210 um with a core of 112.2 um square, which
started placement at 52.3% utilization and ended at 65.0% (run 017). The
528-bit datapath runs north to south down the middle. The two sink SRAMs stack
on the west edge, mirrored so that their pins face east, and the source and
carry SRAMs stack on the east edge in R0. ``rx_*`` pins are on the north edge
and ``tx_*`` on the south edge, both on M5 at a 0.192 um pitch. The control
pins are on the west edge below the sink SRAMs, ``scan_out`` is on the east
edge and ``clk`` at the centre of the south edge.

Pins
~~~~

.. list-table:: Pin edges of ``oam_egress`` (run 017)
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - ``rxG_valid``, ``rxG_path``, ``rxG_data`` (4,288 pins), each straight
       above the partition pin that it feeds
     - M5
   * - south
     - ``txG_valid``, ``txG_path``, ``txG_data`` (4,288 pins), each straight
       below the partition pin that drives it
     - M5
   * - west
     - from the top down: ``s_axi_*``, ``irq``, ``rpt_in_*``, ``rpt_out_*``,
       ``axi_phase``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``rst_axi_n``, ``rst_core_n`` (176 pins, 0.672 um apart)
     - M4
   * - west, near the southwest corner
     - ``clk`` at y = 7.568 um, in the middle of the spine
     - M6

Place the fabric that drives the ingress streams above the block and the
egress shim below it. The stream pins of group G span about 103 um above and
below partition G. The AXI host, the interrupt controller and the report port
of the ingress instance connect at the west edge. The stream budgets leave
only 500 ps and 400 ps outside the block, so keep the fabric's and the shim's
registers close to their edges.

Clock
-----

``clk`` is the only clock. Drive it at 1.0 GHz into the M6 pin at the west
edge. Inside, a balanced trunk runs along the spine on M6 and M7 to the clock
pin at the centre of each partition's south edge, and each partition has its
own tree on M5 and M6. The AXI clock comes from a divide-by-2 flop behind the
``clock_mux`` wrapper, clocked from a branch of the west block's trunk run so
that the AXI flops land near the core flops.

The limits at the slow corner are 600 ps from the pin to any flop (715 ps
through the divider), 100 ps of skew over the block and 80 ps within a
partition. Run 042 meets all of them. Its latest core register lands 36.5 ps
inside 600 ps, within the 30 ps margin that the plan keeps for your clock
source and board.

.. list-table:: Late clock arrivals from ``clk`` in ps, flat timing with extracted parasitics (run 042)
   :header-rows: 1

   * - corner
     - partition flops
     - top core registers
     - latest AXI register
     - divider flop
     - skew, block
     - skew, one partition
   * - slow
     - 524.0 to 563.5
     - 514.8 to 559.1
     - 600.4
     - 449.6
     - 85.6
     - 33.9
   * - typical
     - 424.9 to 456.2
     - 413.4 to 448.7
     - 480.1
     - 368.1
     - 66.8
     - 26.9
   * - fast
     - 373.6 to 401.0
     - 359.6 to 390.6
     - 416.6
     - 325.6
     - 57.0
     - 23.6

The block's skew counts every core and AXI register. The divider flop is the
source of the AXI clock and is judged with the AXI clock's path, not as a
register. In flat timing the trunk reaches the partition clock pins at 373.4
to 378.9 ps at the slow corner, and the partition's flops land 150.6 to
184.6 ps after their pin (run 042). Timed alone, and counted from its pin,
the partition's tree adds 154.4 to 188.3 ps at the slow corner, within the
partition tree's budget of 190 ps, with the 25 ps edge of the BUFx2 that its
constraints put on the pin, where the trunk gives 10.3 to 10.8 ps. Each level's views include an
insertion file for each corner with these arrivals (see Hand-off views).

Clock slew is limited to 60 ps on every clock net. In run 042 every pin of
both levels meets it: 56.8 ps at worst, at a top clock buffer, and 51.7 ps
inside each partition copy.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, taken midway between early and late, at each corner. In the SDC
this is the ``-reference_pin`` that sign-off's ``at_mean_arrival`` adds after
the tree is built. To use the budgets, you must clock the flops outside the
block so that they see ``clk`` at that mean arrival. For the AXI ports the
reference is the AXI clock's own mean arrival.

.. list-table:: Mean clock arrival used as the port reference, in ps (``mean_clock_arrival`` on run 033's final top, one corner a session)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 499.3
     - 402.1
     - 351.1
   * - ``clk_axi``
     - 545.7
     - 437.4
     - 380.0

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``rxG_*``
     - ``clk_core``
     - 500, 50
     -
   * - ``txG_*``
     - ``clk_core``
     -
     - 400, 0
   * - ``rpt_in_valid``, ``rpt_in_path``, ``rpt_in_rei``, ``rpt_in_rdi``,
       ``rpt_out_ready``
     - ``clk_core``
     - 550, 50
     -
   * - ``rpt_in_ready``, ``rpt_out_valid``, ``rpt_out_path``,
       ``rpt_out_rei``, ``rpt_out_rdi``
     - ``clk_core``
     -
     - 550, 0
   * - ``s_axi_*`` inputs
     - ``clk_axi``
     - 900, 50
     -
   * - ``s_axi_*`` outputs, ``irq``
     - ``clk_axi``
     -
     - 900, 0
   * - ``axi_phase``
     - ``clk_core``
     -
     - 550, 0
   * - ``scan_in``, ``scan_en`` (shift mode)
     - ``clk_shift``
     - 5000, 50
     -
   * - ``scan_out`` (shift mode)
     - ``clk_shift``
     -
     - 5000, 0

Inputs are timed with a BUFx2_ASAP7_75t_R driving them and outputs with a
2 fF load. Every port that switches has a buffer beside its pin. In
functional mode the scan ports carry no data and have 100 ps each way.
``test_mode`` is a constant in each mode. The reset pins are asynchronous.
Each has at most 500 ps from the pin to its synchronizer's first stage, and no
hold check.

AXI clock phase
~~~~~~~~~~~~~~~

The AXI ports are timed against the block's divided clock, so your AXI host
must run at 500 MHz from the same source as ``clk`` and launch and sample at
the rising edges of the block's AXI clock. ``axi_phase`` shows you which core
edges those are. It is a core-clock register, 1 in every core cycle that
begins with a rising edge of the AXI clock. When you sample it as 1 at a core
edge, the next core edge is an AXI rising edge. While both resets are
asserted the divider is held and ``axi_phase`` is 0, so align your host after
the resets are released. A reset of one domain alone never stops or shifts
the AXI clock. Your host can present the address and the data of a write in
either order and in different cycles, and the slave takes each at its own
handshake (see the interface, *AXI slave*).

Latency
~~~~~~~

Every ``rxG`` word leaves on ``txG`` exactly 8 cycles later, which is the
latency that the shim's calendar uses. The project's latency check counts 8
registers on every ``rx`` to ``tx`` path of the final netlist (run 017). The
register spine moves every signal by one partition per cycle, so partition *g*
takes a report from the report port 2 + *g* cycles after it is taken and a
core reset 4 + *g* cycles after the pin. An AXI access is counted from the
accepting AXI edge to the first AXI edge that samples the response. The
interface specification bounds it at 64 core cycles to a top register or a
partition's flop register. The bench measures 8 core cycles to a top register
and 12 + 2\ *g* to a flop register of partition *g* (run 021).

Alarm and interrupt
~~~~~~~~~~~~~~~~~~~

The default changed in release 1.2. In release 1.1 every pending change bit of
a path, the APS change included, set the partition's alarm and so
``IRQ_STATUS`` and ``irq``. In release 1.2 an APS change still sets its
pending bit (``PATH_STATUS`` [8]) but raises the alarm only while the APS
alarm enable, bit [8] of the partition's ``ALARM_STATUS``, is 1, and the
enable is 0 after reset. To keep release 1.1's behaviour, write 0x100 to
``ALARM_STATUS`` of every partition you use (AXI address 0x801C + 0x1000 *g*)
after every core reset, because a core reset clears the enable. The bit reads
back as 0 in release 1.1, which tells a driver which release it runs on. The
interface specification (*Alarm*) gives the exact cycles at ``alarm``,
``ALARM_STATUS``, ``IRQ_STATUS`` and ``irq``.

Loss of OAM switch
~~~~~~~~~~~~~~~~~~

In release 2.0 a ``LOOAM_LIMIT`` of 0 declares LOOAM at every word without a
basic OAM block, so a path that carries no basic OAM blocks by design shows a
false LOOAM that software cannot turn off. From release 2.1 a limit of 0 turns
LOOAM detection off for every path of that partition: each path's next word
clears a LOOAM state that is set (with a LOOAM change bit, ``alarm`` and an
RDI report of 0 if SF falls), and no word sets one. The word count goes on, so
a later non-zero limit acts at once on a path that has been without OAM for
that long. The limit acts only through words: a path that carries no word
keeps its LOOAM state, SF and the RDI that it sends until its next word or a
partition reset. Every non-zero limit acts as in release 2.0, and the reset
value is still 768. Bits above [9] of a write are ignored, so a write of
1,024 also turns LOOAM off. The interface specification (*Loss of OAM
limit*) gives the exact cycles.

No register tells release 2.0 from release 2.1: the two differ only in what
words do at a limit of 0. Take the release from the identification of the
device that holds the block. Do not write 0 to find out on a running device,
because release 2.0 then declares LOOAM on nearly every path that carries
words and sends RDI to every far end.

Open items
~~~~~~~~~~

- Flat timing across the hierarchy meets setup and hold at every port in
  run 033 (``rx`` hold by 17.0 ps and ``rx`` setup by 42.0 ps at their worst
  corners and modes; run 029: 19.7 and 20.1 ps), so the ``rx`` hold budget of
  50 ps stands. Up to run 028 the
  top's registers sat about 20 ps before the partitions' flops, and flat
  timing, which takes its port reference over every register, missed setup
  on ``rpt_out_ready`` by up to 12.2 ps.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low. Each is
brought onto ``clk`` by a two-flop synchronizer and then applied
synchronously, so ``clk`` must run for the whole reset. At power-up, assert
both together, hold them for at least the minimum length below with ``clk``
running, and release them in either order. After that you can reset either
domain alone, and the other keeps running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length at the pin
     - while asserted
   * - ``rst_core_n``
     - 32 core cycles
     - the streams drop ``rx`` words and hold ``tx*_valid`` low, the report
       port holds ``rpt_in_ready`` and ``rpt_out_valid`` low, the AXI slave
       holds its ready outputs low, and an AXI transaction in flight ends
       with SLVERR. The top registers and every partition return to their
       reset values.
   * - ``rst_axi_n``
     - 32 core cycles
     - the AXI slave holds its ready and valid outputs and ``irq`` low
   * - both
     - 32 core cycles
     - the divider is held at 0 and ``axi_phase`` is 0

The length covers the synchronizer, the spine stages, the eight-stage
pipeline and the register bus handshake. For a core reset that falls in cycle
*a* and rises in cycle *r*, the logic is in reset from cycle *a+3*,
``rpt_in_ready`` is low from cycle *a+3*, partition *g* is in reset from cycle
*a+5+g*, and stream *g* accepts words again from cycle *r+5+g*. The AXI slave
accepts no request at an AXI edge that ends a cycle from *a+2* on, for either
reset, which is a cycle before the logic behind it enters reset, and a request
still outstanding in cycle *a+3* of a core reset ends with SLVERR. Its outputs
come back one AXI cycle after the logic's release, in cycle *r+4* or *r+5*
(see the interface, *Top timing*). The plan, *Resets*, gives
the cycle in which the stretched AXI reset is released. After an AXI reset
alone the slave keeps its ready outputs low until any request still in the
core domain has answered.

Test
----

There are two modes, and both test pins are constants within each.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - functional
     - 0
     - 0
     - ``clk`` at 1.0 GHz, AXI domain on the divider
   * - scan shift
     - 1
     - 1
     - ``clk`` at 100 MHz for every flop

In shift, ``test_mode`` selects ``clk`` for the AXI domain through the clock
mux, and ``scan_en`` selects SI at every scan flop and opens every clock gate
through its test enable. Tie both low in functional use. Change ``scan_en``
only at the shift rate. The flow times it as a 10-cycle path from the pin, so
it must be stable 10 core cycles before the edge at which it takes effect.
Sign-off times the two modes only, so a capture cycle (``scan_en`` low with
``test_mode`` high) and the switch between shift and capture are not timed.

Scan chains
~~~~~~~~~~~

Chain *i* enters at ``scan_in[i]``, runs through chain *i* of every partition
from ``u_group0`` to ``u_group7``, then through the top's own segment *i*,
which runs west along the spine and ends in the west block, and leaves at
``scan_out[i]``. The chains are stitched by location after global placement,
so their order and length change with each layout. Take them from the final
netlists, which ``make scan-oam_egress`` traces into
``build/oam_egress/scan/chains.json``.

.. list-table:: Chains of main's layouts: flops in each partition copy, flops in the top segment, shift cycles (run 051)
   :header-rows: 1

   * - chain
     - standard
     - derivative
   * - 0
     - 978, 280, 8,104
     - 1,230, 280, 10,120
   * - 1
     - 978, 281, 8,105
     - 1,230, 281, 10,121
   * - 2
     - 978, 280, 8,104
     - 1,231, 280, 10,128
   * - 3
     - 979, 281, 8,113
     - 1,230, 281, 10,121
   * - 4
     - 978, 281, 8,105
     - 1,230, 281, 10,121
   * - 5
     - 978, 280, 8,104
     - 1,231, 280, 10,128
   * - 6
     - 978, 283, 8,105
     - 1,230, 283, 10,121
   * - 7
     - 979, 281, 8,113
     - 1,231, 281, 10,129

Segment 6 of the top holds the two falling-edge flops (SDFLx1) of the reset
block, each right after its own rising-edge first stage. Such a flop takes its
neighbour's new value half a cycle later and adds no shift cycle, so chain 6
shifts in two cycles fewer than its flop count.

Every link runs from a flop's QN to the next SI, so a chain with an odd
number of flops delivers the complement of what you shift in. At 100 MHz the
longest chain loads in 81.1 us (standard) or 101.3 us (derivative). A chain
never ends on a synchronizer's first stage, and the top's segments end beside
the scan pins, so ``scan_out`` is driven from the west block. The scan shift
simulation (make ``scan-oam_group`` and ``scan-oam_egress``) checks that every
chain flushes, with zero delay.

Power
-----

Each level has its own grid, and the top's lands on the partitions' M6 pins.

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - follow-pins on every row
     - follow-pins on every row of its own areas
   * - M5
     - 0.12 um straps every 3.6 um, every 1.08 um over the SRAMs
     - 0.12 um straps every 5.4 um in its own areas
   * - M6
     - 0.288 um straps every 5.4 um, which are the supply pins
     - 0.288 um straps every 5.4 um in its own areas
   * - M7
     -
     - 0.544 um straps every 10.8 um, and every 2.16 um for each rail over
       the partitions
   * - M8
     -
     - a mesh of 2 um straps, each rail every 6 um
   * - M9
     -
     - for each rail, bundles of three 2 um straps 7 um apart, 40 um apart,
       which are the block's supply pins

Each rail has its own grid of 16 um bumps at a 40 um pitch, offset by half a
pitch from the other rail's. VDD bumps sit at x = 30.54 + 40i and
y = 27.9 + 40j um and VSS bumps at x = 10.54 + 40i and y = 7.9 + 40j um, each
over one M9 bundle. Sign-off feeds each bump at five points on each of its
three straps.

The static drop limit of 2% per rail is shared out as 0.4% inside a partition
and 1.6% at the top, because the drops of the two levels add. Each SRAM is
taken at 3 mW.

.. list-table:: Static IR drop (``signoff``, run 017)
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - partition
     - 0.4%
     - 0.330% (estimate)
     - 0.32% (estimate)
   * - top
     - 1.6%
     - 1.219%, 8.53 mV (estimate)
     - 1.216%, 8.51 mV (estimate)

The partition's figures rest on the SRAM's typical-only model, and the top's
on the partitions' abstracts and their measured power. At the typical corner
on the bench workload a partition draws 62.3 mW, about 34 mW of it in the
SRAMs, and the whole block 504.3 mW (run 017, estimates).

Keep-outs and layers
--------------------

The LEF abstract blocks M1 to M9 over the whole outline, so route nothing of
the chip over the block. Its supply pins are the M9 straps.

Inside the block, each partition owns M1 to M6 within its outline, and the
top's signals cross the partitions on M7 only. Rows stop 5 um beside each
partition and 1.08 um above and below it, so the channels hold no cells. The
top's grid stops 0.27 um from each partition. Inside a partition, no row runs
within 1.5 um of an SRAM, and global placement keeps a 2 um strip free along
each SRAM's pin edge for the buffers that its inputs need.

Signals route on M2 to M6 in a partition and on M2 to M7 at the top. Clock
trunks keep to M5 and M6 in a partition and to M6 and M7 at the top, and at
least 90% of the trunk length must lie on them. Run 026 has 94.4% of
4,200.9 um at the top and 90.5% of 3,905.8 um in a partition.

Spare cells
-----------

Both levels carry spare cell groups in their base layers for a metal-only
ECO. Each group holds an INVx2, INVx4, BUFx2, BUFx4f, NAND2x1, NOR2x1, AND2x2,
OR2x2, AO22x1, OA22x2, XOR2x1 and SDFHx1, all LVT, and a TIELOx1 and a TIEHIx1.
The partition has 64 groups on an 8 by 8 grid, so that every core site lies
within 14.3 um (Manhattan) of a group (runs 038 and 042), and the top has 12, one
beside each register spine slice, the AXI slave, the alarm aggregator, the
report port and the register bridge.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
   * - ``oam_group``
     - 64
     - 896, 1.8% of the placed cells
     - 101.7 um2
   * - ``oam_egress``
     - 12
     - 168
     - 19.1 um2

Every spare cell is named ``spare_<group>_<kind>`` and is FIRM. The gates and
tie cells are ``dont_touch``. Every gate input and every flop's D sit on the
group's low tie net (``spare_<group>_tie_low``), and every gate output and the
high tie output are open. A spare is free while all its inputs are still on
that net. Each spare flop is clocked from the nearest leaf of the clock tree
(at the top, the AXI slave's from the AXI clock), and sits in the nearest scan
chain with its SE on the scan enable, so that a change that uses it touches
neither the tree nor the chains: take D off the tie net and load QN, which
already drives the next flop's SI. A held 1 comes from the group's TIEHIx1.

The spare checks write the list of every spare cell (name, kind, place,
orientation, clock net, scan nets, group, and whether it is free or used)
into each level's ``*_spares.csv`` beside the other views. Release 2.1 uses 11 spares of the partition, in groups 41, 42, 49 and
50 near (30, 86) um: four NAND2x1, two AND2x2, one INVx2 and four OR2x2. The
top's spares are all free. The plan's *Metal-only ECO*
gives the procedure for a change and its sign-off goals.

Hand-off views
--------------

``make views`` builds the derivative's views of both levels into
``build/oam_group128/views/`` and ``build/oam_egress128/views/``, and ``make
views-standard`` the standard part's into ``build/oam_group/views/`` and
``build/oam_egress/views/`` (release 2.1's exact views come from its own
commit). The top's views are built on the partition's,
so make builds the partition's views first, in a make of their own. Every
timing view carries the long-life grade.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - what it assumes
   * - GDS
     - ``<level>.gds``
     - the flow's final stage streams the routed database, and the top merges
       the partition's GDS
     - the SRAM cells are empty, because the kit's SRAM has no layout
   * - LEF abstract
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
     - pins as placed, every used layer blocked over the whole outline
   * - Liberty, slow, typical and fast
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` on the routed database with its SPEF, one
       corner per session, constraints read without port drivers
     - the grade's derates, and the SRAM's typical-only model with 10% more
       derate (estimates). The top's model is for functional mode only. The
       partition's setup and hold values are measured in a derated session
       and written over the model's, because ``write_timing_model`` leaves
       out every derate. ``make check-views`` compares the top on these
       views with flat timing at each corner (run 023).
   * - clock insertion, slow, typical and fast
     - ``<level>_insertion_slow.tsv``, ``_typical.tsv``, ``_fast.tsv``
     - the same session as each Liberty view: the late arrival of the rising
       edge at every register and SRAM clock pin, counted from the clock
       port, as earliest, mean and latest for each clock. The top's file
       leaves out the partitions, which have their own, and the divider
       flop, whose clock pin belongs to the AXI clock's path
     - the grade's derates and an ideal slew at the clock port. The
       Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path`` are
       the model's underated delays, about 20 ps below these at the slow
       corner, so the top balances its own registers to this file
   * - netlist without power pins
     - ``<level>.v``
     - the flow's final netlist
     - the top's netlist instantiates ``oam_group``, whose netlist is the
       partition's view
   * - netlist with power pins
     - ``<level>_power.v``
     - the final database written with its supply connections
     - the same netlist as ``<level>.v`` with ``VDD`` and ``VSS``
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the flow's extraction of the final database
     - the kit has one set of extraction rules, so the three files hold the
       same extraction
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``constraints/<level>.sdc`` read for each mode on the routed
       database and written out
     - the port budgets taken against the built tree's mean arrival
   * - grade script
     - ``flow/grade.tcl``
     - committed, and sourced by both SDCs
     - late cell derate 1.113, late net derate 1.05, early derates 0.95,
       slew limits of 120 ps on data and 60 ps on clock nets, the trunk
       layers of each level. Your chip timing must source it.
   * - trunk layer report
     - ``build/<level>/checks/layout/trunk_layers.rpt``
     - ``make checks-<level>`` on the final database
     - the trunk is every clock net above the leaf nets

128-path derivative
-------------------

The derivative monitors 128 paths in each partition instead of 64, with
release 2.1's function. Its top is ``oam_egress128`` and its partition
``oam_group128``, which wrap ``oam_egress`` and ``oam_group`` with ``PATHS``
set to 128. Its ports have the standard part's names, widths, clocks, edges
and port budgets, so you connect it in the same way, at the pin positions of
its own outline.

The standard part sends 0 in ``rpt_out_path[6]`` with every report. In the
derivative the bit is live and carries bit 6 of the path, so connect it to the
ingress instance and time it like the other bits. In the same way
``rpt_in_path[6]`` = 1 names paths 64 to 127 of the group in [9:7], where the
standard part takes such a report and ignores it. A driver can tell the two
products apart from ``GROUP_INFO``, which reads 128 in the derivative and 64 in
the standard part. The interface specification (*Paths per partition*) lists
every address and range that changes.

The plan gives the derivative's sizes and derives its partition and top
outlines from its own netlist. The figures elsewhere in these notes are the
standard part's.

The derivative is not signed off (run 051). Its partition misses the 120 ps
data slew on 8 pins (140.1 ps), its 190 ps tree budget (223.9 ps) and the 60
ps clock slew at 42 pins, and the top misses the core insertion (up to 659.6
ps against 570 ps), the clock slew at the copies' pins, and the 5 ps agreement
between the partition's model and flat timing at the ``rx`` pins (up to 9.6
ps). Setup, hold and IR drop pass at both levels, and block-wide skew and the
AXI registers at the top. Its timing views are that run's and carry those
misses. Its 128-path top bench sweeps the per-path registers over part of the
paths of each group, to stay within the bench's time, and four of the 30 drawn
mutants and four of the 20 control mutants survive there (the bars are 26 and
14); the partition bench covers every row.

Known weaknesses
----------------

The weaknesses below are known on main (runs 044 to 049). None of them fails
a check but the equiv row, and each one limits what a check or a figure
shows.

.. list-table::
   :header-rows: 1

   * - weakness
     - effect
     - what would close it
   * - The 2-cycle multicycle exception from the AXI forcing flops
       (``u_axi_slave.ready_allowed`` and ``valid_allowed``) to the AXI pins
       rests on a premise that the assertion
       ``forcing_two_cycles_before_axi_edge`` checks in every top bench run.
       No proof covers it. The ``overlap`` run overlaps both resets by one,
       two and three core cycles at each divider phase and in both orders.
       Before the fix the premise broke for an overlap of one core cycle
       (run 012) and for one of two cycles (run 021).
     - A reset sequence that the bench does not produce could let a forcing
       flop change one core cycle before an AXI edge. Sign-off times these
       paths with the exception, so it would not report that.
     - A formal proof of the assertion over every reset sequence and
       divider phase would close it.
   * - The edge copies of the reset pins (``u_core_edge_sync`` and
       ``u_axi_edge_sync``) reach the AXI pins and flops under a multicycle
       of a core cycle and a half, whose premise the assertion
       ``edge_copy_steady_before_axi_edge`` checks in every top bench run.
     - The premise follows from the second stage's enable and the divider,
       but no proof covers it, as for the forcing flops above.
     - A formal proof over every reset sequence and divider phase would
       close it.
   * - The 128-path top bench presents each request of its reset sweeps
       (``accept_core``, ``accept_axi``) at one AXI edge only, to stay within
       the bench's time (run 049).
     - Each request meets one turn of the slave at 128 paths. The reset fall
       still covers every cycle and both divider phases, and the 64-path
       bench presents each request at two edges.
     - A longer bench outside CI would close it.
   * - The top's synthesis hook finds the edge copies' first stages by the
       front end's cell name (``$driver$stage1``) to keep them apart from
       the synchronizers' first stages.
     - If the front end names them otherwise, synthesis merges each pair
       again. The crossings check and the scan stitch then stop the run, so
       it cannot pass unseen.
     - A keep attribute in the RTL would close it, if the front end passes it
       to the cell.
   * - The lost reset of the partition's ``u_source.state_forward1_taken``
       survives as a mutant in the control draw and has no test (run 021).
     - The partition scores 95% (19 of 20) on control mutants. The flop is
       reloaded every cycle, and the value that it takes in reset only
       selects the forwarded state for the stage-4 slot of the first cycle
       after the reset, which never holds a valid word or a diagnostic read.
       No bench run can show it.
     - A sequential equivalence proof of the mutant against the RTL at the
       partition's ports would close it.
   * - The lost reset of the top's ``u_reg_bridge.bus_write`` survives as a
       mutant and has no test (run 021).
     - It is one of the two survivors behind the top's score of 93.3% (28 of
       30). The flop is read only beside the request's valid flag, which the
       next request sets together with it, so no bench run can show it. It
       was proved equivalent on the frozen RTL, but the proof did not finish
       on the pipelined spine.
     - An equivalence proof that finishes on the pipelined spine would close
       it.
   * - Bit 25 of a partition's REI count stuck at 0 survives as a mutant in
       the top's draw and has no test (run 021).
     - It shows only after 2^25 counts on one path, which takes at least
       2,236,963 basic OAM blocks with REI 15, about 36 million cycles at the
       least spacing. No bench run is that long, so the bench does not check
       that bit of ``REI_COUNT``.
     - A bench run of that length on one path would catch it. It must run
       outside CI because of its length.
   * - The scan shift simulation (``make scan-oam_group`` and
       ``scan-oam_egress``) runs with zero delay and checks that every chain
       flushes, not the values that a capture loads.
     - It shows that every chain of the final netlists is connected and
       shifts. Shift timing rests on sign-off's shift mode alone, and capture
       is neither simulated nor timed (see *Test*).
     - A simulation of the final netlists with delays from the layout that
       captures and compares values, for example with ATPG patterns, would
       close it.
   * - Neither SPEF file annotates the 9,568 nets at the partitions' edges,
       so flat timing adds the wire capacitance of both files to each of them
       as a lumped load, without its resistance (run 029).
     - A long net at a partition edge reads a few ps fast in flat timing and
       on the flat side of the view check.
     - Each edge net needs both parts of its parasitics with their
       resistance, from stitched SPEF files or a flat extraction of the
       block.
   * - The seven sliced stage registers (``g_stage1_gate`` to
       ``g_stage7_gate``) repeat one pattern of a clock gate and its slice of
       flops, which a module could hold. ``duplicates`` lists it.
     - The function and the figures are not affected, but a change to the
       pattern must be made in seven places.
     - One module can hold the gated slice. That is an RTL change after the
       freeze, so both levels must then be rebuilt and signed off.
   * - The stage-3 forwarding select repeats in the sink's state, in its
       counters and in the source. ``duplicates`` lists it.
     - The function and the figures are not affected, but a change to the
       forwarding must be made in three places.
     - One module can hold the select, with the same rebuild as in the row
       above.
   * - The flow's stage stamps hash the project's inputs and settings, but
       not the installed tools or the platform's files.
     - An update of the tools or of the ASAP7 platform restarts no stage, so
       a build folder can hold stages built by different versions. Start
       from an empty build folder after such an update.
     - The first stage's hash should also cover the tools' versions and the
       platform files.
   * - A change to a flow file while a build of the same folder runs makes
       the next make of that folder rebuild from the changed stage (run 026).
     - At the top this can cost hours. In run 026 a change to the top's clock
       scripts during the build restarted its clock tree. Build from a
       checkout that is not edited while make runs.
     - Each stage should run from a copy of the flow files taken when make
       starts.
   * - The global router gives some partition clock nets guides below M5
       unless they carry a non-default rule, for a reason not traced (run
       032).
     - The partition's trunk share rests on the triple-spacing rule on its
       95 trunk nets. Without it run 027 had 89.9% against the 90% target,
       and with it run 033 has 91.5%.
     - The cause must be traced, so that the router holds every clock net to
       M5 and M6 without the rule.
   * - The output net of ``g_stage2_gate[0]`` still takes about 70 um of M2 to
       M4 guides, which come from the incremental global route after timing
       repair (run 032).
     - That wire counts against the partition's trunk share, which is 1.5
       points above its target.
     - The incremental route after repair must be traced and held to M5 and
       M6 for this net.
   * - ``signoff`` holds the nets under the trunk rule to the LEF's spacing,
       not the rule's (run 033).
     - Only the router keeps the triple spacing, so a trunk net routed closer
       would still pass. The rule keeps coupling off the trunk and brought
       every partition register about 10 ps earlier (run 032), which the
       partition's insertion figure includes.
     - A project check should measure the routed trunk nets against the
       rule's spacing.
   * - The partition's tree figure counts from its clock pin with the 25.0 ps
       edge of the BUFx2 that its constraints put on the pin (runs 032 and
       033).
     - The figure (187.4 ps against the 190 ps tree budget) bounds a placed
       copy only while the trunk gives that copy's pin a sharper edge. In run
       033 the trunk gives 10.3 to 11.0 ps, and the top's insertion check
       (commit 65338db) judges each copy's pin edge against 25.0 ps.
     - Inside this block the top's check closes it. If you place the
       partition under another clock tree, hold its pin's edge to 25 ps or
       time the partition again with your edge.
   * - The one-cycle ``IRQ_STATUS`` value of the interface's *Alarm* section
       is tested only in release 2.1's patched top bench (the ``looam`` case
       of the ``aps_alarm,looam`` run), not in release 2.0's locked bench
       (runs 035 and 044).
     - The patched bench times a write's arrival at a partition from its
       effect on the output stream (9 cycles for partition 6 and 10 for
       partition 7 in the RTL), and then shows ``irq`` for exactly cycles
       *n+16* and *n+17* when the one-cycle value falls in a cycle with
       ``axi_phase`` 1, and no change when it falls in one with ``axi_phase``
       0. Release 2.0's bench cannot change, so its sign-off does not cover
       the case.
     - Take the case into the base bench when the bench is next unlocked.
   * - The metal-only ECO procedure (``flow/lib/eco_change.tcl``) has been
       signed off on one change, release 2.1's (runs 044 and 045).
     - Each route session takes 20 to 30 minutes however small the change,
       and a first choice of gating point (the AND3's third term) routed and
       met timing but failed equivalence, because synthesis shares that term
       with a diagnostic read's current state. The stage finds its points by
       structure and stops unless they are as the plan describes, so a
       rebuilt netlist with other sharing stops the stage, not the chip.
     - Equivalence of a candidate gating point on the netlist before the
       route would save a route session.
   * - The spare flops are FIRM but not ``dont_touch``, because the resizer
       cannot put a hold buffer on a ``dont_touch`` flop's scan input (run
       038).
     - A step that sized or removed a flop could change a spare flop. No step
       of the flow does, and the final spare checks fail on a spare of
       another master, place or connection.
     - A resizer setting that keeps a cell's master and place while it may
       buffer the cell's input nets.
   * - ``signoff``'s equiv leaves the AXI slave's spare flop undecided (runs
       038, 042, 044 and 045, and with ``signoff`` 1.6d), because it is an
       added register on the divided clock.
     - The top's ``signoff`` cannot pass while the flop is there, so the
       tops of releases 2.0 and 2.1 end SIGNOFF OPEN and their
       ``--release`` fails; the row is listed as a tool fault for each
       configuration, and the spare check shows its pins in place.
     - A fix of the tool, or an equivalence setting for registers added
       after synthesis.
   * - The top's spare groups stand at the centre of each unit's named cells
       after global placement (run 038).
     - A unit whose logic is mostly unnamed gates may lie off that centre; the
       alarm aggregator has 18 named cells.
     - Place the groups by the cells that the unit's registers drive.
   * - No register tells release 2.0 from release 2.1 (design review L-6).
     - A driver must take the release from the device's identification.
       Writing 0 to ``LOOAM_LIMIT`` to probe it declares LOOAM on nearly
       every path of a release 2.0 partition that carries words.
     - A release bit in ``GROUP_INFO``, which needs a change of the register
       map and a new sign-off.
   * - At a ``LOOAM_LIMIT`` of 0 a path that carries no word keeps a LOOAM
       state that was set, with its SF, RDI and defect-second flag, until its
       next word or a partition reset (design review L-2).
     - Software cannot clear such a path's LOOAM by the limit alone. The
       interface states it, and the patched benches check it.
     - A clear of every path's LOOAM state when the limit is written 0,
       which the SRAM-held state does not allow without a sweep of the
       paths.
   * - Release 2.1's decode adds up to 14 um of wire to each ``LOOAM_LIMIT``
       flop's QN net, whose SDFHx1 driver has five to seven loads (run 044).
     - The worst of those slews is 99.6 ps at the slow corner with the
       grade, against 120 ps. A next change on the same nets has little
       room.
     - A spare buffer beside the flops for the decode's inputs.
