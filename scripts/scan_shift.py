#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
STITCHED = re.compile(r"^scan: chain (\d+) has (\d+) registers")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def strip(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)


def references(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                bits.extend(["1'bx"] * int(width))
            else:
                number = int(digits, base)
                bits.extend(f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1))
            index += 1
            continue
        name = strip(token)
        if index + 2 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        bits.extend(module.bits(name))
        index += 1
    return bits


def parse(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(path):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(strip(statement[1]))
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                bus = None
                if rest and rest[0] == "[":
                    bus = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = strip(token)
                    if bus:
                        module.buses[name] = bus
                    if head != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = head
            elif head == "assign":
                equal = statement.index("=")
                left = references(module, statement[1:equal])
                right = references(module, statement[equal + 1:])
                for target, source in zip(left, right):
                    module.alias[target] = source
            elif len(statement) > 2 and statement[2] == "(":
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == ".":
                        pin = strip(statement[index + 1])
                        depth = 0
                        end = index + 2
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = references(module, statement[index + 3:end])
                        index = end + 1
                    else:
                        index += 1
                module.instances[strip(statement[1])] = (strip(head), pins)
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    module.loads[module.net(bit)].append((instance, pin, position, len(bits)))
    return modules


def pin_bit(modules, master, pin, position, width):
    """Name of one bit of a block's bus pin, from the block's port widths."""
    if width == 1:
        return pin
    high, low = modules[master].buses[pin]
    step = -1 if high >= low else 1
    return f"{pin}[{high + step * position}]"


def pin_net(modules, module, instance, bit):
    master, pins = module.instances[instance]
    name, index = (bit.split("[")[0], bit) if "[" in bit else (bit, bit)
    bits = pins.get(name)
    if bits is None:
        return None
    if len(bits) == 1:
        return module.net(bits[0])
    high, low = modules[master].buses[name]
    number = int(index.split("[")[1].rstrip("]"))
    return module.net(bits[abs(high - number)])


def targets(modules, module, net):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverts = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inverts))
        for instance, pin, position, width in module.loads.get(net, []):
            master, pins = module.instances[instance]
            if master in modules:
                bit = pin_bit(modules, master, pin, position, width)
                if bit.startswith("scan_in["):
                    found.append(("block", (instance, bit), inverts))
            elif pin == "SI" and "QN" in pins:
                found.append(("flop", instance, inverts))
            elif pin == "A" and "Y" in pins and BUFFER.match(master):
                stack.append((module.net(pins["Y"][0]), inverts))
            elif pin == "A" and "Y" in pins and INVERTER.match(master):
                stack.append((module.net(pins["Y"][0]), inverts ^ 1))
    return found


def trace(modules, module, start, cache, flops_seen):
    """(end port, registers, inverts, path, fault) from one scan_in port."""
    key = (module.name, start)
    if key in cache:
        length, inverts, end, path, fault = cache[key]
        return end, length, inverts, path, fault
    net = module.net(start)
    length = 0
    inverts = 0
    path = []
    fault = None
    end = None
    visited = set()
    while True:
        found = targets(modules, module, net)
        if len(found) != 1:
            where = path[-1] if path else start
            fault = f"{'ends' if not found else 'forks'} after {where}" + \
                (f" ({len(found)} scan inputs)" if found else "")
            break
        kind, what, parity = found[0]
        inverts ^= parity
        if kind == "port":
            end = what
            break
        if kind == "flop":
            if what in visited:
                fault = f"loops at {what}"
                break
            visited.add(what)
            flops_seen.add((module.name, what))
            length += 1
            inverts ^= 1
            path.append(what)
            net = module.net(module.instances[what][1]["QN"][0])
            continue
        instance, bit = what
        master = module.instances[instance][0]
        inner_end, inner_length, inner_inverts, _, inner_fault = trace(
            modules, modules[master], bit, cache, flops_seen)
        path.append(f"{instance}/{bit}")
        if inner_fault:
            fault = f"{instance}: {inner_fault}"
            break
        length += inner_length
        inverts ^= inner_inverts
        net = pin_net(modules, module, instance, inner_end)
        path.append(f"{instance}/{inner_end}")
        if net is None:
            fault = f"{instance}/{inner_end} is unconnected"
            break
    cache[key] = (length, inverts, end, path, fault)
    return end, length, inverts, path, fault


