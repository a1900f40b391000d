#!/usr/bin/env python3
"""oam_egress test case generator"""

import argparse
import dataclasses
import functools
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from oam_egress_model import (  # noqa: E402
    A_BLOCK_ID, A_IRQ_MASK, A_IRQ_STATUS, A_PM_PERIOD, A_PM_TICKS, GROUPS, OKAY,
    PM_PERIOD_RESET, OamEgress, Timing, partition_address)
from oam_lib import LANE_BITS, LANE_MASK, LANES, fold  # noqa: E402

GENERATOR = "tests/gen_oam_egress_cases.py"

# PATHS of the partitions, set from the command line
PATHS = 64
MASK64 = (1 << 64) - 1
NONE16 = 0xFFFF

# Lane kinds of the stimulus recipe, rebuilt the same way by the testbench
DATA, IDLE, FAULT, BASIC, APS, CS, OTHER, ORDERED = range(8)

# Partition register offsets
GROUP_INFO = 0x000
SRC_INTERVAL = 0x004
LOOAM_LIMIT = 0x008
TAG_ERRORS = 0x00C
DIAG_CTRL = 0x010
DIAG_DATA_LO = 0x014
DIAG_DATA_HI = 0x018
ALARM_STATUS = 0x01C


def PATH_STATUS(p):
    return 0x400 + 4 * p


def PATH_CONFIG(p):
    return 0x600 + 4 * p


def BIP_ERRORS(p):
    return 0x800 + 8 * p


def REI_COUNT(p):
    return 0x804 + 8 * p


def PATH_REPORT(p):
    return 0xC00 + 4 * p


# Output lane codes of the expected stream
CODE_CARRY = 8
CODE_REWRITE = 9
CODE_NEW = 10
CODE_CARRY_REWRITE = 11

# Implementation timings that every expectation must survive
VARIANTS = {
    "fast": Timing(request_delay=0, spine_delay=1, return_delay=0, response_delay=0,
                   reset_response_delay=0, ready_delay=0, divider_delay=0, stretch=4,
                   alarm_delay=1, tick_delay=0, merge="buffered", merge_throttle=1,
                   first_turn=0, turn_in_busy=False),
    "slow": Timing(request_delay=10, spine_delay=9, return_delay=16, response_delay=10,
                   reset_response_delay=20, ready_delay=6, divider_delay=1, stretch=6,
                   alarm_delay=20, tick_delay=3, merge="granted", merge_throttle=3,
                   first_turn=1, turn_in_busy=True),
    "late_response": Timing(request_delay=0, spine_delay=2, return_delay=16, response_delay=10,
                            reset_response_delay=5, ready_delay=2, divider_delay=1, stretch=4,
                            alarm_delay=8, tick_delay=1, merge="granted", merge_throttle=1,
                            first_turn=1, turn_in_busy=False),
    "late_request": Timing(request_delay=10, spine_delay=9, return_delay=1, response_delay=0,
                           reset_response_delay=12, ready_delay=0, divider_delay=0, stretch=5,
                           alarm_delay=14, tick_delay=2, merge="buffered", merge_throttle=2,
                           first_turn=0, turn_in_busy=True),
}

FLOP_LIMIT = 64
COUNTER_LIMIT = 64 + 1030

# A partition's alarm that changes in cycle c reaches IRQ_STATUS in cycle c+9 (interface, top timing)
IRQ_STATUS_DELAY = 9

# An align point's line comes this many cycles before the timed write takes effect in its partition
ALIGN_LEAD = 5

# Output lane code of a calibration word, which the testbench measures instead of checking
CODE_CALIBRATION = 15


