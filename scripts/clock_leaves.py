#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)?\s*\)")
REGISTER = re.compile(r"^(SDFH|DFF)")
PASSES = re.compile(r"^(BUF|INV|CKINV|HB)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text[text.find(";") + 1:text.rfind("endmodule")]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, name, pins = match.groups()
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        cells[plain(name)] = (master, connections)
        for pin in ("Y", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = plain(name)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers


def clock_root(net, cells, drivers):
    """The clock gate or port from which a clock net comes, through buffers and inverters."""
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return net
        master, connections = cells[name]
        if master.startswith("ICG"):
            return name
        if not PASSES.match(master) or "A" not in connections:
            return f"{name} ({master})"
        net = connections["A"]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the base")
    parser.add_argument("--revised", required=True, help="final netlist after the change")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the change, for each flop's clock gate")
    parser.add_argument("--spares", help="spare report of a metal-only change: the spare flop of each new register")
    arguments = parser.parse_args()

    base, base_drivers = read(arguments.base)
    revised, revised_drivers = read(arguments.revised)
    synth, synth_drivers = read(arguments.synth)

    base_leaves = {}
    for name, (master, connections) in base.items():
        if REGISTER.match(master) and "CLK" in connections:
            base_leaves.setdefault(connections["CLK"], []).append(name)

    new_flops = [name for name, (master, _) in revised.items() if REGISTER.match(master) and name not in base]
    register_of = {}
    if arguments.spares:
        # A spare flop that took a register was already a sink of the base's tree, and must stay on its leaf.
        try:
            lines = open(arguments.spares).read().splitlines()
        except OSError as error:
            fail(f"cannot read {arguments.spares}: {error}")
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "register":
                if len(fields) != 4 or fields[3] not in revised:
                    fail(f"unreadable spare line: {line}")
                register_of[fields[3]] = fields[1].replace("\\", "")
        if new_flops:
            fail(f"a metal-only change added flops, such as {new_flops[0]}")
        new_flops = sorted(register_of)
    if not new_flops:
        fail("the revised netlist has no new flop")
    failures = 0
    print("flop\tclock_net\tdriver\tbase_flops_on_net\troot\tgate_in_synthesis")
    for name in sorted(new_flops):
        net = revised[name][1].get("CLK")
        driver = revised_drivers.get(net)
        root = clock_root(net, revised, revised_drivers)
        synth_net = synth.get(register_of.get(name, name), (None, {}))[1].get("CLK")
        wanted = clock_root(synth_net, synth, synth_drivers) if synth_net else None
        problems = []
        if net not in base_leaves:
            problems.append("its clock net is no leaf of the base's tree")
        if driver is None or driver not in base or base_drivers.get(net) != driver:
            problems.append("its clock net has another driver than in the base")
        if wanted is None:
            problems.append("it is not in the synthesized netlist")
        elif root != wanted:
            problems.append(f"it hangs below {root}, synthesis clocks it from {wanted}")
        print(f"{name}\t{net}\t{driver}\t{len(base_leaves.get(net, []))}\t{root}\t{wanted}")
        for problem in problems:
            print(f"FAIL  {name}: {problem}")
        failures += bool(problems)

    # Every flop of the base keeps its leaf.
    for name, (master, connections) in sorted(base.items()):
        if REGISTER.match(master) and name in revised and revised[name][1].get("CLK") != connections.get("CLK"):
            print(f"FAIL  {name} moved from leaf {connections.get('CLK')} to {revised[name][1].get('CLK')}")
            failures += 1

    # The tree itself is frozen: every cell that drives a base leaf still drives it.
    moved = [net for net in base_leaves if revised_drivers.get(net) != base_drivers.get(net)]
    for net in moved[:10]:
        print(f"FAIL  leaf net {net} is driven by {revised_drivers.get(net)}, in the base by {base_drivers.get(net)}")
    failures += len(moved)

    print(f"{len(new_flops)} new flops, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
