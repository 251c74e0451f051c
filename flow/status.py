#!/usr/bin/env python3
"""State of each level's build, from the files that its stages left."""
import sys
from pathlib import Path

STAGES = ["synth.v", "floorplan.odb", "global_place.odb", "place.odb"]


def main():
    build = Path(sys.argv[1])
    for level in ("walker", "lane", "top"):
        folder = build / level
        reached = [s.split(".")[0] for s in STAGES if (folder / s).exists()]
        print(f"== {level}: {reached[-1] if reached else 'not built'}")
        for name in ("synth_counts.txt", "place_cells.txt", "place_timing.txt", "place_area.txt"):
            path = folder / name
            if path.exists():
                for line in path.read_text().splitlines():
                    if line.strip():
                        print(f"  {line}")
    summary = build / "top" / "geometry" / "summary.txt"
    if summary.exists():
        print("== floorplan")
        for line in summary.read_text().splitlines():
            print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
