#!/usr/bin/env python3
"""OAM group test cases"""

import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

from oam_lib import (  # noqa: E402
    BASIC, CS_LF, CS_RF, LANES, Bip8Sink, aps_block, basic_block, block_info,
    client_signal_block, control_block, data_block, idle_block, lanes_of,
    local_fault_block, oam_block, word_of)
from oam_group_model import (  # noqa: E402
    ALARM_STATUS, BIP_ERRORS, DIAG_CTRL, DIAG_DATA_HI, DIAG_DATA_LO, GROUP_INFO,
    LOOAM_LIMIT, PATH_CONFIG, PATH_REPORT, PATH_STATUS, REI_COUNT, SRC_INTERVAL,
    TAG_ERRORS, OamGroup)

# PATHS of the partition under test and the case folder, both set from the command line
PATHS = 64
OUT_DIR = os.path.join(HERE, "cases", "oam_group")
RESET_CYCLES = 32
MAX_ROWS = 16000
MAX_BLOCKS = 4096
WAIT_LIMIT = 1024
PHASE_CHARS = 40
GENERATOR = "tests/gen_oam_group_cases.py"
# Tags of the upper half, the lowest and highest included
# At 64 paths they are at or above PATHS. At 128 paths every tag is monitored, and these are ordinary paths.
UPPER_TAGS = (64, 65, 79, 100, 127)
AUTO = object()


class Basic:
    """Basic OAM block that the upstream source completes with its BIP8."""

    def __init__(self, rdi=0, rei=0, errors=0, spare=0):
        self.rdi = rdi
        self.rei = rei
        self.errors = errors
        self.spare = spare


class Upstream:
    """Far-side source: gives each path's basic OAM blocks a true BIP8."""

    def __init__(self):
        self.accumulator = {}

    def complete(self, path, lanes):
        acc = self.accumulator.get(path, 0)
        first = True
        out = []
        for lane in lanes:
            if isinstance(lane, Basic):
                bip = (acc ^ lane.errors) if first else lane.errors
                lane = basic_block(lane.rdi, lane.rei, bip, lane.spare)
            info = block_info(lane)
            if info.kind == BASIC and first:
                first = False
                acc = 0
            else:
                acc ^= info.fold
            out.append(lane)
        self.accumulator[path] = acc
        return out


def is_basic(lane):
    return isinstance(lane, Basic) or block_info(lane).kind == BASIC


def status(p):
    return PATH_STATUS + 4 * p


def config(p):
    return PATH_CONFIG + 4 * p


def bip_errors(p):
    return BIP_ERRORS + 8 * p


def rei_count(p):
    return REI_COUNT + 8 * p


def report(p):
    return PATH_REPORT + 4 * p


def error_bits(rng, count):
    bits = 0
    while bin(bits).count("1") < count:
        bits |= 1 << rng.randrange(8)
    return bits


