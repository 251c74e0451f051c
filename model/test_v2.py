"""Tests of the second stepping's run-length coded level pages."""

import filecmp
import math
import re
import tempfile
import unittest
from collections import defaultdict
from pathlib import Path

from model import cases, cases_v2, generate
from model.lanes import Lanes
from model.lanes_v2 import COUNT_BITS, MAX_RUN, RunColumn, RunLanes
from model.schema import ColumnSettings, Group, Leaf, OPTIONAL, REPEATED, REQUIRED, Schema
from model.test_model import shred_records
from model.walker import Entry

REPOSITORY = Path(__file__).resolve().parent.parent
COMMITTED = REPOSITORY / "tests" / "cases" / "v2"
SPECIFICATION = REPOSITORY / "doc" / "interface.rst"


def field(word, high, low):
    return word >> low & ((1 << (high - low + 1)) - 1)


def decode(words):
    """Splits a version-2 page into its fields, its runs as (rep, def, count) and its values."""
    first, second = words[0], words[1]
    page = {
        "entries": field(first, 15, 0),
        "nulls": field(first, 31, 16),
        "records": field(first, 47, 32),
        "sequence": field(first, 63, 48),
        "column": field(second, 3, 0),
        "width": (1, 8, 16, 32, 64)[field(second, 6, 4)],
        "rep_bits": field(second, 10, 8),
        "def_bits": field(second, 13, 11),
        "level_words": field(second, 31, 16),
        "value_words": field(second, 47, 32),
        "version": field(second, 55, 48),
        "spare": second & ~((1 << 56) - 1 - (1 << 15) - (1 << 14)),
    }
    levels = words[4:4 + page["level_words"]]
    values = words[4 + page["level_words"]:]
    if len(values) != page["value_words"]:
        raise ValueError("word count does not match the header")

    page["runs"] = []
    page["slots"] = []
    if levels:
        header = levels[0]
        page["header_runs"] = field(header, 15, 0)
        page["header_entries"] = field(header, 31, 16)
        page["slot_width"] = field(header, 36, 32)
        page["header_spare"] = header >> 37
        level_bits = page["rep_bits"] + page["def_bits"]
        word, start = 0, 0
        for _ in range(page["header_runs"]):
            if start + level_bits + 1 > 64:
                word, start = word + 1, 0
            bits = levels[1 + word] >> start
            rep = field(bits, page["rep_bits"] - 1, 0) if page["rep_bits"] else 0
            definition = bits >> page["rep_bits"] & ((1 << page["def_bits"]) - 1)
            counted = bits >> level_bits & 1
            count = bits >> (level_bits + 1) & MAX_RUN if counted else 1
            width = level_bits + 1 + (COUNT_BITS if counted else 0)
            if start + width > 64:
                raise ValueError("run slot crosses a word")
            page["runs"].append((rep, definition, count))
            page["slots"].append((word, start, counted))
            start += width
        page["used_words"] = word + 1 if page["header_runs"] else 0
        page["run_tail"] = levels[-1] >> start if start < 64 and page["header_runs"] else 0

    page["values"] = page_values(words)
    return page


