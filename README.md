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

![oam_group of release 2.0 after routing, run 042, with its 64 spare cell groups highlighted](runs/oam_group_spares.png)

**Release 2.0 (commit 47fcc4a) is a new layout of both levels with spare
cells in the base layers.** It takes release 1.2's APS alarm enable into the
RTL and benches, puts 64 spare cell groups into the partition and 12 into
the top, so that the next logic change can be a metal-only ECO, and changes
both clock trees to close the block's insertion margin. One `make signoff`
from a clean checkout (run 042) passes every step: the partition is signed
off (SIGNOFF PASS, and `signoff --release` passes), every project check of
both levels passes with the insertion margin closed (every core register by
563.5 ps against 570 ps), and the top ends SIGNOFF OPEN, because `signoff`'s
equiv leaves one spare flop undecided, a fault of the tool that
`signoff/pending` lists. **The top is therefore not signed off**, and its
`signoff --release` fails on that row alone.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.0 | c05895b | first sign-off of both levels (run 031) | `make signoff` at that commit |
| 1.1 | 941c416 | the partition tree's budget counted from its pin; signed off at both levels (run 033) | `make signoff` at that commit (`make signoff-base` at later 1.x commits) |
| 1.2 | c5d7301 | the APS alarm enable as a scripted ECO on release 1.1's partition; signed off at both levels (run 037) | `make signoff` at that commit |
| 2.0 | 47fcc4a | release 1.2's function in the RTL, spare cells at both levels, the tap balancer's trade and the split of wide tap nets, the partition roots placed by the timer and its large clock gates copied; partition signed off, top SIGNOFF OPEN on the equiv tool row (run 042) | `make signoff` at that commit or on main |

## Targets and results

Figures are release 2.0's from run 042 (`make signoff` from a clean
checkout, commits e722f12 to 47fcc4a, none of which changes a stage input),
with release 1.2's from run 037 beside them. Insertion and skew are late
arrivals at the slow corner with the grade.

| target | limit | release 2.0 (run 042) | release 1.2 (run 037) |
|---|---|---|---|
| partition `signoff` on `signoff/oam_group.toml` | SIGNOFF PASS | PASS, 29 checks, and `--release` | PASS, 30 checks, and `--release` |
| partition setup / hold | 0 or better | +11.3 / +8.1 ps | +6.1 / +8.4 ps |
| partition power, typical corner, bench workload | about 25 mW planned | 57.39 mW: SRAMs 34.06 (estimate), clock 5.18, registers 10.65, logic 7.51 | 57.06 mW |
| partition IR drop | 0.4% | 0.283% | 0.272% |
| partition tree from its pin, skew, slew | 190 ps, 80 ps, 60 ps | 154.4 to 188.3 ps, 34.0 ps, 51.7 ps | 151.3 to 187.6 ps, 36.3 ps, 56.1 ps |
| partition trunk on M5 and M6, SLVT share | 90%, at most 32% | 93.6%, 6.5% | 91.7%, 6.4% |
| partition spare cells | plan's mix, 64 groups, every site within 15 um | 896 cells (1.8% of 50,813), 101.7 um2, every site within 14.26 um, all free | none |
| partition start utilization | 50% to 54% | 52.9% with the spares, 52.1% without | 52.3% |
| top `signoff` on `signoff/oam_egress.toml` | SIGNOFF PASS | OPEN: 29 passed, equiv open (one spare flop undecided, a tool fault); `--release` FAIL on that row | PASS (`oam_egress_eco`), 31 checks, and `--release` |
| top setup / hold | 0 or better | +3.7 / +6.2 ps | +15.3 / +7.6 ps |
| top IR drop | 1.6% | 1.122% | 1.116% |
| top spare cells | 12 groups beside their units | 168 cells (0.8% of 21,066) | none |
| flat timing across the hierarchy | 0 or better | setup +3.7 ps, hold +6.2 ps | setup +6.1 ps, hold +7.6 ps |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps margin | core registers 514.8 to 563.5 ps, PASS; AXI registers up to 600.4 ps | 519.1 to 572.2 ps, FAIL by 2.2 ps |
| block-wide skew, flat | 100 ps | 85.6 ps | 77.9 ps |
| clock slew, flat, both levels | 60 ps | 56.8 ps | 57.8 ps |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 93.8%, 6.6% with every partition copy | 93.6%, 6.5% |
| scan shift through every chain, four-state reset | every chain flushes, no unknown control output | both pass at both levels | both pass |
| port-to-port latency, throughput | 8 cycles, at least 1.0 word a cycle | exactly 8 at both levels, 1.000 | the same |
| coverage, mutants (partition) | 90%, 26 of 30 | 100% lines and branches, 100% and 95% (control) | the same |
| outlines | 114.37 by 114.21 um partition, 1,016.8 by 135.8 um top | 13,062 um2 and 138,087 um2 | the same |

