#!/usr/bin/env python3
"""Summary of the rate regression or the null scan: one row per case from its testbench log, and a verdict.

A case passes when its run exited 0, printed BENCH PASS and gave its RATE line. The testbench has
already held the case's rate to the floor in the case list. The script fails on a case without a log,
an exit status, a verdict or a RATE line, and on a line of the case list that it cannot read. A case
in the list of misses is reported as a listed miss while it fails, and fails the script once it
passes, so that the list follows the design.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RATE_LINE = re.compile(r"^RATE (\w+) (\d\.\d{3})$")
WINDOW_LINE = re.compile(r"^(\w+): (\d+) entries of records \d+ to \d+ in ([\d.]+) cycles \+/- ([\d.]+), "
                         r"([\d.]+) \+/- ([\d.]+) entries per cycle$")
EXIT_LINE = re.compile(r"^exit status (\d+)$")
CASE_LINE = re.compile(r"^(\w+) (\d\.\d{6}) (\d+) (\w+) (\w+) (\d+) (\d+) (.+?) \| (.+)$")
FULL_RATE = 0.999


def read_cases(folder):
    cases = []
    for number, line in enumerate((folder / "cases.txt").read_text().splitlines(), 1):
        match = CASE_LINE.match(line)
        if not match:
            raise ValueError(f"{folder / 'cases.txt'} line {number}: cannot read '{line}'")
        name, floor, seed, kind, mapping, records, entries, reasons, schema = match.groups()
        cases.append({"name": name, "floor": float(floor), "seed": int(seed), "kind": kind,
                      "mapping": mapping, "records": int(records), "entries": int(entries),
                      "reasons": reasons, "schema": schema})
    if not cases:
        raise ValueError(f"{folder / 'cases.txt'} lists no case")
    return cases


def read_log(case, folder):
    """Figure, rate and failure of one case; failure is None when the case passed."""
    path = folder / f"{case['name']}.log"
    if not path.is_file():
        return None, None, "no log"
    status = verdict = figure = rate = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        for word in ("BENCH PASS", "BENCH FAIL"):
            if word in line:
                verdict = word
        match = RATE_LINE.match(line)
        if match and match.group(1) == case["name"]:
            figure = float(match.group(2))
        match = WINDOW_LINE.match(line)
        if match and match.group(1) == case["name"]:
            rate = float(match.group(5))
        match = EXIT_LINE.match(line)
        if match:
            status = int(match.group(1))
    if status is None:
        return figure, rate, "no exit status"
    if verdict is None:
        return figure, rate, f"no testbench verdict, exit status {status}"
    if verdict != "BENCH PASS" or status != 0:
        return figure, rate, f"{verdict}, exit status {status}"
    if figure is None or rate is None:
        return figure, rate, "no RATE or window line"
    return figure, rate, None


def read_misses(path):
    """Listed misses: lines of 'LABEL | CASE | cause', with # comments."""
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 3 or not all(parts):
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        misses[(parts[0], parts[1])] = parts[2]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"))
    parser.add_argument("--misses", type=Path, required=True, help="list of the listed misses")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--title", default="rate regression", help="name of the verdict line")
    arguments = parser.parse_args()

    lines = []
    failures = []
    listed = []
    try:
        misses = read_misses(arguments.misses)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        misses = {}
    for label, folder in arguments.folder:
        folder = Path(folder)
        try:
            cases = read_cases(folder)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        schemas = len({case['seed'] for case in cases} - {0})
        source = f"of {schemas} schemas and the listed streams" if schemas else "of fixed shapes"
        lines.append(f"{label}: {len(cases)} cases {source}, "
                     f"{sum(case['records'] for case in cases)} records, "
                     f"{sum(case['entries'] for case in cases)} entries")
        lines.append(f"  {'case':<22} {'floor':>6} {'rate':>8} {'figure':>6}  what sets the floor")
        tally = defaultdict(Counter)
        lowest = {}
        for case in cases:
            figure, rate, failure = read_log(case, folder)
            shown = f"{rate:8.5f}" if rate is not None else f"{'-':>8}"
            shown_figure = f"{figure:6.3f}" if figure is not None else f"{'-':>6}"
            miss = misses.get((label, case["name"]))
            mark = f"  LISTED MISS: {failure}" if failure and miss else f"  FAIL: {failure}" if failure else ""
            lines.append(f"  {case['name']:<22} {case['floor']:6.3f} {shown} {shown_figure}  {case['reasons']}{mark}")
            if failure and miss:
                listed.append(f"{label} {case['name']}: {failure}; {miss}")
                continue
            if failure:
                failures.append(f"{label} {case['name']}: {failure}")
                continue
            if miss:
                failures.append(f"{label} {case['name']}: passes, but it is a listed miss")
            mapping = {"listed": "listed streams", "directed": "directed"}.get(case["kind"], case["mapping"])
            tally[mapping]["cases"] += 1
            tally[mapping]["at 1.000"] += figure >= 1.0
            tally[mapping]["under 0.999"] += figure < FULL_RATE
            if mapping not in lowest or figure < lowest[mapping][0]:
                lowest[mapping] = (figure, case["name"])
        for mapping, counts in tally.items():
            lines.append(f"  {label} {mapping}: {counts['cases']} cases, {counts['at 1.000']} at 1.000, "
                         f"{counts['under 0.999']} under 0.999, lowest {lowest[mapping][0]:.3f} "
                         f"({lowest[mapping][1]})")
        lines.append("")

    for miss in listed:
        lines.append(f"LISTED MISS {miss}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"{arguments.title}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, "
                 f"{len(listed)} listed misses")
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
