Design review
=============

The plan was reviewed by reading it against the requirements before any
design work. Each finding below gives the failing case, its severity, the fix
that the specification now carries and the test or run that must show it. A
second reading of the plan added the cases under `Second review`_, and a
reading of the changed text for the pipelined spine and the divider's extra
held cycle added those under `Spine and forcing review`_. The clock plan of
runs 019 and 020 (the scripted partition tree, the rebuilt trunk and the
insertion budget) was read the same way, and its findings are under
`Clock plan review`_. The partition tree's budget counted from the clock pin
(run 032) was read against the requirements and the changed clock sections,
and its findings are under `Pin reference review`_. The APS alarm enable of
release 1.2 (the interface's new text and the plan's ECO section) was read
against the requirements before its ECO script was written, and its findings
are under `APS alarm enable review`_. Release 2.0's spare cells, its clock
changes and the metal-only ECO procedure (the plan's Clocking, Spare cells
and ECO sections) were read against the requirements before their scripts
were written, and the findings are under `Spare cell and clock review`_.
Release 2.1's loss-of-OAM switch (the interface's new section and the plan's
ECO section) was read against the requirements before its ECO script was
written, and the findings are under `Loss-of-OAM switch review`_. The
128-path derivative (the plan's section of that name and the interface at 128
paths) was read against the requirements before its floorplan scripts
changed, and the findings are under `Derivative review`_.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Path 9's outgoing REI holds 3. A word of path 9 reads 3 while the
       report sender sends 3 and clears it. A write-back of 3+2 makes the far
       end count 8 errors for 5. The same overwrite loses incoming reports,
       register clears and the tick's roll.
     - high
     - Per-path flops take set, clear and increment commands and compute the
       next value from their own value. The interface specification gives
       the outcome of every pair of commands that meet.
     - ``oam_group_tb`` run ``meets``
   * - DR-2
     - Four paths share the calendar, so each recurs every 4 cycles. The
       carry chosen in stage 5 is written one edge after the other SRAMs, and
       the next word of the path reads the old payload.
     - high
     - The carry SRAM is read and written one stage later, with distances 1
       to 3 forwarded from the stage-5 carry register and a history register.
     - ``oam_group_tb`` run ``forwarding``
   * - DR-3
     - At one word per cycle a register read that waits for an idle slot
       never gets one, and a tick that rolls counters in SRAM skips paths
       without words.
     - high
     - The counter SRAM is used only by words with a basic OAM block, whose
       least spacing is 16 words, and free cycles serve reads through the same
       forwarding. The one-second flags are per-path flops rolled in one
       cycle.
     - ``oam_group_tb`` run ``workload``
   * - DR-4
     - A core reset in mid-traffic leaves a carry valid, and random SRAM
       contents after power-up insert garbage and count false errors.
     - high
     - Path valid flops, cleared by reset, make stage 3 substitute zeros.
       Every clock gate enable includes the reset.
     - ``oam_group_tb`` run ``reset``; gate simulation from random starts
   * - DR-5
     - An idle in lane 3 is replaced by the new block, but whole-word parity
       puts lanes 4 to 7 into its BIP8.
     - medium
     - Stage 3 passes per-lane folds and prefix parities, and the BIP8 covers
       the accumulator, the carry and the lanes ahead of the block.
     - ``oam_group_tb`` run ``lanes``, checked by the model's output BIP8
       sink
   * - DR-6
     - One power-on reset drives both pins. The divider stops, the AXI flops
       see no edge and ``rvalid`` may power up at 1.
     - high
     - Both pins are synchronized on ``clk``, the divider is held only while
       both are asserted, and the AXI flops' reset is stretched past the
       divider's restart.
     - ``oam_egress_tb`` run ``rst_both``; four-state reset simulation
   * - DR-7
     - A core reset clears a read in the spine and ``rvalid`` never rises.
       An AXI reset alone lets an old response complete the next read.
     - medium
     - A core reset ends an accepted transaction with SLVERR, and requests
       carry a sequence number.
     - ``oam_egress_tb`` runs ``xfer_core`` and ``xfer_axi``
   * - DR-8
     - RVT clock buffers over the 865 um trunk and a 7,700-sink tree give 652
       to 775 ps of insertion.
     - high
     - SLVT clock buffers in the tree builder's list, LVT first for flops,
       M6 wire estimate, budgets of 320, 230 and 50 ps.
     - the insertion and skew script (``make checks-oam_group``,
       ``checks-oam_egress``) at every corner: the routed partition's tree
       reaches 239.7 to 305.6 ps late at the slow corner, skew 65.9 ps (run
       008); with the stage gates split in four it reaches 282.5 ps latest
       and 256.5 ps mean on the flow's parasitics (run 015). The rebuilt top
       trunk reaches the partition pins at 378.1 to 384.1 ps (run 016), at the
       floor that a repeated M6 line of 960 um allows (313 to 354 ps), so the
       600 ps limit is missed by about 40 to 80 ps and the budgets of 320 and
       230 ps cannot both be met. Open, in the pending list
   * - DR-9
     - A shared 50 um staggered bump grid gives 1.5 to 4.6% drop at the top.
     - high
     - A 40 um grid for each rail, offset by half a pitch, fed as points
       across each pad on M9; 0.4% in a partition and 1.6% at the top.
     - ``signoff`` ir at both levels: 0.393% in the partition against 0.4%
       once the dense M5 straps over the SRAMs and the SRAM clock buffers
       outside the halo were in (run 008; 0.87% in run 006), and 0.545% with
       the split stage gates' clustered clock buffers (run 015; core M5
       straps every 3.6 um since). At the top, with each rail's bumps as feed
       points and each partition at its measured 58.6 mW, 5.22% (run 014) fell
       to under 1.6% on VDD and 2.50% on VSS with the M7, M8 and M9 grid sized
       for 84 mA a partition (run 016); the VSS figure was one rail that the
       partition grid's halo left without straps, fixed since. Open until
       signed off
   * - DR-10
     - A 97 um partition at 52% leaves less than a NAND2 per non-flop cell.
     - medium
     - Sized from the first synthesis: a 112.2 um core at ``PATHS`` = 64,
       since the per-path arrays made the partition larger than planned.
     - the floorplan check at placement: 52.0% starting and 54.2% placed
       utilization (run 002)
   * - DR-11
     - 700 ps of loop logic with the 1.113 derate, wire and clock OCV is
       17 ps late.
     - medium
     - The loop is held to 600 ps of cell delay before derate.
     - placed timing at the slow corner: the stage-4 source loop had
       +107 ps of slack at the first placement (``PATHS`` = 80), and no
       register path has less than +85.8 ps at ``PATHS`` = 64 (run 002)
   * - DR-12
     - ``rx0_data[0]`` drives only a partition pin, so 8,576 stream ports
       fail the buffer-at-every-port check.
     - medium
     - A port buffer beside each top pin; partition budgets 560 ps in and
       460 ps out.
     - ``signoff`` electrical at the top: the port buffer item passes; the
       77 slew misses on the spine's request nets (run 014) came down to one
       pin at 121 ps with slew repair under a 150 um wire bound (run 016).
       Flat timing across the hierarchy on the stream paths: ``tx`` meets
       setup and hold at every corner, ``rx`` meets setup (+61.1 ps at the
       slow corner) and misses hold by up to 32.0 ps (run 014), which the
       top's sign-off on the partition's Liberty does not see, because the
       Liberty view leaves out the late derate on the partition's internal
       clock latency (205.8 ps against 229.3 ps flat). Open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The sink counter SRAM is written only for basic OAM blocks, so a path
       valid flop set by an ordinary word lets a count from before a reset
       continue.
     - high
     - A second valid flop per path, set only by a counter write-back,
       selects zeros for counter reads.
     - ``oam_group_tb`` run ``reset``
   * - R2-2
     - RDI, a level, was cleared by the first OAM block that carried it, so
       later blocks carried 0 while the remote defect lasted.
     - high
     - Only REI is consumed. RDI is held until a later report changes it, and
       a report is sent on every change of SF, including loss of OAM.
     - ``oam_group_tb`` runs ``reports`` and ``defects``
   * - R2-3
     - The AXI host could not know the phase of the divided clock, and
       timing against ``clk_axi`` itself hid a one-cycle shift.
     - medium
     - The ``axi_phase`` output, registered on ``clk``, marks the core cycles
       that begin with an AXI rising edge.
     - ``oam_egress_tb`` (its AXI master follows ``axi_phase``); the port's
       own budget in the top SDC
   * - R2-4
     - A diagnostic read can wait 1,024 cycles, longer than an AXI reset, so
       a restarted sequence number can match an old response.
     - high
     - The outstanding flag lives in the core domain and is cleared only by
       the response or a core reset. After an AXI reset the slave keeps its
       ready outputs low until the old response is dropped.
     - ``oam_egress_tb`` runs ``xfer_core`` and ``xfer_axi``
   * - R2-5
     - With both resets asserted the AXI flops get no edge, so their ready
       and valid outputs and ``irq`` keep old or random values.
     - high
     - The ready and valid outputs and ``irq`` are forced low after their
       flops by the core-domain reset copies.
     - ``oam_egress_tb`` run ``rst_both``; four-state reset simulation