## Status

Closed:
- Specification, interface, design review (with the reviews of the ECO and
  of the spare cells and clock changes, S-1 to S-21), integration guide and
  Python reference model; RTL of both levels at full size (eight partitions
  of 64 paths, 32 SRAMs) with self-checking benches, mutants and coverage in
  CI. `make ci` (through `.ci/run`, with an empty home) passed on clean
  clones at commit 47fcc4a (`ci: 6 passed, 0 failed`, 21 minutes at 6
  threads beside run 042's top) and at commit 61dc23b (30 minutes at 12
  threads); the commits after 61dc23b change only documents and run
  records.
- Releases 1.0, 1.1 and 1.2, each signed off by one clean `make signoff` at
  its commit (runs 031, 033 and 037).
- Release 2.0's build (run 042): one `make signoff` from a clean checkout
  passes every step (`signoff: 9 passed, 0 failed`). The partition is signed
  off, with `signoff --release`; both levels are recorded with `signoff
  --record` in `runs/signoff.csv`, and the record check passes at both.
  Every project check passes at both levels, the block's insertion margin
  among them (every core register by 563.5 ps in flat timing against 570
  ps) and both levels' clock slew (51.7 ps in the partition, 56.8 ps flat).
- Spare cells at both levels, built, kept through the flow and checked on the
  placed and final databases by `make check-spares-oam_group` (in CI) and
  the final checks of `make signoff`.
- The metal-only ECO route: the cause of release 1.2's 810 violations is
  found (run 040: a second detailed route in the session after a DRT-1231
  stop stalls, where a fresh session routes clean). `flow/lib/eco_change.tcl`
  routes once a session with every other net's guides off, and keeps the held
  clock nets' tapers, which the router otherwise writes back at the rule's
  width. `make eco-trial-oam_group` connects three spare cells of the final
  partition to a change without function and routes it: its 5 changed nets
  route clean, and `signoff`'s frozen check passes with 5 nets rerouted, 0
  cells changed and every base layer kept (run 043; 88 nets before the tapers
  were kept, run 041).
- The views stages hash their scripts' contents, and flat timing takes its
  port reference from the top's own registers, as sign-off does.

Open:
- The top is not signed off: its `signoff` ends SIGNOFF OPEN, because equiv
  leaves the next state of one added register, the AXI slave's spare flop on
  the divided clock, undecided (`oam_egress:equiv:registers`, a 'tool:' row;
  `signoff` 1.6d gives the same, and `make check-spares-final-oam_egress`
  stands in for it). `signoff --release` on the top fails on that row alone.
- The metal-only ECO is not signed off on a change with a function: only the
  frozen check has judged the trial, with no DRC, antenna check, extraction or
  timing of its result.
- The one-cycle `IRQ_STATUS` value of the interface's *Alarm* section has no
  committed test (run 035).
- Known weaknesses, each with its effect and what would close it, are in the
  integration guide, *Known weaknesses*.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, and the only one: a level is signed off when a `signoff`
run ends SIGNOFF PASS), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

    make ci                 # the landing checks: the test command that CI runs
    make signoff            # both levels to GDS, signoff, the project's checks and the spare checks
    make views              # hand-off views of both levels, with the spare cell lists
    make place-oam_group    # one stage of one level (synth, floorplan, place, cts, route, eco, final)
    make checks-oam_egress  # flat timing, clock slew, insertion and skew, layout, view and abstract checks
    make check-spares-oam_group  # the spare cell check on the placed partition
    make eco-trial-oam_group     # the metal-only ECO trial on the final partition, in build/eco_trial, with signoff's frozen check
    make vectors            # regenerate the test vectors in tests/cases/

Each level runs synthesis, floorplan (with the partition's spare cells),
placement (with the top's spare cells), clock tree, routing, an ECO stage of
flavour swaps and the final stage. Stages are stamped by the content of their
inputs, so make restarts from the first stage whose inputs changed.

Hand-off views land in `build/oam_group/views/` and `build/oam_egress/views/`
(GDS, LEF, Liberty for each corner, netlists, SPEF for each corner, SDC for
each mode, the grade script, the trunk layer report, the spare cell list).

`make ci` runs `signoff` with lock, design, bench, coverage and mutants at
both levels, the four-state reset check, the partition flow through placement
with its floorplan, scan, supply and spare cell checks, and `signoff --early`
on the placed partition and the synthesized top. It prints one closing line,
`ci: N passed, N failed`.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/`, `tb/`, `tests/`, `model/` | RTL, testbenches, vectors and Python reference model |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs (spare cells, flavour swaps, ECO changes), the grade script |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, report excerpts, layout pictures |
