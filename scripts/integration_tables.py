#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views
import liberty_model
import netsim_setup

SCENES = {"func_slow": "SS", "func_fast": "FF"}
EDGES = ["west", "north", "south", "east"]
INTERFACES = ["eq_valid", "eq_data", "eq_ready", "dec_valid", "dec_ready", "dec_llr", "dec_desc", "dec_last",
              "dec_pass_done", "tb_in_valid", "tb_in_data", "tb_out_valid", "tb_out_data", "ring_in_valid",
              "ring_in_data", "ring_out_valid", "ring_out_data"]
POINT = {"input_net_transition": 20.0, "related_pin_transition": 20.0,
         "constrained_pin_transition": 20.0, "total_output_net_capacitance": 5.0}
BLOCK = re.compile(r"^\.\. generated: (\S+)\n.*?^\.\. end of generated: \1\n", re.S | re.M)


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


class Run:
    def __init__(self, label, folder, commit):
        self.label = label
        self.folder = folder
        self.commit = commit

    def path(self, name):
        return os.path.join(self.folder, name)

    def built(self):
        return all(os.path.isfile(self.path(name)) for name in ("10_final.def", "10_final.v"))

    def source(self, name):
        return f"``{self.path(name)}`` of commit ``{self.commit}``"

    def owner(self):
        return "the base's" if self.label == "base" else f"{self.label}'s"


def listing(items):
    items = list(items)
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


# DEF PINS
def read_pins(path):
    pins = {}
    die = None
    units = None
    statement = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    statement = text
                elif statement is not None:
                    statement += " " + text
                if statement is not None and statement.endswith(";"):
                    pin = parse_pin(statement, units)
                    pins[pin["name"]] = pin
                    statement = None
    if not pins or die is None:
        fail(f"no pins or no die area in {path}")
    return pins, die


def parse_pin(statement, units):
    name = statement.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", statement).group(1)
    use = re.search(r"\+ USE (\w+)", statement).group(1)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not place or place.group(3) != "N":
        fail(f"pin {name} is not placed in orientation N")
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    shapes = []
    for layer, *corners in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x1, y1, x2, y2 = (int(value) / units for value in corners)
        shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
    return {"name": name, "direction": direction.lower(), "use": use, "x": x, "y": y, "shapes": shapes}


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def bus_key(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines


def number(value, digits=3):
    return f"{value:,.{digits}f}"


# PINS
def pin_section(base, others):
    pins, die = read_pins(base.path("10_final.def"))
    groups = {}
    for pin in pins.values():
        if pin["use"] != "SIGNAL":
            continue
        name, bit = bus_key(pin["name"])
        groups.setdefault(name, []).append((bit, pin))

    rows = []
    for name, members in sorted(groups.items(), key=lambda item: (EDGES.index(edge_of(item[1][0][1], die)), item[0])):
        members.sort(key=lambda item: -1 if item[0] is None else item[0])
        edges = {edge_of(pin, die) for _, pin in members}
        layers = {shape[0] for _, pin in members for shape in pin["shapes"]}
        edge = edges.pop() if len(edges) == 1 else "mixed"
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for _, pin in members]
        if len(members) == 1:
            position = number(along[0])
            pitch = ""
            order = ""
        else:
            position = f"{number(min(along))} to {number(max(along))}"
            spacing = sorted(along)
            pitch = number(min(second - first for first, second in zip(spacing, spacing[1:])))
            steps = [second - first for first, second in zip(along, along[1:])]
            order = "rising" if all(step > 0 for step in steps) else \
                "falling" if all(step < 0 for step in steps) else "unordered"
        rows.append([f"``{name}``", members[0][1]["direction"], str(len(members)), edge, ", ".join(sorted(layers)),
                     position, pitch, order])

    lines = [f"From {base.source('10_final.def')}. Positions are pin centers in um from the die's lower left "
             f"corner, along the edge (y on the west and east edges, x on the north and south edges). The die "
             f"is {number(die[2] - die[0])} by {number(die[3] - die[1])} um. Order is that of rising bit index "
             f"along the edge, and pitch the least distance between two of its pins.", ""]
    lines += table(["Port", "Dir", "Bits", "Edge", "Layer", "Position (um)", "Pitch (um)", "Order"], rows,
                   [20, 8, 6, 8, 7, 22, 10, 11])

    # Through-bus columns
    offsets = []
    for bit in [None] + list(range(256)):
        suffix = "_valid" if bit is None else f"_data[{bit}]"
        north, south = pins.get(f"tb_in{suffix}"), pins.get(f"tb_out{suffix}")
        if north is None or south is None:
            fail(f"through-bus pin tb_in{suffix} or tb_out{suffix} is missing")
        offsets.append(abs(north["x"] - south["x"]))
    if max(offsets) == 0:
        lines += ["", f"Each of the {len(offsets)} ``tb_out`` pins stands at the x of its ``tb_in`` pin."]
    else:
        lines += ["", f"Each of the {len(offsets)} ``tb_out`` pins stands within {number(max(offsets))} um of the "
                      f"x of its ``tb_in`` pin."]

    same = []
    for run, run_pins in others:
        moved = differing(pins, run_pins, lambda pin: pin["use"] != "SIGNAL")
        if moved:
            lines += ["", f"In {run.source('10_final.def')}, {len(moved)} pins differ from the base, among them "
                          f"{', '.join(f'``{name}``' for name in moved[:5])}."]
        else:
            same.append(run.source("10_final.def"))
    if same:
        lines += ["", f"The signal pins of {listing(same)} are the base's, shape for shape."]
    return lines, pins, die


