#!/usr/bin/env python3
"""Writes the recorded stimuli tests/cases/compare_*.txt for the RTL comparison."""

import argparse
import pathlib
import random
import sys

import xbar_model as model

SEED = 20261216
CORE_RELEASE = 20
AXIL_RELEASE = 20
DRAIN = 150
FULL_MASK = 0xFF


class Builder:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.flits = [[] for _ in range(model.PORTS)]
        self.ready = [(0, FULL_MASK)]
        self.writes = []
        self.reads = [(0, model.ADDR_ID)]
        self.sequence = [0] * model.PORTS
        self.port_time = [0] * model.PORTS

    def packet(self, port, dest, length, offer=None):
        """Queues one packet; offer is the first edge it may be sent, by default straight after the last one."""
        start = self.port_time[port] if offer is None else offer
        if self.flits[port]:
            start = max(start, self.flits[port][-1].offer)
        for position in range(length):
            last = position == length - 1
            # tdest after the first flit is noise that the block must ignore
            driven = dest if position == 0 else self.rng.randrange(model.PORTS)
            keep = self.rng.choice((0x01, 0x03, 0x0F, 0x3F, 0xFF)) if last else 0xFF
            data = (port << 60) | (self.sequence[port] << 32) | self.rng.getrandbits(32)
            self.sequence[port] += 1
            self.flits[port].append(model.Flit(port, len(self.flits[port]), start, driven, data, keep, last))
        self.port_time[port] = start + length
        return start + length

    def stream(self, port, dest, total, offer, shortest=1, longest=12):
        """Packets to one destination adding up to exactly total flits, offered back to back."""
        remaining = total
        first = True
        while remaining:
            length = min(remaining, self.rng.randint(shortest, longest))
            self.packet(port, dest, length, offer if first else None)
            first = False
            remaining -= length

    def write(self, cycle, addr, data, strb=0xF):
        self.writes.append((cycle, addr, data, strb))

    def read(self, cycle, addr):
        self.reads.append((cycle, addr))

    def tready(self, cycle, mask):
        self.ready.append((cycle, mask))

    def stimulus(self, end):
        by_cycle = lambda item: item[0]
        return model.Stimulus(self.flits, sorted(self.ready, key=by_cycle), sorted(self.writes, key=by_cycle),
                              sorted(self.reads, key=by_cycle), CORE_RELEASE, AXIL_RELEASE, end)

    def finish(self):
        """Runs the cycle model to find when traffic drains, then adds the closing register reads."""
        trial = self.stimulus(self.latest() + 20000)
        lines = model.XbarModel(trial).run()
        drained = max(int(line.split()[1]) for line in lines if line.startswith(("OUT", "IN", "B ", "R ")))
        closing = drained + DRAIN
        self.read(closing, model.ADDR_GATE_STATUS)
        for port in range(model.PORTS):
            for name in model.COUNTER_NAMES:
                self.read(closing, model.counter_address(name, port))
        for name, addr in (("PORT_ENABLE", model.ADDR_PORT_ENABLE), ("GATE_CTRL", model.ADDR_GATE_CTRL),
                           ("IDLE_THRESHOLD", model.ADDR_IDLE_THRESHOLD)):
            self.read(closing, addr)
        end = closing + 8 * len(self.reads) + 40
        stimulus = self.stimulus(end)
        lines = model.XbarModel(stimulus).run()
        result = model.check(stimulus, model.parse_trace("\n".join(lines)))
        if not result.passed:
            raise SystemExit(f"{self.name}: the cycle model fails its own checker:\n" + "\n".join(result.errors))
        return stimulus

    def latest(self):
        times = [flit.offer for stream in self.flits for flit in stream]
        times += [item[0] for item in self.writes + self.reads + self.ready]
        return max(times) + sum(len(stream) for stream in self.flits)


def permutation_case(rng):
    builder = Builder("permutation", rng)

    # every port offers from inside the reset, then runs each phase on a new permutation
    time = 0
    for phase in range(8):
        targets = list(range(model.PORTS))
        rng.shuffle(targets)
        length = rng.choice((40, 64, 96))
        for port in range(model.PORTS):
            builder.stream(port, targets[port], length, time)
        gap = rng.choice((4, 10, 60)) if phase else 10
        time += length + (CORE_RELEASE + 5 if phase == 0 else 0) + gap

    # one source at a time to every port, then every port to itself
    for port in range(model.PORTS):
        start = time + 3 * port
        for dest in range(model.PORTS):
            builder.packet(port, (dest + port) % model.PORTS, rng.randint(1, 4), start if dest == 0 else None)
    time = max(builder.port_time) + 40
    for port in range(model.PORTS):
        builder.stream(port, port, 48, time)
    return builder.finish()


