Runs
====

Setup slack is at the slow corner and hold slack at the fast corner, both
with the grade's derates and the flow's parasitics of that stage. Hold
slack after repair includes the flow's 5 ps margin (10 ps in the trial).
Area is standard cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 001 first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 5,958 um2 at ``PATHS = 64``
   * - 002 trial tree, 115.3 um die
     - clock tree
     - +51.5 placed
     - 0
     - +10.0 after 7,316 hold buffers
     -
     -
     -
   * - 002 placement, 112.2 um core
     - placement
     - +60.7
     - 0
     -
     -
     -
     - 54.2% of the core
   * - 003 tree A
     - clock tree
     - +1.9
     - 0
     - +5.0 after 3,039 hold buffers
     -
     -
     -
   * - 003 tree C
     - clock tree
     - +15.5
     - 0
     - +5.0 after 2,363 hold buffers
     -
     -
     -
   * - 004 routing on tree A
     - global route, stopped in detailed routing
     - +0.4
     - 0
     - +5.0 after 112 more hold buffers
     - 0
     -
     -
   * - 004 routing on tree C
     - detailed routing, stopped in iteration 3
     - +1.2 at global route
     - 0
     - +5.0 after 140 more hold buffers
     - 0
     - 2,122 after iteration 2
     -
   * - 004 routing on tree C, two iterations
     - final database and GDS
     - +1.2 at global route
     - 0
     - +5.0 at global route
     - 0
     - 2,571
     -
   * - 005 first sign-off of that database
     - sign-off
     - +5.6
     - 0
     - -0.0007, 2,503 hold buffers in all
     -
     - 2,191 router violations, 220 shorts
     - 6,180.6 um2 of cells, 58.4% of the core
   * - 006 spread placement, RTL before the lane_fold change
     - sign-off
     - +0.97
     - 0
     - -0.36, 3,759 hold buffers
     - 0
     - 0 after 6 iterations
     - 59.3% of the core
   * - 007 current RTL, SRAM grid and clock buffers
     - sign-off
     - +0.02
     - 0
     - +2.5, 4,450 hold buffers
     - 0
     - 0 after 7 iterations
     - 59.6% of the core
   * - 008 45% slew margin, SRAM clock buffers moved
     - sign-off
     - -4.9
     - -4.9
     - +3.5, 4,463 hold buffers
     - 0
     - 0
     - 64.2% of the core
   * - 010 first top placement
     - placement (top)
     - -424.4
     - -10,671.7
     - +15.3
     -
     -
     - 8,742 port buffers and 9,218 own cells
   * - 011 supply check on the placed partition
     - placement
     -
     -
     -
     -
     -
     - 10,682 unconnected supply pins, then 0
   * - 012 top placement after the spine and AXI fixes
     - placement (top)
     - +8.7 (clean clone at 36c28f8; +4.6 in the first run)
     - 0
     - +19.5
     -
     -
     - 8,742 port buffers and 8,546 own cells
   * - 014 top trunk, scan and routing (run H on the partition of run 007)
     - sign-off (top)
     - -85.6 (-762.4 on ``scan_out``)
     - -
     - -106.9
     - 0
     - 0
     - 78.0% of the core, partitions included
   * - 015 split stage gates, make signoff on a clean checkout
     - sign-off (both levels)
     - -7.6 (partition)
     - -7.6
     - +5.1
     - 0
     - 0
     - 66.2% of the core
   * - 016 top trunk, scan order and grid (on run 008's partition)
     - sign-off subset (top)
     - -49.7
     - -49.7
     - -7.0 (AXI outputs, shift)
     - 0
     - 0 router violations
     -
   * - 017 partition tree, grid and slew fixes (ECO dropped)
     - sign-off
     - -3.6
     - -5.3
     - +6.8
     - 0
     - 0
     - 65.0% of the core
   * - 017 top on run 017's partition
     - sign-off (top)
     - -26.2
     - -70.9
     - met
     - 0
     - 0
     - 78.1% of the core, partitions included
   * - 018 trunk repeater lines (bare lines, no design)
     - characterization
     -
     -
     -
     -
     -
     -
   * - 019 partition clock tree by script
     - routing, sign-off timing
     - -2.2
     - -2.2
     - +7.1
     - 0
     - 0 router violations
     - 61.7% of the core
   * - 020 top trunk F, routed (run 017's placement and partition views)
     - routed, flat checks (top)
     - -41.0 (flat)
     - -164.6 (flat)
     - -8.5 (flat, fast); +10.0 in the flow after 5,346 + 109 buffers
     - 0
     - 0 router violations
     -
   * - 021 spine pipeline and AXI forcing fix (RTL only)
     - RTL checks (top)
     - -
     - -
     - -
     - -
     - -
     -
   * - 022 ECO stage on run 017's partition
     - sign-off subset (partition)
     - +7.7
     - 0
     - +6.8
     - 0
     - 0
     - 65.0% of the core, 78 cells swapped in place
   * - 022 ECO stage on run 017's top
     - sign-off subset (top)
     - -16.4
     - -23.7
     - +0.6
     -
     - not run
     - 12 repeaters swapped in place
   * - 023 hierarchy views and model check (on run 017's databases)
     - views, edge and abstract checks
     -
     -
     - ``rx`` -0.4 flat at the top's register mean (fast)
     -
     -
     -
   * - 024 partition tree slew and latest register (no route)
     - clock tree
     - +8.4 estimated
     -
     - +9.7 estimated
     -
     -
     -
   * - 025 top trunk with a root fork (tree stage, placed top with the present
       RTL, run 017's partition views)
     - clock tree (top), trunk judged before hold repair, and global routing
       without repair
     - not judged
     - not judged
     - not run
     -
     -
     -
   * - 026 both levels on the merged flow
     - partition SIGNOFF PASS; top routed, sign-off and flat checks
     - +5.6 (partition), +14.0 (top), -8.4 (flat)
     - 0 (partition and top), -28.0 (flat)
     - +6.8 (partition), +6.6 (top), +6.5 (flat)
     - 0
     - 0
     - 62.7% of the partition core; 6,333 hold buffers at the top
   * - 027 run 024's tree and run 025's trunk, routed
     - partition SIGNOFF PASS; top routed, sign-off stopped, flat checks
     - +6.9 (partition), +5.4 (top), -11.2 (flat)
     - 0 (partition and top), -77.6 (flat)
     - +8.1 (partition), +6.8 (top and flat)
     - 0
     - 0
     - 62.6% of the partition core
   * - 028 the top with the tap nets split half way (run 027's partition)
     - top SIGNOFF PASS and flat checks
     - +5.6 (top), -12.2 (flat)
     - 0 (top), -95.3 (flat)
     - +6.9 (top), +6.7 (flat)
     - 0
     - 0
     - 78.4% of the top's core, partitions included
   * - 029 the top balanced on the partition's derated insertion (run 027's partition)
     - top SIGNOFF PASS and flat checks
     - +24.7 (top), +7.0 (flat)
     - 0 (top and flat)
     - +5.8 (top and flat)
     - 0
     - 0
     - 78.2% of the top's core, partitions included
   * - 030 make signoff from a clean checkout of 56faa6d
     - both levels SIGNOFF PASS; netlists and DEF equal runs 027 and 028
     - +6.9 (partition), +5.6 (top)
     - 0
     - +8.1 (partition), +6.9 (top)
     - 0
     - 0
     - as runs 027 and 028
   * - 031 release 1.0: make signoff from a clean checkout of c05895b
     - both levels SIGNOFF PASS and ``--release`` PASS; layouts equal runs 027 and 029
     - +6.9 (partition), +24.7 (top)
     - 0
     - +8.1 (partition), +5.8 (top)
     - 0
     - 0
     - as runs 027 and 029
   * - 032 the partition's trunk under triple spacing (run 027's placement)
     - partition routed, ECO and views; project checks PASS (signoff in run 033)
     - +7.7 (flow, after 23 ECO swaps)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - as run 027
   * - 033 release 1.1: make signoff from a clean checkout of 941c416
     - both levels SIGNOFF PASS; every project check PASS; the margin check of 65338db fails by 2.2 ps
     - +7.7 (partition), +15.3 (top), +7.7 (flat)
     - 0
     - +8.0 (partition), +7.6 (top and flat)
     - 0
     - 0
     - 78.2% of the top's core, partitions included
   * - 034 the tap balancer trades an HB4xp67 for BUFx2 cells (run 033's placed top)
     - top routed, ECO and views; flat insertion with margin PASS, clock slew FAIL by 0.9 ps; no signoff
     - +11.3 (top, after 10 ECO swaps), +6.9 (flat)
     - 0
     - +7.8 (top and flat)
     - 0
     - 0
     - as run 033
   * - 035 release 1.2, the APS alarm enable ECO on release 1.1's partition (stage by stage)
     - partition ECO routed, signoff of both ECO configurations, project checks
     - +6.1 (partition, after 121 ECO swaps; -49.0 before)
     - 0
     - +8.4 (partition)
     - 0
     - 0
     - 6,759.3 um2 of partition cells (release 1.1: 6,748.4)
   * - 036 release 1.1's figures recorded (run 035's build folder)
     - both base configurations SIGNOFF PASS; the top's 15 figures written to runs/signoff.csv
     - +7.7 (partition), +15.3 (top)
     - 0
     - +8.0 (partition), +7.6 (top)
     - 0
     - 0
     - as run 033
   * - 037 release 1.2: make signoff from a clean checkout of c5d7301
     - both ECO configurations SIGNOFF PASS, and ``--release``; every project check PASS but the insertion margin (listed)
     - +6.1 (partition), +15.3 (top), +6.1 (flat)
     - 0
     - +8.4 (partition), +7.6 (top and flat)
     - 0
     - 0
     - as run 035 (byte-identical databases)
   * - 038 release 2.0's first build, spare cells at both levels (commit bb6b860, stage by stage)
     - partition SIGNOFF PASS, clock slew and tree checks FAIL (61.7 ps, 190.7 ps); top SIGNOFF FAIL on equiv (one spare flop, tool) and record; block insertion PASS (563.5 ps)
     - +7.4 (partition), +4.7 (top), +4.7 (flat)
     - 0
     - +4.9 (partition), +8.1 (top), +4.9 (flat)
     - 0
     - 0
     - 6,819.2 um2 of partition cells (101.7 of them spare), 2,549.4 um2 at the top
   * - 039 the partition tree with copied clock gates and roots for the earliest taps (run 038's placement)
     - partition routed, ECO, final and views; SIGNOFF PASS; every project check of the partition PASS (188.3 ps, 51.7 ps)
     - +11.3 (partition)
     - 0
     - +8.1 (partition)
     - 0
     - 0
     - 50,813 partition cells
   * - 040 why release 1.2's ECO route stalled (scratch, release 1.2's change)
     - detailed route of the 378 changed nets alone, in fresh sessions: 0 violations, 83 other nets changed
     -
     -
     -
     -
     - 0 (router), 8 markers of check_drc
     -
   * - 041 a metal-only ECO trial on three spare cells (run 039's partition, scratch)
     - 5 changed nets routed in one session: 0 violations, 0 other nets and 0 cells changed; no signoff
     -
     -
     -
     -
     - 0 (router)
     -
   * - 042 release 2.0, make signoff from a clean checkout (commits e722f12 to 47fcc4a)
     - sign-off of both levels: ``signoff: 9 passed, 0 failed``; partition SIGNOFF PASS and ``--release``; top SIGNOFF OPEN on the equiv tool row
     - +11.3 (partition), +3.7 (top and flat)
     - 0
     - +8.1 (partition), +6.2 (top and flat)
     - 0
     - 0
     - 50,813 partition cells, 21,066 top cells
   * - 043 the metal-only ECO trial with the held nets' tapers kept (run 039's partition, scratch)
     - 5 changed nets routed in one session: signoff frozen PASS (7 items), 5 nets rerouted (88 in run 041), 0 cells changed
     -
     -
     -
     -
     - 0 (router)
     -
   * - 044 the loss-of-OAM switch as a metal-only ECO on release 2.0's partition (four attempts, scratch copies of run 042's build)
     - attempt 4: 27 changed nets routed in one session, 11 spares; ``oam_group_eco`` SIGNOFF PASS (29 checks, frozen with 27 nets rerouted and no cell changed) and recorded; attempt 3 failed equiv on ``diag_data[19]``
     - +11.3 (partition)
     - 0
     - +8.1 (partition)
     - 0
     - 0
     - 50,813 partition cells, 11 spares used
   * - 045 release 2.1, make signoff in a clean clone (commits d5615c5 to e953e28)
     - ``signoff: 9 passed, 0 failed``; ``oam_group_eco`` SIGNOFF PASS and ``--release``; ``oam_egress_eco`` SIGNOFF OPEN on the equiv tool row
     - +11.3 (partition), +3.7 (top and flat)
     - 0
     - +8.1 (partition), +6.2 (top and flat)
     - 0
     - 0
     - 50,813 partition cells, 21,066 top cells
   * - 046 ``oam_group128`` first synthesis and placement, before and after the status row select (commit 06d7c34)
     - placement
     - -22.0, then +1.7 (register paths); -4.6 (input ports, 350 ps budget)
     - -28.1, then 0 (register paths)
     -
     -
     -
     - 51,780, then 52,100 synthesized cells; 8,634 um2 after the scan swap
   * - 047 the derivative's first clock trees (commit 06d7c34)
     - clock tree
     - partition tree 184.9 to 228.7 ps, trunk to the partition pins 478.5 ps (placement parasitics)
     -
     -
     -
     -
     -
   * - 048 the derivative's first full pass at both levels (commit 8d7370f)
     - GDS, ``signoff`` and the project's checks at both levels
     - +7.2 (partition), -14.0 (top, on the partition's Liberty)
     - 0 (partition), -0.39 ns (top)
     - +7.9 (partition), -6.1 (top)
     - 0
     - 0
     - 75,062 partition cells, 17,155 um2 partition die, 176,097 um2 top die
   * - 049 both products again with the AXI slave mend (commit 8733a48)
     - GDS, ``signoff`` and the project's checks at all four levels
     - +7.7 and +11.2 (standard partition and top), +7.2 and +0.9 (derivative)
     - 0
     - +5.1 and +7.3 (standard), +7.9 and +6.2 (derivative)
     - 0
     - 0 (standard), 2 V1.S.2 markers inside two partition copies (derivative top)
     - 51,700 and 75,062 partition cells; 21,089 and 23,799 top cells
   * - 050 both resets a cycle after the edge copies; both partitions and the standard top again (commit 660ecfb)
     - GDS, ``signoff`` and the project's checks at three levels; the derivative top built, its sign-off unfinished
     - +9.0 and +8.3 (standard partition and top), +6.3 (derivative partition)
     - 0
     - +8.2 and +3.3 (standard), +6.7 (derivative partition)
     - 0
     - 0 (standard)
     - 51,759 standard partition cells; 21,680 standard top cells
   * - 051 sharper edges at the partitions' inputs; both products from an empty build (commit 962439c)
     - GDS, ``signoff`` and the project's checks at all four levels
     - +9.0 and +8.3 (standard partition and top), +6.3 and +9.7 (derivative)
     - 0
     - +8.2 and +3.3 (standard), +6.7 and +5.1 (derivative)
     - 0
     - 0
     - 51,759 and 75,535 partition cells; 21,680 and 23,455 top cells
