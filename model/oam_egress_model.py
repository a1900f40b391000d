"""oam_egress top-level model"""

from dataclasses import dataclass

GROUPS = 8
BLOCK_ID = 0x4F414D01
PM_PERIOD_RESET = 999_999_999
OKAY = 0
SLVERR = 2

# Top register addresses
A_BLOCK_ID = 0x0000
A_IRQ_STATUS = 0x0004
A_IRQ_MASK = 0x0008
A_PM_PERIOD = 0x000C
A_PM_TICKS = 0x0010
PARTITION_BASE = 0x8000


def partition_address(group, offset):
    return PARTITION_BASE | group << 12 | offset


@dataclass
class Timing:
    """Choices that the specification leaves to the implementation.

    Delays are in core cycles. A test generator runs the model under several
    of these and keeps only the results that do not depend on them.
    """

    request_delay: int = 1        # AXI accept edge to the core-domain request
    spine_delay: int = 2          # core-domain request to partition 0's reg_req, one more per partition
    return_delay: int = 2         # partition response to the bridge
    response_delay: int = 1       # bridge to the AXI response flop
    reset_response_delay: int = 0  # core reset seen to the SLVERR response
    ready_delay: int = 0          # readies stay low this long after a reset
    divider_delay: int = 0        # extra cycles that the divider stays held
    stretch: int = 4              # AXI reset stretch after release
    alarm_delay: int = 2          # partition alarm to IRQ_STATUS
    irq_request: bool = False     # irq passes a core copy taken at the core edges that are not AXI rising edges
    tick_delay: int = 0           # tick counter wrap to partition 0's pm_tick
    merge: str = "buffered"       # outgoing report merge: buffered or granted
    merge_throttle: int = 1       # the merge moves a report every this many cycles
    first_turn: int = 0           # channel offered first after an AXI reset: 0 write, 1 read
    turn_in_busy: bool = False    # the turn also alternates while the slave is not offering
    turn_at_accept: bool = False  # the turn also alternates at the edge that accepts a transaction


class _Crossing:
    """A register request between the AXI slave and the core domain."""

    __slots__ = ("write", "addr", "wdata", "generation", "arrive")

    def __init__(self, write, addr, wdata, generation, arrive):
        self.write = write
        self.addr = addr
        self.wdata = wdata
        self.generation = generation
        self.arrive = arrive


