# Ixworth-OAM: MTN path OAM egress subsystem

Ixworth-OAM monitors and regenerates the MTN path OAM of the eight 400G groups
that leave a 3.2 Tb/s metro transport switch. Each group has one partition,
hardened once and placed eight times under the top level, which holds the
AXI4-Lite slave, the register spine, alarm and interrupt aggregation, the
one-second PM tick, the report port to the ingress instance, the clock divider
and the reset synchronizers. A partition checks the received BIP8 of each
path, integrates AIS, RDI, CSF and loss of OAM, filters APS, counts BIP errors
and REI, and rewrites or inserts basic OAM blocks with fresh BIP8, REI and RDI
at one 528-bit word per cycle and a fixed latency of 8 cycles. The target is
ASAP7 at 1.0 GHz with the long-life grade (aging derate, tighter slews, clock
trunks on upper layers).

Two products share the RTL. The standard part (`oam_group` and `oam_egress`,
64 paths per group) was released up to 2.1 and rebuilds from its release
commits. **Main now builds the 128-path derivative** (`oam_group128` and
`oam_egress128`), with release 2.1's function in the RTL. The derivative has
had its first full pass at both levels (run 048) and is **not signed off**.

![oam_group128 from the first full pass, run 048](runs/oam_group128_layout.png)

## Releases of the standard part

| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.0 | c05895b | first sign-off of both levels (run 031) | a clone at that commit, `make signoff` |
| 1.1 | 941c416 | the partition tree's budget counted from its pin; signed off at both levels (run 033) | a clone at that commit, `make signoff` |
| 1.2 | c5d7301 | the APS alarm enable as a scripted ECO on release 1.1's partition; signed off at both levels (run 037) | a clone at that commit, `make signoff` |
| 2.0 | 47fcc4a | release 1.2's function in the RTL, spare cells at both levels; partition signed off, top SIGNOFF OPEN on the equiv tool row (run 042) | a clone at that commit, `make signoff` |
| 2.1 | e953e28 | a `LOOAM_LIMIT` of 0 turns LOOAM off, as a metal-only ECO on release 2.0's partition (11 spares, 27 nets); partition signed off with `--release`, top SIGNOFF OPEN on the equiv tool row (run 045) | a clone at that commit, `make signoff` (`make signoff-base` there for 2.0) |

Release 2.1's figures are in run 045's record. On main, `make signoff-standard`
builds the standard part from main's scripts, which are no longer release
2.1's.

## The 128-path derivative: targets and results

Figures are from run 048 (the first full pass, scripts of commit 8d7370f, the
RTL frozen at 06d7c34), with release 2.1's standard part (run 045) beside
them. The top of run 048 was built on the partition's clock-tree views and
judged on its routed views (see the run record). Insertion and skew are late
arrivals at the slow corner with the grade. Misses stand in `signoff/pending`
with their figures.