# Pins that one side lacks or whose place or shapes differ, apart from those that skip() leaves out.
def differing(pins, other, skip):
    names = sorted(name for name in set(pins) | set(other)
                   if not skip((pins.get(name) or other[name])))
    return [name for name in names if name not in pins or name not in other or
            (pins[name]["x"], pins[name]["y"], pins[name]["shapes"]) !=
            (other[name]["x"], other[name]["y"], other[name]["shapes"])]


def supply_section(base, pins, others):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = pins[net]["shapes"]
        for layer in sorted({shape[0] for shape in shapes}, reverse=True):
            rects = [shape[1:] for shape in shapes if shape[0] == layer]
            upright = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in rects)
            starts = sorted(x1 if upright else y1 for x1, y1, x2, y2 in rects)
            widths = {round((x2 - x1) if upright else (y2 - y1), 3) for x1, y1, x2, y2 in rects}
            pitches = {round(second - first, 3) for first, second in zip(starts, starts[1:])}
            rows.append([net, layer, "north-south" if upright else "east-west", str(len(rects)),
                         ", ".join(number(width) for width in sorted(widths)),
                         ", ".join(number(pitch) for pitch in sorted(pitches)), number(starts[0])])
    lines = [f"From the supply pins of {base.source('10_final.def')}. The first stripe's lower or left edge is "
             f"given in um from the die's lower left corner.", ""]
    lines += table(["Net", "Layer", "Stripes", "Count", "Width (um)", "Pitch (um)", "First at (um)"],
                   rows, [8, 8, 14, 8, 12, 12, 14])
    same = []
    for run, run_pins in others:
        moved = differing(pins, run_pins, lambda pin: pin["use"] not in ("POWER", "GROUND"))
        if moved:
            lines += ["", f"The supply pins of {run.source('10_final.def')} differ from the base's "
                          f"({', '.join(moved)})."]
        else:
            same.append(run.source("10_final.def"))
    if same:
        lines += ["", f"The supply pins of {listing(same)} are the base's, shape for shape."]
    return lines


# CLOCK TREE
def clock_section(runs):
    rows = []
    sources = []
    for run in runs:
        path = run.path("10_final.clock.rpt")
        if not os.path.isfile(path):
            fail(f"missing clock report {path}")
        sources.append(run.source("10_final.clock.rpt"))
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                record = dict(zip(header, line.rstrip("\n").split("\t")))
                if record["scene"] not in SCENES or record["sinks"] not in ("registers", "macros"):
                    continue
                rows.append([run.label, SCENES[record["scene"]], f"``{record['clock']}``", record["sinks"],
                             f"{int(record['pins']):,}", record["min_ps"], record["mean_ps"], record["max_ps"],
                             record["spread_ps"]])
    lines = [f"From {listing(sources)}. Arrivals are in ps from the clock pin to the clock pins of the "
             f"registers or the macros, with the extracted wires.", ""]
    lines += table(["Revision", "Corner", "Clock", "Sinks", "Pins", "Min", "Mean", "Max", "Spread"], rows,
                   [12, 8, 12, 12, 8, 8, 8, 8, 8])
    return lines