def page_values(words):
    """Values of a page of either stepping, from the counts in its header."""
    entries, nulls = field(words[0], 15, 0), field(words[0], 31, 16)
    width = (1, 8, 16, 32, 64)[field(words[1], 6, 4)]
    values = words[4 + field(words[1], 31, 16):]
    per_word = 64 // width
    return [values[number // per_word] >> (number % per_word * width) & ((1 << width) - 1)
            for number in range(entries - nulls)]


def expand(runs):
    return [(rep, definition) for rep, definition, count in runs for _ in range(count)]


def entry(value, rep, definition, column=0):
    return Entry(1, 0, column, value, rep, definition)


def example_column():
    """The column ``a`` of the specification's example schema, from three records."""
    schema = Schema(Group("root", REQUIRED, [
        Group("g", REPEATED, [
            Leaf("a", OPTIONAL, 16, lane=0, column=3),
            Group("h", REPEATED, [Leaf("z", REQUIRED, 32, lane=1, column=0)]),
        ]),
    ]))
    records = [{"g": [{"a": 5}, {"a": 6}, {"a": 7}, {}, {}, {}]}, {"g": [{"a": 8}]}, {}]
    walker = shred_records(schema, records)
    entries = [item for record in walker.records for item in record.entries if item.node == 2]
    return RunColumn(0, 3, schema.column_settings()[(0, 3)]), entries


class ExampleTest(unittest.TestCase):
    def test_levels(self):
        _, entries = example_column()
        self.assertEqual([(item.value, item.rep, item.definition) for item in entries],
                         [(5, 0, 2), (6, 1, 2), (7, 1, 2), (None, 1, 1), (None, 1, 1), (None, 1, 1),
                          (8, 0, 2), (None, 0, 0)])

    def test_page_words(self):
        column, entries = example_column()
        for item in entries:
            self.assertIsNone(column.take(item))
        self.assertEqual(column.runs(), [(4, 1), (5, 2), (3, 3), (4, 1), (0, 1)])
        self.assertEqual(column.close().words, [
            0x0000000300040008,
            0x0002000100021123,
            0x0000000000000005,
            0x0000000000000008,
            0x0000000400080005,
            0x0000004003B002D4,
            0x0008000700060005,
        ])

    def test_open_word_after_each_entry(self):
        column, entries = example_column()
        seen = []
        for item in entries:
            column.take(item)
            seen.append(column.open_word())
        self.assertEqual(seen, [
            (0, 0x4),
            (0, 0x54),
            (0, 0x2D4),
            (0, 0x3002D4),
            (0, 0x2B002D4),
            (0, 0x3B002D4),
            (0, 0x4003B002D4),
            (0, 0x4003B002D4),
        ])

    def test_specification_text(self):
        text = SPECIFICATION.read_text()
        section = text[text.index("Second stepping: run-length coded levels"):]
        example = section[section.index("Example\n~~~~~~~"):]
        words = [int(word, 16) for word in re.findall(r"- 0x([0-9A-F]{16})\n", example)]
        column, entries = example_column()
        for item in entries:
            column.take(item)
        self.assertEqual(words, column.close().words)

        column, entries = example_column()
        rewrites = []
        for item in entries[:6]:
            column.take(item)
            rewrites.append(f"0x{column.open_word()[1]:016X}")
        self.assertIn(f"reads {rewrites[3]} within two cycles of the first null", " ".join(example.split()))
        self.assertIn(f"and {rewrites[5]} within two cycles of the third null", " ".join(example.split()))

    def test_decoder_reads_example(self):
        column, entries = example_column()
        for item in entries:
            column.take(item)
        page = decode(column.close().words)
        self.assertEqual(page["runs"], [(0, 2, 1), (1, 2, 2), (1, 1, 3), (0, 2, 1), (0, 0, 1)])
        self.assertEqual((page["version"], page["level_words"], page["slot_width"]), (2, 2, 4))
        self.assertEqual(page["slots"], [(0, 0, 0), (0, 4, 1), (0, 20, 1), (0, 36, 0), (0, 40, 0)])
        self.assertEqual(page["values"], [5, 6, 7, 8])


class RuleTest(unittest.TestCase):
    def fill(self, column, items):
        pages = []
        for item in items:
            page = column.take(item)
            if page is not None:
                pages.append(decode(page.words))
        return pages

    def test_counter_limit_meets_entry_limit(self):
        column = RunColumn(0, 0, ColumnSettings(8, False, 0, 1))
        pages = self.fill(column, [entry(None, 0, 0) for _ in range(MAX_RUN + 10)])
        self.assertEqual(len(pages), 1)
        self.assertEqual((pages[0]["entries"], pages[0]["runs"]), (MAX_RUN, [(0, 0, MAX_RUN)]))
        self.assertEqual(pages[0]["level_words"], 2)
        rest = decode(column.close().words)
        self.assertEqual((rest["sequence"], rest["runs"]), (1, [(0, 0, 10)]))

    def test_counter_limit_in_case(self):
        expected = generate.run_model(cases_v2.run_saturation(), RunLanes)
        pages = [decode(page.words) for page in expected.pages if (page.lane, page.column) == (0, 0)]
        self.assertEqual([page["runs"] for page in pages],
                         [[(0, 0, MAX_RUN)], [(0, 0, 105), (0, 1, 100)]])

    def test_run_is_cut_at_value_close(self):
        column = RunColumn(0, 0, ColumnSettings(64, False, 0, 1))
        pages = self.fill(column, [entry(n, 0, 1) for n in range(50)])
        self.assertEqual([page["runs"] for page in pages], [[(0, 1, 42)]])
        self.assertEqual(decode(column.close().words)["runs"], [(0, 1, 8)])

    def test_entry_slots_close_the_page(self):
        for level_bits, entries in [((1, 1), 210), ((2, 2), 120), ((4, 4), 70), ((5, 4), 60), ((5, 5), 50)]:
            with self.subTest(level_bits=level_bits):
                column = RunColumn(0, 0, ColumnSettings(8, False, *level_bits))
                pages = self.fill(column, [entry(n, n % 2, 1) for n in range(300)])
                self.assertEqual(pages[0]["entries"], entries)
                self.assertEqual(len(pages[0]["runs"]), entries)
                self.assertEqual(pages[0]["level_words"], 11)
                self.assertTrue(all(not counted for _, _, counted in pages[0]["slots"]))

    def test_slot_that_cannot_grow_starts_a_run(self):
        # 3-bit entry slots: the 18th starts at bit 51, where a 15-bit run slot no longer fits, so
        # equal pairs after it take new slots at bits 54, 57 and 60, then one at bit 0 of the next
        # word, which the entry after that grows in place
        column = RunColumn(0, 0, ColumnSettings(8, False, 1, 1))
        items = [entry(n, n % 2, 1) for n in range(18)] + [entry(n, 1, 1) for n in range(5)]
        for item in items:
            self.assertIsNone(column.take(item))
        page = decode(column.close().words)
        self.assertEqual(page["runs"][-5:], [(1, 1, 1)] * 4 + [(1, 1, 2)])
        self.assertEqual(page["slots"][-5:], [(0, 51, 0), (0, 54, 0), (0, 57, 0), (0, 60, 0), (1, 0, 1)])

    def test_last_word_closes_without_room_for_a_slot(self):
        # 10-bit levels: five 11-bit entry slots fill a word. In the last word the fourth slot, at
        # bit 33, grows into a 23-bit run slot, which leaves 8 bits, and the page closes.
        column = RunColumn(0, 0, ColumnSettings(8, False, 5, 5))
        items = [entry(n, n % 2, 1) for n in range(49)] + [entry(49, 0, 1)]
        pages = self.fill(column, items)
        self.assertEqual(len(pages), 1)
        self.assertEqual(pages[0]["entries"], 50)
        self.assertEqual(pages[0]["slots"][-1], (9, 33, 1))
        self.assertEqual(pages[0]["runs"][-1], (0, 1, 2))

    def test_flush_mid_run(self):
        lanes = RunLanes({(0, 1): ColumnSettings(16, False, 1, 1)})
        for number in range(7):
            lanes.take(Entry(1, 0, 1, number, 0 if number == 0 else 1, 1))
        lanes.flush()
        for number in range(3):
            lanes.take(Entry(1, 0, 1, number, 1, 1))
        lanes.flush()
        pages = [decode(page.words) for page in lanes.pages[0]]
        self.assertEqual([page["runs"] for page in pages], [[(0, 1, 1), (1, 1, 6)], [(1, 1, 3)]])

    def test_flush_case(self):
        case = cases_v2.run_flush()
        expected = generate.run_model(case, RunLanes)
        last = {}
        for page in expected.pages:
            last[(page.lane, page.column)] = decode(page.words)
        self.assertEqual(last[(0, 2)]["runs"], [(0, 1, 295)])
        self.assertEqual(len(last[(1, 2)]["runs"]), 83)
        self.assertEqual(last[(1, 2)]["runs"][-2:], [(0, 1, 1), (1, 1, 4)])
        self.assertEqual(last[(3, 1)]["runs"], [(0, 0, 295)])

    def test_one_run_pages(self):
        expected = generate.run_model(cases_v2.run_one_page(), RunLanes)
        for page in expected.pages:
            decoded = decode(page.words)
            if decoded["rep_bits"] + decoded["def_bits"]:
                self.assertEqual(len(decoded["runs"]), 1)
                self.assertEqual(decoded["level_words"], 2)
                self.assertEqual(decoded["runs"][0][2], decoded["entries"])

    def test_zero_level_bits(self):
        column = RunColumn(0, 0, ColumnSettings(32, False, 0, 0))
        column.take(entry(1, 0, 0))
        column.take(entry(2, 0, 0))
        page = decode(column.close().words)
        self.assertEqual((page["level_words"], page["runs"], page["version"]), (0, [], 2))
        with self.assertRaises(ValueError):
            column.take(entry(None, 0, 0))

    def test_nulls_only_extend_runs(self):
        expected = generate.run_model(cases_v2.run_latency(), RunLanes)
        for page in expected.pages:
            if (page.lane, page.column) in {(2, 3), (0, 1)}:
                self.assertEqual(decode(page.words)["runs"], [(0, 0, 150)])

    def test_null_extension_rewrites_count(self):
        column = RunColumn(0, 0, ColumnSettings(8, False, 1, 1))
        words = []
        for _ in range(4):
            column.take(entry(None, 0, 0))
            words.append(column.open_word())
        self.assertEqual(words, [(0, 0)] + [(0, 1 << 2 | count << 3) for count in range(2, 5)])


def column_streams(records):
    streams = defaultdict(list)
    for record in records:
        for item in record.entries:
            streams[(item.lane, item.column)].append(item)
    return streams


class CaseTest(unittest.TestCase):
    def check_case(self, case):
        settings = case.schema.column_settings()
        expected = generate.run_model(case, RunLanes)
        streams = column_streams(expected.records)
        first = generate.run_model(case, Lanes)

        decoded = defaultdict(list)
        for page in expected.pages:
            decoded[(page.lane, page.column)].append(decode(page.words))

        for key, pages in decoded.items():
            column = settings[key]
            level_bits = column.rep_bits + column.def_bits
            items = streams[key]
            rep_mask = (1 << column.rep_bits) - 1
            def_mask = (1 << column.def_bits) - 1
            start = 0
            for number, page in enumerate(pages):
                share = items[start:start + page["entries"]]
                start += page["entries"]
                self.assertEqual(page["version"], 2)
                self.assertEqual(page["sequence"], number)
                self.assertEqual(page["spare"], 0)
                self.assertEqual(page["nulls"], sum(item.is_null for item in share))
                self.assertEqual(page["values"], [item.value & ((1 << column.width) - 1)
                                                  for item in share if not item.is_null])
                if not level_bits:
                    self.assertEqual(page["level_words"], 0)
                    continue
                self.assertEqual(page["header_entries"], page["entries"])
                self.assertEqual(page["slot_width"], level_bits + 1)
                self.assertEqual(page["header_spare"], 0)
                self.assertEqual(page["run_tail"], 0)
                self.assertEqual(page["level_words"], 1 + page["used_words"])
                self.assertLessEqual(page["used_words"], 10)
                self.assertEqual(expand(page["runs"]),
                                 [(item.rep & rep_mask, item.definition & def_mask) for item in share])
                slots = list(zip(page["runs"], page["slots"]))
                for (left, (word, bit, counted)), (right, _) in zip(slots, slots[1:]):
                    self.assertEqual(counted, left[2] > 1)
                    self.assertTrue(1 <= left[2] <= MAX_RUN)
                    # Equal pairs follow each other only behind an entry slot that could not grow
                    if left[:2] == right[:2]:
                        self.assertEqual(left[2], 1)
                        self.assertGreater(bit + level_bits + 1 + COUNT_BITS, 64)
            self.assertEqual(start, len(items))

        for key in decoded:
            values = [page_values(page.words) for page in first.pages
                      if (page.lane, page.column) == key]
            self.assertEqual([value for page in decoded[key] for value in page["values"]],
                             [value for page in values for value in page])

    def test_every_case(self):
        for case in cases.all_cases() + cases_v2.second_stepping_cases():
            with self.subTest(case=case.name):
                self.check_case(case)

    def test_first_stepping_pages_unchanged(self):
        case = cases.nested_repeats()
        pages = generate.run_model(case, Lanes).pages
        self.assertTrue(all(page.words[1] >> 48 & 0xFF == 1 for page in pages))


class VectorTest(unittest.TestCase):
    def test_committed_vectors(self):
        if not COMMITTED.is_dir():
            self.fail(f"{COMMITTED} is missing, run python3 -m model.generate --stepping 2")
        with tempfile.TemporaryDirectory() as folder:
            generate.write_all(Path(folder), stepping=2)
            names = sorted(path.name for path in Path(folder).iterdir())
            self.assertEqual(names, sorted(path.name for path in COMMITTED.iterdir() if path.is_dir()))
            for name in names:
                comparison = filecmp.dircmp(Path(folder) / name, COMMITTED / name)
                _, mismatch, errors = filecmp.cmpfiles(Path(folder) / name, COMMITTED / name,
                                                       comparison.common_files, shallow=False)
                self.assertEqual(comparison.left_only + comparison.right_only + mismatch + errors, [],
                                 name)


if __name__ == "__main__":
    unittest.main()