def stitched_lengths(paths):
    lengths = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                match = STITCHED.match(line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def scan_flops(modules, name, prefix=""):
    found = set()
    for instance, (master, pins) in modules[name].instances.items():
        if master in modules:
            found |= scan_flops(modules, master, f"{prefix}{instance}/")
        elif "SI" in pins and "QN" in pins:
            found.add((name, instance, prefix))
    return found


def trace_chains(arguments):
    modules = parse(arguments.netlist)
    top = modules[arguments.top]
    stitched = stitched_lengths(arguments.stitch_log)
    block_lengths = stitched_lengths(arguments.block_stitch_log)
    blocks = arguments.blocks.split(",") if arguments.blocks else []

    cache = {}
    flops_seen = set()
    rows = []
    for chain in range(arguments.chains):
        start = f"scan_in[{chain}]"
        if start not in top.ports:
            rows.append((chain, stitched.get(chain, 0), 0, 0, "no scan_in port"))
            continue
        end, length, inverts, path, fault = trace(modules, top, start, cache, flops_seen)
        if not fault and end != f"scan_out[{chain}]":
            fault = f"reaches {end}"

        # the registers a chain should hold, from the stitch records: the top's
        # own, and those of the block chain it passes through
        expected = stitched.get(chain, 0)
        crossings = [step for step in path if "/scan_in[" in step]
        if blocks:
            band, index = divmod(chain, arguments.block_chains)
            if band < len(blocks):
                want = f"{blocks[band]}/scan_in[{index}]"
                if crossings != [want] and not fault:
                    fault = f"passes {', '.join(crossings) or 'no block'}, not {want}"
                expected += block_lengths.get(index, 0)
        if expected == 0:
            expected = length
        if not fault and length != expected:
            fault = f"{length} registers traced, {expected} stitched"
        rows.append((chain, expected, length, inverts if not fault else expected % 2, fault))

    # every scan register sits on a chain
    everything = scan_flops(modules, arguments.top)
    missing = sorted(f"{prefix}{instance}" for module, instance, prefix in everything
                     if (module, instance) not in flops_seen)
    return rows, len(everything), missing


# the kit models the R threshold only; the L and SL cells are the same logic
# under their own names
def write_cells(models, folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for model in models:
        text = Path(model).read_text()
        for threshold in ("R", "L", "SL"):
            copy = folder / f"{Path(model).stem}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(copy)
    return written


def simulation_results(log_path):
    results = {}
    finished = False
    with open(log_path, errors="replace") as log:
        for line in log:
            match = re.match(r"^chain (\d+): (.*)$", line.strip())
            if match:
                results[int(match.group(1))] = match.group(2)
            elif line.startswith("SCAN SHIFT DONE"):
                finished = True
    return results, finished


def command_check(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    rows, registers, missing = trace_chains(arguments)
    traced = time.monotonic() - start
    with open(out / "scan_chains.svh", "w") as table:
        table.write(f"localparam int CHAINS = {arguments.chains};\n")
        table.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(row[1]) for row in rows))
        table.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(row[3]) for row in rows))

    cells = write_cells(arguments.cells, out / "cells")
    with open(out / "files.f", "w") as files:
        for source in [*cells, *arguments.library]:
            files.write(f"-v {source}\n")
        for source in arguments.netlist:
            files.write(f"{source}\n")
        files.write(f"+incdir+{out}\n")
        for define in arguments.define:
            files.write(f"+define+{define}\n")
        files.write(f"{arguments.testbench}\n")

    # a crash or a timeout fails the check like a wrong bit
    start = time.monotonic()
    with open(out / "sim.log", "w") as log:
        status = subprocess.run(arguments.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    simulated = time.monotonic() - start
    results, finished = simulation_results(out / "sim.log")

    failures = 0
    lines = [f"{'chain':>5} {'length':>6} {'traced':>6} {'inverts':>7}  result"]
    for chain, expected, length, inverts, fault in rows:
        result = results.get(chain, "no result")
        ok = not fault and result.startswith("pass")
        failures += not ok
        text = result if not fault else f"{result}; trace: {fault}"
        lines.append(f"{chain:>5} {expected:>6} {length:>6} {'yes' if inverts else 'no':>7}  "
                     f"{'PASS' if ok else 'FAIL'} {text}")
    lines.append(f"scan registers: {registers}, on no chain: {len(missing)}")
    if missing:
        failures += 1
        shown = ", ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
        lines.append(f"FAIL registers on no chain: {shown}")
    if not finished or status != 0:
        failures += 1
        lines.append(f"FAIL the simulation {'ended' if finished else 'did not finish'} with exit code {status}")
    lines.append(f"trace {traced:.1f} s, simulation {simulated:.1f} s")
    lines.append("SCAN SHIFT " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    text = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-log", action="append", default=[])
    parser.add_argument("--blocks", default="", help="block instances in band order")
    parser.add_argument("--block-chains", type=int, default=8)
    parser.add_argument("--block-stitch-log", action="append", default=[])
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models")
    parser.add_argument("--library", nargs="*", default=[], help="macro models")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs files.f")
    parser.add_argument("--out", required=True)
    return command_check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
