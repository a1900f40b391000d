# Ixworth-OAM: MTN path OAM egress subsystem

Ixworth-OAM monitors and regenerates the MTN path OAM of the eight 400G groups
that leave a 3.2 Tb/s metro transport switch. Each group has one partition,
`oam_group`, hardened once and placed eight times under the top level,
`oam_egress`, which holds the AXI4-Lite slave, the register spine, alarm and
interrupt aggregation, the one-second PM tick, the report port to the ingress
instance, the clock divider and the reset synchronizers. A partition checks
the received BIP8 of each path, integrates AIS, RDI, CSF and loss of OAM,
filters APS, counts BIP errors and REI, and rewrites or inserts basic OAM
blocks with fresh BIP8, REI and RDI at one 528-bit word per cycle and a fixed
latency of 8 cycles. The target is ASAP7 at 1.0 GHz with the long-life grade
(aging derate, tighter slews, clock trunks on upper layers).

![oam_egress after routing, run 029 (supplies hidden; the partitions are abstracts)](runs/oam_egress_layout.png)

**Both levels say SIGNOFF PASS; the project's own checks do not all pass yet.**
The partition `oam_group` (run 027, flow of commit 28a6cb2) and the top
`oam_egress` on it (run 029, flow of commit f1dded6) each pass every
`signoff` check, and both are recorded in `runs/signoff.csv`. The block is not
signed off, because two of the project's checks still miss: the
partition's tree budget (207.8 ps against 190 ps) and trunk share (89.9%
against 90%). These stand in `signoff/pending`. Flat timing, clock insertion
and block-wide skew (70.6 ps), clock slew and the check of the partition's
timing views against flat timing pass across the hierarchy, the last since
the flat sessions load the nets at the partitions' edges with their wire. The
figures below name their run and commit; see [Status](#status).

## Release 1.0

Release 1.0 is commit c05895b. One `make signoff` from a clean checkout of
it (run 031, `runs/031_release_1_0.rst`) rebuilt both levels from the
committed files, byte for byte the layouts of runs 027 (partition) and 029
(top), and `signoff run --release` said SIGNOFF PASS at both levels:

| level | `signoff` in `make signoff` | `signoff --release` | setup / hold | power, typical corner |
|---|---|---|---|---|
| `oam_group` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | +6.9 / +8.1 ps | 57.1 mW |
| `oam_egress` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | +24.7 / +5.8 ps | 463.7 mW |

The run's closing line was `signoff: 6 passed, 1 failed`. Every project
check of the top passed: flat timing (setup +7.0 ps, hold +5.8 ps), clock
insertion and block-wide skew (every core register by 575.7 ps, AXI
registers by 600.3 ps, skew 70.6 ps), clock slew, latency, layout figures
(trunk 93.4% on M6 and M7), the view check against flat timing at every
corner, both abstracts and the scan shift. The failed step is the
partition's own checks, which miss as in run 027: clock insertion 207.8 ps
against its 190 ps tree budget, and trunk share 89.9% against 90%; its clock
slew, latency and scan shift pass. So both levels are signed off by
`signoff`, and the block is not signed off until those two rows of
`signoff/pending` close.

## Targets and results

Figures come from the runs and commits named in each row; `runs/` holds their
records. Insertion and skew are late arrivals at the slow corner with the
grade.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition `signoff` (setup, hold, routing, DRC, LVS, equiv, rtl, gate simulation, power, IR, clocks, data slew, bench, coverage, mutants) | SIGNOFF PASS | PASS, 28 checks; setup +6.9 ps after the ECO stage (22 flavour swaps), hold +8.1 ps (run 026: PASS, +5.6 and +6.8 ps) | run 027, 28a6cb2 |
| partition IR drop | 0.4% | met (0.290% in run 019) | run 027, 28a6cb2 |
| partition power, typical corner, bench workload | about 25 mW planned | 57.1 mW | run 027, 28a6cb2 |
| partition clock insertion | 190 ps tree budget | 171.1 to 207.8 ps, mean 191.7 ps (run 026: up to 214.6 ps) | run 027, 28a6cb2 |
| partition clock skew | 80 ps | 36.7 ps | run 027, 28a6cb2 |
| partition clock slew (every clock-tree pin, every corner) | 60 ps | met, 59.3 ps worst (run 026: 72.6 ps at the northern root's input) | run 027, 28a6cb2 |
| partition utilization, SLVT share, trunk on M5 and M6 | 52% start, 32% SLVT at most, 90% trunk | 52.3% to 62.6%, 6.1% SLVT, trunk 89.9% (90.5% in run 026) | run 027, 28a6cb2 |
| top `signoff` | SIGNOFF PASS | PASS, every check (run 028: PASS) | run 029, f1dded6 |
| top setup / hold after routing | 0 or better | +24.7 ps, no ECO swap needed / +5.8 ps in the flow, met in `signoff` (run 028: +5.6 ps after 13 swaps) | run 029, f1dded6 |
| block insertion, flat | 600 ps (715 ps through the divider), 30 ps margin planned | core registers 529.7 to 575.7 ps, 24.3 ps margin (top registers up to 570.7 ps, partition flops up to 575.7 ps); AXI registers up to 600.3 ps (run 028: 578.4 and 643.0 ps) | run 029, f1dded6; checks with edge loads |
| block-wide skew, flat | 100 ps | 70.6 ps with the AXI registers (run 028: 135.6 ps) | run 029, f1dded6 |
| trunk to the partition pins, routed | 380 ps budget | 373.3 to 381.8 ps, 1.8 ps over (run 028: 369.8 to 376.3 ps; run 020: 383.6 to 394.1 ps with trunk F) | run 029, f1dded6 |
| clock slew, flat, both levels | 60 ps | met, 59.2 ps worst (run 026: 90 pins over, 121.4 ps) | run 029, f1dded6 |
| flat timing across the hierarchy | 0 or better | met: setup +7.0 ps, hold +5.8 ps at the fast corner (run 028: setup -12.2 ps on the report port input) | run 029, f1dded6; checks with edge loads |
| timing views against flat timing, every partition edge path, each corner | 5 ps (inputs, clocks), 20 ps (outputs, control) | met: `rx` hold -4.96 ps, control setup 14.21 ps at worst (8.63 ps on `rx` hold before the edge loads) | run 029, f1dded6; checks with edge loads |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 93.4%, 6.2% with every partition copy (7.7% of the top's own cells) | run 029, f1dded6 |
| port-to-port latency | 8 cycles | exactly 8 | run 026; `make ci` |
| scan shift through every chain | every chain flushes | both levels pass | runs 027 and 029 |
| throughput (`bench_words_per_cycle`) | at least 1.0 | 1.000 at both levels | run 026; `make ci` |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.35% and 97.25% | runs 021 and 026 |
| mutants (30 and 20 drawn) | 26 of 30, 14 of 20 | partition 100% and 95% (control), top 93.3% and 100% (control) | run 021, 2335832 |
| partition size | `PATHS` nearest 25,000 cells, 64 to 128 | 36,217 cells at `PATHS` = 64 (no value reaches 25,000) | run 015 |
| outlines | 114.37 by 114.21 um partition, 1,016.8 by 135.8 um top | 13,062 um2 and 138,087 um2 | runs 027 and 029 |

## Status

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`) with its review
  table (`doc/design_review.rst`), the integration guide
  (`doc/integration.rst`) and the Python reference model.
- RTL of both levels at full size: eight partitions of 64 paths, 32 SRAMs.
  RTL freeze at commit d947c1b; the later changes (the pipelined register
  spine and the AXI forcing fix, run 021) are listed with their reasons in
  the plan's RTL freeze section.
- Self-checking benches for both levels, with mutants and coverage above the
  bars, in CI. `make ci` (through `.ci/run`, with an empty home) passed on clean clones at commits ff593aa, 846e3a2 and 4d0cc26.
- The partition: SIGNOFF PASS (runs 026 and 027), with a clock tree built by script
  (five cells from the pin to every register, SLVT clock gates, run 019), an
  ECO stage on the routed database (flavour swaps only, run 022), and
  derated timing views that agree with flat timing within a few ps on run
  017's databases (run 023).
- The top: SIGNOFF PASS (run 029), recorded in `runs/signoff.csv`. The
  pipelined spine closed the 900 um hops (setup -26.2 ps in run 017), the
  partition's `rx` hold budget and derated views closed the flat hold
  misses, the root fork brought the trunk to under 382 ps, and the long tree
  nets below the taps are split after the tree by copies of their drivers, so
  clock slew is met at every pin of both levels in flat timing.
- Block-wide skew and flat timing (run 029): the top's registers are balanced
  on the partition's derated insertion view, and the divider takes its clock
  one repeater earlier as an SLVT SDFHx4, so the core and AXI registers land
  within 70.6 ps of each other and flat timing meets setup and hold.
- `make views` builds the hand-off views of both levels; `make check-views`
  compares the top on the partition's views with flat timing, and
  `make check-lef` checks both abstracts (run 023).
- Release 1.0 (commit c05895b, run 031): a clean `make signoff` signs off
  both levels with `signoff --release`, and rebuilds the stage-by-stage
  layouts byte for byte, as run 030 did for commit 56faa6d.

Open:
- Insertion margin: every core register lands by 575.7 ps, 24.3 ps inside
  600 ps, against the plan's 30 ps margin. The partition tree and the trunk
  each miss their share: the trunk reaches the latest partition pin at
  381.8 ps against 380 ps (the divider's new branch runs beside the pin run's
  first segment, which gained 1.2 fF; read from the loads, not tested), and
  the partition's flops land up to about 194 ps after their pin in flat
  timing (run 029).
- Partition clock tree: timed alone, with the BUFx2 driver that its
  constraints give the clock input, its latest register lands at 207.8 ps
  against the 190 ps budget, and 89.9% of its trunk lies on M5 and M6
  against 90% (run 027).
- Known weaknesses: the premise of the multicycle exception on the AXI
  output forcing is checked by an assertion in every top bench run, overlaps
  of one to three cycles included, and not by a proof (run 021); three
  mutants survive the RTL checks of run 021 and have no test, because none
  can show in a bench run: the lost reset of the partition's
  `u_source.state_forward1_taken`, which is reloaded every cycle and only
  selects the forwarded state for the stage-4 slot of the first cycle after a
  reset, which never holds a valid word; the lost reset of the top's
  `u_reg_bridge.bus_write`, which is read only beside a valid flag that the
  next request sets together with it (proved equivalent on the frozen RTL,
  undecided on the pipelined spine); and bit 25 of a partition's REI count
  stuck at 0, which shows only after 2^25 counts on one path, at least
  2,236,963 basic OAM blocks and about 36 million cycles; the scan shift
  simulation has zero delay and checks the flush, not captured values; flat
  timing takes its port reference from every register, the partitions'
  included, and gives the 9,568 nets at the partitions' edges, which neither
  SPEF file annotates there, their wire capacitance as a lumped load without
  its resistance, so a long net at the edge reads a few ps fast (run 029);
  the seven sliced stage
  registers repeat one gate-and-slice pattern that a module could hold, and
  the stage-3 forwarding select repeats in the sink's state, its counters and
  the source (`duplicates` lists both); the
  flow's stage stamps hash the project's inputs and settings but not the
  installed tools or the platform's files, so a tool update does not restart
  a stage, and the top's views stage also depends on the date of one script,
  so a fresh checkout redoes it; the rule that moves the partition's
  northern root towards the pin is a fixed distance tuned to this placement
  (run 024); a change to a flow file while a build of the same folder runs
  makes the next make of that folder rebuild from the changed stage.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    make ci                       # the landing checks: the test command that CI runs
    make views                    # both levels to GDS and hand-off views
    make routed-views-oam_group   # the partition alone (synth-, place-, cts-, route-, eco-, final- too)
    make views-oam_egress         # the top, on the partition's views
    make signoff                  # both levels to GDS, signoff at both, then the project's checks
    make checks-oam_egress        # flat timing, clock slew, insertion and skew, layout, view and abstract checks
    make vectors                  # regenerate the test vectors in tests/cases/

Each level runs synthesis, floorplan, placement, clock tree, routing, an ECO
stage on the routed database (flavour swaps for the last setup and hold
misses) and the final stage. Stages are stamped by the content of their
inputs, so make restarts from the first stage whose inputs changed.

Hand-off views land in `build/oam_group/views/` and `build/oam_egress/views/`
(GDS, LEF, Liberty for each corner, netlists with and without power pins,
SPEF for each corner, SDC for each mode, the grade script). The trunk layer
report is `build/<level>/checks/layout/trunk_layers.rpt`. Only a `signoff`
run whose last line is SIGNOFF PASS signs a level off.

`make ci` runs `signoff` with lock, design, bench, coverage and mutants at
both levels, the partition flow through placement with its floorplan, scan
and supply checks, and `signoff --early` on the placed partition and the
synthesized top. It prints one closing line, `ci: N passed, N failed`.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model |
| `tb/`, `tests/` | testbenches, vector generators and vectors |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs, the grade script |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, report excerpts, layout pictures |
