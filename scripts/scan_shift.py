#!/usr/bin/env python3
"""Scan shift simulation through every chain of the final netlists."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"walker": "ncs_walker", "lane": "ncs_lane", "top": "ncs_top"}
PARTITIONS = ("walker", "lane")
SRAM_MODELS = ("fakeram_256x128.sv", "fakeram_256x64.sv", "fakeram7_128x64.sv")
SIMULATOR_VARIABLES = {"rtl": "NCS_SIMULATE_RTL", "netlist": "NCS_SIMULATE_NETLIST"}

# The kit's cell models exist for RVT only; the other Vts have the same
# function, so the netlist copy names every cell by its RVT model.
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
PORT_BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
FALLING_EDGE_SCAN_FLOP = re.compile(r"^SDFL\w*_ASAP7_75t_\w+$")

CLOCKS = ("clk", "reg_clk")
ACTIVE_LOW_RESETS = ("rst_n", "reg_rst_n")
SCAN_CONTROLS = ("scan_en", "test_mode")


class CheckError(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    return path


# Gate-level sources

def cell_models(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not models:
        raise CheckError(f"no cell models in {folder}")
    return models + [require(folder / "empty.v")]


def sram_models():
    return [require(ROOT / "tb" / "models" / name) for name in SRAM_MODELS]


def gate_level_copy(netlist, target):
    text = require(netlist).read_text()
    target.write_text(VT_SUFFIX.sub(r"\1R", text))
    return target


def module_text(netlist_text, module):
    match = re.search(rf"^module\s+{module}\b.*?^endmodule", netlist_text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"no module {module} in the netlist")
    return match.group(0)


def instances(text):
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text)
            if cell not in ("module", "input", "output", "inout", "wire", "assign")]


def ports(text):
    result = []
    for direction, msb, lsb, name in PORT.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        result.append((direction, name, width))
    return result


def simulate(kind, files, top, work):
    variable = SIMULATOR_VARIABLES[kind]
    template = os.environ.get(variable)
    if not template:
        raise CheckError(f"{variable} is not set; run the check through make")
    command = template.format(files=files, top=top, work=work)
    log = work / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(errors="replace")


def write_file_list(path, lines):
    path.write_text("\n".join(str(line) for line in lines) + "\n")
    return path


# Chain tables

def read_chains(folder, level):
    path = require(Path(folder) / level / "scan_chains.json")
    try:
        table = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")
    if table.get("level") != LEVELS[level]:
        raise CheckError(f"{path}: level is {table.get('level')!r}, expected {LEVELS[level]}")
    chains = table.get("chains") or []
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        for key in ("index", "scan_in", "scan_out", "clock", "length", "segments"):
            if key not in chain:
                raise CheckError(f"{path}: chain {chain.get('index')} has no {key}")
        if chain["clock"] not in CLOCKS:
            raise CheckError(f"{path}: chain {chain['index']} on unknown clock {chain['clock']}")
        if chain["length"] < 1:
            raise CheckError(f"{path}: chain {chain['index']} has length {chain['length']}")
        if sum(segment["flops"] for segment in chain["segments"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} segments do not add up to its length")
    for key in ("index", "scan_in", "scan_out"):
        values = [chain[key] for chain in chains]
        if len(set(values)) != len(values):
            raise CheckError(f"{path}: two chains share one {key}")
    return sorted(chains, key=lambda chain: chain["index"])


def check_coverage(level, folder, chains, netlist_text):
    """Every scan flop of the level, partitions included, is on exactly one chain."""
    own = module_text(netlist_text, LEVELS[level])
    cells = instances(own)
    scan_flops = sum(1 for cell, _ in cells if SCAN_FLOP.match(cell))
    plain_flops = [name for cell, name in cells if PLAIN_FLOP.match(cell)]
    if plain_flops:
        raise CheckError(f"{level}: {len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    falling = [name for cell, name in cells if FALLING_EDGE_SCAN_FLOP.match(cell)]
    if falling:
        raise CheckError(f"{level}: {len(falling)} falling-edge scan flops, such as {falling[0]}, "
                         f"which the harness does not shift")

    partition_of = {name: cell for cell, name in cells if cell in (LEVELS[p] for p in PARTITIONS)}
    expected_segments = set()
    for name, module in partition_of.items():
        partition = module.replace("ncs_", "")
        partition_chains = read_chains(folder, partition)
        for chain in partition_chains:
            expected_segments.add((name, chain["index"], chain["length"]))
        scan_flops += sum(chain["length"] for chain in partition_chains)

    seen = []
    for chain in chains:
        for segment in chain["segments"]:
            if "instance" in segment:
                seen.append((segment["instance"], segment["chain"], segment["flops"]))
    if len(seen) != len(set(seen)):
        raise CheckError(f"{level}: a partition chain is joined twice")
    if set(seen) != expected_segments:
        missing = sorted(expected_segments - set(seen))
        extra = sorted(set(seen) - expected_segments)
        raise CheckError(f"{level}: partition chains do not match the partitions' tables "
                         f"(not joined or wrong length: {missing[:3]}, unknown: {extra[:3]})")

    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != scan_flops:
        raise CheckError(f"{level}: {scan_flops} scan flops in the netlist, {on_chains} on chains")
    return scan_flops


# Harness

def port_tie(name):
    return "1'b1" if name in ACTIVE_LOW_RESETS or name in SCAN_CONTROLS else "1'b0"


def write_binding(path, level, chains, netlist_text):
    port_list = ports(module_text(netlist_text, LEVELS[level]))
    widths = {name: width for _, name, width in port_list}
    directions = {name: direction for direction, name, _ in port_list}
    count = len(chains)

    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{"
        + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit CHAIN_ON_REG_CLK [CHAINS] = '{"
        + ", ".join("1" if chain["clock"] == "reg_clk" else "0" for chain in chains) + "};",
        "logic [CHAINS-1:0] chain_in = '0;",
        "wire [CHAINS-1:0] chain_out;",
        "",
    ]

    driven = {}
    for position, chain in enumerate(chains):
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            match = PORT_BIT.match(chain[key])
            if not match or match.group(1) not in widths:
                raise CheckError(f"{level}: chain {chain['index']} names {chain[key]}, which the netlist lacks")
            name, bit = match.group(1), match.group(2)
            if directions[name] != direction:
                raise CheckError(f"{level}: {name} is not an {direction}")
            if (bit is None) != (widths[name] == 0):
                raise CheckError(f"{level}: {chain[key]} does not match the width of {name}")
            driven[(name, int(bit or 0))] = position

    connections = []
    for direction, name, width in port_list:
        signal = f"port_{name}"
        declared = f"[{width - 1}:0] " if width else ""
        lines.append(f"wire {declared}{signal};")
        bits = range(width) if width else [None]
        for bit in bits:
            target = f"{signal}[{bit}]" if bit is not None else signal
            position = driven.get((name, bit or 0))
            if direction == "input":
                if name in CLOCKS:
                    value = name
                elif position is not None:
                    value = f"chain_in[{position}]"
                else:
                    value = port_tie(name)
                lines.append(f"assign {target} = {value};")
            elif position is not None:
                lines.append(f"assign chain_out[{position}] = {target};")
        connections.append(f"  .{name}({signal})")

    for name in CLOCKS:
        if any(chain["clock"] == name for chain in chains) and name not in widths:
            raise CheckError(f"{level}: a chain is on {name}, which the netlist lacks")

    lines.append("")
    lines.append(f"{LEVELS[level]} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def run_level(level, folder, work, platform, seed):
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(folder, level)
    netlists = [require(Path(folder) / level / "final.v")]
    if level == "top":
        netlists += [require(Path(folder) / partition / "final.v") for partition in PARTITIONS]

    copies = [gate_level_copy(netlist, work / f"{netlist.parent.name}.v") for netlist in netlists]
    netlist_text = copies[0].read_text()
    scan_flops = check_coverage(level, folder, chains, netlist_text)
    write_binding(work / "scan_shift_dut.svh", level, chains, netlist_text)

    files = write_file_list(work / "files.f", [
        f"+incdir+{work}",
        *cell_models(platform),
        *sram_models(),
        *copies,
        ROOT / "tb" / "checks" / "ncs_scan_shift.sv",
        f"+seed={seed}",
    ])
    started = time.monotonic()
    code, log = simulate("netlist", files, "ncs_scan_shift", work)
    seconds = time.monotonic() - started

    problems = [line for line in log.splitlines() if "SCAN FAIL" in line or "SCAN SHIFT FAIL" in line]
    results = {}
    for line in log.splitlines():
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) shifts (\d+) compared (\d+) "
                         r"mismatches (\d+) unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    for position, chain in enumerate(chains):
        result = results.get(position)
        if result is None:
            problems.append(f"chain {chain['index']}: no result")
            continue
        length, shifts, compared, mismatches, unknown = result
        print(f"  {level} chain {chain['index']} {chain['scan_in']} -> {chain['scan_out']} "
              f"on {chain['clock']}: {length} flops, {shifts} shifts, {compared} bits compared, "
              f"{mismatches} wrong, {unknown} unknown")
        if mismatches or unknown:
            problems.append(f"chain {chain['index']} ({chain['scan_out']}): "
                            f"{mismatches} wrong and {unknown} unknown bits")

    passed = code == 0 and not problems and "SCAN SHIFT PASS" in log
    if code != 0 and not problems:
        problems.append(f"the simulator ended with code {code}; see {work / 'simulation.log'}")
    if "SCAN SHIFT PASS" not in log and not problems:
        problems.append("the harness did not report a result")
    state = "PASS" if passed else "FAIL"
    print(f"{level}: {state}, {len(chains)} chains, {scan_flops} scan flops, {seconds:.0f} s")
    for problem in problems:
        print(f"  {problem}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", default=str(ROOT / "build"),
                        help="folder with LEVEL/final.v and LEVEL/scan_chains.json")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    arguments = parser.parse_args()

    failed = []
    for level in arguments.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
        try:
            passed = run_level(level, Path(arguments.netlists), Path(arguments.work).resolve() / level,
                               arguments.platform, arguments.seed)
        except CheckError as error:
            print(f"{level}: FAIL, {error}")
            passed = False
        if not passed:
            failed.append(level)

    if failed:
        print(f"scan shift: FAIL at {' '.join(failed)}")
        return 1
    print(f"scan shift: PASS at {' '.join(arguments.levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