class OamEgress:
    """Cycle model of oam_egress at its ports, built on eight OamGroup models.

    step() takes the top input ports of one core cycle (dict of port name to
    int; rxG_data as one 528-bit int) and returns the outputs seen during
    that cycle, then applies the clock edge that ends it. top_outputs()
    gives the outputs of the current cycle that the partitions do not drive
    (AXI, irq, axi_phase, report port), which never depend on the current
    inputs, so a bus master can react to them before the inputs are chosen.

    The streams, rpt_in_ready, the report steering and the reset timing are
    exact. Everything that the spine carries east reaches partition g g
    cycles after partition 0. AXI latency, the report merge, the alarm path
    and the tick path follow Timing, which the specification leaves open.
    paths is the partitions' PATHS, and every partition model is built with it.
    """

    def __init__(self, timing=None, group_factory=None, paths=64):
        if group_factory is None:
            from oam_group_model import OamGroup
            group_factory = OamGroup
        self.timing = timing or Timing()
        self.paths = paths
        self.groups = [group_factory(paths) for _ in range(GROUPS)]
        self.cycle = 0

        # Reset synchronizers and the spine's reset chain, taken as asserted at power-up
        # Each list holds the two synchronizer stages and the flop that applies the reset a cycle after the edge
        # copy, which the AXI ready outputs follow.
        self.core_sync = [0, 0, 0]
        self.axi_sync = [0, 0, 0]
        self.core_spine = [0] * (GROUPS + 1)
        self.held_history = [True] * 4
        self.divider = 0
        self.stretch_count = 0
        self.in_stretch = True
        self.ready_hold = 0

        # Output forcing flops, which follow the reset copies at AXI edges only
        self.ready_forced = True
        self.valid_forced = True

        # AXI slave, in the AXI domain
        self.slave_state = "idle"
        self.slave_write = 0
        self.slave_resp = OKAY
        self.slave_rdata = 0
        self.turn = self.timing.first_turn
        self.held_address = None
        self.held_data = None
        self.generation = 0
        self.inbox = None
        self.irq_flop = 0
        self.irq_request = 0

        # Bridge and spine, in the core domain
        self.crossing = []
        self.outstanding = None
        self.seq = 0
        self.spine_requests = []
        self.spine_responses = []

        # Top registers and PM tick
        self._core_reset_registers()
        self.alarm_history = [0] * 32
        self.tick_queue = []

        # Report port
        self.rpt_in_pipe = [None] * (GROUPS + 1)
        self.rpt_buffers = [None] * GROUPS
        self.rpt_out = None
        self.rpt_pointer = 0
        self.rpt_grant = -1
        self.group_outputs = [g.outputs() for g in self.groups]

    def _core_reset_registers(self):
        self.irq_mask = 0
        self.pm_period = PM_PERIOD_RESET
        self.pm_count = 0
        self.pm_ticks = 0

    # Reset and clock views during the current cycle
    def _core_reset(self):
        return not self.core_sync[2]

    def _axi_reset(self):
        return not self.axi_sync[2]

    def _edge_copy_reset(self):
        return not self.core_sync[1] or not self.axi_sync[1]

    def _held(self):
        t = self.timing
        return any(self.held_history[:1 + t.divider_delay])

    def _stretch(self):
        return self._axi_reset() or self._held() or self.stretch_count > 0

    def _ready_enable(self):
        if self.ready_forced or self.ready_hold:
            return False
        # An AXI edge that ends a cycle with either edge copy asserted takes no request
        if self._edge_copy_reset():
            return False
        if self.slave_state != "idle":
            return False
        # A request from before an AXI reset still owns the core side
        stale = any(c.generation != self.generation for c in self.crossing)
        if self.outstanding is not None and self.outstanding.generation != self.generation:
            stale = True
        return not stale

    def irq_status(self):
        return self.alarm_history[self.timing.alarm_delay]

    def top_outputs(self):
        ready = 1 if self._ready_enable() else 0
        write_turn = ready if self.turn == 0 else 0
        responding = self.slave_state == "resp" and not self.valid_forced
        out = {
            "s_axi_awready": write_turn if self.held_address is None else 0,
            "s_axi_wready": write_turn if self.held_data is None else 0,
            "s_axi_arready": ready - write_turn,
            "s_axi_bvalid": 1 if responding and self.slave_write else 0,
            "s_axi_bresp": self.slave_resp if self.slave_write else 0,
            "s_axi_rvalid": 1 if responding and not self.slave_write else 0,
            "s_axi_rresp": 0 if self.slave_write else self.slave_resp,
            "s_axi_rdata": 0 if self.slave_write else self.slave_rdata,
            "irq": 0 if self.valid_forced else self.irq_flop,
            "axi_phase": self.divider,
            "rpt_in_ready": 0 if self._core_reset() else 1,
        }
        if self.rpt_out is not None:
            group, path, rei, rdi = self.rpt_out
            out.update(rpt_out_valid=1, rpt_out_path=group << 7 | path,
                       rpt_out_rei=rei, rpt_out_rdi=rdi)
        else:
            out.update(rpt_out_valid=0, rpt_out_path=0, rpt_out_rei=0, rpt_out_rdi=0)
        return out

    # Outgoing report merge: which partitions see rpt_out_ready this cycle
    def _merge_ready(self):
        t = self.timing
        if self._core_reset():
            return [0] * GROUPS
        if t.merge == "buffered":
            return [0 if b is not None else 1 for b in self.rpt_buffers]
        ready = [0] * GROUPS
        if self.rpt_grant >= 0 and self.rpt_out is None and self.cycle % t.merge_throttle == 0:
            ready[self.rpt_grant] = 1
        return ready

    def step(self, inputs):
        get = inputs.get
        t = self.timing
        x = self.cycle
        core_reset = self._core_reset()
        stretch = self._stretch()
        phase = self.divider
        out = self.top_outputs()
        rpt_ready = self._merge_ready()

        # Partition inputs during this cycle
        # Partition g sees the reset, the tick and incoming reports g cycles after partition 0.
        self.tick_queue = [when for when in self.tick_queue if when > x - GROUPS]
        request = None
        if self.spine_requests and self.spine_requests[0][0] == x:
            request = self.spine_requests.pop(0)
        group_outputs = []
        for g, group in enumerate(self.groups):
            tick = 1 if x - g in self.tick_queue else 0
            report_in = self.rpt_in_pipe[1 + g]
            gin = {
                "rst_n": self.core_spine[1 + g],
                "rx_valid": get(f"rx{g}_valid", 0),
                "rx_path": get(f"rx{g}_path", 0),
                "rx_data": get(f"rx{g}_data", 0),
                "rpt_out_ready": rpt_ready[g],
                "pm_tick": tick,
            }
            if request is not None and request[1] == g:
                _, _, write, seq, offset, wdata = request
                gin.update(reg_req_valid=1, reg_req_write=write, reg_req_seq=seq,
                           reg_req_addr=offset, reg_req_wdata=wdata)
            if report_in is not None and report_in[0] == g:
                gin.update(rpt_in_valid=1, rpt_in_path=report_in[1],
                           rpt_in_rei=report_in[2], rpt_in_rdi=report_in[3])
            gout = group.step(gin)
            group_outputs.append(gout)
            out[f"tx{g}_valid"] = gout["tx_valid"]
            out[f"tx{g}_path"] = gout["tx_path"]
            out[f"tx{g}_data"] = gout["tx_data"]
        self.group_outputs = group_outputs

        self._edge_report_port(inputs, out, rpt_ready, group_outputs, core_reset)
        self._edge_registers(group_outputs, core_reset)
        self._edge_axi(inputs, out, stretch, core_reset)
        self._edge_resets(inputs, core_reset, phase)
        self.cycle += 1
        return out

    # Report port, at the end of the cycle
    def _edge_report_port(self, inputs, out, rpt_ready, group_outputs, core_reset):
        get = inputs.get
        t = self.timing
        taken = None
        if get("rpt_in_valid", 0) and out["rpt_in_ready"]:
            path = get("rpt_in_path", 0)
            taken = (path >> 7 & 7, path & 0x7F, get("rpt_in_rei", 0) & 0xF, get("rpt_in_rdi", 0) & 1)
        self.rpt_in_pipe = [taken] + self.rpt_in_pipe[:-1]

        if core_reset:
            self.rpt_buffers = [None] * GROUPS
            self.rpt_out = None
            self.rpt_pointer = 0
            self.rpt_grant = -1
            return
        offered = [(g, o["rpt_out_path"], o["rpt_out_rei"], o["rpt_out_rdi"])
                   if o["rpt_out_valid"] else None for g, o in enumerate(group_outputs)]
        free = self.rpt_out is None or get("rpt_out_ready", 0)
        moving = self.cycle % t.merge_throttle == 0
        if t.merge == "buffered":
            if free:
                self.rpt_out = None
                if moving:
                    for i in range(GROUPS):
                        g = (self.rpt_pointer + i) % GROUPS
                        if self.rpt_buffers[g] is not None:
                            self.rpt_out = self.rpt_buffers[g]
                            self.rpt_buffers[g] = None
                            self.rpt_pointer = (g + 1) % GROUPS
                            break
            for g in range(GROUPS):
                if offered[g] is not None and rpt_ready[g]:
                    self.rpt_buffers[g] = offered[g]
        else:
            if free:
                self.rpt_out = None
            for g in range(GROUPS):
                if offered[g] is not None and rpt_ready[g]:
                    self.rpt_out = offered[g]
                    self.rpt_pointer = (g + 1) % GROUPS
            self.rpt_grant = -1
            for i in range(GROUPS):
                g = (self.rpt_pointer + i) % GROUPS
                if offered[g] is not None and not rpt_ready[g]:
                    self.rpt_grant = g
                    break

    # Top registers, alarms and the tick counter, at the end of the cycle
    def _edge_registers(self, group_outputs, core_reset):
        t = self.timing
        alarms = 0
        for g, o in enumerate(group_outputs):
            alarms |= (o["alarm"] & 1) << g
        self.alarm_history = [alarms] + self.alarm_history[:-1]
        if core_reset:
            return
        if self.pm_count == self.pm_period:
            self.pm_count = 0
            self._tick()
        else:
            self.pm_count += 1

    def _tick(self):
        self.pm_ticks = (self.pm_ticks + 1) & 0xFFFFFFFF
        self.tick_queue.append(self.cycle + 1 + self.timing.tick_delay)

    def _top_access(self, write, addr, wdata):
        """Top register access in the core domain; returns (resp, rdata)."""
        addr &= 0xFFFC
        if addr == A_BLOCK_ID:
            value = BLOCK_ID
        elif addr == A_IRQ_STATUS:
            value = self.irq_status()
        elif addr == A_IRQ_MASK:
            if write:
                self.irq_mask = wdata & 0xFF
            value = self.irq_mask
        elif addr == A_PM_PERIOD:
            if write:
                self.pm_period = wdata & 0x3FFFFFFF
                self.pm_count = 0
            value = self.pm_period
        elif addr == A_PM_TICKS:
            value = self.pm_ticks
        else:
            return SLVERR, 0
        if write:
            return OKAY, 0
        return OKAY, value

    # AXI slave and bridge
    def _edge_axi(self, inputs, out, stretch, core_reset):
        get = inputs.get
        t = self.timing
        x = self.cycle

        # Core side: a core reset drops everything in flight and fails the waiting transaction
        if core_reset:
            self._core_reset_registers()
            self.spine_requests = []
            self.spine_responses = []
            self.tick_queue = []
            self.crossing = []
            self.outstanding = None
            if self.slave_state == "wait" and self.inbox is None:
                self.inbox = (x + 1 + t.reset_response_delay, SLVERR, 0, self.generation)
        else:
            # A request that reaches the core domain
            arrived = [c for c in self.crossing if c.arrive <= x]
            self.crossing = [c for c in self.crossing if c.arrive > x]
            for c in arrived:
                self.seq ^= 1
                if c.addr & PARTITION_BASE:
                    self.outstanding = c
                    group = c.addr >> 12 & 7
                    self.spine_requests.append(
                        (x + t.spine_delay + group, group, c.write, self.seq, c.addr & 0xFFF, c.wdata))
                else:
                    resp, rdata = self._top_access(c.write, c.addr, c.wdata)
                    self._respond(c, resp, rdata, x + 1 + t.response_delay)

            # A partition response on its way back to the bridge
            for g, o in enumerate(self.group_outputs):
                if o["reg_rsp_valid"]:
                    resp = SLVERR if o["reg_rsp_error"] else OKAY
                    rdata = 0 if o["reg_rsp_error"] else o["reg_rsp_rdata"]
                    self.spine_responses.append((x + t.return_delay, resp, rdata))
            while self.spine_responses and self.spine_responses[0][0] <= x:
                _, resp, rdata = self.spine_responses.pop(0)
                c = self.outstanding
                self.outstanding = None
                if c is not None:
                    self._respond(c, resp, rdata, x + 1 + t.response_delay)

        # AXI reset: the slave forgets its transaction
        if stretch and not self.in_stretch:
            self.generation += 1
        self.in_stretch = stretch

        # AXI edge at the end of this cycle
        held_next = self._held_after()
        next_divider = 0 if held_next else 1 - self.divider
        irq_wanted = 1 if self.irq_status() & self.irq_mask else 0
        irq_source = self.irq_request if t.irq_request else irq_wanted
        if next_divider == 1 and self.divider == 0:
            if stretch:
                self.slave_state = "idle"
                self.inbox = None
                self.irq_flop = 0
                self.turn = t.first_turn
                self.held_address = None
                self.held_data = None
            else:
                state = self.slave_state
                offering = out["s_axi_awready"] or out["s_axi_wready"] or out["s_axi_arready"]
                if state == "idle":
                    self._edge_requests(inputs, out)
                elif state == "wait":
                    inbox = self.inbox
                    if inbox is not None and inbox[0] <= x:
                        if inbox[3] == self.generation:
                            self.slave_state = "resp"
                            self.slave_resp = inbox[1]
                            self.slave_rdata = inbox[2] if not self.slave_write else 0
                        self.inbox = None
                elif state == "resp":
                    taken = get("s_axi_bready", 0) if self.slave_write else get("s_axi_rready", 0)
                    if taken:
                        self.slave_state = "idle"
                # The slave keeps the write turn while it holds one half of a write
                holding = self.held_address is not None or self.held_data is not None
                if not holding and ((offering and (self.slave_state == "idle" or t.turn_at_accept))
                                    or (not offering and t.turn_in_busy)):
                    self.turn ^= 1
                self.irq_flop = irq_source
        if self.divider or self._held() or (core_reset and self._axi_reset()):
            self.irq_request = 0 if core_reset else irq_wanted
        self.divider = next_divider

    def _edge_requests(self, inputs, out):
        get = inputs.get
        address_taken = out["s_axi_awready"] and get("s_axi_awvalid", 0)
        data_taken = out["s_axi_wready"] and get("s_axi_wvalid", 0)
        if address_taken:
            self.held_address = get("s_axi_awaddr", 0)
        if data_taken:
            self.held_data = get("s_axi_wdata", 0)

        # Accept a write at the handshake that completes it
        if (address_taken or data_taken) and self.held_address is not None and self.held_data is not None:
            self._accept(1, self.held_address, self.held_data)
            self.held_address = None
            self.held_data = None
        elif out["s_axi_arready"] and get("s_axi_arvalid", 0):
            self._accept(0, get("s_axi_araddr", 0), 0)

    def _accept(self, write, addr, wdata):
        t = self.timing
        self.slave_state = "wait"
        self.slave_write = write
        self.inbox = None
        self.crossing.append(_Crossing(write, addr & 0xFFFF, wdata & 0xFFFFFFFF,
                                       self.generation, self.cycle + 1 + t.request_delay))

    def _respond(self, crossing, resp, rdata, when):
        if crossing.generation != self.generation:
            return
        if self.slave_state == "wait" and self.inbox is None:
            self.inbox = (when, resp, rdata, crossing.generation)

    def _held_after(self):
        core = not self.core_sync[2]
        axi = not self.axi_sync[2]
        history = [core and axi] + self.held_history[:-1]
        return any(history[:1 + self.timing.divider_delay])

    # Reset synchronizers, stretch and spine register, at the end of the cycle
    def _edge_resets(self, inputs, core_reset, phase):
        t = self.timing
        axi_reset = self._axi_reset()
        stretch = self._stretch()

        # Load the forcing flops only at the end of a cycle with axi_phase 0, which is an AXI rising edge
        # or a cycle with the divider held
        if not phase:
            self.ready_forced = core_reset or stretch
            self.valid_forced = stretch
        if axi_reset or self._held():
            self.stretch_count = t.stretch
        elif self.stretch_count:
            self.stretch_count -= 1
        if core_reset or stretch:
            self.ready_hold = t.ready_delay
        elif self.ready_hold:
            self.ready_hold -= 1
        self.held_history = [core_reset and axi_reset] + self.held_history[:-1]
        self.core_spine = [self.core_sync[2]] + self.core_spine[:-1]
        self.core_sync = [inputs.get("rst_core_n", 1) & 1] + self.core_sync[:2]
        self.axi_sync = [inputs.get("rst_axi_n", 1) & 1] + self.axi_sync[:2]
