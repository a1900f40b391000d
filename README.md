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

![oam_group of release 2.0 after routing, run 038, with its 64 spare cell groups highlighted](runs/oam_group_spares.png)

**Release 2.0 (in progress) is a new layout of both levels with spare cells
in the base layers.** It takes release 1.2's APS alarm enable into the RTL
and benches, puts 64 spare cell groups into the partition and 12 into the
top, so that the next logic change can be a metal-only ECO, and changes both
clock trees to close the block's insertion margin. Its first build (run 038,
stage by stage from commit bb6b860) signs off the partition, SIGNOFF PASS,
but misses two of the partition's own clock checks; the flow's fix (commit
aeff6c4) closes both on the partition (run 039), and the top is still to be
built on it. On the top, the same build closes the block's insertion margin (every core
register by 563.5 ps against 570 ps) and every check but two of `signoff`:
equiv leaves the AXI slave's spare flop undecided, a fault of the tool that
`signoff/pending` lists, and the record still holds release 1.1's figures.

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.0 | c05895b | first sign-off of both levels (run 031) | `make signoff` at that commit |
| 1.1 | 941c416 | the partition tree's budget counted from its pin; signed off at both levels (run 033) | `make signoff` at that commit (`make signoff-base` at later 1.x commits) |
| 1.2 | c5d7301 | the APS alarm enable as a scripted ECO on release 1.1's partition; signed off at both levels (run 037) | `make signoff` at that commit |
| 2.0 | main (not yet released) | release 1.2's function in the RTL, spare cells at both levels, the tap balancer's trade and the split of wide tap nets, the partition roots placed by the timer | `make signoff` on main |

## Targets and results

Figures are release 2.0's from run 038 (the first build, commit bb6b860, stage
by stage), with release 1.2's from run 037 beside them. Insertion and skew are
late arrivals at the slow corner with the grade.

| target | limit | release 2.0 (run 038) | release 1.2 (run 037) |
|---|---|---|---|
| partition `signoff` on `signoff/oam_group.toml` | SIGNOFF PASS | PASS, 28 checks (the clone's folder had no locked limits, so lock was not compared) | PASS, 30 checks, and `--release` |
| partition setup / hold | 0 or better | +7.4 / +4.9 ps | +6.1 / +8.4 ps |
| partition power, typical corner, bench workload | about 25 mW planned | 57.34 mW: SRAMs 34.06 (estimate), clock 5.17, registers 10.64, logic 7.47 | 57.06 mW |
| partition IR drop | 0.4% | 0.252% | 0.272% |
| partition tree from its pin, skew, slew | 190 ps, 80 ps, 60 ps | 153.3 to 190.7 ps (FAIL by 0.7 ps), 37.4 ps, 61.7 ps (FAIL at 3 pins) | 151.3 to 187.6 ps, 36.3 ps, 56.1 ps |
| partition trunk on M5 and M6, SLVT share | 90%, at most 32% | 92.9%, 6.4% | 91.7%, 6.4% |
| partition spare cells | plan's mix, 64 groups, every site within 15 um | 896 cells (1.8% of 50,785), 101.7 um2, every site within 14.26 um, all free | none |
| partition start utilization | 50% to 54% | 52.9% with the spares, 52.1% without | 52.3% |
| top `signoff` on `signoff/oam_egress.toml` | SIGNOFF PASS | FAIL: 28 passed; equiv (one spare flop undecided, listed as a tool fault) and record (release 1.1's figures) | PASS (`oam_egress_eco`), 31 checks, and `--release` |
| top setup / hold | 0 or better | +4.7 / +8.1 ps | +15.3 / +7.6 ps |
| top IR drop | 1.6% | 1.121% | 1.116% |
| top spare cells | 12 groups beside their units | 168 cells (0.8% of 21,746), each group within 0.72 um of its unit's centre | none |
| flat timing across the hierarchy | 0 or better | setup +4.7 ps, hold +4.9 ps | setup +6.1 ps, hold +7.6 ps |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps margin | core registers 513.6 to 563.5 ps, PASS; AXI registers up to 596.4 ps | 519.1 to 572.2 ps, FAIL by 2.2 ps |
| block-wide skew, flat | 100 ps | 82.8 ps | 77.9 ps |
| clock slew, flat, both levels | 60 ps | 61.7 ps at the partition's three leaves in every copy (FAIL); every top pin within 60 ps | 57.8 ps |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 94.8%, 6.5% with every partition copy | 93.6%, 6.5% |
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
  CI. `make ci` (through `.ci/run`, with an empty home) passed on a clean
  clone at commit da0973d (`ci: 6 passed, 0 failed`), in 26 minutes at 6
  threads beside other runs; the commits after it change only documents and
  run records.
- Releases 1.0, 1.1 and 1.2, each signed off by one clean `make signoff` at
  its commit (runs 031, 033 and 037).
- Release 2.0's sources: the locked RTL and benches of release 1.2's function,
  with its models, vectors and design files; release 1.2's ECO build stays at
  its commit.
- Spare cells at both levels, built, kept through the flow and checked on the
  placed and final databases by `make check-spares-oam_group` (in CI) and
  the final checks of `make signoff`.
- The views stages hash their scripts' contents, and flat timing takes its
  port reference from the top's own registers, as sign-off does.

Open:
- The top's `signoff` fails on equiv, where one added register, the AXI
  slave's spare flop, is undecided (`oam_egress:equiv:registers`, a 'tool:'
  row; the spare check stands in for it), and on the record, which still
  holds release 1.1's figures (`oam_egress:record`).
- The partition's clock slew (61.7 ps at three leaf buffers of
  `g_stage7_gate[0]`, against 60 ps) and tree (190.7 ps against 190 ps) in
  run 038, both in `signoff/pending`. Commit aeff6c4 copies a clock gate with
  more than 12 leaves and places the roots for the earliest taps. Run 039
  built the partition with it on run 038's placement: 51.7 ps and 154.4 to
  188.3 ps, every project check of the partition passing, and SIGNOFF PASS
  (29 checks, setup +11.3 ps, hold +8.1 ps). The
  top has not been built on that partition.
- Release 2.0 has no clean `make signoff` yet, and neither `signoff --record`
  nor `--release` has run on it.
- The metal-only ECO is not signed off on a change with a function. The
  cause of release 1.2's 810 violations is found (run 040): a second detailed
  route in the session after a DRT-1231 stop stalls, where a fresh session
  routes clean. `flow/lib/eco_change.tcl` routes once a session with every
  other net's guides off, and keeps the held clock nets' tapers, which the
  router otherwise writes back at the rule's width (run 043). `make
  eco-trial-oam_group` connects three spare cells to a change without
  function and routes it: its 5 changed nets route clean, and `signoff`'s
  frozen check passes with 5 nets rerouted and 0 cells changed (run 043; 88
  nets before the tapers were kept, run 041). Only the frozen check has
  judged the trial.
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
