"""Rewrites tests/cases/ (tests/cases/v2/ with --stepping 2) from the cases and the reference model."""

import argparse
import shutil
from dataclasses import dataclass
from pathlib import Path

from model.cases import accounting_cases, all_cases, rate_shape_cases
from model.cases_v2 import second_stepping_cases
from model.lane_vectors import lane_files
from model.lanes import Lanes
from model.lanes_v2 import RunLanes
from model.walker import shred

REPOSITORY = Path(__file__).resolve().parent.parent
SECOND_STEPPING = "v2"

OP_WRITE = 0x1
OP_READ = 0x2
ID_ADDRESS = 0x000
ID_VALUE = 0x4E435301
CONTROL_ADDRESS = 0x001
ENABLE = 0x1

TAG_WORD = 0x00
TAG_PAGE = 0x01


@dataclass
class Expected:
    records: list
    pages: list
    beats: int
    entries: int


def run_model(case, lanes_type=Lanes):
    walker = shred(case.schema, case.beats())
    if walker.errors:
        raise ValueError(f"{case.name}: walker error {walker.errors:#x}")
    if walker.current.beats:
        raise ValueError(f"{case.name}: stream ends inside a record")

    lanes = lanes_type(case.schema.column_settings())
    for record in walker.records:
        for entry in record.entries:
            lanes.take(entry)
    lanes.flush()

    return Expected(records=walker.records,
                    pages=lanes.all_pages(),
                    beats=sum(record.beats for record in walker.records),
                    entries=sum(len(record.entries) for record in walker.records))


def register_lines(case):
    writes = case.schema.register_writes()
    operations = [(OP_READ, ID_ADDRESS, ID_VALUE)]
    operations += [(OP_WRITE, address, data) for address, data in writes]
    operations += [(OP_READ, address, data) for address, data in writes]
    operations.append((OP_WRITE, CONTROL_ADDRESS, ENABLE))
    lines = [f"{op:01X}{address:03X}{data:08X}" for op, address, data in operations]
    lines.append("F" * 12)
    return lines


def beat_lines(case):
    lines = [f"{beat.bits():065X}" for beat in case.beats()]
    lines.append("F" * 65)
    return lines


def page_lines(pages):
    lines = []
    for page in pages:
        start = TAG_PAGE << 72 | page.lane << 68 | page.column << 64 | len(page.words)
        lines.append(f"{start:020X}")
        lines.extend(f"{TAG_WORD << 72 | word:020X}" for word in page.words)
    lines.append("F" * 20)
    return lines


def record_lines(records):
    lines = [f"{record.beats:08X}{len(record.entries):08X}" for record in records]
    lines.append("F" * 16)
    return lines


def meta_line(expected):
    return f"{len(expected.records):08X}{expected.beats:08X}{expected.entries:08X}{len(expected.pages):08X}"


def write_case(case, folder, lanes_type=Lanes):
    expected = run_model(case, lanes_type)
    folder.mkdir(parents=True)
    files = {
        "regs.mem": register_lines(case),
        "beats.mem": beat_lines(case),
        "pages.mem": page_lines(expected.pages),
        "records.mem": record_lines(expected.records),
        "meta.mem": [meta_line(expected)],
    }
    files.update(lane_files(case, expected, lanes_type))
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")
    return expected


def write_all(out, stepping=1, accounting=False):
    """Writes every case below ``out``, or only the rate accounting's own shapes; returns one summary
    row per case."""
    for old in out.iterdir() if out.exists() else []:
        if (old / "meta.mem").is_file():
            shutil.rmtree(old)
    out.mkdir(parents=True, exist_ok=True)

    cases, lanes_type = all_cases() + rate_shape_cases(), Lanes
    if stepping == 2:
        cases, lanes_type = all_cases() + second_stepping_cases(), RunLanes
    if accounting:
        cases = accounting_cases()

    rows = []
    for case in cases:
        expected = write_case(case, out / case.name, lanes_type)
        nulls = sum(entry.is_null for record in expected.records for entry in record.entries)
        rows.append((case.name, len(expected.records), expected.beats, expected.entries, nulls,
                     len(expected.pages)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stepping", type=int, choices=(1, 2), default=1)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--accounting", action="store_true",
                        help="only the shapes of the rate accounting, into --out")
    arguments = parser.parse_args()
    if arguments.accounting and arguments.out is None:
        parser.error("--accounting needs --out")

    out = arguments.out or REPOSITORY / "tests" / "cases"
    if arguments.out is None and arguments.stepping == 2:
        out = out / SECOND_STEPPING

    print(f"{'case':<16} {'records':>8} {'beats':>7} {'entries':>8} {'nulls':>6} {'pages':>6}")
    for name, records, beats, entries, nulls, pages in write_all(out, arguments.stepping, arguments.accounting):
        print(f"{name:<16} {records:>8} {beats:>7} {entries:>8} {nulls:>6} {pages:>6}")


if __name__ == "__main__":
    main()