class Run:
    """One test: stimulus, model, expected rows and progress phases."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = OamGroup(PATHS)
        self.model.events = []
        self.upstream = Upstream()
        self.far_end = Bip8Sink()
        self.far_checks = 0
        self.blocks = {0: 0}
        self.block_list = [0]
        self.rows = []
        self.phases = []
        self.scheduled = {}
        self.traffic = None
        self.ready = 1
        self.garbage = True
        self.measure = 0
        self.seq = 0
        # A basic OAM block in lane 7 can go to the carry and leave in lane 0 of the path's next word.
        # That word then gets no basic OAM block of its own, because a far end that takes only the first
        # basic OAM block of a word would count the second one's fold.
        self.carry_basic = set()
        self.held_back = 0
        # Status and report of the watched paths after each edge, PATH_REPORT in bits [31:16]
        self.watch = ()
        self.trace = []
        rng = self.rng
        self.data_pool = [data_block(rng.getrandbits(64)) for _ in range(640)]
        control_types = (0x78, 0x33, 0x66, 0x55, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF, 0x2D)
        self.control_pool = [control_block(rng.getrandbits(56) << 8 | rng.choice(control_types))
                             for _ in range(48)]
        self.spares = [rng.getrandbits(28) for _ in range(6)] + [0, 0]

    # Blocks
    def data(self):
        if self.rng.random() < 0.06:
            return self.rng.choice(self.control_pool)
        return self.rng.choice(self.data_pool)

    def data_lanes(self):
        return [self.data() for _ in range(LANES)]

    def spare(self):
        return self.rng.choice(self.spares)

    def index(self, block):
        index = self.blocks.get(block)
        if index is None:
            index = len(self.block_list)
            if index >= MAX_BLOCKS:
                raise RuntimeError(f"{self.name}: more than {MAX_BLOCKS} distinct blocks")
            self.blocks[block] = index
            self.block_list.append(block)
        return index

    # Progress
    def phase(self, text):
        if len(text) > PHASE_CHARS:
            raise ValueError(f"phase text over {PHASE_CHARS} characters: {text}")
        self.phases.append((self.model.cycle, text))
        print(f"  {self.name}: cycle {self.model.cycle}: {text}", flush=True)

    # One cycle
    def cycle(self, word=AUTO, req=None, rpt=None, ready=None, tick=0, rst_n=1):
        model = self.model
        rng = self.rng
        c = model.cycle
        extra = self.scheduled.pop(c, {})
        if word is AUTO:
            word = self.traffic() if self.traffic is not None else None
        if "word" in extra:
            word = extra["word"]
        if "req" in extra:
            if req is not None:
                raise RuntimeError("two register requests in one cycle")
            req = extra["req"]
        rpt = extra.get("rpt", rpt)
        tick = extra.get("tick", tick)
        if ready is None:
            ready = self.ready() if callable(self.ready) else self.ready
        ready = extra.get("ready", ready)
        inputs = {"rst_n": rst_n, "pm_tick": tick, "rpt_out_ready": ready}

        # Stream
        if word is not None:
            path, lanes = word
            if path in self.carry_basic:
                held = len(lanes)
                lanes = [lane for lane in lanes if not is_basic(lane)]
                self.held_back += held - len(lanes)
                lanes += [self.data() for _ in range(held - len(lanes))]
            lanes = self.upstream.complete(path, lanes)
            kinds = [block_info(lane).kind for lane in lanes]
            if BASIC in kinds and kinds.index(BASIC) == LANES - 1:
                self.carry_basic.add(path)
            else:
                self.carry_basic.discard(path)
            inputs.update(rx_valid=1, rx_path=path, rx_data=word_of(lanes))
        else:
            lanes = [rng.choice(self.data_pool) for _ in range(LANES)] if self.garbage else [0] * LANES
            inputs.update(rx_valid=0, rx_path=rng.randrange(128) if self.garbage else 0,
                          rx_data=word_of(lanes))
        rx_index = [self.index(block) for block in lanes]

        # Register request
        if req is not None:
            write, addr, wdata = req
            inputs.update(reg_req_valid=1, reg_req_write=write, reg_req_seq=self.seq,
                          reg_req_addr=addr, reg_req_wdata=wdata)
            self.seq ^= 1
        elif self.garbage:
            inputs.update(reg_req_valid=0, reg_req_write=rng.randrange(2), reg_req_seq=rng.randrange(2),
                          reg_req_addr=rng.getrandbits(12), reg_req_wdata=rng.getrandbits(32))

        # Incoming report
        if rpt is not None:
            path, rei, rdi = rpt
            inputs.update(rpt_in_valid=1, rpt_in_path=path, rpt_in_rei=rei, rpt_in_rdi=rdi)
        elif self.garbage:
            inputs.update(rpt_in_valid=0, rpt_in_path=rng.randrange(128), rpt_in_rei=rng.randrange(16),
                          rpt_in_rdi=rng.randrange(2))

        defined = model.tx_defined
        shown = model.tx_word
        out = model.step(inputs)
        self.rows.append((inputs, rx_index, out, defined, c > 0, self.measure))
        self.trace.append({p: model.path_status(p) | model.path_report(p) << 16 for p in self.watch})

        # Far-end BIP8 check of source-built blocks
        if not rst_n:
            self.far_end.reset()
        elif shown is not None and shown.monitored:
            errors = self.far_end.feed(shown.path, out["tx_data"])
            kinds = [block_info(lane).kind for lane in lanes_of(out["tx_data"])]
            first = kinds.index(BASIC) if BASIC in kinds else None
            if first in shown.built_lanes and errors is not None:
                if errors:
                    raise AssertionError(f"{self.name}: cycle {c}: path {shown.path} leaves "
                                         f"{errors} BIP8 errors on its own block")
                self.far_checks += 1
        return out

    def cycles(self, count, **kw):
        for _ in range(count):
            self.cycle(**kw)

    def quiet(self, count=12):
        saved = self.traffic
        self.traffic = None
        self.cycles(count)
        self.traffic = saved

    def send(self, path, lanes, **kw):
        self.cycle(word=(path, lanes), **kw)
        return self.model.cycle - 1

    def reset(self, length=RESET_CYCLES, tick=None):
        rng = self.rng
        for _ in range(length):
            word = (rng.randrange(128), self.data_lanes())
            self.cycle(word=word, rst_n=0, req=(rng.randrange(2), rng.getrandbits(12), rng.getrandbits(32)),
                       rpt=(rng.randrange(128), rng.randrange(16), rng.randrange(2)),
                       tick=rng.randrange(2) if tick is None else tick, ready=rng.randrange(2))

    # Register bus
    def request(self, write, addr, wdata=0, limit=1100):
        self.cycle(req=(write, addr, wdata))
        start = self.model.cycle - 1
        while True:
            out = self.cycle()
            if out["reg_rsp_valid"]:
                return out["reg_rsp_error"], out["reg_rsp_rdata"], self.model.cycle - 1 - start
            if self.model.cycle - start > limit:
                raise RuntimeError(f"{self.name}: no response to a request at cycle {start}")

    def read(self, addr, expect=None, error=0):
        got_error, data, _ = self.request(0, addr)
        if got_error != error or (expect is not None and data != expect):
            raise AssertionError(f"{self.name}: read {addr:#05x} gave error {got_error} data {data:#x}, "
                                 f"expected error {error} data {expect}")
        return data

    def write(self, addr, data, error=0):
        got_error, _, latency = self.request(1, addr, data)
        if got_error != error or latency != 2:
            raise AssertionError(f"{self.name}: write {addr:#05x} gave error {got_error} after {latency}")

    # Flop register requests back to back, each one in the cycle of the previous response
    def requests(self, items):
        for i, (write, addr, wdata) in enumerate(items):
            out = self.cycle(req=(write, addr, wdata))
            if i and not out["reg_rsp_valid"]:
                raise AssertionError(f"{self.name}: no response to request {i - 1} of a burst")
            self.cycle()
        if items and not self.cycle()["reg_rsp_valid"]:
            raise AssertionError(f"{self.name}: no response to the last request of a burst")

    def read_paths(self, register, paths=None):
        self.requests([(0, register(p), 0) for p in (range(PATHS) if paths is None else paths)])

    # Checks of the generated case
    def events(self, kind, path=None):
        return [e for e in self.model.events if e[1] == kind and (path is None or e[2] == path)]

    def finish(self):
        late = [e for e in self.events("diag_launch") if e[3] >= WAIT_LIMIT]
        if late:
            raise AssertionError(f"{self.name}: a diagnostic read starts in the last two cycles before "
                                 f"its time-out {late}")

    # Files
    def write_files(self):
        self.finish()
        cycles = len(self.rows)
        if cycles + len(self.phases) + 2 > MAX_ROWS:
            raise RuntimeError(f"{self.name}: {cycles} cycles is over the bench's limit")
        lines = []
        checksum = 0
        for c, (inputs, rx_index, out, defined, check, _) in enumerate(self.rows):
            # Measure a word on tx_* in the cycle it leaves, 8 cycles after the sustained input
            measure = self.rows[c - 8][5] if c >= 8 else 0
            row = encode_row(inputs, rx_index, out, defined, check, measure, self.index)
            checksum = ((checksum << 1) | (checksum >> 31)) & 0xFFFFFFFF
            checksum ^= fold32(row)
            lines.append(f"{row:085x}")
        header = 0xE << 336 | len(self.block_list) << 64 | len(self.phases) << 32 | cycles
        trailer = 0xF << 336 | cycles << 32 | checksum
        phase_lines = []
        for cycle, text in self.phases:
            encoded = int.from_bytes(text.ljust(PHASE_CHARS).encode("ascii"), "big")
            phase_lines.append(f"{0x9 << 336 | cycle << 320 | encoded:085x}")
        os.makedirs(OUT_DIR, exist_ok=True)
        with open(os.path.join(OUT_DIR, f"{self.name}.vectors.hex"), "w") as f:
            f.write(f"// generated by {GENERATOR}: {self.name}, {cycles} cycles\n")
            f.write(f"{header:085x}\n")
            f.write("\n".join(lines) + "\n")
            f.write(f"{trailer:085x}\n")
            if phase_lines:
                f.write("\n".join(phase_lines) + "\n")
        with open(os.path.join(OUT_DIR, f"{self.name}.blocks.hex"), "w") as f:
            f.write(f"// generated by {GENERATOR}: {self.name}, {len(self.block_list)} blocks\n")
            for block in self.block_list:
                f.write(f"{0xB << 68 | block:018x}\n")
        return cycles


def fold32(row):
    value = 0
    while row:
        value ^= row & 0xFFFFFFFF
        row >>= 32
    return value


def encode_row(inputs, rx_index, out, defined, check, measure, index):
    get = inputs.get
    row = 0xC

    def put(value, bits):
        nonlocal row
        row = (row << bits) | (value & ((1 << bits) - 1))

    # Stimulus
    put(measure << 3 | get("rst_n", 1) << 2 | get("pm_tick", 0) << 1 | get("rpt_out_ready", 0), 4)
    put(get("rpt_in_valid", 0) << 3 | get("rpt_in_rdi", 0) << 2, 4)
    put(get("rpt_in_path", 0), 8)
    put(get("rpt_in_rei", 0), 4)
    put(get("reg_req_valid", 0) << 3 | get("reg_req_write", 0) << 2 | get("reg_req_seq", 0) << 1, 4)
    put(get("reg_req_addr", 0), 12)
    put(get("reg_req_wdata", 0), 32)
    put(get("rx_valid", 0), 4)
    put(get("rx_path", 0), 8)
    for k in range(LANES - 1, -1, -1):
        put(rx_index[k], 12)

    # Expected outputs
    put(int(check) << 3 | int(defined) << 2 | out["tx_valid"] << 1 | out["alarm"], 4)
    put(out["tx_path"], 8)
    tx_lanes = lanes_of(out["tx_data"]) if defined else [0] * LANES
    for k in range(LANES - 1, -1, -1):
        put(index(tx_lanes[k]), 12)
    put(out["reg_rsp_valid"] << 3 | out["reg_rsp_error"] << 2 | out["reg_rsp_seq"] << 1, 4)
    put(out["reg_rsp_rdata"], 32)
    put(out["rpt_out_valid"] << 3 | out["rpt_out_rdi"] << 2, 4)
    put(out["rpt_out_path"], 8)
    put(out["rpt_out_rei"], 4)
    return row


# Common start: reset at its minimum length, then configuration
def start(run, src_interval=None, looam_limit=None, enable=()):
    run.phase("reset at its minimum length")
    run.reset()
    run.phase("configuration")
    if src_interval is not None:
        run.write(SRC_INTERVAL, src_interval)
    if looam_limit is not None:
        run.write(LOOAM_LIMIT, looam_limit)
    for p in enable:
        run.write(config(p), 1)
    run.quiet(8)


class RandomTraffic:
    """Random words of random paths with OAM blocks at the least spacing."""

    def __init__(self, run, paths=None, hot=(), hot_share=0.0, idle_rate=0.08,
                 basic_rate=0.3, error_rate=0.3, oam_rate=0.04, fault_rate=0.01, tag_rate=0.0,
                 spacing=16, repeat_rate=0.15, valid_rate=1.0):
        self.run = run
        self.paths = list(range(PATHS) if paths is None else paths)
        self.hot = list(hot)
        self.hot_share = hot_share
        self.idle_rate = idle_rate
        self.basic_rate = basic_rate
        self.error_rate = error_rate
        self.oam_rate = oam_rate
        self.fault_rate = fault_rate
        self.tag_rate = tag_rate
        self.spacing = spacing
        self.repeat_rate = repeat_rate
        self.valid_rate = valid_rate
        self.since = {}
        self.fault_run = {}
        self.last = None
        self.burst = 0
        self.aps_values = [0x1234, 0x8001, 0x00FF]

    def pick(self):
        rng = self.run.rng
        if self.last is not None and rng.random() < self.repeat_rate:
            return self.last
        # Take a tag of the upper half where no tag is out of range
        if self.tag_rate and rng.random() < self.tag_rate:
            return rng.randrange(min(PATHS, 64), 128)
        if self.hot and rng.random() < self.hot_share:
            return rng.choice(self.hot)
        return rng.choice(self.paths)

    def __call__(self):
        run = self.run
        rng = run.rng
        if self.valid_rate < 1.0 and rng.random() >= self.valid_rate:
            return None
        path = self.pick()
        self.last = path
        lanes = run.data_lanes()
        for k in range(LANES):
            if rng.random() < self.idle_rate:
                lanes[k] = idle_block()
        since = self.since.get(path, 16) + 1
        if self.burst or (since >= self.spacing and rng.random() < self.basic_rate):
            errors = error_bits(rng, rng.randint(1, 3)) if rng.random() < self.error_rate else 0
            lanes[rng.randrange(LANES)] = Basic(rdi=int(rng.random() < 0.1), rei=rng.randrange(16),
                                                errors=errors, spare=run.spare())
            since = 0
            if self.burst:
                self.burst -= 1
        self.since[path] = since
        if rng.random() < self.oam_rate:
            choice = rng.randrange(3)
            if choice == 0:
                block = aps_block(rng.choice(self.aps_values), run.spare())
            elif choice == 1:
                block = client_signal_block(rng.randrange(4), run.spare())
            else:
                block = oam_block(rng.choice((0x04, 0x15, 0x3F)), rng.randrange(256), rng.randrange(256))
            lanes[rng.randrange(LANES)] = block
        run_length = self.fault_run.get(path, 0)
        if run_length or rng.random() < self.fault_rate:
            lanes[rng.randrange(LANES)] = local_fault_block()
            self.fault_run[path] = run_length - 1 if run_length else 3
        return path, lanes


# Tests
def test_workload(run):
    enabled = range(0, PATHS, 3)
    start(run, src_interval=12, looam_limit=40, enable=enabled)
    traffic = RandomTraffic(run, hot=(5, 6, 21, 42, 50, PATHS - 1), hot_share=0.4, tag_rate=0.01,
                            basic_rate=0.5, idle_rate=0.1, oam_rate=0.05, fault_rate=0.004)
    run.traffic = traffic
    run.ready = lambda: int(run.rng.random() < 0.7)
    rng = run.rng

    run.phase("sustained workload")
    run.measure = 1
    for _ in range(300):
        run.cycle(rpt=(rng.randrange(PATHS), rng.randrange(16), rng.randrange(2))
                  if rng.random() < 0.05 else None)

    run.phase("DR-3 counter reads of every path")
    order = list(range(PATHS))
    rng.shuffle(order)
    tick_at = None
    for i, p in enumerate(order):
        if i % 10 == 3:
            traffic.burst = 6
        run.read(bip_errors(p))
        run.read(rei_count(p))
        if i == 40:
            tick_at = run.model.cycle + 3
            run.scheduled[tick_at] = {"tick": 1}
            run.phase("DR-3 PM tick in the workload")
    run.phase("path status after the tick")
    for p in (5, 6, 21, 42, 50, 0, 1, PATHS - 1):
        run.read(status(p))
        run.read(report(p))
    run.read(TAG_ERRORS)
    run.read(ALARM_STATUS)
    waits = [e[3] for e in run.events("counter_read")]
    if not waits or max(waits) < 2:
        raise AssertionError("no counter read had to wait for a free slot")
    run.measure = 0
    run.cycles(8)
    run.traffic = None
    run.quiet(10)


def test_forwarding(run):
    groups = {d: [8 * d + i for i in range(d)] for d in range(1, 6)}
    enabled = [p for d in groups for p in groups[d]]
    start(run, src_interval=2, looam_limit=5, enable=enabled)
    rng = run.rng

    def script():
        idle = idle_block()
        fault = local_fault_block()
        words = []
        words.append([Basic(rei=3, spare=run.spare())] + run.data_lanes()[1:])
        words.append(run.data_lanes())
        lanes = run.data_lanes()
        lanes[3] = idle
        words.append(lanes)
        words.append(run.data_lanes())
        lanes = run.data_lanes()
        lanes[5] = idle
        lanes[1] = Basic(rei=7, errors=0x11)
        words.append(lanes)
        lanes = run.data_lanes()
        lanes[6] = Basic(rei=2, errors=0x80)
        words.append(lanes)
        for _ in range(3):
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES)] = fault
            words.append(lanes)
        lanes = run.data_lanes()
        lanes[0] = idle
        lanes[4] = idle
        words.append(lanes)
        for value in (0x0102, 0x0102, 0x0102, 0x0304, 0x0102):
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES)] = aps_block(value, run.spare())
            words.append(lanes)
        for cs_type in (CS_LF, CS_RF, CS_LF, 0):
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES)] = client_signal_block(cs_type)
            words.append(lanes)
        # Shift words with the carry full, basic OAM blocks in lanes 7 and 2
        for lane in (7, 2, rng.randrange(LANES)):
            lanes = run.data_lanes()
            lanes[lane] = Basic(rdi=1, rei=rng.randrange(16), errors=error_bits(rng, 1))
            words.append(lanes)
            words.append(run.data_lanes())
        for _ in range(6):
            lanes = run.data_lanes()
            if rng.random() < 0.5:
                lanes[rng.randrange(LANES)] = idle
            words.append(lanes)
        lanes = run.data_lanes()
        lanes[2] = Basic(rei=1)
        lanes[7] = idle
        words.append(lanes)
        lanes = run.data_lanes()
        lanes[7] = idle
        words.append(lanes)
        return words

    for d in range(1, 6):
        paths = groups[d]
        text = "DR-2 insertion at distance 4" if d == 4 else f"insertion and state at distance {d}"
        run.phase(text)
        scripts = {p: script() for p in paths}
        for i in range(len(scripts[paths[0]])):
            for p in paths:
                run.send(p, scripts[p][i])
        run.quiet(10)
        for p in paths[:2]:
            run.read(bip_errors(p))
            run.read(rei_count(p))
            run.read(status(p))
            run.read(report(p))
        run.write(DIAG_CTRL, paths[-1])
        run.quiet(4)
        run.read(DIAG_DATA_LO)
        run.read(DIAG_DATA_HI)
        run.write(DIAG_CTRL, paths[-1] | 0x100)
        run.quiet(4)
        run.read(DIAG_DATA_LO)
        run.read(DIAG_DATA_HI)

    run.phase("mixed distances, nearest word wins")
    paths = (3, 4, 5)
    for p in paths:
        run.write(config(p), 1)
    run.quiet(8)
    for _ in range(260):
        p = rng.choice(paths) if rng.random() < 0.85 else rng.choice((60, 61))
        lanes = run.data_lanes()
        for k in range(LANES):
            if rng.random() < 0.12:
                lanes[k] = idle_block()
        roll = rng.random()
        if roll < 0.25:
            lanes[rng.randrange(LANES)] = Basic(rei=rng.randrange(16), errors=error_bits(rng, rng.randint(0, 2)))
        elif roll < 0.3:
            lanes[rng.randrange(LANES)] = local_fault_block()
        run.send(p, lanes)
        if rng.random() < 0.3:
            run.cycle(word=None)
    run.quiet(10)
    for p in paths:
        run.read(bip_errors(p))
        run.read(rei_count(p))
        run.read(status(p))
        run.write(DIAG_CTRL, p | 0x100)
        run.quiet(4)
        run.read(DIAG_DATA_LO)
        run.read(DIAG_DATA_HI)
    for d in (1, 2, 3, 4, 5):
        for case, lane in (("delete", None), ("shift", None), ("rewrite", LANES)):
            if not [e for e in run.events(case) if e[2] in groups[d] and lane in (None, e[3])]:
                raise AssertionError(f"no {case} at distance {d}")

    # Paths 64 apart differ only in bit 6 of the tag, so every forwarding compare must take all seven bits
    if PATHS > 64:
        run.phase("paths 64 apart, nearest word wins")
        paths = (0, 64, 63, 127, 3, 67)
        for p in paths:
            run.write(config(p), 1)
        run.quiet(8)
        first = run.model.cycle
        for _ in range(400):
            p = rng.choice(paths)
            lanes = run.data_lanes()
            for k in range(LANES):
                if rng.random() < 0.12:
                    lanes[k] = idle_block()
            roll = rng.random()
            if roll < 0.25:
                lanes[rng.randrange(LANES)] = Basic(rei=rng.randrange(16), errors=error_bits(rng, rng.randint(0, 2)))
            elif roll < 0.3:
                lanes[rng.randrange(LANES)] = local_fault_block()
            run.send(p, lanes)
            if rng.random() < 0.2:
                run.cycle(word=None)
        run.quiet(10)
        for p in paths:
            run.read(bip_errors(p))
            run.read(rei_count(p))
            run.read(status(p))
            run.read(report(p))
            for select in (0, 0x100):
                run.write(DIAG_CTRL, p | select)
                run.quiet(4)
                run.read(DIAG_DATA_LO)
                run.read(DIAG_DATA_HI)
        sent = [c for c in range(first + 1, run.model.cycle) if run.rows[c][0].get("rx_valid")
                and run.rows[c - 1][0].get("rx_valid") and run.rows[c - 1][0]["rx_path"] == PATHS - 1
                and run.rows[c][0]["rx_path"] == 0]
        if not sent:
            raise AssertionError("no word of path 0 right after one of the last path")
        for case in ("delete", "shift", "rewrite"):
            if not [e for e in run.events(case) if e[0] > first and e[2] >= 64]:
                raise AssertionError(f"no {case} on a path of the upper half")


def test_lanes(run):
    start(run, src_interval=1, enable=range(0, 40))
    idle = idle_block()

    run.phase("DR-5 idle replacement at each lane")
    for j in range(LANES):
        p = j
        run.send(p, [Basic(spare=run.spare())] + run.data_lanes()[1:])
        for _ in range(3):
            lanes = run.data_lanes()
            lanes[j] = idle
            run.send(p, lanes)
            run.cycle(word=None)

    run.phase("DR-5 insertion to carry, delete at lane")
    for j in range(LANES):
        p = 8 + j
        run.send(p, [Basic(spare=run.spare())] + run.data_lanes()[1:])
        for _ in range(2):
            run.send(p, run.data_lanes())
            lanes = run.data_lanes()
            lanes[j] = idle
            if j < LANES - 1:
                lanes[LANES - 1] = idle
            run.send(p, lanes)

    run.phase("DR-5 rewrite at each lane, with a delete")
    for k in range(LANES):
        p = 16 + k
        lanes = run.data_lanes()
        lanes[k] = Basic(rei=k, spare=run.spare())
        run.send(p, lanes)
        for j in range(LANES):
            if j == k:
                continue
            run.send(p, run.data_lanes())
            lanes = run.data_lanes()
            lanes[k] = Basic(rei=j, errors=1 << j, spare=run.spare())
            lanes[j] = idle
            run.send(p, lanes)

    run.phase("shift words, OAM block at each lane")
    for k in range(LANES):
        p = 32 + k
        run.send(p, [Basic(spare=run.spare())] + run.data_lanes()[1:])
        run.send(p, run.data_lanes())
        run.send(p, run.data_lanes())
        lanes = run.data_lanes()
        lanes[k] = Basic(rei=k, errors=1 << k, spare=run.spare())
        run.send(p, lanes)
        if k == LANES - 1:
            run.write(DIAG_CTRL, p | 0x100)
            run.quiet(4)
            run.read(DIAG_DATA_LO)
        for _ in range(3):
            run.send(p, run.data_lanes())
        lanes = run.data_lanes()
        lanes[(k + 3) % LANES] = idle
        run.send(p, lanes)
        lanes = run.data_lanes()
        lanes[1] = Basic(rei=k)
        run.send(p, lanes)
        run.cycle(word=None)
    shifted = {e[3] for e in run.events("rewrite") if 32 <= e[2] < 40}
    if not set(range(1, LANES + 1)) <= shifted:
        raise AssertionError(f"shift words rewrote only lanes {sorted(shifted)}")

    run.phase("received OAM blocks at every lane")
    for k in range(LANES):
        p = 40 + k
        for block in (Basic(rei=k), local_fault_block(), aps_block(0x0A0B + k, run.spare()),
                      client_signal_block(CS_RF), oam_block(0x07, k, k)):
            lanes = run.data_lanes()
            lanes[k] = block
            lanes[(k + 3) % LANES] = Basic(rei=15, errors=0xFF)
            run.send(p, lanes)
        lanes = [idle] * LANES
        lanes[k] = Basic(rei=1)
        run.send(p, lanes)
        run.send(k, lanes)
        lanes = [Basic(rei=2)] * LANES
        lanes[k] = idle
        run.send(24 + k, lanes)

    run.phase("classifier near misses")
    near = [
        control_block(0x1E | 1 << 60), control_block(0x1F), data_block(0x1E),
        control_block(0x0000_0000_0100_004B | 1 << 40), control_block(0x0000_0000_0100_004A),
        data_block(0x0000_0000_0100_004B), (0x0000_0000_0100_004B << 2) | 3,
        oam_block(0x01, 0x00, 0x00) | 1 << (2 + 14), oam_block(0x01, 0, 0) ^ (0x4 << (2 + 32)),
        oam_block(0x01, 0, 0) ^ 1 << 2, (oam_block(0x01, 0, 0) & ~3) | 1,
        oam_block(0x02, 0x55, 0xAA) | 1 << (2 + 15), (idle_block() & ~3), idle_block() | 3,
    ]
    for i in range(24):
        p = [2, 10, 18, 44][i % 4]
        lanes = [near[(i + k) % len(near)] for k in range(LANES)]
        run.send(p, lanes)
        run.send(p, run.data_lanes())

    run.phase("random words on enabled paths")
    run.traffic = RandomTraffic(run, paths=range(0, 32), idle_rate=0.12, basic_rate=0.2, spacing=4,
                                repeat_rate=0.3, oam_rate=0.08, fault_rate=0.0)
    run.cycles(500)
    run.traffic = None
    run.quiet(10)

    run.phase("source enabled after traffic")
    for _ in range(3):
        for p in (50, 51):
            run.send(p, [Basic(rei=2)] + run.data_lanes()[1:])
            run.send(p, run.data_lanes())
            lanes = run.data_lanes()
            lanes[6] = idle
            run.send(p, lanes)
    run.quiet(8)
    run.write(config(50), 1)
    run.write(config(51), 1)
    run.quiet(8)
    for _ in range(4):
        for p in (50, 51):
            run.send(p, run.data_lanes())
            lanes = run.data_lanes()
            lanes[1] = idle
            run.send(p, lanes)
            run.send(p, [Basic(rei=4)] + run.data_lanes()[1:])

    run.phase("source disabled while the carry is full")
    run.send(50, run.data_lanes())
    run.send(51, run.data_lanes())
    run.quiet(8)
    full = [p for p in (50, 51) if run.model.source[p][2]]
    if len(full) != 2:
        raise AssertionError("paths 50 and 51 hold no carry before the source is disabled")
    run.write(config(50), 0)
    run.write(config(51), 0)
    run.quiet(8)
    for p in (50, 51):
        run.send(p, run.data_lanes())
        lanes = run.data_lanes()
        lanes[LANES - 1] = Basic(rei=6, spare=run.spare())
        run.send(p, lanes)
        run.send(p, run.data_lanes())
        lanes = run.data_lanes()
        lanes[2] = Basic(rei=3)
        run.send(p, lanes)
        lanes = run.data_lanes()
        lanes[3] = idle
        run.send(p, lanes)
        run.send(p, lanes)
    run.quiet(10)
    if not [e for e in run.events("delete") if e[2] in (50, 51) and e[0] > run.model.cycle - 20]:
        raise AssertionError("no carry left a disabled path")

    run.phase("carry fields kept after the carry left")
    run.write(DIAG_CTRL, 50 | 0x100)
    run.quiet(4)
    run.read(DIAG_DATA_LO)
    run.read(DIAG_DATA_HI)
    run.write(config(50), 1)
    run.quiet(8)
    for _ in range(3):
        run.send(50, run.data_lanes())
        run.send(50, run.data_lanes())
        lanes = run.data_lanes()
        lanes[5] = idle
        run.send(50, lanes)
    run.quiet(10)
    for case in ("replace", "delete"):
        positions = {e[3] for e in run.events(case)}
        if positions != set(range(LANES)):
            raise AssertionError(f"{case} not seen at every lane: {sorted(positions)}")
    positions = {e[3] for e in run.events("rewrite")}
    if positions != set(range(LANES + 1)):
        raise AssertionError(f"rewrite not seen at every lane and the carry: {sorted(positions)}")
    if run.far_checks < 100:
        raise AssertionError(f"only {run.far_checks} blocks checked at the far end")


def test_tags(run):
    start(run, src_interval=2, enable=range(4))
    rng = run.rng
    idle = idle_block()
    above = PATHS <= UPPER_TAGS[0]
    upper = [p for p in UPPER_TAGS if p < PATHS]

    run.phase("tags at or above PATHS" if above else "tags of the upper half")
    for i in range(120):
        if i % 3 == 0:
            p = rng.choice(UPPER_TAGS)
        else:
            p = rng.randrange(4)
        lanes = run.data_lanes()
        if rng.random() < 0.5:
            lanes[rng.randrange(LANES)] = idle
        if rng.random() < 0.3:
            lanes[rng.randrange(LANES)] = Basic(rei=5, errors=error_bits(rng, 2))
        if rng.random() < 0.2:
            lanes[rng.randrange(LANES)] = local_fault_block()
        run.send(p, lanes)
        if rng.random() < 0.2:
            run.send(p, lanes)
    for p in (64, 127, 79, 64, 101):
        run.send(p, [idle] * LANES)
    run.quiet(10)
    run.read(TAG_ERRORS)
    for p in list(range(4)) + upper:
        run.read(bip_errors(p))
        run.read(status(p))

    run.phase("registers of paths at or above PATHS" if above else "registers of the upper half")
    for p in UPPER_TAGS:
        error = int(p >= PATHS)
        run.read(status(p), error=error)
        run.read(config(p), error=error)
        run.read(bip_errors(p), error=error)
        run.read(rei_count(p), error=error)
        run.read(report(p), error=error)
    for p in (64, 79, 127):
        error = int(p >= PATHS)
        run.write(status(p), 0x1F0, error=error)
        run.write(config(p), 1, error=error)
        run.write(bip_errors(p), 1, error=error)
        run.write(report(p), 1, error=error)

    # Only PATH_REPORT has offsets for paths of 128 or more, which the map leaves unmapped
    if not above:
        run.phase("registers of paths 128 and more")
        for p in (128, 143, 255):
            run.read(report(p), error=1)
            run.write(report(p), 1, error=1)
        for p in upper:
            run.read(config(p))

    run.phase("reports and diagnosis above PATHS" if above else "reports and diagnosis of the upper half")
    run.cycle(rpt=(64, 7, 1))
    run.cycle(rpt=(79, 5, 1))
    run.cycle(rpt=(127, 3, 1))
    run.cycle(rpt=(16, 2, 0))
    run.quiet(3)
    for p in sorted({0, 15, 16, 47, PATHS - 1, *upper}):
        run.read(report(p))
    run.write(DIAG_CTRL, 64)
    run.read(DIAG_CTRL)
    run.write(DIAG_CTRL, 79)
    run.read(DIAG_CTRL)
    run.write(DIAG_CTRL, 127 | 0x100)
    run.quiet(3)
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)

    run.phase("tag words pass beside carries" if above else "path 90 passes beside carries")
    for _ in range(6):
        for p in range(4):
            run.send(p, run.data_lanes())
            run.send(90, [idle] + run.data_lanes()[1:])
            lanes = run.data_lanes()
            lanes[2] = idle
            run.send(p, lanes)
    run.quiet(10)
    run.read(TAG_ERRORS)


def test_reports(run):
    start(run, src_interval=4, looam_limit=12, enable=range(10))
    rng = run.rng
    traffic = RandomTraffic(run, paths=range(40), basic_rate=0.9, spacing=2, error_rate=0.7,
                            idle_rate=0.1, repeat_rate=0.1, oam_rate=0.0, fault_rate=0.0, valid_rate=0.9)
    run.traffic = traffic

    run.phase("reports held with rpt_out_ready low")
    run.ready = 0
    for _ in range(300):
        run.cycle(rpt=(rng.randrange(PATHS), rng.randrange(16), rng.randrange(2))
                  if rng.random() < 0.1 else None)
    for p in (0, 1, 2, 3, 39, 45):
        run.read(report(p))

    run.phase("reports drained round robin")
    run.ready = 1
    run.cycles(60)

    run.phase("long stretches of rpt_out_ready low")
    for _ in range(6):
        run.ready = 0
        run.cycles(rng.randrange(60, 160))
        run.ready = 1
        run.cycles(rng.randrange(2, 12))
    run.ready = lambda: rng.randrange(2)
    run.cycles(100)

    run.phase("loss of OAM changes RDI")
    run.ready = 1
    run.traffic = None
    for p in (50, 51):
        run.send(p, [Basic()] + run.data_lanes()[1:])
    for _ in range(14):
        run.send(50, run.data_lanes())
        run.send(51, run.data_lanes())
    run.ready = 0
    run.quiet(4)
    run.read(report(50))
    run.send(50, [Basic()] + run.data_lanes()[1:])
    run.send(51, run.data_lanes())
    run.quiet(6)
    run.read(report(50))
    run.read(report(51))
    run.ready = 1
    run.quiet(6)

    run.phase("incoming reports saturate and consume")
    for rei in (5, 6, 15):
        run.cycle(rpt=(7, rei, 1))
    run.cycle(rpt=(8, 15, 1))
    run.cycle(rpt=(8, 1, 0))
    run.cycle(rpt=(100, 3, 1))
    run.quiet(2)
    for p in (7, 8):
        run.read(report(p))
    for _ in range(10):
        run.send(7, run.data_lanes())
        run.send(8, run.data_lanes())
        run.cycle(rpt=(7, rng.randrange(4), rng.randrange(2)))
    run.quiet(10)
    for p in (7, 8):
        run.read(report(p))
    run.traffic = traffic
    run.ready = lambda: int(rng.random() < 0.3)
    for _ in range(200):
        run.cycle(rpt=(rng.randrange(10), rng.randrange(16), rng.randrange(2))
                  if rng.random() < 0.2 else None)
    run.traffic = None
    run.ready = 1
    run.quiet(100)
    sweep_incoming(run)
    if PATHS > 64:
        sweep_beside_write(run)


def test_defects(run):
    start(run, looam_limit=10)
    rng = run.rng
    fault = local_fault_block()

    def plain(p, count=1):
        for _ in range(count):
            run.send(p, run.data_lanes())

    def with_block(p, block, lane=None):
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES) if lane is None else lane] = block
        run.send(p, lanes)

    run.phase("AIS integration")
    p = 20
    with_block(p, Basic())
    for pattern in ((1, 1, 0), (1, 0, 1, 1, 0), (1, 1, 1), (0, 1, 0, 0, 1), (0, 0, 0)):
        for bit in pattern:
            if bit:
                with_block(p, fault)
            else:
                plain(p)
        run.quiet(4)
        run.read(status(p))
    run.read(ALARM_STATUS)

    run.phase("LOOAM integration")
    p = 21
    with_block(p, Basic())
    plain(p, 9)
    run.quiet(4)
    run.read(status(p))
    plain(p, 1)
    run.quiet(4)
    run.read(status(p))
    plain(p, 3)
    with_block(p, Basic())
    run.quiet(4)
    run.read(status(p))
    run.write(LOOAM_LIMIT, 3)
    run.quiet(8)
    plain(p, 3)
    run.quiet(4)
    run.read(status(p))
    run.write(LOOAM_LIMIT, 10)
    run.quiet(8)
    plain(p, 2)
    with_block(p, Basic())
    run.quiet(4)
    run.read(status(p))

    run.phase("RDI integration")
    p = 22
    for rdi in (1, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0):
        with_block(p, Basic(rdi=rdi))
        plain(p)
    run.quiet(4)
    run.read(status(p))

    run.phase("CSF integration")
    p = 23
    for cs_type in (CS_LF, CS_RF, 0, CS_LF, CS_RF, CS_LF, 3, 3, 0, 0, 3):
        with_block(p, client_signal_block(cs_type))
        with_block(p, client_signal_block(3 - cs_type), lane=7) if cs_type == 0 else plain(p)
    run.quiet(4)
    run.read(status(p))

    run.phase("APS filter")
    p = 24
    for value in (0x1111, 0x1111, 0x2222, 0x2222, 0x2222, 0x2222, 0x2222,
                  0x0000, 0x0000, 0x3333, 0x0000, 0x0000, 0x1111, 0x1111, 0x1111, 0x1111, 0x1111):
        lanes = run.data_lanes()
        lanes[rng.randrange(4)] = aps_block(value, run.spare())
        lanes[rng.randrange(4, 8)] = aps_block(0xFFFF)
        run.send(p, lanes)
    run.quiet(4)
    run.read(status(p))
    run.write(DIAG_CTRL, p)
    run.quiet(4)
    run.read(DIAG_DATA_LO)
    run.read(DIAG_DATA_HI)

    run.phase("pending and write 1 to clear")
    for p in (20, 21, 22, 23, 24):
        run.read(status(p))
    run.write(status(20), 0x010)
    run.write(status(21), 0x1E0)
    run.write(status(22), 0x00F)
    run.read(status(20))
    run.read(status(21))
    run.read(status(22))
    run.read(ALARM_STATUS)
    for p in (20, 21, 22, 23, 24):
        run.write(status(p), 0xFFFFFFFF)
    run.read(ALARM_STATUS)
    for p in (20, 24):
        run.read(status(p))

    run.phase("one-second flags at the PM tick")
    p = 25
    with_block(p, Basic())
    with_block(p, Basic(errors=0x3))
    run.quiet(6)
    run.read(status(p))
    run.cycle(tick=1)
    run.quiet(3)
    run.read(status(p))
    run.read(status(20))
    run.cycle(tick=1)
    run.quiet(3)
    run.read(status(p))
    run.read(status(20))
    for _ in range(3):
        with_block(26, fault)
    run.quiet(6)
    run.read(status(26))
    run.cycle(tick=1)
    run.quiet(3)
    run.read(status(26))
    for _ in range(3):
        plain(26)
    run.quiet(6)
    run.read(status(26))
    run.cycle(tick=1)
    run.quiet(3)
    run.read(status(26))
    run.cycle(tick=1)
    run.quiet(3)
    run.read(status(26))

    run.phase("LOOAM limits of 0 and 1, counts saturate")
    run.write(LOOAM_LIMIT, 0)
    run.quiet(8)
    p = 27
    plain(p)
    run.quiet(4)
    run.read(status(p))
    with_block(p, Basic())
    run.quiet(4)
    run.read(status(p))
    run.write(LOOAM_LIMIT, 1)
    run.quiet(8)
    with_block(p, Basic())
    plain(p)
    run.quiet(4)
    run.read(status(p))
    run.write(LOOAM_LIMIT, 10)
    run.quiet(8)

    run.phase("defects on many paths")
    run.traffic = RandomTraffic(run, paths=range(30, 50), basic_rate=0.4, spacing=3, fault_rate=0.05,
                                oam_rate=0.2, idle_rate=0.05)
    run.cycles(400)
    run.traffic = None
    run.quiet(8)
    for p in range(30, 50, 3):
        run.read(status(p))
    run.read(ALARM_STATUS)
    sweep_defects(run)


def test_limits(run):
    start(run, src_interval=0x3FF, looam_limit=0x3FF, enable=(29,))
    rng = run.rng
    idle = idle_block()

    run.phase("counts saturate at 1023")
    for i in range(1040):
        lanes = run.data_lanes()
        if i % 5 == 0:
            lanes[rng.randrange(LANES)] = idle
        run.send(28, lanes)
        run.send(29, run.data_lanes())
        if i in (500, 1025):
            run.cycle(word=(29, [idle] * LANES))
    run.quiet(6)

    run.phase("state after saturation")
    for value in (28, 28 | 0x100, 29, 29 | 0x100):
        run.write(DIAG_CTRL, value)
        run.quiet(4)
        run.read(DIAG_DATA_LO)
        run.read(DIAG_DATA_HI)
    for p in (28, 29):
        run.read(status(p))
        run.read(report(p))

    run.phase("long interval ends with a block")
    for p in (28, 29):
        run.send(p, [Basic(rei=15, errors=0xFF)] + run.data_lanes()[1:])
        run.send(p, [idle] * LANES)
        run.send(p, [Basic(rei=15)] + run.data_lanes()[1:])
    run.quiet(10)
    for p in (28, 29):
        run.read(status(p))
        run.read(bip_errors(p))
        run.read(rei_count(p))
        run.write(DIAG_CTRL, p | 0x100)
        run.quiet(4)
        run.read(DIAG_DATA_LO)
    if not [e for e in run.events("insert") if e[2] == 29]:
        raise AssertionError("no insertion after the long interval")


def test_diag(run):
    start(run)
    rng = run.rng
    traffic = RandomTraffic(run, paths=[p for p in range(PATHS) if p not in (11, 12)], basic_rate=0.3,
                            spacing=4, idle_rate=0.1)

    run.phase("state built on a few paths")
    for _ in range(6):
        for p in (11, 12):
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES)] = Basic(rei=4, errors=error_bits(rng, 1))
            run.send(p, lanes)
            run.send(p, run.data_lanes())
    run.quiet(10)

    run.phase("diagnostic read in an idle slot")
    for value in (11, 11 | 0x100, 12, 12 | 0x100, PATHS - 10, (PATHS - 10) | 0x100):
        run.write(DIAG_CTRL, value)
        run.read(DIAG_CTRL)
        run.read(DIAG_DATA_LO)
        run.read(DIAG_DATA_HI)

    run.phase("idle slot taken by a tag above PATHS" if PATHS <= 110 else "slot taken by a word of path 110")
    run.traffic = traffic
    run.cycles(20)
    run.write(DIAG_CTRL, 11)
    run.scheduled[run.model.cycle + 3] = {"word": (110, run.data_lanes())}
    run.cycles(20)
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)

    run.phase("diagnostic copy of the next word")
    run.write(DIAG_CTRL, 12 | 0x100)
    run.cycles(30)
    run.read(DIAG_CTRL)
    run.scheduled[run.model.cycle + 2] = {"word": (12, run.data_lanes())}
    run.cycles(30)
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)
    run.read(DIAG_DATA_HI)
    run.write(DIAG_CTRL, 11)
    run.cycles(10)
    lanes = run.data_lanes()
    lanes[4] = Basic(rei=9, errors=0x40)
    run.scheduled[run.model.cycle] = {"word": (11, lanes)}
    run.cycles(12)
    run.read(DIAG_DATA_LO)
    run.read(DIAG_DATA_HI)

    run.phase("new read abandons the old one")
    run.write(DIAG_CTRL, 11 | 0x100)
    run.cycles(40)
    run.write(DIAG_CTRL, 12)
    run.cycles(10)
    run.scheduled[run.model.cycle] = {"word": (11, run.data_lanes())}
    run.cycles(20)
    run.read(DIAG_CTRL)
    run.scheduled[run.model.cycle] = {"word": (12, run.data_lanes())}
    run.cycles(20)
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)

    run.phase("next word captures before idle slot")
    run.traffic = None
    run.quiet(10)
    t = run.model.cycle
    run.scheduled[t] = {"word": (12, run.data_lanes())}
    run.scheduled[t + 1] = {"word": None}
    run.traffic = traffic
    run.write(DIAG_CTRL, 12 | 0x100)
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)
    if not [e for e in run.events("diag_copy_first") if e[0] == t + 3]:
        raise AssertionError("the copy of the next word did not come before the idle-slot read")

    run.phase("diagnostic and counter read in one slot")

    def busy():
        lanes = run.data_lanes()
        lanes[0] = Basic(rei=rng.randrange(16), errors=error_bits(rng, rng.randrange(2)))
        return rng.choice([p for p in range(20) if p != 11]), lanes

    run.traffic = busy
    run.cycles(4)
    t = run.model.cycle
    run.scheduled[t + 2] = {"req": (0, bip_errors(11), 0)}
    run.write(DIAG_CTRL, 11)
    run.cycles(12)
    run.scheduled[run.model.cycle] = {"word": None}
    run.cycles(10)
    run.traffic = traffic
    launches = {e[0] for e in run.events("diag_launch") if e[0] > t}
    reads = {e[0] for e in run.events("counter_read") if e[0] > t}
    if not launches & reads:
        raise AssertionError("the diagnostic read and the counter read did not share a slot")
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)

    run.phase("capture at the time-out edge wins")
    run.cycles(10)
    t = run.model.cycle
    lanes = run.data_lanes()
    lanes[3] = Basic(rei=2, errors=0x04)
    run.scheduled[t + WAIT_LIMIT - 2] = {"word": (11, lanes)}
    run.write(DIAG_CTRL, 11)
    run.cycles(500)
    run.read(DIAG_CTRL)
    while run.model.cycle < t + WAIT_LIMIT + 6:
        run.cycle()
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)
    run.read(DIAG_DATA_HI)
    if run.events("diag_timeout"):
        raise AssertionError("the capture at the time-out edge lost")

    run.phase("diagnostic read times out")
    t = run.model.cycle
    run.scheduled[t + WAIT_LIMIT - 1] = {"word": (11, run.data_lanes())}
    run.write(DIAG_CTRL, 11 | 0x100)
    run.cycles(400)
    run.read(DIAG_CTRL)
    while run.model.cycle < t + WAIT_LIMIT + 6:
        run.cycle()
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)
    run.read(DIAG_DATA_HI)
    if not run.events("diag_timeout"):
        raise AssertionError("no diagnostic time-out")
    run.traffic = None
    run.quiet(10)

    # Start a read of path 11 in each cycle of a read of path 12, with the stage-2 slot busy for a while
    run.phase("new read in each cycle of an old one")
    for delay in (2, 3, 4, 5):
        for busy in (0, 1, 2):
            t = run.model.cycle
            for k in range(busy):
                run.scheduled[t + 1 + k] = {"word": (12 if k else 40, run.data_lanes())}
            run.scheduled[t + delay] = {"req": (1, DIAG_CTRL, 11 | 0x100)}
            run.scheduled[t + delay + 2] = {"req": (0, DIAG_DATA_LO, 0)}
            run.cycle(req=(1, DIAG_CTRL, 12))
            run.cycles(delay + 4)
            run.read(DIAG_DATA_LO)
            run.read(DIAG_DATA_HI)
            run.read(DIAG_CTRL)
    run.quiet(10)


def test_registers(run):
    start(run)
    rng = run.rng

    run.phase("reset values")
    for addr, value in ((GROUP_INFO, PATHS), (SRC_INTERVAL, 256), (LOOAM_LIMIT, 768), (TAG_ERRORS, 0),
                        (DIAG_CTRL, 0), (DIAG_DATA_LO, 0), (DIAG_DATA_HI, 0), (ALARM_STATUS, 0)):
        run.read(addr, expect=value)
    for p in (0, 1, 40, PATHS - 1):
        run.read(bip_errors(p), expect=0)
        run.read(rei_count(p), expect=0)
    for register in (status, config, report):
        run.read_paths(register)

    run.phase("read and write every register")
    run.write(SRC_INTERVAL, 0xFFFFFFFF)
    run.read(SRC_INTERVAL, expect=0x3FF)
    run.write(LOOAM_LIMIT, 0xFFFFFC05)
    run.read(LOOAM_LIMIT, expect=0x005)
    run.write(SRC_INTERVAL | 3, 0x123)
    run.read(SRC_INTERVAL | 2, expect=0x123)
    run.write(LOOAM_LIMIT | 1, 768)
    run.read(LOOAM_LIMIT | 3)
    for addr in (GROUP_INFO, TAG_ERRORS, DIAG_DATA_LO, DIAG_DATA_HI, ALARM_STATUS):
        run.write(addr, 0xFFFFFFFF)
        run.read(addr)
    run.write(DIAG_CTRL, 0xFFFFFFFF)
    run.read(DIAG_CTRL)
    for p in (0, 33, PATHS - 1):
        run.write(config(p), 0xFFFFFFFF)
        run.read(config(p), expect=1)
        run.write(config(p), 0xFFFFFFFE)
        run.read(config(p), expect=0)
        run.write(bip_errors(p), 0xFFFFFFFF)
        run.write(rei_count(p), 0xFFFFFFFF)
        run.write(report(p), 0xFFFFFFFF)
        run.write(status(p), 0xFFFFFFFF)
        run.read(report(p), expect=0)
        run.read(status(p), expect=0)
    for p in rng.sample(range(PATHS), 12):
        run.write(config(p), 1)
        run.read(config(p) | rng.randrange(4))

    run.phase("PATH_CONFIG of every path")
    order = list(range(PATHS))
    rng.shuffle(order)
    run.requests([(1, config(p) | rng.randrange(4), int(p % 3 == 0) | rng.getrandbits(31) << 1) for p in order])
    run.read_paths(config)
    run.requests([(1, config(p), int(p % 3 != 0)) for p in reversed(order)])
    run.read_paths(config)
    run.requests([(1, config(p), 0) for p in order])
    run.read_paths(config)

    run.phase("unmapped offsets")
    for addr in (0x020, 0x024, 0x100, 0x3FC, 0x3FF, 0xE00, 0xE04, 0xF00, 0xFFC, 0xFFF):
        run.read(addr, error=1)
        run.write(addr, 0x1, error=1)

    run.phase("request while one is unanswered")
    run.quiet(4)
    run.cycle(req=(0, GROUP_INFO, 0))
    run.cycle(req=(1, SRC_INTERVAL, 0x77))
    run.cycles(6)
    run.read(SRC_INTERVAL, expect=0x123)

    run.phase("counter read waits for a free slot")
    run.write(SRC_INTERVAL, 256)
    run.quiet(8)
    paths = list(range(20))
    for _ in range(40):
        p = rng.choice(paths)
        run.send(p, [Basic(rei=rng.randrange(16), errors=error_bits(rng, rng.randint(0, 2)))] + run.data_lanes()[1:])
    def busy():
        lanes = run.data_lanes()
        lanes[0] = Basic(rei=rng.randrange(16), errors=error_bits(rng, rng.randrange(2)))
        return rng.choice(paths), lanes

    count = 0

    def stop_after():
        nonlocal count
        count += 1
        return busy() if count < 60 else (rng.choice(paths), run.data_lanes())

    run.traffic = stop_after
    run.read(bip_errors(paths[0]))
    run.traffic = None
    run.quiet(4)
    run.traffic = busy
    run.cycle(req=(0, rei_count(3), 0))
    run.cycles(20)
    run.cycle(req=(0, GROUP_INFO, 0))
    run.traffic = None
    run.cycles(8)

    run.phase("request in the cycle of a response")
    t = run.model.cycle
    run.scheduled[t + 2] = {"req": (0, SRC_INTERVAL, 0)}
    run.write(SRC_INTERVAL, 0x155)
    run.cycles(3)
    run.scheduled[run.model.cycle + 4] = {"req": (1, SRC_INTERVAL, 256)}
    run.read(rei_count(2))
    run.cycles(3)
    run.read(SRC_INTERVAL, expect=256)
    if [e for e in run.events("request_ignored") if e[0] >= t]:
        raise AssertionError("a request in the cycle of a response was ignored")

    run.phase("configuration read in stage 4")
    idle = idle_block()

    def idle_word():
        lanes = run.data_lanes()
        lanes[4] = idle
        return lanes

    run.write(SRC_INTERVAL, 1)
    run.quiet(8)
    for value in (1, 0):
        run.send(30, idle_word())
        run.send(30, idle_word())
        run.write(config(30), value)
        run.quiet(8)
    run.write(SRC_INTERVAL, 5)
    run.write(config(31), 1)
    run.quiet(8)
    run.send(31, [Basic()] + run.data_lanes()[1:])
    run.send(31, run.data_lanes())
    run.send(31, run.data_lanes())
    run.send(31, idle_word())
    run.send(31, idle_word())
    run.write(SRC_INTERVAL, 3)
    run.quiet(8)
    run.write(LOOAM_LIMIT, 6)
    run.quiet(8)
    run.send(32, [Basic()] + run.data_lanes()[1:])
    for _ in range(4):
        run.send(32, run.data_lanes())
    run.write(LOOAM_LIMIT, 4)
    run.quiet(6)
    run.read(status(32))
    run.send(33, [Basic()] + run.data_lanes()[1:])
    for _ in range(3):
        run.send(33, run.data_lanes())
    run.send(33, [Basic()] + run.data_lanes()[1:])
    run.write(LOOAM_LIMIT, 3)
    run.quiet(6)
    run.read(status(32))
    run.read(status(33))
    run.write(LOOAM_LIMIT, 768)
    run.write(SRC_INTERVAL, 256)
    cases = [(e[0], e[1]) for e in run.model.events if e[2] in (30, 31) and e[1] in ("replace", "pass")]
    replaced = [e for e in run.events("replace") if e[2] in (30, 31)]
    if len(replaced) != 3:
        raise AssertionError(f"stage-4 configuration boundary gave {len(replaced)} replacements: {cases}")
    if run.model.path_status(32) & 0x22 != 0x22 or run.model.path_status(33) & 0x22:
        raise AssertionError("LOOAM_LIMIT did not act at the stage-4 boundary")

    run.phase("counter read time-out, spacing broken")
    run.traffic = busy
    _, _, latency = run.request(0, bip_errors(5))
    if latency != 1025:
        raise AssertionError(f"counter read time-out after {latency} cycles")
    run.traffic = None
    run.quiet(4)
    for p in paths[:6]:
        run.read(bip_errors(p))
        run.read(rei_count(p))


def test_reset(run):
    enabled = range(0, PATHS, 2)
    start(run, src_interval=3, enable=enabled)
    rng = run.rng
    idle = idle_block()
    traffic = RandomTraffic(run, basic_rate=0.5, error_rate=0.5, idle_rate=0.0, fault_rate=0.02,
                            repeat_rate=0.2)
    run.traffic = traffic

    run.phase("traffic with carries pending")
    run.ready = 0
    for _ in range(400):
        run.cycle(rpt=(rng.randrange(PATHS), rng.randrange(16), 1) if rng.random() < 0.1 else None)

    run.phase("every path busy before the reset")
    run.requests([(1, config(p), 1) for p in range(1, PATHS, 2)])
    enabled = range(PATHS)
    busy_paths(run)
    run.traffic = traffic
    run.cycles(40)
    carries = [p for p in enabled if run.model.source[p][2]]
    if len(carries) < PATHS // 4:
        raise AssertionError(f"only {len(carries)} carries pending before the reset")
    run.write(DIAG_CTRL, 3 | 0x100)
    traffic.burst = 40
    run.cycle(req=(0, bip_errors(7), 0))
    run.cycles(5)

    run.phase("DR-4 core reset in mid-traffic")
    run.reset()
    run.traffic = None
    run.ready = 1

    run.phase("access in the first cycle after reset")
    lanes = run.data_lanes()
    lanes[2] = idle
    run.cycle(word=(carries[0], lanes), req=(0, SRC_INTERVAL, 0), rpt=(carries[1], 5, 1))
    run.cycle(word=(carries[1], lanes))
    run.cycles(2)
    run.read(config(0), expect=0)
    run.read(report(carries[1]))

    run.phase("every path back at its reset value")
    for register in (status, report, config):
        run.read_paths(register)

    run.phase("traffic on every path after reset")
    run.write(SRC_INTERVAL, 3)
    for p in enabled:
        run.write(config(p), 1)
    run.quiet(8)
    order = list(range(PATHS))
    for round_number in range(3):
        rng.shuffle(order)
        for p in order:
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES)] = idle
            if round_number:
                lanes[rng.randrange(LANES)] = Basic(rei=1)
            run.send(p, lanes)
    run.quiet(10)
    for p in (0, 1, 7, 40, PATHS - 1):
        run.read(bip_errors(p))
        run.read(rei_count(p))
        run.read(status(p))
        run.read(report(p))
    run.read(TAG_ERRORS, expect=0)
    run.read(DIAG_CTRL)

    run.phase("one-cycle reset with carries pending")
    traffic.idle_rate = 0.0
    run.traffic = traffic
    run.cycles(300)
    busy_paths(run)
    run.reset(length=1, tick=0)
    run.cycle(word=(carries[2], [idle] * LANES), req=(0, status(carries[2]), 0), rpt=(carries[2], 2, 0))
    run.cycles(3)
    for register in (status, report, config):
        run.read_paths(register)
    for p in range(PATHS):
        run.send(p, [idle] + run.data_lanes()[1:])
    run.quiet(10)
    run.read(report(carries[2]))


def test_meets(run):
    start(run, src_interval=4, enable=(9,))
    rng = run.rng
    fault = local_fault_block()
    run.ready = 0
    idle = idle_block()

    def plain9():
        lanes = run.data_lanes()
        if rng.random() < 0.5:
            lanes[rng.randrange(LANES)] = idle
        return 9, lanes

    def fault9():
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES)] = fault
        return 9, lanes

    def path9(lanes=None):
        return run.send(9, plain9()[1] if lanes is None else lanes)

    def basic9(errors=0, rei=0):
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES)] = Basic(rei=rei, errors=errors)
        return path9(lanes)

    run.traffic = plain9
    run.phase("DR-1 report send meets an REI increment")
    run.send(5, [Basic()] + run.data_lanes()[1:])
    run.send(5, [Basic(errors=0x1)] + run.data_lanes()[1:])
    run.quiet(8)
    basic9()
    for _ in range(3):
        path9()
    basic9(errors=0x07)
    for _ in range(5):
        path9()
    n = basic9(errors=0x81)
    run.scheduled[n + 4] = {"ready": 1}
    for _ in range(10):
        path9()
    run.ready = 1
    for _ in range(6):
        path9()
    run.ready = 0
    if not run.events("send_meets_increment", 9):
        raise AssertionError("the send did not meet the increment")

    run.phase("DR-1 incoming report meets consumption")
    for i in range(60):
        stage5 = run.model.pipe[3]
        rpt = None
        if stage5 is not None and stage5.path == 9 and stage5.source_block:
            rpt = (9, 2 + i % 7, i & 1)
        elif i % 5 == 0:
            rpt = (9, 1, i & 1)
        path9() if rpt is None else run.send(9, run.data_lanes(), rpt=rpt)
    met = len(run.events("report_meets_consume", 9))
    if met < 3:
        raise AssertionError("incoming reports did not meet consumption")
    run.cycle(word=None)
    run.read(report(9))

    run.phase("DR-1 write 1 to clear meets a set")
    run.traffic = fault9
    for _ in range(2):
        run.cycle()
    n = run.send(*fault9())
    run.scheduled[n + 3] = {"req": (1, status(9), 0x1F0)}
    run.cycles(8)
    run.read(status(9))
    run.write(status(9), 0x010)
    run.read(status(9))
    run.read(ALARM_STATUS)
    run.traffic = plain9
    for _ in range(2):
        path9()
    n = path9()
    run.scheduled[n + 3] = {"req": (1, status(9), 0x110)}
    run.cycles(8)
    run.read(status(9))
    run.read(ALARM_STATUS)
    if len(run.events("w1c_meets_set", 9)) < 2:
        raise AssertionError("the clear did not meet the set")

    run.phase("DR-1 PM tick meets an errored second")
    run.cycle(tick=1, word=None)
    run.cycle(tick=1, word=None)
    basic9()
    for _ in range(2):
        path9()
    n = basic9(errors=0x10)
    run.scheduled[n + 4] = {"tick": 1}
    for _ in range(6):
        path9()
    run.read(status(9))
    n = basic9(errors=0x30)
    run.scheduled[n + 4] = {"tick": 1}
    for _ in range(6):
        path9()
    run.read(status(9))
    if len(run.events("tick_meets_errored", 9)) < 2:
        raise AssertionError("the tick did not meet the errored second")

    run.phase("DR-1 PM tick meets a defect raise")
    for _ in range(4):
        basic9()
    run.quiet(6)
    run.cycle(tick=1)
    run.cycle(tick=1)
    run.read(status(9))
    path9([fault] + run.data_lanes()[1:])
    path9([fault] + run.data_lanes()[1:])
    n = path9([fault] + run.data_lanes()[1:])
    run.scheduled[n + 4] = {"tick": 1}
    for _ in range(6):
        path9()
    run.read(status(9))
    if not run.events("tick_meets_defect", 9):
        raise AssertionError("the tick did not meet the defect raise")

    run.phase("PM tick meets a defect clear")
    for _ in range(3):
        path9([fault] + run.data_lanes()[1:])
    run.quiet(6)
    path9()
    path9()
    n = path9()
    run.scheduled[n + 4] = {"tick": 1}
    for _ in range(6):
        path9()
    run.read(status(9))
    if not run.events("tick_meets_defect_clear", 9):
        raise AssertionError("the tick did not meet the defect clear")
    run.cycle(tick=1, word=None)
    run.quiet(3)
    run.read(status(9))
    run.ready = 1
    run.quiet(20)
    sweep_send_meets(run)
    sweep_outgoing(run)
    sweep_sender(run)


# Per-path sweeps
# BIP8 error mask with count bits set, rotated by shift
def error_mask(count, shift=0):
    mask = (1 << count) - 1
    return ((mask << shift) | (mask >> (LANES - shift))) & 0xFF


# Leave every per-path flop of every path set, so that a reset has something to clear
def busy_paths(run):
    rng = run.rng
    run.traffic = None
    fault = local_fault_block()
    order = list(range(PATHS))
    for number in range(4):
        if number == 3:
            run.cycle(tick=1)
        rng.shuffle(order)
        for p in order:
            lanes = run.data_lanes()
            slots = rng.sample(range(LANES - 1), 2)
            lanes[slots[0]] = fault
            lanes[slots[1]] = Basic(rei=rng.randrange(16), errors=error_mask(1 + p % 3, p % LANES))
            run.send(p, lanes, rpt=(p, 1 + p % 8, 1) if number == 0 else None)


def sweep_defects(run):
    rng = run.rng
    fault = local_fault_block()
    run.traffic = None
    run.write(LOOAM_LIMIT, 1)
    run.quiet(8)

    # Build four words that take one path to the target defects (AIS, LOOAM, RDI, CSF bits 0 to 3)
    def path_words(p, defects, aps, number):
        words = []
        for i in range(4):
            lanes = run.data_lanes()
            slots = rng.sample(range(LANES - 1), 4)
            if defects & 1:
                lanes[slots[0]] = fault
            cs_type = rng.choice((CS_LF, CS_RF)) if defects & 8 else rng.choice((0, 3))
            lanes[slots[1]] = client_signal_block(cs_type)
            if aps and i < 3:
                lanes[slots[2]] = aps_block(0x5000 | number << 8 | p, run.spare())
            if i < 3 or not defects & 2:
                errors = error_mask(1 + (p + i) % 4, p % LANES) if i and (p + number) % 3 else 0
                lanes[slots[3]] = Basic(rdi=(defects >> 2) & 1, rei=(p + i) % 16, errors=errors)
            words.append(lanes)
        return words

    # Raise a mix of defects, clear them all, then raise the others
    first = [1 + (7 * p + 3) % 14 for p in range(PATHS)]
    passes = (
        ("defects raised on every path", first, [p & 1 for p in range(PATHS)]),
        ("defects cleared on every path", [0] * PATHS, [(p >> 1) & 1 for p in range(PATHS)]),
        ("other defects on every path", [15 - t for t in first], [1 - (p & 1) for p in range(PATHS)]),
    )
    order = list(range(PATHS))
    for number, (text, targets, aps) in enumerate(passes):
        run.phase(text)
        rng.shuffle(order)
        words = {p: path_words(p, targets[p], aps[p], number) for p in order}
        for i in range(4):
            for p in order:
                run.send(p, words[p][i])
        run.quiet(8)
        run.read_paths(status)
        run.read(ALARM_STATUS)
        if number == 0:
            run.phase("write 1 to clear on every path")
            # Write ones to the path's other registers first, which must leave its pending bits alone
            run.requests([(1, register(p), 0xFFFFFFFE) for p in order for register in (config, report)])
            run.requests([(1, status(p), ((5 * p + 1) % 31 + 1) << 4) for p in order])
            run.read_paths(status)
        if number < 2:
            run.phase("PM tick on every path")
            run.cycle(tick=1)
            run.quiet(3)
            run.read_paths(status)
        if [p for p in range(PATHS) if run.model.defects[p] != targets[p]]:
            raise AssertionError(f"{text}: defects missed their targets")

    run.phase("clear every path, two PM ticks")
    run.requests([(1, status(p), 0xFFFFFFFF if p & 1 else 0x1F0) for p in order])
    run.read_paths(status)
    run.read(ALARM_STATUS)
    for _ in range(2):
        run.cycle(tick=1)
        run.quiet(3)
        run.read_paths(status)
    run.write(LOOAM_LIMIT, 10)


def sweep_incoming(run):
    rng = run.rng
    idle = idle_block()
    run.traffic = None
    run.ready = 1
    order = list(range(PATHS))
    rng.shuffle(order)

    run.phase("incoming reports on every path")
    run.requests([(1, config(p), 0) for p in range(PATHS) if run.model.source_enable[p]])
    run.quiet(8)
    for p in order:
        run.cycle(rpt=(p, 1 + (3 * p) % 7, p & 1))
    run.quiet(2)
    run.read_paths(report)
    for p in order:
        run.cycle(rpt=(p, 1 + p % 2, (p >> 1) & 1))
    run.quiet(2)
    run.read_paths(report)
    for p in order:
        run.cycle(rpt=(p, (15, 8, 6)[p % 3], (p >> 2) & 1))
    run.quiet(2)
    run.read_paths(report)

    run.phase("words of disabled sources keep them")
    for p in order:
        run.send(p, run.data_lanes())
    run.quiet(8)
    run.read_paths(report)

    run.phase("new blocks consume them on every path")
    run.write(SRC_INTERVAL, 1)
    run.requests([(1, config(p), 1) for p in order])
    run.quiet(8)
    for p in order:
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES)] = idle
        run.send(p, lanes)
    run.quiet(8)
    run.read_paths(report)

    run.phase("rewritten blocks consume them")
    rng.shuffle(order)
    for p in order:
        run.cycle(rpt=(p, (5 * p) % 9, 1 - (p & 1)))
    run.quiet(2)
    run.read_paths(report)
    for p in order:
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES - 1)] = Basic(rei=p % 16)
        run.send(p, lanes)
    run.quiet(8)
    run.read_paths(report)
    consumed = {e[2] for e in run.model.events if e[1] in ("replace", "insert", "rewrite")}
    if not consumed >= set(range(PATHS)):
        raise AssertionError(f"no source block on paths {sorted(set(range(PATHS)) - consumed)}")
    run.requests([(1, config(p), 0) for p in order])
    run.write(SRC_INTERVAL, 4)
    run.quiet(8)


# Incoming reports on every path while the write-back bus still holds another path's SF and REI increment
# A report row clocked by a report must keep its outgoing RDI, REI and pending bit, which only its own write sets.
def sweep_beside_write(run):
    rng = run.rng
    run.traffic = None
    run.ready = 1
    last = PATHS - 1

    run.phase("reports in beside an SF write-back")
    for _ in range(3):
        lanes = run.data_lanes()
        lanes[0] = local_fault_block()
        lanes[3] = Basic(rei=5, errors=0x0F)
        run.send(last, lanes)
    run.quiet(8)
    if not run.model.defects[last] & 1:
        raise AssertionError(f"{run.name}: path {last} has no AIS before the reports")
    order = list(range(last))
    rng.shuffle(order)
    for p in order:
        run.cycle(rpt=(p, 1 + p % 3, p & 1))
    run.quiet(2)
    run.read_paths(report)
    run.quiet(20)


def sweep_outgoing(run):
    rng = run.rng
    fault = local_fault_block()
    run.traffic = None
    order = list(range(PATHS))
    faulted = [p % 5 in (1, 3) for p in range(PATHS)]

    def word(p, count, with_fault):
        lanes = run.data_lanes()
        slots = rng.sample(range(LANES - 1), 2)
        lanes[slots[0]] = Basic(rei=rng.randrange(16), errors=error_mask(count, p % LANES) if count else 0)
        if with_fault:
            lanes[slots[1]] = fault
        return lanes

    # REI sums saturate at 8 from either side, and every path sends RDI set once
    even = [(8, 2 + p % 3) for p in range(PATHS)]
    odd = [(1 + p % 7, 8) for p in range(PATHS)]
    rounds = (
        ("outgoing reports held on every path", [even[p] if p % 2 == 0 else odd[p] for p in range(PATHS)],
         faulted),
        ("outgoing reports again, RDI turned", [odd[p] if p % 2 == 0 else (8, p % 5) for p in range(PATHS)],
         [not f for f in faulted]),
    )
    for text, counts, faults in rounds:
        run.phase(text)
        run.ready = 0
        rng.shuffle(order)
        for step in range(3):
            for p in order:
                run.send(p, word(p, counts[p][step - 1] if step else 0, faults[p]))
        run.quiet(8)
        run.read_paths(report)
        run.phase("reports drained round robin")
        run.ready = 1 if text.startswith("outgoing reports held") else (lambda: rng.randrange(2))
        run.quiet(200)
    run.ready = 1
    run.quiet(10)


def sweep_send_meets(run):
    rng = run.rng
    run.traffic = None
    run.ready = 0

    def basic_word(p, count):
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES - 1)] = Basic(errors=error_mask(count, p % LANES) if count else 0)
        return lanes

    # Hold the last path's report in the output, so that each path below is sent at the edge of its increment
    run.phase("DR-1 send meets increment, every path")
    last = PATHS - 1
    run.send(last, basic_word(last, 0))
    run.send(last, basic_word(last, 3))
    run.quiet(8)
    for p in range(PATHS):
        run.send(p, basic_word(p, 0))
        run.send(p, basic_word(p, 1 + p % 8))
        n = run.send(p, basic_word(p, 1 + (3 * p + 1) % 8))
        run.scheduled[n + 4] = {"ready": 1}
    run.quiet(8)
    met = {e[2] for e in run.events("send_meets_increment")}
    if not met >= set(range(PATHS)):
        raise AssertionError(f"the send did not meet the increment on paths {sorted(set(range(PATHS)) - met)}")
    run.ready = 1
    run.quiet(80)


# Increasing chains of lanes whose neighbours cover every pair j < k of a group of eight
def pair_chains():
    left = {(j, k) for j in range(LANES) for k in range(j + 1, LANES)}
    chains = []
    while left:
        chain = [min(j for j, _ in left)]
        while True:
            following = sorted(k for j, k in left if j == chain[-1])
            if not following:
                break
            left.discard((chain[-1], following[0]))
            chain.append(following[0])
        chains.append(chain)
    return chains


def sweep_sender(run):
    rng = run.rng
    fault = local_fault_block()
    run.traffic = None
    run.ready = 1

    # Keep AIS set on every path, so that every report carries RDI
    def word(p):
        lanes = run.data_lanes()
        slots = rng.sample(range(LANES - 1), 2)
        lanes[slots[0]] = fault
        lanes[slots[1]] = Basic(errors=error_mask(1 + rng.randrange(8), rng.randrange(LANES)))
        return lanes

    def drain():
        run.ready = 1
        while run.model.out_pending_mask or run.model.rpt_valid:
            run.cycle()

    run.phase("RDI set on every path")
    for _ in range(3):
        for p in range(PATHS):
            run.send(p, word(p))
    drain()

    # Each path after the last one is the only one pending, so the search finds it past the wrap
    run.phase("sender wraps to every path")
    for p in range(PATHS):
        run.send(PATHS - 1, word(PATHS - 1))
        run.send(p, word(p))
    drain()

    # Pending paths in the same lanes of every group, sent from a pointer at path 1
    run.phase("sender finds pairs in every group")
    for chain in pair_chains():
        drain()
        run.ready = 0
        run.send(0, word(0))
        pattern = [8 * g + j for g in range(PATHS // 8) for j in chain]
        for p in pattern:
            run.send(p, word(p))
        run.quiet(5)
        if run.model.out_pending_mask != sum(1 << p for p in pattern) or run.model.pointer != 1:
            raise AssertionError(f"pending paths {run.model.out_pending_mask:#x} do not match chain {chain}")
        drain()
    run.quiet(10)


def test_aps_alarm(run):
    start(run)
    rng = run.rng
    fault = local_fault_block()

    def alarm(c):
        return run.rows[c][2]["alarm"]

    # Check that alarm holds its old value up to cycle first - 1 and the new one from cycle first
    def edge(first, value, what):
        if alarm(first - 1) == value or alarm(first) != value:
            raise AssertionError(f"{run.name}: {what}: alarm is {alarm(first - 1)}, {alarm(first)} in cycles "
                                 f"{first - 1} and {first}, expected {1 - value}, {value}")

    # Three words with one APS value make it the accepted one, at the write-back of the third
    def aps_change(p, value):
        for _ in range(3):
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES)] = aps_block(value, run.spare())
            last = run.send(p, lanes)
        return last

    def fault_words(p, faulty=True):
        for _ in range(3):
            lanes = run.data_lanes()
            if faulty:
                lanes[rng.randrange(LANES)] = fault
            last = run.send(p, lanes)
        return last

    # Write, then read back in the cycle of the write's response
    def write_and_read(addr, data, back=ALARM_STATUS):
        t = run.model.cycle
        run.scheduled[t + 2] = {"req": (0, back, 0)}
        run.write(addr, data)
        run.cycles(2)
        response = run.rows[t + 4][2]
        if not response["reg_rsp_valid"] or response["reg_rsp_error"]:
            raise AssertionError(f"{run.name}: no read response in cycle {t + 4}")
        return t, response["reg_rsp_rdata"]

    def enable(value, what):
        t, data = write_and_read(ALARM_STATUS, value << 8)
        run.quiet(2)
        if data >> 8 != value:
            raise AssertionError(f"{run.name}: {what}: ALARM_STATUS reads {data:#x}")
        return t, data

    def clear(p, bits):
        t, data = write_and_read(status(p), bits)
        run.quiet(2)
        return t, data

    run.phase("ALARM_STATUS reset value")
    run.read(ALARM_STATUS, expect=0)

    run.phase("enable bit, other bits read 0")
    run.write(ALARM_STATUS, 0xFFFFFFFF)
    run.read(ALARM_STATUS, expect=0x100)
    run.write(ALARM_STATUS | 3, 0xFFFFFEFF)
    run.read(ALARM_STATUS | 1, expect=0)
    run.write(ALARM_STATUS | 2, 0x100)
    run.read(ALARM_STATUS, expect=0x100)
    for addr in (GROUP_INFO, TAG_ERRORS, DIAG_DATA_LO, DIAG_DATA_HI, status(5), config(5), report(5)):
        run.write(addr, 0)
    run.read(ALARM_STATUS, expect=0x100)
    run.write(ALARM_STATUS, 0)
    for addr in (GROUP_INFO, TAG_ERRORS, DIAG_DATA_HI, LOOAM_LIMIT, status(6), report(6)):
        run.write(addr, 0xFFFFFFFF)
    run.request(0, ALARM_STATUS, 0x100)
    run.read(ALARM_STATUS, expect=0)
    run.write(LOOAM_LIMIT, 768)

    # Tick with a write's data still held, which clocks every path's row, and clear path by path, each read first,
    # so that neither reaches another path's pending bits and the alarm falls at the last clear
    run.phase("APS changes on every path")
    order = list(range(PATHS))
    rng.shuffle(order)
    first = run.model.cycle
    for p in order:
        aps_change(p, 0x5A00 | p)
    run.quiet(8)
    if any(alarm(c) for c in range(first, run.model.cycle)):
        raise AssertionError(f"{run.name}: an APS change raised the alarm with the enable at 0")
    t, _ = enable(1, "enable set on every path")
    edge(t + 3, 1, "enable set on every path")
    run.write(ALARM_STATUS, 0x100)
    run.cycle(tick=1)
    run.quiet(3)
    run.read_paths(status)
    rng.shuffle(order)
    for p in order:
        run.read(status(p), expect=0x100)
        t, _ = clear(p, 0x100)
    edge(t + 2, 0, "last path cleared")
    enable(0, "enable cleared")

    run.phase("APS change, enable at 0")
    n = aps_change(12, 0x1234)
    run.quiet(8)
    if any(alarm(c) for c in range(n, run.model.cycle)):
        raise AssertionError(f"{run.name}: an APS change raised the alarm with the enable at 0")
    run.read(status(12), expect=0x100)
    run.read(ALARM_STATUS, expect=0)

    run.phase("enable set while APS is pending")
    t, data = enable(1, "enable set")
    edge(t + 3, 1, "enable set")
    if data != 0x101:
        raise AssertionError(f"{run.name}: ALARM_STATUS reads {data:#x} in the first cycle of the alarm")
    print(f"  {run.name}: enable write in cycle {t}: alarm from cycle {t + 3}")

    run.phase("enable cleared, only APS pending")
    t, data = enable(0, "enable cleared")
    edge(t + 3, 0, "enable cleared")
    if data != 0:
        raise AssertionError(f"{run.name}: ALARM_STATUS reads {data:#x} after the alarm fell")

    run.phase("write 1 to clear, enable at 1")
    t, _ = enable(1, "enable set again")
    edge(t + 3, 1, "enable set again")
    t, data = clear(12, 0x100)
    edge(t + 2, 0, "write 1 to clear")
    if data != 0x100:
        raise AssertionError(f"{run.name}: ALARM_STATUS reads {data:#x} after the clear")
    print(f"  {run.name}: write 1 to clear in cycle {t}: alarm from cycle {t + 2}")
    run.read(status(12), expect=0)

    run.phase("APS change, enable at 1")
    first = run.model.cycle
    run.scheduled[first + 5] = {"req": (0, ALARM_STATUS, 0)}
    n = aps_change(40, 0x8001)
    run.quiet(8)
    edge(n + 5, 1, "APS change")
    print(f"  {run.name}: APS change by the word of cycle {n}: alarm from cycle {n + 5}")
    t, _ = clear(40, 0x1F0)
    edge(t + 2, 0, "write 1 to clear")
    first = run.model.cycle
    run.scheduled[first + 6] = {"req": (0, ALARM_STATUS, 0)}
    n = aps_change(41, 0x00FF)
    run.quiet(8)
    edge(n + 5, 1, "APS change")
    clear(41, 0x100)

    run.phase("AIS change, enable at 0")
    enable(0, "enable cleared")
    first = run.model.cycle
    run.scheduled[first + 6] = {"req": (0, ALARM_STATUS, 0)}
    n = fault_words(50)
    run.quiet(8)
    edge(n + 5, 1, "AIS raised")
    run.read(status(50))
    clear(50, 0x100)
    run.read(ALARM_STATUS, expect=1)
    t, _ = clear(50, 0x010)
    edge(t + 2, 0, "AIS change cleared")
    n = fault_words(50, faulty=False)
    run.quiet(8)
    edge(n + 5, 1, "AIS cleared")
    clear(50, 0x010)

    run.phase("APS and AIS on one path")
    for _ in range(3):
        lanes = run.data_lanes()
        slots = rng.sample(range(LANES), 2)
        lanes[slots[0]] = fault
        lanes[slots[1]] = aps_block(0x0A50, run.spare())
        n = run.send(60, lanes)
    run.quiet(8)
    edge(n + 5, 1, "AIS and APS raised")
    run.read(status(60))
    t, _ = clear(60, 0x010)
    edge(t + 2, 0, "AIS change cleared, APS left")
    run.read(status(60), expect=0x2101)
    t, _ = enable(1, "enable set")
    edge(t + 3, 1, "enable set")
    clear(60, 0x0EF)
    run.read(ALARM_STATUS, expect=0x101)
    t, _ = clear(60, 0x100)
    edge(t + 2, 0, "APS change cleared")

    # The write's edge takes the enable's old value, so the alarm follows the enable one cycle later
    run.phase("enable written at an APS change")
    enable(0, "enable cleared")
    n = run.model.cycle + 2
    run.scheduled[n + 3] = {"req": (1, ALARM_STATUS, 0x100)}
    aps_change(7, 0x1234)
    run.quiet(8)
    edge(n + 6, 1, "enable set at the APS change")
    clear(7, 0x100)
    n = run.model.cycle + 2
    run.scheduled[n + 3] = {"req": (1, ALARM_STATUS, 0)}
    aps_change(8, 0x4321)
    run.quiet(8)
    edge(n + 5, 1, "enable cleared at the APS change")
    edge(n + 6, 0, "enable cleared at the APS change")
    run.read(status(8), expect=0x100)
    clear(8, 0x100)

    run.phase("core reset clears the enable")
    enable(1, "enable set")
    traffic = RandomTraffic(run, paths=range(16), oam_rate=0.3, fault_rate=0.0, basic_rate=0.2, idle_rate=0.05)
    traffic.aps_values = [0x1234, 0x2345]
    run.traffic = traffic
    run.cycles(60)
    aps_change(5, 0x2345)
    run.cycles(60)
    if not run.model.pending_mask:
        raise AssertionError(f"{run.name}: no pending bit before the reset")
    run.reset()
    run.traffic = None

    run.phase("access in the first cycle after it")
    run.cycle(word=(3, run.data_lanes()), req=(0, ALARM_STATUS, 0), rpt=(3, 2, 1))
    run.cycle()
    out = run.cycle()
    if not out["reg_rsp_valid"] or out["reg_rsp_rdata"] != 0:
        raise AssertionError(f"{run.name}: ALARM_STATUS after the reset reads {out['reg_rsp_rdata']:#x}")
    n = aps_change(3, 0x2222)
    run.quiet(8)
    if any(alarm(c) for c in range(n, run.model.cycle)):
        raise AssertionError(f"{run.name}: the enable outlived the reset")
    run.read(status(3), expect=0x100)

    run.phase("one-cycle reset, write right after")
    enable(1, "enable set")
    run.reset(length=1, tick=0)
    run.cycle(word=(9, run.data_lanes()), req=(1, ALARM_STATUS, 0x100))
    run.cycles(3)
    n = aps_change(9, 0x3333)
    run.quiet(8)
    edge(n + 5, 1, "APS change after the reset")
    run.read(ALARM_STATUS, expect=0x101)
    run.read(status(3), expect=0)
    clear(9, 0x100)

    # Alarm held at one value over a span of cycles
    def steady(first, last, value, what):
        wrong = [c for c in range(first, last) if alarm(c) != value]
        if wrong:
            raise AssertionError(f"{run.name}: {what}: alarm is {1 - value} in cycle {wrong[0]}, "
                                 f"expected {value} from cycle {first} to {last - 1}")

    # Requests in a counter read's wait are ignored, so neither the enable nor the response moves
    def counter_wait(counter, expected, write_data, level, what):
        busy_paths = range(40, 48)
        count = 10
        value = run.model.aps_alarm_enable
        t = run.model.cycle
        run.scheduled[t + 1] = {"req": (1, ALARM_STATUS, write_data)}
        run.scheduled[t + 3] = {"req": (1, ALARM_STATUS, write_data)}
        run.scheduled[t + 6] = {"req": (0, ALARM_STATUS, 0)}
        run.scheduled[t + count + 3] = {"req": (1, ALARM_STATUS, write_data)}
        run.scheduled[t + count + 4] = {"req": (0, ALARM_STATUS, 0)}
        for k in range(count):
            lanes = run.data_lanes()
            lanes[rng.randrange(LANES - 1)] = Basic(rei=rng.randrange(16))
            run.cycle(word=(rng.choice(busy_paths), lanes), req=(0, counter, 0) if k == 0 else None)
        run.quiet(8)
        ignored = sorted(e[0] for e in run.events("request_ignored") if e[0] >= t)
        if ignored != [t + 1, t + 3, t + 6, t + count + 3]:
            raise AssertionError(f"{run.name}: {what}: requests ignored in cycles {ignored}")
        taken = [e for e in run.model.events if e[1] == "counter_read" and e[0] > t]
        if [e[3] for e in taken] != [count + 1]:
            raise AssertionError(f"{run.name}: {what}: counter read taken after {taken}")
        response = run.rows[t + count + 4][2]
        if not response["reg_rsp_valid"] or response["reg_rsp_rdata"] != expected:
            raise AssertionError(f"{run.name}: {what}: counter reads {response['reg_rsp_rdata']:#x}, "
                                 f"expected {expected:#x}")
        response = run.rows[t + count + 6][2]
        if not response["reg_rsp_valid"] or response["reg_rsp_rdata"] >> 8 != value:
            raise AssertionError(f"{run.name}: {what}: ALARM_STATUS reads {response['reg_rsp_rdata']:#x}")
        steady(t, run.model.cycle, level, what)
        print(f"  {run.name}: {what}: counter read in cycle {t}, requests ignored in cycles {ignored}, "
              f"response {expected:#x} in cycle {t + count + 4}")

    run.phase("counter read waits, enable at 1")
    if run.model.pending_mask or not run.model.aps_alarm_enable:
        raise AssertionError(f"{run.name}: pending bits or enable left over")
    n = aps_change(30, 0x4411)
    run.send(31, [Basic()] + run.data_lanes()[1:])
    run.send(31, [Basic(errors=0x07)] + run.data_lanes()[1:])
    for _ in range(18):
        run.send(32, [Basic(rei=15)] + run.data_lanes()[1:])
    run.quiet(8)
    edge(n + 5, 1, "APS change before the counter reads")
    bip, _ = run.model.counters(31)
    _, rei = run.model.counters(32)
    if bip >> 8 & 1 or not rei >> 8 & 1:
        raise AssertionError(f"{run.name}: counters {bip:#x} and {rei:#x} do not differ in bit 8")
    counter_wait(bip_errors(31), bip, 0, 1, "BIP_ERRORS wait, enable at 1")

    run.phase("counter read waits, enable at 0")
    enable(0, "enable cleared")
    counter_wait(rei_count(32), rei, 0x100, 0, "REI_COUNT wait, enable at 0")
    clear(30, 0x100)

    # The clear is timed to the edge at which the third word's pending set lands
    def meet(p, send, bits, value, what):
        meets = len(run.events("w1c_meets_set", p))
        first = run.model.cycle
        before = alarm(first - 1)
        n = first + 2
        run.scheduled[n + 3] = {"req": (1, status(p), bits)}
        send()
        run.quiet(8)
        if len(run.events("w1c_meets_set", p)) != meets + 1:
            raise AssertionError(f"{run.name}: {what}: the clear did not meet the set")
        if before != value:
            edge(n + 5, value, what)
            first = n + 5
        steady(first, run.model.cycle, value, what)
        data = run.read(status(p))
        if not data & bits:
            raise AssertionError(f"{run.name}: {what}: PATH_STATUS reads {data:#x}")
        shown = f"alarm {value} from cycle {n + 5}" if before != value else f"alarm held at {value}"
        print(f"  {run.name}: {what}: set and clear at the end of cycle {n + 4}, {shown}")

    for value, p in ((0, 20), (1, 21)):
        run.phase(f"clear meets AIS change, enable at {value}")
        enable(value, "enable for the meet")
        meet(p, lambda: fault_words(p), 0x010, 1, f"AIS raised, enable {value}")
        meet(p, lambda: fault_words(p, faulty=False), 0x010, 1, f"AIS cleared, bit set, enable {value}")
        t, _ = clear(p, 0x010)
        edge(t + 2, 0, "AIS change cleared after the meets")

    for value, p in ((0, 22), (1, 23)):
        run.phase(f"clear meets APS change, enable at {value}")
        enable(value, "enable for the meet")
        meet(p, lambda: aps_change(p, 0x6600 | p), 0x100, value, f"APS change, enable {value}")
        meet(p, lambda: aps_change(p, 0x0066), 0x100, value, f"APS change, bit set, enable {value}")
        t, _ = clear(p, 0x100)
        if value:
            edge(t + 2, 0, "APS change cleared after the meets")

    # Hold every input idle for a long stretch with one pending bit
    stretch = 2500

    def idle(p, bits, value, what):
        if run.model.pending_mask != 1 << p or run.model.pending[p] != bits:
            raise AssertionError(f"{run.name}: {what}: pending bits are not path {p} alone")
        first = run.model.cycle
        run.cycles(stretch)
        steady(first, run.model.cycle, value, what)
        print(f"  {run.name}: {what}: alarm {value} from cycle {first} to {run.model.cycle - 1}")

    run.phase("idle, AIS change pending, enable at 0")
    enable(0, "enable cleared")
    n = fault_words(24)
    run.quiet(8)
    edge(n + 5, 1, "AIS raised before the idle stretch")
    idle(24, 0x01, 1, "idle, AIS change pending, enable 0")
    t, _ = clear(24, 0x010)
    edge(t + 2, 0, "AIS change cleared after the idle stretch")

    run.phase("idle, APS change pending, enable at 1")
    enable(1, "enable set")
    n = aps_change(25, 0x7007)
    run.quiet(8)
    edge(n + 5, 1, "APS change before the idle stretch")
    idle(25, 0x10, 1, "idle, APS change pending, enable 1")

    run.phase("idle, APS change pending, enable at 0")
    t, _ = enable(0, "enable cleared")
    edge(t + 3, 0, "enable cleared before the idle stretch")
    idle(25, 0x10, 0, "idle, APS change pending, enable 0")
    clear(25, 0x100)
    run.quiet(10)
    if PATHS > 64:
        sweep_alarm(run, enable, clear)


# Each path alone raises the alarm and drops it again, with an APS, AIS, RDI or CSF change in turn
def sweep_alarm(run, enable, clear):
    rng = run.rng
    model = run.model
    fault = local_fault_block()

    def alarm(c):
        return run.rows[c][2]["alarm"]

    def words(p):
        defects = model.defects[p]
        last = None
        for _ in range(3):
            lanes = run.data_lanes()
            kind = p % 4
            if kind == 0:
                lanes[rng.randrange(LANES)] = aps_block(0x3C00 | p, run.spare())
            elif kind == 1 and not defects & 1:
                lanes[rng.randrange(LANES)] = fault
            elif kind == 2:
                lanes[rng.randrange(LANES - 1)] = Basic(rdi=1 - (defects >> 2 & 1))
            elif kind == 3:
                lanes[rng.randrange(LANES)] = client_signal_block(0 if defects & 8 else CS_LF)
            last = run.send(p, lanes)
        return last

    run.phase("alarm from each path alone")
    if model.pending_mask:
        raise AssertionError(f"{run.name}: pending bits {model.pending_mask:#x} before the sweep")
    enable(1, "enable set for the sweep")
    for p in range(PATHS):
        first = model.cycle
        n = words(p)
        run.quiet(6)
        rise = [c for c in range(first, model.cycle) if alarm(c)]
        if not rise or rise[0] > n + 5 or not all(alarm(c) for c in range(rise[0], model.cycle)):
            raise AssertionError(f"{run.name}: path {p} alone does not hold the alarm from the word of cycle {n}")
        t, _ = clear(p, 0x1F0)
        if alarm(t + 1) != 1 or alarm(t + 2) != 0:
            raise AssertionError(f"{run.name}: the clear of path {p} in cycle {t} does not drop the alarm")
    enable(0, "enable cleared after the sweep")
    run.quiet(10)


# Status and report bits of the watched paths
LOOAM = 0x002
LOOAM_CHANGE = 0x020
OUT_RDI = 0x10 << 16
OUT_PENDING = 0x20 << 16


def test_looam(run):
    start(run, looam_limit=10)
    rng = run.rng
    fault = local_fault_block()
    run.watch = (40, 41, 42, 43, 44, 45, 46, 50, 51, 52, 60)
    run.ready = 1

    def plain(p):
        return run.send(p, run.data_lanes())

    def basic(p):
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES)] = Basic()
        return run.send(p, lanes)

    def faulty(p):
        lanes = run.data_lanes()
        lanes[rng.randrange(LANES)] = fault
        return run.send(p, lanes)

    def alarm(c):
        return run.rows[c][2]["alarm"]

    def words(p, first, last=None):
        last = run.model.cycle if last is None else last
        return [c for c in range(first, last)
                if run.rows[c][0].get("rx_valid") and run.rows[c][0].get("rx_path") == p]

    def count(p):
        return run.model.sink_word(p) >> 9 & 0x3FF

    # Cycles from first on at whose end a status or report bit of the path changes
    def edges(p, mask, first):
        return [c for c in range(first, run.model.cycle) if (run.trace[c][p] ^ run.trace[c - 1][p]) & mask]

    def expect_edges(p, mask, first, expected, what):
        found = edges(p, mask, first)
        if found != expected:
            raise AssertionError(f"{run.name}: {what}: path {p} bits {mask:#x} change at the end of cycles "
                                 f"{found}, expected {expected}")

    # Check that alarm is 0 from first and 1 from rise to the last cycle so far
    def expect_alarm(first, rise, what):
        wrong = [c for c in range(first, run.model.cycle) if alarm(c) != (rise is not None and c >= rise)]
        if wrong:
            raise AssertionError(f"{run.name}: {what}: alarm is {alarm(wrong[0])} in cycle {wrong[0]}, "
                                 f"expected a rise in cycle {rise}")

    def clear_pending(paths):
        run.requests([(1, status(p), 0x1F0) for p in paths])
        run.quiet(4)
        if run.model.pending_mask:
            raise AssertionError(f"{run.name}: pending bits left {run.model.pending_mask:#x}")

    # Send words of a path in the three cycles before a write and the two after it, then wait
    def write_across(p, value, make=None):
        t = run.model.cycle + 3
        for k in range(-3, 3):
            run.scheduled[t + k] = {"word": (p, make() if make else run.data_lanes())}
        run.cycles(3)
        run.write(LOOAM_LIMIT, value)
        run.quiet(8)
        return t

    run.phase("LOOAM set on four paths, two counting")
    for p in (40, 41, 42, 43, 44, 46):
        basic(p)
    for i in range(12):
        plain(40)
        plain(41)
        faulty(42)
        plain(46)
        if i < 3:
            plain(43)
        if i < 7:
            plain(44)
    run.quiet(10)
    if [p for p in (40, 41, 42, 46) if not run.model.defects[p] & LOOAM] or run.model.defects[42] != 3:
        raise AssertionError(f"{run.name}: LOOAM or AIS missing before the switch")
    run.read_paths(status, range(40, 47))
    clear_pending(range(40, 47))

    # Path 40 sends in every cycle across the write, so its word of cycle t-2 has stage 4 in cycle t+1 and
    # keeps LOOAM, and its word of cycle t-1 is the first to read the limit of 0
    run.phase("limit 0 written in mid-traffic")
    first = run.model.cycle
    run.traffic = lambda: (41, run.data_lanes()) if rng.random() < 0.5 else (42, [fault] + run.data_lanes()[1:])
    run.cycles(8)
    t = run.model.cycle + 3
    for k in range(-3, 3):
        run.scheduled[t + k] = {"word": (40, run.data_lanes())}
    run.cycles(3)
    run.write(LOOAM_LIMIT, 0)

    def mixed():
        p = rng.choice((40, 41, 42, 43, 44, 45))
        lanes = run.data_lanes()
        if p == 42:
            lanes[rng.randrange(LANES)] = fault
        return p, lanes

    run.traffic = mixed
    run.cycles(90)
    run.traffic = None
    run.quiet(10)
    if words(40, t - 3, t + 3) != list(range(t - 3, t + 3)):
        raise AssertionError(f"{run.name}: path 40 is not back to back across the write")
    cleared = {p: words(p, t - 1)[0] for p in (40, 41, 42)}
    for p, n in cleared.items():
        expect_edges(p, LOOAM, first, [n + 4], "LOOAM cleared by the first word at limit 0")
        expect_edges(p, LOOAM_CHANGE, first, [n + 4], "LOOAM change pending")
    for p in (40, 41):
        n = cleared[p]
        expect_edges(p, OUT_RDI, first, [n + 4], "RDI sent back follows SF")
        if edges(p, OUT_PENDING, first)[:1] != [n + 4]:
            raise AssertionError(f"{run.name}: no report pending for path {p} at the end of cycle {n + 4}")
        sent = [c for c in range(n + 5, run.model.cycle) if run.rows[c][2]["rpt_out_valid"]
                and run.rows[c][2]["rpt_out_path"] == p]
        if not sent or run.rows[sent[0]][2]["rpt_out_rdi"]:
            raise AssertionError(f"{run.name}: path {p} sent no report of RDI 0")
    expect_edges(42, OUT_RDI | OUT_PENDING, first, [], "AIS keeps SF")
    for p in (43, 44, 45):
        expect_edges(p, LOOAM | LOOAM_CHANGE, first, [], "counting path at limit 0")
    if count(44) < 10:
        raise AssertionError(f"{run.name}: path 44 counts only {count(44)} words")
    rise = min(cleared.values()) + 5
    expect_alarm(first, rise, "alarm follows the first LOOAM change")
    print(f"  {run.name}: limit 0 written in cycle {t}: LOOAM clears at the end of "
          + ", ".join(f"cycle {n + 4} (path {p})" for p, n in cleared.items()) + f", alarm from cycle {rise}")
    run.read_paths(status, range(40, 47))
    run.read_paths(report, (40, 41, 42))

    # A path that carries no word keeps its LOOAM state, and the tick keeps its defect second
    run.phase("L-2 no word, LOOAM kept at limit 0")
    run.write(DIAG_CTRL, 46)
    run.quiet(4)
    run.read(DIAG_DATA_LO)
    if not run.model.diag_data >> 19 & 1 or not run.model.defects[46] & LOOAM:
        raise AssertionError(f"{run.name}: path 46 lost its LOOAM state without a word")
    run.cycle(tick=1)
    run.quiet(3)
    run.read(status(46))
    if run.model.path_status(46) & 0x2002 != 0x2002:
        raise AssertionError(f"{run.name}: path 46 reads {run.model.path_status(46):#x} after the tick")
    clear_pending(range(40, 47))

    # Other paths fill stage 2 in every cycle, so the read copies the new state of path 43's next word
    run.phase("diagnostic copy of a word at limit 0")
    for _ in range(12):
        plain(43)
    run.write(LOOAM_LIMIT, 10)
    run.quiet(4)
    plain(43)
    run.quiet(4)
    run.write(LOOAM_LIMIT, 0)
    run.quiet(4)
    if not run.model.defects[43] & LOOAM:
        raise AssertionError(f"{run.name}: path 43 has no LOOAM before the copy")
    run.traffic = lambda: (rng.choice((41, 42, 44)), run.data_lanes())
    t = run.model.cycle
    run.scheduled[t + 1] = {"word": (43, run.data_lanes())}
    run.write(DIAG_CTRL, 43)
    run.cycles(6)
    run.traffic = None
    run.quiet(6)
    run.read(DIAG_CTRL)
    run.read(DIAG_DATA_LO)
    if not [e for e in run.events("diag_capture") if e[0] == t + 4 and e[2] == 43]:
        raise AssertionError(f"{run.name}: no copy of path 43's word in cycle {t + 4}")
    if run.model.diag_data >> 19 & 1 or run.model.diag_data >> 9 & 0x3FF != count(43):
        raise AssertionError(f"{run.name}: the copy shows {run.model.diag_data:#x}")
    clear_pending(range(40, 47))

    run.phase("1,100 words without OAM at limit 0")
    first = run.model.cycle
    for p in (50, 51, 52):
        basic(p)
    for i in range(1100):
        plain(50)
        plain(51)
        basic(52) if i == 800 else plain(52)
        if i == 1021:
            run.phase("L-3 count after 1,022 words")
            run.write(DIAG_CTRL, 50)
            run.quiet(4)
            run.read(DIAG_DATA_LO)
            if run.model.diag_data >> 9 & 0x7FF != 1022:
                raise AssertionError(f"{run.name}: 1,022 words leave the state {run.model.diag_data:#x}")
        if i % 300 == 299:
            run.read(status(50))
    run.quiet(8)
    for p in (50, 51, 52):
        expect_edges(p, LOOAM | LOOAM_CHANGE, first, [], "LOOAM at limit 0")
    expect_alarm(first, None, "no alarm at limit 0")
    if (count(50), count(51), count(52)) != (1023, 1023, 299):
        raise AssertionError(f"{run.name}: counts {count(50)}, {count(51)}, {count(52)}")
    run.write(DIAG_CTRL, 51)
    run.quiet(4)
    run.read(DIAG_DATA_LO)

    # Path 50 sends back to back across the write, and its word of cycle t-1 declares LOOAM
    run.phase("L-2 limit 0 to 1023 after a long run")
    first = run.model.cycle
    t = write_across(50, 1023)
    plain(52)
    plain(46)
    run.quiet(8)
    expect_edges(50, LOOAM, first, [t + 3], "LOOAM declared at 1023")
    expect_edges(52, LOOAM, first, [], "count below 1023")
    expect_edges(46, LOOAM | LOOAM_CHANGE, first, [], "LOOAM state kept through limit 0")
    expect_alarm(first, t + 4, "alarm from the LOOAM set at 1023")
    print(f"  {run.name}: limit 1023 written in cycle {t}: LOOAM set at the end of cycle {t + 3}")
    run.read_paths(status, (46, 50, 52))
    clear_pending(range(40, 53))

    run.phase("limit 0 to 500 on a count of 300")
    run.write(LOOAM_LIMIT, 0)
    run.quiet(4)
    first = run.model.cycle
    run.write(LOOAM_LIMIT, 500)
    run.quiet(4)
    before = count(52)
    sent = [plain(52) for _ in range(500 - before + 4)]
    run.quiet(8)
    n = sent[500 - before - 1]
    expect_edges(52, LOOAM, first, [n + 4], "LOOAM declared at 500")
    expect_alarm(first, n + 5, "alarm from the LOOAM set at 500")
    print(f"  {run.name}: count {before} at limit 500: LOOAM set by word {500 - before} at the end of cycle {n + 4}")
    run.read(status(52))
    clear_pending(range(40, 53))

    run.phase("limit 0 to 1 after a long run")
    run.write(LOOAM_LIMIT, 0)
    run.quiet(4)
    first = run.model.cycle
    run.write(LOOAM_LIMIT, 1)
    run.quiet(4)
    n = plain(51)
    basic(45)
    m = plain(45)
    run.quiet(8)
    expect_edges(51, LOOAM, first, [n + 4], "LOOAM declared at 1 on a count of 1023")
    expect_edges(45, LOOAM, first, [m + 4], "LOOAM declared at 1 on a count of 1")
    expect_alarm(first, n + 5, "alarm from the LOOAM set at 1")
    run.read_paths(status, (45, 51))
    clear_pending(range(40, 53))

    # Each bit of the limit alone must count as non-zero, on a count of 1023
    run.phase("each limit bit alone, count 1023")
    first = run.model.cycle
    expected = []
    for value in [0] + [limit for bit in range(10) for limit in (1 << bit, 0)]:
        run.write(LOOAM_LIMIT, value)
        run.quiet(4)
        expected.append(plain(51) + 4)
        run.quiet(4)
    expect_edges(51, LOOAM, first, expected, "LOOAM set by every limit bit and cleared at 0")
    run.write(LOOAM_LIMIT, 1)
    clear_pending(range(40, 53))

    # Path 41 sends in every cycle across the write, with LOOAM set and then cleared at the edge
    run.phase("limit 1 to 0, words back to back")
    first = run.model.cycle
    t = write_across(41, 0)
    expect_edges(41, LOOAM, first, [t + 1, t + 3], "LOOAM set at limit 1 and cleared at 0")
    run.read(status(41))
    clear_pending(range(40, 53))

    run.phase("partition reset in mid-traffic")
    run.traffic = RandomTraffic(run, paths=range(40, PATHS), basic_rate=0.05, fault_rate=0.02)
    run.cycles(120)
    if not run.model.pending_mask:
        raise AssertionError(f"{run.name}: no pending bit before the reset")
    run.reset()
    run.traffic = None

    run.phase("access in the first cycle after reset")
    first = run.model.cycle
    run.cycle(word=(60, run.data_lanes()), req=(0, LOOAM_LIMIT, 0))
    run.cycle()
    out = run.cycle()
    if not out["reg_rsp_valid"] or out["reg_rsp_rdata"] != 768:
        raise AssertionError(f"{run.name}: LOOAM_LIMIT reads {out['reg_rsp_rdata']} after the reset")
    sent = [first] + [plain(60) for _ in range(768)]
    run.quiet(8)
    expect_edges(60, LOOAM, first, [sent[767] + 4], "LOOAM at 768 after the reset")
    print(f"  {run.name}: after the reset the 768th word of path 60 sets LOOAM at the end of cycle {sent[767] + 4}")
    run.read(status(60))

    # Bits [31:10] of the write are ignored
    run.phase("write of 1,024 turns LOOAM off")
    run.write(LOOAM_LIMIT, 5)
    run.quiet(4)
    first = run.model.cycle
    plain(60)
    run.quiet(4)
    run.write(LOOAM_LIMIT, 0x400)
    run.read(LOOAM_LIMIT, expect=0)
    m = plain(60)
    run.quiet(8)
    expect_edges(60, LOOAM, first, [m + 4], "LOOAM cleared after a write of 1,024")
    run.read(status(60))

    run.phase("one-cycle reset, read right after")
    run.write(LOOAM_LIMIT, 0)
    run.reset(length=1, tick=0)
    run.cycle(word=(60, run.data_lanes()), req=(0, LOOAM_LIMIT, 0))
    run.cycles(3)
    run.read(status(60), expect=0)
    run.quiet(10)


TESTS = {
    "workload": (test_workload, 101),
    "forwarding": (test_forwarding, 102),
    "lanes": (test_lanes, 103),
    "tags": (test_tags, 104),
    "reports": (test_reports, 105),
    "defects": (test_defects, 106),
    "limits": (test_limits, 111),
    "diag": (test_diag, 107),
    "registers": (test_registers, 108),
    "reset": (test_reset, 109),
    "meets": (test_meets, 110),
    "aps_alarm": (test_aps_alarm, 112),
    "looam": (test_looam, 113),
}


def main():
    global PATHS, OUT_DIR, GENERATOR
    parser = argparse.ArgumentParser(description="Write the oam_group test cases.")
    parser.add_argument("names", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--paths", type=int, default=64, help="PATHS of the partition, 64 to 128 (default 64)")
    parser.add_argument("--out", help="case folder (default tests/cases/oam_group, with the number of paths "
                                      "added to the name for any other than 64)")
    args = parser.parse_args()
    names = args.names
    for name in names:
        if name not in TESTS:
            sys.exit(f"unknown test {name}; tests are {', '.join(TESTS)}")
    if not 64 <= args.paths <= 128:
        sys.exit("--paths must be 64 to 128")
    PATHS = args.paths
    folder = "oam_group" if PATHS == 64 else f"oam_group{PATHS}"
    OUT_DIR = args.out or os.path.join(HERE, "cases", folder)
    if PATHS != 64:
        GENERATOR = f"{GENERATOR} --paths {PATHS}"
    print(f"{PATHS} paths, cases in {os.path.relpath(OUT_DIR, ROOT)}", flush=True)
    for name in names or TESTS:
        function, seed = TESTS[name]
        began = time.time()
        print(f"{name}: building", flush=True)
        run = Run(name, seed)
        function(run)
        cycles = run.write_files()
        print(f"  {name}: far-end BIP8 sink checked {run.far_checks} source-built blocks")
        if run.held_back:
            print(f"  {name}: {run.held_back} basic OAM blocks held back behind one in lane 7")
        print(f"{name}: {cycles} cycles, {len(run.block_list)} blocks, "
              f"{time.time() - began:.1f} s", flush=True)


if __name__ == "__main__":
    main()
