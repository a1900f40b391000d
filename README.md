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
commits. **Main builds the 128-path derivative** (`oam_group128` and
`oam_egress128`) with `make signoff`, and the standard part with `make
signoff-standard`, both with release 2.1's function and the AXI slave and
reset mends below. Neither product is signed off on main: the standard top
ends SIGNOFF OPEN on a tool row alone and misses one project check, and the
derivative has more misses (runs 049 and 050).

![oam_egress from run 050](runs/oam_egress_layout.png)

## Releases of the standard part

| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.0 | c05895b | first sign-off of both levels (run 031) | a clone at that commit, `make signoff` |
| 1.1 | 941c416 | the partition tree's budget counted from its pin; signed off at both levels (run 033) | a clone at that commit, `make signoff` |
| 1.2 | c5d7301 | the APS alarm enable as a scripted ECO on release 1.1's partition; signed off at both levels (run 037) | a clone at that commit, `make signoff` |
| 2.0 | 47fcc4a | release 1.2's function in the RTL, spare cells at both levels; partition signed off, top SIGNOFF OPEN on the equiv tool row (run 042) | a clone at that commit, `make signoff` |
| 2.1 | e953e28 | a `LOOAM_LIMIT` of 0 turns LOOAM off, as a metal-only ECO on release 2.0's partition (11 spares, 27 nets); partition signed off with `--release`, top SIGNOFF OPEN on the equiv tool row (run 045) | a clone at that commit, `make signoff` (`make signoff-base` there for 2.0) |

Every release, 1.0 to 2.1, has both faults of the AXI slave that main mends
(commit b6c06d8): a write whose address and data handshakes come at different
AXI edges is dropped and the host waits for its response for ever, and a
request can be accepted at the AXI edge that ends cycle *a+2* or *a+3* of a
core reset that falls in cycle *a*, after the register bridge has entered
reset (it then ends with SLVERR). A host that presents AWVALID and WVALID
together and issues no access around a core reset does not meet them.

The scripts, patches and sign-off configurations of the two ECOs (release
1.2's and release 2.1's) are kept in `eco/`, outside the build and CI. They
run in clones at c5d7301 and e953e28, where they were written.

## Targets and results

The standard part's figures are from run 050 (both partitions rebuilt from
their clock tree stage and the standard top from synthesis, by make with the
scripts of commit 660ecfb); the derivative top's are from run 049 (commit
8733a48), because its run 050 sign-off had not finished, and the derivative
partition's sign-off figures are from run 050. Release 2.1 (run 045) stands
beside them. Insertion and skew are late arrivals at the slow corner with the
grade. Misses stand in `signoff/pending` with their figures.

| target | limit | derivative | standard (run 050) | standard, release 2.1 (run 045) |
|---|---|---|---|---|
| partition `signoff` | SIGNOFF PASS | OPEN: 27 passed; data slew open (8 pins, 140.1 ps) (run 050) | PASS, 28 passed | PASS, and `--release` |
| partition setup / hold | 0 or better | +6.3 / +6.7 ps (run 050) | +9.0 / +8.2 ps | +11.3 / +8.1 ps |
| partition power, IR drop | 0.4% IR | 61.5 mW, 0.299% (run 050) | 57.7 mW, 0.292% | 57.4 mW, 0.283% |
| partition tree from its pin, skew, slew | 190 ps, 80 ps, 60 ps | 176.2 to 223.9 ps FAIL, 47.7 ps, 67.7 ps FAIL (42 pins, worst at the trunk root) (run 050) | 146.0 to 185.2 ps, 39.2 ps, 52.8 ps | 154.4 to 188.3 ps, 34.0 ps, 51.7 ps |
| partition size | 52% starting utilization, square | 131.0 by 131.0 um, start 53.5% (run 049) | 114.4 by 114.2 um, start 53.2%, final 64.0% | 114.4 by 114.2 um |
| top `signoff` | SIGNOFF PASS | FAIL on record alone in run 049 (open: equiv tool row, DRC, levels) | OPEN on the equiv tool row, 28 passed | OPEN on the equiv tool row |
| top setup / hold | 0 or better | +0.9 / +6.2 ps (run 049) | +8.3 / +3.3 ps | +3.7 / +6.2 ps |
| top power, IR drop | 1.6% IR | 497.5 mW, 1.103% (run 049) | 468.2 mW, 1.128% | 466.0 mW, 1.122% |
| flat timing across the hierarchy | 0 or better | +0.9 / +7.1 ps (run 049) | +8.3 / +3.3 ps | +3.7 / +6.2 ps |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps | core registers 576.3 to 656.0 ps FAIL; AXI up to 664.9 ps (run 049) | 514.0 to 560.4 ps; AXI up to 602.3 ps | 514.8 to 563.5 ps; AXI up to 600.4 ps |
| block-wide skew, flat | 100 ps | 88.6 ps (run 049) | 88.3 ps | 85.6 ps |
| clock slew, flat | 60 ps | 792 pins over FAIL (run 049) | 58.8 ps | 56.8 ps |
| model against flat timing | 5 ps at the inputs, 20 ps on control paths | FAIL: partition 0's `rx` slacks 5.4 to 6.1 ps apart (run 049) | FAIL: `rx` within 3.1 ps, but the control group's worst setup slack 22.4 ps apart | PASS |
| latency, throughput | 8 cycles, 1.0 word a cycle | exactly 8, 1.000 | the same | the same |
| top bench: coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.4% lines; 26 of 30, 16 of 20 (run 050) | 99.5% lines; 28 of 30, 20 of 20 | 100% |
| scan shift, four-state reset, reset skew | every chain flushes, no unknown control output, no request in reset | PASS (run 049); PASS; PASS | PASS (8 chains, 64,855 flops in 64,853 shift cycles); PASS; PASS | PASS; PASS; not run |

