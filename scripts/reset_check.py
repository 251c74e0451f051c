#!/usr/bin/env python3
"""Four-state reset check of ncs_top: no control output unknown after both resets."""

import argparse
import os
import sys
import time
from pathlib import Path

from scan_shift import (ROOT, PARTITIONS, CheckError, cell_models, gate_level_copy, require,
                        simulate, sram_models, write_file_list)

HARNESS = ROOT / "tb" / "checks" / "ncs_reset_check.sv"
RTL_GROUPS = ("common", "walker", "lane", "top")
BEHAVIOURAL_MODELS = ("ICGx1_ASAP7_75t_L.sv", "INVx1_ASAP7_75t_L.sv", "AO22x1_ASAP7_75t_L.sv")


def rtl_sources(rtl):
    package = require(rtl / "common" / "ncs_pkg.sv")
    sources = [package]
    for group in RTL_GROUPS:
        files = sorted((rtl / group).glob("*.sv"))
        if not files:
            raise CheckError(f"no sources in {rtl / group}")
        sources += [path for path in files if path != package]
    return [f"+incdir+{rtl / 'common'}"] + sources


def run(kind, sources, work, plusargs):
    work.mkdir(parents=True, exist_ok=True)
    files = write_file_list(work / "files.f", [*sources, HARNESS, *plusargs])
    started = time.monotonic()
    code, log = simulate(kind, files, "ncs_reset_check", work)
    seconds = time.monotonic() - started

    lines = [line for line in log.splitlines() if line.startswith("RESET CHECK")]
    failures = [line for line in lines if "FAIL" in line]
    passed = code == 0 and not failures and any("RESET CHECK PASS" in line for line in lines)
    print(f"{kind}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s")
    for line in lines:
        print(f"  {line}")
    if not passed and not failures:
        print(f"  the simulator ended with code {code} and no result; see {work / 'simulation.log'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--netlists", help="folder with LEVEL/final.v; the netlist run needs it")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--core-release-ns", type=float, default=60.0)
    parser.add_argument("--register-release-ns", type=float, default=61.3)
    parser.add_argument("--run-cycles", type=int, default=300, help="reg_clk cycles after release")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    plusargs = [f"+core_release_ns={arguments.core_release_ns}",
                f"+register_release_ns={arguments.register_release_ns}",
                f"+run_cycles={arguments.run_cycles}"]
    results = {}

    try:
        models = [require(ROOT / "tb" / "models" / name) for name in BEHAVIOURAL_MODELS]
        sources = rtl_sources(Path(arguments.rtl).resolve()) + models + sram_models()
        results["rtl"] = run("rtl", sources, work / "rtl", plusargs)
    except CheckError as error:
        print(f"rtl: FAIL, {error}")
        results["rtl"] = False

    if arguments.netlists:
        try:
            folder = Path(arguments.netlists)
            netlist_work = work / "netlist"
            netlist_work.mkdir(parents=True, exist_ok=True)
            copies = [gate_level_copy(folder / level / "final.v", netlist_work / f"{level}.v")
                      for level in (*PARTITIONS, "top")]
            sources = [*cell_models(arguments.platform), *sram_models(), *copies]
            results["netlist"] = run("netlist", sources, netlist_work, plusargs)
        except CheckError as error:
            print(f"netlist: FAIL, {error}")
            results["netlist"] = False
    else:
        print("netlist: not run, no --netlists folder given")

    failed = [kind for kind, passed in results.items() if not passed]
    if failed:
        print(f"reset check: FAIL at {' '.join(failed)}")
        return 1
    print(f"reset check: PASS at {' '.join(results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