Spine and forcing review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R-4
     - An access to partition *g* was given as 11 + 2\ *g* core cycles and
       one to a top register as 7. The AXI outputs change only at AXI rising
       edges, so a testbench that checks these odd figures at the port fails
       on every access.
     - low
     - The interface specification counts the latency at the port, from
       the accepting AXI edge to the first AXI edge that samples the
       response, always an even number of core cycles, and keeps its bound
       of 64. The bench and the vector generator count it the same way.
       Measured at the port, the figures are 12 + 2\ *g* and 8 core cycles
       (run 021).
     - ``oam_egress_tb`` runs ``regs`` and ``overlap`` (latency limit of
       every access)
   * - R-5
     - The plan's divider hold took in the extra held cycle *h* and forbade
       a load of the forcing flops at the end of *h*. The interface
       forbade the end of the cycle after a hold, which with that meaning is
       the end of *h* + 1, an AXI rising edge where the flops do load.
     - low
     - Both texts define a divider hold as the cycles in which both
       synchronized resets are asserted and *h* as the cycle after it. The
       flops load at the end of every cycle of a hold and of every other
       cycle with ``axi_phase`` 0 except *h*.
     - ``oam_egress_tb`` run ``overlap`` (its forcing model loads at the
       same edges) and the slave's assertion
       ``forcing_two_cycles_before_axi_edge``

