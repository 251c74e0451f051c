#!/usr/bin/env python3
"""Outlines, macro places and pin places of every level, from the synthesized areas."""
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cells  # noqa: E402

FLOW = Path(__file__).parent
SCAN_GROWTH = 5 * 0.054 * 0.27
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_LENGTH = 0.288


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def ports(netlist):
    """Bit names of the netlist's top module ports, in declaration order."""
    text = Path(netlist).read_text()
    body = [m for m in text.split("endmodule") if m.strip()][-1]
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                bits = range(low, high + 1) if low <= high else range(high, low + 1)
                found += [(f"{name}[{bit}]", direction) for bit in bits]
            else:
                found.append((name, direction))
    return found


def placed_area(build, level, platform, kit):
    """Cell area once the scan flops are in and placement has sized the cells, and the macros' outlines."""
    netlist = build / level / "synth.v"
    figures = cells.summary(netlist, platform)
    area = (figures["cell_area"] + figures["flops"] * SCAN_GROWTH) * (1 + kit["placement_growth"])
    instances = macro_instances(netlist)
    sizes = macro_sizes(platform, instances)
    macro_area = sum(sizes[m][0] * sizes[m][1] * len(names) for m, names in instances.items())
    return area, macro_area


def with_taps(cell_area, macro_area, utilization, kit):
    """Core area at the target utilization, taps counted as cells."""
    core = (cell_area + macro_area) / utilization
    tap_area = 0.108 * kit["row_height"]
    for _ in range(3):
        rows = math.sqrt(core) / kit["row_height"]
        taps = rows * (math.sqrt(core) / kit["tap_distance"] + 2)
        core = (cell_area + macro_area + taps * tap_area) / utilization
    return core


def solve(settings, walker_core, lane_core):
    """Lane and walker outlines and the die, for the top's aspect ratio and keep-out."""
    kit, top, lane, walker = settings["kit"], settings["top"], settings["lane"], settings["walker"]
    if walker_core is None:
        return {"lane": tuple(lane["outline"])}
    row2 = 2 * kit["row_height"]
    margin, channel = top["core_margin"], top["channel"]
    keepout_width = top["keepout"][0]

    def layout(lane_height):
        lane_core_height = lane_height - 2 * lane["core_margin"]
        lane_width = lane_core / lane_core_height + 2 * lane["core_margin"]
        walker_height = top["south_strip"] + 2 * lane_height + channel
        walker_core_height = walker_height - 2 * walker["core_margin"]
        walker_width = walker_core / walker_core_height + 2 * walker["core_margin"]
        die_width = 2 * (margin + top["west_strip"] + walker_width + channel + lane_width - keepout_width / 2)
        die_height = 2 * margin + walker_height
        return lane_width, walker_width, die_width, die_height

    if "outline" in lane:
        lane_width, lane_height = lane["outline"]
    else:
        low, high = 30.0, 400.0
        for _ in range(60):
            middle = (low + high) / 2
            _, _, die_width, die_height = layout(middle)
            if die_width / die_height > top["aspect"]:
                low = middle
            else:
                high = middle
        lane_height = snap_up(low - 2 * lane["core_margin"], row2) + 2 * lane["core_margin"]
        lane_core_height = lane_height - 2 * lane["core_margin"]
        lane_width = snap_up(lane_core / lane_core_height, kit["site_width"]) + 2 * lane["core_margin"]

    walker_height = top["south_strip"] + 2 * lane_height + channel
    walker_core_height = walker_height - 2 * walker["core_margin"]
    walker_width = snap_up(walker_core / walker_core_height, kit["site_width"]) + 2 * walker["core_margin"]

    # Partitions on the top's tracks
    # Their pins sit on their own M4 and M5 tracks, so a partition's corner
    # goes on the 48 nm pitch; a mirrored lane's top edge goes half a pitch off
    # it. Channels round down, never over their width.
    pitch = TRACKS["M4"][1]
    walker_x = margin + top["west_strip"]
    walker_y = snap_up(margin, pitch)
    lane_west = snap_down(walker_x + walker_width + channel, pitch)
    lane_east = snap_down(lane_west + lane_width + channel, pitch)
    south_y = snap_up(margin + top["south_strip"] + lane_height - pitch / 2, pitch) + pitch / 2 - lane_height
    north_y = snap_down(south_y + lane_height + channel, pitch)
    top_edge = max(walker_y + walker_height, north_y + lane_height)
    die_height = snap_up(top_edge - margin, kit["row_height"]) + 2 * margin
    die_width = 2 * (lane_west + lane_width - keepout_width / 2)
    return {
        "die": (round(die_width, 3), round(die_height, 3)),
        "walker": (round(walker_width, 3), round(walker_height, 3)),
        "lane": (round(lane_width, 3), round(lane_height, 3)),
        "places": {
            "u_walker": (walker_x, walker_y, "R0"),
            "u_lane0": (lane_west, north_y, "R0"),
            "u_lane1": (lane_east, north_y, "R0"),
            "u_lane2": (lane_west, south_y, "MX"),
            "u_lane3": (lane_east, south_y, "MX"),
        },
        "middle_y": south_y + lane_height + (north_y - south_y - lane_height) / 2,
        "east_strip": die_width - margin - (lane_east + lane_width),
        "west_strip": top["west_strip"],
    }


