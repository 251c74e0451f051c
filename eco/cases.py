"""Writes the revision-B rate cases into the folder given."""

import argparse
import random
import shutil
from pathlib import Path

from model import cases as base_cases
from model.cases import RATE_ENTRIES, Case, random_value
from model.generate import write_case
from model.lanes import Lanes
from model.lanes_v2 import RunLanes
from model.rate_schemas import lane_nulls
from model.schema import Group, Leaf, OPTIONAL, REPEATED, REQUIRED, Schema


def null_runs(entries=RATE_ENTRIES, name="null_runs", places=((0, 0), (0, 1), (0, 2))):
    # Two empty instances a record, so every null starts a run and the nulls visit three columns of
    # lane 0 in turn: a(0,1), b(0,1), c(0,1), a(1,1), b(1,1), c(1,1)
    leaves = [Leaf(leaf_name, OPTIONAL, 8, lane=lane, column=column, level_bits=(1, 2))
              for leaf_name, (lane, column) in zip("abc", places)]
    case = Case(name, Schema(Group("root", REQUIRED, [Group("g", REPEATED, leaves)])))
    while len(case.records) * 6 < entries:
        case.add({"g": [{}, {}]})
    return case


def null_doubles(entries=RATE_ENTRIES, name="null_doubles", places=((0, 0), (0, 1), (0, 2))):
    # Instances of g alternate in pairs between empty (def 1) and holding an empty h (def 2), so
    # after the first of each record every null of a column is one of a run of two
    leaves = [Leaf(leaf_name, OPTIONAL, 8, lane=lane, column=column, level_bits=(1, 2))
              for leaf_name, (lane, column) in zip("abc", places)]
    inner = Group("h", OPTIONAL, leaves)
    case = Case(name, Schema(Group("root", REQUIRED, [Group("g", REPEATED, [inner])])))
    instances = [{}] + [{"h": {}} if (index // 2) % 2 == 0 else {} for index in range(20)]
    while len(case.records) * 63 < entries:
        case.add({"g": instances})
    return case


def run_lists(name, level_bits, seed, entries=RATE_ENTRIES):
    # 64-bit lists of two items in a list of 20: the pair goes (0,2), (2,2), (1,2), (2,2) and so
    # on, so every entry starts a run
    rng = random.Random(seed)
    leaf = Leaf("v", REPEATED, 64, lane=0, column=0, level_bits=level_bits)
    case = Case(name, Schema(Group("root", REQUIRED, [Group("g", REPEATED, [leaf])])))
    while len(case.records) * 40 < entries:
        case.add({"g": [{"v": [random_value(rng, leaf) for _ in range(2)]} for _ in range(20)]})
    return case


def cases(entries=RATE_ENTRIES):
    return [
        null_runs(entries),
        null_doubles(entries),
        run_lists("run_lists", (5, 5), 5001, entries),
        run_lists("run_lists_6", (3, 3), 5002, entries),
        run_lists("run_lists_4", (2, 2), 5003, entries),
    ]


CASE_ENTRIES = base_cases.SHORT_RATE_ENTRIES

# The bursts of spilling nulls recur every few records, so their pages need no full rate window
BURST_ENTRIES = 16000


def rate_cases():
    # Shorter copies of the committed rate cases, the same records cut off earlier, then the shapes
    # of the second stepping, the listed shapes again under the host's mapping rule, nulls with 10
    # bits of levels, and the rate regression's burst of six spilling nulls in one lane. A workload
    # record holds 47 entries on average.
    spread = base_cases.spread(3)
    return [
        base_cases.workload(records=CASE_ENTRIES // 47),
        base_cases.wide_list(CASE_ENTRIES),
        base_cases.wide_columns(CASE_ENTRIES),
        base_cases.null_pairs(CASE_ENTRIES),
        base_cases.null_columns(minimum_entries=CASE_ENTRIES),
        base_cases.null_columns("null_columns_spread", minimum_entries=CASE_ENTRIES,
                                places=base_cases.spread(4)),
        base_cases.narrow_columns(entries=CASE_ENTRIES),
        base_cases.narrow_columns("narrow_columns_spread", places=spread, entries=CASE_ENTRIES),
        base_cases.lane_bursts(CASE_ENTRIES),
        null_runs(CASE_ENTRIES, "null_runs_spread", spread),
        null_doubles(CASE_ENTRIES, "null_doubles_spread", spread),
        base_cases.null_levels("null_levels", 3),
        base_cases.null_levels("null_level_doubles", 3, run=2),
        lane_nulls(BURST_ENTRIES),
    ] + cases(CASE_ENTRIES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--stepping", type=int, choices=(1, 2), default=2,
                        help="1 writes first-stepping pages, for the base testbench")
    arguments = parser.parse_args()
    lanes_type = RunLanes if arguments.stepping == 2 else Lanes

    # The first stepping's pages of the long shapes go straight into the folder, for the base
    # testbench; the second stepping's rate cases go into its rates folder
    selected, out = cases(), arguments.out
    if arguments.stepping == 2:
        selected, out = rate_cases(), arguments.out / "rates"

    for case in selected:
        folder = out / case.name
        if folder.exists():
            shutil.rmtree(folder)
        expected = write_case(case, folder, lanes_type)
        print(f"{case.name:<16} {len(expected.records):>8} {expected.entries:>8} {len(expected.pages):>6}")


if __name__ == "__main__":
    main()