Clock plan review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The top's section gave the partition tree 175 ps (600 ps less a
       395 ps trunk and 30 ps of margin) while the partition's section
       budgeted 220 ps, so the two added to 615 ps. Partition 7's latest
       register at the tree stage, 429.7 + 207.9 ps, is 637.6 ps.
     - high
     - The plan keeps one block budget: the trunk's 380 ps (run 025,
       converted to the routed layout), the partition tree's 190 ps and
       30 ps of margin. The partition's own insertion check holds its tree
       to 190 ps. The tree of run 026 lands its latest register at
       214.6 ps, so the check fails and the miss is listed with its figure.
     - ``make clock-insertion-oam_group`` and the flat
       ``make clock-insertion-oam_egress``
   * - R-2
     - Block-wide skew was given as a window of late arrivals (79.5 ps).
       Two spine slices beside partitions 3 and 4 share the clock only up to
       the root, and with late and early derates on the rest the spread
       between them is about 130 ps.
     - high
     - No change to the measure. The 100 ps and 80 ps limits are clock tree
       targets and are judged on arrivals at one corner, as the window of
       late arrivals and as the window of midpoints between early and late.
       The derates on branches that two registers do not share are timing
       effects, and the setup and hold checks of sign-off and of flat timing
       pay for them on every path, with the pessimism of the shared part
       removed.
     - ``make clock-insertion-oam_egress`` (both windows); ``signoff``
       slack and the flat timing check
   * - R-3
     - The branch rule sets no limit on the leaves under a large clock gate
       (ICGx8DC). A gate over a 528-bit register would drive 33 leaf
       buffers, with 66.6 to 73.5 ps at their inputs.
     - medium
     - The stage gates are split in four slices at the RTL freeze, so a
       stage gate clocks one slice of two lanes (132 data bits and their
       lane fields). The tree script groups a gate's
       flops by count (16) and span (30 um) and drives a far group through
       a buffer half way. No gate output breaks 60 ps in run 026, whose
       clock slew misses lie at a root input and a tap. The plan states no
       fanout limit.
     - the clock slew check at every tree pin
       (``make clock-slew-oam_group``)

