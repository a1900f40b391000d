"""OAM group partition model"""

from oam_lib import (
    APS, BASIC, CLIENT_SIGNAL, CS_LF, CS_RF, IDLE, LANE_BITS, LANE_MASK, LANES,
    LOCAL_FAULT, REI_LIMIT, block_info, inserted_block, popcount8,
    rewritten_block, word_of)

INPUT_PORTS = (
    "rst_n", "scan_en", "test_mode", "scan_in",
    "rx_valid", "rx_path", "rx_data",
    "reg_req_valid", "reg_req_write", "reg_req_seq", "reg_req_addr", "reg_req_wdata",
    "rpt_in_valid", "rpt_in_path", "rpt_in_rei", "rpt_in_rdi",
    "rpt_out_ready", "pm_tick")

OUTPUT_PORTS = (
    "tx_valid", "tx_path", "tx_data",
    "reg_rsp_valid", "reg_rsp_error", "reg_rsp_seq", "reg_rsp_rdata",
    "rpt_out_valid", "rpt_out_path", "rpt_out_rei", "rpt_out_rdi",
    "alarm", "scan_out")

# Partition register offsets
GROUP_INFO = 0x000
SRC_INTERVAL = 0x004
LOOAM_LIMIT = 0x008
TAG_ERRORS = 0x00C
DIAG_CTRL = 0x010
DIAG_DATA_LO = 0x014
DIAG_DATA_HI = 0x018
ALARM_STATUS = 0x01C
PATH_STATUS = 0x400
PATH_CONFIG = 0x600
BIP_ERRORS = 0x800
REI_COUNT = 0x804
PATH_REPORT = 0xC00

SRC_INTERVAL_RESET = 256
LOOAM_LIMIT_RESET = 768
COUNT_LIMIT = 1023
WAIT_LIMIT = 1024
MASK32 = 0xFFFFFFFF

# Sink state fields, in SRAM bit order
S_ACC, S_SYNCED, S_LOOAM_COUNT, S_LOOAM, S_AIS_COUNT, S_AIS, S_RDI_COUNT, S_RDI, \
    S_CSF_COUNT, S_CSF, S_APS_CANDIDATE, S_APS_REPEAT, S_APS_ACCEPTED = range(13)
SINK_LAYOUT = ((S_ACC, 0), (S_SYNCED, 8), (S_LOOAM_COUNT, 9), (S_LOOAM, 19),
               (S_AIS_COUNT, 20), (S_AIS, 22), (S_RDI_COUNT, 23), (S_RDI, 25),
               (S_CSF_COUNT, 26), (S_CSF, 28), (S_APS_CANDIDATE, 29),
               (S_APS_REPEAT, 45), (S_APS_ACCEPTED, 47))

# Source state fields, and a flag that only the model keeps for a carried block that the source rewrote
O_ACC, O_INTERVAL, O_CARRY_VALID, O_CARRY_SYNC, O_CARRY_FOLD, O_CARRY_PAYLOAD, O_CARRY_BUILT = range(7)
SOURCE_LAYOUT = ((O_ACC, 0), (O_INTERVAL, 8), (O_CARRY_VALID, 18),
                 (O_CARRY_SYNC, 19), (O_CARRY_FOLD, 21))

# Defect bits, also PATH_STATUS [3:0]
AIS_BIT, LOOAM_BIT, RDI_BIT, CSF_BIT = 1, 2, 4, 8
APS_PENDING = 0x10
# One-second flags, PATH_STATUS [15:12]
CURRENT_ERRORED, CURRENT_DEFECT, LAST_ERRORED, LAST_DEFECT = 1, 2, 4, 8


