"""Null streams over three or more columns of one lane, at every level width, for the null scan.

The drain bound's first exception (interface specification, Lane pages, Drain bound; Second
stepping, Level word writes) is a kind of stream: nulls that visit three or more columns of one lane
in turn, every cycle. The specification gives the lowest rate that the lane takes such streams at.
The scan holds a sample of the kind to that figure: three to six optional leaves in columns 0 up of
lane 0, inside an optional group k inside a repeated group g, with 3 to 10 bits of levels. An
instance of g is either empty, which gives every leaf a null with def 1, or holds an empty k, which
gives def 2, so each token gives one null to every column in turn. Instances alternate between the
two in runs of one (each null a new pair of levels) or of two (every run of a column two nulls
long). Records are either one instance each, a beat with one token and rec_tlast, or a list of as
many instances as a record may hold entries, two tokens a beat.
"""

import argparse
import multiprocessing
import shutil
from pathlib import Path

from model.cases import LEVEL_NULL_ENTRIES, MAX_RECORD_ENTRIES, Case
from model.generate import write_case
from model.lanes import Lanes
from model.lanes_v2 import RunLanes
from model.rate_schemas import describe, entries_per_word
from model.schema import OPTIONAL, REPEATED, REQUIRED, Group, Leaf, Schema

COLUMN_COUNTS = range(3, 7)
LEVEL_WIDTHS = range(3, 11)
RUNS = (1, 2)
STYLES = ("single", "lists")
# The specification's lowest rate of such streams in each stepping, at 10 bits of levels
FLOORS = {1: 0.825, 2: 0.798}
FULL_RATE = 0.999


def level_split(bits):
    """rep_bits and def_bits for ``bits`` of levels: def takes up to 5, and rep at least 1, since the
    levels reach rep 1 and def 3."""
    def_bits = min(5, bits - 1)
    return bits - def_bits, def_bits


def scan_case(count, bits, run, style, entries=LEVEL_NULL_ENTRIES):
    leaves = [Leaf(f"n{column}", OPTIONAL, 8, lane=0, column=column, level_bits=level_split(bits))
              for column in range(count)]
    schema = Schema(Group("root", REQUIRED, [Group("g", REPEATED, [Group("k", OPTIONAL, leaves)])]))
    case = Case(f"n{count}_l{bits}_r{run}_{style}", schema)
    instances = 1 if style == "single" else MAX_RECORD_ENTRIES // count
    index = 0
    while len(case.records) * instances * count < entries:
        record = []
        for _ in range(instances):
            record.append({"k": {}} if (index // run) % 2 else {})
            index += 1
        case.add({"g": record})
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="folder for the case folders and the case list")
    parser.add_argument("--stepping", type=int, choices=(1, 2), default=1)
    parser.add_argument("--entries", type=int, default=LEVEL_NULL_ENTRIES)
    parser.add_argument("--jobs", type=int, default=1, help="cases written side by side")
    parser.add_argument("--hold-to-full-rate", action="store_true",
                        help="give every case 0.999, to see the scan fail")
    arguments = parser.parse_args()

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)
    jobs = [(shape, arguments) for shape in
            [(count, bits, run, style) for count in COLUMN_COUNTS for bits in LEVEL_WIDTHS
             for run in RUNS for style in STYLES]]
    with multiprocessing.Pool(arguments.jobs) as pool:
        lines = pool.starmap(write_shape, jobs)
    (arguments.out / "cases.txt").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cases of the null scan in {arguments.out}")


def write_shape(shape, arguments):
    """Case folder of one shape, and its line of the case list in the rate regression's format:
    name, floor, seed, kind, mapping, records, entries, what sets the floor | the schema's size."""
    count, bits, run, style = shape
    lanes_type = RunLanes if arguments.stepping == 2 else Lanes
    floor = FULL_RATE if arguments.hold_to_full_rate else FLOORS[arguments.stepping]
    case = scan_case(count, bits, run, style, arguments.entries)
    expected = write_case(case, arguments.out / case.name, lanes_type)
    words = entries_per_word(bits, arguments.stepping)
    return (f"{case.name} {floor:.6f} 0 scan runs_of_{run}_{style} {len(expected.records)} {expected.entries} "
            f"specification's lowest rate, e={words} | {describe(case.schema)}")


if __name__ == "__main__":
    main()
