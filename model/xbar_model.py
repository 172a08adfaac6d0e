"""Reference model of the Gyulani-XBAR crossbar and the checker of its traces."""

from __future__ import annotations

import bisect
import collections
import dataclasses

PORTS = 8
BYPASS_LATENCY = 6
MIN_DEPTH = 4
MAX_DEPTH = 8

ADDR_ID = 0x000
ADDR_PORT_ENABLE = 0x004
ADDR_GATE_CTRL = 0x008
ADDR_IDLE_THRESHOLD = 0x00C
ADDR_GATE_STATUS = 0x010
COUNTER_BASE = 0x100
COUNTER_NAMES = ("FLITS_OUT", "PACKETS_OUT", "BYPASS", "DROPS")
CONFIG_NAMES = ("PORT_ENABLE", "GATE_CTRL", "IDLE_THRESHOLD")

RESET_VALUES = {"PORT_ENABLE": 0xFF, "GATE_CTRL": 0x1, "IDLE_THRESHOLD": 0x10}
OKAY = 0
SLVERR = 2

# The specification gives no delay from a handshake to its counter increment,
# or from a tile's idle status to GATE_STATUS. We expect both to settle within
# these many clk cycles, and check a read exactly only after that.
COUNTER_SETTLE = 16
GATE_SETTLE = 8

# A configuration write applies within this many clk cycles of s_axil_bvalid.
CONFIG_APPLY = 4


def decode_address(addr):
    word = addr & 0xFFC
    if word == ADDR_ID:
        return "ID", None
    if word == ADDR_GATE_STATUS:
        return "GATE_STATUS", None
    for name, base in (("PORT_ENABLE", ADDR_PORT_ENABLE), ("GATE_CTRL", ADDR_GATE_CTRL),
                       ("IDLE_THRESHOLD", ADDR_IDLE_THRESHOLD)):
        if word == base:
            return name, None
    if COUNTER_BASE <= word < COUNTER_BASE + 16 * PORTS:
        offset = word - COUNTER_BASE
        return COUNTER_NAMES[(offset % 16) // 4], offset // 16
    return None, None


def counter_address(name, port):
    return COUNTER_BASE + 16 * port + 4 * COUNTER_NAMES.index(name)


def id_value(depth):
    return (0x5842 << 16) | (depth << 8) | PORTS


class RegisterFile:
    """Configuration registers as seen from the AXI4-Lite port."""

    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, addr, data, strb):
        name, _ = decode_address(addr)
        if name not in CONFIG_NAMES:
            return SLVERR
        mask = 0
        for lane in range(4):
            if strb >> lane & 1:
                mask |= 0xFF << (8 * lane)
        value = (self.values[name] & ~mask) | (data & mask)
        if name == "PORT_ENABLE":
            value &= 0xFF
        elif name == "GATE_CTRL":
            value &= 0x1
        else:
            value &= 0xFFFF
            value = max(value, 4)
        self.values[name] = value
        return OKAY


# Stimulus

@dataclasses.dataclass
class Flit:
    port: int
    index: int
    offer: int
    dest: int
    data: int
    keep: int
    last: bool


@dataclasses.dataclass
class Stimulus:
    flits: list
    ready: list
    writes: list
    reads: list
    core_release: int
    axil_release: int
    end: int

    def ready_masks(self):
        masks = [0xFF] * (self.end + 8)
        changes = sorted(self.ready, key=lambda change: change[0])
        for position, (cycle, mask) in enumerate(changes):
            stop = changes[position + 1][0] if position + 1 < len(changes) else len(masks)
            for edge in range(max(cycle, 0), min(stop, len(masks))):
                masks[edge] = mask
        return masks


def parse_stimulus(text):
    flits = [[] for _ in range(PORTS)]
    ready, writes, reads = [], [], []
    core_release = axil_release = end = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "flit" and len(fields) == 7:
                port = int(fields[2])
                if not 0 <= port < PORTS:
                    raise ValueError("port out of range")
                flits[port].append(Flit(port, len(flits[port]), int(fields[1]), int(fields[3]) & 7,
                                        int(fields[4], 16), int(fields[5], 16), fields[6] == "1"))
            elif fields[0] == "ready" and len(fields) == 3:
                ready.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "write" and len(fields) == 5:
                writes.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)))
            elif fields[0] == "read" and len(fields) == 3:
                reads.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "reset" and len(fields) == 3:
                core_release, axil_release = int(fields[1]), int(fields[2])
            elif fields[0] == "end" and len(fields) == 2:
                end = int(fields[1])
            else:
                raise ValueError("unknown record")
        except ValueError as problem:
            raise ValueError(f"stimulus line {number}: {problem}: {raw!r}") from None
    if core_release is None or end is None:
        raise ValueError("stimulus has no reset or end record")
    if axil_release % 2:
        raise ValueError("the AXI4-Lite reset must end on an axil_clk edge (even cycle)")
    seen = {}
    for stream in flits:
        for flit in stream:
            if flit.data in seen:
                raise ValueError(f"flit data {flit.data:016x} is not unique, so egress flits "
                                 "could not be traced to their source")
            seen[flit.data] = flit
    return Stimulus(flits, ready, writes, reads, core_release, axil_release, end)


def format_flit(flit):
    return (f"flit {flit.offer} {flit.port} {flit.dest} {flit.data:016x} "
            f"{flit.keep:02x} {int(flit.last)}")


# Trace

@dataclasses.dataclass
class Trace:
    core_release: int = None
    axil_release: int = None
    end: int = None
    ingress: list = dataclasses.field(default_factory=list)
    egress: list = dataclasses.field(default_factory=list)
    waits: list = dataclasses.field(default_factory=list)
    write_requests: list = dataclasses.field(default_factory=list)
    write_addresses: list = dataclasses.field(default_factory=list)
    write_data: list = dataclasses.field(default_factory=list)
    write_responses: list = dataclasses.field(default_factory=list)
    read_requests: list = dataclasses.field(default_factory=list)
    read_addresses: list = dataclasses.field(default_factory=list)
    read_data: list = dataclasses.field(default_factory=list)


