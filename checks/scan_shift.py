"""Shift simulation of every scan chain of a routed or placed netlist."""
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
# Repair may also put the kit's clock inverter on a scan input.
INVERTER = re.compile(r"^(INV|CKINVDC)")

# Patterns run the chain's length plus this margin, and the shift runs on
# until the whole pattern has come out.
MARGIN = 64
ALTERNATING_BITS = 32
SEARCH_DEPTH = 64


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one module, with the chains of the modules below it."""

    def __init__(self, module, modules, chains_below):
        self.module = module
        self.chains_below = chains_below
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(netlist.expand(module, left), netlist.expand(module, right)):
                self.union(a, b)
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, terms in pins.items():
                bits = netlist.expand(module, terms)
                pin_bits = child.bits(pin) if child else [pin]
                if len(bits) != len(pin_bits):
                    raise ChainError(f"{name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                for net, pin_bit in zip(bits, pin_bits):
                    self.loads.setdefault(self.find(net), []).append((name, pin_bit))
                    self.outputs[(name, pin_bit)] = self.find(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def step(self, name, pin):
        """The element that a load starts, as (kind, output net, edges, inversion, label), or None."""
        cell, _ = self.module.instances[name]
        if cell in self.chains_below:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not match:
                return None
            index = int(match.group(1))
            below = self.chains_below[cell]
            if index not in below:
                raise ChainError(f"{name} has no chain {index}")
            length, inverting, error = below[index]
            if error:
                raise ChainError(f"{name} chain {index}: {error}")
            return ("block", self.outputs.get((name, f"scan_out[{index}]")), length, inverting,
                    f"{name} chain {index}")
        if SCAN_FLOP.match(cell):
            return ("flop", self.outputs.get((name, "QN")), 1, 1, name) if pin == "SI" else None
        if OTHER_SCAN_FLOP.match(cell) and pin == "SI":
            raise ChainError(f"{name} is a {cell}, which this check does not model")
        if LATCH.match(cell):
            return ("latch", self.outputs.get((name, "Q")), 0, 0, name) if pin == "D" else None
        if BUFFER.match(cell) and pin == "A":
            return ("buffer", self.outputs.get((name, "Y")), 0, 0, name)
        if INVERTER.match(cell) and pin == "A":
            return ("buffer", self.outputs.get((name, "Y")), 0, 1, name)
        return None

    def next_elements(self, net, ports):
        """Chain elements and scan outputs reached from a net through buffers and inverters."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inverting in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in ports:
                    found.append(("port", ports[current], 0, inverting, None))
                for name, pin in self.loads.get(current, []):
                    element = self.step(name, pin)
                    if element is None:
                        continue
                    kind, output, edges, inversion, label = element
                    if kind == "buffer":
                        if output is not None:
                            following.append((output, inverting ^ inversion))
                    else:
                        found.append((kind, label, edges, inverting ^ inversion, output))
            if not following:
                return found
            frontier = following
        raise ChainError(f"more than {SEARCH_DEPTH} buffers in a row after net {net}")

    def trace(self, index):
        """(edges, inverting, elements) of chain index, or a ChainError."""
        module = self.module
        ports = {}
        for bit in module.bits("scan_out"):
            number = int(re.search(r"\[(\d+)\]", bit).group(1))
            ports[self.find(bit)] = number
        net = f"scan_in[{index}]"
        edges, inverting = 0, 0
        elements = []
        visited = set()
        where = net
        while True:
            found = self.next_elements(net, ports)
            if not found:
                raise ChainError(f"breaks after {where}: its output reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(f"{item[1]}" for item in found[:4])
                raise ChainError(f"forks after {where} into {names}")
            kind, name, count, inversion, output = found[0]
            inverting ^= inversion
            if kind == "port":
                if name != index:
                    raise ChainError(f"ends at scan_out[{name}] after {where}")
                return edges, inverting, elements
            if name in visited:
                raise ChainError(f"loops back to {name}")
            if output is None:
                raise ChainError(f"breaks at {name}: its scan output is unconnected")
            visited.add(name)
            elements.append((kind, name))
            edges += count
            net = output
            where = name


def trace_all(modules, top):
    """Chains of top and of every module below it: {module: {index: (edges, inverting, error)}}, and elements."""
    chains = {}
    elements = {}

    def visit(name):
        if name in chains:
            return
        module = modules[name]
        for cell, _ in module.instances.values():
            if cell in modules:
                visit(cell)
        below = {cell: chains[cell] for cell, _ in module.instances.values() if cell in modules}
        level = Level(module, modules, below)
        chains[name] = {}
        for bit in module.bits("scan_in"):
            index = int(re.search(r"\[(\d+)\]", bit).group(1))
            try:
                edges, inverting, path = level.trace(index)
                chains[name][index] = (edges, inverting, None)
                elements[(name, index)] = path
            except ChainError as error:
                chains[name][index] = (None, None, str(error))
                elements[(name, index)] = []

    visit(top)
    return chains, elements


def read_chain_report(path):
    """Rows of a layout chain report: {index: (own flops, axil flops, block, block chain)}."""
    rows = {}
    pattern = re.compile(r"^chain (\d+) (\d+)(?: top flops, (\d+) on axil_clk, tile (\S+) chain (\d+))?")
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise ChainError(f"{path}: cannot read {line!r}")
        index, own, axil, block, block_chain = match.groups()
        rows[int(index)] = (int(own), int(axil or 0), block.replace("\\", "") if block else None,
                            int(block_chain) if block_chain else None)
    return rows


def expected_lengths(reports, modules, top):
    """Length of each chain of top as the layout's chain reports give it."""
    rows = reports[top]
    lengths = {}
    for index, (own, _, block, block_chain) in rows.items():
        length = own
        if block is not None:
            cell = modules[top].instances.get(block, (None,))[0]
            if cell not in reports:
                raise ChainError(f"no chain report for {block} ({cell})")
            below = expected_lengths(reports, modules, cell)
            if block_chain not in below:
                raise ChainError(f"the chain report of {cell} has no chain {block_chain}")
            length += below[block_chain]
        lengths[index] = length
    return lengths


def testbench(module, cycles, patterns, clocks, holds):
    width = len(patterns)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines.append("  reg shift_clock = 1'b0;")
    lines.append(f"  reg [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  bit [0:{len(patterns[0]) - 1}] pattern [{width}];")
    lines.append("")
    lines.append("  // shift clock of 100 MHz on every clock port")
    lines.append("  always #5 shift_clock = ~shift_clock;")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction == "output":
            connections.append(f".{port}(scan_out)" if port == "scan_out" else f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port in holds:
            connections.append(f".{port}({module.width(port)}'d{holds[port]})")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    lines.append("")
    # scan_out is sampled and scan_in driven 3 ns before each rising edge
    lines.append("  initial begin")
    for index, bits in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {len(bits)}'b{''.join(map(str, bits))};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #2;")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append(f"      for (int k = 0; k < {width}; k++)")
    lines.append(f"        scan_in[k] = cycle < {len(patterns[0])} ? pattern[k][cycle] : 1'b0;")
    lines.append("      #8;")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def measure(outputs, pattern, limit):
    """First (lag, inverting) at which the whole pattern comes out, or None."""
    want = [str(bit) for bit in pattern]
    flipped = [str(1 - bit) for bit in pattern]
    for lag in range(0, limit + 1):
        window = outputs[lag:lag + len(pattern)]
        if len(window) < len(pattern):
            return None
        if window == want:
            return lag, 0
        if window == flipped:
            return lag, 1
    return None


def run(args):
    for path in args.netlist + args.models:
        if not Path(path).is_file():
            raise ChainError(f"missing {path}")
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise ChainError(f"no module {args.top} in the netlists")
    module = modules[args.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.directions:
            raise ChainError(f"{args.top} has no port {port}")
    chains, elements = trace_all(modules, args.top)
    top_chains = chains[args.top]

    reports = {}
    for item in args.chain_report:
        name, path = item.split("=", 1)
        reports[name] = read_chain_report(path)
    expected = expected_lengths(reports, modules, args.top) if args.top in reports else {}

    # patterns: alternating bits, then random bits, a different draw a chain
    traced = [length for length, _, _ in top_chains.values() if length is not None]
    longest = max(traced + list(expected.values()) + [1])
    bits = longest + MARGIN
    draw = random.Random(args.seed)
    patterns = []
    for index in sorted(top_chains):
        pattern = [(i + index) % 2 for i in range(ALTERNATING_BITS)]
        pattern += [draw.randint(0, 1) for _ in range(bits - ALTERNATING_BITS)]
        patterns.append(pattern)
    cycles = longest + bits + MARGIN

    clocks = set(args.clock)
    holds = dict(item.split("=", 1) for item in args.hold)
    for name in clocks | set(holds):
        if module.directions.get(name) != "input":
            raise ChainError(f"{args.top} has no input {name}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(module, cycles, patterns, clocks, holds))

    command = shlex.split(args.simulator) + [*args.models, *args.netlist, str(bench)]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError as error:
        raise ChainError(f"the simulator cannot start: {error}")
    except subprocess.TimeoutExpired:
        raise ChainError(f"the simulation ran over {args.timeout} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    rows = {}
    done = False
    for line in result.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            rows[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if result.returncode != 0 or not done or len(rows) != cycles:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise ChainError(f"the simulation did not finish (exit {result.returncode}, "
                         f"{len(rows)} of {cycles} cycles)\n{tail}")

    width = len(patterns)
    table = []
    failures = []
    for position, index in enumerate(sorted(top_chains)):
        length, inverting, error = top_chains[index]
        column = width - 1 - index
        outputs = [rows[cycle][column] for cycle in range(cycles)]
        found = measure(outputs, patterns[position], cycles - bits)
        want = expected.get(index)
        measured = f"{found[0]}" if found else "none"
        parity = ("inverting" if found[1] else "true") if found else "-"
        problems = []
        if error:
            problems.append(error)
        if want is not None and length is not None and length != want:
            problems.append(f"has {length} flops, the chain report gives {want}")
        if found is None:
            problems.append(f"never delivers the pattern at scan_out[{index}]")
        elif length is not None and (found[0] != length or found[1] != inverting):
            problems.append(f"shifts in {found[0]} edges {parity}, the cells give {length} "
                            f"{'inverting' if inverting else 'true'}")
        elif want is not None and found[0] != want:
            problems.append(f"shifts in {found[0]} edges, the chain report gives {want}")
        latches = sum(1 for kind, _ in elements[(args.top, index)] if kind == "latch")
        if args.top in reports and index not in reports[args.top]:
            problems.append("has no row in the chain report")
        elif args.top in reports:
            _, axil, block, block_chain = reports[args.top][index]
            if latches != (1 if axil else 0):
                problems.append(f"has {latches} lockup latches where {axil} flops are on axil_clk")
            blocks = [name for kind, name in elements[(args.top, index)] if kind == "block"]
            if block is not None and blocks != [f"{block} chain {block_chain}"]:
                problems.append(f"runs through {', '.join(blocks) or 'no block'}, the chain report gives "
                                f"{block} chain {block_chain}")
        table.append((index, length, want, measured, parity, latches, "; ".join(problems) or "pass"))
        if problems:
            failures.append(f"chain {index} of {args.top} {problems[0]}")

    lines = [f"{'chain':>5}  {'traced':>6}  {'report':>6}  {'shifted':>7}  {'parity':>9}  {'lockups':>7}  result"]
    for index, length, want, measured, parity, latches, verdict in table:
        lines.append(f"{index:>5}  {length if length is not None else '-':>6}  "
                     f"{want if want is not None else '-':>6}  {measured:>7}  {parity:>9}  {latches:>7}  {verdict}")
    lengths = sorted({row[1] for row in table if row[1] is not None})
    return lines, failures, lengths, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top first, then the blocks below it")
    parser.add_argument("--models", action="append", default=[], help="cell models")
    parser.add_argument("--chain-report", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--simulator", required=True, help="command line that compiles and runs the files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    label = f"scan_shift {args.top}"
    try:
        lines, failures, lengths, cycles = run(args)
    except (OSError, ValueError, netlist.NetlistError, ChainError) as error:
        print(f"{label}: FAIL, cannot run: {error}")
        return 1
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    chains = len(lines) - 1
    span = f"{lengths[0]}" if len(lengths) == 1 else f"{lengths[0]} to {lengths[-1]}" if lengths else "no"
    if failures:
        print(f"{label}: FAIL, {len(failures)} of {chains} chains, {failures[0]}")
        return 1
    print(f"{label}: PASS, {chains} chains of {span} flops shift through in exactly their length ({cycles} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
