#!/usr/bin/env python3
"""Cell counts by threshold voltage and cell area of a gate netlist."""
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLOPS = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\?\S+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def liberty_areas(platform):
    """Area of every cell in the slow-corner LVT and SLVT views and the SRAM views."""
    areas = {}
    folder = Path(platform) / "lib" / "NLDM"
    files = [f for f in folder.iterdir()
             if re.search(r"_(LVT|SLVT)_SS_nldm_\d+\.lib", f.name) or f.name.startswith("fakeram")]
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_cells(netlist):
    """Master of every instance in the netlist's top module (the last one)."""
    text = Path(netlist).read_text()
    modules = text.split("endmodule")
    body = [m for m in modules if m.strip()][-1]
    body = re.sub(r"//.*", "", body)
    body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
    return [master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS]


def vt_of(master):
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    if master.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "macro"


def summary(netlist, platform):
    areas = liberty_areas(platform)
    masters = netlist_cells(netlist)
    counts = Counter(vt_of(m) for m in masters)
    figures = {
        "cells": sum(counts[vt] for vt in ("LVT", "SLVT", "RVT")),
        "lvt": counts["LVT"],
        "slvt": counts["SLVT"],
        "rvt": counts["RVT"],
        "flops": sum(1 for m in masters if vt_of(m) != "macro" and FLOPS.match(m)),
        "macros": counts["macro"],
        "cell_area": sum(areas.get(m, 0.0) for m in masters if vt_of(m) != "macro"),
        "macro_area": sum(areas.get(m, 0.0) for m in masters if vt_of(m) == "macro"),
        "blocks": sorted(m for m in masters if vt_of(m) == "macro" and m not in areas),
    }
    unknown = sorted({m for m in masters if vt_of(m) != "macro" and m not in areas})
    if unknown:
        raise SystemExit(f"cells without a Liberty area: {' '.join(unknown[:10])}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    figures = summary(args.netlist, args.platform)
    cells = figures["cells"]
    share = 100.0 * figures["slvt"] / cells if cells else 0.0
    print(f"cells {cells}")
    print(f"lvt {figures['lvt']}")
    print(f"slvt {figures['slvt']} ({share:.1f}%)")
    print(f"flops {figures['flops']}")
    blocks = Counter(figures["blocks"])
    print(f"macros {figures['macros']} {' '.join(f'{n}x{c}' for c, n in sorted(blocks.items()))}".rstrip())
    print(f"cell_area_um2 {figures['cell_area']:.1f}")
    print(f"macro_area_um2 {figures['macro_area']:.1f}")
    if share > 35.0:
        print("SLVT share over 35%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
