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
ends SIGNOFF OPEN on a tool row alone and passes every project check, and the
derivative has more misses (run 051).

![oam_egress from run 051](runs/oam_egress_layout.png)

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

Every figure below is from run 051: both products built by make from an empty
build folder with the scripts of commit 962439c, each level judged by
`signoff` and the project's checks, each top after its own partition. Release
2.1 (run 045) stands beside them. Insertion and skew are late arrivals at the
slow corner with the grade. Misses stand in `signoff/pending` with their
figures.

| target | limit | derivative (run 051) | standard (run 051) | standard, release 2.1 (run 045) |
|---|---|---|---|---|
| partition `signoff` | SIGNOFF PASS | OPEN: 28 passed; data slew open (8 pins, 140.1 ps) | PASS, 29 passed | PASS, and `--release` |
| partition setup / hold | 0 or better | +6.3 / +6.7 ps | +9.0 / +8.2 ps | +11.3 / +8.1 ps |
| partition power, IR drop | 0.4% IR | 61.5 mW, 0.302% | 57.7 mW, 0.292% | 57.4 mW, 0.283% |
| partition tree from its pin, skew, slew | 190 ps, 80 ps, 60 ps | 176.2 to 223.9 ps FAIL, 47.7 ps, 67.7 ps FAIL (42 pins, worst at the trunk root) | 146.0 to 185.2 ps, 39.2 ps, 52.8 ps | 154.4 to 188.3 ps, 34.0 ps, 51.7 ps |
| partition size | 52% starting utilization, square | 131.0 by 131.0 um, start 53.5%, final 66.1% | 114.4 by 114.2 um, start 53.2%, final 64.0% | 114.4 by 114.2 um |
| top `signoff` | SIGNOFF PASS | OPEN on the equiv tool row and levels, 28 passed | OPEN on the equiv tool row, 29 passed | OPEN on the equiv tool row |
| top setup / hold | 0 or better | +9.7 / +5.1 ps | +8.3 / +3.3 ps | +3.7 / +6.2 ps |
| top power, IR drop | 1.6% IR | 499.2 mW, 1.107% | 468.2 mW, 1.128% | 466.0 mW, 1.122% |
| flat timing across the hierarchy | 0 or better | +8.5 / +5.1 ps | +8.3 / +3.3 ps | +3.7 / +6.2 ps |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps | core registers 586.7 to 659.6 ps FAIL; AXI up to 679.9 ps | 514.0 to 560.4 ps; AXI up to 602.3 ps | 514.8 to 563.5 ps; AXI up to 600.4 ps |
| block-wide skew, flat | 100 ps | 93.1 ps | 88.3 ps | 85.6 ps |
| clock slew, flat | 60 ps | 336 pins over FAIL (67.6 ps at each copy's trunk root) | 58.8 ps | 56.8 ps |
| model against flat timing | 5 ps at the inputs, 20 ps on control paths | FAIL: 1,299 `rx` slacks over 5 ps, up to 9.6 ps; control within 12.5 ps | PASS: `rx` within 3.1 ps, control within 14.7 ps | PASS |
| latency, throughput | 8 cycles, 1.0 word a cycle | exactly 8, 1.000 | the same | the same |
| top bench: coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.4% lines; 26 of 30, 16 of 20 | 99.5% lines; 28 of 30, 20 of 20 | 100% |
| scan shift, four-state reset, reset skew | every chain flushes, no unknown control output, no request in reset | PASS (80,991 flops in 80,989 shift cycles); PASS; PASS | PASS (64,855 flops in 64,853 shift cycles); PASS; PASS | PASS; PASS; not run |

## Status

Closed:
- The AXI slave takes the address and the data of a write at their own
  handshakes, and accepts no request at an AXI edge from cycle *a+2* of
  either reset (commit b6c06d8). The top bench's split writes and reset
  sweeps fail on the old RTL and pass on the mended one in both products.
- The logic behind the AXI slave takes each reset from one more flop after
  the two-flop synchronizer, so it enters reset a cycle after the edge copy
  forces the ready outputs low (commit 36a81be). `make reset-skew` and
  `make reset-skew-128` force one first stage a cycle late in both orders,
  around core resets at 24 offsets and AXI resets at both divider phases:
  they fail on the RTL before the mend (3 failures in each product) and pass
  on it and on run 051's builds. Every level's layout of run 051 holds the
  mend.
- Standard part (run 051): the partition is SIGNOFF PASS; the top is SIGNOFF
  OPEN on the equiv tool row alone and passes every project check, the view
  comparison among them, since the tops' ECO stage gives every partition
  input with more than 50 ps of slew a faster driver flavour (commit
  962439c).
- Derivative (run 051): the top is SIGNOFF OPEN on the equiv tool row and
  on levels, which fails while the partition is OPEN; flat setup and hold,
  block-wide skew, the AXI registers, IR drop, scan shift, four-state reset
  and the reset skew bench pass at the top; sign-off's DRC finds no marker, where run 049 had two V1
  spacing markers inside partitions 6 and 7; clock slew misses fell from 792
  pins to 336.
- The specification says one thing in each of nine passages that were open
  or untrue (report merge, diagnostic time-out, AXI reset release, the AXI
  host's reset, `rpt_out_valid` in a core reset, `SRC_INTERVAL`, RDI
  reports, the alarm OR, a later basic OAM block).

Open:
- Both tops' equiv rows (`spare_8_sdfhx1` undecided), a tool fault, tried
  again in run 051 with the same result; neither top is signed off.
- Derivative partition: data slew (8 pins, 140.1 ps), tree insertion
  (223.9 ps against 190 ps) and clock slew (42 pins, 67.7 ps at the trunk
  root), as in run 050. The top's levels check fails with it.
- Derivative top: core insertion up to 659.6 ps against 570 ps, 3.6 ps later
  than run 049's 656.0 ps at the latest register; clock slew (336 pins); and
  the view comparison, worse than run 049: 1,299 `rx` slacks over 5 ps, up to
  9.6 ps, where run 049 had five at 5.4 to 6.1 ps. The difference grows with
  the slew at the pin behind each `rx` port buffer (BUFx2, up to 43 ps),
  which the ECO stage's 50 ps limit leaves alone, on top of about 3 ps that
  does not follow the slew.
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
clean clone of commit ee050d8 printed `ci: 11 passed, 0 failed`, in 63 minutes
at 4 threads beside run 051's flows. The commits after it change the tops' ECO
stage, the pending list, the run records and the documents, none of which
`make ci` runs.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/`, `tb/`, `tests/`, `model/` | RTL, testbenches, vectors and Python reference model |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs (spare cells, flavour swaps, ECO changes), the grade script |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the top's bump feed points, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, report excerpts, layout pictures |