class Word:
    """One word in the pipeline and the results it carries."""

    __slots__ = ("cycle", "path", "data", "monitored", "infos", "basic",
                 "counter_update", "out_lanes", "out_data", "block_position",
                 "new_block", "block_bip", "source_block", "word_case",
                 "defects", "pending_set", "errored", "rei_increment",
                 "sf_changed", "sf", "carry_in", "carried_built", "built_lanes")

    def __init__(self, cycle, path, data, paths):
        self.cycle = cycle
        self.path = path
        self.data = data
        self.monitored = path < paths
        self.out_data = data
        self.source_block = False
        self.word_case = None
        self.built_lanes = set()
        self.counter_update = False
        if self.monitored:
            self.infos = [block_info((data >> (LANE_BITS * k)) & LANE_MASK)
                          for k in range(LANES)]
            self.basic = -1
            for k in range(LANES):
                if self.infos[k].kind == BASIC:
                    self.basic = k
                    self.counter_update = True
                    break


def _integrate(state, index, observed):
    """Three-in-a-row integration of one defect; index is the count field."""
    if observed == state[index + 1]:
        state[index] = 0
    else:
        count = state[index] + 1
        if count == 3:
            state[index + 1] = observed
            count = 0
        state[index] = count


class OamGroup:
    """Cycle-exact model of one oam_group partition at its ports.

    Usage::

        group = OamGroup(paths=64)
        outputs = group.step(inputs)

    step() takes the input port values of one core cycle (a dict of port
    name to int, names as in INPUT_PORTS) and returns the output port values
    seen during that same cycle (a dict, names as in OUTPUT_PORTS). It then
    applies the clock edge that ends the cycle, so the next call returns the
    outputs registered at that edge. Every output is a register, so the
    outputs of a cycle never depend on that cycle's inputs. A missing input
    is taken as 0, except rst_n, which is taken as 1. scan_en and test_mode
    must be 0 (functional mode only). outputs() returns the current outputs
    without a clock edge.

    A word on rx_* in the call for cycle n is returned on tx_* by the call
    for cycle n+8. Until the first word after construction leaves,
    tx_path and tx_data are unspecified at the ports (tx_defined is False
    and the model returns 0). SRAM contents are not modelled: after
    construction and after every reset all per-path state reads as zero,
    which is what the path valid flops make the ports show.

    Attributes for test generators: cycle (calls so far), tx_word (the Word
    on tx_* after the last call, or None), tx_defined, events (None, or a
    list that collects (cycle, kind, path, detail) tuples of notable cases:
    command meets, word cases, counter read waits, diagnostic captures).
    A Word's built_lanes are the output lanes that hold a block which the
    source rewrote or inserted, lane 0 included when such a block leaves
    the carry.
    Helpers: path_status(p), path_report(p), counters(p), sink_word(p),
    source_word(p) give the state after the last edge.
    """

    def __init__(self, paths=64):
        if not 64 <= paths <= 128:
            raise ValueError("PATHS must be 64 to 128")
        self.paths = paths
        self.cycle = 0
        self.events = None
        self.tx_defined = False
        self.tx_word = None
        self.tx_path = 0
        self.tx_data = 0
        self._reset()

    # Reset state
    def _reset(self):
        paths = self.paths
        self.pipe = [None] * 7
        self.tx_valid = 0
        self.tx_word = None
        self.sink = [[0] * 13 for _ in range(paths)]
        self.source = [[0] * 7 for _ in range(paths)]
        self.bip_count = [0] * paths
        self.rei_count = [0] * paths
        self.defects = [0] * paths
        self.pending = [0] * paths
        self.pending_mask = 0
        self.change_mask = 0
        self.flags = [0] * paths
        self.out_rei = [0] * paths
        self.out_rdi = [0] * paths
        self.out_pending_mask = 0
        self.in_rei = [0] * paths
        self.in_rdi = [0] * paths
        self.source_enable = [0] * paths
        self.src_interval = SRC_INTERVAL_RESET
        self.looam_limit = LOOAM_LIMIT_RESET
        self.aps_alarm_enable = 0
        self.tag_errors = 0
        self.diag_path = 0
        self.diag_select = 0
        self.diag_busy = 0
        self.diag_done = 0
        self.diag_error = 0
        self.diag_data = 0
        self.diag_start = 0
        self.diag_launch = None
        self.request = None
        self.counter_read = None
        self.response = None
        self.rsp = (0, 0, 0, 0)
        self.rpt_valid = 0
        self.rpt_path = 0
        self.rpt_rei = 0
        self.rpt_rdi = 0
        self.pointer = 0
        self.alarm = 0

    # Set a path's pending bits and the masks of paths with any pending bit and with a defect change pending
    def _set_pending(self, p, value):
        bit = 1 << p
        self.pending[p] = value
        self.pending_mask = self.pending_mask | bit if value else self.pending_mask & ~bit
        self.change_mask = self.change_mask | bit if value & ~APS_PENDING else self.change_mask & ~bit

    def _log(self, kind, path, detail=None):
        self.events.append((self.cycle, kind, path, detail))

    def outputs(self):
        valid, error, seq, rdata = self.rsp
        return {
            "tx_valid": self.tx_valid, "tx_path": self.tx_path, "tx_data": self.tx_data,
            "reg_rsp_valid": valid, "reg_rsp_error": error, "reg_rsp_seq": seq,
            "reg_rsp_rdata": rdata,
            "rpt_out_valid": self.rpt_valid, "rpt_out_path": self.rpt_path,
            "rpt_out_rei": self.rpt_rei, "rpt_out_rdi": self.rpt_rdi,
            "alarm": self.alarm, "scan_out": 0}

    # State views
    def path_status(self, p):
        return self.defects[p] | self.pending[p] << 4 | self.flags[p] << 12

    def path_report(self, p):
        return (self.out_rei[p] | self.out_rdi[p] << 4 | ((self.out_pending_mask >> p) & 1) << 5
                | self.in_rei[p] << 8 | self.in_rdi[p] << 12)

    def counters(self, p):
        return self.bip_count[p], self.rei_count[p]

    def sink_word(self, p):
        state = self.sink[p]
        return sum(state[field] << shift for field, shift in SINK_LAYOUT)

    def source_word(self, p):
        state = self.source[p]
        return sum(state[field] << shift for field, shift in SOURCE_LAYOUT)

    def diag_ctrl(self):
        return (self.diag_path | self.diag_select << 8 | self.diag_busy << 16
                | self.diag_done << 17 | self.diag_error << 18)

    # Stage 4: sink and source loops on the SRAM-held state
    def _stage4(self, word):
        p = word.path
        infos = word.infos
        folds = [info.fold for info in infos]
        basic = word.basic
        idle = -1
        aps = -1
        client = -1
        fault = 0
        for k in range(LANES):
            kind = infos[k].kind
            if kind == IDLE:
                if idle < 0:
                    idle = k
            elif kind == LOCAL_FAULT:
                fault = 1
            elif kind == APS:
                if aps < 0:
                    aps = k
            elif kind == CLIENT_SIGNAL:
                if client < 0:
                    client = k

        # Sink: BIP check and accumulate
        state = self.sink[p]
        old_defects = (state[S_AIS] | state[S_LOOAM] << 1 | state[S_RDI] << 2
                       | state[S_CSF] << 3)
        acc = state[S_ACC]
        bip_errors = 0
        if basic >= 0:
            for k in range(basic):
                acc ^= folds[k]
            rdi, rei, received = infos[basic].field
            if state[S_SYNCED]:
                bip_errors = popcount8(acc ^ received)
            acc = 0
            for k in range(basic + 1, LANES):
                acc ^= folds[k]
            state[S_SYNCED] = 1
            _integrate(state, S_RDI_COUNT, rdi)
            state[S_LOOAM_COUNT] = 0
            state[S_LOOAM] = 0
            self.bip_count[p] = (self.bip_count[p] + bip_errors) & MASK32
            self.rei_count[p] = (self.rei_count[p] + rei) & MASK32
        else:
            for f in folds:
                acc ^= f
            count = state[S_LOOAM_COUNT] + 1
            if count > COUNT_LIMIT:
                count = COUNT_LIMIT
            state[S_LOOAM_COUNT] = count
            # Limit 0 turns detection off and clears the state
            if not self.looam_limit:
                state[S_LOOAM] = 0
            elif count >= self.looam_limit:
                state[S_LOOAM] = 1
        state[S_ACC] = acc

        # Sink: defect integration and APS filter
        _integrate(state, S_AIS_COUNT, fault)
        if client >= 0:
            cs_type = infos[client].field
            _integrate(state, S_CSF_COUNT, 1 if cs_type in (CS_LF, CS_RF) else 0)
        aps_change = 0
        if aps >= 0:
            value = infos[aps].field
            if value == state[S_APS_CANDIDATE]:
                if state[S_APS_REPEAT] < 3:
                    state[S_APS_REPEAT] += 1
            else:
                state[S_APS_CANDIDATE] = value
                state[S_APS_REPEAT] = 1
            if state[S_APS_REPEAT] == 3 and value != state[S_APS_ACCEPTED]:
                state[S_APS_ACCEPTED] = value
                aps_change = APS_PENDING
        new_defects = (state[S_AIS] | state[S_LOOAM] << 1 | state[S_RDI] << 2
                       | state[S_CSF] << 3)
        old_sf = (old_defects | old_defects >> 1) & 1
        new_sf = (new_defects | new_defects >> 1) & 1
        word.defects = new_defects
        word.pending_set = (old_defects ^ new_defects) | aps_change
        word.errored = bip_errors > 0
        word.rei_increment = bip_errors
        word.sf_changed = old_sf != new_sf
        word.sf = new_sf

        # Source: word case
        source = self.source[p]
        out_acc = source[O_ACC]
        interval = source[O_INTERVAL]
        enabled = self.source_enable[p]
        carry = source[O_CARRY_VALID]
        due = basic < 0 and interval + 1 >= self.src_interval
        lanes = [(word.data >> (LANE_BITS * k)) & LANE_MASK for k in range(LANES)]
        carried = (source[O_CARRY_PAYLOAD] << 2) | source[O_CARRY_SYNC]
        out_folds = folds
        position = basic
        new_block = False
        word.carried_built = False
        word.carry_in = None
        if carry and idle >= 0:
            word.word_case = "delete"
            word.carried_built = source[O_CARRY_BUILT]
            lanes = [carried] + lanes[:idle] + lanes[idle + 1:]
            out_folds = [source[O_CARRY_FOLD]] + folds[:idle] + folds[idle + 1:]
            source[O_CARRY_VALID] = 0
            source[O_CARRY_BUILT] = False
            if 0 <= basic < idle:
                position = basic + 1
            detail = idle
        elif carry:
            word.word_case = "shift"
            word.carried_built = source[O_CARRY_BUILT]
            last = lanes[LANES - 1]
            lanes = [carried] + lanes[:LANES - 1]
            out_folds = [source[O_CARRY_FOLD]] + folds[:LANES - 1]
            source[O_CARRY_SYNC] = last & 3
            source[O_CARRY_FOLD] = 0 if basic == LANES - 1 else folds[LANES - 1]
            source[O_CARRY_PAYLOAD] = last >> 2
            source[O_CARRY_BUILT] = bool(enabled and basic == LANES - 1)
            if basic >= 0:
                position = basic + 1
            if basic == LANES - 1:
                word.carry_in = last
            detail = position
        elif enabled and due:
            new_block = True
            if idle >= 0:
                position = idle
                word.word_case = "replace"
            else:
                position = 0
                last = lanes[LANES - 1]
                lanes = [0] + lanes[:LANES - 1]
                out_folds = [0] + folds[:LANES - 1]
                source[O_CARRY_VALID] = 1
                source[O_CARRY_SYNC] = last & 3
                source[O_CARRY_FOLD] = folds[LANES - 1]
                source[O_CARRY_PAYLOAD] = last >> 2
                source[O_CARRY_BUILT] = False
                word.word_case = "insert"
            detail = position
        else:
            word.word_case = "pass"
            detail = position
        if self.events is not None and word.word_case != "pass":
            self._log(word.word_case, p, detail)

        # Source: BIP8 and interval count
        # Position LANES stands for the carry, whose BIP8 covers all eight output lanes and leaves a zero accumulator.
        if position >= 0:
            bip = out_acc
            for k in range(position):
                bip ^= out_folds[k]
            out_acc = 0
            for k in range(position + 1, LANES):
                out_acc ^= out_folds[k]
            interval = 0
            if enabled:
                word.source_block = True
                word.block_position = position
                word.new_block = new_block
                word.block_bip = bip
                if self.events is not None and not new_block:
                    self._log("rewrite", p, position)
        else:
            for f in out_folds:
                out_acc ^= f
            interval = interval + 1 if interval < COUNT_LIMIT else COUNT_LIMIT
        source[O_ACC] = out_acc
        source[O_INTERVAL] = interval
        word.out_lanes = lanes
        word.built_lanes = {0} if word.carried_built else set()
        if not word.source_block:
            word.out_data = word_of(lanes)

    # Register read of a flop register, or None for an error
    def _read_register(self, addr):
        a = addr & 0xFFC
        if a < 0x020:
            if a == GROUP_INFO:
                return self.paths & 0xFF
            if a == SRC_INTERVAL:
                return self.src_interval
            if a == LOOAM_LIMIT:
                return self.looam_limit
            if a == TAG_ERRORS:
                return self.tag_errors
            if a == DIAG_CTRL:
                return self.diag_ctrl()
            if a == DIAG_DATA_LO:
                return self.diag_data & MASK32
            if a == DIAG_DATA_HI:
                return self.diag_data >> 32
            return self.alarm | self.aps_alarm_enable << 8
        if a < 0x400 or a >= 0xE00:
            return None
        if a < 0x600:
            p = (a - 0x400) >> 2
            return self.path_status(p) if p < self.paths else None
        if a < 0x800:
            p = (a - 0x600) >> 2
            return self.source_enable[p] if p < self.paths else None
        if a >= 0xC00:
            p = (a - 0xC00) >> 2
            return self.path_report(p) if p < self.paths else None
        return None

    def _counter_path(self, addr):
        a = addr & 0xFFC
        if 0x800 <= a < 0xC00:
            return (a - 0x800) >> 3, (a >> 2) & 1
        return None

    # Register write; returns False for an error
    def _write_register(self, addr, data, commands):
        a = addr & 0xFFC
        if a < 0x020:
            if a == SRC_INTERVAL:
                self.src_interval = data & 0x3FF
            elif a == LOOAM_LIMIT:
                self.looam_limit = data & 0x3FF
            elif a == ALARM_STATUS:
                self.aps_alarm_enable = (data >> 8) & 1
            elif a == DIAG_CTRL:
                self.diag_path = data & 0x7F
                self.diag_select = (data >> 8) & 1
                self.diag_start = self.cycle - 1
                self.diag_launch = None
                self.diag_done = 0
                if self.diag_path < self.paths:
                    self.diag_busy = 1
                    self.diag_error = 0
                else:
                    self.diag_busy = 0
                    self.diag_error = 1
            return True
        if a < 0x400 or a >= 0xE00:
            return False
        if a < 0x600:
            p = (a - 0x400) >> 2
            if p >= self.paths:
                return False
            commands["clear"] = (p, (data >> 4) & 0x1F)
            return True
        if a < 0x800:
            p = (a - 0x600) >> 2
            if p >= self.paths:
                return False
            self.source_enable[p] = data & 1
            return True
        if a < 0xC00:
            return ((a - 0x800) >> 3) < self.paths
        return ((a - 0xC00) >> 2) < self.paths

    def _diag_capture(self, p):
        self.diag_data = self.source_word(p) if self.diag_select else self.sink_word(p)
        self.diag_done = 1
        self.diag_busy = 0
        self.diag_launch = None
        if self.events is not None:
            self._log("diag_capture", p, self.cycle)

    def step(self, inputs):
        outputs = self.outputs()
        self._edge(inputs)
        self.cycle += 1
        return outputs

    def _edge(self, inputs):
        get = inputs.get
        if get("scan_en", 0) or get("test_mode", 0):
            raise ValueError("the model covers functional mode only")
        if not get("rst_n", 1):
            self._reset()
            return
        cycle = self.cycle
        pipe = self.pipe
        events = self.events
        aps_alarm_enable = self.aps_alarm_enable
        commands = {}
        response = None

        # Flop register access and decode of a new request
        request = self.request
        write = None
        restart = False
        if request is not None and request[0] == cycle - 1:
            _, is_write, seq, addr, wdata = request
            counter = self._counter_path(addr)
            if is_write:
                write = (seq, addr, wdata)
                # A new read that starts at this edge abandons the old one, whose capture here is dropped.
                restart = addr & 0xFFC == DIAG_CTRL
            elif counter is not None and counter[0] < self.paths:
                self.counter_read = [cycle - 1, seq, counter[0], counter[1], None]
            else:
                value = self._read_register(addr)
                response = (1, 1, seq, 0) if value is None else (1, 0, seq, value & MASK32)

        # Report sender, with values during this cycle
        sent = -1
        if not self.rpt_valid or get("rpt_out_ready", 0):
            mask = self.out_pending_mask
            if mask:
                high = mask >> self.pointer
                if high:
                    sent = self.pointer + (high & -high).bit_length() - 1
                else:
                    sent = (mask & -mask).bit_length() - 1
                self.rpt_valid = 1
                self.rpt_path = sent
                self.rpt_rei = self.out_rei[sent]
                self.rpt_rdi = self.out_rdi[sent]
                self.pointer = sent + 1 if sent + 1 < self.paths else 0
            else:
                self.rpt_valid = 0
                self.rpt_path = 0
                self.rpt_rei = 0
                self.rpt_rdi = 0

        # Stage 5: incoming report read, fresh block, per-path commands
        back = pipe[3]
        if back is not None and back.monitored:
            p = back.path
            if back.source_block:
                lanes = back.out_lanes
                position = back.block_position
                rei = self.in_rei[p]
                rdi = self.in_rdi[p]
                if back.new_block:
                    lanes[position] = inserted_block(rdi, rei, back.block_bip)
                    back.built_lanes.add(position)
                elif position < LANES:
                    lanes[position] = rewritten_block(lanes[position], rdi, rei, back.block_bip)
                    back.built_lanes.add(position)
                else:
                    # A later word of the path reaches stage 4 only after this edge, so it finds the new carry.
                    carry = rewritten_block(back.carry_in, rdi, rei, back.block_bip)
                    self.source[p][O_CARRY_PAYLOAD] = carry >> 2
                back.out_data = word_of(lanes)
        else:
            back = None

        # Stage 4: the loops on SRAM state
        word = pipe[2]
        if word is not None and word.monitored:
            self._stage4(word)
            if self.diag_busy and word.path == self.diag_path and cycle >= self.diag_start + 2 and not restart:
                if self.diag_launch is not None and events is not None:
                    self._log("diag_copy_first", word.path)
                self._diag_capture(word.path)

        # Counter read slot and capture
        read = self.counter_read
        if read is not None:
            if read[4] is None:
                slot = pipe[0]
                if slot is None or not slot.counter_update:
                    read[4] = cycle + 2
                    if events is not None:
                        self._log("counter_read", read[2], cycle - read[0])
                elif cycle == read[0] + WAIT_LIMIT:
                    response = (1, 1, read[1], 0)
                    self.counter_read = None
                    if events is not None:
                        self._log("counter_timeout", read[2])
            if read[4] == cycle:
                value = self.rei_count[read[2]] if read[3] else self.bip_count[read[2]]
                response = (1, 0, read[1], value)
                self.counter_read = None

        # Diagnostic read: idle slot, capture and time-out
        if self.diag_busy and not restart:
            if self.diag_launch is None and cycle >= self.diag_start + 2:
                slot = pipe[0]
                if slot is None or not slot.monitored:
                    self.diag_launch = cycle + 2
                    if events is not None:
                        self._log("diag_launch", self.diag_path, cycle - self.diag_start)
            if self.diag_launch == cycle:
                self._diag_capture(self.diag_path)
            elif self.diag_launch is None and cycle == self.diag_start + WAIT_LIMIT + 1:
                self.diag_busy = 0
                self.diag_error = 1
                if events is not None:
                    self._log("diag_timeout", self.diag_path)

        # Register write, applied at the end of the cycle after the request
        if write is not None:
            seq, addr, wdata = write
            ok = self._write_register(addr, wdata, commands)
            response = (1, 0 if ok else 1, seq, 0)

        # Send and clear, then the pipeline's commands
        tick = get("pm_tick", 0)
        if sent >= 0:
            self.out_rei[sent] = 0
            self.out_pending_mask &= ~(1 << sent)
        clear = commands.get("clear")
        if back is not None:
            p = back.path
            old = self.defects[p]
            self.defects[p] = back.defects
            if events is not None and back.defects & ~old:
                self._log("defect_raise", p)
            pending = self.pending[p] | back.pending_set
            if clear is not None and clear[0] == p:
                if events is not None and clear[1] & back.pending_set:
                    self._log("w1c_meets_set", p)
                pending &= ~clear[1] | back.pending_set
                clear = None
            self._set_pending(p, pending)
            if back.rei_increment:
                rei = self.out_rei[p] + back.rei_increment
                self.out_rei[p] = rei if rei < REI_LIMIT else REI_LIMIT
            if back.sf_changed:
                self.out_rdi[p] = back.sf
            if back.rei_increment or back.sf_changed:
                self.out_pending_mask |= 1 << p
                if events is not None and sent == p:
                    self._log("send_meets_increment", p)
            if back.source_block:
                self.in_rei[p] = 0
            if tick and events is not None:
                if back.errored:
                    self._log("tick_meets_errored", p)
                if back.defects & ~old:
                    self._log("tick_meets_defect", p)
                if old and not back.defects:
                    self._log("tick_meets_defect_clear", p)
        if clear is not None:
            p, bits = clear
            self._set_pending(p, self.pending[p] & ~bits)

        # Incoming report
        if get("rpt_in_valid", 0):
            p = get("rpt_in_path", 0) & 0x7F
            if p < self.paths:
                if back is not None and back.source_block and back.path == p and events is not None:
                    self._log("report_meets_consume", p)
                rei = self.in_rei[p] + (get("rpt_in_rei", 0) & 0xF)
                self.in_rei[p] = rei if rei < REI_LIMIT else REI_LIMIT
                self.in_rdi[p] = get("rpt_in_rdi", 0) & 1

        # PM tick roll, then the flag sets of this edge
        flags = self.flags
        if tick:
            defects = self.defects
            for p in range(self.paths):
                f = flags[p]
                flags[p] = (f & 3) << 2 | (CURRENT_DEFECT if defects[p] else 0)
        if back is not None:
            p = back.path
            if back.errored:
                flags[p] |= CURRENT_ERRORED
            if back.defects:
                flags[p] |= CURRENT_DEFECT

        # Tag errors in stage 2
        slot = pipe[0]
        if slot is not None and not slot.monitored:
            self.tag_errors = (self.tag_errors + 1) & MASK32

        # Output register
        last = pipe[6]
        self.tx_word = last
        if last is not None:
            self.tx_valid = 1
            self.tx_path = last.path
            self.tx_data = last.out_data
            self.tx_defined = True
        else:
            self.tx_valid = 0

        # Stage 1 register
        pipe.pop()
        if get("rx_valid", 0):
            pipe.insert(0, Word(cycle, get("rx_path", 0) & 0x7F, get("rx_data", 0), self.paths))
        else:
            pipe.insert(0, None)

        # Request accepted while none is unanswered
        if response is not None:
            self.request = None
        if get("reg_req_valid", 0):
            if self.request is None and self.counter_read is None and response is None:
                self.request = (cycle, get("reg_req_write", 0) & 1, get("reg_req_seq", 0) & 1,
                                get("reg_req_addr", 0) & 0xFFF, get("reg_req_wdata", 0) & MASK32)
            elif events is not None:
                self._log("request_ignored", None)
        self.rsp = response if response is not None else (0, 0, 0, 0)
        # An APS change raises the alarm only while the enable was set during this cycle
        self.alarm = 1 if (self.pending_mask if aps_alarm_enable else self.change_mask) else 0