def contention_case(rng):
    builder = Builder("contention", rng)
    time = 60

    # many to one, with tready dropping inside packets
    for port in range(model.PORTS):
        for _ in range(6):
            builder.packet(port, 3, rng.randint(1, 8), time if _ == 0 else None)
    for edge in range(time, time + 400, 7):
        builder.tready(edge, FULL_MASK & ~(1 << 3))
        builder.tready(edge + rng.choice((1, 1, 2, 5)), FULL_MASK)
    time += 500

    # two first flits meet at an idle port, after a packet from a known source
    for previous in range(model.PORTS):
        first, second = rng.sample([p for p in range(model.PORTS)], 2)
        builder.packet(previous, 6, rng.randint(1, 3), time)
        builder.packet(first, 6, rng.randint(1, 4), time + 30)
        builder.packet(second, 6, rng.randint(1, 4), time + 30)
        time += 60

    # a long frame holds port 4, so port 2 fills its buffer there and its packet to idle port 7 waits
    builder.packet(0, 4, 60, time)
    builder.packet(2, 4, 30, time + 4)
    builder.packet(2, 7, 5)
    builder.packet(5, 4, 8, time + 2)
    time += 200

    # a stalled output with single-cycle tready drops inside cut-through packets
    builder.packet(1, 5, 20, time)
    builder.tready(time + 9, FULL_MASK & ~(1 << 5))
    builder.tready(time + 10, FULL_MASK)
    builder.tready(time + 15, FULL_MASK & ~(1 << 5))
    builder.tready(time + 16, FULL_MASK)
    builder.packet(6, 5, 6, time + 12)
    builder.packet(1, 5, 4)
    builder.tready(time + 40, FULL_MASK & ~(1 << 5))
    builder.tready(time + 90, FULL_MASK)
    builder.packet(3, 5, 30, time + 45)
    builder.packet(7, 5, 12, time + 46)
    time += 250

    # hot spots under random backpressure
    for port in range(model.PORTS):
        start = time + rng.randint(0, 8)
        for number in range(14):
            dest = rng.choice((0, 0, 2, 5, rng.randrange(model.PORTS)))
            builder.packet(port, dest, rng.randint(1, 10), start if number == 0 else None)
    for edge in range(time, time + 600, 3):
        builder.tready(edge, rng.getrandbits(8) | rng.getrandbits(8))
    builder.tready(time + 600, FULL_MASK)
    return builder.finish()


def config_case(rng):
    builder = Builder("config", rng)
    enable = model.ADDR_PORT_ENABLE
    gate = model.ADDR_GATE_CTRL
    threshold = model.ADDR_IDLE_THRESHOLD

    # register map, byte strobes, clamping and error responses
    time = 40
    builder.read(time, 0x001)
    builder.write(time, enable, 0x1234_56A5)
    builder.read(time + 10, enable)
    builder.write(time + 20, enable, 0xFFFF_FF00, 0xE)
    builder.read(time + 30, enable)
    builder.write(time + 40, threshold, 0x0000_0002)
    builder.read(time + 50, threshold)
    builder.write(time + 60, threshold, 0xABCD_1234, 0x2)
    builder.read(time + 70, threshold)
    builder.write(time + 80, threshold, 0x0001_0020)
    builder.read(time + 90, threshold)
    builder.write(time + 100, gate, 0xFFFF_FFFE)
    builder.read(time + 110, gate)
    builder.write(time + 120, gate, 0x0000_0001)
    builder.write(time + 130, model.ADDR_ID, 0xFFFF_FFFF)
    builder.write(time + 140, model.ADDR_GATE_STATUS, 0xFFFF_FFFF)
    builder.write(time + 150, model.counter_address("FLITS_OUT", 2), 0x1)
    builder.write(time + 160, 0x014, 0x1)
    builder.write(time + 170, 0x800, 0x1)
    for addr in (0x014, 0x0FC, 0x180, 0xFFC, 0x013):
        builder.read(time + 130, addr)
    builder.read(time + 180, model.ADDR_ID)
    builder.read(time + 190, model.ADDR_GATE_CTRL)

    # a write and a read of one register taken on the same edge
    time = 300
    builder.write(time, enable, 0x0000_00FF)
    builder.read(time, enable)
    builder.write(time + 20, enable, 0x0000_007F)
    builder.read(time + 20, enable)
    builder.write(time + 40, enable, 0x0000_00FF)

    # drops: port 5 disabled while traffic runs to it, then enabled again once drained
    time = 400
    for port in range(model.PORTS):
        for number in range(10):
            dest = 5 if number % 3 == 1 else rng.choice([p for p in range(model.PORTS) if p != 5])
            builder.packet(port, dest, rng.randint(1, 6), time + port if number == 0 else None)
    builder.write(time + 20, enable, 0x0000_00DF)
    builder.read(time + 40, model.counter_address("DROPS", 1))
    builder.read(time + 44, model.counter_address("FLITS_OUT", 5))
    builder.write(time + 240, enable, 0x0000_00FF)
    time += 300

    # a packet in flight keeps its enable when its port is disabled under it
    builder.packet(6, 1, 40, time)
    builder.write(time + 10, enable, 0x0000_00FD)
    builder.packet(2, 1, 4, time + 40)
    builder.packet(3, 0, 4, time + 40)
    builder.packet(2, 4, 2)
    builder.write(time + 90, enable, 0x0000_00FF)
    time += 150

    # clock gating off: long gaps are taken with no wake-up cycle
    builder.write(time, gate, 0x0)
    time += 30
    for round_number in range(4):
        for port in range(model.PORTS):
            builder.packet(port, rng.randrange(model.PORTS), rng.randint(1, 3), time + port)
        builder.read(time + 20, model.ADDR_GATE_STATUS)
        time += 80

    # clock gating on at the smallest threshold, with wake-ups after short and long gaps
    builder.write(time, gate, 0x1)
    builder.write(time + 10, threshold, 0x0)
    time += 40
    for round_number in range(6):
        for port in range(model.PORTS):
            builder.packet(port, rng.randrange(model.PORTS), rng.randint(1, 4), time + rng.randint(0, 20))
        builder.read(time + 60, model.ADDR_GATE_STATUS)
        time += rng.choice((12, 30, 90))
    builder.write(time, threshold, 0x0000_0010)
    return builder.finish()


