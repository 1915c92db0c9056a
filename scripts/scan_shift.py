#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = {}


def parse_range(tokens, position):
    """Read an optional [msb:lsb] at position; give (msb, lsb, next position)."""
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        return msb, lsb, position + 5
    return None, None, position


def parse_bits(tokens, position, widths):
    """Expand one expression into a list of net bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_bits(tokens, position, widths)
            bits.extend(more)
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = value[-len(value.lstrip("sS")):][0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
    return [name], position


def read_netlist(path):
    """Read structural Verilog as written by the layout database."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement
        statement = []
        if words[0] == "module":
            module = Module(plain(words[1]))
            module.ports = [plain(word) for word in words[3:-2] if word != ","]
            continue
        if module is None:
            continue
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            msb, lsb, position = parse_range(words, 1)
            for word in words[position:-1]:
                if word == ",":
                    continue
                name = plain(word)
                if msb is not None:
                    module.width[name] = (msb, lsb)
                if head != "wire":
                    module.direction[name] = head
        elif head == "assign":
            target, position = parse_bits(words, 1, module.width)
            source, _ = parse_bits(words, position + 1, module.width)
            for left, right in zip(target, source):
                module.assigns[left] = right
        else:
            cell = plain(head)
            name = plain(words[1])
            pins = {}
            position = 3
            while position < len(words) - 2:
                if words[position] == ".":
                    pin = plain(words[position + 1])
                    if words[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    bits, position = parse_bits(words, position + 3, module.width)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
    if not modules:
        fail(f"no module in {path}")
    return modules


def read_cell_ports(files):
    """Port names and directions of the cell and macro models, by module name."""
    cells = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            ports = []
            direction = {}
            way = None
            for entry in header.split(","):
                words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", entry))
                if not words:
                    continue
                if words[0] in ("input", "output"):
                    way = words[0]
                ports.append(words[-1])
                if way:
                    direction[words[-1]] = way
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", body):
                for port in re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2)).split(","):
                    direction[port.strip()] = declaration.group(1)
            cells[name] = (ports, direction)
    return cells


def read_chain_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    if not chains:
        fail(f"no chain lines in {path}")
    return chains


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for cell, name, pins in module.instances:
                if cell in self.modules:
                    outputs = [pin for pin, way in self.modules[cell].direction.items() if way == "output"]
                elif VT_SUFFIX.sub("_ASAP7_75t_R", cell) in self.cells:
                    model = self.cells[VT_SUFFIX.sub("_ASAP7_75t_R", cell)]
                    outputs = [pin for pin, way in model[1].items() if way == "output"]
                else:
                    fail(f"no model for cell {cell} (instance {name})")
                for pin in outputs:
                    bits = pins.get(pin, [])
                    for index, bit in enumerate(reversed(bits)):
                        drivers[bit] = (cell, name, pin, index, pins)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module, net, path):
        """Walk back from net to an input port; return (flops, inversions, port bit)."""
        flops = []
        inversions = 0
        drivers = self.driver_map(module)
        for _ in range(100000):
            while net in module.assigns:
                net = module.assigns[net]
            if net.startswith("const"):
                fail(f"{path}: scan path reaches the constant {net[-1]}")
            base = net.split("[")[0]
            if module.direction.get(base) == "input":
                return flops, inversions, net
            if net not in drivers:
                fail(f"{path}: net {net} has no driver")
            cell, name, pin, index, pins = drivers[net]
            if FLOP.match(cell) and pin == "QN":
                flops.append(f"{path}{name}")
                inversions += 1
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            elif cell in self.modules and pin == "scan_out":
                inner = self.modules[cell]
                inner_flops, inner_inversions, port = self.trace(inner, f"scan_out[{index}]", f"{path}{name}/")
                flops.extend(inner_flops)
                inversions += inner_inversions
                match = re.match(r"scan_in\[(\d+)\]$", port)
                if not match:
                    fail(f"{path}{name}: chain ends at {port}, not at scan_in")
                bits = pins.get("scan_in", [])
                net = bits[len(bits) - 1 - int(match.group(1))]
            else:
                fail(f"{path}: net {net} is driven by {cell} {name}/{pin}, which is not on a scan path")
        fail(f"{path}: scan path does not end")