def parse_trace(text):
    trace = Trace()
    for number, raw in enumerate(text.splitlines(), 1):
        fields = raw.split()
        if not fields:
            continue
        try:
            kind = fields[0]
            values = fields[1:]
            if kind == "RESET" and len(values) == 2:
                trace.core_release, trace.axil_release = int(values[0]), int(values[1])
            elif kind == "IN" and len(values) == 6:
                trace.ingress.append((int(values[0]), int(values[1]), int(values[2], 16),
                                      int(values[3], 16), values[4] == "1", int(values[5])))
            elif kind in ("OUT", "OW") and len(values) == 5:
                record = (int(values[0]), int(values[1]), int(values[2], 16),
                          int(values[3], 16), values[4] == "1")
                (trace.egress if kind == "OUT" else trace.waits).append(record)
            elif kind == "WREQ" and len(values) == 1:
                trace.write_requests.append(int(values[0]))
            elif kind == "AW" and len(values) == 2:
                trace.write_addresses.append((int(values[0]), int(values[1], 16)))
            elif kind == "W" and len(values) == 3:
                trace.write_data.append((int(values[0]), int(values[1], 16), int(values[2], 16)))
            elif kind == "B" and len(values) == 2:
                trace.write_responses.append((int(values[0]), int(values[1])))
            elif kind == "RREQ" and len(values) == 1:
                trace.read_requests.append(int(values[0]))
            elif kind == "AR" and len(values) == 2:
                trace.read_addresses.append((int(values[0]), int(values[1], 16)))
            elif kind == "R" and len(values) == 3:
                trace.read_data.append((int(values[0]), int(values[1], 16), int(values[2])))
            elif kind == "END" and len(values) == 1:
                trace.end = int(values[0])
            else:
                raise ValueError("unknown record")
        except ValueError:
            raise ValueError(f"trace line {number} not understood: {raw!r}") from None
    return trace


# Cycle model

class _Ingress:
    def __init__(self, depth):
        self.skid = collections.deque()
        self.stage0 = None
        self.stage1 = None
        self.stage2 = None
        self.ready = False
        self.credits = [depth] * PORTS
        self.first = True
        self.dest = 0
        self.drop = False

    def empty(self):
        return not self.skid and self.stage0 is None and self.stage1 is None and self.stage2 is None


class _Egress:
    def __init__(self):
        self.buffers = [collections.deque() for _ in range(PORTS)]
        self.skid = collections.deque()
        self.room = True
        self.owner = None
        self.pointer = 0


