#!/usr/bin/env python3
"""Table of make signoff, from each configuration's report and each own check's exit status.

An own check that fails is open when signoff/pending has a row keyed by its name, and a row for an own
check that passes fails it, as the sign-off treats its own rows."""
import argparse
import json
import sys
from pathlib import Path


def configuration_row(reports, name):
    path = reports / name / "report.json"
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        bars = "release" if report.get("release") else "normal"
        statuses = {check: result.get("status") for check, result in report["checks"].items()}
    except FileNotFoundError:
        return "FAIL", "", f"no report at {path}"
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return "FAIL", "", f"unreadable report {path}: {error}"

    if report.get("name") != name:
        return "FAIL", bars, f"{path} is the report of {report.get('name')}"
    if verdict not in ("PASS", "OPEN", "FAIL"):
        return "FAIL", bars, f"the run ended {verdict}"

    missed = []
    for status in ("fail", "open"):
        names = [check for check, found in statuses.items() if found == status]
        if names:
            missed.append(f"{status}: {', '.join(names)}")
    return verdict, bars, "; ".join(missed)


def pending_rows(path):
    """Keys of the rows of the pending list, the first word of each line that is not blank or a
    comment."""
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def check_row(results, name, pending):
    path = results / name
    listed = name in pending
    try:
        status = int(path.read_text())
    except FileNotFoundError:
        return "fail", "did not run"
    except (OSError, ValueError):
        return "fail", f"unreadable result {path}"
    if status != 0:
        if listed:
            return "open", f"exit status {status}, listed in the pending list"
        return "fail", f"exit status {status}"
    if listed:
        return "fail", "passes, but the pending list has a row for it"
    return "pass", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--configurations", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--pending", type=Path, required=True, help="the sign-off's pending list")
    arguments = parser.parse_args()

    configurations = [(name, *configuration_row(arguments.reports, name)) for name in arguments.configurations]
    try:
        pending = pending_rows(arguments.pending)
    except OSError as error:
        print(f"cannot read the pending list: {error}")
        return 1
    checks = [(name, *check_row(arguments.results, name, pending)) for name in arguments.checks]

    width = max(len(name) for name in ["configuration", *arguments.configurations, *arguments.checks]) + 2
    print()
    print(f"{'configuration':<{width}}verdict  bars     failed or open")
    for name, verdict, bars, note in configurations:
        print(f"{name:<{width}}{verdict:<9}{bars:<9}{note}".rstrip())
    print()
    print(f"{'own check':<{width}}result   note")
    for name, result, note in checks:
        print(f"{name:<{width}}{result:<9}{note}".rstrip())
    print()

    passed = sum(verdict == "PASS" for _, verdict, _, _ in configurations)
    checks_passed = sum(result == "pass" for _, result, _ in checks)
    checks_open = sum(result == "open" for _, result, _ in checks)
    signed_off = passed == len(configurations) and checks_passed == len(checks)
    print(f"{'SIGNED OFF' if signed_off else 'NOT SIGNED OFF'}: SIGNOFF PASS in {passed} of {len(configurations)} "
          f"configurations, {checks_passed} of {len(checks)} own checks pass"
          + (f", {checks_open} open" if checks_open else ""))
    return 0 if signed_off else 1


if __name__ == "__main__":
    sys.exit(main())