def write_cell_aliases(cells, used, path):
    """Give every LVT and SLVT cell the function of its RVT model."""
    lines = []
    for cell in sorted(used):
        if not VT_SUFFIX.search(cell):
            continue
        model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if model not in cells:
            fail(f"no RVT model {model} for {cell}")
        ports, direction = cells[model]
        if not ports:
            lines.append(f"module {cell};\nendmodule\n")
            continue
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {direction[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {model} u_cell ({connections});")
        lines.append("endmodule\n")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", nargs="+", required=True, metavar="MODULE=REPORT")
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files")
    parser.add_argument("--models", nargs="*", default=[], help="macro model files")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + args.cells + args.models + [args.testbench]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # read the netlists and chain reports
    modules = {}
    for path in args.netlist:
        print(f"scan: reading {path}", flush=True)
        modules.update(read_netlist(path))
    if args.top not in modules:
        fail(f"module {args.top} not in the netlists")
    top = modules[args.top]
    reports = {}
    for entry in args.chains:
        module, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"missing chain report {path}")
        reports[module] = read_chain_report(path)
    cells = read_cell_ports(args.cells + args.models)

    # trace each chain back from its scan output
    if "scan_out" not in top.width:
        fail(f"{args.top} has no scan_out bus")
    chains = top.width["scan_out"][0] + 1
    tracer = Tracer(modules, cells)
    expected = []
    errors = []
    own_chains = len(reports.get(args.top, {}))
    for chain in range(chains):
        flops, inversions, port = tracer.trace(top, f"scan_out[{chain}]", "")
        if port != f"scan_in[{chain}]":
            errors.append(f"chain {chain}: starts at {port}, not at scan_in[{chain}]")
        if not flops:
            fail(f"chain {chain}: no flop between scan_in and scan_out")
        flops.reverse()

        # compare with the chain report of the level that holds the chain
        owner = args.top
        local = chain
        if chain < own_chains:
            length, first, last = reports[args.top][chain]
        else:
            owner = flops[0].split("/")[0] if "/" in flops[0] else args.top
            cell = next((cell for cell, name, _ in top.instances if name == owner), None)
            if cell not in reports:
                fail(f"chain {chain}: no chain report for it")
            inner = [flop.split("/", 1)[1] for flop in flops]
            local = next((index for index, line in reports[cell].items()
                          if line[1] == inner[0] and line[2] == inner[-1]), None)
            if local is None:
                errors.append(f"chain {chain}: {owner} chain from {inner[0]} is not in its report")
                local = (chain - own_chains) % len(reports[cell])
            elif local != (chain - own_chains) % len(reports[cell]):
                errors.append(f"chain {chain}: reaches chain {local} of {owner}")
            length, first, last = reports[cell][local]
            first, last = f"{owner}/{first}", f"{owner}/{last}"
        if len(flops) != length:
            errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {length} in the report")
        elif flops[0] != first or flops[-1] != last:
            errors.append(f"chain {chain}: runs from {flops[0]} to {flops[-1]}, the report says {first} to {last}")
        if len(flops) > args.max_length:
            errors.append(f"chain {chain}: {len(flops)} flops, over {args.max_length}")
        parity = inversions % 2
        print(f"scan: chain {chain} ({owner} {local}): {len(flops)} flops, "
              f"{'inverting' if parity else 'not inverting'}", flush=True)
        expected.append((len(flops), parity))

    # random pattern, one column a chain
    longest = max(length for length, _ in expected)
    shifts = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(shifts)]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "pattern.mem").write_text(
        "".join("".join(str(bits[chain]) for chain in reversed(range(chains))) + "\n" for bits in pattern))
    (work / "scan_config.svh").write_text(
        f"`define SCAN_DUT {args.top}\n`define SCAN_CHAINS {chains}\n`define SCAN_SHIFTS {shifts}\n"
        f"`define SCAN_PATTERN \"{(work / 'pattern.mem').resolve()}\"\n")

    # cell models and file list
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    write_cell_aliases(cells, used, work / "cell_aliases.v")
    files = [Path(path).resolve() for path in args.cells + args.models]
    files += [(work / "cell_aliases.v").resolve()] + [Path(path).resolve() for path in args.netlist]
    files += [Path(args.testbench).resolve()]
    (work / "files.f").write_text(f"+incdir+{work.resolve()}\n" + "".join(f"{path}\n" for path in files))

    # simulate
    command = args.simulator.format(files=(work / "files.f").resolve(), top="tb_scan_shift")
    print(f"scan: simulating {shifts} shifts, log in {work / 'sim.log'}", flush=True)
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(Path(work / "sim.log").read_text()[-3000:])
        fail(f"simulator exited with {status}")
    observed = {}
    for line in (work / "sim.log").read_text().splitlines():
        match = re.match(r"shift (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
    if len(observed) != shifts:
        fail(f"simulation printed {len(observed)} of {shifts} shifts")

    # compare each scan output with the pattern it took in
    for chain, (length, parity) in enumerate(expected):
        wrong = [shift for shift in range(length, shifts + 1)
                 if observed[shift][chain] != str(pattern[shift - length][chain] ^ parity)]
        if not wrong:
            print(f"scan: chain {chain}: pattern out after {length} shifts", flush=True)
            continue
        measured = None
        for delay in range(1, shifts - args.margin // 2 + 1):
            for flip in (0, 1):
                if all(observed[shift][chain] == str(pattern[shift - delay][chain] ^ flip)
                       for shift in range(delay, shifts + 1)):
                    measured = (delay, flip)
        seen = f"after {measured[0]} shifts{' inverted' if measured[1] else ''}" if measured else "never"
        errors.append(f"chain {chain}: {len(wrong)} of {shifts - length + 1} bits wrong, "
                      f"expected after {length} shifts{' inverted' if parity else ''}, seen {seen}")

    for error in errors:
        print(f"scan: {error}")
    flops = sum(length for length, _ in expected)
    if errors:
        print(f"SCAN SHIFT FAIL: {len(errors)} faults in {chains} chains of {args.top} ({flops} flops)")
        return 1
    print(f"SCAN SHIFT PASS: {chains} chains of {args.top}, {flops} flops, longest {longest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