Pin reference review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The partition passes its 190 ps budget only from the pin (187.4 ps
       timed alone, 197.5 ps from the BUFx2's input), and run 029 had spent
       5.3 ps of the 30 ps margin. No flat figure yet shows the block
       inside 570 ps with run 032's partition.
     - medium
     - The top is built and timed flat on run 032's partition. The top's
       insertion check judges every core register against 570 ps and the
       AXI registers against 685 ps, that is the limits less the plan's
       30 ps margin.
     - ``make clock-insertion-oam_egress`` on run 033
   * - P-2
     - The BUFx2's 24.8 ps edge at the pin buffer is slower than the 10.3 to
       11.0 ps that run 029's trunk gives, but nothing holds a later trunk
       to that. With a slower edge at one copy, the partition timed alone
       would read that copy's tree fast.
     - medium
     - The flat sessions write the arrival and edge at each copy's pin, and
       the top's insertion check fails when a copy's edge is slower than
       the partition's own at the same corner. It also reports each copy's
       registers after its pin.
     - ``make clock-insertion-oam_egress``
   * - P-3
     - The point where the pin is read was not stated, so the wire from the
       pin to the pin buffer could fall out of both budgets.
     - low
     - Both levels read the pin at the loads of the pin's net, the pin
       buffer's input beside the pin: the partition's check subtracts the
       arrival there, and the flat split counts the trunk up to there.
     - the insertion checks of both levels
   * - P-4
     - The plan's level table counts the BUFx2 in the pin buffer row, and
       the figures of runs 019 to 027 do not say where they count from.
     - low
     - The plan gives the BUFx2's delay once (10.1 ps at the slow corner)
       and states that the level table and the figures before run 032
       count from the BUFx2's input.
     - the plan's clock section
   * - P-5
     - Nothing holds the trunk to its 380 ps share, and run 029's trunk was
       1.8 ps over it.
     - low
     - No separate limit. The shares are the plan's split of one budget,
       so the block's limit less the margin is judged, and the trunk's
       arrival at each copy's pin is reported beside its share.
     - ``make clock-insertion-oam_egress`` (the split table)

APS alarm enable review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - A-1
     - ``IRQ_MASK`` is 0x03 and partitions 0 and 1 both have an AIS change
       pending. A clear in partition 0 drops ``IRQ_STATUS`` bit 0, yet the
       table gave an ``irq`` change. A one-cycle ``IRQ_STATUS`` value in a
       cycle with ``axi_phase`` 0 never reaches ``irq``, which the text did
       not say.
     - medium
     - ``irq`` changes only if ``IRQ_STATUS & IRQ_MASK`` changes between
       zero and not zero, and the text gives the sampling and says that a
       one-cycle value with ``axi_phase`` 0 is never seen.
     - ``oam_egress_tb`` run ``aps_alarm`` (two partitions under the mask,
       a clear of one leaves ``irq`` at 1). The one-cycle value is not in a
       committed test: the interface leaves open when a write reaches a
       partition, so the top bench cannot meet it with a word. It was shown
       at both phases only in a scratch bench that reads inside the design.
   * - A-2
     - A pending set and a write 1 to clear of the same bit at one edge: the
       Alarm section did not say which wins.
     - medium
     - The section points to *Commands that meet*: the bit stays set.
     - ``oam_group_tb`` runs ``meets`` and ``aps_alarm`` (bits 4 and 8, the
       enable at 0 and 1)
   * - A-3
     - "copied into the AXI domain" left open which core edges are AXI
       edges, and a literal reading put ``irq`` one AXI cycle late.
     - low
     - The section states that the AXI clock rises at the core edges that
       end cycles with ``axi_phase`` 0.
     - ``oam_egress_tb`` run ``aps_alarm`` (both phases)
   * - A-4
     - If the enable flop were put on a gated leaf, a write of 1 with no
       other traffic would be lost and the reset missed.
     - medium
     - The ECO script traces the chosen leaf to the clock pin and stops at a
       clock gate.
     - ``aps_eco.tcl``; ``oam_group_tb`` run ``aps_alarm`` on the final
       netlist (write, read back, reset with the enable at 1)
   * - A-5
     - The plan did not name the strobe of the new terms, so a request
       ignored while a counter read is unanswered could seem to load the
       enable or change bit 8 of the counter response.
     - medium
     - The plan names ``request_valid``, set only for a taken request, and
       every input of the read term.
     - ``oam_group_tb`` run ``aps_alarm`` (write and read of
       ``ALARM_STATUS`` while a counter read waits)
   * - A-6
     - The new OR reads the pending flops' D pins. If synthesis had reduced a
       gated flop's D to its set term, an AIS bit held without events would
       drop ``alarm``.
     - medium
     - Equivalence with the patched RTL's synthesis and the RTL check on the
       final netlist prove the alarm's next state.
     - ``signoff`` equiv and rtl on ``oam_group_eco``; ``oam_group_tb`` run
       ``aps_alarm`` (a long idle stretch with one bit pending) on the final
       netlist
   * - A-7
     - The goals were left to the run record, so no goal could fail before
       the run, and repair cells had no bound.
     - medium
     - The plan gives the goals and their derivation, and a repair cell fails
       the cells added.
     - ``signoff`` frozen on ``oam_group_eco``
   * - A-8
     - The plan counted 100 new nets for 99 new cells.
     - low
     - 99 new nets, one for each new cell's output.
     - the ECO run record
   * - A-9
     - The scan effects were not stated: a chain grows by one inverting
       flop, and hold on the new scan inputs was not addressed.
     - medium
     - The plan states them. The scan shift simulation traces lengths and
       polarity from the final netlist, and sign-off times the shift mode.
     - ``make scan-eco-oam_group``, ``make scan-eco-oam_egress``;
       ``signoff`` timing on ``oam_group_eco``
   * - A-10
     - The top's timing views depend on the partition's Liberty through the
       streams, so keeping every top file would hand off a stale model.
     - medium
     - The top's views are written again from release 1.1's database on the
       changed partition's Liberty, and the top's checks run on the changed
       partition.
     - ``make checks-eco-oam_egress`` (flat timing, clock slew, view check)
   * - A-11
     - The integration notes did not say how a driver can tell the releases
       apart, since ``BLOCK_ID`` is unchanged.
     - low
     - The interface says to write bit 8 and read it back.
     - ``oam_group_tb`` run ``aps_alarm`` (read back of bit 8)

Spare cell and clock review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - ``signoff`` reports a top clock skew of 110.0 ps (run 035), above the
       100 ps of block-wide skew.
     - high (withdrawn)
     - None needed. The locked limits set no bound on the command's
       ``clock_skew_ns``, and the command passes with it (run 037). The 100
       ps is the block-wide skew over every register of both clocks, which
       the project's check judges (77.9 ps in run 037); the command's figure
       is the span of the top's own clock pins, the divider flop included.
     - ``signoff`` clocks; ``make clock-insertion-oam_egress``
   * - S-2
     - The metal-only ECO did not exclude the steps that change cells
       (flavour swaps, hold and antenna repair, refill) and gave no goals.
     - high
     - The plan drops those steps, mends a timing miss with spare buffers and
       an antenna break by a layer change, and gives goals of 0 cells moved,
       added, removed or resized.
     - the trial ECO's run record
   * - S-3
     - The check's rules contradicted the plan: the flops' CLK, SE and SI are
       not on the tie net, the clock rule holds only before the tree, the
       grid coverage cannot hold at the top, and the check ran only before
       the steps that can break spares.
     - high
     - Per-pin rules for the flop, a traced clock (five cells, no clock gate,
       a leaf of at most 16 flops) on a database with a tree, coverage by
       unit at the top, and the check on the final databases of both levels
       as well as on the placed partition.
     - ``make check-spares-oam_group`` (CI) and the final-database checks in
       ``make signoff``
   * - S-4
     - With only a low tie cell, a NAND2 or AND2 cannot serve as an inverter
       or buffer, and an AO22 cannot become an AO21.
     - high
     - Each group also holds a TIEHIx1, its output open until an ECO needs a
       held 1. The AO21 and OA21 forms are stated with the held value that
       each needs.
     - ``make check-spares-oam_group`` (mix)
   * - S-5
     - The spare flops were said to rely on the tree builder, which the
       partition does not use.
     - medium
     - The plan names the partition's clock script, which clusters them with
       the ungated flops, at most 16 within 20 um.
     - ``make check-spares-final-oam_group`` (traced clock)
   * - S-6
     - The 570 ps was not shown for the partitions' flops, which had 0.4 to
       4.8 ps in earlier runs.
     - medium
     - The plan derives the partition tree's share: the trunk reached the
       pins by 381.4 ps in run 033, so each partition's latest flop must land
       within 188.6 ps of its pin, where release 1.2 reached 187.6 ps.
     - ``make clock-insertion-oam_egress`` on release 2.0
   * - S-7
     - The treatment of the spares by equivalence, netlist checks and the
       fanout repair was not given, with one tie cell driving 23 inputs.
     - medium
     - The plan states why no compared output depends on a spare cell and
       that the tie fanout repair must leave the dont_touch tie nets whole. A
       check of ``signoff`` that refuses a spare is to be listed in a row
       whose reason starts with 'tool:'.
     - ``signoff`` equiv, gatesim, structure and electrical on release 2.0
   * - S-8
     - The tap split lacked the spine split's condition on the driver above a
       copy, and its threshold came from release 1.1.
     - medium
     - A copy needs a BUFx12f or stronger above it, a net under a weaker
       driver stays whole and is logged, and the log gives each tap's mean
       and latest register before and after.
     - the clock tree stage log and ``make clock-slew-oam_egress``
   * - S-9
     - Release 1.2's bound of 1,919 cells added took a DECAPx10 to be 10
       sites wide. It is 22.
     - medium
     - The plan corrects the derivation (4,343). Release 1.2 added 101 cells,
       inside both bounds.
     - release 1.2's ``signoff`` frozen (run 037)
   * - S-10
     - The routing fix of the metal-only ECO was only referenced, and whole
       changed nets were ripped up.
     - medium
     - The cause and fix are recorded in the trial ECO's run record and held
       in the flow's ECO procedures.
     - the trial ECO's run record
   * - S-11
     - Three trunk nets fall outside the segment rules: the divider branch
       (126 um against 125 um) and the nets at the eighth and quarter points.
     - medium
     - Not changed. The rules are targets of the trunk's characterization,
       and every pin on those nets meets the 60 ps at every corner in flat
       timing (57.8 ps at worst in run 037).
     - ``make clock-slew-oam_egress``
   * - S-12
     - The 14 um coverage holds for one cell of each kind only.
     - medium
     - The plan gives four of each kind within about 14 um and the rest at
       about 28 um.
     - the plan
   * - S-13
     - Used spares could not be told from free ones.
     - low
     - A spare is free while every input that the tie net held is still on
       it, and the check requires every group free on a release build.
     - ``make check-spares-oam_group``
   * - S-14
     - The start utilization with the spares is above 52%.
     - low
     - The layout check allows 50% to 54% at the start, and the plan gives
       both figures (52.1% without and 52.9% with the spares, run 038).
     - ``make layout-oam_group``; ``make check-oam_group`` (CI)
   * - S-15
     - The root fork does not give every partition pin 952 um of trunk.
     - low
     - Not changed and not measured here. The trunk's arrival at each pin is
       in the flat insertion check.
     - ``make clock-insertion-oam_egress``
   * - S-16
     - Equal wire lengths do not give equal slews, and the derived root had
       no slew check.
     - low
     - The root is now placed by the estimated slews of both nets, and the
       clock script prints them.
     - the clock tree stage log and ``make clock-slew-oam_group``
   * - S-17
     - The group area did not follow from the cell widths.
     - low
     - With both tie cells a group is 5.89 um wide, 1.59 um2.
     - ``make check-spares-oam_group``
   * - S-18
     - A two-row group set FIRM had no stated orientation.
     - low
     - Each cell takes its row's orientation.
     - ``make check-spares-oam_group``; ``signoff`` placement and lvs
   * - S-19
     - The partition budget table mixes the references of its levels.
     - low
     - Not changed. The table records run 019 at the tree stage; the budgets
       that are judged are the insertion figures from the pin.
     - none
   * - S-20
     - The tap balance is set at the slow corner only.
     - low
     - The run record gives the top-to-partition offset and hold at the fast
       corner.
     - the release 2.0 run record; ``signoff`` hold
   * - S-21
     - The hand-off had no spare cell list and no top-level step for a
       partition's metal ECO.
     - low
     - The check writes the list into each level's views, and the plan gives
       the top's steps for a partition's metal ECO.
     - ``make views``

Loss-of-OAM switch review
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The plan's new RTL line, read alone, keeps LOOAM set at a word with a
       basic OAM block, and the plan did not say what equivalence compares
       the changed netlist with.
     - high
     - The plan shows both lines in their place (the term is taken only by a
       word without a basic OAM block) and names the patched RTL's
       synthesis for ``equiv`` and the patched RTL for ``rtl``.
     - ``signoff`` equiv and rtl of ``oam_group_eco``
   * - L-2
     - A path that carries no word keeps LOOAM, SF and RDI after a write of
       0, and a later non-zero limit keeps that LOOAM set at a word without
       OAM, which the table's row for 0 to *L* did not show.
     - medium
     - The interface says that the limit acts only through words, and the
       table has a row for a path whose LOOAM was still set.
     - partition and top bench cases of the patch (limit written back after
       an idle path)
   * - L-3
     - "No LOOAM change is pending" is false when an earlier change bit is
       still set; a count after 1,022 words is 1,022, not 1,023; the ``irq``
       condition left out other partitions' bits.
     - low
     - Each statement is made exact.
     - partition and top bench cases of the patch
   * - L-4
     - A held net freed by the route procedures makes ``nets_rerouted`` one
       more than the goal, though the stage did what the plan says.
     - medium
     - Not changed: the goal is the count derived from the netlist, a freed
       net fails it, and such a run is a failed attempt with its cause. The
       stage stops if its own count of changed nets differs.
     - ``signoff`` frozen of ``oam_group_eco``
   * - L-5
     - The spare check fails on the changed database, because it requires
       every group free; 886 free spares counted the tie cells.
     - medium
     - The check takes the stage's list of used spares and checks the rest
       as free; the plan gives 757 free logic cells besides the 128 tie cells.
     - ``make check-spares-eco-oam_group``
   * - L-6
     - Writing 0 to probe the release declares LOOAM on nearly every path of
       a release 2.0 partition, and a write of 1,024 turns LOOAM off
       unnoticed.
     - medium
     - The interface warns against the probe, tells the reader to take the
       release from the device's identification, and notes the 1,024 case.
       No release bit is added: it would change the register map in a
       metal-only change that the release asks to keep to one function.
     - the interface; the integration notes' weaknesses
   * - L-7
     - The AND2 at the flop's D lands on the sink's critical loop path
       (86.4 ps of slack) with no worked delay.
     - medium
     - The AND2 gates the AND3's basic OAM term instead, at the AND3 and
       where the term qualifies the diagnostic capture of the word's new
       state (``diag_data[19]``), a consumer that gating the D alone would
       have missed. The term has more than 750 ps of slack. A first route
       that gated the AND3's third term failed equivalence, because the
       capture shares that term with a read's current state (run 044).
     - ``signoff`` timing and equiv of ``oam_group_eco``; run 044

Derivative review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - The insertion budget did not say whether its figures include the
       grade's derate. Read as underated, 400 ps of trunk and 170 ps of tree
       land at 611.6 to 618.4 ps once derated, and the ``rx`` hold budget
       would count the derate twice.
     - high
     - The plan states that every insertion figure is a late arrival at the
       slow corner with the grade, read flat from the clock pin, and that the
       hold budget's 7.3% is the derate's share of that arrival.
     - the project's insertion check on both levels
   * - D-2
     - The split had no figure behind it: the fastest line reaches the far
       pin in 386.7 ps, leaving 13.3 ps for three branch levels that cost
       40.8 ps in the standard trunk, and the tree must lose 17 to 27 ps
       over a larger core. The standard trunk and tree give about 621 ps.
     - high
     - The plan says so, measures the first tree of each level before
       routing, and names the levers (narrower channels, about 12 ps;
       single-load segments; fewer tree levels). A target that the rebuilt
       trunk and tree still miss stands in the pending list with its figure.
     - insertion and skew of the first tree (run 047)
   * - D-3
     - Moving the partition's clock pin to its centre adds 64.4 um to the
       trunk (423 to 459 ps at the pin), beyond the 400 ps share and the
       420 ps that the ``rx`` hold budget covers.
     - medium
     - The plan takes the split at the partition's first clock buffer if the
       pin moves, and derives the ``rx`` hold budget again for the new pin.
     - flat ``rx`` hold timing of the derivative
   * - D-4
     - The plan put the source-enable select in stage 3. A ``PATH_CONFIG``
       write in cycle 100 would then miss a word of its path received in
       cycle 99, against the interface.
     - medium
     - Text only: the RTL reads the enable flops in stage 4 for the path in
       the stage-3 register, which keeps the interface's cycles. The plan
       now says so.
     - the 128-path benches (``registers`` and ``forwarding`` runs);
       placed timing of the select
   * - D-5
     - Selects and decodes that grow with ``PATHS`` had no timing: the
       report sender's one-cycle round-robin loop with its 128:1 REI and RDI
       select, the incoming report read in the cycle of its clear, the
       7-to-128 decode of ``rpt_in_*``, ``pm_tick`` to 512 flags, and the
       stage-4 select of the source enable.
     - medium
     - Placed timing at the slow corner with scan, gates, OCV, the grade and
       uncertainty reports these paths, and any that misses by more than
       about 5% of the period is restructured in the RTL before the freeze,
       keeping the interface's cycles.
     - placed timing of ``oam_group128`` (run 046)
   * - D-6
     - Two products in one repository read against "one design" and a
       kickoff size of about 212,000 cells.
     - medium
     - Not changed: the derivative is a new product on the accepted range.
       Main builds only the derivative; the standard part's releases rebuild
       from their own commits, and its 64-path benches stay on main because
       both products share the RTL.
     - the README's release table
   * - D-7
     - 2,386 sites by 477 rows give 52.03%, and 53.0% with the spares.
     - low
     - Not changed: 52.0% is within the floorplan check's tolerance, and the
       plan now says that the figure leaves out the spares, as in the
       standard partition.
     - the floorplan check on the placed partition
   * - D-8
     - The top's outline did not follow from the stated rules (1,152.9 by
       151.95 um against 1,154.358 by 152.55 um).
     - low
     - The plan gives the snaps (25.92 um, 1.728 um pitch, 15.12 um, site and
       row) and the 0.54 um core edge that make the figure.
     - the top's floorplan log
   * - D-9
     - 12 of the 100 grid points fall on the SRAM stacks and their halos.
     - low
     - The plan says that those groups move out of the stack as in the
       standard partition, and that a site beside a stack can lie up to
       about 14 um from a group.
     - the spare check on the final partition
   * - D-10
     - The partition's power was not built from its stated parts (21.9 mW of
       57.06 mW unnamed).
     - low
     - The plan gives the make-up (34.06 mW SRAMs, 23 mW logic) and the
       derivative's 64.5 mW.
     - ``signoff`` power and IR at both levels