# PORT TIMING
def timing_section(runs):
    inputs = []
    outputs = []
    sources = []
    for run in runs:
        paths = {corner: run.path(f"views/scmb_{corner}.lib") for corner in ("ss", "ff")}
        if not all(os.path.isfile(path) for path in paths.values()):
            fail(f"missing timing views of {run.folder}: run make views first")
        slow, fast = (liberty_model.Library(paths[corner]) for corner in ("ss", "ff"))
        sources.append(f"``{run.folder}/views/scmb_ss.lib`` and ``scmb_ff.lib`` of commit ``{run.commit}``")
        groups = {}
        for pin in slow.pins:
            groups.setdefault(bus_key(pin)[0], []).append(pin)
        for name in INTERFACES:
            figures = {}
            for pin in groups.get(name, []):
                for library, early_group in ((slow, False), (fast, True)):
                    for (related, kind, early), timing in library.arcs(pin).items():
                        if kind in ("setup_rising", "hold_rising") and (kind == "hold_rising") == early_group:
                            value = liberty_model.worst(library, timing, ("rise_constraint", "fall_constraint"),
                                                        POINT)
                        elif kind == "rising_edge" and early == early_group:
                            value = liberty_model.worst(library, timing, ("cell_rise", "cell_fall"), POINT,
                                                        min if early else max)
                        else:
                            continue
                        figures.setdefault(related, {}).setdefault(kind, []).append(value)
            for clock, kinds in sorted(figures.items()):
                if "setup_rising" in kinds:
                    inputs.append([run.label, f"``{name}``", f"``{clock}``", number(max(kinds["setup_rising"]), 1),
                                   number(max(kinds.get("hold_rising", [float("nan")])), 1)])
                elif "rising_edge" in kinds:
                    values = kinds["rising_edge"]
                    outputs.append([run.label, f"``{name}``", f"``{clock}``", number(max(values), 1),
                                    number(min(values), 1)])
    lines = [f"From {listing(sources)}, mode ``func``. Each figure is the worst over the port's bits, in ps "
             f"against the edge at the block's clock pin, read at 20 ps of clock and data slew and a load of "
             f"5 fF. Setup and the latest output are at SS, hold and the earliest output at FF.", ""]
    lines += table(["Revision", "Input", "Clock", "Setup at SS", "Hold at FF"], inputs, [14, 26, 14, 14, 14])
    lines += [""]
    lines += table(["Revision", "Output", "Clock", "Latest at SS", "Earliest at FF"], outputs, [14, 26, 14, 14, 14])
    for run in runs:
        lines += ["", through_bus_path(run)]
    return lines


# Worst setup path from a through-bus input in the final setup report, which lists the worst paths of each group.
def through_bus_path(run):
    path = run.path("10_final.setup.rpt")
    if not os.path.isfile(path):
        fail(f"missing setup report {path}")
    paths = []
    start = end = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif re.search(r"slack \((MET|VIOLATED)\)", line):
                paths.append((float(line.split()[0]), start, end))
    worst = min(paths) if paths else None
    bus = [item for item in paths if item[1].startswith("tb_in_")]
    if worst is None or not bus:
        return f"{run.source('10_final.setup.rpt')} lists no path from a through-bus input."
    slack, start, end = min(bus)
    text = (f"In {run.source('10_final.setup.rpt')}, {run.owner()} worst path from a through-bus input "
            f"runs from ``{start}`` to ``{end.split('$')[0]}`` with {slack:+.1f} ps of setup slack at SS")
    if (slack, start, end) == worst:
        return text + ", the worst setup path of the block."
    return text + f", against {worst[0]:+.1f} ps for the worst path of the block."


# SCAN CHAINS
def scan_section(runs, platform):
    models, _ = netsim_setup.read_models(os.path.join(platform, "verilog", "stdcell"))
    rows = []
    sources = []
    for run in runs:
        instances, ports = netsim_setup.read_netlist(run.path("10_final.v"), "scmb")
        drivers = netsim_setup.driver_map(instances, models)
        with open(run.path("10_final.v")) as handle:
            width = re.search(r"output \[(\d+):0\] scan_out;", handle.read())
        if not width:
            fail(f"no scan_out bus in {run.path('10_final.v')}")
        chains = range(int(width.group(1)) + 1)
        sources.append(run.source("10_final.v"))
        for chain in chains:
            flops, inverted = netsim_setup.trace_chain(chain, instances, drivers, models)
            clock = netsim_setup.clock_port(instances[flops[-1]][1].get("CLK"), instances, drivers, models,
                                            {"clk", "ring_clk"})
            rows.append([run.label, str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``",
                         f"``{clock}``", f"{len(flops):,}", "yes" if inverted else "no"])
    lines = [f"Traced from ``scan_out`` back to ``scan_in`` through the scan inputs of the flops in "
             f"{listing(sources)}.", ""]
    lines += table(["Revision", "Chain", "In", "Out", "Clock", "Flops", "Inverting"], rows,
                   [12, 8, 16, 16, 12, 10, 10])
    return lines