def mix(key):
    z = (key + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def build_lane(seed, t, group, lane, kind, oam, aux, cs):
    h = mix((seed << 48) | (t << 8) | (group << 3) | lane)
    if kind == DATA:
        return (h << 2) | 0b01
    if kind == IDLE:
        payload = 0x1E
    elif kind == FAULT:
        payload = 0x0000_0000_0100_004B
    elif kind == BASIC:
        payload = (h & 0xFFFFFFF000000000) | 0xC << 32 | oam << 16 | 0x01 << 8 | 0x4B
    elif kind == APS:
        payload = ((h & 0xFFFFFFF000000000) | 0xC << 32 | (aux & 0xFF) << 24
                   | (aux >> 8) << 16 | 0x02 << 8 | 0x4B)
    elif kind == CS:
        payload = (h & 0xFFFFFFF0FF000000) | 0xC << 32 | cs << 16 | 0x03 << 8 | 0x4B
    elif kind == OTHER:
        payload = (h & 0xFFFFFFF0FFFF0000) | 0xC << 32 | (0x04 + (h & 0xF)) << 8 | 0x4B
    else:
        payload = (h & 0xFFFFFFF0FFFFFF00) | 0x4B
    return (payload << 2) | 0b10


def recipe_lanes(seed, t, group, recipe):
    _, _, kinds, oam, aux, cs = recipe
    return [build_lane(seed, t, group, k, kinds[k], oam, aux, cs) for k in range(LANES)]


def join_lanes(lanes):
    data = 0
    for k in range(LANES - 1, -1, -1):
        data = (data << LANE_BITS) | lanes[k]
    return data


def split_lanes(data):
    return [(data >> (LANE_BITS * k)) & LANE_MASK for k in range(LANES)]


def inserted_lane(b2b3):
    payload = 0xC << 32 | b2b3 << 16 | 0x01 << 8 | 0x4B
    return (payload << 2) | 0b10


def with_b2b3(lane, b2b3):
    payload = (lane >> 2) & ~(0xFFFF << 16) & MASK64
    return ((payload | b2b3 << 16) << 2) | (lane & 3)


class Entry:
    """One AXI transaction of the bench's master."""

    def __init__(self, issue, write, addr, wdata, ready_delay, limit, note, expect=None, timed=False, field=None,
                 lag=0, data_first=False):
        self.issue = issue
        self.lag = lag
        self.data_first = data_first
        self.timed = timed
        self.field = field
        self.write = write
        self.addr = addr
        self.wdata = wdata
        self.ready_delay = ready_delay
        self.limit = limit
        self.note = note
        self.expect = expect


class Case:
    """Timeline of one test: lines of control inputs, stream words and AXI entries."""

    def __init__(self, name, seed, title):
        self.name = name
        self.seed = seed
        self.title = title
        self.rng = random.Random(seed)
        self.lines = []
        self.rx = {}
        self.entries = []
        self.core_pin = 0
        self.axi_pin = 0
        self.out_ready = 1
        self.reports = []
        self.sync_next = False
        self.measure = False
        self.trackers = [dict() for _ in range(GROUPS)]
        self.since_basic = [dict() for _ in range(GROUPS)]
        self.tracking_from = 0
        self.exact_alarm = False
        self.exact_irq = []
        self.held_irq = []
        self.align_next = False
        self.calibration = {}
        self.pulse = []
        self.rises = []

    @property
    def now(self):
        return len(self.lines)

    # Pins and handshakes
    def pins(self, core=None, axi=None):
        # Words of group g from a core reset until 4 + g cycles after its release never reach the sink,
        # and the path valid flops clear its state, so the BIP8 trackers restart from zero.
        if core is not None:
            if core == 0 and self.core_pin == 1:
                for tracker in self.trackers:
                    tracker.clear()
                self.tracking_from = 1 << 30
            if core == 1 and self.core_pin == 0:
                self.tracking_from = self.now + 4
            self.core_pin = core
        if axi is not None:
            self.axi_pin = axi

    def report(self, group, path, rei, rdi):
        self.reports.append((group << 7 | path, rei, rdi))

    def sync(self):
        self.sync_next = True

    def read(self, addr, ready_delay=0, limit=FLOP_LIMIT, note="", expect=None, field=None):
        self.entries.append(Entry(self.now, 0, addr, 0, ready_delay, limit, note, expect, field=field))

    def write(self, addr, data, ready_delay=0, limit=FLOP_LIMIT, note="", timed=False, lag=0, data_first=False,
              expect=None):
        self.entries.append(Entry(self.now, 1, addr, data, ready_delay, limit, note, expect, timed=timed, lag=lag,
                                  data_first=data_first))

    def align(self):
        self.align_next = True

    # One timeline line
    def tick(self, words=None):
        t = self.now
        if self.sync_next or self.align_next:
            if self.reports:
                raise ValueError(f"{self.name}: sync at {t} while a report is offered")
            for back in range(1, 9):
                if t - back in self.rx and any(r[0] for r in self.rx[t - back]):
                    raise ValueError(f"{self.name}: sync at {t} with words in flight")
            # A stall repeats the last line's checks, which hold only where the pins have been steady
            recent = {(line["core"], line["axi"]) for line in self.lines[max(0, t - 4):t]}
            if recent - {(self.core_pin, self.axi_pin)}:
                raise ValueError(f"{self.name}: sync at {t} within four lines of a reset pin change")
        offered = None
        if self.reports:
            offered = self.reports[0]
            ready = self.core_pin if t < 3 else self.lines[t - 3]["core"]
            if ready:
                self.reports.pop(0)
        self.lines.append({"core": self.core_pin, "axi": self.axi_pin, "report": offered,
                           "out_ready": self.out_ready, "sync": self.sync_next,
                           "measure": self.measure, "align": self.align_next})
        self.sync_next = False
        self.align_next = False
        if words:
            recipes = [None] * GROUPS
            for g, spec in words.items():
                recipes[g] = self._recipe(t, g, spec)
            self.rx[t] = [r if r is not None else (0, 0, [DATA] * LANES, 0, 0, 0)
                          for r in recipes]
        return t

    def idle(self, count):
        for _ in range(count):
            self.tick()

    def _recipe(self, t, g, spec):
        valid = spec.get("valid", 1)
        path = spec["path"]
        kinds = list(spec["kinds"])
        aux = spec.get("aps", 0) & 0xFFFF
        cs = spec.get("cs", 0) & 3
        rdi = spec.get("rdi", 0)
        rei = spec.get("rei", 0)
        oam = (rdi & 1) << 7 | (rei & 0xF)
        tracked = valid and path < PATHS and t >= self.tracking_from + g
        if BASIC in kinds:
            k = kinds.index(BASIC)
            lanes = [build_lane(self.seed, t, g, j, kinds[j], oam, aux, cs) for j in range(k)]
            acc, _ = self.trackers[g].get(path, (0, False))
            for lane in lanes:
                acc ^= fold(lane)
            bip = acc ^ spec.get("bip_flip", 0)
            oam |= (bip & 0xFF) << 8
        recipe = (valid, path, kinds, oam, aux, cs)
        if tracked:
            lanes = recipe_lanes(self.seed, t, g, recipe)
            acc, synced = self.trackers[g].get(path, (0, False))
            seen = False
            for k in range(LANES):
                if kinds[k] == BASIC and not seen:
                    seen = True
                    synced = True
                    acc = 0
                else:
                    acc ^= fold(lanes[k])
            self.trackers[g][path] = (acc, synced)
        return recipe

    # Random words
    def random_word(self, g, path, idle=0.12, basic=0.25, spacing=16, extra=0.03,
                    bip_flip=0, valid=1):
        rng = self.rng
        kinds = [IDLE if rng.random() < idle else DATA for _ in range(LANES)]
        if extra and rng.random() < extra * 4:
            kinds[rng.randrange(LANES)] = rng.choice([OTHER, ORDERED, OTHER, ORDERED, APS, CS])
        spec = {"path": path, "valid": valid}
        counts = self.since_basic[g]
        if valid and path < PATHS:
            since = counts.get(path, spacing)
            if since >= spacing and rng.random() < basic:
                kinds[rng.randrange(LANES)] = BASIC
                spec["rdi"] = rng.randrange(2) if rng.random() < 0.2 else 0
                spec["rei"] = rng.randrange(16) if rng.random() < 0.3 else 0
                spec["bip_flip"] = bip_flip
                counts[path] = 0
            else:
                counts[path] = since + 1
        if APS in kinds:
            spec["aps"] = rng.choice([0x1234, 0x1234, 0xBEEF])
        if CS in kinds:
            spec["cs"] = rng.randrange(4)
        spec["kinds"] = kinds
        return spec

    def traffic(self, count, groups, paths, repeat=0.25, gap=0.0, **options):
        """Random words on every listed group, paths drawn from paths[g]."""
        last = {}
        for _ in range(count):
            words = {}
            for g in groups:
                if gap and self.rng.random() < gap:
                    words[g] = self.random_word(g, self.rng.choice(paths[g]), valid=0)
                    continue
                if g in last and self.rng.random() < repeat:
                    path = last[g]
                else:
                    path = self.rng.choice(paths[g])
                last[g] = path
                words[g] = self.random_word(g, path, **options)
            self.tick(words)


class Master:
    """The testbench's AXI master, cycle for cycle."""

    def __init__(self, entries):
        self.entries = entries
        self.index = 0
        self.state = "idle"
        self.drive = {"s_axi_awvalid": 0, "s_axi_wvalid": 0, "s_axi_arvalid": 0,
                      "s_axi_awaddr": 0, "s_axi_araddr": 0, "s_axi_wdata": 0,
                      "s_axi_wstrb": 0, "s_axi_bready": 0, "s_axi_rready": 0}
        self.wait = 0
        self.accept = 0
        self.edges = 0
        self.address_done = False
        self.data_done = False
        self.first_valid = None
        self.reset_seen = False
        self.outcomes = [None] * len(entries)
        self.latency = [None] * len(entries)

    def done_before(self, t):
        if self.state != "idle":
            return False
        return self.index >= len(self.entries) or self.entries[self.index].issue > t

    def observe(self, x, top, prev, axi_pins):
        if x >= 4 and axi_pins[x - 4] == 0:
            self.reset_seen = True
        if not top["axi_phase"] or prev is None:
            return
        entry = self.entries[self.index] if self.index < len(self.entries) else None
        if self.state == "addr":
            if entry.write:
                self.address_done |= bool(self.drive["s_axi_awvalid"] and prev["s_axi_awready"])
                self.data_done |= bool(self.drive["s_axi_wvalid"] and prev["s_axi_wready"])
                accepted = self.address_done and self.data_done
            else:
                accepted = prev["s_axi_arready"]
            if accepted:
                self.state = "resp"
                self.accept = x
                self.wait = entry.ready_delay
                self.first_valid = None
        elif self.state == "resp":
            if entry.write:
                valid, resp, data = prev["s_axi_bvalid"], prev["s_axi_bresp"], 0
                ready = self.drive["s_axi_bready"]
            else:
                valid, resp, data = prev["s_axi_rvalid"], prev["s_axi_rresp"], prev["s_axi_rdata"]
                ready = self.drive["s_axi_rready"]
            if valid and self.first_valid is None:
                self.first_valid = x
            if valid and ready:
                self.outcomes[self.index] = ("done", resp, data)
                self.latency[self.index] = self.first_valid - self.accept
                self.index += 1
                self.state = "idle"
            elif valid and self.wait:
                self.wait -= 1
        if self.reset_seen:
            self.reset_seen = False
            if self.state == "resp":
                self.outcomes[self.index] = ("abandoned",)
                self.index += 1
                self.state = "idle"
            elif self.state == "addr":
                self.state = "idle"

    def update(self, top, timeline_now, axi_pin):
        if not top["axi_phase"]:
            return
        if self.state == "addr" and not axi_pin:
            self.state = "idle"
        if self.state == "addr":
            self.edges += 1
        if (self.state == "idle" and axi_pin and self.index < len(self.entries)
                and self.entries[self.index].issue <= timeline_now):
            self.state = "addr"
            self.edges = 0
            self.address_done = False
            self.data_done = False
        entry = self.entries[self.index] if self.index < len(self.entries) else None
        d = self.drive
        presenting = self.state == "addr"

        # Raise the later valid of a split write its lag in AXI cycles after the first, and drop each after its
        # handshake
        writing = presenting and entry.write
        address_due = self.edges >= (entry.lag if writing and entry.data_first else 0)
        data_due = self.edges >= (0 if not writing or entry.data_first else entry.lag)
        d["s_axi_awvalid"] = 1 if writing and address_due and not self.address_done else 0
        d["s_axi_wvalid"] = 1 if writing and data_due and not self.data_done else 0
        d["s_axi_arvalid"] = 1 if presenting and not entry.write else 0
        if presenting:
            if entry.write:
                d["s_axi_awaddr"] = entry.addr
                d["s_axi_wdata"] = entry.wdata
                d["s_axi_wstrb"] = (entry.addr >> 2) & 0xF
            else:
                d["s_axi_araddr"] = entry.addr
        responding = self.state == "resp" and self.wait == 0
        d["s_axi_bready"] = 1 if responding and entry.write else 0
        d["s_axi_rready"] = 1 if responding and not entry.write else 0


class Result:
    def __init__(self, lines):
        self.tx = [None] * lines
        self.rpt_in_ready = [None] * lines
        self.irq = [None] * lines
        self.reports = [[] for _ in range(GROUPS)]
        self.outcomes = None
        self.latency = None
        self.cycles = 0
        self.stalls = 0
        self.align_phase = {}
        self.write_delay = {}
        self.phase = [None] * lines


def simulate(case, timing):
    model = OamEgress(timing, paths=PATHS)
    master = Master(case.entries)
    lines = case.lines
    result = Result(len(lines))
    axi_pins = []
    prev = None
    t = 0
    x = 0
    limit = len(lines) + 40000 + 100 * len(case.entries)
    timed = [entry.issue for entry in case.entries if entry.timed]
    accepted = 0
    anchor = None
    calibrating = set()
    line_cycle = {}
    while t < len(lines):
        top = model.top_outputs()
        master.observe(x, top, prev, axi_pins)
        if master.state == "resp" and master.accept == x and case.entries[master.index].timed:
            anchor = (x, case.entries[master.index].addr >> 12 & 7)
            calibrating.add(anchor[1])
            accepted += 1
        line = lines[t]
        stall = line["sync"] and not master.done_before(t)
        if line["align"] and not stall:
            if accepted < sum(1 for issue in timed if issue <= t):
                stall = True
            else:
                target = anchor[0] + result.write_delay[anchor[1]] - ALIGN_LEAD
                if x > target:
                    raise ValueError(f"{case.name}: align point at line {t} reached in cycle {x}, after {target}")
                stall = x < target
        held = lines[t - 1] if stall else line
        inputs = {"rst_core_n": held["core"], "rst_axi_n": held["axi"]}
        axi_pins.append(held["axi"])
        if not stall:
            report = line["report"]
            if report is not None:
                inputs.update(rpt_in_valid=1, rpt_in_path=report[0], rpt_in_rei=report[1],
                              rpt_in_rdi=report[2])
            words = case.rx.get(t)
            if words is not None:
                for g, recipe in enumerate(words):
                    if recipe[0]:
                        inputs[f"rx{g}_valid"] = 1
                        inputs[f"rx{g}_path"] = recipe[1]
                        inputs[f"rx{g}_data"] = join_lanes(recipe_lanes(case.seed, t, g, recipe))
        out_ready = held["out_ready"]
        inputs["rpt_out_ready"] = out_ready
        master.update(top, t, held["axi"])
        inputs.update(master.drive)
        out = model.step(inputs)
        if out["rpt_out_valid"] and out_ready:
            path = out["rpt_out_path"]
            result.reports[path >> 7].append((path & 0x7F, out["rpt_out_rei"], out["rpt_out_rdi"]))
        if stall:
            result.stalls += 1
            for g in range(GROUPS):
                if out[f"tx{g}_valid"]:
                    raise ValueError(f"{case.name}: word leaves during a stall at line {t}")
        else:
            result.tx[t] = [(out[f"tx{g}_valid"], out[f"tx{g}_path"], out[f"tx{g}_data"])
                            for g in range(GROUPS)]
            result.rpt_in_ready[t] = out["rpt_in_ready"]
            result.irq[t] = out["irq"]
            line_cycle[t] = x
            result.phase[t] = top["axi_phase"]
            if line["align"]:
                result.align_phase[t] = top["axi_phase"]
            # The first changed calibration word took effect 2 cycles after its own
            g = case.calibration.get(t - 8)
            if g in calibrating and result.tx[t][g][2] != join_lanes(recipe_lanes(case.seed, t - 8, g, case.rx[t - 8][g])):
                result.write_delay[g] = line_cycle[t - 8] + 2 - anchor[0]
                calibrating.discard(g)
            t += 1
        prev = top
        x += 1
        if x > limit:
            raise ValueError(f"{case.name}: timeline stuck at line {t}")
    if master.index < len(case.entries) or master.state != "idle":
        raise ValueError(f"{case.name}: AXI entry {master.index} not finished at the end")
    result.outcomes = master.outcomes
    result.latency = master.latency
    result.cycles = x
    return result


# Windows that follow from the reset pins alone
def reset_windows(lines):
    n = len(lines)
    core = [line["core"] for line in lines]
    axi = [line["axi"] for line in lines]

    def sync_asserted(pins, t):
        if t < 3:
            return None
        return pins[t - 3] == 0

    def held(t):
        c = sync_asserted(core, t)
        a = sync_asserted(axi, t)
        if c is None or a is None:
            return None
        return c and a

    phase = [0] * n
    for t in range(n):
        recent = [held(t - k) for k in range(1, 5)]
        if all(h is True for h in recent[:3]):
            phase[t] = 2
        elif all(h is False for h in recent) and t >= 6:
            phase[t] = 1

    out_low = [0] * n
    core_active = [0] * n
    start = None
    for t in range(n + 1):
        low = t < n and core[t] == 0
        if low and start is None:
            start = t
        if not low and start is not None:
            for u in range(start + 3, min(n, t + 6)):
                core_active[u] = 1
            for u in range(start + 6, min(n, t + 6)):
                out_low[u] = 1
            start = None
    return phase, out_low, core_active


def combine(case, results):
    names = list(results)
    base = results[names[0]]
    n = len(case.lines)

    for name in names[1:]:
        other = results[name]
        for t in range(n):
            for g in range(GROUPS):
                a = base.tx[t][g]
                b = other.tx[t][g]
                if case.calibration.get(t - 8) == g:
                    continue
                if a[0] != b[0] or (a[0] and a[1:] != b[1:]):
                    raise ValueError(f"{case.name}: stream {g} at line {t} depends on timing "
                                     f"({names[0]} vs {name})")
            if base.rpt_in_ready[t] != other.rpt_in_ready[t]:
                raise ValueError(f"{case.name}: rpt_in_ready at line {t} depends on timing")
        for g in range(GROUPS):
            if base.reports[g] != other.reports[g]:
                raise ValueError(f"{case.name}: reports of group {g} depend on timing "
                                 f"({names[0]} {base.reports[g]} vs {name} {other.reports[g]})")

    expected = []
    for i, entry in enumerate(case.entries):
        outcomes = sorted({results[name].outcomes[i] for name in names})
        if len(outcomes) > 2:
            raise ValueError(f"{case.name}: AXI entry {i} ({entry.note}) has outcomes {outcomes}")
        if entry.limit:
            for name in names:
                latency = results[name].latency[i]
                if latency is not None and latency > entry.limit:
                    raise ValueError(f"{case.name}: model latency {latency} over the limit "
                                     f"for entry {i} under {name}")
        if entry.field is not None and any(o[0] != "done" or o[2] & entry.field[0] != entry.field[1] for o in outcomes):
            raise ValueError(f"{case.name}: AXI entry {i} ({entry.note}) has outcomes {outcomes}, expected "
                             f"{entry.field[1]:#x} under the mask {entry.field[0]:#x}")
        if entry.expect is not None and outcomes != [("done", OKAY, entry.expect)]:
            raise ValueError(f"{case.name}: AXI entry {i} ({entry.note}) has outcomes {outcomes}, "
                             f"expected {entry.expect:#x}")
        expected.append(outcomes)

    irq = [0] * n
    fast = results["fast"].irq
    for t in range(n):
        values = {results[name].irq[t] for name in names}
        if len(values) != 1 or t < 30:
            continue
        if all(fast[u] == fast[t] for u in range(max(0, t - 26), min(n, t + 3))):
            irq[t] = 2 | fast[t]

    # Check irq in every line of a window whose alarms change only by words
    for first, last, _ in case.exact_irq:
        for t in range(first, last):
            if len({results[name].irq[t] for name in names}) != 1:
                raise ValueError(f"{case.name}: irq at line {t} depends on timing inside an exact window")
            irq[t] = 2 | fast[t]

    # An IRQ_STATUS value of one cycle shows on irq only if its cycle has axi_phase 1, which the testbench
    # checks from the phase of the aligned line; check that every variant follows the same rule
    shown = {name: set() for name in names}
    for aligned, first, last in case.pulse:
        for name in names:
            result = results[name]
            phase = result.align_phase[aligned]
            wanted = [1 if phase and t - aligned in (16, 17) else 0 for t in range(first, last)]
            if result.irq[first:last] != wanted:
                raise ValueError(f"{case.name}: irq after the aligned line {aligned} under {name} is "
                                 f"{result.irq[first:last]}, not a one-cycle value at axi_phase {phase}")
            shown[name].add(phase)
        for t in range(first, last):
            irq[t] = 0
    for name in names:
        if case.pulse and shown[name] != {0, 1}:
            raise ValueError(f"{case.name}: the one-cycle values under {name} fall at axi_phase {shown[name]} only")

    # irq rises in the first cycle from c+16 on with axi_phase 1, for an alarm from the word of line c on
    for word, first, last in case.rises:
        for name in names:
            result = results[name]
            rise = next(t for t in range(word + 16, last) if result.phase[t])
            wanted = [1 if t >= rise else 0 for t in range(first, last)]
            if result.irq[first:last] != wanted:
                raise ValueError(f"{case.name}: irq under {name} does not rise in line {rise} for the alarm "
                                 f"of the word of line {word}")

    # Check irq in every line of a window in which it must hold its value, register traffic included
    for first, last, value in case.held_irq:
        for t in range(first, last):
            if any(results[name].irq[t] != value for name in names):
                raise ValueError(f"{case.name}: irq at line {t} leaves {value} inside a held window")
            irq[t] = 2 | value
    return base, expected, irq


# Expected stream as lane references
def encode_stream(case, base):
    n = len(case.lines)
    lines = set(case.rx)
    for t in range(n):
        if any(word[0] for word in base.tx[t]):
            lines.add(t)
    order = sorted(lines)
    index = {t: i for i, t in enumerate(order)}
    history = [dict() for _ in range(GROUPS)]
    rx_lanes = {}
    for t in order:
        if t in case.rx:
            rx_lanes[t] = [recipe_lanes(case.seed, t, g, case.rx[t][g]) for g in range(GROUPS)]

    tx_lines = []
    for t in order:
        row = []
        for g in range(GROUPS):
            valid, path, data = base.tx[t][g]
            if not valid:
                row.append((0, 0, [0] * LANES, 0, 0, 0, 0))
                continue
            source = t - 8
            recipe = case.rx.get(source, [None] * GROUPS)[g]
            if recipe is None or not recipe[0] or recipe[1] != path:
                raise ValueError(f"{case.name}: no input word for group {g} at line {t}")
            if case.calibration.get(source) == g:
                row.append((1, path, [CODE_CALIBRATION] * LANES, index[source], 0, 0, 0))
                continue
            lanes_in = rx_lanes[source][g]
            lanes_out = split_lanes(data)
            codes = []
            carry_line = 0
            b2b3 = 0
            rewrite = 0
            special = 0
            for i, lane in enumerate(lanes_out):
                found = None
                for j in (i, i - 1, i + 1) + tuple(range(LANES)):
                    if 0 <= j < LANES and lanes_in[j] == lane:
                        found = j
                        break
                if found is not None:
                    codes.append(found)
                    continue
                # The carry holds lane 7 of the path's previous word, rewritten if it is a basic OAM block
                field = (lane >> 18) & 0xFFFF
                earlier = [u for u in history[g].get(path, []) if u < source]
                previous = earlier[-1] if earlier else None
                if previous is not None and rx_lanes[previous][g][7] == lane:
                    codes.append(CODE_CARRY)
                    carry_line = index[previous]
                    continue
                if (previous is not None and case.rx[previous][g][2][7] == BASIC
                        and with_b2b3(rx_lanes[previous][g][7], field) == lane):
                    codes.append(CODE_CARRY_REWRITE)
                    carry_line = index[previous]
                    b2b3 = field
                    special += 1
                    continue
                match = [j for j in range(LANES)
                         if case.rx[source][g][2][j] == BASIC and with_b2b3(lanes_in[j], field) == lane]
                if match:
                    codes.append(CODE_REWRITE)
                    rewrite = match[0]
                elif lane == inserted_lane(field):
                    codes.append(CODE_NEW)
                else:
                    raise ValueError(f"{case.name}: output lane {i} of group {g} at line {t} "
                                     "matches no source")
                b2b3 = field
                special += 1
            if special > 1:
                raise ValueError(f"{case.name}: two new blocks in one word at line {t}")
            row.append((1, path, codes, index[source], carry_line, b2b3, rewrite))
            rebuilt = []
            for code in codes:
                if code < 8:
                    rebuilt.append(lanes_in[code])
                elif code == CODE_CARRY:
                    rebuilt.append(rx_lanes[order[carry_line]][g][7])
                elif code == CODE_CARRY_REWRITE:
                    rebuilt.append(with_b2b3(rx_lanes[order[carry_line]][g][7], b2b3))
                elif code == CODE_REWRITE:
                    rebuilt.append(with_b2b3(lanes_in[rewrite], b2b3))
                else:
                    rebuilt.append(inserted_lane(b2b3))
            if join_lanes(rebuilt) != data:
                raise ValueError(f"{case.name}: stream encoding fails at line {t} group {g}")
        tx_lines.append(row)
        if t in case.rx:
            for g in range(GROUPS):
                recipe = case.rx[t][g]
                if recipe[0] and recipe[1] < PATHS:
                    history[g].setdefault(recipe[1], []).append(t)
    return order, index, tx_lines


def hexline(value, digits):
    return format(value, f"0{digits}x")


# Print where irq changes in each exact window, against the alarm that the window's last word changes
def show_exact(case, result):
    for first, last, word in case.exact_irq:
        alarm = word + 5
        changes = [t for t in range(first + 1, last) if result.irq[t] != result.irq[t - 1]]
        phase = 1 - (alarm + 9 - first) % 2
        shown = ", ".join(f"line {t} (c+{t - alarm})" for t in changes) or "none"
        print(f"  {case.name}: words to line {word}, alarm from line c = {alarm}, axi_phase {phase} in c+9: "
              f"irq changes at {shown}")


def write_case(case, results, out_dir, verbose=False):
    base, expected, irq = combine(case, results)
    order, index, tx_lines = encode_stream(case, base)
    phase, out_low, core_active = reset_windows(case.lines)
    n = len(case.lines)
    pulse_lines = {t for _, first, last in case.pulse for t in range(first, last)}
    header = f"// generated by {GENERATOR}: {case.name}, {case.title}\n"
    stem = os.path.join(out_dir, case.name)

    with open(stem + ".ctl", "w") as f:
        f.write(header)
        for t, line in enumerate(case.lines):
            report = line["report"]
            ready = base.rpt_in_ready[t]
            value = 0xC << 60
            value |= (index[t] if t in index else NONE16) << 44
            value |= line["sync"] << 43 | line["core"] << 42 | line["axi"] << 41
            if report is not None:
                value |= 1 << 40 | report[0] << 30 | report[1] << 26 | report[2] << 25
            value |= line["out_ready"] << 24
            if t >= 3:
                value |= (2 | ready) << 22
            value |= phase[t] << 20 | irq[t] << 18
            value |= int(t in pulse_lines) << 17 | int(line["align"]) << 16
            value |= out_low[t] << 15
            measured = t >= 8 and case.lines[t - 8]["measure"]
            value |= core_active[t] << 14 | (1 if measured else 0) << 13
            value |= (1 if t >= 12 else 0) << 12
            f.write(hexline(value, 16) + "\n")

    with open(stem + ".rx", "w") as f:
        f.write(header)
        for t in order:
            words = case.rx.get(t, [(0, 0, [DATA] * LANES, 0, 0, 0)] * GROUPS)
            for g in range(GROUPS):
                valid, path, kinds, oam, aux, cs = words[g]
                value = 0xA << 84 | t << 68 | valid << 67 | path << 60
                for k in range(LANES):
                    value |= kinds[k] << (36 + 3 * k)
                value |= oam << 20 | aux << 4 | cs << 2
                f.write(hexline(value, 22) + "\n")

    with open(stem + ".tx", "w") as f:
        f.write(header)
        for row in tx_lines:
            for valid, path, codes, source, carry, b2b3, rewrite in row:
                value = 0xB << 92 | valid << 91 | path << 84
                for i in range(LANES):
                    value |= codes[i] << (52 + 4 * i)
                value |= source << 36 | carry << 20 | b2b3 << 4 | rewrite << 1
                f.write(hexline(value, 24) + "\n")

    with open(stem + ".axi", "w") as f:
        f.write(header)
        for entry, outcomes in zip(case.entries, expected):
            done = [o for o in outcomes if o[0] == "done"]
            flags = (1 if done else 0) | (2 if len(done) < len(outcomes) else 0)
            first = done[0] if done else ("done", 0, 0)
            second = done[1] if len(done) > 1 else first
            if len(done) > 1:
                flags |= 4
            if entry.data_first:
                flags |= 8
            if entry.limit >= 1 << 11 or entry.lag >= 8:
                raise ValueError(f"{case.name}: AXI entry {entry.note} has a limit or lag too large for its field")
            value = 0xE << 188 | entry.issue << 172 | int(entry.timed) << 171 | entry.write << 170 | flags << 166
            value |= entry.addr << 150 | entry.wdata << 118
            value |= first[1] << 116 | first[2] << 84 | second[1] << 82 | second[2] << 50
            value |= 0xFFFFFFFF << 18 | entry.ready_delay << 14 | entry.lag << 11 | entry.limit
            f.write(hexline(value, 48) + "\n")

    reports = [(g, r) for g in range(GROUPS) for r in base.reports[g]]
    with open(stem + ".rpt", "w") as f:
        f.write(header)
        for g, (path, rei, rdi) in reports:
            f.write(hexline(0xD << 16 | g << 13 | path << 6 | rei << 2 | rdi << 1, 5) + "\n")

    measured = sum(1 for t in range(8, n) if case.lines[t - 8]["measure"])
    with open(stem + ".hdr", "w") as f:
        f.write(header)
        value = (0xF << 124 | n << 108 | len(order) << 92 | len(case.entries) << 76
                 | len(reports) << 60 | case.seed << 44 | measured << 28)
        f.write(hexline(value, 32) + "\n")

    if verbose:
        for i, (entry, outcomes) in enumerate(zip(case.entries, expected)):
            kind = "write" if entry.write else "read "
            shown = " | ".join(o[0] if o[0] == "abandoned" else f"{'OKAY' if o[1] == OKAY else 'SLVERR'} "
                               f"{o[2]:#x}" for o in outcomes)
            print(f"    axi {i:3d} line {entry.issue:4d} {kind} {entry.addr:#06x} {entry.wdata:#x}: "
                  f"{shown}  {entry.note}")
        for g in range(GROUPS):
            if base.reports[g]:
                print(f"    reports {g}: {base.reports[g]}")

    sizes = sum(os.path.getsize(stem + ext) for ext in (".ctl", ".rx", ".tx", ".axi", ".rpt", ".hdr"))
    alternatives = sum(1 for o in expected if len(o) > 1)
    cycles = ", ".join(f"{name} {r.cycles}" for name, r in results.items())
    print(f"  {case.name}: {n} lines, {len(order)} stream lines, {len(case.entries)} AXI "
          f"({alternatives} with two outcomes), {len(reports)} reports, {sizes // 1024} kB; "
          f"cycles {cycles}")


# Common steps
def power_up(case, length=40):
    case.pins(core=0, axi=0)
    case.idle(length)
    case.pins(core=1, axi=1)
    case.idle(8)


def finish(case):
    case.idle(10)
    case.sync()
    case.idle(12)


def group_paths(rng, count, high=PATHS):
    return [sorted(rng.sample(range(high), count)) for _ in range(GROUPS)]


# Paths that a group takes through the per-path sweeps
# At 64 paths every group takes every path. At more paths each group takes a quarter of them (groups g and g + 4
# the same quarter), because those partitions simulate more slowly and the bench must keep within its run time.
# Every path is still swept in two groups. Bits 1:0 of the path, both inverted from path 64 up, choose the quarter,
# so that path 0 follows the last path in groups 0 and 4. The BIP error sweep in pm takes every path of every group,
# because its reports show each report row at no register cost, and reads every PATH_STATUS at its end.
@functools.lru_cache(maxsize=None)
def swept(g):
    if PATHS <= 64:
        return tuple(range(PATHS))
    return tuple(p for p in range(PATHS) if (p ^ 3 * (p >> 6)) & 3 == g & 3)


def swept_count():
    return sum(len(swept(g)) for g in range(GROUPS))


# Per-path sweeps, every swept path of every group at once with one word of each group in each stream line
def every_path(case, kinds_of, rei=None):
    for p in range(PATHS):
        case.tick({g: {"path": p, "kinds": kinds_of(g, p), "rei": rei(g, p) if rei else 0}
                   for g in range(GROUPS) if p in swept(g)})


def kinds_with(rng, kind, lanes=LANES):
    kinds = [DATA] * LANES
    kinds[rng.randrange(lanes)] = kind
    return kinds


def sweep_incoming(case):
    rng = case.rng

    def reports(rei, rdi):
        for p in range(PATHS):
            for g in range(GROUPS):
                if p in swept(g):
                    case.report(g, p, rei(g, p), rdi(g, p))
        case.idle(swept_count() + 2)

    # Reports of a disabled source stay until a later block takes them
    reports(lambda g, p: 1 + (3 * p + g) % 7, lambda g, p: (p + g) & 1)
    case.idle(4)
    every_path(case, lambda g, p: [DATA] * LANES)
    case.idle(12)
    case.sync()
    for g in range(GROUPS):
        case.read(partition_address(g, PATH_REPORT(swept(g)[g])))
        case.read(partition_address(g, PATH_REPORT(swept(g)[-1 - g])))

    # Enable every source but every fourth, which keeps its reports for the next round
    for g in range(GROUPS):
        case.write(partition_address(g, SRC_INTERVAL), 1)
        for p in swept(g):
            case.write(partition_address(g, PATH_CONFIG(p)), 1)
        for p in swept(g)[g % 4::4]:
            case.write(partition_address(g, PATH_CONFIG(p)), 0)
    case.sync()
    case.idle(4)

    # New blocks in place of an idle, then rewritten blocks, carry the sums
    reports(lambda g, p: 1 + (p + g) % 3, lambda g, p: (p >> 1) & 1)
    every_path(case, lambda g, p: kinds_with(rng, IDLE))
    case.idle(12)
    case.sync()
    for g in range(GROUPS):
        case.read(partition_address(g, PATH_REPORT(swept(g)[g % 4])))
        case.read(partition_address(g, PATH_REPORT(swept(g)[g + 8])))
    for g in range(GROUPS):
        for p in swept(g)[g % 4::4]:
            case.write(partition_address(g, PATH_CONFIG(p)), 1)
    case.sync()
    case.idle(4)
    reports(lambda g, p: (5 * p + g) % 9, lambda g, p: 1 - ((p + g) & 1))
    every_path(case, lambda g, p: kinds_with(rng, BASIC, LANES - 1))
    case.idle(12)


def sweep_defects(case):
    rng = case.rng
    for g in range(GROUPS):
        case.write(partition_address(g, LOOAM_LIMIT), 1)
    case.sync()
    case.idle(2)

    # Aim at AIS, LOOAM, RDI and CSF (bits 0 to 3) and an APS change, with LOOAM only where RDI stays clear
    def target(g, p):
        value = 1 + (7 * p + 5 * g + 3) % 14
        return value & ~2 if value & 4 else value

    def kinds_of(step):
        def kinds(g, p):
            value = target(g, p)
            lanes = [DATA] * LANES
            slots = rng.sample(range(LANES - 1), 4)
            if value & 1:
                lanes[slots[0]] = FAULT
            lanes[slots[1]] = CS
            # Half of the swept paths get an APS change, which above 64 paths needs another bit than bit 0
            if (p + g + (p >> 1 if PATHS > 64 else 0)) & 1:
                lanes[slots[2]] = APS
            if step < 2 or not value & 2:
                lanes[slots[3]] = BASIC
            return lanes
        return kinds

    for step in range(3):
        kinds = kinds_of(step)
        for p in range(PATHS):
            words = {}
            for g in range(GROUPS):
                if p not in swept(g):
                    continue
                value = target(g, p)
                words[g] = {"path": p, "kinds": kinds(g, p), "rdi": (value >> 2) & 1,
                            "cs": rng.choice((1, 2)) if value & 8 else rng.choice((0, 3)),
                            "aps": 0x6100 + p}
            case.tick(words)
    case.idle(12)
    case.sync()
    for g in range(GROUPS):
        for p in swept(g):
            case.read(partition_address(g, PATH_STATUS(p)))
        case.read(partition_address(g, ALARM_STATUS))
    case.read(A_IRQ_STATUS)

    # Clear every pending bit path by path, so that each alarm falls only after the last path of its group
    for g in range(GROUPS):
        for p in swept(g):
            case.write(partition_address(g, PATH_STATUS(p)), 0x1F0 if p % 2 else 0xFFFFFFFF)
        case.read(partition_address(g, ALARM_STATUS))
    case.sync()
    case.idle(40)
    case.read(A_IRQ_STATUS)
    case.sync()
    case.idle(4)


def sweep_errors(case):
    rng = case.rng
    groups = range(GROUPS)
    faulted = lambda g, p: (p + g) % 5 in (1, 3)

    def basic(p, flip, fault=False):
        kinds = [DATA] * LANES
        slots = rng.sample(range(LANES - 1), 2)
        kinds[slots[0]] = BASIC
        if fault:
            kinds[slots[1]] = FAULT
        return {"path": p, "kinds": kinds, "rei": rng.randrange(16), "bip_flip": flip}

    # Send the pointer of group g to path 8g + 4 with one report of path 8g + 3
    for flip in (0, 0x01):
        case.tick({g: basic(8 * g + 3, flip) for g in groups})
    case.idle(60)

    # Fill every partition's report output and the merge with reports of the next four paths, so that the
    # increments below all coalesce before the first pick, whatever the merge takes meanwhile
    case.out_ready = 0
    for flip in (0, 0x07):
        for i in range(4):
            case.tick({g: basic(8 * g + 4 + i, flip) for g in groups})
    case.idle(60)
    others = {g: [p for p in range(PATHS) if not 8 * g + 4 <= p < 8 * g + 8] for g in groups}

    # Give every other path BIP errors, odd REI first and then sums that reach 8 from either side, and AIS
    # on some paths
    counts = lambda g, p: ((1 + 2 * ((p + g) % 4), 8, 1 + p % 5) if (p + g) % 2
                           else (1 + 2 * ((p + g) % 4), 1 + p % 3, 8))
    for step in range(4):
        for i in range(len(others[0])):
            words = {}
            for g in groups:
                p = others[g][i]
                words[g] = basic(p, (1 << counts(g, p)[step - 1]) - 1 if step else 0, faulted(g, p))
            case.tick(words)
        # Above 64 paths the drained reports alone show these sums, because the reads would take too long
        if step == 1 and PATHS <= 64:
            case.idle(12)
            case.sync()
            for g in groups:
                for p in others[g]:
                    case.read(partition_address(g, PATH_REPORT(p)))
            case.sync()
            case.idle(2)
    case.idle(12)

    # Drain at the pace of the slowest merge among the timing variants, one report in three cycles
    case.out_ready = 1
    case.idle(3 * PATHS * GROUPS + 100)

    # A report of the last path sends the pointer past the wrap, so that the next path is found in the wrapped
    # half of the search; one such path with RDI set in each group of eight
    for u in range(PATHS // 8):
        case.tick({g: basic(PATHS - 1, 0x01) for g in groups})
        case.idle(30)
        words = {}
        for g in groups:
            q = min(8 * u + j for j in range(8) if faulted(g, 8 * u + j))
            words[g] = basic(q, 0x03, True)
        case.tick(words)
        case.idle(30)

    # Let one tick fall between the errors and the reads, because the second write lands after it and before
    # the next
    case.sync()
    case.idle(2)
    case.write(A_PM_PERIOD, 199, note="one tick")
    case.idle(300)
    case.write(A_PM_PERIOD, PM_PERIOD_RESET)
    case.idle(80)
    case.sync()

    # Above 64 paths, give every path a word without BIP errors after the tick, so that each row's current
    # errored-second flag is read back clear beside its last flags
    if PATHS > 64:
        case.idle(2)
        for p in range(PATHS):
            case.tick({g: {"path": p, "kinds": kinds_with(rng, BASIC, LANES - 1)} for g in groups})
        case.idle(12)
        case.sync()
    for g in groups:
        for p in range(PATHS):
            case.read(partition_address(g, PATH_STATUS(p)))
    case.read(A_PM_TICKS)
    case.sync()
    case.idle(2)


# Tests
def case_workload():
    case = Case("workload", 101, "every partition busy in every cycle")
    rng = case.rng
    power_up(case)
    paths = group_paths(rng, 6)
    for g in range(GROUPS):
        case.write(partition_address(g, SRC_INTERVAL), 3 + g % 4)
    for g in range(GROUPS):
        for p in paths[g][:4]:
            case.write(partition_address(g, PATH_CONFIG(p)), 1)
    case.sync()
    case.idle(2)

    case.measure = True
    errored = {g: paths[g][3] for g in range(GROUPS)}
    last = {}
    for step in range(256):
        words = {}
        for g in range(GROUPS):
            if g in last and rng.random() < 0.3:
                path = last[g]
            else:
                path = rng.choice(paths[g])
            # A tag at or above PATHS, or one of the upper half where every tag is monitored
            if (step + 7 * g) % 64 == 17:
                path = min(PATHS, 64) + rng.randrange(128 - min(PATHS, 64))
            flip = 0xFF if path == errored[g] and step < 150 else 0
            words[g] = case.random_word(g, path, basic=0.5, bip_flip=flip)
            last[g] = path
        if step % 9 == 4:
            g = rng.randrange(GROUPS)
            case.report(g, rng.choice(paths[g][:2]), rng.randrange(1, 16), rng.randrange(2))
        case.tick(words)
        if step == 180:
            for g in (0, 5):
                case.read(partition_address(g, BIP_ERRORS(errored[g])), limit=COUNTER_LIMIT,
                          note="counter read under load")
    case.measure = False
    case.idle(12)
    for g in range(GROUPS):
        case.read(partition_address(g, REI_COUNT(errored[g])), limit=COUNTER_LIMIT)
    case.read(A_IRQ_STATUS)
    case.sync()
    case.idle(2)

    # Counter and state updates of one path at distances 1, 2 and 3 in every group, with one BIP error only,
    # so that its single report does not depend on the merge
    for step, flip in enumerate((0x01, 0, None, 0, None, None, 0)):
        words = {}
        for g in range(GROUPS):
            if flip is None:
                words[g] = {"path": paths[g][5], "kinds": [DATA] * LANES}
            else:
                words[g] = {"path": paths[g][0], "kinds": kinds_with(rng, BASIC, LANES - 1),
                            "rei": 3 + 2 * step, "bip_flip": flip}
        case.tick(words)
    case.idle(12)
    case.sync()
    for g in range(GROUPS):
        q = paths[g][0]
        unused = min(set(range(PATHS)) - set(paths[g]))
        case.read(partition_address(g, BIP_ERRORS(q)), limit=COUNTER_LIMIT)
        case.read(partition_address(g, REI_COUNT(q)), limit=COUNTER_LIMIT)
        case.read(partition_address(g, BIP_ERRORS(errored[g])), limit=COUNTER_LIMIT)
        for register in (BIP_ERRORS, BIP_ERRORS, REI_COUNT):
            case.read(partition_address(g, register(unused)), limit=COUNTER_LIMIT,
                      note="counter of a path without traffic")
        case.read(partition_address(g, TAG_ERRORS))
        for select in (0, 0x100):
            case.write(partition_address(g, DIAG_CTRL), select | q)
            case.read(partition_address(g, DIAG_DATA_LO))
            case.read(partition_address(g, DIAG_DATA_HI))
    finish(case)
    return case


def case_regs():
    case = Case("regs", 102, "register map and SLVERR")

    # Paths 64 to 127 are above PATHS at 64 paths and ordinary paths at 128
    def upper(p):
        return "a path above PATHS" if p >= PATHS else f"path {p}"

    power_up(case)
    for g in range(GROUPS):
        for p in swept(g):
            case.read(partition_address(g, PATH_STATUS(p)))
    case.sync()
    case.idle(2)
    case.tick({3: {"path": 100, "kinds": [DATA] * 8}, 5: {"path": 64, "kinds": [IDLE] * 8}})
    case.tick({3: {"path": 127, "kinds": [DATA] * 8}, 5: {"path": 79, "kinds": [DATA] * 8}})
    case.tick({1: {"path": 5, "kinds": [DATA, IDLE, BASIC, DATA, DATA, IDLE, DATA, DATA]}})
    case.tick({1: {"path": 5, "kinds": [DATA] * 8}})
    case.idle(12)

    case.read(A_BLOCK_ID)
    case.read(A_IRQ_STATUS)
    case.read(A_IRQ_MASK)
    case.read(A_PM_PERIOD)
    case.read(A_PM_TICKS)
    case.write(A_IRQ_MASK, 0xFFFFFF5A, ready_delay=3)
    case.read(A_IRQ_MASK, ready_delay=2)
    case.write(A_IRQ_MASK, 0)
    case.write(A_PM_PERIOD, 0xFFFFFFFF)
    case.read(A_PM_PERIOD)
    case.write(A_BLOCK_ID, 0x12345678, note="write to a read-only top register")
    case.read(A_BLOCK_ID)
    case.write(A_PM_TICKS | 2, 0x5, note="write to a read-only top register")
    case.write(A_IRQ_MASK | 3, 0x3C, note="address bits 1:0 ignored")
    case.read(A_IRQ_MASK | 1, note="address bits 1:0 ignored")
    case.read(A_BLOCK_ID | 2, note="address bits 1:0 ignored")
    case.write(A_IRQ_MASK, 0)
    for addr in (0x0014, 0x0100, 0x4000, 0x7FFC):
        case.read(addr, note="unmapped top address")
    case.write(0x0020, 0xFFFFFFFF, note="unmapped top address")

    for g in range(GROUPS):
        case.read(partition_address(g, GROUP_INFO))
        case.write(partition_address(g, SRC_INTERVAL), 0xFFFFFC00 | (100 + 3 * g))
    for g in range(GROUPS):
        case.read(partition_address(g, SRC_INTERVAL))
    case.write(partition_address(2, LOOAM_LIMIT), 0x12345)
    case.read(partition_address(2, LOOAM_LIMIT))
    case.read(partition_address(3, TAG_ERRORS))
    case.read(partition_address(5, TAG_ERRORS))
    case.read(partition_address(0, TAG_ERRORS))
    case.write(partition_address(4, GROUP_INFO), 0xFF, note="write to a read-only partition register")
    case.read(partition_address(4, GROUP_INFO) | 2, note="offset bits 1:0 ignored")
    case.write(partition_address(6, PATH_CONFIG(PATHS - 1)), 0xFFFFFFFF)
    case.read(partition_address(6, PATH_CONFIG(PATHS - 1)))
    case.write(partition_address(6, PATH_CONFIG(PATHS - 1)), 0)
    case.read(partition_address(6, PATH_CONFIG(64)), note=upper(64))
    case.write(partition_address(6, PATH_CONFIG(64)), 1, note=upper(64))
    case.read(partition_address(6, PATH_CONFIG(79)), note=upper(79))
    case.read(partition_address(6, PATH_CONFIG(0)), note="no alias of path 64")
    case.read(partition_address(7, PATH_STATUS(127)), note=upper(127))

    # Only PATH_REPORT has offsets for paths of 128 or more, which the map leaves unmapped
    if PATHS > 127:
        case.read(partition_address(6, PATH_CONFIG(64)), note="written path 64")
        case.read(partition_address(7, PATH_REPORT(127)))
        case.read(partition_address(7, PATH_REPORT(128)), note="path 128")
        case.write(partition_address(7, PATH_REPORT(143)), 1, note="path 143")
        case.read(partition_address(7, PATH_REPORT(255)), note="path 255")
    case.read(partition_address(7, 0x020), note="unmapped partition offset")
    case.read(partition_address(7, 0x3FC), note="unmapped partition offset")
    case.read(partition_address(7, 0xE00), note="unmapped partition offset")
    case.read(partition_address(1, BIP_ERRORS(5)), limit=COUNTER_LIMIT)
    case.read(partition_address(1, REI_COUNT(5)), limit=COUNTER_LIMIT)
    case.read(partition_address(1, BIP_ERRORS(74)), limit=FLOP_LIMIT if PATHS <= 74 else COUNTER_LIMIT,
              note=f"counter of {upper(74)}")
    case.read(partition_address(1, PATH_REPORT(5)))
    case.read(partition_address(1, PATH_STATUS(5)))
    case.write(partition_address(1, DIAG_CTRL), 5)
    case.read(partition_address(1, DIAG_CTRL), ready_delay=4)
    case.read(partition_address(1, DIAG_DATA_LO))
    case.read(partition_address(1, DIAG_DATA_HI))
    case.write(partition_address(1, DIAG_CTRL), 0x105)
    case.read(partition_address(1, DIAG_CTRL))
    case.read(partition_address(1, DIAG_DATA_LO))
    case.write(partition_address(1, DIAG_CTRL), 0x7F, note=f"diagnostic read of {upper(127)}")
    case.read(partition_address(1, DIAG_CTRL))
    case.read(partition_address(1, ALARM_STATUS))
    case.write(A_PM_PERIOD, PM_PERIOD_RESET)
    case.read(A_PM_TICKS)

    # Above 64 paths, every bit of both limits at 0 and at 1 in every partition
    if PATHS > 64:
        for g in range(GROUPS):
            for value in (0x2AA, 0x155):
                for offset in (SRC_INTERVAL, LOOAM_LIMIT):
                    case.write(partition_address(g, offset), value ^ (offset << 4))
                    case.read(partition_address(g, offset), expect=value ^ (offset << 4))
    finish(case)
    return case


def case_rst_core():
    case = Case("rst_core", 103, "core reset alone in mid-traffic, minimum length")
    rng = case.rng
    power_up(case)
    paths = group_paths(rng, 6)
    for g in (0, 3, 7):
        case.write(partition_address(g, SRC_INTERVAL), 3)
        case.write(partition_address(g, PATH_CONFIG(paths[g][0])), 1)
    case.write(A_IRQ_MASK, 0x89)
    case.sync()
    case.idle(2)
    groups = list(range(GROUPS))

    # Give every path REI counts that the reset must hide from the reads at the end
    every_path(case, lambda g, p: kinds_with(rng, BASIC, LANES - 1), rei=lambda g, p: 1 + (p + g) % 15)
    case.traffic(50, groups, paths, idle=0.03, basic=0.2)
    case.read(partition_address(3, SRC_INTERVAL), note="read across the core reset")
    case.traffic(6, groups, paths, idle=0.03)
    case.pins(core=0)
    case.report(2, paths[2][1], 3, 1)
    case.traffic(10, groups, paths, idle=0.03)
    case.write(partition_address(5, LOOAM_LIMIT), 0x1F0, note="write waiting in reset")
    case.report(2, paths[2][2], 5, 1)
    case.traffic(22, groups, paths, idle=0.03)
    case.pins(core=1)
    case.read(A_IRQ_MASK, note="first access after the core reset")
    case.traffic(40, groups, paths, idle=0.1)
    case.read(partition_address(3, SRC_INTERVAL))
    case.read(partition_address(5, LOOAM_LIMIT))
    case.read(partition_address(0, PATH_CONFIG(paths[0][0])))
    case.read(partition_address(2, PATH_REPORT(paths[2][1])))
    case.read(partition_address(2, PATH_REPORT(paths[2][2])))
    case.read(A_PM_PERIOD)
    case.traffic(40, groups, [list(range(0, PATHS, 3))] * GROUPS, idle=0.1, repeat=0.1)
    case.idle(10)

    # Read the BIP count first, so that the REI count is the second read of its path since the reset
    case.sync()
    for g in groups:
        for p in swept(g):
            case.read(partition_address(g, BIP_ERRORS(p)), limit=COUNTER_LIMIT)
            case.read(partition_address(g, REI_COUNT(p)), limit=COUNTER_LIMIT)
    finish(case)
    return case


def case_rst_axi():
    case = Case("rst_axi", 104, "AXI reset alone in mid-traffic, minimum length")
    rng = case.rng
    power_up(case)
    paths = group_paths(rng, 6)
    case.write(partition_address(4, LOOAM_LIMIT), 0x155)
    case.write(partition_address(4, SRC_INTERVAL), 0x0AA)
    case.write(A_IRQ_MASK, 0x02)
    case.sync()
    groups = list(range(GROUPS))
    case.traffic(8, groups, paths, idle=0.05)
    fault = [FAULT, DATA, DATA, DATA, IDLE, DATA, DATA, DATA]
    for _ in range(4):
        words = {g: case.random_word(g, paths[g][0]) for g in groups}
        words[1] = {"path": paths[1][2], "kinds": fault}
        case.tick(words)
    case.traffic(30, groups, paths, idle=0.05)
    case.read(partition_address(4, SRC_INTERVAL), note="read across the AXI reset")
    case.traffic(4, groups, paths, idle=0.05)
    case.pins(axi=0)
    case.traffic(32, groups, paths, idle=0.05)
    case.pins(axi=1)
    case.read(partition_address(4, LOOAM_LIMIT), note="first access after the AXI reset")
    case.traffic(40, groups, paths, idle=0.05)
    case.read(A_IRQ_MASK)
    case.read(partition_address(1, PATH_STATUS(paths[1][2])))
    case.traffic(30, groups, paths, idle=0.05)
    case.idle(10)
    finish(case)
    return case


def case_rst_both():
    case = Case("rst_both", 105, "both resets at minimum length, released in either order")
    rng = case.rng
    power_up(case, length=36)
    paths = group_paths(rng, 5)
    groups = list(range(GROUPS))
    for release_first in ("core", "axi"):
        case.write(partition_address(6, SRC_INTERVAL), 0x2B)
        case.write(A_IRQ_MASK, 0x40)
        case.sync()
        case.traffic(20, groups, paths, idle=0.05)
        case.pins(core=0, axi=0)
        case.traffic(12, groups, paths, idle=0.05)
        case.idle(20)
        case.pins(**{release_first: 1})
        case.read(A_IRQ_MASK, note=f"first access, {release_first} released first")
        case.idle(5)
        case.pins(core=1, axi=1)
        case.traffic(20, groups, paths, idle=0.05)
        case.read(partition_address(6, SRC_INTERVAL))
        case.idle(10)
    case.sync()
    case.traffic(10, groups, paths, idle=0.05)
    case.pins(core=0)
    case.traffic(5, groups, paths, idle=0.05)
    case.pins(axi=0)
    case.idle(27)
    case.pins(core=1)
    case.idle(5)
    case.pins(axi=1)
    case.read(partition_address(2, GROUP_INFO), note="first access after overlapping resets")
    case.traffic(20, groups, paths, idle=0.05)
    case.idle(10)
    finish(case)
    return case


def case_overlap():
    case = Case("overlap", 111, "resets that overlap for one, two and three cycles at each divider phase")
    rng = case.rng
    power_up(case)
    paths = group_paths(rng, 4)
    groups = list(range(GROUPS))
    for first, second in (("core", "axi"), ("axi", "core")):
        for overlap in (1, 2, 3):
            for phase in (0, 1):
                # Start each overlap a fixed distance after a sync point, plus the phase
                # A sync point ends at an AXI edge, because the master moves only there, so the extra
                # cycle puts the overlap at the other divider phase.
                case.idle(12)
                case.write(A_IRQ_MASK, 0x10 | overlap << 1 | phase)
                case.sync()
                case.traffic(6 + phase, groups, paths, idle=0.05)
                case.read(partition_address(overlap, SRC_INTERVAL), note="read across the resets")
                case.pins(**{first: 0})
                case.traffic(32 - overlap, groups, paths, idle=0.05)
                case.pins(**{second: 0})
                case.idle(overlap)
                case.pins(**{first: 1})
                case.idle(32 - overlap)
                case.pins(**{second: 1})
                case.read(A_IRQ_MASK, note=f"{first} then {second}, overlap {overlap}, phase {phase}")
                case.traffic(16, groups, paths, idle=0.05)
                case.read(partition_address(overlap, GROUP_INFO))
                case.idle(10)
                case.sync()
    case.idle(10)
    finish(case)
    return case


def case_xfer(reset):
    name = f"xfer_{reset}"
    case = Case(name, 106 if reset == "core" else 107,
                f"{reset} reset asserted in each cycle of a register transfer")
    power_up(case)
    for offset in range(0, 16):
        g = offset % GROUPS
        case.write(partition_address(g, SRC_INTERVAL), 0x140 + offset)
        case.write(partition_address(g, LOOAM_LIMIT), 0x1C0 + offset)
        case.sync()
        case.idle(3)
        if offset % 4 == 3:
            case.write(partition_address(g, LOOAM_LIMIT), 0x0A0 + offset,
                       note=f"write cut by a {reset} reset")
        else:
            case.read(partition_address(g, SRC_INTERVAL), note=f"read cut by a {reset} reset")
        case.idle(offset)
        case.pins(**{reset: 0})
        case.idle(32)
        case.pins(**{reset: 1})
        case.read(partition_address(g, LOOAM_LIMIT), note="first access after the reset")
        case.idle(6)
    finish(case)
    return case


def case_split_write():
    case = Case("split_write", 112, "write address and data in different AXI cycles, in both orders")
    power_up(case)

    # Address of SRC_INTERVAL in partition 1 first, its data two AXI cycles later
    case.write(partition_address(1, SRC_INTERVAL), 62, lag=2, expect=0, note="data 2 AXI cycles after the address")
    case.read(partition_address(1, SRC_INTERVAL), expect=62)

    # Sweep the lag in both orders, to every partition and to a top register
    # The extra AXI cycle of the second round presents each write in the other turn.
    for shift in (0, 2):
        for data_first in (False, True):
            for lag in range(1, 5):
                g = (lag - 1 + 4 * data_first) % GROUPS
                offset = LOOAM_LIMIT if shift else SRC_INTERVAL
                value = 0x200 | g << 4 | lag << 1 | data_first
                order = "data first" if data_first else "address first"
                note = f"{order}, lag {lag}"
                case.sync()
                case.idle(2 + shift)
                case.write(partition_address(g, offset), value, lag=lag, data_first=data_first, expect=0, note=note)
                case.read(partition_address(g, offset), expect=value)
                case.write(A_IRQ_MASK, value & 0xFF, lag=lag, data_first=data_first, expect=0, note=note)
                case.read(A_IRQ_MASK, expect=value & 0xFF)

    # Hold one half across a reset
    # The second valid comes after the reset has taken hold, so the write is accepted only after the reset. A core
    # reset keeps the half that the slave holds, and the master presents both again after an AXI reset.
    for reset, label in (("core", "core"), ("axi", "AXI")):
        for data_first in (False, True):
            g = 6 + data_first
            value = 0x300 | (reset == "axi") << 4 | data_first
            case.sync()
            case.idle(2)
            case.write(partition_address(g, LOOAM_LIMIT), value, lag=4, data_first=data_first, expect=0,
                       note=f"second half after the {label} reset")
            case.idle(4)
            case.pins(**{reset: 0})
            case.idle(32)
            case.pins(**{reset: 1})
            case.idle(2)
            case.read(partition_address(g, LOOAM_LIMIT), expect=value)
            case.idle(2)
    case.write(A_IRQ_MASK, 0)
    finish(case)
    return case


# Cycles from a sync point to the request of a reset sweep, even so that the request is presented at once
ACCEPT_LEAD = 6


def case_accept(reset):
    label = "core" if reset == "core" else "AXI"
    case = Case(f"accept_{reset}", 113 if reset == "core" else 114,
                f"{label} reset falling in each cycle around a request")
    power_up(case)
    targets = (
        ("top register", lambda g: A_IRQ_MASK, FLOP_LIMIT),
        ("flop register", lambda g: partition_address(g, SRC_INTERVAL), FLOP_LIMIT),
        ("counter", lambda g: partition_address(g, BIP_ERRORS(5 * g)), COUNTER_LIMIT),
    )

    # Let the pin fall from four cycles before the request is presented to thirteen after it
    # Above 64 paths each request is presented at one AXI edge only, because those partitions simulate more
    # slowly. At 64 paths a second round presents it one AXI cycle later, in the other turn.
    shifts = (0, 2) if PATHS <= 64 else (0,)
    count = 0
    for kind, address, limit in targets:
        for write in (False, True):
            for shift in shifts:
                for fall in range(-4, 14):
                    g = count % GROUPS
                    addr = address(g)
                    value = 0x80 | count & 0x7F
                    request = ACCEPT_LEAD + shift
                    note = f"{kind}, {label} reset {fall} cycles after the request"
                    count += 1
                    case.sync()
                    for k in range(request + max(fall, 0) + 36):
                        if k == request + fall:
                            case.pins(**{reset: 0})
                        if k == request + fall + 32:
                            case.pins(**{reset: 1})
                        if k == request and write:
                            case.write(addr, value, limit=limit, note=note)
                        elif k == request:
                            case.read(addr, limit=limit, note=note)
                        case.tick()
                    if write and kind != "counter":
                        case.read(addr, note="written or not as the outcome says")
    case.write(A_IRQ_MASK, 0)
    finish(case)
    return case


def case_reports():
    case = Case("reports", 108, "report port in and out, rpt_out_ready low for long stretches")
    rng = case.rng
    power_up(case)
    for g in (1, 4, 6):
        case.write(partition_address(g, SRC_INTERVAL), 4)
        case.write(partition_address(g, PATH_CONFIG(10 + g)), 1)
    case.sync()
    case.idle(2)

    # incoming reports, steered by group number
    for g in range(GROUPS):
        case.report(g, 10 + g, 5, g & 1)
    case.report(4, 10 + 4, 6, 1)
    case.report(4, 74, 3, 1)
    case.report(6, 127, 1, 0)
    case.idle(14)
    for g in (1, 4, 6):
        for _ in range(6):
            case.tick({g: {"path": 10 + g, "kinds": [DATA, DATA, IDLE, DATA, DATA, DATA, DATA, DATA]}})
    case.report(1, 11, 2, 0)
    case.tick({1: {"path": 11, "kinds": [DATA] * 8}})
    case.tick({1: {"path": 11, "kinds": [DATA] * 8}})
    case.idle(12)
    for g in range(GROUPS):
        case.read(partition_address(g, PATH_REPORT(10 + g)))
    case.read(partition_address(4, PATH_REPORT(10)), note="no alias of path 74")
    case.read(partition_address(6, PATH_REPORT(63)), note="no alias of path 127")
    if PATHS > 74:
        case.read(partition_address(4, PATH_REPORT(74)))
        case.read(partition_address(6, PATH_REPORT(127)))
    case.sync()
    case.idle(4)

    # shift words with the carry full: a basic OAM block in lane 7 takes the incoming report into the carry
    plain = [DATA] * 8
    late = [DATA] * 7 + [BASIC]
    early = [DATA, DATA, BASIC, DATA, DATA, DATA, DATA, DATA]
    gap = [DATA, DATA, DATA, IDLE, DATA, DATA, DATA, DATA]
    for g in (1, 4):
        case.report(g, 10 + g, 3 + g, 1)
    case.idle(6)
    for kinds in (plain, plain, plain, late, plain, plain, early, plain, gap, plain):
        case.tick({g: {"path": 10 + g, "kinds": kinds, "rei": 9} for g in (1, 4)})
    case.idle(12)
    for g in (1, 4):
        case.read(partition_address(g, PATH_REPORT(10 + g)))
        case.write(partition_address(g, DIAG_CTRL), 0x100 | (10 + g))
        case.read(partition_address(g, DIAG_DATA_LO))
    case.sync()
    case.idle(4)

    # outgoing reports pile up behind rpt_out_ready low, one event per path in path order
    case.out_ready = 0
    for g in range(GROUPS):
        for p in (20, 30, 40, 50, 60):
            case.tick({g: {"path": p, "kinds": [DATA, BASIC, DATA, DATA, DATA, DATA, DATA, DATA]}})
    case.idle(4)
    for step, p in enumerate((20, 30, 40, 50, 60)):
        words = {}
        for g in range(GROUPS):
            if (g + step) % 3 == 0:
                continue
            flip = (1 << (1 + (g + step) % 6)) - 1
            words[g] = {"path": p, "kinds": [DATA, DATA, BASIC, IDLE, DATA, DATA, DATA, DATA],
                        "bip_flip": flip}
        for g in list(words)[:4]:
            case.tick({g: words[g]})
        case.tick({g: words[g] for g in list(words)[4:]})
        case.idle(3)
    case.idle(120)
    case.out_ready = 1
    case.idle(6)
    case.out_ready = 0
    case.idle(60)
    for _ in range(12):
        case.out_ready = 1
        case.idle(3)
        case.out_ready = 0
        case.idle(5)
    case.out_ready = 1
    case.idle(30)

    # RDI reports from a change of SF, under one more stretch of ready low
    case.out_ready = 0
    for g in (2, 5):
        for _ in range(3):
            case.tick({g: {"path": 58, "kinds": [DATA, FAULT, DATA, DATA, DATA, IDLE, DATA, DATA]}})
    case.idle(50)
    case.out_ready = 1
    case.idle(20)
    for g in (2, 5):
        case.read(partition_address(g, PATH_REPORT(58)))
        case.read(partition_address(g, PATH_STATUS(58)))
    sweep_incoming(case)
    finish(case)
    return case


def case_irq():
    case = Case("irq", 109, "irq from partition alarms under IRQ_MASK")
    power_up(case)
    fault = [DATA, DATA, FAULT, DATA, IDLE, DATA, DATA, DATA]
    for _ in range(3):
        case.tick({2: {"path": 7, "kinds": fault}})
    case.idle(40)
    case.read(A_IRQ_STATUS)
    case.read(partition_address(2, ALARM_STATUS))
    case.sync()
    case.idle(30)
    case.write(A_IRQ_MASK, 0x04)
    case.sync()
    case.idle(40)
    case.write(partition_address(2, PATH_STATUS(7)), 0x1F0, note="write 1 to clear")
    case.sync()
    case.idle(40)
    case.read(A_IRQ_STATUS)
    case.read(partition_address(2, PATH_STATUS(7)))
    case.sync()
    for _ in range(3):
        case.tick({5: {"path": 33, "kinds": fault}, 2: {"path": 8, "kinds": fault}})
    case.idle(40)
    case.read(A_IRQ_STATUS)
    case.sync()
    case.idle(30)
    case.write(A_IRQ_MASK, 0x20)
    case.sync()
    case.idle(40)
    case.write(A_IRQ_MASK, 0x00)
    case.sync()
    case.idle(40)
    case.write(A_IRQ_MASK, 0xDB)
    case.sync()
    case.idle(40)
    case.write(A_IRQ_MASK, 0xFF)
    case.sync()
    case.idle(40)
    case.write(partition_address(2, PATH_STATUS(8)), 0x010)
    case.sync()
    case.idle(40)
    case.read(partition_address(2, PATH_STATUS(8)))
    case.write(partition_address(5, PATH_STATUS(33)), 0x1F0)
    case.sync()
    case.idle(40)
    case.read(A_IRQ_STATUS)
    sweep_defects(case)
    finish(case)
    return case


def case_pm():
    case = Case("pm", 110, "PM tick with a short PM_PERIOD")
    rng = case.rng
    power_up(case)
    period = 240
    for g in (0, 6):
        for p in (3, 4):
            words = {g: {"path": p, "kinds": [DATA, BASIC, DATA, DATA, IDLE, DATA, DATA, DATA]}}
            case.tick(words)
    case.idle(20)
    case.sync()
    case.write(A_PM_PERIOD, period - 1)
    start = case.now
    case.idle(3)

    # ticks land within 30 cycles after start + k * period, whatever the bridge latency,
    # and each read is given 70 cycles
    def at(offset):
        while case.now < start + offset:
            case.tick()

    at(period + 60)
    for g in (0, 6):
        case.tick({g: {"path": 3, "kinds": [DATA, DATA, BASIC, DATA, IDLE, DATA, DATA, DATA],
                       "bip_flip": 0x81}})
    for _ in range(3):
        case.tick({6: {"path": 4, "kinds": [FAULT, DATA, IDLE, DATA, DATA, DATA, DATA, DATA]}})
    at(period + 100)
    case.read(partition_address(0, PATH_STATUS(3)))
    at(period + 170)
    case.read(partition_address(6, PATH_STATUS(4)))
    at(2 * period + 40)
    case.read(partition_address(0, PATH_STATUS(3)))
    at(2 * period + 110)
    case.read(A_PM_TICKS)
    at(2 * period + 180)
    case.read(partition_address(6, PATH_STATUS(4)))
    at(3 * period + 40)
    case.read(partition_address(0, PATH_STATUS(3)))
    at(3 * period + 110)
    case.read(partition_address(6, PATH_STATUS(3)))
    at(3 * period + 180)
    case.read(A_PM_TICKS)
    at(3 * period + 200)
    case.write(A_PM_PERIOD, period - 1, note="restart of the count, no tick")
    at(4 * period + 100)
    case.read(A_PM_TICKS, note="no tick on the old schedule")
    at(4 * period + 270)
    case.read(A_PM_TICKS)
    at(4 * period + 300)
    case.write(A_PM_PERIOD, PM_PERIOD_RESET)
    case.sync()
    case.idle(2)
    sweep_errors(case)
    finish(case)
    return case


def case_aps_alarm():
    case = Case("aps_alarm", 112, "APS alarm enable, IRQ_STATUS and irq at exact cycles")
    case.exact_alarm = True
    rng = case.rng
    power_up(case)

    def aps_words(g, path, value):
        for _ in range(3):
            case.tick({g: {"path": path, "kinds": kinds_with(rng, APS), "aps": value}})

    def fault_words(g, path):
        for _ in range(3):
            case.tick({g: {"path": path, "kinds": kinds_with(rng, FAULT)}})

    # Start each window at a sync point, which ends at an AXI edge, so the offset sets the AXI phase of the words
    def window(offset, *events, expect=None):
        case.read(A_IRQ_STATUS)
        case.sync()
        first = case.now
        case.idle(offset)
        for words in events:
            words()
        last_word = case.now - 1
        case.idle(30)
        case.exact_irq.append((first, case.now, last_word))
        case.read(A_IRQ_STATUS, expect=expect)

    def settle():
        case.sync()
        case.idle(30)

    # Reset values, and the bits that read 0
    for g in range(GROUPS):
        case.read(partition_address(g, ALARM_STATUS), note="reset value")
    case.write(partition_address(2, ALARM_STATUS), 0xFFFFFFFF)
    case.read(partition_address(2, ALARM_STATUS), note="enable and alarm read back")
    case.write(partition_address(2, ALARM_STATUS), 0xFFFFFEFF)
    case.read(partition_address(2, ALARM_STATUS))
    for g in (1, 3, 5, 7):
        case.write(partition_address(g, ALARM_STATUS), 0x100)
    case.write(A_IRQ_MASK, 0xFF)
    settle()

    # APS changes with the enable at 0 leave IRQ_STATUS and irq at 0
    window(4, *[functools.partial(aps_words, g, 10 + g, 0x1234) for g in (0, 2, 4, 6)])
    for g in (0, 2, 4, 6):
        case.read(partition_address(g, PATH_STATUS(10 + g)))
        case.read(partition_address(g, ALARM_STATUS))

    # APS changes with the enable at 1, ending at either AXI phase, in the nearest and the farthest partition
    for offset, g in ((4, 1), (5, 7), (5, 3), (6, 5)):
        window(offset, functools.partial(aps_words, g, 20 + g, 0x8001))
        case.read(partition_address(g, ALARM_STATUS))
        case.write(partition_address(g, PATH_STATUS(20 + g)), 0x100, note="write 1 to clear, enable at 1")
        settle()

    # AIS changes with the enable at 0, as in release 1.1
    for offset, g in ((4, 0), (5, 6)):
        window(offset, functools.partial(fault_words, g, 30 + g))
        case.read(partition_address(g, PATH_STATUS(30 + g)))
        case.write(partition_address(g, PATH_STATUS(30 + g)), 0x010)
        settle()
    case.read(partition_address(0, PATH_STATUS(10)))

    # The enable set and cleared while an APS change is pending, then a write 1 to clear with the enable at 1
    case.write(partition_address(0, ALARM_STATUS), 0x100, note="enable set, APS pending")
    settle()
    case.read(A_IRQ_STATUS)
    case.read(partition_address(0, ALARM_STATUS))
    case.write(partition_address(0, ALARM_STATUS), 0, note="enable cleared, only APS pending")
    settle()
    case.read(A_IRQ_STATUS)
    case.write(partition_address(0, ALARM_STATUS), 0x100)
    settle()
    case.write(partition_address(0, PATH_STATUS(10)), 0x100, note="write 1 to clear, enable at 1")
    settle()
    case.read(A_IRQ_STATUS)
    case.read(partition_address(0, PATH_STATUS(10)))
    settle()

    # A core reset in mid-traffic clears every enable
    groups = list(range(GROUPS))
    paths = group_paths(rng, 6)
    case.traffic(40, groups, paths, idle=0.05, extra=0.2)
    case.pins(core=0)
    case.traffic(32, groups, paths, idle=0.05, extra=0.2)
    case.pins(core=1)
    case.read(partition_address(3, ALARM_STATUS), note="first access after the core reset")
    case.traffic(20, groups, paths, idle=0.05)
    case.idle(12)
    for g in (1, 5, 7):
        case.read(partition_address(g, ALARM_STATUS))
    case.write(A_IRQ_MASK, 0xFF)
    settle()
    window(4, functools.partial(aps_words, 3, 40, 0x00FF), functools.partial(aps_words, 7, 41, 0x00FF))
    case.read(partition_address(3, PATH_STATUS(40)))
    case.write(partition_address(3, ALARM_STATUS), 0x100, note="enable set after the reset")
    settle()
    case.read(A_IRQ_STATUS)

    # irq holds while a second partition in IRQ_MASK keeps its alarm
    def clean_words(g, path):
        for _ in range(3):
            case.tick({g: {"path": path, "kinds": [DATA] * LANES}})

    # The write completes inside the window, because the bench only stalls at a sync point
    def held(addr, data, note):
        first = case.now
        case.write(addr, data, note=note)
        case.idle(120)
        case.held_irq.append((first, case.now, 1))

    case.write(partition_address(3, PATH_STATUS(40)), 0x100)
    case.write(partition_address(7, PATH_STATUS(41)), 0x100)
    case.write(partition_address(5, ALARM_STATUS), 0x100)
    case.write(A_IRQ_MASK, 0x21)
    case.write(partition_address(3, ALARM_STATUS), 0)
    settle()
    case.read(A_IRQ_STATUS, expect=0)
    window(4, functools.partial(fault_words, 0, 50), functools.partial(fault_words, 2, 52),
           functools.partial(aps_words, 5, 51, 0x5151), expect=0x25)
    held(partition_address(0, PATH_STATUS(50)), 0x010, "write 1 to clear, partition 5 holds irq")
    case.read(A_IRQ_STATUS, expect=0x24, note="partition 0 cleared")
    window(5, functools.partial(clean_words, 0, 50), expect=0x25)
    held(partition_address(5, ALARM_STATUS), 0, "enable cleared, partition 0 holds irq")
    case.read(A_IRQ_STATUS, expect=0x05, note="partition 5 cleared")
    case.write(partition_address(0, PATH_STATUS(50)), 0x010, note="last alarm in IRQ_MASK cleared")
    settle()
    case.read(A_IRQ_STATUS, expect=0x04)
    case.write(partition_address(2, PATH_STATUS(52)), 0x010)
    case.write(partition_address(5, PATH_STATUS(51)), 0x100)
    settle()
    case.read(A_IRQ_STATUS, expect=0)
    finish(case)
    return case


def case_looam():
    case = Case("looam", 113, "LOOAM_LIMIT of 0 through AXI, one-cycle IRQ_STATUS values")
    case.exact_alarm = True
    rng = case.rng
    power_up(case)

    def plain():
        kinds = [DATA] * LANES
        if rng.random() < 0.3:
            kinds[rng.randrange(LANES)] = IDLE
        return kinds

    def send(g, path, kinds=None):
        return case.tick({g: {"path": path, "kinds": kinds or plain()}})

    def limit(groups, value, timed=False):
        for g in groups:
            case.write(partition_address(g, LOOAM_LIMIT), value, timed=timed)

    def clear(groups, paths):
        for g in groups:
            for p in paths:
                case.write(partition_address(g, PATH_STATUS(p)), 0x1F0)

    def settle():
        case.sync()
        case.idle(30)

    # Start each window at a sync point, with no alarm set, and check irq in every line of it
    def window(offset, *events, expect=None):
        case.read(A_IRQ_STATUS, expect=0)
        case.sync()
        first = case.now
        case.idle(offset)
        rise = None
        for words in events:
            line = words()
            rise = line if rise is None else rise
        last_word = case.now - 1
        case.idle(30)
        case.exact_irq.append((first, case.now, last_word))
        if rise is not None:
            case.rises.append((rise, first, case.now))
        case.read(A_IRQ_STATUS, expect=expect)

    groups = (2, 5)
    case.write(A_IRQ_MASK, 0xFF)
    limit(groups, 10)
    settle()

    # LOOAM set on 40, 41, 42 (with AIS) and 46, 43 and 44 counting
    for p in (40, 41, 42, 43, 44, 46):
        case.tick({g: {"path": p, "kinds": kinds_with(rng, BASIC)} for g in groups})
    for i in range(12):
        for p in (40, 41, 42, 46) + ((43,) if i < 3 else ()) + ((44,) if i < 7 else ()):
            case.tick({g: {"path": p, "kinds": kinds_with(rng, FAULT) if p == 42 else plain()} for g in groups})
    case.idle(12)
    case.sync()
    for p in range(40, 47):
        case.read(partition_address(2, PATH_STATUS(p)))
    clear(groups, range(40, 47))
    limit(groups + (3,), 0)
    settle()

    # The first word of each path after the write clears LOOAM, at words that alternate between the paths
    def after_zero(g):
        def words():
            first = None
            for p in (40, 41, 42, 40, 40, 43, 44, 41, 42) + (44,) * 6:
                line = send(g, p, kinds_with(rng, FAULT) if p == 42 else None)
                first = line if first is None else first
            return first
        return words

    window(4, after_zero(2), expect=0x04)
    for p in range(40, 47):
        case.read(partition_address(2, PATH_STATUS(p)))
    for p in (40, 41, 42):
        case.read(partition_address(2, PATH_REPORT(p)))
    clear((2,), range(40, 47))
    settle()
    window(5, after_zero(5), expect=0x20)
    clear((5,), range(40, 47))
    settle()

    # 1,100 words without OAM at limit 0 in three groups, with the count read after 1,022 of them
    for g, p in ((5, 50), (2, 51), (3, 52)):
        send(g, p, kinds_with(rng, BASIC))
    for i in range(1100):
        case.tick({5: {"path": 50, "kinds": plain()}, 2: {"path": 51, "kinds": plain()},
                   3: {"path": 52, "kinds": kinds_with(rng, BASIC) if i == 800 else plain()}})
        if i == 1021:
            case.idle(12)
            case.sync()
            case.write(partition_address(5, DIAG_CTRL), 50)
            case.read(partition_address(5, DIAG_DATA_LO), field=(0xFFE00, 1022 << 9),
                      note="count after 1,022 words, LOOAM clear")
            case.sync()
            case.idle(2)
    case.idle(12)
    case.sync()
    case.read(A_IRQ_STATUS, expect=0, note="no alarm after 1,100 words at limit 0")
    for g, p in ((5, 50), (2, 51), (3, 52), (5, 46)):
        case.read(partition_address(g, PATH_STATUS(p)))

    # The limit written back after the long run: 1023, 500 on a count of 300, and 1
    limit((5,), 1023)
    window(4, lambda: [send(5, 46), send(5, 50), send(5, 50)][1], expect=0x20)
    for p in (46, 50):
        case.read(partition_address(5, PATH_STATUS(p)))
    clear((5,), (50,))
    limit((3,), 500)
    send(3, 52)
    case.idle(8)
    window(5, lambda: [send(3, 52) for _ in range(200)][-1], expect=0x08)
    case.read(partition_address(3, PATH_STATUS(52)))
    clear((3,), (52,))
    limit((2,), 1)
    window(4, lambda: send(2, 51), expect=0x04)
    clear((2,), (51,))
    settle()

    # Calibrate the write delay of partitions 6 and 7 on the last path, whose source takes every word from the write on
    for g in (6, 7):
        case.write(partition_address(g, SRC_INTERVAL), 1)
        case.sync()
        case.idle(2)
        case.write(partition_address(g, PATH_CONFIG(PATHS - 1)), 1, timed=True, note="calibration")
        for _ in range(70):
            case.calibration[send(g, PATHS - 1, kinds_with(rng, IDLE))] = g
        case.idle(12)
        case.sync()
        case.idle(2)

    # Words aligned to a write, the word at offset 2 with stage 4 in the cycle in which the write takes effect.
    # Path 10 (count 9) sends at offsets 2 and 3 across a write of 0: the first reads 10 and sets LOOAM, the
    # second clears it, which leaves the change bit and the defect second. Paths 11 and 12 (count 12) each send
    # one word across a write of 5, at offset 2 (reads 0) and at offset 3 (reads 5).
    limit((6,), 10)
    settle()
    for p in (10, 11, 12):
        send(6, p, kinds_with(rng, BASIC))
    for _ in range(9):
        send(6, 10)
    case.idle(12)
    case.sync()
    case.idle(2)

    def aligned(value, path, offsets, field, note):
        limit((6,), value, timed=True)
        case.align()
        for k in range(max(offsets) + 1):
            send(6, path) if k in offsets else case.tick()
        case.idle(12)
        case.sync()
        case.read(partition_address(6, PATH_STATUS(path)), field=field, note=note)
        clear((6,), (path,))
        case.sync()
        case.idle(2)

    aligned(0, 10, (2, 3), (0x2022, 0x2020), "LOOAM set at offset 2 and cleared at offset 3")
    limit((6,), 0)
    case.sync()
    case.idle(2)
    for _ in range(12):
        case.tick({6: {"path": 11, "kinds": plain()}})
        case.tick({6: {"path": 12, "kinds": plain()}})
    case.idle(12)
    case.sync()
    case.idle(2)
    aligned(5, 11, (2,), (0x0022, 0), "offset 2 reads the limit of 0")
    limit((6,), 0)
    case.sync()
    case.idle(2)
    aligned(5, 12, (3,), (0x0022, 0x0022), "offset 3 reads the limit of 5")
    case.read(A_IRQ_STATUS)
    clear((6,), (10, 11, 12))
    settle()

    # A word sets the LOOAM change bit at the edge before the aligned clear takes effect, so alarm is 1 for one
    # cycle, and IRQ_STATUS nine cycles later
    for g in (6, 7):
        limit((g,), 1)
        case.sync()
        case.idle(2)
        send(g, 20)
        case.idle(12)
        case.sync()
        clear((g,), (20,))
        limit((g,), 0)
        case.read(A_IRQ_STATUS, expect=0)
        case.sync()
        case.idle(2)
        case.write(partition_address(g, PATH_STATUS(20)), 0x020, timed=True, note="clear one cycle after the set")
        case.align()
        aligned = send(g, 20)
        case.idle(30)
        case.pulse.append((aligned, aligned, case.now))
        case.read(partition_address(g, PATH_STATUS(20)), field=(0x1F2, 0), note="LOOAM and its change bit clear")
        case.read(A_IRQ_STATUS, expect=0)
        settle()

    # A core reset in mid-traffic restores 768, read right after the release
    limit(range(GROUPS), 0)
    settle()
    paths = group_paths(rng, 6)
    case.traffic(40, range(GROUPS), paths, idle=0.05)
    case.pins(core=0)
    case.traffic(32, range(GROUPS), paths, idle=0.05)
    case.pins(core=1)
    case.read(partition_address(0, LOOAM_LIMIT), expect=768, note="first access after the core reset")
    case.read(partition_address(7, LOOAM_LIMIT), expect=768)
    case.traffic(20, range(GROUPS), paths, idle=0.05)
    finish(case)
    return case


CASES = {
    "workload": case_workload,
    "regs": case_regs,
    "rst_core": case_rst_core,
    "rst_axi": case_rst_axi,
    "rst_both": case_rst_both,
    "xfer_core": lambda: case_xfer("core"),
    "xfer_axi": lambda: case_xfer("axi"),
    "reports": case_reports,
    "irq": case_irq,
    "pm": case_pm,
    "overlap": case_overlap,
    "aps_alarm": case_aps_alarm,
    "looam": case_looam,
    "split_write": case_split_write,
    "accept_core": lambda: case_accept("core"),
    "accept_axi": lambda: case_accept("axi"),
}


def main():
    global PATHS, GENERATOR
    parser = argparse.ArgumentParser(description="Write the oam_egress test cases.")
    parser.add_argument("names", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--paths", type=int, default=64, help="PATHS of the partitions, 64 to 128 (default 64)")
    parser.add_argument("--out", help="case folder (default tests/cases/oam_egress, with the number of paths "
                                      "added to the name for any other than 64)")
    parser.add_argument("--verbose", action="store_true", help="list every AXI outcome and report")
    args = parser.parse_args()
    for name in args.names:
        if name not in CASES:
            sys.exit(f"unknown test {name}; tests are {', '.join(CASES)}")
    if not 64 <= args.paths <= 128:
        sys.exit("--paths must be 64 to 128")
    PATHS = args.paths
    if PATHS != 64:
        GENERATOR = f"{GENERATOR} --paths {PATHS}"
    folder = "oam_egress" if PATHS == 64 else f"oam_egress{PATHS}"
    args.out = args.out or os.path.join(ROOT, "tests", "cases", folder)
    print(f"{PATHS} paths, cases in {os.path.relpath(args.out, ROOT)}", flush=True)
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        started = time.time()
        print(f"{name}: building", flush=True)
        case = CASES[name]()
        results = {}
        for variant, timing in VARIANTS.items():
            if case.exact_alarm:
                timing = dataclasses.replace(timing, alarm_delay=IRQ_STATUS_DELAY, irq_request=True)
            results[variant] = simulate(case, timing)

            # Run every timing again with the other turn after an accept, because the turn in which a request is
            # taken decides whether a reset that follows cuts it
            turned = dataclasses.replace(timing, turn_at_accept=not timing.turn_at_accept)
            results[f"{variant}_turned"] = simulate(case, turned)
        write_case(case, results, args.out, args.verbose)
        show_exact(case, results["fast"])
        print(f"{name}: done in {time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
