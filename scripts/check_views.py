#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_model

VIEWS = ["scmb.gds", "scmb.lef", "scmb.v", "scmb_func.sdc", "scmb_shift.sdc",
         "scmb_ss.lib", "scmb_ff.lib", "scmb_ss.spef", "scmb_ff.spef"]
CORNER_VOLTAGE = {"ss": 0.63, "ff": 0.77}
# scan_en is held low in mode func, and in mode shift it is an input timed against both clocks.
SCAN_ENABLE = {"func": "0", "shift": None}
SCAN_ENABLE_CLOCKS = ["clk", "ring_clk"]

# A fast model written with slow delays gives a ratio of 1 and a hold difference of 0.
FAST_RATIO_MAX = 0.8
HOLD_DROP_MIN = 50.0
POINT = {"input_net_transition": 20.0, "related_pin_transition": 20.0,
         "constrained_pin_transition": 20.0, "total_output_net_capacitance": 5.0}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


# PORTS OF EACH VIEW
def netlist_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(low), int(high)))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            elif re.match(r"\s*\w+\s+\S+\s*\(", line) and ports:
                break
    return ports


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
                pins[name] = set()
            elif words[:1] == ["END"] and name is not None and words[1:2] == [name]:
                name = None
            elif name is not None and words[:1] == ["LAYER"]:
                pins[name].add(words[1])
    return pins


def spef_totals(path):
    count = 0
    total = 0.0
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                count += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
    return design, count, total