| target | limit | derivative (run 048) | standard, release 2.1 (run 045) |
|---|---|---|---|
| partition `signoff` | SIGNOFF PASS | FAIL: 26 passed; data slew (11 pins, 177.3 ps), clock slew (3 pins at TT, 74.7 ps), no record row | PASS, and `--release` |
| partition size | 52% starting utilization, square | 52,100 synthesized cells; 131.0 by 131.0 um die, start 53.5%, final 65.8% | 35,911 cells; 114.4 by 114.2 um |
| partition setup / hold | 0 or better | +7.2 / +7.9 ps | +11.3 / +8.1 ps |
| partition power, IR drop | 0.4% IR | 61.3 mW, 0.338% | 57.4 mW, 0.283% |
| partition tree from its pin, skew, slew | 190 ps (derivative share 170 ps), 80 ps, 60 ps | 171.9 to 227.5 ps FAIL, 55.6 ps, 90.0 ps FAIL (99 pins) | 154.4 to 188.3 ps, 34.0 ps, 51.7 ps |
| partition trunk on M5 and M6, SLVT share | 90%, 32% | 93.2%, 7.0% | 93.6%, 6.5% |
| partition spare cells | every site within the plan's reach | 100 groups, 1,400 cells, within 13.01 um, all free | 64 groups, within 14.26 um |
| top `signoff` | SIGNOFF PASS | FAIL: 25 passed; slack (setup -14.0 ps, hold -6.1 ps), DRC (2 V1.S.2 markers at one place inside two partition copies), levels (the partition fails), equiv tool row; LVS, clocks, electrical pass | OPEN on the equiv tool row |
| top power, IR drop | 1.6% IR | 497.5 mW, 1.103% | 466.0 mW, 1.122% |
| top outline | long rectangle, channels at most 12 um | 1,154.4 by 152.6 um, channels 10.7 um | 1,016.8 by 135.8 um |
| flat timing across the hierarchy | 0 or better | setup -19.1 ps, hold -6.3 ps FAIL | +3.7 / +6.2 ps |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps | core registers 599.5 to 670.0 ps FAIL; AXI up to 682.2 ps | 514.8 to 563.5 ps; AXI up to 600.4 ps |
| block-wide skew, flat | 100 ps | 82.7 ps | 85.6 ps |
| clock slew, flat | 60 ps | 792 pins over (the partition's 99 in each copy) FAIL | 56.8 ps |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 93.9%, 7.0% with every copy | 93.8%, 6.6% |
| latency, throughput | 8 cycles, 1.0 word a cycle | exactly 8, 1.000 at both levels | the same |
| coverage, mutants (partition bench) | 90%, 26 of 30 | 99.7% lines, 99.6% branches; 29 of 30 and 20 of 20 | 100%, 100% |
| scan shift, four-state reset | every chain flushes, no unknown control output | PASS at both levels (8 chains, 9,843 and 80,983 flops); reset check PASS on both tops | PASS |

## Status

Closed:
- Release 2.1's function is in the RTL on main, and the 64-path benches with
  every case, coverage and mutants pass at both levels, as do the 128-path
  benches (`make ci`).
- The derivative's specification: the interface at 128 paths, the plan's
  *128-path derivative* with its sizes, outlines, pins, spare grid, power and
  insertion budget, and the review of that text (design review D-1 to D-10).
- First synthesis at 128 paths (51,780 cells against the plan's estimate of
  about 52,000), both outlines derived at 52%, placed timing within 5% of the
  period after one RTL change (run 046), and the RTL freeze.
- The first full pass at both levels (run 048): both routed to GDS with no
  overflow and no DRC violation, `signoff` in both modes at both levels,
  flat timing and every project check run.

Open:
- Clock insertion: the standard trunk needs 13 repeaters on the longer strip
  and the standard partition tree reaches 227.5 ps, so the far partitions'
  flops land at up to 670.0 ps against 600 ps (runs 047 and 048). The plan
  names the redesign (branch points at the ends of full repeater spans, fewer
  partition tree stages); it is not built yet.
- Clock slew in the partition's status rows (90.0 ps), 11 data pins over
  120 ps on one partition net, two V1 spacing markers at one place in the
  partition (seen by the top's sampled DRC in two copies), and the top's
  setup and hold misses at the far partition's `rx` inputs and the spine's
  report slices.
- The top of run 048 was built on the partition's clock-tree views; `make
  signoff` on the derivative (which builds it on the routed views) has not
  run.
- The top's equiv row (`spare_8_sdfhx1` undecided), a tool fault, as on the
  standard top; neither top is signed off.
- CI on a clean clone of commit 8d7370f failed one step: the floorplan
  check's band asked the 128-path partition's SRAM stacks for 12.9 um at the
  north edge where the plan gives 12 um. Commit 338b9ea takes the band from
  the plan's figure, and `.ci/run` with an empty home on a clean clone of it
  passed (`ci: 9 passed, 0 failed`, 53 minutes at 10 threads beside run
  048's sign-off runs); the later commits change only run records, the
  pending list, the plan's freeze section, the integration notes and this
  README. In the failed run the partition's spare step, which peaks at 23 GB,
  was also killed once for memory while other runs shared the machine.
- CI takes 53 minutes against the 20 that the requirements aim at, most of it
  the derivative top's mutants (17 minutes) and the derivative partition's
  flow through placement (20 minutes).
- Known weaknesses are in the integration guide, *Known weaknesses*.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, and the only one: a level is signed off when a `signoff`
run ends SIGNOFF PASS), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    make ci                        # the landing checks: the test command that CI runs
    make signoff                   # the 128-path derivative: both levels to GDS, signoff and every project check
    make signoff-standard          # the same for the 64-path part
    make views                     # the derivative's hand-off views of both levels (views-standard: the 64-path part's)
    make place-oam_group128        # one stage of one level (synth, floorplan, place, cts, route, eco, final)
    make checks-oam_egress128      # flat timing, clock slew, insertion and skew, layout, latency, view and abstract checks
    make check-spares-oam_group128 # the spare cell check on the placed partition
    make scan-oam_egress128        # scan shift through every chain of the final top
    make reset-x-128               # the four-state reset check on the derivative (reset-x: the 64-path part)
    make vectors                   # regenerate the test vectors in tests/cases/

Every level has the same targets under its own name: `oam_group` and
`oam_egress` for the 64-path part, `oam_group128` and `oam_egress128` for the
derivative, which share the standard part's scripts and constraints and build
in `build/oam_group128/` and `build/oam_egress128/`. Each level runs
synthesis, floorplan (with the partition's spare cells), placement (with the
top's spare cells), clock tree, routing, an ECO stage of flavour swaps and the
final stage. Stages are stamped by the content of their inputs, so make
restarts from the first stage whose inputs changed. A top reads its
partition's views from `build/PARTITION/views/`, so the partition's views must
exist before the top's make starts.

Hand-off views land in `build/LEVEL/views/` (GDS, LEF, Liberty for each
corner, netlists, SPEF for each corner, SDC for each mode, the grade script,
the trunk layer report, the spare cell list with each spare free or used).

The top's bump feed points in its sign-off configuration follow from the die
size. Once the derivative's top outline is known, write them with

    python3 scripts/bump_sources.py WIDTH HEIGHT --write signoff/oam_egress128.toml

where WIDTH and HEIGHT are the die size in um that the top's floorplan step
prints.

`make ci` runs `signoff` with lock, design, bench, coverage and mutants at
both levels of both parts, the four-state reset check on both tops, the
derivative's partition flow through placement with its floorplan, scan,
supply and spare cell checks, and `signoff --early` on that placed partition
and on the derivative's synthesized top. It prints one closing line,
`ci: N passed, N failed`; on a clean clone of commit 338b9ea it printed `ci:
9 passed, 0 failed` in 53 minutes at 10 threads.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/`, `tb/`, `tests/`, `model/` | RTL, testbenches, vectors and Python reference model |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs (spare cells, flavour swaps, ECO changes), the grade script |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the top's bump feed points, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, report excerpts, layout pictures |
