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

**Release 1.2 adds the APS alarm enable as a scripted ECO on release 1.1's
routed partition.** An APS change now raises a partition's alarm only while
bit 8 of its `ALARM_STATUS` is 1 (the interface specification, *Alarm*). The
RTL and test change is a patch in `eco/` that make applies to a copy of the
sources; the layout change adds 101 cells to release 1.1's final partition
database and moves none, and the top keeps release 1.1's database.
Both ECO configurations say SIGNOFF PASS with every goal met, and
`signoff --release` passes at both levels (partition 30 checks, top 31), and
every project check passes on the changed design but one, the block's
insertion margin, which the frozen top keeps from release 1.1 (27.8 ps
against 30 ps). These figures come from run 037, one `make signoff` from a
clean checkout of commit c5d7301, which rebuilt release 1.1's databases,
applied the ECO and signed off both levels in one run; its databases are byte
for byte those of run 035, the stage-by-stage build of the same ECO.

## Targets and results

Figures are release 1.2's, from run 037 (`make signoff` from a clean
checkout of commit c5d7301), unless a row names another run. Insertion and skew are late
arrivals at the slow corner with the grade.

| target | limit | measured | run |
|---|---|---|---|
| partition `signoff` on `signoff/oam_group_eco.toml` (setup, hold, routing, DRC, LVS, equiv, rtl, gate simulation, frozen, goals, power, IR, clocks, slew, bench, coverage, mutants) | SIGNOFF PASS | PASS, 30 checks, and `--release` PASS, 30 checks | run 037 |
| partition setup / hold | 0 or better | +6.1 / +8.4 ps (release 1.1: +7.7 / +8.0 ps) | run 037 |
| ECO against release 1.1's partition (frozen: ports, pins, pin order, outline) | 0 cells moved; at most 1,919 added, 747 removed, 51,237 nets rerouted | 0 moved, 101 added, 0 removed, 120 resized, 31,968 nets rerouted | run 037 |
| partition power, typical corner, bench workload | about 25 mW planned | 57.06 mW: SRAMs 34.06 (estimate: 5.5 mW each from a placeholder Liberty, plus the specification's 3 mW each), clock 5.07, registers 10.58, logic 7.36 | run 037 |
| partition IR drop | 0.4% | 0.272% | run 037 |
| partition clock insertion from its pin, skew, slew | 190 ps, 80 ps, 60 ps | 151.3 to 187.6 ps, 36.3 ps, 56.1 ps | run 037 |
| partition trunk on M5 and M6, SLVT share | 90%, at most 32% | 91.7%, 6.4% | run 037 |
| top `signoff` on `signoff/oam_egress_eco.toml`, on the changed partition's views, GDS and run (frozen: every kind and layer against release 1.1) | SIGNOFF PASS | PASS, 31 checks, and `--release` PASS, 31 checks; frozen: 0 cells added, removed, moved or resized, 0 nets rerouted | run 037 |
| top setup / hold | 0 or better | +15.3 / +7.6 ps, release 1.1's layout | run 037 |
| top IR drop | 1.6% | 1.116% | run 037 |
| flat timing across the hierarchy | 0 or better | setup +6.1 ps (the partition's alarm path), hold +7.6 ps | run 037 |
| block insertion, flat | 600 ps (715 ps through the divider), less the plan's 30 ps margin | core registers 519.1 to 572.2 ps, so the margin check fails by 2.2 ps on the top's own registers (every partition flop by 565.5 ps); AXI registers up to 597.1 ps | run 037 |
| block-wide skew, flat | 100 ps | 77.9 ps with the AXI registers | run 037 |
| clock slew, flat, both levels | 60 ps | met, 57.8 ps worst | run 037 |
| top trunk on M6 and M7, SLVT share | 90%, 32% | 93.6%, 6.5% with every partition copy | run 037 |
| scan shift through every chain | every chain flushes | both levels pass; chain 0 is one flop longer in each partition | run 037 |
| port-to-port latency | 8 cycles | exactly 8 at both levels | run 037 |
| throughput (`bench_words_per_cycle`) | at least 1.0 | 1.000 at both levels | run 037 |
| coverage, lines and branches, patched RTL | 90% | partition 100% and 100%, top 99.35% and 97.27% | run 037 |
| mutants, patched RTL (30 and 20 drawn) | 26 of 30, 14 of 20 | partition 100% and 95% (control), top 93.3% and 100% (control) | run 037 |
| partition size | `PATHS` nearest 25,000 cells, 64 to 128 | 35,907 cells synthesized at `PATHS` = 64 (no value reaches 25,000) | run 037 |
| outlines | 114.37 by 114.21 um partition, 1,016.8 by 135.8 um top | 13,062 um2 and 138,087 um2 | run 037 |

## Status

Closed:
- Specification, interface, design review (with the review of the ECO),
  integration guide and Python reference model; RTL of both levels at full
  size (eight partitions of 64 paths, 32 SRAMs) with self-checking benches,
  mutants and coverage in CI. `make ci` (through `.ci/run`, with an empty
  home) passed on a clean clone at commit c5d7301, in 21 minutes at 6
  threads beside a sign-off run.
- Release 1.1 (commit 941c416, run 033): one clean `make signoff` signed off
  both levels, and `signoff --release` passed at both.
- Release 1.2 (commit c5d7301, run 037): the APS alarm enable, specified in
  the interface and the plan, reviewed (A-1 to A-11 in the design review),
  tested at both levels in the patched benches, and applied as a scripted ECO
  that adds 101 cells and moves none. One clean `make signoff` gave SIGNOFF
  PASS on both ECO configurations, with release 1.1's top kept whole by the
  frozen check, and `signoff --release` passed at both levels on that build.
  The runner's closing line is `signoff: 6 passed, 1 failed`: the failed
  step is the top's project checks, whose one failed check is the insertion
  margin below.

Open:
- Insertion margin (`signoff/pending`): the latest core register lands at
  572.2 ps in flat timing, 27.8 ps inside 600 ps against the plan's 30 ps
  margin, on the tap beside partition 1, where the tap balancer left three
  taps late (runs 033 to 037). Release 1.2 keeps release 1.1's top database
  and clock tree, so the row stays open.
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
    make signoff            # release 1.1's databases, the ECO, signoff of the ECO configurations, the project's checks
    make signoff-base       # release 1.1 alone: both levels to GDS, signoff and the project's checks
    make views              # hand-off views of the changed design (views-base: release 1.1's)
    make eco-oam_group      # the partition's ECO stage alone (eco-source, eco-synth-oam_group too)
    make checks-eco-oam_egress  # flat timing, clock slew, insertion and skew, layout, view and abstract checks
    make vectors            # regenerate release 1.1's test vectors in tests/cases/

Each level runs synthesis, floorplan, placement, clock tree, routing, an ECO
stage of flavour swaps and the final stage. Release 1.2 then applies
`eco/aps_alarm_enable.patch` to a copy in `build/eco/src`, synthesizes the
patched partition for equivalence, and runs `flow/oam_group/aps_eco.tcl` on
the partition's final database. Stages are stamped by the content of their
inputs, so make restarts from the first stage whose inputs changed.

Hand-off views of the changed design land in `build/oam_group/eco_views/` and
`build/oam_egress/eco_views/` (GDS, LEF, Liberty for each corner, netlists,
SPEF for each corner, SDC for each mode, the grade script, the trunk layer
report), and release 1.1's in `build/*/views/`.

`make ci` runs `signoff` with lock, design, bench, coverage and mutants at
both levels on release 1.1's sources and on the patched copy (the top's
mutants on the patched copy do not fit the time and run only in
`make signoff`), the partition flow through placement with its floorplan,
scan and supply checks, and `signoff --early` on the placed partition and the
synthesized top. It prints one closing line, `ci: N passed, N failed`.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/`, `tb/`, `tests/`, `model/` | release 1.1's RTL, testbenches, vectors and Python reference model |
| `eco/` | release 1.2's RTL and test patch, and the script that points the patched copy's design files at it |
| `constraints/` | SDC by level, both modes |
| `flow/` | flow scripts by block, shared procs, the grade script, the ECO stages |
| `scripts/` | scan stitching and tracing, floorplan and supply checks, layout pictures, the project's sign-off scripts (`scripts/signoff/`) |
| `signoff/` | sign-off configurations of both releases, locked limits, open items |
| `runs/` | run table, run records, report excerpts, layout pictures |
