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

![oam_egress after routing, run 033 (supplies hidden; the partitions are abstracts)](runs/oam_egress_layout.png)

**Both levels say SIGNOFF PASS and pass `signoff --release`; every project
check passes but one, the block's insertion margin, which misses by 2.2 ps.**
Release 1.1 is commit 941c416. One `make signoff` from a clean checkout of it
(run 033) built both levels and ended `signoff: 7 passed, 0 failed`. The
partition's trunk nets now carry a triple-spacing rule, which keeps 91.5% of
the trunk on M5 and M6 and brings every partition register about 10 ps
earlier, and the partition's tree budget counts from its clock pin, where it
reads 187.4 ps against 190 ps. In flat timing every core register lands by
572.2 ps, 27.8 ps inside the specification's 600 ps. The check that holds the
block to the plan's 30 ps margin came after the release (commit 65338db, run
on release 1.1's build) and fails on one tap of the top's own registers,
which stands in `signoff/pending`. The figures below name their run and
commit; see [Status](#status).

## Release 1.1

One `make signoff` in a fresh clone of commit 941c416, with an empty build
folder (run 033, `runs/033_release_1_1.rst`), rebuilt both levels from the
committed files. The partition equals run 032's stage-by-stage build byte for
byte. `signoff run --release` then said SIGNOFF PASS at both levels:

| level | `signoff` in `make signoff` | `signoff --release` | setup / hold | power, typical corner |
|---|---|---|---|---|
| `oam_group` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | +7.7 / +8.0 ps | 57.1 mW |
| `oam_egress` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | +15.3 / +7.6 ps | 463.3 mW |

Every project check of both levels passed in the run: the partition's clock
insertion (151.1 to 187.4 ps from its pin), skew, slew, trunk share (91.5%),
layout, latency and scan shift, and at the top flat timing (setup +7.7 ps, hold +7.6 ps),
clock insertion and block-wide skew (core registers by 572.2 ps, AXI
registers by 597.1 ps, skew 77.9 ps), clock slew, latency, layout figures, the
view check and both abstracts, scan shift and four-state reset. Release 1.0
(commit c05895b, run 031) signed off both levels with the partition's tree
budget and trunk share still open.

## Targets and results

Figures come from the runs and commits named in each row; `runs/` holds their
records. Insertion and skew are late arrivals at the slow corner with the
grade.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition `signoff` (setup, hold, routing, DRC, LVS, equiv, rtl, gate simulation, power, IR, clocks, data slew, bench, coverage, mutants) | SIGNOFF PASS | PASS, 29 checks, and `--release` PASS; setup +7.7 ps after the ECO stage (23 flavour swaps), hold +8.0 ps (run 027: +6.9 and +8.1 ps) | run 033, 941c416 |
| partition IR drop | 0.4% | 0.273% | run 033, 941c416 |
| partition power, typical corner, bench workload | about 25 mW planned | 57.1 mW | run 033, 941c416 |
| partition clock insertion, alone, from its clock pin | 190 ps tree budget | 151.1 to 187.4 ps, mean 170.4 ps; 161.3 to 197.5 ps counted from the input of the BUFx2 that drives the pin (run 027: 171.1 to 207.8 ps from there) | run 033, 941c416 |
| partition clock skew | 80 ps | 36.2 ps | run 033, 941c416 |
| partition clock slew (every clock-tree pin, every corner) | 60 ps | met, 56.3 ps worst (run 027: 59.3 ps) | run 033, 941c416 |
| partition utilization, SLVT share, trunk on M5 and M6 | 52% start, 32% SLVT at most, 90% trunk | 52.3% to 62.6%, 6.1% SLVT, trunk 91.5% (run 027: 89.9%) | run 033, 941c416 |
| top `signoff` | SIGNOFF PASS | PASS, 30 checks, and `--release` PASS (run 029: PASS) | run 033, 941c416 |
| top setup / hold after routing | 0 or better | +15.3 ps, no ECO swap needed / +7.6 ps (run 029: +24.7 and +5.8 ps) | run 033, 941c416 |
| top IR drop | 1.6% | 1.116% | run 033, 941c416 |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps margin | core registers 519.2 to 572.2 ps, 27.8 ps margin, so the margin check fails by 2.2 ps (every partition flop by 565.2 ps, the top's own registers up to 572.2 ps); AXI registers up to 597.1 ps (run 029: 575.7 and 600.3 ps) | run 033, 941c416; margin check of 65338db |
| block-wide skew, flat | 100 ps | 77.9 ps with the AXI registers (run 029: 70.6 ps) | run 033, 941c416 |
| trunk to the partition pins, flat, at the pin buffers | 380 ps share, reported | 371.7 to 381.4 ps; partition flops 183.7 to 183.8 ps after their pin against the 190 ps share; pin edges 10.3 to 11.0 ps against 25.0 ps alone | run 033, 941c416; split of 65338db |
| clock slew, flat, both levels | 60 ps | met, 57.8 ps worst (run 029: 59.2 ps) | run 033, 941c416 |
| flat timing across the hierarchy | 0 or better | met: setup +7.7 ps, hold +7.6 ps at the fast corner (run 029: +7.0 and +5.8 ps) | run 033, 941c416 |
| timing views against flat timing, every partition edge path, each corner | 5 ps (inputs, clocks), 20 ps (outputs, control) | met: `rx` setup +4.45 ps and hold -4.54 ps, control setup +13.72 ps and hold -5.47 ps at worst, model less flat (run 029: `rx` hold -4.96 ps, control setup 14.21 ps) | run 033, 941c416 |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 93.6%, 6.2% with every partition copy (7.9% of the top's own cells) | run 033, 941c416 |
| port-to-port latency | 8 cycles | exactly 8 | run 026; `make ci` |
| scan shift through every chain | every chain flushes | both levels pass | run 033 |
| throughput (`bench_words_per_cycle`) | at least 1.0 | 1.000 at both levels | run 026; `make ci` |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.35% and 97.25% | runs 021 and 026 |
| mutants (30 and 20 drawn) | 26 of 30, 14 of 20 | partition 100% and 95% (control), top 93.3% and 100% (control) | run 021, 2335832 |
| partition size | `PATHS` nearest 25,000 cells, 64 to 128 | 36,217 cells at `PATHS` = 64 (no value reaches 25,000) | run 015 |
| outlines | 114.37 by 114.21 um partition, 1,016.8 by 135.8 um top | 13,062 um2 and 138,087 um2 | run 033 |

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
  bars, in CI. `make ci` (through `.ci/run`, with an empty home) passed on clean clones
  at commits ff593aa, 846e3a2, 4d0cc26, 1bce5e9, 6c7dc97 and 05e1e28.
- The partition: SIGNOFF PASS (runs 026, 027 and 033), with a clock tree
  built by script (five cells from the pin to every register, SLVT clock
  gates, run 019) whose trunk nets carry a triple-spacing rule (run 032), an
  ECO stage on the routed database (flavour swaps only, run 022), and derated
  timing views that agree with flat timing within a few ps (run 023). Its own
  checks all pass in run 033: clock insertion 187.4 ps from its pin against
  the 190 ps tree budget, trunk share 91.5% against 90%.
- The top: SIGNOFF PASS (runs 029 and 033). The pipelined spine closed the
  900 um hops (setup -26.2 ps in run 017), the partition's `rx` hold budget
  and derated views closed the flat hold misses, the root fork brought the
  trunk to under 382 ps, and the long tree nets below the taps are split
  after the tree by copies of their drivers, so clock slew is met at every
  pin of both levels in flat timing.
- Block-wide skew and flat timing (runs 029 and 033): the top's registers
  are balanced on the partition's derated insertion view, and the divider
  takes its clock one repeater earlier as an SLVT SDFHx4, so the core and AXI
  registers land within 77.9 ps of each other and flat timing meets setup and
  hold.
- `make views` builds the hand-off views of both levels; `make check-views`
  compares the top on the partition's views with flat timing, and
  `make check-lef` checks both abstracts (run 023).
- Release 1.1 (commit 941c416, run 033): a clean `make signoff` signs off
  both levels, every project check of the release passes, and
  `signoff --release` passes at both levels. Release 1.0 (commit c05895b,
  run 031) did the same with the partition's tree budget and trunk share
  open.

Open:
- Insertion margin (`signoff/pending`): every core register lands by
  572.2 ps in flat timing, 27.8 ps inside 600 ps, against the plan's 30 ps
  margin, which the top's insertion check judges since commit 65338db (run
  on release 1.1's build). The late ones are the top's own registers on the
  tap beside partition 1, which land at a mean of 567.1 ps, 18.9 ps after
  that partition's flops. The tap balancer sets each tap's HB4xp67 count
  once and later moves only its BUFx2 count, so three taps that one HB4xp67
  left 14 to 24 ps late at the tree stage stayed late (run 033). Every
  partition flop lands by 565.2 ps. Attempts: runs 028 (578.4 ps), 029
  (575.7 ps) and 033 (572.2 ps). Letting the balancer trade an HB4xp67 for
  BUFx2 cells (commit be0f0e6, run 034 on run 033's placed top) put every
  tap within 8.3 ps of its target and every core register by 562.4 ps,
  37.6 ps inside 600 ps, with flat timing met; but three leaf buffers under
  the west block's tap then read 60.2 to 60.9 ps of clock slew against
  60 ps, for a reason not traced, so the change was taken back and the flow
  stands at release 1.1.
- Known weaknesses are listed, each with its effect and what would close
  it, in the integration guide, *Known weaknesses*.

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