# VIEW CHECKS
def checks_section(runs):
    rows = []
    sources = []
    for run in runs:
        slow, fast = (liberty_model.Library(run.path(f"views/scmb_{corner}.lib")) for corner in ("ss", "ff"))
        sources.append(f"``{run.folder}/views/`` of commit ``{run.commit}``")
        trees, outputs, holds = check_views.fast_against_slow(slow, fast)
        drops = [item[0] for item in holds]
        median = statistics.median(drops)
        lower = sum(1 for drop in drops if drop > 0)
        rows.append([run.label, f"{trees[0][0]:.2f} to {trees[-1][0]:.2f}",
                     f"{outputs[0][0]:.2f} to {outputs[-1][0]:.2f} ({len(outputs)} arcs)",
                     f"{number(median, 1)} ps", f"{lower} of {len(holds)}"])
    lines = [f"From the timing models in {listing(sources)}, read as the check reads them.", ""]
    lines += table(["Revision", "Clock tree, FF over SS", "Clock to output, FF over SS", "Hold, median SS minus FF",
                    "Hold arcs lower at FF"], rows, [12, 20, 26, 20, 18])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True, help="document whose generated blocks are replaced")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--base", required=True, help="folder of the base run")
    parser.add_argument("--base-commit", required=True)
    parser.add_argument("--revb", help="folder of the Rev B run")
    parser.add_argument("--revb-commit")
    parser.add_argument("--revc", help="folder of the Rev C run")
    parser.add_argument("--revc-commit")
    parser.add_argument("--revd", help="folder of the Rev D run")
    parser.add_argument("--revd-commit")
    arguments = parser.parse_args()

    base = Run("base", arguments.base, arguments.base_commit)
    if not base.built():
        fail(f"the base database in {base.folder} is not built")
    runs = [base]
    pending = []
    for label, folder, commit in (("Rev B", arguments.revb, arguments.revb_commit),
                                  ("Rev C", arguments.revc, arguments.revc_commit),
                                  ("Rev D", arguments.revd, arguments.revd_commit)):
        if not folder:
            continue
        run = Run(label, folder, commit or "unknown")
        if not run.built():
            pending.append(run)
        elif not commit:
            fail(f"--{label.lower().replace(' ', '')}-commit is needed with a built {label} database")
        else:
            runs.append(run)

    # REVISIONS
    if len(runs) > 1:
        sources = [f"{run.owner()} from ``{run.folder}`` at commit ``{run.commit}``" for run in runs[1:] + runs[:1]]
        sources[0] = sources[0].replace(" from ", " figures come from ", 1)
        status = [f"{listing(sources)}."]
    else:
        status = [f"Every table below gives the base only, from ``{base.folder}`` at commit ``{base.commit}``."]
    frozen = {"Rev B": "the base's, because the ECO keeps them frozen",
              "Rev C": "Rev B's, because the ECO changes metal only",
              "Rev D": "Rev C's, because the ECO changes metal only"}
    for run in pending:
        status += ["", f"**{run.label} figures pending.** {run.owner()} database is not built yet, so the tables "
                       f"leave it out. Its pins, supply stripes and clock tree are {frozen[run.label]}, and its chain "
                       f"lengths and timing figures are pending until its database is built."]

    others = [(run, read_pins(run.path("10_final.def"))[0]) for run in runs[1:]]
    pin_lines, pins, _ = pin_section(base, others)
    blocks = {
        "revisions": status,
        "pins": pin_lines,
        "supply": supply_section(base, pins, others),
        "clock": clock_section(runs),
        "timing": timing_section(runs),
        "scan": scan_section(runs, arguments.platform),
        "checks": checks_section(runs),
    }

    with open(arguments.doc) as handle:
        text = handle.read()
    found = set()

    def replace(match):
        name = match.group(1)
        if name not in blocks:
            fail(f"{arguments.doc} has a generated block {name} that this script does not write")
        found.add(name)
        lines = []
        for line in blocks[name]:
            if line and not line.startswith(("..", " ")):
                lines += textwrap.wrap(line, 100, break_on_hyphens=False)
            else:
                lines.append(line)
        return "\n".join([f".. generated: {name}", ""] + lines + ["", f".. end of generated: {name}", ""])

    text = BLOCK.sub(replace, text)
    if found != set(blocks):
        fail(f"{arguments.doc} lacks the generated blocks {sorted(set(blocks) - found)}")
    with open(arguments.doc, "w") as handle:
        handle.write(text)
    print(f"{arguments.doc}: {len(found)} blocks from {', '.join(run.folder for run in runs)}")


if __name__ == "__main__":
    main()
