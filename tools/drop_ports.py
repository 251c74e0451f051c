#!/usr/bin/env python3
"""Copy of a flat netlist in which the named output ports become inner wires."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"{args.netlist}: no module header", file=sys.stderr)
        return 1
    for port in args.ports:
        names = [n.strip() for n in header.group(1).split(",")]
        if port not in names:
            print(f"{args.netlist}: no port {port}", file=sys.stderr)
            return 1
        kept = ",\n    ".join(n for n in names if n != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                              count=1, flags=re.M)
        if count != 1:
            print(f"{args.netlist}: no output declaration of {port}", file=sys.stderr)
            return 1
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
