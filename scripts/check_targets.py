#!/usr/bin/env python3
"""Holds the final layout of each level to the targets that sign-off does not measure."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

import check_floorplan as floorplan
from check_floorplan import Fault, box_of, overlaps

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = floorplan.PLATFORM_LEF / "asap7_tech_1x_201209.lef"
LANE_COPIES = 4

# Limits of the specification
SLVT_SHARE = 35.0
CHANNEL = 10.0
BELOW_M7 = {f"M{n}" for n in range(1, 7)} | {f"V{n}" for n in range(1, 6)}

# Tolerances of the floorplan check, which holds the placed layout to
# its utilization within one point and the die ratio within 0.1
PLACED = "place"
UTILIZATION_TOLERANCE = 1.0
RATIO_TOLERANCE = 0.1

FILL = re.compile(r"FILLER")
TAP = re.compile(r"TAPCELL")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def standard_cells(layout):
    return [c for c in layout["components"] if not (FILL.match(c[1]) or TAP.match(c[1]) or is_block(c))]


def is_block(component):
    return component[1].startswith(("fakeram", "ncs_"))


def threshold_counts(layout):
    cells = standard_cells(layout)
    slvt = sum(1 for c in cells if c[1].endswith("_ASAP7_75t_SL"))
    return slvt, len(cells)


def utilization(layout, sizes, margin):
    die = layout["die"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    for component in layout["components"]:
        if FILL.match(component[1]):
            continue
        box = box_of(component, sizes)
        used += (box[2] - box[0]) * (box[3] - box[1])
    return 100 * used / core


def channels(blocks):
    """Width of each gap between two partitions that face each other with no third between them."""
    gaps = []
    for a in blocks:
        for b in blocks:
            beside = a[1] < b[3] and b[1] < a[3]
            above = a[0] < b[2] and b[0] < a[2]
            if beside and b[0] >= a[2] - floorplan.TOLERANCE and not any(
                    c[0] > a[2] - floorplan.TOLERANCE and c[2] < b[0] + floorplan.TOLERANCE and c[1] < a[3] and a[1] < c[3]
                    for c in blocks):
                gaps.append(b[0] - a[2])
            if above and b[1] >= a[3] - floorplan.TOLERANCE and not any(
                    c[1] > a[3] - floorplan.TOLERANCE and c[3] < b[1] + floorplan.TOLERANCE and c[0] < a[2] and a[0] < c[2]
                    for c in blocks):
                gaps.append(b[1] - a[3])
    return gaps


# Routing of the DEF

def layer_widths():
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", TECH_LEF.read_text(), re.S | re.M):
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if found:
            widths[name] = float(found.group(1))
    if not {"M1", "M6"} <= set(widths):
        raise Fault(f"{TECH_LEF} gives no widths for the metal layers")
    return widths


def via_shapes(text, scale):
    """Metal and cut rectangles of each via, about its origin, in um; a via known only by its layers gets a point."""
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", TECH_LEF.read_text(), re.S | re.M):
        shapes, layer = [], None
        for kind, value in re.findall(r"\b(LAYER|RECT)\s+([^;]*);", body):
            if kind == "LAYER":
                layer = value.split()[0]
            elif layer:
                shapes.append((layer, tuple(float(v) for v in value.split()[-4:])))
        vias[name] = shapes
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for item in floorplan.statements(text, "VIAS") if section else []:
        name = item.split()[1]
        shapes = [(layer, tuple(int(v) / scale for v in corners)) for layer, *corners in
                  re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
        layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        if layers:
            shapes += [(layer, (0.0, 0.0, 0.0, 0.0)) for layer in layers.groups()]
        vias[name] = shapes
    return vias


def nondefault_widths(text, scale):
    found = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    rules = {}
    for rule, body in re.findall(r"^\s*-\s+(\S+)(.*?);", found.group(0) if found else "", re.S | re.M):
        rules[rule] = {layer: int(width) / scale for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    return rules


def routed_shapes(text, section, scale, widths, rules, vias):
    """(net, layer, box in um) of every wire, patch and via of a NETS or SPECIALNETS section."""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return
    for item in found.group(1).split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        net = item.split()[1]
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", item)
        rule = rules.get(rule.group(1), {}) if rule else {}
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\b|\bNEW\b", item)[1:]:
            yield from segment_shapes(net, segment, scale, widths, rule, vias, section == "SPECIALNETS")


def segment_shapes(net, segment, scale, widths, rule, vias, special):
    tokens = re.findall(r"[()]|[^\s()]+", segment)
    if not tokens:
        return
    layer = tokens.pop(0)
    width = rule.get(layer, widths.get(layer, 0.0))
    if special and tokens and tokens[0].isdigit():
        width = int(tokens.pop(0)) / scale
    last, virtual = None, False
    while tokens:
        token = tokens.pop(0)
        if token == "+":
            if last is not None:
                return
            tokens = tokens[2:] if tokens and tokens[0] == "PROPERTY" else tokens[1:]
            if tokens and tokens[0] not in ("(", "+"):
                tokens.pop(0)
        elif token == "(":
            values = []
            while tokens and tokens[0] != ")":
                values.append(tokens.pop(0))
            tokens.pop(0)
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None and not virtual:
                half = width / 2
                yield net, layer, (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
            last, virtual = (x, y), False
        elif token == "RECT" and last is not None:
            tokens.pop(0)
            dx1, dy1, dx2, dy2 = (int(tokens.pop(0)) / scale for _ in range(4))
            tokens.pop(0)
            yield net, layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
        elif token in ORIENTATIONS:
            continue
        elif token == "VIRTUAL":
            virtual = True
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            if token != "TAPER" and tokens:
                tokens.pop(0)
        elif last is not None:
            if token not in vias:
                raise Fault(f"net {net} uses via {token}, which no LEF or VIAS section defines")
            metals = []
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                metals.append(via_layer)
                yield net, via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
            metals = [m for m in metals if m.startswith("M")]
            if layer in metals and len(metals) > 1:
                layer = next(m for m in metals if m != layer)
                width = rule.get(layer, widths.get(layer, 0.0))


def routing_in(text, box):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, rules, vias = layer_widths(), nondefault_widths(text, scale), via_shapes(text, scale)
    inside = []
    for section in ("NETS", "SPECIALNETS"):
        for net, layer, shape in routed_shapes(text, section, scale, widths, rules, vias):
            if layer in BELOW_M7 and inside_box(shape, box):
                inside.append((net, layer))
    return inside


def inside_box(shape, box):
    if shape[0] == shape[2] and shape[1] == shape[3]:
        return box[0] + floorplan.TOLERANCE < shape[0] < box[2] - floorplan.TOLERANCE and \
            box[1] + floorplan.TOLERANCE < shape[1] < box[3] - floorplan.TOLERANCE
    return overlaps(shape, box)


def keep_out(label, text, layout, box, sizes):
    faults = floorplan.keep_out_faults(layout, box, sizes, label, sorted(m for m in BELOW_M7 if m.startswith("M")))
    shapes = routing_in(text, box)
    if shapes:
        nets = sorted({net for net, layer in shapes})
        layers = sorted({layer for net, layer in shapes})
        faults.append(f"{label} holds {len(shapes)} shapes of {len(nets)} nets on {' '.join(layers)}, such as net {nets[0]}")
    return faults


# Levels

class Table:
    def __init__(self):
        self.rows = []
        self.faults = []

    def add(self, level, target, figure, limit, faults=None):
        """Adds a row; one without a list of faults is a figure alone."""
        result = "-" if faults is None else "fail" if faults else "pass"
        self.rows.append((level, target, figure, limit, result))
        self.faults += [f"{level}: {fault}" for fault in faults or []]


def slvt_share(table, level, slvt, cells):
    share = 100 * slvt / cells
    table.add(level, "SLVT share of standard cells", f"{share:.1f}% ({slvt} of {cells})", f"<= {SLVT_SHARE:.0f}%",
              [f"SLVT share {share:.1f}%"] if share > SLVT_SHARE else [])


def read_level(build, level, stage):
    path = build / level / f"{stage}.def"
    layout = floorplan.read_def(path)
    return path, path.read_text(), layout


def check_partition(table, build, level, stage, settings, sizes):
    path, text, layout = read_level(build, level, stage)
    rules = settings[level]

    slvt, cells = threshold_counts(layout)
    if not cells:
        raise Fault(f"{path} has no standard cells")
    slvt_share(table, level, slvt, cells)

    # Utilization
    # The outline is sized on the placed netlist, and the target holds there,
    # as the floorplan check holds it. The clock tree, hold buffers and repair
    # fill the core further, which the final figure shows.
    limits = tomllib.loads((ROOT / "signoff" / f"{rules['design']}.limits.toml").read_text())
    placed, faults = floorplan.check_level(level, build, PLACED, settings, limits)
    target = 100 * rules["utilization"]
    table.add(level, f"utilization at {PLACED}", f"{placed:.1f}%", f"{target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}",
              [fault for fault in faults if fault.startswith("utilization")])
    used = utilization(layout, sizes, rules["core_margin"])
    table.add(level, f"utilization at {stage}", f"{used:.1f}%", "-")

    if level == "lane":
        die = layout["die"]
        width, depth = rules["notch"]
        notch = (die[2] - width, die[3] - depth, die[2], die[3])
        table.add(level, "notch empty below M7", f"{width:g} x {depth:g} um at ({notch[0]:.2f}, {notch[1]:.2f})", "empty",
                  keep_out("notch", text, layout, notch, sizes))
    return slvt, cells


def check_top(table, build, stage, settings, sizes):
    path, text, layout = read_level(build, "top", stage)
    rules = settings["top"]

    slvt, cells = threshold_counts(layout)
    if not cells:
        raise Fault(f"{path} has no standard cells")
    slvt_share(table, "top", slvt, cells)

    die = layout["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    table.add("top", "die aspect", f"{ratio:.3f}:1", f"{rules['aspect']}:1 +- {RATIO_TOLERANCE}",
              [f"die ratio {ratio:.3f}"] if abs(ratio - rules["aspect"]) > RATIO_TOLERANCE else [])

    blocks = sorted(box_of(c, sizes) for c in layout["components"] if c[1].startswith("ncs_"))
    if len(blocks) != 1 + LANE_COPIES:
        raise Fault(f"{path} holds {len(blocks)} partitions, not {1 + LANE_COPIES}")
    gaps = channels(blocks)
    if not gaps:
        raise Fault("no two partitions face each other")
    widest = max(gaps)
    table.add("top", "widest channel between partitions", f"{widest:.2f} um ({len(gaps)} channels)", f"<= {CHANNEL:g} um",
              [f"channel of {widest:.2f} um"] if widest > CHANNEL + floorplan.TOLERANCE else [])

    lane0 = next((c for c in layout["components"] if c[0] == "u_lane0"), None)
    if lane0 is None:
        raise Fault("top: no u_lane0")
    width, depth = rules["keepout"]
    lane_box = box_of(lane0, sizes)
    keepout = (lane_box[2] - width, die[3] - depth, lane_box[2], die[3])
    faults = keep_out("keep-out", text, layout, keepout, sizes)
    if abs((keepout[0] + keepout[2]) / 2 - (die[0] + die[2]) / 2) > 0.1:
        faults.append("keep-out is not at the middle of the north edge")
    # Where the keep-out lies over lane 0, the lane's own notch must cover it.
    notch_width, notch_depth = settings["lane"]["notch"]
    if lane0[4] != "N":
        faults.append(f"u_lane0 is {lane0[4]}, so its notch is not at its north-east corner")
    notch = (lane_box[2] - notch_width, lane_box[3] - notch_depth, lane_box[2], lane_box[3])
    over_lane = (max(keepout[0], lane_box[0]), max(keepout[1], lane_box[1]), min(keepout[2], lane_box[2]), min(keepout[3], lane_box[3]))
    if over_lane[0] < over_lane[2] and over_lane[1] < over_lane[3] and not (
            notch[0] <= over_lane[0] + floorplan.TOLERANCE and notch[1] <= over_lane[1] + floorplan.TOLERANCE
            and notch[2] >= over_lane[2] - floorplan.TOLERANCE and notch[3] >= over_lane[3] - floorplan.TOLERANCE):
        faults.append("the keep-out reaches beyond lane 0's notch")
    table.add("top", "keep-out empty below M7", f"{width:g} x {depth:g} um at ({keepout[0]:.2f}, {keepout[1]:.2f})", "empty",
              faults)
    return slvt, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane-utilization", type=float,
                        help="lane target in place of the settings' one, for the second stepping")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"Targets of the {args.stage} layouts in {build}", ""]
    table = Table()
    try:
        settings = tomllib.loads((ROOT / "flow" / "settings.toml").read_text())
        if args.lane_utilization is not None:
            settings["lane"]["utilization"] = args.lane_utilization
        sizes = floorplan.cell_sizes(build)
        counts = {}
        for level in ("walker", "lane"):
            counts[level] = check_partition(table, build, level, args.stage, settings, sizes)
        counts["top"] = check_top(table, build, args.stage, settings, sizes)
    except (Fault, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        lines.append(f"FAIL targets: {error}")
        output.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    # The whole block, every lane copy counted
    slvt = counts["walker"][0] + LANE_COPIES * counts["lane"][0] + counts["top"][0]
    cells = counts["walker"][1] + LANE_COPIES * counts["lane"][1] + counts["top"][1]
    slvt_share(table, "all", slvt, cells)

    lines.append(f"{'level':<7} {'target':<36} {'figure':<40} {'limit':<14} result")
    lines += [f"{level:<7} {target:<36} {figure:<40} {limit:<14} {result}" for level, target, figure, limit, result in table.rows]
    if table.faults:
        lines += [""] + [f"FAIL {fault}" for fault in table.faults]
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if table.faults else 0


if __name__ == "__main__":
    sys.exit(main())
