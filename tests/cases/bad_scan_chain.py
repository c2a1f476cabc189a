#!/usr/bin/env python3
# usage: tests/cases/bad_scan_chain.py NETLIST TOP BAD_NETLIST
# a copy of the netlist with chain 2 short-cut by two swapped scan inputs and
# chain 5 cut by a scan input tied low
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402


def chain_registers(module, chain):
    registers = []
    net = module.net(f"scan_in[{chain}]")
    while True:
        found = scan_shift.targets({}, module, net)
        if len(found) != 1 or found[0][0] != "flop":
            return registers
        registers.append(found[0][1])
        net = module.net(module.instances[found[0][1]][1]["QN"][0])


def instance_span(text, name):
    written = f"\\{name}" if re.search(r"[^A-Za-z0-9_]", name) else name
    start = re.search(rf" {re.escape(written)}\s+\(", text).start()
    return start, text.index(");", start)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    changed, count = re.subn(r"\.SI\([^)]*\)", f".SI({net})", block)
    if count != 1:
        sys.exit(f"no scan input on {name}")
    return text[:start] + changed + text[end:]


def scan_input(text, name):
    start, end = instance_span(text, name)
    return re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)


netlist, top, bad = sys.argv[1:4]
module = scan_shift.parse([netlist])[top]
text = Path(netlist).read_text()

# chain 2: registers 100 and 400 take each other's scan input, which leaves
# 300 registers in a loop off the chain
chain = chain_registers(module, 2)
first, second = chain[100], chain[400]
first_input, second_input = scan_input(text, first), scan_input(text, second)
text = set_scan_input(text, first, second_input)
text = set_scan_input(text, second, first_input)
print(f"chain 2 of {len(chain)}: {first} and {second} swapped")

# chain 5: register 300 takes a constant
chain = chain_registers(module, 5)
text = set_scan_input(text, chain[300], "1'b0")
print(f"chain 5 of {len(chain)}: {chain[300]} tied low")

Path(bad).write_text(text)
