#!/usr/bin/env python3
import argparse
import glob
import re
import sys

from check_floorplan import read_settings


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def netlist_cells(path):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def core_box(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not rows:
        fail(f"{path}: no UNITS or ROW lines")
    scale = float(units.group(1))
    x_low = min(int(r[0]) for r in rows)
    y_low = min(int(r[1]) for r in rows)
    x_high = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    y_high = max(int(r[1]) + int(r[3]) * max(int(r[5]), 1) for r in rows)
    row_height = sorted({int(b[1]) - int(a[1]) for a, b in zip(rows, rows[1:]) if int(b[1]) > int(a[1])})[0]
    y_high = max(int(r[1]) for r in rows) + row_height
    return (x_high - x_low) / scale, (y_high - y_low) / scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-access", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    failures = []

    def check(name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            failures.append(name)

    # OUTLINE
    width, height = core_box(args.def_file)
    aspect = height / width
    check("outline", abs(aspect - float(settings["core_aspect"])) < 0.01 and width > height,
          f"core {width:.2f} x {height:.2f} um, {width * height:.0f} um2, height over width {aspect:.3f}")

    # THRESHOLD FLAVOURS
    counts = netlist_cells(args.netlist)
    logic = {cell: n for cell, n in counts.items() if cell != args.macro}
    if not logic:
        fail(f"{args.netlist}: no cell instances read")
    total = sum(logic.values())
    slvt = sum(n for cell, n in logic.items() if cell.endswith("_ASAP7_75t_SL"))
    unknown = [cell for cell in logic if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell)]
    check("cell flavours", not unknown, f"{len(unknown)} cells of no known flavour {unknown[:3]}")
    share = slvt / total
    check("SLVT share", share <= float(settings["slvt_max_share"]),
          f"{slvt} of {total} cells, {100 * share:.2f}% (at most {100 * float(settings['slvt_max_share']):.0f}%)")
    check("macros", counts.get(args.macro, 0) == 36, f"{counts.get(args.macro, 0)} {args.macro}")

    # MACRO PIN ACCESS
    # The router's pin access summary heads the report, then one row a macro and the total.
    rows = []
    router = {}
    total_line = None
    with open(args.pin_access) as handle:
        table = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["macro", "signal_pins", "without_access"]:
                table = True
            elif not table:
                match = re.match(r"#(\w[\w ]*?)\s*=\s*(\d+)$", line.strip())
                if match:
                    router[match.group(1)] = int(match.group(2))
            elif words[0] == "macro_pins_without_access" and len(words) == 2 and words[1].isdigit():
                total_line = int(words[1])
            elif len(words) == 3 and words[1].isdigit() and words[2].isdigit():
                rows.append((words[0], int(words[1]), int(words[2])))
            else:
                fail(f"{args.pin_access}: unparsed line: {line.strip()}")
    if "stdCellPinNoAp" not in router or total_line is None:
        fail(f"{args.pin_access}: no router summary or no total line")
    blocked = sum(row[2] for row in rows)
    check("macro pin access", len(rows) == 36 and blocked == 0 and total_line == blocked,
          f"{len(rows)} macros, {sum(row[1] for row in rows)} signal pins, {blocked} without access "
          f"(router: {router.get('access points', 0)} access points, {router['stdCellPinNoAp']} cell pins without)")

    # CLOCK TREE
    tree = {}
    with open(args.clock_report) as handle:
        header = handle.readline().split("\t")
        if header[:3] != ["scene", "clock", "sinks"]:
            fail(f"{args.clock_report}: unexpected header")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 8:
                fail(f"{args.clock_report}: unparsed line: {line.strip()}")
            if words[2] == "registers":
                tree[(words[0], words[1])] = (int(words[3]), float(words[5]), float(words[7]))
    for scene in ("func_slow", "func_fast"):
        for clock in ("clk", "ring_clk"):
            if (scene, clock) not in tree:
                check(f"tree {clock} {scene}", False, "missing from the clock report")
                continue
            pins, mean, spread = tree[(scene, clock)]
            check(f"tree {clock} {scene}", pins > 0,
                  f"{pins} register clock pins, insertion {mean:.1f} ps, spread {spread:.1f} ps")

    # CLOCK PATH SLEW
    # No SDC line limits the slew on clock paths today. Should one appear, this check has no measurement
    # behind it and fails until one is written.
    limited = []
    for pattern in args.sdc:
        for path in glob.glob(pattern):
            with open(path) as handle:
                limited += [path for line in handle if re.search(r"set_max_transition.*-clock_path", line)]
    check("clock path slew", not limited,
          "no clock-path slew limit in the SDC" if not limited else f"limit in {limited[0]} is not measured")

    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