# FAST AGAINST SLOW
# Clock-tree arcs and clock-to-output arcs as (FF over SS, pin, arc, SS, FF), hold arcs as (SS minus FF, pin,
# clock, SS, FF). Each is read at 20 ps of input slew and 5 fF of load, and the delays are late ones.
def fast_against_slow(slow, fast):
    outputs = []
    holds = []
    trees = []
    for pin in sorted(set(slow.pins) & set(fast.pins)):
        slow_arcs = slow.arcs(pin)
        fast_arcs = fast.arcs(pin)
        for key, slow_timing in slow_arcs.items():
            related, kind, early = key
            if key not in fast_arcs:
                fail(f"{pin}: arc {kind} from {related} is in the SS view only")
                continue
            fast_timing = fast_arcs[key]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [liberty_model.worst(library, timing, ("cell_rise", "cell_fall"), POINT)
                          for library, timing in ((slow, slow_timing), (fast, fast_timing))]
                trees.append((values[1] / values[0], pin, kind, *values))
            elif kind == "rising_edge" and not early:
                values = [liberty_model.worst(library, timing, ("cell_rise", "cell_fall"), POINT)
                          for library, timing in ((slow, slow_timing), (fast, fast_timing))]
                outputs.append((values[1] / values[0], pin, related, *values))
            elif kind == "hold_rising":
                values = [liberty_model.worst(library, timing, ("rise_constraint", "fall_constraint"), POINT)
                          for library, timing in ((slow, slow_timing), (fast, fast_timing))]
                holds.append((values[0] - values[1], pin, related, *values))
    return sorted(trees), sorted(outputs), sorted(holds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="scmb")
    arguments = parser.parse_args()
    path = {name: os.path.join(arguments.views, name) for name in VIEWS}

    # FILES
    missing = [name for name in VIEWS if not os.path.isfile(path[name]) or os.path.getsize(path[name]) == 0]
    for name in missing:
        fail(f"{name} is missing or empty")
    if missing:
        print(f"views: {len(failures)} failures")
        return 1

    # PORTS
    ports = netlist_ports(path["scmb.v"])
    pins = lef_pins(path["scmb.lef"])
    supplies = {name for name, layers in pins.items() if name in ("VDD", "VSS")}
    if supplies != {"VDD", "VSS"}:
        fail(f"LEF supply pins are {sorted(supplies)}, expected VDD and VSS")
    for supply in sorted(supplies):
        if "M9" not in pins[supply]:
            fail(f"LEF pin {supply} has no M9 shape")
    signal_pins = set(pins) - {"VDD", "VSS"}
    if signal_pins != ports:
        fail(f"LEF and netlist ports differ: {sorted(signal_pins ^ ports)[:6]}")
    print(f"ports: {len(ports)} in the netlist and the LEF, supplies {sorted(supplies)}")

    # LIBERTY
    libraries = {}
    for corner, voltage in CORNER_VOLTAGE.items():
        library = liberty_model.Library(path[f"scmb_{corner}.lib"])
        libraries[corner] = library
        if library.name != f"{arguments.top}_{corner}":
            fail(f"scmb_{corner}.lib names its library {library.name}")
        if abs(library.voltage() - voltage) > 1e-6:
            fail(f"scmb_{corner}.lib is at {library.voltage()} V, expected {voltage} V")
        if set(library.pins) != ports:
            fail(f"scmb_{corner}.lib pins differ from the netlist ports: {sorted(set(library.pins) ^ ports)[:6]}")
    slow, fast = libraries["ss"], libraries["ff"]

    # FAST AGAINST SLOW
    trees, outputs, holds = fast_against_slow(slow, fast)
    for ratio, pin, kind, slow_value, fast_value in trees:
        print(f"clock tree: {pin} {kind} SS {slow_value:.1f} ps, FF {fast_value:.1f} ps (ratio {ratio:.2f})")
        if ratio > FAST_RATIO_MAX:
            fail(f"{pin} {kind}: FF {fast_value:.1f} ps is not below {FAST_RATIO_MAX} of SS {slow_value:.1f} ps")
    if len(trees) != 4:
        fail(f"{len(trees)} clock-tree arcs found, expected a minimum and a maximum for each clock")

    if not outputs:
        fail("no clock-to-output arc found")
    else:
        ratio, pin, related, slow_value, fast_value = outputs[-1]
        print(f"clock to output: {len(outputs)} arcs, FF over SS from {outputs[0][0]:.2f} to {ratio:.2f}; "
              f"slowest ratio at {pin} from {related}: SS {slow_value:.1f} ps, FF {fast_value:.1f} ps")
        slow_outputs = [item for item in outputs if item[0] > FAST_RATIO_MAX]
        if slow_outputs:
            fail(f"{len(slow_outputs)} of {len(outputs)} clock-to-output arcs at FF are not below "
                 f"{FAST_RATIO_MAX} of SS, among them {', '.join(item[1] for item in slow_outputs[:4])}")

    if not holds:
        fail("no hold arc found")
    else:
        drop = statistics.median(item[0] for item in holds)
        lower = sum(1 for item in holds if item[0] > 0)
        print(f"hold: {len(holds)} arcs, lower at FF on {lower}; median SS minus FF {drop:.1f} ps; "
              f"least at {holds[0][1]}: SS {holds[0][3]:.1f} ps, FF {holds[0][4]:.1f} ps")
        if drop < HOLD_DROP_MIN:
            fail(f"hold arcs: median SS minus FF is {drop:.1f} ps, under {HOLD_DROP_MIN} ps")

    # CONSTRAINTS
    for mode, enable in SCAN_ENABLE.items():
        with open(path[f"scmb_{mode}.sdc"]) as handle:
            text = handle.read()
        clocks = re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", text, re.M)
        if sorted(clocks) != ["clk", "ring_clk"]:
            fail(f"scmb_{mode}.sdc creates clocks on {clocks}, expected clk and ring_clk")
        for clock in clocks:
            if re.search(r"^set_driving_cell .*\[get_ports \{" + re.escape(clock) + r"\}\]", text, re.M):
                fail(f"scmb_{mode}.sdc gives the clock port {clock} a driving cell")
        held = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text, re.M)
        timed = sorted(set(re.findall(r"^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{scan_en\}\]",
                                      text, re.M)))
        if enable is not None:
            if held != [enable]:
                fail(f"scmb_{mode}.sdc does not hold scan_en at {enable}")
            state = f"held at {enable}"
        else:
            if held:
                fail(f"scmb_{mode}.sdc holds scan_en at {held[0]}, where it must be timed")
            if timed != SCAN_ENABLE_CLOCKS:
                fail(f"scmb_{mode}.sdc times scan_en against {timed}, expected {SCAN_ENABLE_CLOCKS}")
            state = f"timed against {timed}"
        print(f"{mode} SDC: clocks {sorted(clocks)}, scan_en {state}, "
              f"{len(re.findall(r'^set_driving_cell ', text, re.M))} driving cells")

    # PARASITICS
    extractions = {corner: spef_totals(path[f"scmb_{corner}.spef"]) for corner in CORNER_VOLTAGE}
    for corner, (design, count, total) in extractions.items():
        print(f"{corner} SPEF: design {design}, {count} nets, {total:.4f} pF in all")
        if design != arguments.top:
            fail(f"scmb_{corner}.spef is of design {design}")
        if count == 0:
            fail(f"scmb_{corner}.spef holds no net")

    print(f"views: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
