#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = IDENTIFIER + r"(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NET + r")?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
KIT_SUFFIX = "_R"
MACROS = {"fakeram_256x64": {"rd_out"}}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


# KIT CELL MODELS
def read_models(directory):
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    if not files:
        fail(f"no cell models under {directory}")
    models = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            outputs = set()
            for words in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(word.strip() for word in words.split(","))
            function = body.split("// Timing")[0]
            primitives = re.findall(r"^\s*(\w+)\s*\(([^)]*)\);", function, re.M)
            kind = "logic"
            if len(primitives) == 1 and primitives[0][0] in ("buf", "not"):
                kind = "buffer" if primitives[0][0] == "buf" else "inverter"
            models[name] = {
                "ports": [port.strip() for port in ports.split(",")],
                "outputs": outputs,
                "kind": kind,
            }
    return models, files


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no endmodule in {path}")
    body = text[text.find(";", start.end()) + 1:end]

    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) != "wire":
                for name in re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement).split(","):
                    ports.add(name.strip())
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net_name(net)
        if re.sub(r"\\\S+", "", pins).count(".") != len(CONNECTION.findall(pins)):
            fail(f"unparsed connection list of {name}")
        instances[net_name(name)] = (master, connections)
    return instances, ports


def model_of(master, models):
    if master in MACROS:
        return None
    base = re.sub(r"_[A-Z]+$", KIT_SUFFIX, master)
    if base not in models:
        fail(f"no kit model for cell {master}")
    return models[base]


def outputs_of(master, models):
    if master in MACROS:
        return MACROS[master]
    return model_of(master, models)["outputs"]


def driver_map(instances, models):
    drivers = {}
    for name, (master, connections) in instances.items():
        outputs = outputs_of(master, models)
        for pin, net in connections.items():
            if pin.split("[")[0] not in outputs:
                continue
            if net in drivers:
                fail(f"net {net} has two drivers ({drivers[net][0]} and {name})")
            drivers[net] = (name, pin)
    return drivers


# CHAIN REPORT
def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["chain", "flops"]:
            fail(f"unexpected header in {path}: {' '.join(header)}")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
                fail(f"unparsed line in {path}: {line.strip()}")
            first, last = (word.replace("\\", "") for word in words[2:4])
            chains[int(words[0])] = (int(words[1]), first, last)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chain numbers in {path} are not 0 to N-1")
    return chains


# CHAIN TRACE
# Each chain is walked backwards from its scan_out pin, because a forward walk would branch into the
# functional fanout of every QN. Buffers and inverters pass through, a scan flop continues at SI.
def trace_chain(chain, instances, drivers, models):
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while net != target:
        if net in visited:
            fail(f"chain {chain}: loop through net {net}")
        visited.add(net)
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver, the chain is cut after "
                 f"{len(flops)} flops from scan_out")
        name, pin = drivers[net]
        master, connections = instances[name]
        model = model_of(master, models)
        if model is None:
            fail(f"chain {chain}: macro {name} on the chain")
        if pin == "QN" and "SI" in model["ports"]:
            if "SI" not in connections:
                fail(f"chain {chain}: scan input of {name} is unconnected, the chain is cut after "
                     f"{len(flops)} flops from scan_out")
            flops.append(name)
            inversions += 1
            net = connections["SI"]
        elif model["kind"] in ("buffer", "inverter") and "A" in connections:
            inversions += model["kind"] == "inverter"
            net = connections["A"]
        else:
            fail(f"chain {chain}: {master} {name} drives the chain from pin {pin}")
    if not flops:
        fail(f"chain {chain} holds no flop")
    flops.reverse()
    return flops, inversions % 2


def clock_port(net, instances, drivers, models, ports):
    for _ in range(200):
        if net in ports:
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, connections = instances[name]
        model = model_of(master, models)
        if model is None:
            return None
        if model["kind"] in ("buffer", "inverter"):
            net = connections.get("A")
        elif pin == "GCLK":
            net = connections.get("CLK")
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain report, for the scan shift parameters")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="scmb")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.macro_model):
        if path is not None and not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    models, model_files = read_models(arguments.cells)
    instances, ports = read_netlist(arguments.netlist, arguments.top)
    drivers = driver_map(instances, models)
    print(f"netlist: {len(instances)} instances, {len(ports)} ports")

    # FLAVOUR WRAPPERS
    # The kit's models cover the RVT cells only. Every other flavour that the netlist uses gets a
    # wrapper module around the RVT model of the same function.
    wrappers = []
    for master in sorted({master for master, _ in instances.values()}):
        model = model_of(master, models)
        if model is None or master in models:
            continue
        base = re.sub(r"_[A-Z]+$", KIT_SUFFIX, master)
        ports_list = model["ports"]
        lines = [f"module {master} ({', '.join(ports_list)});"]
        for port in ports_list:
            lines.append(f"  {'output' if port in model['outputs'] else 'input'} {port};")
        lines.append(f"  {base} kit_model ({', '.join(f'.{port}({port})' for port in ports_list)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    with open(os.path.join(arguments.out, "flavours.v"), "w") as handle:
        handle.write("\n\n".join(wrappers) + "\n")
    print(f"flavours: {len(wrappers)} wrapper modules")

    # FILE LIST
    with open(os.path.join(arguments.out, "netlist.f"), "w") as handle:
        for path in model_files:
            handle.write(path + "\n")
        handle.write(os.path.join(os.path.abspath(arguments.out), "flavours.v") + "\n")
        handle.write(os.path.abspath(arguments.macro_model) + "\n")
        handle.write(os.path.abspath(arguments.netlist) + "\n")

    # CHAIN PARAMETERS
    if arguments.chains is None:
        return
    lengths = read_chain_report(arguments.chains)
    plusargs = [f"+chains={len(lengths)}"]
    print("chain  report  netlist  polarity  clock")
    for chain, (length, first, last) in sorted(lengths.items()):
        flops, inverted = trace_chain(chain, instances, drivers, models)
        if (flops[0], flops[-1]) != (first, last):
            fail(f"chain {chain} runs from {flops[0]} to {flops[-1]} in the netlist, from {first} to {last} "
                 f"in the chain report")
        clock = clock_port(instances[flops[-1]][1].get("CLK"), instances, drivers, models, ports)
        if clock not in ("clk", "ring_clk"):
            fail(f"chain {chain}: last flop {flops[-1]} is clocked from {clock}")
        print(f"{chain:5d}  {length:6d}  {len(flops):7d}  {'inverted' if inverted else 'true':8s}  {clock}")
        if len(flops) != length:
            print(f"note: chain {chain} holds {len(flops)} flops in the netlist against {length} in the chain "
                  f"report, the simulation decides")
        plusargs += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}",
                     f"+ring_{chain}={int(clock == 'ring_clk')}"]
    with open(os.path.join(arguments.out, "chains.f"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
