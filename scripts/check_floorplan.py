#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ORIENT_PINS_RIGHT = {"FN", "S"}
ORIENT_CLOCK_UP = {"N", "FN"}
WEST_PREFIXES = ("eq_", "ring_", "scan_", "clk", "rst_n", "test_mode")
SIDE_TOLERANCE = 0.5
FLUSH_TOLERANCE = 0.5


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s;{]+)", line)
            if match:
                value = match.group(2)
                try:
                    value = float(value)
                except ValueError:
                    pass
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def def_sections(path):
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] == "UNITS":
                    sections["UNITS"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    sections["DIEAREA"] = numbers
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
    return sections


def statements(lines):
    return [item.strip() for item in " ".join(lines).split(";") if item.strip().startswith("-")]


def parse_components(lines, unit):
    components = []
    for text in statements(lines):
        words = text.split()
        item = {"name": words[1].replace("\\", ""), "master": words[2], "x": None, "halo": None}
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            item["status"] = match.group(1)
            item["x"] = int(match.group(2)) / unit
            item["y"] = int(match.group(3)) / unit
            item["orient"] = match.group(4)
        match = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
        if match:
            item["halo"] = [int(value) / unit for value in match.groups()]
        components.append(item)
    return components


def parse_pins(lines, unit):
    pins = {}
    for text in statements(lines):
        words = text.split()
        if re.search(r"\+ USE (POWER|GROUND)", text):
            continue
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\w+)", text)
        if match:
            pins[words[1].replace("\\", "")] = (int(match.group(1)) / unit, int(match.group(2)) / unit,
                                                layer.group(1) if layer else None)
    return pins