## Status

Closed:
- The AXI slave takes the address and the data of a write at their own
  handshakes, and accepts no request at an AXI edge from cycle *a+2* of
  either reset (commit b6c06d8). The top bench's split writes and reset
  sweeps fail on the old RTL and pass on the mended one in both products.
- The logic behind the AXI slave takes each reset from one more flop after
  the two-flop synchronizer, so it enters reset a cycle after the edge copy
  forces the ready outputs low (commit 36a81be). A pin change that the pin's
  two synchronizers take a cycle apart no longer lets a request in while the
  register bridge or the top registers are in reset. `make reset-skew` and
  `make reset-skew-128` force one first stage a cycle late in both orders,
  around core resets at 24 offsets and AXI resets at both divider phases:
  they fail on the RTL before the mend (3 failures in each product) and pass
  on it. Lock, design, bench, coverage and mutants pass at all four levels
  (run 050).
- Standard part laid out again (run 050): the partition is SIGNOFF PASS and
  its tree reaches its flops 185.2 ps after its pin; the top is SIGNOFF OPEN
  on the equiv tool row alone, with block-wide skew 88.3 ps, clock slew
  58.8 ps and the `rx_valid` slacks within 3.1 ps of the partition's model.
- The derivative partition's status-row clock slew passes in its sign-off
  (run 050), and its data slew misses fell to 8 pins and 140.1 ps. Its
  project checks still miss the tree (223.9 ps against 190 ps) and clock
  slew (42 pins, worst 67.7 ps at the trunk root).
- The specification says one thing in each of nine passages that were open
  or untrue (report merge, diagnostic time-out, AXI reset release, the AXI
  host's reset, `rpt_out_valid` in a core reset, `SRC_INTERVAL`, RDI
  reports, the alarm OR, a later basic OAM block).

Open:
- Both tops' equiv rows (`spare_8_sdfhx1` undecided), a tool fault, tried
  again on the standard top in run 050 with the same result; neither top is
  signed off.
- Standard top (run 050): the view comparison fails on the control group,
  whose worst setup slack is 228.4 ps with the partition's Liberty and
  206.0 ps flat (`u_group5/rpt_in_path[6]`, 72.3 ps of slew at the pin),
  22.4 ps apart against 20 ps. Flat hold is +3.3 ps, against run 049's
  +5.0 ps.
- Derivative: its top's run 050 sign-off and project checks had not finished
  when these figures were written, so its top figures are run 049's: insertion
  up to 656.0 ps against 570 ps, clock slew (792 pins), two V1 spacing
  markers inside partitions 6 and 7, the view comparison, and levels, which
  fails while the partition is OPEN on its data slew (8 pins, 140.1 ps).
- CI on a clean clone was last run at commit 8733a48 (see below); it has not
  been run on this pass's commits.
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
    make reset-skew-128            # the reset synchronizer skew bench on the derivative (reset-skew: the 64-path part)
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
both levels of both parts, the four-state reset check and the reset skew
bench on both tops, the derivative's partition flow through placement with
its floorplan, scan, supply and spare cell checks, and `signoff --early` on
that placed partition and on the derivative's synthesized top. It prints one
closing line, `ci: N passed, N failed`. `.ci/run` with an empty home on a
clean clone of commit 8733a48 printed `ci: 9 passed, 0 failed`, in 91 minutes
at 4 threads. Commits 36a81be and later change the RTL, the tests and the
flow, and add the two reset skew steps; `.ci/run` has not been run on them.
Their steps were run one by one in this pass's build folder: the four
`signoff` bench runs and the reset skew benches pass (run 050).

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/`, `tb/`, `tests/`, `model/` | RTL, testbenches, vectors and Python reference model |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs (spare cells, flavour swaps, ECO changes), the grade script |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the top's bump feed points, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, report excerpts, layout pictures |
