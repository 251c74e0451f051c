#!/usr/bin/env python3
"""Holds each placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
TOLERANCE = 0.005

# Interface prefix and the edge that its pins must lie on
PIN_SIDES = {
    "walker": [("rec_", "west"), ("em_", "east"), ("cfg_", "east")],
    "lane": [("em_", "west"), ("cfg_", "west"), ("lp_", "east")],
    "top": [("rec_", "west"), ("pg_", "east"), ("reg_", "south"), ("scan_", "south"), ("test_mode", "south"),
            ("clk", "south"), ("rst_n", "south")],
}

# Orientation of each macro, by instance name as the DEF spells it
ORIENTATIONS = {
    "walker": {r"g_bank\[0\]": "FN", r"g_bank\[1\]": "N"},
    "lane": {r"u_value_sram0\.": "FN", r"u_value_sram1\.": "N", r"u_level_sram\.": "FN"},
    "top": {r"u_walker$": "N", r"u_lane[01]$": "N", r"u_lane[23]$": "FS"},
}


class Fault(Exception):
    pass


def statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise Fault(f"no {section} section")
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    if not path.exists():
        raise Fault(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Fault(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "components": [], "pins": [], "blockages": [],
              "wires": [], "rows": []}
    for item in statements(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         item, re.S)
        if not found:
            if "UNPLACED" in item or "+" not in item:
                raise Fault(f"{path}: unplaced component {item.split()[1]}")
            raise Fault(f"{path}: can't read component {item[:60]}")
        name, master, x, y, orient = found.groups()
        layout["components"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if not layer or not place:
            raise Fault(f"{path}: pin {name} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        rect = [int(v) / scale for v in layer.groups()[1:]]
        layout["pins"].append((name.replace("\\", ""), layer.group(1), (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    if re.search(r"^BLOCKAGES", text, re.M):
        for item in statements(text, "BLOCKAGES"):
            found = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             item, re.S)
            if found:
                kind = found.group(2) or "PLACEMENT"
                layout["blockages"].append((kind, tuple(int(v) / scale for v in found.groups()[2:])))
    for row in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row)
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)",
                                               special.group(1)):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            xs, ys, last = [], [], (None, None)
            for x, y in coordinates:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                xs.append(x)
                ys.append(y)
            half = int(width) / 2
            layout["wires"].append((layer, ((min(xs) - half) / scale, (min(ys) - half) / scale,
                                            (max(xs) + half) / scale, (max(ys) + half) / scale)))
    return layout


def cell_sizes(build):
    sizes = {}
    files = list(PLATFORM_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")) + list(PLATFORM_LEF.glob("fakeram*.lef"))
    files += list(build.glob("*/ncs_*.lef"))
    for path in files:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def edge_of(box, die):
    if abs(box[0] - die[0]) < TOLERANCE:
        return "west"
    if abs(box[2] - die[2]) < TOLERANCE:
        return "east"
    if abs(box[1] - die[1]) < TOLERANCE:
        return "south"
    if abs(box[3] - die[3]) < TOLERANCE:
        return "north"
    return "inside"


def keep_out_faults(layout, box, sizes, label, layers_below):
    faults = []
    kinds = {kind for kind, rect in layout["blockages"] if rect[0] <= box[0] + TOLERANCE and rect[1] <= box[1] + TOLERANCE
             and rect[2] >= box[2] - TOLERANCE and rect[3] >= box[3] - TOLERANCE}
    missing = {"PLACEMENT", *layers_below} - kinds
    if missing:
        faults.append(f"{label} lacks blockages: {' '.join(sorted(missing))}")
    for component in layout["components"]:
        if not component[1].startswith("ncs_") and overlaps(box_of(component, sizes), box):
            faults.append(f"{label} holds cell {component[0]}")
            break
    for x, y, end in layout["rows"]:
        if overlaps((x, y, end, y + 0.27), box):
            faults.append(f"{label} holds a row at y {y:.3f}")
            break
    for layer, rect in layout["wires"]:
        if layer in layers_below and overlaps(rect, box):
            faults.append(f"{label} holds supply wire on {layer}")
            break
    return faults


def check_level(level, build, stage, settings, limits):
    faults = []
    layout = read_def(build / level / f"{stage}.def")
    sizes = cell_sizes(build)
    unknown = {c[1] for c in layout["components"]} - set(sizes)
    if unknown:
        raise Fault(f"{level}: no LEF size for {' '.join(sorted(unknown)[:5])}")
    rules = settings[level]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    margin = rules["core_margin"]
    core_area = (width - 2 * margin) * (height - 2 * margin)

    # Utilization
    used = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box_of(c, sizes)) for c in layout["components"])
    utilization = 100 * used / core_area
    if "utilization" in rules and abs(utilization - 100 * rules["utilization"]) > 1.0:
        faults.append(f"utilization {utilization:.1f}% against {100 * rules['utilization']:.0f}%")

    # Routing layers
    top_layer = rules["signal_layers"][1]
    if top_layer != limits["routing"]["top_layer"]:
        faults.append(f"signal layers end on {top_layer}, the targets on {limits['routing']['top_layer']}")

    # Scan flops
    plain = [c[0] for c in layout["components"] if re.match(r"(DFF|DHL|DLL)", c[1])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if not any(c[1].startswith("SDF") for c in layout["components"]):
        faults.append("no scan flop at all")

    # Pin sides
    for prefix, side in PIN_SIDES[level]:
        pins = [p for p in layout["pins"] if p[0].startswith(prefix)]
        if not pins:
            faults.append(f"no {prefix} pins")
        wrong = [p[0] for p in pins if edge_of(p[2], die) != side]
        if wrong:
            faults.append(f"{len(wrong)} {prefix} pins off the {side} edge, such as {wrong[0]}")

    # Macro orientations
    for component in layout["components"]:
        if not (component[1].startswith("fakeram") or component[1].startswith("ncs_")):
            continue
        for pattern, orient in ORIENTATIONS[level].items():
            if re.search(pattern, component[0]):
                if orient and component[4] != orient:
                    faults.append(f"{component[0]} is {component[4]}, not {orient}")
                break

    below_m7 = [f"M{n}" for n in range(1, 7)]
    if level == "lane":
        notch_width, notch_depth = rules["notch"]
        notch = (die[2] - notch_width, die[3] - notch_depth, die[2], die[3])
        faults += keep_out_faults(layout, notch, sizes, "notch", below_m7)
        high = [p[0] for p in layout["pins"] if p[0].startswith("lp_") and p[2][3] > notch[1]]
        if high:
            faults.append(f"page pins reach the notch, such as {high[0]}")

    if level == "top":
        keep_width, keep_depth = settings["top"]["keepout"]
        lane0 = next((c for c in layout["components"] if c[0] == "u_lane0"), None)
        if lane0 is None:
            raise Fault("top: no u_lane0")
        east = box_of(lane0, sizes)[2]
        keepout = (east - keep_width, die[3] - keep_depth, east, die[3])
        if abs((keepout[0] + keepout[2]) / 2 - (die[0] + die[2]) / 2) > 0.1:
            faults.append("keep-out is not at the middle of the north edge")
        faults += keep_out_faults(layout, keepout, sizes, "keep-out", below_m7)
        if abs(width / height - settings["top"]["aspect"]) > 0.1:
            faults.append(f"die ratio {width / height:.2f}")
        blocks = sorted((box_of(c, sizes) for c in layout["components"] if c[1].startswith("ncs_")))
        for a in blocks:
            for b in blocks:
                gap_x = b[0] - a[2]
                gap_y = b[1] - a[3]
                beside = a[1] < b[3] and b[1] < a[3]
                above = a[0] < b[2] and b[0] < a[2]
                if beside and 0 <= gap_x and gap_x > 10.0 + TOLERANCE and not any(
                        c[0] > a[2] - TOLERANCE and c[2] < b[0] + TOLERANCE and c[1] < a[3] and a[1] < c[3] for c in blocks):
                    faults.append(f"channel of {gap_x:.2f} um between partitions")
                if above and 0 <= gap_y and gap_y > 10.0 + TOLERANCE and not any(
                        c[1] > a[3] - TOLERANCE and c[3] < b[1] + TOLERANCE and c[0] < a[2] and a[0] < c[2] for c in blocks):
                    faults.append(f"channel of {gap_y:.2f} um between partitions")
    return utilization, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane-utilization", type=float,
                        help="lane target in place of the settings' one, for the second stepping")
    parser.add_argument("--stage", default="place")
    parser.add_argument("levels", nargs="+", choices=["walker", "lane", "top"])
    args = parser.parse_args()
    build = Path(args.build)
    failed = False
    try:
        settings = tomllib.loads((ROOT / "flow" / "settings.toml").read_text())
        if args.lane_utilization is not None:
            settings["lane"]["utilization"] = args.lane_utilization
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL settings: {error}")
        return 1
    for level in args.levels:
        try:
            limits = tomllib.loads((ROOT / "signoff" / f"{settings[level]['design']}.limits.toml").read_text())
            utilization, faults = check_level(level, build, args.stage, settings, limits)
        except (Fault, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        for fault in faults:
            print(f"FAIL {level}: {fault}")
        failed |= bool(faults)
        if not faults:
            print(f"pass {level}: utilization {utilization:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