def pin_row(names, edge, start, pitch, layer, size):
    """place_pin lines for names along one edge, from start at pitch."""
    width, height = size
    lines = []
    for i, name in enumerate(names):
        along = start + i * pitch
        if edge in ("west", "east"):
            x = PIN_LENGTH / 2 if edge == "west" else width - PIN_LENGTH / 2
            y = on_track(along, layer)
            shape = (PIN_LENGTH, 0.024)
        else:
            x = on_track(along, layer)
            y = PIN_LENGTH / 2 if edge == "south" else height - PIN_LENGTH / 2
            shape = (0.024, PIN_LENGTH)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                     f" -pin_size {{{shape[0]} {shape[1]}}}")
    return lines


def group(port_list, *prefixes):
    return [name for name, _ in port_list if name.split("[")[0].startswith(prefixes)]


def by_name(names):
    """Pins in one order on both sides of a boundary: by port name, then bit."""
    def key(name):
        base, _, bit = name.partition("[")
        return base, int(bit.rstrip("]")) if bit else -1
    return sorted(names, key=key)


def centred(count, pitch, middle):
    return middle - (count - 1) * pitch / 2


def record_span(settings, solution, sram_height, count):
    """First place and pitch of the record pins on the walker's west edge, above its SRAMs."""
    core = settings["walker"]["core_margin"]
    room = solution["walker"][1] - sram_height - 3 * core
    pitch = snap_down(min(0.48, room / count), 0.048)
    return centred(count, pitch, 2 * core + sram_height + room / 2), pitch


def walker_geometry(settings, solution, port_list, macros):
    level = settings["walker"]
    width, height = solution["walker"]
    core = level["core_margin"]
    horizontal = level["pin_layer_horizontal"]

    # Record buffer banks in the south, pin edges facing each other
    sram_width, sram_height = macros["fakeram_256x128"]
    banks = sorted(macros["instances"]["fakeram_256x128"])
    places = [(banks[0], core, core, "MY", sram_height), (banks[1], width - core - sram_width, core, "R0", sram_height)]
    gap = width - 2 * core - 2 * sram_width
    if gap < 10:
        raise SystemExit(f"walker: {gap:.1f} um between the SRAMs' pin edges is too little for their logic")

    # Record input on the west edge, above the western bank
    record = by_name(group(port_list, "rec_"))
    first, pitch = record_span(settings, solution, sram_height, len(record))
    pins = pin_row(record, "west", first, pitch, horizontal, (width, height))

    # Emit bus, configuration, clock, reset and scan on the east edge at the middle channel
    east = group(port_list, "em_", "cfg_", "clk", "rst_n", "scan_", "test_mode")
    middle = solution["middle_y"] - solution["places"]["u_walker"][1]
    pitch = 0.096
    first = centred(len(east), pitch, middle)
    if first < core + sram_height + level["macro_halo"]:
        raise SystemExit("walker: the east pins run into the eastern SRAM")
    pins += pin_row(east, "east", first, pitch, horizontal, (width, height))
    return places, pins