class XbarModel:
    """Cycle model of the planned pipeline, giving one legal trace for a stimulus.

    The stages follow the plan (I0 to I2, the repeater, E0 and E1 with a
    two-entry egress skid), and the testbench's driving rules are the same as
    in the SystemVerilog harness. Where the specification leaves timing free,
    this model makes one choice, so its trace is an example and not the answer.
    """

    def __init__(self, stimulus, depth=6):
        if not MIN_DEPTH <= depth <= MAX_DEPTH:
            raise ValueError("crosspoint depth must be 4 to 8")
        self.stimulus = stimulus
        self.depth = depth

    def run(self):
        stim = self.stimulus
        depth = self.depth
        core_start = stim.core_release + 4
        axil_start = stim.axil_release
        ready_masks = stim.ready_masks()
        lines = [f"RESET {stim.core_release} {stim.axil_release}"]

        ingress = [_Ingress(depth) for _ in range(PORTS)]
        egress = [_Egress() for _ in range(PORTS)]
        repeater = [None] * PORTS
        edge0 = [None] * PORTS
        credit_wires = [[0] * PORTS for _ in range(PORTS)]
        gated = [False] * PORTS
        idle_count = [0] * PORTS
        registers = RegisterFile()
        core_enable = registers.values["PORT_ENABLE"]
        events = {name: [[] for _ in range(PORTS)] for name in COUNTER_NAMES}

        # testbench state
        queues = [collections.deque(stream) for stream in stim.flits]
        writes = collections.deque(stim.writes)
        reads = collections.deque(stim.reads)
        write_active = None
        read_active = None
        write_busy = read_busy = False
        write_free_from = 0
        read_free_from = 0

        # AXI4-Lite slave state
        write_ready = read_ready = False
        bvalid = rvalid = False
        bresp = rresp = 0
        rdata = 0

        def counter_value(name, port, edge):
            return sum(1 for event in events[name][port] if event <= edge - 2) & 0xFFFFFFFF

        def read_register(addr, edge):
            name, port = decode_address(addr)
            if name is None:
                return 0, SLVERR
            if name == "ID":
                return id_value(depth), OKAY
            if name == "GATE_STATUS":
                return sum(1 << tile for tile in range(PORTS) if gated[tile]), OKAY
            if name in CONFIG_NAMES:
                return registers.values[name], OKAY
            return counter_value(name, port, edge), OKAY

        for edge in range(stim.end):
            # testbench drives for this edge
            offered = [None] * PORTS
            for port in range(PORTS):
                if queues[port] and queues[port][0].offer <= edge:
                    offered[port] = queues[port][0]
            mask = ready_masks[edge]
            if not write_busy and writes and writes[0][0] <= edge and edge >= write_free_from:
                write_active = writes.popleft()
                write_busy = True
                lines.append(f"WREQ {edge}")
            if not read_busy and reads and reads[0][0] <= edge and edge >= read_free_from:
                read_active = reads.popleft()
                read_busy = True
                lines.append(f"RREQ {edge}")

            # stream handshakes
            accepted = [None] * PORTS
            for port in range(PORTS):
                unit = ingress[port]
                if offered[port] and unit.ready and not gated[port] and edge >= core_start:
                    flit = offered[port]
                    accepted[port] = flit
                    lines.append(f"IN {edge} {port} {flit.data:016x} {flit.keep:02x} {int(flit.last)} {flit.dest}")
            for port in range(PORTS):
                skid = egress[port].skid
                if skid:
                    flit = skid[0]
                    record = f"{edge} {port} {flit.data:016x} {flit.keep:02x} {int(flit.last)}"
                    if mask >> port & 1:
                        lines.append("OUT " + record)
                        skid.popleft()
                        events["FLITS_OUT"][port].append(edge)
                        if flit.last:
                            events["PACKETS_OUT"][port].append(edge)
                    else:
                        lines.append("OW " + record)

            # AXI4-Lite slave on axil_clk edges
            if edge % 2 == 0:
                write_taken = write_active is not None and write_ready
                read_taken = read_active is not None and read_ready
                if bvalid:
                    lines.append(f"B {edge} {bresp}")
                    bvalid = False
                    write_busy = False
                    write_free_from = edge + 1
                if rvalid:
                    lines.append(f"R {edge} {rdata:08x} {rresp}")
                    rvalid = False
                    read_busy = False
                    read_free_from = edge + 1
                if read_taken:
                    _, addr = read_active
                    lines.append(f"AR {edge} {addr:03x}")
                    rdata, rresp = read_register(addr, edge)
                    rvalid = True
                    read_active = None
                if write_taken:
                    _, addr, data, strb = write_active
                    lines.append(f"AW {edge} {addr:03x}")
                    lines.append(f"W {edge} {data:08x} {strb:x}")
                    bresp = registers.write(addr, data, strb)
                    bvalid = True
                    write_active = None
                slave_awake = edge >= axil_start + 6
                write_ready = (slave_awake and write_active is not None and not write_taken
                               and not write_ready and not bvalid)
                read_ready = (slave_awake and read_active is not None and not read_taken
                              and not read_ready and not rvalid)

            if edge < core_start:
                continue

            # idle and clock gating, from the state before this edge
            wake = [offered[tile] is not None for tile in range(PORTS)]
            busy = [False] * PORTS
            for source in range(PORTS):
                stage2 = ingress[source].stage2
                if stage2 is not None and not stage2["drop"]:
                    wake[stage2["dest"]] = True
                for flit in (repeater[source], edge0[source]):
                    if flit is not None:
                        busy[flit["dest"]] = True
            for tile in range(PORTS):
                unit = ingress[tile]
                port_egress = egress[tile]
                idle = (not wake[tile] and not busy[tile] and unit.empty()
                        and all(credit == depth for credit in unit.credits)
                        and not any(credit_wires[source][tile] for source in range(PORTS))
                        and not any(credit_wires[tile])
                        and not port_egress.skid and not any(port_egress.buffers))
                if wake[tile]:
                    gated[tile] = False
                    idle_count[tile] = 0
                elif idle:
                    idle_count[tile] += 1
                    if registers.values["GATE_CTRL"] and idle_count[tile] >= registers.values["IDLE_THRESHOLD"]:
                        gated[tile] = True
                else:
                    idle_count[tile] = 0
                if not registers.values["GATE_CTRL"]:
                    gated[tile] = False

            # egress arbitration and skid
            new_credit_wires = [[0] * PORTS for _ in range(PORTS)]
            for port in range(PORTS):
                unit = egress[port]
                arriving = {source: edge0[source] for source in range(PORTS)
                            if edge0[source] is not None and edge0[source]["dest"] == port}
                grant = None
                if unit.room:
                    if unit.owner is None:
                        if not any(unit.buffers):
                            source = _round_robin(unit.pointer, arriving)
                            if source is not None:
                                grant = (source, "bypass")
                        else:
                            source = _round_robin(unit.pointer, [s for s in range(PORTS) if unit.buffers[s]])
                            grant = (source, "buffer")
                    elif unit.buffers[unit.owner]:
                        grant = (unit.owner, "buffer")
                    elif unit.owner in arriving:
                        grant = (unit.owner, "bypass")
                if grant is not None:
                    source, kind = grant
                    if kind == "bypass":
                        entry = arriving.pop(source)
                        events["BYPASS"][port].append(edge)
                    else:
                        entry = unit.buffers[source].popleft()
                    unit.skid.append(entry["flit"])
                    new_credit_wires[port][source] = 1
                    if entry["flit"].last:
                        unit.owner = None
                        unit.pointer = (source + 1) % PORTS
                    else:
                        unit.owner = source
                for source, entry in arriving.items():
                    if len(unit.buffers[source]) >= depth:
                        raise RuntimeError(f"crosspoint buffer {source} at port {port} overflowed")
                    unit.buffers[source].append(entry)
                unit.room = len(unit.skid) <= 1

            # row bus
            edge0 = list(repeater)
            repeater = [None] * PORTS

            # ingress pipelines
            for source in range(PORTS):
                unit = ingress[source]
                stage2_moves = False
                if unit.stage2 is not None:
                    if unit.stage2["drop"]:
                        stage2_moves = True
                    elif unit.credits[unit.stage2["dest"]] > 0:
                        stage2_moves = True
                        unit.credits[unit.stage2["dest"]] -= 1
                        repeater[source] = unit.stage2
                for port in range(PORTS):
                    unit.credits[port] += credit_wires[port][source]
                stage1_moves = unit.stage1 is not None and (unit.stage2 is None or stage2_moves)
                stage0_moves = unit.stage0 is not None and (unit.stage1 is None or stage1_moves)
                if stage1_moves:
                    unit.stage2 = unit.stage1
                elif stage2_moves:
                    unit.stage2 = None
                if stage0_moves:
                    flit = unit.stage0
                    if unit.first:
                        unit.dest = flit.dest
                        unit.drop = not (core_enable >> flit.dest & 1)
                    if unit.drop:
                        events["DROPS"][source].append(edge)
                    unit.first = flit.last
                    unit.stage1 = {"flit": flit, "dest": unit.dest, "drop": unit.drop}
                elif stage1_moves:
                    unit.stage1 = None
                stage0_free = unit.stage0 is None or stage0_moves
                if stage0_free:
                    unit.stage0 = unit.skid.popleft() if unit.skid else None
                if accepted[source] is not None:
                    if unit.stage0 is None:
                        unit.stage0 = accepted[source]
                    else:
                        unit.skid.append(accepted[source])
                unit.ready = len(unit.skid) < 2

            credit_wires = new_credit_wires
            core_enable = registers.values["PORT_ENABLE"]

            # testbench takes handshakes
            for port in range(PORTS):
                if accepted[port] is not None:
                    queues[port].popleft()

        lines.append(f"END {stim.end}")
        return lines