def random_case(rng):
    builder = Builder("random", rng)
    time = 30
    for port in range(model.PORTS):
        start = time + rng.randint(0, 30)
        for number in range(30):
            gap = rng.choice((0, 0, 0, 1, 3, 25))
            builder.packet(port, rng.randrange(model.PORTS), rng.randint(1, 9),
                           start if number == 0 else builder.port_time[port] + gap)
    horizon = max(builder.port_time) + 200
    for edge in range(time, horizon, 5):
        builder.tready(edge, FULL_MASK & ~(1 << rng.randrange(model.PORTS)) if rng.random() < 0.5 else FULL_MASK)
    builder.tready(horizon, FULL_MASK)
    for edge in range(time + 100, horizon, 250):
        mask = FULL_MASK & ~(1 << rng.randrange(model.PORTS))
        builder.write(edge, model.ADDR_PORT_ENABLE, mask)
        builder.write(edge + 60, model.ADDR_PORT_ENABLE, FULL_MASK)
        builder.read(edge + 30, model.counter_address(rng.choice(model.COUNTER_NAMES), rng.randrange(model.PORTS)))
    return builder.finish()


CASES = {
    "permutation": permutation_case,
    "contention": contention_case,
    "config": config_case,
    "random": random_case,
}


def render(name, seed, stimulus):
    lines = [f"# Generated by model/make_stimulus.py (case {name}, seed {seed}); do not edit by hand.",
             f"reset {stimulus.core_release} {stimulus.axil_release}"]
    records = []
    for stream in stimulus.flits:
        for flit in stream:
            records.append((flit.offer, 0, flit.port, model.format_flit(flit)))
    for cycle, mask in stimulus.ready:
        records.append((cycle, 1, 0, f"ready {cycle} {mask:02x}"))
    for cycle, addr, data, strb in stimulus.writes:
        records.append((cycle, 2, 0, f"write {cycle} {addr:03x} {data:08x} {strb:x}"))
    for cycle, addr in stimulus.reads:
        records.append((cycle, 3, 0, f"read {cycle} {addr:03x}"))
    # a stable sort keeps each port's flits and each channel's requests in order
    records.sort(key=lambda record: (record[0], record[1], record[2]))
    lines += [record[3] for record in records]
    lines.append(f"end {stimulus.end}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()
    for name in options.cases:
        rng = random.Random(f"{options.seed}-{name}")
        stimulus = CASES[name](rng)
        text = render(name, options.seed, stimulus)
        path = options.out / f"compare_{name}.txt"
        path.write_text(text)
        flits = sum(len(stream) for stream in stimulus.flits)
        print(f"{path.name}: {flits} flits, {len(stimulus.writes)} writes, {len(stimulus.reads)} reads, "
              f"{stimulus.end} cycles", file=sys.stderr)


if __name__ == "__main__":
    main()