def lane_geometry(settings, solution, port_list, macros):
    level = settings["lane"]
    width, height = solution["lane"]
    core = level["core_margin"]
    notch_width, notch_depth = level["notch"]

    # Value SRAMs face each other across the write mux; the level SRAM sits under the western one
    value_width, value_height = macros["fakeram_256x64"]
    level_width, level_height = macros["fakeram7_128x64"]
    values = sorted(macros["instances"]["fakeram_256x64"])
    levels = macros["instances"]["fakeram7_128x64"]
    top_edge = height - core - value_height
    east_x = core + value_width + level["write_gap"]
    places = [
        (values[0], core, top_edge, "MY", value_height),
        (values[1], east_x, top_edge, "R0", value_height),
        (levels[0], core, top_edge - level["macro_halo"] * 2 - level_height, "MY", level_height),
    ]
    if east_x + value_width > width - notch_width - level["macro_halo"]:
        raise SystemExit("lane: the eastern value SRAM reaches into the notch")

    # Emit bus, configuration, clock, reset and scan at the south end of the west edge
    # On the south edge, the east lanes' emit pins met the west lanes' page
    # routes in the middle channel, whose horizontal tracks then overflowed.
    # From the west edge the east lanes are reached up the centre channel.
    horizontal = level["pin_layer_horizontal"]
    west = group(port_list, "em_", "cfg_", "clk", "rst_n", "scan_", "test_mode")
    pitch = 0.192
    pins = pin_row(west, "west", core + 1.0, pitch, horizontal, (width, height))

    # Page words on the east edge, at its south end, below the notch
    east = group(port_list, "lp_")
    if core + 1.0 + len(east) * pitch > height - notch_depth:
        raise SystemExit("lane: the page pins reach the notch")
    pins += pin_row(east, "east", core + 1.0, pitch, horizontal, (width, height))
    notch = (width - notch_width, height - notch_depth, width, height)
    return places, pins, notch


def top_geometry(settings, solution, port_list, sram_height):
    level = settings["top"]
    width, height = solution["die"]
    margin = level["core_margin"]
    vertical, horizontal = level["pin_layer_vertical"], level["pin_layer_horizontal"]
    places = [(name, x, y, orientation) for name, (x, y, orientation) in solution["places"].items()]

    # Record input straight west of the walker's record pins
    record = by_name(group(port_list, "rec_"))
    first, pitch = record_span(settings, solution, sram_height, len(record))
    pins = pin_row(record, "west", solution["places"]["u_walker"][1] + first, pitch, horizontal, (width, height))

    # Page output at mid-height on the east edge
    page = group(port_list, "pg_")
    pitch = 0.288
    pins += pin_row(page, "east", centred(len(page), pitch, height / 2), pitch, horizontal, (width, height))

    # Register port, clocks, resets and scan under the centre channel
    south = group(port_list, "clk", "rst_n", "scan_", "test_mode", "reg_")
    pitch = 0.192
    centre = solution["places"]["u_lane1"][0] - level["channel"] / 2
    pins += pin_row(south, "south", centred(len(south), pitch, centre), pitch, vertical, (width, height))

    lane0_east = solution["places"]["u_lane0"][0] + solution["lane"][0]
    keepout = (lane0_east - level["keepout"][0], height - level["keepout"][1], lane0_east, height)
    return places, pins, keepout