def _round_robin(pointer, candidates):
    for step in range(PORTS):
        source = (pointer + step) % PORTS
        if source in candidates:
            return source
    return None


# Checker

@dataclasses.dataclass
class CheckResult:
    errors: list
    stats: dict

    @property
    def passed(self):
        return not self.errors


class _Record:
    __slots__ = ("flit", "packet", "accept", "offer_edge", "depart", "dropped",
                 "stage_bound", "unstalled")

    def __init__(self, flit):
        self.flit = flit
        self.packet = None
        self.accept = None
        self.offer_edge = None
        self.depart = None
        self.dropped = False
        self.stage_bound = None
        self.unstalled = False


class _Packet:
    __slots__ = ("order", "port", "records", "dest", "may_deliver", "may_drop", "delivered")

    def __init__(self, order, port, records):
        self.order = order
        self.port = port
        self.records = records
        self.dest = records[0].flit.dest
        self.may_deliver = True
        self.may_drop = False
        self.delivered = 0


class Checker:
    """Judges a trace of xbar_top against the specification for one stimulus.

    Content, order, packet integrity, drops and counters are predicted exactly.
    Where the specification leaves timing or arbitration free, a rule is
    checked only where the trace proves that its condition held, so every
    allowed outcome passes.
    """

    def __init__(self, stimulus, trace, max_errors=50):
        self.stim = stimulus
        self.trace = trace
        self.max_errors = max_errors
        self.errors = []
        self.stats = collections.Counter()
        self.depth = None
        self.history = {name: [] for name in CONFIG_NAMES}
        self.counter_reads = []
        self.status_reads = []

    def error(self, message):
        if len(self.errors) < self.max_errors:
            self.errors.append(message)
        elif len(self.errors) == self.max_errors:
            self.errors.append("further errors suppressed")

    def run(self):
        trace = self.trace
        if trace.end is None:
            self.error("trace has no END record, so the simulation did not finish")
        if trace.core_release != self.stim.core_release or trace.axil_release != self.stim.axil_release:
            self.error("trace RESET record does not match the stimulus")
            return CheckResult(self.errors, dict(self.stats))
        self.ready_masks = self.stim.ready_masks()
        self.check_registers()
        depth = self.depth if self.depth is not None else MIN_DEPTH
        self.check_ingress()
        self.decide_enables()
        self.check_egress()
        self.check_holds()
        self.bound_ingress_stages(depth)
        self.check_latency()
        self.check_arbitration()
        self.check_ingress_timing()
        self.check_counters()
        self.check_gate_status()
        return CheckResult(self.errors, dict(self.stats))

    # registers

    def check_registers(self):
        stim, trace = self.stim, self.trace
        axil_start = stim.axil_release + 8
        writes = []
        for number, request in enumerate(stim.writes):
            if number >= len(trace.write_responses) or number >= len(trace.write_addresses) \
                    or number >= len(trace.write_data) or number >= len(trace.write_requests):
                self.error(f"write {number} to {request[1]:03x} did not complete")
                break
            requested = trace.write_requests[number]
            accept_edge, addr = trace.write_addresses[number]
            data_edge, data, strb = trace.write_data[number]
            response_edge, response = trace.write_responses[number]
            if (addr, data, strb) != request[1:]:
                self.error(f"write {number}: harness sent {addr:03x} {data:08x} {strb:x}, stimulus says "
                           f"{request[1]:03x} {request[2]:08x} {request[3]:x}")
            if data_edge != accept_edge:
                self.error(f"write {number}: awready at edge {accept_edge} and wready at {data_edge} "
                           "did not rise together")
            seen = requested + (requested % 2)
            expected = max(seen + 2, axil_start)
            if accept_edge != expected:
                self.error(f"write {number} to {addr:03x}: accepted at edge {accept_edge}, expected {expected} "
                           f"(valid from edge {requested})")
            if response_edge != accept_edge + 2:
                self.error(f"write {number}: response at edge {response_edge}, expected {accept_edge + 2}")
            writes.append((accept_edge, addr, data, strb, response))
        reads = []
        for number, request in enumerate(stim.reads):
            if number >= len(trace.read_data) or number >= len(trace.read_addresses) \
                    or number >= len(trace.read_requests):
                self.error(f"read {number} of {request[1]:03x} did not complete")
                break
            requested = trace.read_requests[number]
            accept_edge, addr = trace.read_addresses[number]
            data_edge, data, response = trace.read_data[number]
            if addr != request[1]:
                self.error(f"read {number}: harness sent {addr:03x}, stimulus says {request[1]:03x}")
            seen = requested + (requested % 2)
            expected = max(seen + 2, axil_start)
            if accept_edge != expected:
                self.error(f"read {number} of {addr:03x}: accepted at edge {accept_edge}, expected {expected} "
                           f"(valid from edge {requested})")
            if data_edge != accept_edge + 2:
                self.error(f"read {number}: data at edge {data_edge}, expected {accept_edge + 2}")
            reads.append((accept_edge, addr, data, response))
        if len(trace.write_responses) > len(stim.writes) or len(trace.read_data) > len(stim.reads):
            self.error("trace has more AXI4-Lite responses than requests")

        # replay in edge order; a read sees the value from before a write on the same edge
        registers = RegisterFile()
        operations = [(edge, 1, "write", item) for (edge, *item) in writes]
        operations += [(edge, 0, "read", item) for (edge, *item) in reads]
        for edge, _, kind, item in sorted(operations, key=lambda op: (op[0], op[1])):
            if kind == "write":
                addr, data, strb, response = item
                expected = registers.write(addr, data, strb)
                if response != expected:
                    self.error(f"write to {addr:03x} at edge {edge}: response {response}, expected {expected}")
                name, _ = decode_address(addr)
                if name in CONFIG_NAMES:
                    self.history[name].append((edge, registers.values[name]))
                continue
            addr, data, response = item
            name, port = decode_address(addr)
            self.stats["register reads"] += 1
            if name is None:
                if (data, response) != (0, SLVERR):
                    self.error(f"read of unmapped {addr:03x} at edge {edge}: {data:08x} resp {response}, "
                               "expected 0 with SLVERR")
                continue
            if response != OKAY:
                self.error(f"read of {name} at edge {edge}: response {response}, expected OKAY")
            if name == "ID":
                depth = data >> 8 & 0xFF
                if data >> 16 != 0x5842 or data & 0xFF != PORTS or not MIN_DEPTH <= depth <= MAX_DEPTH:
                    self.error(f"ID read {data:08x}, expected 5842_DD08 with DD from 04 to 08")
                elif self.depth is None:
                    self.depth = depth
                elif self.depth != depth:
                    self.error(f"ID changed from depth {self.depth} to {depth}")
            elif name in CONFIG_NAMES:
                if data != registers.values[name]:
                    self.error(f"read of {name} at edge {edge}: {data:08x}, expected {registers.values[name]:08x}")
            elif name == "GATE_STATUS":
                self.status_reads.append((edge, data))
            else:
                self.counter_reads.append((edge, name, port, data))
        if self.depth is None:
            self.error("no ID read gave the crosspoint depth")

    def config_values(self, name, start, stop):
        """Values of a configuration register that may act anywhere in [start, stop]."""
        history = self.history[name]
        current = RESET_VALUES[name]
        values = set()
        for edge, value in history:
            if edge + CONFIG_APPLY <= start:
                current = value
            elif edge <= stop:
                values.add(value)
        values.add(current)
        return values

    # ingress

    def check_ingress(self):
        stim = self.stim
        self.records = [[_Record(flit) for flit in stream] for stream in stim.flits]
        self.by_data = {}
        for stream in self.records:
            for record in stream:
                self.by_data[record.flit.data] = record
        per_port = [[] for _ in range(PORTS)]
        for event in sorted(self.trace.ingress):
            per_port[event[1]].append(event)
        for port in range(PORTS):
            stream = self.records[port]
            events = per_port[port]
            previous_accept = None
            for position, event in enumerate(events):
                edge, _, data, keep, last, dest = event
                if position >= len(stream):
                    self.error(f"ingress {port}: extra handshake at edge {edge}")
                    break
                record = stream[position]
                flit = record.flit
                if (data, keep, last, dest) != (flit.data, flit.keep, flit.last, flit.dest):
                    self.error(f"ingress {port} flit {position}: harness drove {data:016x}, stimulus says {flit.data:016x}")
                if previous_accept is not None and edge <= previous_accept:
                    self.error(f"ingress {port}: two handshakes at edge {edge}")
                record.offer_edge = flit.offer if previous_accept is None else max(flit.offer, previous_accept + 1)
                if edge < record.offer_edge:
                    self.error(f"ingress {port} flit {position}: accepted at {edge} before it was offered")
                record.accept = edge
                previous_accept = edge
            missing = len(stream) - len(events)
            if missing > 0:
                self.error(f"ingress {port}: {missing} of {len(stream)} flits were never accepted")
            self.stats["flits accepted"] += min(len(events), len(stream))

        self.packets = []
        for port in range(PORTS):
            current = []
            for record in self.records[port]:
                current.append(record)
                if record.flit.last:
                    self.packets.append(_Packet(len(self.packets), port, current))
                    current = []
            if current:
                self.packets.append(_Packet(len(self.packets), port, current))
        for packet in self.packets:
            for record in packet.records:
                record.packet = packet

    def decide_enables(self):
        """Which enable values each packet may have seen.

        A write applies to packets whose first flit is accepted four or more
        cycles after its bvalid, and earlier packets may see either value.
        The enable is read while the first flit is still queued in its
        ingress, and the ingress is one in-order queue, so the read happens
        before the next flit from the same source leaves the block.
        """
        history = self.history["PORT_ENABLE"]
        first_departure = {}
        for edge, _, data, _, _ in self.trace.egress:
            first_departure.setdefault(data, edge)
        deadlines = {}
        for port in range(PORTS):
            deadline = 1 << 40
            for record in reversed(self.records[port]):
                deadlines[id(record)] = deadline
                departure = first_departure.get(record.flit.data)
                if departure is not None:
                    deadline = min(deadline, departure - 1)
        for packet in self.packets:
            first = packet.records[0].accept
            if first is None:
                continue
            deadline = deadlines[id(packet.records[-1])]
            values = {RESET_VALUES["PORT_ENABLE"]}
            for edge, value in history:
                if edge + CONFIG_APPLY <= first:
                    values = {value}
                elif edge <= deadline:
                    values.add(value)
            bits = {value >> packet.dest & 1 for value in values}
            packet.may_deliver = 1 in bits
            packet.may_drop = 0 in bits
            if packet.may_deliver and packet.may_drop:
                self.stats["packets with either enable"] += 1

    # egress content and order

    def check_egress(self):
        per_port = [[] for _ in range(PORTS)]
        for event in sorted(self.trace.egress):
            per_port[event[1]].append(event)
        self.departures = per_port
        last_packet = {}
        for port in range(PORTS):
            owner = None
            last_edge = None
            for edge, _, data, keep, last, in per_port[port]:
                if last_edge is not None and edge <= last_edge:
                    self.error(f"egress {port}: two handshakes at edge {edge}")
                last_edge = edge
                record = self.by_data.get(data)
                if record is None:
                    self.error(f"egress {port} edge {edge}: flit {data:016x} was never offered")
                    continue
                flit = record.flit
                packet = record.packet
                if record.depart is not None:
                    self.error(f"egress {port} edge {edge}: flit {data:016x} from port {flit.port} left twice")
                    continue
                record.depart = edge
                if (keep, last) != (flit.keep, flit.last):
                    self.error(f"egress {port} edge {edge}: keep/last {keep:02x}/{int(last)}, "
                               f"expected {flit.keep:02x}/{int(flit.last)}")
                if packet.dest != port:
                    self.error(f"egress {port} edge {edge}: flit from port {flit.port} belongs on port {packet.dest}")
                if record.accept is None or edge < record.accept + BYPASS_LATENCY:
                    self.error(f"egress {port} edge {edge}: flit from port {flit.port} left "
                               f"{'before it was accepted' if record.accept is None else f'{edge - record.accept} cycles after it was accepted'}")
                position = flit.index - packet.records[0].flit.index
                if owner is None:
                    if position != 0:
                        self.error(f"egress {port} edge {edge}: packet from port {flit.port} starts at its flit {position}")
                    previous = last_packet.get((flit.port, port))
                    if previous is not None and previous.order > packet.order:
                        self.error(f"egress {port} edge {edge}: packet from port {flit.port} overtook an earlier one")
                    last_packet[(flit.port, port)] = packet
                    if not packet.may_deliver:
                        self.error(f"egress {port} edge {edge}: packet from port {flit.port} accepted at "
                                   f"{packet.records[0].accept} should have been dropped")
                else:
                    expected_packet, expected_position = owner
                    if packet is not expected_packet or position != expected_position:
                        self.error(f"egress {port} edge {edge}: flit from port {flit.port} interleaves the packet "
                                   f"from port {expected_packet.port}")
                packet.delivered += 1
                owner = None if flit.last else (packet, position + 1)
                self.stats["flits delivered"] += 1

        self.expected_drops = [0] * PORTS
        self.expected_out = [0] * PORTS
        self.expected_packets = [0] * PORTS
        for packet in self.packets:
            if packet.records[0].accept is None:
                continue
            total = len(packet.records)
            if packet.delivered == 0:
                if not packet.may_drop:
                    self.error(f"packet of {total} flits from port {packet.port} to {packet.dest}, accepted at "
                               f"{packet.records[0].accept}, was lost")
                else:
                    self.expected_drops[packet.port] += sum(1 for record in packet.records if record.accept is not None)
                    for record in packet.records:
                        record.dropped = True
                    self.stats["packets dropped"] += 1
            elif packet.delivered != total:
                self.error(f"packet from port {packet.port} to {packet.dest}, accepted at {packet.records[0].accept}, "
                           f"left with {packet.delivered} of {total} flits")
        for port in range(PORTS):
            for edge, _, data, _, last in self.departures[port]:
                self.expected_out[port] += 1
                self.expected_packets[port] += int(last)

    def check_holds(self):
        by_port = [dict() for _ in range(PORTS)]
        for edge, port, data, keep, last in self.trace.egress:
            by_port[port][edge] = ("OUT", data, keep, last)
        for edge, port, data, keep, last in self.trace.waits:
            by_port[port][edge] = ("OW", data, keep, last)
        for edge, port, data, keep, last in self.trace.waits:
            if data not in self.by_data:
                self.error(f"egress {port} edge {edge}: tvalid with unknown flit {data:016x}")
            following = by_port[port].get(edge + 1)
            if following is None:
                if self.trace.end is None or edge + 1 < self.trace.end:
                    self.error(f"egress {port}: tvalid dropped after edge {edge} while tready was low")
            elif following[1:] != (data, keep, last):
                self.error(f"egress {port}: flit changed after edge {edge} while tready was low")
        self.stats["egress stall cycles"] = len(self.trace.waits)

    # timing bounds

    def bound_ingress_stages(self, depth):
        """Upper bound on the edge at which each flit left I2, and whether it never stalled."""
        for port in range(PORTS):
            previous_bound = None
            departures = collections.defaultdict(list)
            for record in self.records[port]:
                if record.accept is None:
                    break
                accept = record.accept
                pipeline_clear = previous_bound is None or previous_bound <= accept + 2
                if record.dropped:
                    record.unstalled = pipeline_clear
                    record.stage_bound = accept + 3 if pipeline_clear else max(accept + 3, previous_bound + 1)
                elif record.depart is not None:
                    dest = record.packet.dest
                    spent = departures[dest]
                    outstanding = len(spent) - bisect.bisect_right(spent, accept + 2)
                    record.unstalled = pipeline_clear and outstanding < depth
                    record.stage_bound = accept + 3 if record.unstalled else max(accept + 3, record.depart - 3)
                    bisect.insort(spent, record.depart)
                else:
                    record.stage_bound = None
                previous_bound = record.stage_bound if record.stage_bound is not None else 1 << 40

    def ready_window(self, port, start, stop):
        masks = self.ready_masks
        return all(masks[edge] >> port & 1 for edge in range(start, stop + 1))

    def check_latency(self):
        self.exact_latency = [0] * PORTS
        for port in range(PORTS):
            arrivals = []
            for stream in self.records:
                for record in stream:
                    if record.accept is not None and not record.dropped and record.packet.dest == port:
                        arrivals.append((record.accept, record.depart if record.depart is not None else 1 << 40,
                                         record.flit.port))
            arrivals.sort()
            accepts = [item[0] for item in arrivals]
            prefix = []
            running = -1
            for item in arrivals:
                running = max(running, item[1])
                prefix.append(running)
            departures = self.departures[port]
            depart_edges = [event[0] for event in departures]

            def egress_idle(accept, source):
                before = bisect.bisect_left(accepts, accept)
                if before and prefix[before - 1] > accept + 5:
                    return False
                index = before
                while index < len(arrivals) and arrivals[index][0] == accept:
                    if arrivals[index][2] != source and arrivals[index][1] > accept + 5:
                        return False
                    index += 1
                latest = bisect.bisect_right(depart_edges, accept + 5) - 1
                return latest < 0 or departures[latest][4]

            for packet in self.packets:
                if packet.dest != port or packet.delivered == 0:
                    continue
                first = packet.records[0]
                cut_through = True
                for position, record in enumerate(packet.records):
                    if record.depart is None:
                        break
                    latency = record.depart - record.accept
                    if latency == BYPASS_LATENCY:
                        self.exact_latency[port] += 1
                    if position == 0:
                        expected = (record.unstalled and egress_idle(record.accept, packet.port)
                                    and self.ready_window(port, record.accept + 1, record.accept + 6))
                    else:
                        expected = (cut_through and record.unstalled
                                    and self.ready_window(port, first.accept + 1, record.accept + 6))
                    if expected:
                        self.stats["flits checked for exact latency"] += 1
                        if latency != BYPASS_LATENCY:
                            self.error(f"egress {port}: flit {record.flit.index} from port {packet.port}, accepted at "
                                       f"{record.accept} without contention, left after {latency} cycles, expected 6")
                    cut_through = cut_through and latency == BYPASS_LATENCY

    def check_arbitration(self):
        for port in range(PORTS):
            departures = self.departures[port]
            queues = collections.defaultdict(collections.deque)
            for stream in self.records:
                for record in stream:
                    if record.depart is not None and record.packet.dest == port:
                        queues[record.flit.port].append(record)
            for source in queues:
                queues[source] = collections.deque(sorted(queues[source], key=lambda r: r.depart))
            grant_low = []
            previous_source = None
            for position, event in enumerate(departures):
                record = self.by_data.get(event[2])
                if record is None or record.accept is None or record.depart != event[0]:
                    break
                low = record.accept + 5
                if position:
                    low = max(low, grant_low[-1] + 1)
                if position >= 2:
                    low = max(low, departures[position - 2][0])
                grant_low.append(low)
                for source, queue in queues.items():
                    while queue and queue[0].depart <= event[0]:
                        queue.popleft()
                if record is not record.packet.records[0]:
                    continue
                source = record.flit.port
                cut = record.depart == record.accept + BYPASS_LATENCY

                # no cut-through past a non-empty buffer
                if cut:
                    for other, queue in queues.items():
                        if other == source:
                            continue
                        for waiting in queue:
                            if waiting.accept > record.accept - 1:
                                break
                            if waiting.unstalled:
                                self.error(f"egress {port} edge {record.depart}: packet from port {source} cut "
                                           f"through while buffer {other} held a flit accepted at {waiting.accept}")
                                break

                # round-robin from the source after the last packet
                if previous_source is not None:
                    self.stats["round-robin choices checked"] += 1
                    skipped = [(previous_source + 1 + step) % PORTS
                               for step in range((source - previous_source - 1) % PORTS)]
                    for other in skipped:
                        queue = queues.get(other)
                        if not queue:
                            continue
                        head = queue[0]
                        if head is not head.packet.records[0] or not head.unstalled:
                            continue
                        if head.accept + 6 <= low or (cut and head.accept == record.accept):
                            self.error(f"egress {port} edge {record.depart}: round-robin after port {previous_source} "
                                       f"chose port {source} over port {other}, whose flit accepted at "
                                       f"{head.accept} was waiting")
                            break
                previous_source = source

    def check_ingress_timing(self):
        core_ready = self.stim.core_release + 5
        activity = [[] for _ in range(PORTS)]
        for stream in self.records:
            for record in stream:
                if record.accept is None:
                    continue
                if record.dropped:
                    end = (record.stage_bound or record.accept + 3) + 2
                    activity[record.flit.port].append((record.accept, end))
                    activity[record.packet.dest].append((record.accept, record.accept + 8))
                else:
                    end = record.depart + 1 if record.depart is not None else 1 << 40
                    activity[record.flit.port].append((record.accept, end))
                    activity[record.packet.dest].append((record.accept, end))
        ordered = []
        for tile in range(PORTS):
            items = sorted(activity[tile])
            prefix = []
            running = core_ready
            for item in items:
                running = max(running, item[1])
                prefix.append(running)
            ordered.append(([item[0] for item in items], prefix))
        self.activity = ordered

        for port in range(PORTS):
            previous = None
            for record in self.records[port]:
                if record.accept is None:
                    break
                offer = record.offer_edge
                expected = None
                if previous is None and offer <= core_ready:
                    expected = core_ready
                elif self.certainly_gated(port, offer):
                    expected = offer + 1
                    self.stats["wake-ups checked"] += 1
                elif (previous is None or previous.unstalled) and self.certainly_awake(port, offer, previous):
                    expected = offer
                if expected is not None:
                    self.stats["ingress handshakes checked"] += 1
                    if record.accept != expected:
                        self.error(f"ingress {port} flit {record.flit.index}: offered from edge {offer}, accepted at "
                                   f"{record.accept}, expected {expected}")
                previous = record

    def last_activity(self, tile, edge):
        accepts, prefix = self.activity[tile]
        index = bisect.bisect_left(accepts, edge)
        return prefix[index - 1] if index else self.stim.core_release + 5

    def certainly_gated(self, tile, edge):
        quiet_from = self.last_activity(tile, edge)
        if quiet_from >= edge:
            return False
        if self.config_values("GATE_CTRL", quiet_from - CONFIG_APPLY, edge) != {1}:
            return False
        threshold = max(self.config_values("IDLE_THRESHOLD", quiet_from - CONFIG_APPLY, edge))
        return edge >= quiet_from + threshold + GATE_SETTLE

    def certainly_awake(self, tile, edge, previous):
        if self.config_values("GATE_CTRL", self.stim.core_release, edge) == {0}:
            return True
        busy_until = self.stim.core_release + 4
        if previous is not None:
            busy_until = max(busy_until, previous.accept + 3)
        departures = [event[0] for event in self.departures[tile]]
        index = bisect.bisect_left(departures, edge)
        if index:
            busy_until = max(busy_until, departures[index - 1])
        threshold = min(self.config_values("IDLE_THRESHOLD", busy_until - CONFIG_APPLY, edge))
        return edge <= busy_until + threshold - 2

    # counters and status

    def check_counters(self):
        event_edges = {name: [[] for _ in range(PORTS)] for name in COUNTER_NAMES}
        for port in range(PORTS):
            for edge, _, data, _, last in self.departures[port]:
                event_edges["FLITS_OUT"][port].append(edge)
                if last:
                    event_edges["PACKETS_OUT"][port].append(edge)
        for stream in self.records:
            for record in stream:
                if record.dropped and record.accept is not None:
                    event_edges["DROPS"][record.flit.port].append(record.stage_bound)
        for name in event_edges:
            for port in range(PORTS):
                event_edges[name][port].sort()
        last_value = {}
        for edge, name, port, value in self.counter_reads:
            key = (name, port)
            if key in last_value and value < last_value[key]:
                self.error(f"{name}[{port}] went down from {last_value[key]} to {value} at edge {edge}")
            last_value[key] = value
            if name == "BYPASS":
                self.check_bypass_read(edge, port, value)
                continue
            edges = event_edges[name][port]
            total = len(edges)
            if name == "DROPS":
                total = self.expected_drops[port]
            settled = (not edges or edges[-1] <= edge - COUNTER_SETTLE) and self.port_quiet(name, port, edge)
            if settled:
                self.stats["counter reads checked exactly"] += 1
                if value != total:
                    self.error(f"{name}[{port}] read {value} at edge {edge}, expected {total}")
            else:
                ceiling = bisect.bisect_left(edges, edge)
                if name == "DROPS":
                    ceiling = sum(1 for stream in self.records for record in stream
                                  if record.dropped and record.flit.port == port and record.accept < edge)
                if value > ceiling:
                    self.error(f"{name}[{port}] read {value} at edge {edge}, more than the {ceiling} events so far")

    def port_quiet(self, name, port, edge):
        """True when no event for the counter can still be on its way at edge."""
        for stream in self.records:
            for record in stream:
                if record.accept is None:
                    continue
                if name == "DROPS":
                    if record.flit.port == port and record.packet.may_drop and not record.packet.delivered \
                            and record.stage_bound > edge - COUNTER_SETTLE:
                        return False
                elif record.packet.dest == port and not record.dropped:
                    if record.depart is None or record.depart > edge - COUNTER_SETTLE:
                        return False
        return True

    def check_bypass_read(self, edge, port, value):
        if self.port_quiet("FLITS_OUT", port, edge):
            self.stats["counter reads checked exactly"] += 1
            if not self.exact_latency[port] <= value <= self.expected_out[port]:
                self.error(f"BYPASS[{port}] read {value} at edge {edge}, expected from {self.exact_latency[port]} "
                           f"(flits that left after 6 cycles) to {self.expected_out[port]}")
        elif value > self.expected_out[port]:
            self.error(f"BYPASS[{port}] read {value} at edge {edge}, more than the flits sent")

    def check_gate_status(self):
        for edge, value in self.status_reads:
            if value >> PORTS:
                self.error(f"GATE_STATUS read {value:08x} at edge {edge} has reserved bits set")
            for tile in range(PORTS):
                bit = value >> tile & 1
                offered = any(record.offer_edge is not None and record.offer_edge <= edge
                              and (record.accept is None or record.accept >= edge - GATE_SETTLE)
                              for record in self.records[tile])
                if not offered and self.certainly_gated(tile, edge):
                    self.stats["gate status bits checked"] += 1
                    if bit != 1:
                        self.error(f"GATE_STATUS[{tile}] read 0 at edge {edge}; the tile had been idle long enough to gate")
                elif self.config_values("GATE_CTRL", edge - 3 * GATE_SETTLE, edge) == {0}:
                    self.stats["gate status bits checked"] += 1
                    if bit != 0:
                        self.error(f"GATE_STATUS[{tile}] read 1 at edge {edge} with clock gating disabled")


def check(stimulus, trace):
    return Checker(stimulus, trace).run()


def check_text(stimulus_text, trace_text):
    return check(parse_stimulus(stimulus_text), parse_trace(trace_text))
