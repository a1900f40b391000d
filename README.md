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

![oam_group of release 2.1, run 045: the 64 spare cell groups highlighted and the 27 nets of the metal-only loss-of-OAM switch drawn](runs/oam_group_release_2_1.png)

**Release 2.1 (commit e953e28) is release 2.0 with one change of function
made in the metal layers alone:** a `LOOAM_LIMIT` of 0 now turns loss-of-OAM
detection off (the interface's *Loss of OAM limit*). The RTL and test change
is a patch in `eco/` that make applies to a copy, and a scripted stage
connects 11 of the partition's spare cells and routes only the 27 nets that
the change touches; no cell is added, moved, resized or removed, and the top's
layout is release 2.0's, streamed again with the new partition. One `make
signoff` in a clean clone (run 045) passes every step: the partition's ECO
configuration is signed off (`oam_group_eco`: SIGNOFF PASS, every frozen goal
met with 27 nets rerouted, and `signoff --release` passes), every project
check of both levels passes on the changed design, and the top's ECO
configuration ends SIGNOFF OPEN on the same equiv tool row as release 2.0's
top. **The top is therefore not signed off.**

Release 2.0 (commit 47fcc4a) is a new layout of both levels with spare cells
in the base layers and release 1.2's APS alarm enable in the RTL. Its
partition is signed off, and its top ends SIGNOFF OPEN on that equiv row
(run 042).

## Releases

| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.0 | c05895b | first sign-off of both levels (run 031) | `make signoff` at that commit |
| 1.1 | 941c416 | the partition tree's budget counted from its pin; signed off at both levels (run 033) | `make signoff` at that commit (`make signoff-base` at later 1.x commits) |
| 1.2 | c5d7301 | the APS alarm enable as a scripted ECO on release 1.1's partition; signed off at both levels (run 037) | `make signoff` at that commit |
| 2.0 | 47fcc4a | release 1.2's function in the RTL, spare cells at both levels, the tap balancer's trade and the split of wide tap nets, the partition roots placed by the timer and its large clock gates copied; partition signed off, top SIGNOFF OPEN on the equiv tool row (run 042) | `make signoff` at that commit |
| 2.1 | e953e28 | a `LOOAM_LIMIT` of 0 turns LOOAM off, as a metal-only ECO on release 2.0's partition (11 spares, 27 nets); partition signed off with `--release`, top SIGNOFF OPEN on the equiv tool row (run 045) | `make signoff` at that commit |

## Targets and results

Figures are release 2.1's from run 045 (`make signoff` in a clean clone,
started at commit d5615c5 and moved forward to e953e28, which adds only the
sign-off records and the top's pending row; the clone's base databases were
built at d43f32c, whose stage inputs are the same, and are byte for byte
run 042's), with release 2.0's from run 042 beside them. Insertion and skew
are late arrivals at the slow corner with the grade.

| target | limit | release 2.1 (run 045) | release 2.0 (run 042) |
|---|---|---|---|
| partition `signoff` | SIGNOFF PASS | PASS on `oam_group_eco`, 30 checks with the record, and `--release` | PASS on `oam_group`, 29 checks, and `--release` |
| partition ECO goals (frozen: ports, clock tree, placement, base layers, pins, pin order, outline) | cells added, removed, moved, resized 0; nets rerouted at most 27 | 0, 0, 0, 0; 27 | no ECO |
| partition setup / hold | 0 or better | +11.3 / +8.1 ps | +11.3 / +8.1 ps |
| partition power, typical corner, bench workload | about 25 mW planned | 57.39 mW | 57.39 mW: SRAMs 34.06 (estimate), clock 5.18, registers 10.65, logic 7.51 |
| partition IR drop | 0.4% | 0.283% | 0.283% |
| partition tree from its pin, skew, slew | 190 ps, 80 ps, 60 ps | 154.4 to 188.3 ps, 34.0 ps, 51.7 ps | the same |
| partition trunk on M5 and M6, SLVT share | 90%, at most 32% | 93.6%, 6.5% | 93.6%, 6.5% |
| partition spare cells | plan's mix, 64 groups, every site within 15 um | 11 used (groups 41, 42, 49, 50), 757 logic cells and 128 tie cells free | 896 cells (1.8% of 50,813), 101.7 um2, every site within 14.26 um, all free |
| top `signoff` | SIGNOFF PASS | OPEN on `oam_egress_eco`: 30 passed, equiv open (the same spare flop undecided, a tool fault); frozen keeps every kind and layer, 0 nets rerouted | OPEN on `oam_egress`: 29 passed, equiv open; `--release` FAIL on that row |
| top setup / hold | 0 or better | +3.7 / +6.2 ps | +3.7 / +6.2 ps |
| top power, IR drop | 1.6% IR | 466.0 mW, 1.122% | 466.0 mW, 1.122% |
| flat timing across the hierarchy | 0 or better | setup +3.7 ps, hold +6.2 ps | setup +3.7 ps, hold +6.2 ps |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps margin | core registers 514.8 to 563.5 ps, PASS; AXI registers up to 600.4 ps | core registers 514.8 to 563.5 ps, PASS; AXI registers up to 600.4 ps |
| block-wide skew, flat | 100 ps | 85.6 ps | 85.6 ps |
| clock slew, flat, both levels | 60 ps | 56.8 ps | 56.8 ps |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 93.8%, 6.6% with every partition copy | 93.8%, 6.6% with every partition copy |
| scan shift through every chain, four-state reset | every chain flushes, no unknown control output | both pass at both levels (reset check on the patched RTL) | both pass at both levels |
| port-to-port latency, throughput | 8 cycles, at least 1.0 word a cycle | exactly 8 at both levels, 1.000 | the same |
| coverage, mutants (partition, patched design) | 90%, 26 of 30 | 100% lines and branches, 100% and 95% (control) | the same on the base design |
| outlines | 114.37 by 114.21 um partition, 1,016.8 by 135.8 um top | 13,062 um2 and 138,087 um2 | the same |

## Status

Closed:
- Specification, interface, design review (with the reviews of the ECOs, of
  the spare cells and clock changes, S-1 to S-21, and of the loss-of-OAM
  switch, L-1 to L-7), integration guide and Python reference model; RTL of
  both levels at full size (eight partitions of 64 paths, 32 SRAMs) with
  self-checking benches, mutants and coverage in CI, and the patched copy's
  benches in CI too. `make ci` (through `.ci/run`, with an empty home) passed
  on a clean clone of commit e177409 (`ci: 8 passed, 0 failed`, 41 minutes
  at 6 threads beside run 045); the later commits change only run records,
  pictures, the README and the integration notes.
- Releases 1.0, 1.1 and 1.2, each signed off by one clean `make signoff` at
  its commit (runs 031, 033 and 037), and release 2.0's partition (run 042).
- Release 2.1's partition (runs 044 and 045): `oam_group_eco` ends SIGNOFF
  PASS with every frozen goal met (no cell added, removed, moved or resized;
  27 nets rerouted, the count derived from the netlist before the route), its
  `signoff --release` passes, and both ECO configurations are recorded with
  `signoff --record` in `runs/signoff.csv`; the release build's record check
  passes at both. Equivalence and the RTL check compare the changed netlist
  with the patched RTL and its synthesis, and mutants and coverage run on the
  patched design.
- Every project check of both levels passes on the changed design in run
  045: flat timing, clock slew, insertion and skew, layout, latency, view and
  abstract checks, scan shift through every chain, the four-state reset check
  on the patched RTL, and both spare checks (the partition's finds its 11
  used spares as the ECO stage lists them).
- The metal-only ECO procedure (`flow/lib/eco_change.tcl`) is signed off on
  a change with a function: the changed nets route alone in one session, and
  every other net keeps its wires.

Open:
- The top is not signed off, in release 2.0 or 2.1: its `signoff` ends
  SIGNOFF OPEN, because equiv leaves the next state of one added register,
  the AXI slave's spare flop on the divided clock, undecided
  (`oam_egress:equiv:registers` and `oam_egress_eco:equiv:registers`,
  'tool:' rows; `signoff` 1.6d gives the same, and the top's final spare
  checks stand in for it). `signoff --release` on the top therefore fails on
  that row; it was not run again for release 2.1, whose top layout is
  release 2.0's.
- The one-cycle `IRQ_STATUS` case has a test in release 2.1's patched top
  bench only; release 2.0's locked bench lacks it.
- Known weaknesses, each with its effect and what would close it, are in the
  integration guide, *Known weaknesses*.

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
`ci: N passed, N failed`.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/`, `tb/`, `tests/`, `model/` | RTL, testbenches, vectors and Python reference model |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs (spare cells, flavour swaps, ECO changes), the grade script |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the top's bump feed points, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, report excerpts, layout pictures |