def macro_sizes(platform, names):
    sizes = {}
    for name in names:
        text = (Path(platform) / "lef" / f"{name}.lef").read_text()
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def macro_instances(netlist):
    text = Path(netlist).read_text()
    found = {}
    for master, name in re.findall(r"^\s*(fakeram\w*)\s+(\\?\S+)\s*\(", text, re.M):
        found.setdefault(master, []).append(name.lstrip("\\"))
    return found


def on_macro_track(places, sizes, core_top):
    """Macro rows snapped to the M4 pitch of the SRAM pins, towards the core's inside."""
    snapped = []
    for name, x, y, orientation, height in places:
        low = snap_up(y, 0.048)
        snapped.append((name, x, low if low + height <= core_top + 1e-6 else snap_down(y, 0.048), orientation))
    return snapped


def write(folder, name, lines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / name).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["walker", "lane", "top"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    settings = tomllib.loads((FLOW / "settings.toml").read_text())
    kit = settings["kit"]

    # A frozen lane outline needs no area for the lane's own floorplan.
    frozen = "outline" in settings["lane"]
    walker_core = lane_core = None
    if args.level != "lane" or not frozen:
        walker_cells, walker_macros = placed_area(build, "walker", args.platform, kit)
        walker_core = with_taps(walker_cells, walker_macros, settings["walker"]["utilization"], kit)
    if not frozen:
        lane_cells, lane_macros = placed_area(build, "lane", args.platform, kit)
        lane_core = with_taps(lane_cells, lane_macros, settings["lane"]["utilization"], kit)
    solution = solve(settings, walker_core, lane_core)

    level = settings[args.level]
    netlist = build / args.level / "synth.v"
    port_list = ports(netlist)
    outline = solution[{"walker": "walker", "lane": "lane", "top": "die"}[args.level]]
    width, height = outline
    margin = level["core_margin"]
    lines = [
        f"set die_area {{0 0 {width:.3f} {height:.3f}}}",
        f"set core_area {{{margin} {margin} {width - margin:.3f} {height - margin:.3f}}}",
        f"set signal_layers {level['signal_layers'][0]}-{level['signal_layers'][1]}",
        f"set macro_halo {level.get('macro_halo', 1.08)}",
        f"set tap_distance {kit['tap_distance']}",
        f"set tap_cell {kit['tap_cell']}",
        f"set site {kit['site']}",
    ]

    if args.level == "top":
        sram_height = macro_sizes(args.platform, ["fakeram_256x128"])["fakeram_256x128"][1]
        places, pins, keepout = top_geometry(settings, solution, port_list, sram_height)
        lines.append(f"set keepout {{{' '.join(f'{v:.3f}' for v in keepout)}}}")
        lines.append(f"set partitions {{{' '.join(name for name, *_ in places)}}}")
    else:
        instances = macro_instances(netlist)
        macros = macro_sizes(args.platform, instances)
        macros["instances"] = instances
        if args.level == "walker":
            places, pins = walker_geometry(settings, solution, port_list, macros)
        else:
            places, pins, notch = lane_geometry(settings, solution, port_list, macros)
            lines.append(f"set notch {{{' '.join(f'{v:.3f}' for v in notch)}}}")
        places = on_macro_track(places, macros, height - margin)

    folder = build / args.level / "geometry"
    write(folder, "outline.tcl", lines)
    write(folder, "macros.tcl", [f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {o}"
                                 for name, x, y, o in places])
    write(folder, "pins.tcl", pins)
    lane_line = f"lane {solution['lane'][0]:.2f} x {solution['lane'][1]:.2f} um, "
    lane_line += "outline frozen" if frozen else f"core {lane_core:.0f} um2"
    report = [lane_line]
    if walker_core is not None:
        report = [
            f"die {solution['die'][0]:.2f} x {solution['die'][1]:.2f} um",
            f"walker {solution['walker'][0]:.2f} x {solution['walker'][1]:.2f} um, core {walker_core:.0f} um2",
            lane_line,
            f"west strip {solution['west_strip']:.2f} um, east strip {solution['east_strip']:.2f} um",
        ]
    write(folder, "summary.txt", report)
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