def parse_blockages(lines, unit):
    blockages = []
    for text in statements(lines):
        if "PLACEMENT" not in text:
            continue
        numbers = [int(value) / unit for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
        blockages.append(numbers[:4])
    return blockages


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def box_of(item, sizes):
    width, height = sizes[item["master"]]
    if item["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-3 and second[0] < first[2] - 1e-3 and \
        first[1] < second[3] - 1e-3 and second[1] < first[3] - 1e-3


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan's rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macro_master = settings["macro_master"]
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs.append(os.path.join(args.platform, "lef", f"{macro_master}.lef"))
    sizes = read_lef_sizes(lefs)
    sections = def_sections(args.def_file)
    unit = sections["UNITS"]
    die = [value / unit for value in sections["DIEAREA"]]
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    components = parse_components(sections["COMPONENTS"], unit)
    pins = parse_pins(sections["PINS"], unit)
    blockages = parse_blockages(sections.get("BLOCKAGES", []), unit)
    report = Report()

    macros = [item for item in components if item["master"] == macro_master]
    cells = [item for item in components if item["master"] != macro_master]
    unplaced = [item["name"] for item in components if item["x"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # UTILIZATION
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in cells)
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = settings["core_utilization"]
    tolerance = settings["core_utilization_tolerance"]
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{100 * utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core, "
                 f"target {100 * target:.0f}% +- {100 * tolerance:.0f}")
    aspect = core_height / core_width
    report.check("outline", abs(aspect - settings["core_aspect"]) < 0.01 and core_width > core_height,
                 f"height over width {aspect:.3f}")

    # MACROS
    lanes = {}
    buffers = []
    for item in macros:
        match = re.search(r"g_lane\[(\d+)\]", item["name"])
        if match:
            lanes.setdefault(int(match.group(1)), []).append(item)
        elif "u_buffer" in item["name"]:
            buffers.append(item)
    report.check("macro count", len(buffers) == 4 and all(len(pair) == 2 for pair in lanes.values()),
                 f"{len(buffers)} buffer macros, {len(lanes)} lanes of two")

    boxes = {item["name"]: box_of(item, sizes) for item in macros}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.check("macros in core", not outside, f"{len(outside)} outside, such as {outside[:1]}")
    names = sorted(boxes)
    overlapping = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                   if overlaps(boxes[first], boxes[second])]
    report.check("macro overlap", not overlapping, f"{len(overlapping)} overlapping pairs {overlapping[:1]}")
    not_fixed = [item["name"] for item in macros if item.get("status") not in ("FIXED", "FIRM")]
    report.check("macros fixed", not not_fixed, f"{len(not_fixed)} movable")

    def band_of(box):
        if abs(box[1] - core[1]) < FLUSH_TOLERANCE:
            return "south"
        if abs(box[3] - core[3]) < FLUSH_TOLERANCE:
            return "north"
        return "middle"

    wrong_orient = []
    channels = []
    band_pairs = {"south": [], "north": [], "middle": []}
    for lane, pair in sorted(lanes.items()):
        if len(pair) != 2:
            continue
        left, right = sorted(pair, key=lambda item: item["x"])
        band = band_of(boxes[left["name"]])
        if band_of(boxes[right["name"]]) != band or abs(boxes[left["name"]][1] - boxes[right["name"]][1]) > 1e-3:
            wrong_orient.append(f"lane {lane} macros not side by side")
            continue
        band_pairs[band].append((boxes[left["name"]], boxes[right["name"]]))
        channels.append(boxes[right["name"]][0] - boxes[left["name"]][2])
        clock_up = band != "north"
        for item, pins_right in ((left, True), (right, False)):
            if (item["orient"] in ORIENT_PINS_RIGHT) != pins_right or (item["orient"] in ORIENT_CLOCK_UP) != clock_up:
                wrong_orient.append(f"{item['name']} {item['orient']} in the {band} band")
    for first, second in zip(*[iter(sorted(buffers, key=lambda item: item["x"]))] * 2):
        for item, pins_right in ((first, True), (second, False)):
            if (item["orient"] in ORIENT_PINS_RIGHT) != pins_right or item["orient"] not in ORIENT_CLOCK_UP:
                wrong_orient.append(f"{item['name']} {item['orient']} in the buffer")
    report.check("macro orientation", not wrong_orient, f"{len(wrong_orient)} wrong, {wrong_orient[:2]}")

    low, high = settings["lane_channel_min"], settings["lane_channel_max"]
    bad_channels = [round(width, 3) for width in channels if not low - 0.05 <= width <= high + 0.05]
    report.check("lane channels", channels and not bad_channels,
                 f"{min(channels):.2f} to {max(channels):.2f} um" if channels else "no lanes")

    band_problems = []
    for band in ("south", "north"):
        pairs = sorted(band_pairs[band])
        if not pairs:
            band_problems.append(f"no {band} band")
            continue
        for (first_left, first_right), (second_left, _) in zip(pairs, pairs[1:]):
            if abs(second_left[0] - first_right[2]) > 0.1:
                band_problems.append(f"{band} lanes not back to back at x {first_right[2]:.2f}")
        ends = (pairs[0][0][0] - core[0], core[2] - pairs[-1][1][2])
        if len(pairs) == 8 and min(ends) < settings["band_end_min"] - 0.05:
            band_problems.append(f"{band} band ends {ends[0]:.2f} and {ends[1]:.2f} um")
        if len(pairs) not in (7, 8):
            band_problems.append(f"{band} band holds {len(pairs)} lanes")
    middle_lanes = len(band_pairs["middle"])
    if len(band_pairs["south"]) == 7 and middle_lanes != 2:
        band_problems.append(f"{middle_lanes} lanes in the middle region")
    buffer_boxes = [boxes[item["name"]] for item in buffers]
    if buffer_boxes and (any(band_of(box) != "middle" for box in buffer_boxes)
                         or max(box[2] for box in buffer_boxes) > core[0] + core_width / 3):
        band_problems.append("buffer macros not at the west end of the middle region")
    report.check("macro bands", not band_problems, "; ".join(band_problems) or
                 f"{len(band_pairs['south'])} lanes south, {len(band_pairs['north'])} north, {middle_lanes} middle")

    # HALOS AND KEEP-OUTS
    halo = settings["macro_halo"]
    no_halo = [item["name"] for item in macros if not item["halo"] or min(item["halo"]) < halo - 1e-3]
    report.check("macro halos", not no_halo, f"{len(no_halo)} macros without a {halo} um halo")
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for item in cells:
        if item["x"] is None or item["master"] not in sizes:
            continue
        box = box_of(item, sizes)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(item["name"])
    report.check("halo keep-out", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:1]}")
    lane_count = len(lanes)
    report.check("lane ECO room", len(blockages) >= lane_count,
                 f"{len(blockages)} placement blockages for {lane_count} lanes")

    # PINS
    wrong_side = []
    for name, (x, y, _) in pins.items():
        if name.startswith("tb_in_"):
            side = "north"
        elif name.startswith("tb_out_"):
            side = "south"
        elif name.startswith("dec_"):
            side = "east"
        elif name.startswith(WEST_PREFIXES):
            side = "west"
        else:
            wrong_side.append(f"{name} has no planned side")
            continue
        at = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        if at[side] > SIDE_TOLERANCE:
            wrong_side.append(f"{name} not on the {side} edge")
    report.check("pin sides", not wrong_side, f"{len(wrong_side)} wrong, {wrong_side[:2]}")

    span = settings["through_bus_span"]
    span_low = core[0] + (1 - span) / 2 * core_width
    span_high = core[2] - (1 - span) / 2 * core_width
    north_ranges = [(box[0], box[2]) for box in boxes.values() if band_of(box) == "north"]
    bus_problems = []
    previous = None
    bits = [f"tb_in_data[{bit}]" for bit in range(256)] + ["tb_in_valid"]
    for name in bits:
        if name not in pins:
            bus_problems.append(f"{name} missing")
            continue
        x = pins[name][0]
        twin = pins.get(name.replace("tb_in_", "tb_out_"))
        if not twin or abs(twin[0] - x) > 1e-3:
            bus_problems.append(f"{name} and its output differ in x")
        if not span_low <= x <= span_high:
            bus_problems.append(f"{name} at x {x:.3f} outside the middle {100 * span:.0f}%")
        if not any(low + 0.05 <= x <= high - 0.05 for low, high in north_ranges):
            bus_problems.append(f"{name} at x {x:.3f} not over a macro")
        if previous is not None and x <= previous:
            bus_problems.append(f"{name} out of bit order")
        previous = x
    report.check("through-bus pins", not bus_problems, f"{len(bus_problems)} problems, {bus_problems[:2]}")

    # SETTINGS AND CELLS
    top_layer = str(settings.get("max_routing_layer", "M99"))
    report.check("signal layers", re.fullmatch(r"M[1-7]", top_layer) is not None,
                 f"signals up to {top_layer}")
    logic = [item for item in cells if not item["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for item in logic if item["master"].endswith("_SL"))
    share = slvt / max(len(logic), 1)
    report.check("SLVT share", share <= settings["slvt_max_share"],
                 f"{slvt} of {len(logic)} cells, {100 * share:.1f}%")
    plain = [item["name"] for item in logic if re.match(r"DFFHQN|DFFHQx4", item["master"])]
    report.check("scan flops", not plain, f"{len(plain)} flops without scan, {plain[:1]}")

    print(f"{report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(2)
