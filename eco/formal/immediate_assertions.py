#!/usr/bin/env python3
"""Rewrites the lane's clocked assertions as immediate ones, for a formal frontend that takes no
clocked properties: NAME : assert property (@(posedge CLK) disable iff (COND) A |-> B);"""

import re
import sys

PROPERTY = re.compile(r"^(\s*)(\w+)\s*:\s*assert property \(@\(posedge (\w+)\) disable iff \((.*?)\) (.*)\);\s*$")


def immediate(line):
    match = PROPERTY.match(line)
    if not match:
        if "assert property" in line:
            raise SystemExit(f"unexpected assertion form: {line.strip()}")
        return line
    indent, name, clock, disable, body = match.groups()
    parts = re.split(r"\s*\|->\s*", body)
    check = f"!({parts[0]}) || ({parts[1]})" if len(parts) == 2 else body
    return f"{indent}always_ff @(posedge {clock}) if (!({disable})) {name} : assert ({check});\n"


with open(sys.argv[1]) as source:
    sys.stdout.write("".join(immediate(line) for line in source))
