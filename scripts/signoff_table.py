#!/usr/bin/env python3
"""Table of make signoff, from each configuration's report and each own check's exit status."""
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


def check_row(results, name):
    path = results / name
    try:
        status = int(path.read_text())
    except FileNotFoundError:
        return "fail", "did not run"
    except (OSError, ValueError):
        return "fail", f"unreadable result {path}"
    if status != 0:
        return "fail", f"exit status {status}"
    return "pass", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--configurations", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    arguments = parser.parse_args()

    configurations = [(name, *configuration_row(arguments.reports, name)) for name in arguments.configurations]
    checks = [(name, *check_row(arguments.results, name)) for name in arguments.checks]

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
    signed_off = passed == len(configurations) and checks_passed == len(checks)
    print(f"{'SIGNED OFF' if signed_off else 'NOT SIGNED OFF'}: SIGNOFF PASS in {passed} of {len(configurations)} "
          f"configurations, {checks_passed} of {len(checks)} own checks pass")
    return 0 if signed_off else 1


if __name__ == "__main__":
    sys.exit(main())
