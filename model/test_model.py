"""Tests of the reference model and of the committed vectors."""

import filecmp
import random
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

from model import cases, generate, rate_schemas
from model.dremel import stripe
from model.lanes import Column, Lanes
from model.schema import COLUMNS, ColumnSettings, Group, Leaf, OPTIONAL, REPEATED, REQUIRED, Schema
from model.tokens import EMPTY_GROUP, LEAF, RESERVED, Beat, Token, decode_slot, encode_record, pack_record
from model.walker import ERROR_KIND_MISMATCH, ERROR_RESERVED_KIND, Entry, Walker, shred

COMMITTED = Path(__file__).resolve().parent.parent / "tests" / "cases"


def masked(schema, node, value):
    if value is None:
        return None
    return value & ((1 << schema.nodes[node].description.width) - 1)


def by_column(schema, entries):
    columns = {node.index: [] for node in schema.leaves()}
    for entry in entries:
        columns[entry.node].append((masked(schema, entry.node, entry.value), entry.rep, entry.definition))
    return columns


def striped(schema, data):
    columns = stripe(schema, data)
    return {node: [(masked(schema, node, value), rep, definition) for value, rep, definition in entries]
            for node, entries in columns.items()}


def shred_records(schema, records, **packing):
    beats = []
    for data in records:
        beats += pack_record(encode_record(schema, data), **packing)
    return shred(schema, beats)


def example_schema():
    return Schema(Group("root", REQUIRED, [
        Group("g", REPEATED, [
            Leaf("a", OPTIONAL, 32),
            Group("h", REPEATED, [Leaf("z", REQUIRED, 32)]),
        ]),
    ]))


class SchemaTest(unittest.TestCase):
    def test_example_levels(self):
        schema = example_schema()
        self.assertEqual([node.def_level for node in schema.nodes[1:]], [1, 2, 2, 2])
        self.assertEqual([node.rep_level for node in schema.nodes[1:]], [1, 1, 2, 2])
        self.assertEqual([node.last for node in schema.nodes], [4, 4, 2, 4, 4])

    def test_node_word_layout(self):
        leaf = Leaf("v", REPEATED, 16, lane=3, column=5)
        schema = Schema(Group("root", REQUIRED, [Group("g", OPTIONAL, [leaf])]))
        word = schema.nodes[2].word()
        self.assertEqual(word & 1, 1)
        self.assertEqual(word >> 1 & 0x3, REPEATED)
        self.assertEqual(word >> 3 & 0x1F, 2)
        self.assertEqual(word >> 8 & 0x1F, 2)
        self.assertEqual(word >> 13 & 0x1F, 1)
        self.assertEqual(word >> 18 & 0x3F, 2)
        self.assertEqual(word >> 24 & 0x3, 3)
        self.assertEqual(word >> 26 & 0xF, 5)
        self.assertEqual(word >> 30, 0)
        self.assertEqual(schema.nodes[0].word(), 2 << 18)

    def test_minimum_level_bits(self):
        flat = Schema(Group("root", REQUIRED, [Leaf("v", REQUIRED, 8, lane=0, column=0)]))
        self.assertEqual(flat.column_settings()[(0, 0)], ColumnSettings(8, False, 0, 0))

        for level, bits in [(1, 1), (2, 2), (3, 2), (4, 3), (8, 4), (15, 4), (16, 5)]:
            leaf = Leaf("v", OPTIONAL, 8, lane=0, column=0)
            schema = Schema(Group("root", REQUIRED, [cases.chain([f"g{k}" for k in range(1, level)],
                                                                  OPTIONAL, leaf)]))
            settings = schema.column_settings()[(0, 0)]
            self.assertEqual(settings.def_bits, bits, level)
            self.assertEqual(settings.rep_bits, 0)

    def test_settings_word(self):
        self.assertEqual(ColumnSettings(64, True, 5, 5).word(), 4 | 1 << 3 | 5 << 4 | 5 << 7)
        self.assertEqual(ColumnSettings(1, False, 0, 0).word(), 0)

    def test_rejects_shared_column(self):
        with self.assertRaises(ValueError):
            Schema(Group("root", REQUIRED, [Leaf("a", lane=0, column=1), Leaf("b", lane=0, column=1)]))

    def test_rejects_too_deep(self):
        groups = [f"g{k}" for k in range(1, 17)]
        with self.assertRaises(ValueError):
            Schema(Group("root", REQUIRED, [cases.chain(groups, OPTIONAL, Leaf("v"))]))


class TokenTest(unittest.TestCase):
    def test_slot_layout(self):
        token = Token(LEAF, 37, 0x1234, opens=5, closes=9)
        bits = token.slot()
        self.assertEqual(bits & (2**64 - 1), 0x1234)
        self.assertEqual(bits >> 64 & 0x3F, 37)
        self.assertEqual(bits >> 70 & 0x3, LEAF)
        self.assertEqual(bits >> 72 & 0xF, 5)
        self.assertEqual(bits >> 76 & 0xF, 9)
        self.assertEqual(bits >> 80, 0)
        self.assertEqual(decode_slot(bits), token)

    def test_example_tokens(self):
        schema = example_schema()
        record = {"g": [{"a": 1, "h": [{"z": 1}]}, {"h": [{"z": 2}, {"z": 3}]}]}
        tokens = encode_record(schema, record)
        self.assertEqual([(t.node, t.value, t.opens, t.closes) for t in tokens],
                         [(2, 1, 1, 0), (4, 1, 1, 2), (4, 2, 2, 1), (4, 3, 1, 2)])
        implicit = encode_record(schema, record, final_closes=False)
        self.assertEqual(implicit[-1].closes, 0)

    def test_empty_instance_tokens(self):
        schema = Schema(Group("root", REQUIRED, [Group("r", REPEATED, [Leaf("x", OPTIONAL)])]))
        tokens = encode_record(schema, {"r": [{"x": 1}, {}, {"x": 2}]})
        self.assertEqual([(t.kind, t.node, t.opens, t.closes) for t in tokens],
                         [(LEAF, 2, 1, 1), (EMPTY_GROUP, 1, 0, 0), (LEAF, 2, 1, 1)])

    def test_packing(self):
        tokens = [Token(LEAF, 1, n) for n in range(3)]
        beats = pack_record(tokens)
        self.assertEqual(len(beats), 2)
        self.assertEqual([beat.last for beat in beats], [False, True])
        self.assertEqual(beats[1].slot1, 0)
        self.assertEqual(len(pack_record(tokens, single=True)), 3)
        stepped = pack_record(tokens, end_step=True)
        self.assertEqual(len(stepped), 3)
        self.assertEqual((stepped[-1].slot0, stepped[-1].slot1, stepped[-1].last), (0, 0, True))
        self.assertEqual(len(pack_record([])), 1)

    def test_beat_bits(self):
        beat = Beat(1, 2, True)
        self.assertEqual(beat.bits(), 1 << 256 | 2 << 128 | 1)


class WalkerTest(unittest.TestCase):
    def test_specification_example(self):
        schema = example_schema()
        record = {"g": [{"a": 1, "h": [{"z": 1}]}, {"h": [{"z": 2}, {"z": 3}]}]}
        walker = shred_records(schema, [record])
        columns = by_column(schema, walker.records[0].entries)
        self.assertEqual(columns[2], [(1, 0, 2), (None, 1, 1)])
        self.assertEqual(columns[4], [(1, 0, 2), (2, 1, 2), (3, 2, 2)])

    def test_empty_instance(self):
        schema = Schema(Group("root", REQUIRED, [Group("r", REPEATED, [Leaf("x", OPTIONAL)])]))
        walker = shred_records(schema, [{"r": [{"x": 1}, {}, {"x": 2}]}, {"r": []}, {}])
        self.assertEqual(by_column(schema, walker.records[0].entries)[2],
                         [(1, 0, 2), (None, 1, 1), (2, 1, 2)])
        for record in walker.records[1:]:
            self.assertEqual(record.beats, 1)
            self.assertEqual(by_column(schema, record.entries)[2], [(None, 0, 0)])

    def test_nested_repeats(self):
        schema = Schema(Group("root", REQUIRED, [
            Group("g", REPEATED, [
                Leaf("a", REQUIRED, 8),
                Group("h", REPEATED, [Leaf("z", REQUIRED, 8)]),
            ]),
            Leaf("x", REPEATED, 8),
            Leaf("y", REPEATED, 8),
        ]))
        record = {"g": [{"a": 1, "h": [{"z": 1}]}, {"a": 2, "h": [{"z": 2}]}],
                  "x": [1, 2], "y": [5]}
        columns = by_column(schema, shred_records(schema, [record]).records[0].entries)
        self.assertEqual(columns[4], [(1, 0, 2), (2, 1, 2)])
        self.assertEqual(columns[5], [(1, 0, 1), (2, 1, 1)])
        self.assertEqual(columns[6], [(5, 0, 1)])

    def test_nulls_of_tlast_join_last_token(self):
        schema = Schema(Group("root", REQUIRED, [
            Leaf("a", OPTIONAL),
            Group("g", OPTIONAL, [Leaf("b", OPTIONAL), Leaf("c", OPTIONAL)]),
            Leaf("d", OPTIONAL),
        ]))
        tokens = encode_record(schema, {"g": {"b": 7}}, final_closes=False)
        beats = pack_record(tokens)
        self.assertEqual(beats[0].slot1, 0)
        entries = shred(schema, beats).records[0].entries
        self.assertEqual([(entry.node, entry.value, entry.rep, entry.definition) for entry in entries],
                         [(3, 7, 0, 2), (1, None, 0, 0), (4, None, 0, 1), (5, None, 0, 0)])

    def test_end_step(self):
        schema = Schema(Group("root", REQUIRED, [Leaf("a", REQUIRED), Leaf("b", OPTIONAL)]))
        walker = Walker(schema)
        beats = pack_record(encode_record(schema, {"a": 1, "b": 2}), end_step=True)
        self.assertEqual([len(walker.take_beat(beat)) for beat in beats], [2, 0])
        beats = pack_record(encode_record(schema, {"a": 1}), end_step=True)
        self.assertEqual([len(walker.take_beat(beat)) for beat in beats], [1, 1])
        self.assertEqual([(record.beats, len(record.entries)) for record in walker.records],
                         [(2, 2), (2, 2)])

    def test_idle_beat_inside_record(self):
        schema = Schema(Group("root", REQUIRED, [Leaf("a", REQUIRED), Leaf("b", REQUIRED)]))
        first = Token(LEAF, 1, 5).slot()
        second = Token(LEAF, 2, 6).slot()
        walker = shred(schema, [Beat(first, 0), Beat(), Beat(0, second, True)])
        self.assertEqual(len(walker.records), 1)
        self.assertEqual(walker.records[0].beats, 3)
        self.assertEqual([entry.value for entry in walker.records[0].entries], [5, 6])

    def test_bad_slots_are_dropped(self):
        schema = Schema(Group("root", REQUIRED, [
            Group("g", OPTIONAL, [Leaf("a", OPTIONAL)]),
            Leaf("b", OPTIONAL),
        ]))
        good = Token(LEAF, 2, 3, opens=1, closes=1).slot()
        walker = shred(schema, [Beat(good, Token(RESERVED, 3, 9).slot(), True)])
        self.assertEqual(walker.errors, ERROR_RESERVED_KIND)
        entries = walker.records[0].entries
        self.assertEqual([(entry.node, entry.value) for entry in entries], [(2, 3), (3, None)])

        walker = shred(schema, [Beat(Token(LEAF, 1, 1).slot(), Token(EMPTY_GROUP, 3).slot(), True)])
        self.assertEqual(walker.errors, ERROR_KIND_MISMATCH)
        self.assertEqual([(entry.node, entry.definition) for entry in walker.records[0].entries],
                         [(2, 0), (3, 0)])

    def test_levels_reach_sixteen(self):
        optional = cases.deep_optional()
        definitions = {entry.definition for record in generate.run_model(optional).records
                       for entry in record.entries if entry.node == optional.schema.leaves()[1].index}
        self.assertEqual(definitions, set(range(17)))

        repeated = cases.deep_repeated()
        leaf = repeated.schema.leaves()[1].index
        reps = {entry.rep for record in generate.run_model(repeated).records
                for entry in record.entries if entry.node == leaf}
        self.assertIn(16, reps)
        self.assertEqual(repeated.schema.nodes[leaf].rep_level, 16)

    def test_deep_closes(self):
        case = cases.deep_closes()
        leaf = case.schema.leaves()[0]
        self.assertEqual(leaf.depth, 16)
        for record in case.records:
            self.assertEqual(len(record.beats), 1)
            beat = record.beats[0]
            token = decode_slot(beat.slot0)
            self.assertEqual((token.kind, token.node, token.opens, token.closes), (LEAF, leaf.index, 15, 15))
            self.assertEqual((beat.slot1, beat.last), (0, True))
        self.assertEqual(generate.run_model(case).entries, len(case.records))


class CrossCheckTest(unittest.TestCase):
    def assert_matches_striping(self, case):
        expected = generate.run_model(case)
        self.assertEqual(len(expected.records), len(case.records))
        for number, (record, result) in enumerate(zip(case.records, expected.records)):
            self.assertEqual(by_column(case.schema, result.entries), striped(case.schema, record.data),
                             f"{case.name} record {number}")

    def test_cases(self):
        for case in cases.all_cases() + cases.rate_shape_cases():
            with self.subTest(case=case.name):
                self.assert_matches_striping(case)

    def test_more_random_schemas(self):
        for seed in range(3000, 3012):
            with self.subTest(seed=seed):
                self.assert_matches_striping(cases.random_case(f"seed{seed}", seed, 8))

    def test_detects_broken_walker(self):
        class NoRepeatWalker(Walker):
            def _open(self, path, first, deepest):
                super()._open(path, first, deepest)
                for instance in self.stack[first:]:
                    instance.level = self.stack[first - 1].level

        case = cases.nested_repeats()
        walker = NoRepeatWalker(case.schema)
        for beat in case.beats():
            walker.take_beat(beat)
        mismatches = sum(by_column(case.schema, result.entries) != striped(case.schema, record.data)
                         for record, result in zip(case.records, walker.records))
        self.assertGreater(mismatches, 0)


def page_entry(value, rep, definition, column=0):
    return Entry(1, 0, column, value, rep, definition)


class PageTest(unittest.TestCase):
    def test_page_format(self):
        column = Column(0, 3, ColumnSettings(16, True, 1, 2))
        for item in [page_entry(5, 0, 2), page_entry(None, 1, 1), page_entry(-3 & (2**64 - 1), 1, 2)]:
            self.assertIsNone(column.take(item))
        words = column.close().words
        self.assertEqual(words[0], 3 | 1 << 16 | 1 << 32)
        self.assertEqual(words[1], 3 | 2 << 4 | 1 << 7 | 1 << 8 | 2 << 11 | 1 << 16 | 1 << 32 | 1 << 48)
        self.assertEqual(words[2], 2**64 - 3)
        self.assertEqual(words[3], 5)
        self.assertEqual(words[4], 4 | 3 << 3 | 5 << 6)
        self.assertEqual(words[5], 5 | 0xFFFD << 16)
        self.assertEqual(len(words), 6)

        column.take(page_entry(1, 0, 2))
        self.assertEqual(column.close().words[0] >> 48, 1)

    def test_unsigned_statistics_and_no_values(self):
        column = Column(1, 0, ColumnSettings(8, False, 0, 1))
        column.take(page_entry(0xFF, 0, 1))
        column.take(page_entry(0x01, 0, 1))
        words = column.close().words
        self.assertEqual((words[2], words[3]), (1, 0xFF))

        column.take(page_entry(None, 0, 0))
        words = column.close().words
        self.assertEqual(words[1] >> 16 & 0xFFFF, 1)
        self.assertEqual(words[1] >> 32 & 0xFFFF, 0)
        self.assertEqual((words[2], words[3]), (0, 0))
        self.assertEqual(len(words), 5)

    def test_zero_width_levels(self):
        column = Column(0, 0, ColumnSettings(32, False, 0, 0))
        column.take(page_entry(1, 0, 0))
        words = column.close().words
        self.assertEqual(words[1] >> 16 & 0xFFFF, 0)
        self.assertEqual(len(words), 5)
        with self.assertRaises(ValueError):
            column.take(page_entry(None, 0, 0))

    def capacity(self, settings, make, columns=8):
        column = Column(0, 0, settings, columns)
        for count in range(1, 20000):
            page = column.take(make(count))
            if page is not None:
                return count, len(page.words)
        return None

    def test_capacity(self):
        def value(count):
            return page_entry(count, 0, 1)

        self.assertEqual(self.capacity(ColumnSettings(64, False, 0, 0), value), (32, 36))
        self.assertEqual(self.capacity(ColumnSettings(32, False, 4, 4), value), (64, 44))
        self.assertEqual(self.capacity(ColumnSettings(1, False, 1, 1), value), (256, 16))
        self.assertEqual(self.capacity(ColumnSettings(8, False, 0, 5), value), (96, 24))
        self.assertEqual(self.capacity(ColumnSettings(8, False, 0, 1), value), (256, 40))
        self.assertEqual(self.capacity(ColumnSettings(1, False, 0, 0), value), (2048, 36))
        self.assertEqual(self.capacity(ColumnSettings(1, False, 0, 0), value, columns=1), (4095, 68))

        def null(count):
            return page_entry(None, 0, 0)

        self.assertEqual(self.capacity(ColumnSettings(64, False, 0, 1), null), (512, 12))

    def test_close_order_and_flush(self):
        settings = {(0, 0): ColumnSettings(64, False, 0, 0),
                    (0, 5): ColumnSettings(8, False, 0, 0),
                    (0, 2): ColumnSettings(8, False, 0, 0),
                    (1, 0): ColumnSettings(8, False, 0, 0)}
        lanes = Lanes(settings)
        region = 256 // COLUMNS
        for count in range(region + 8):
            lanes.take(Entry(1, 0, 5, count, 0, 0))
            lanes.take(Entry(2, 0, 0, count, 0, 0))
            lanes.take(Entry(3, 0, 2, count, 0, 0))
        lanes.take(Entry(4, 1, 0, 1, 0, 0))
        lanes.flush()
        self.assertEqual([page.column for page in lanes.pages[0]], [0, 0, 2, 5])
        self.assertEqual([page.words[0] & 0xFFFF for page in lanes.pages[0]], [region, 8, region + 8, region + 8])
        self.assertEqual([page.column for page in lanes.pages[1]], [0])

    def test_long_pages(self):
        pages = generate.run_model(cases.long_pages()).pages
        records = [page.words[0] >> 32 & 0xFFFF for page in pages if (page.lane, page.column) == (0, 4)]
        nulls = [page.words[0] >> 16 & 0xFFFF for page in pages if (page.lane, page.column) == (0, 5)]
        self.assertEqual(records, [1000])
        self.assertGreater(max(nulls), 256)
        self.assertEqual({page.column for page in pages if page.lane == 1}, {0})

    def test_wide_columns(self):
        case = cases.wide_columns()
        leaves = case.schema.leaves()
        self.assertEqual({(node.lane, node.description.width) for node in leaves}, {(1, 64)})
        self.assertEqual(sorted(node.column for node in leaves), list(range(COLUMNS)))
        self.assertTrue(all(record_entries == COLUMNS for record_entries in
                            (len(record.entries) for record in generate.run_model(case).records)))

    def test_null_columns(self):
        case = cases.null_columns()
        for record in generate.run_model(case).records:
            self.assertTrue(all(entry.is_null and entry.lane == 3 for entry in record.entries))
            columns = [entry.column for entry in record.entries]
            self.assertTrue(all(left != right for left, right in zip(columns, columns[1:])))
            self.assertGreaterEqual(len(set(columns)), 3)

    def test_null_pairs(self):
        case = cases.null_pairs()
        schema = case.schema
        pairs = set()
        for data, result in zip(case.records, generate.run_model(case).records):
            self.assertTrue(all(entry.is_null for entry in result.entries))
            group = schema.node_named(next(iter(data.data)))
            inside = [entry for entry in result.entries if group.index < entry.node <= group.last]
            # the last instance's nulls join those of the absent groups at the record's end
            self.assertEqual(result.entries[:len(inside) - 2], inside[:-2])
            self.assertEqual([entry.column for entry in inside], [entry.column for entry in inside[:2]] * (len(inside) // 2))
            self.assertEqual(len({entry.lane for entry in inside}), 1)
            pairs.add((inside[0].lane, inside[0].column))
        self.assertEqual(len(pairs), 12)

    def test_open_groups(self):
        case = cases.open_groups()
        self.assertEqual(case.schema.nodes[18].name, "g")
        group_def = case.schema.nodes[18].def_level
        ends = [entry for record in generate.run_model(case).records for entry in record.entries
                if entry.is_null and entry.definition == group_def]
        self.assertTrue(ends)


class VectorTest(unittest.TestCase):
    def test_generator_is_deterministic_and_committed(self):
        if not COMMITTED.is_dir():
            self.fail(f"{COMMITTED} is missing, run python3 -m model.generate")
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for folder in (first, second):
                generate.write_all(Path(folder))
            for name in sorted(path.name for path in Path(first).iterdir()):
                for left, right in [(first, second), (first, COMMITTED)]:
                    comparison = filecmp.dircmp(Path(left) / name, Path(right) / name)
                    self.assertEqual(comparison.left_only + comparison.right_only, [], name)
                    _, mismatch, errors = filecmp.cmpfiles(Path(left) / name, Path(right) / name,
                                                           comparison.common_files, shallow=False)
                    self.assertEqual(mismatch + errors, [], f"{name} differs from {right}")
            committed = {path.name for path in COMMITTED.iterdir() if (path / "meta.mem").is_file()}
            self.assertEqual(committed, {path.name for path in Path(first).iterdir()})

    def test_file_formats(self):
        for folder in sorted(path for path in COMMITTED.iterdir() if (path / "meta.mem").is_file()):
            with self.subTest(case=folder.name):
                files = {name: (folder / f"{name}.mem").read_text().split()
                         for name in ("regs", "beats", "pages", "records", "meta")}
                widths = {"regs": 12, "beats": 65, "pages": 20, "records": 16, "meta": 32}
                for name, lines in files.items():
                    self.assertTrue(all(len(line) == widths[name] for line in lines), name)
                    int("".join(lines), 16)
                for name in ("regs", "beats", "pages", "records"):
                    self.assertEqual(files[name][-1], "F" * widths[name], name)

                meta = int(files["meta"][0], 16)
                records = [int(line, 16) for line in files["records"][:-1]]
                starts = [line for line in files["pages"][:-1] if line.startswith("01")]
                self.assertEqual(meta >> 96, len(records))
                self.assertEqual(meta >> 64 & 0xFFFFFFFF, len(files["beats"]) - 1)
                self.assertEqual(meta >> 64 & 0xFFFFFFFF, sum(record >> 32 for record in records))
                self.assertEqual(meta >> 32 & 0xFFFFFFFF, sum(record & 0xFFFFFFFF for record in records))
                self.assertEqual(meta & 0xFFFFFFFF, len(starts))
                self.assertTrue(all(0 < record & 0xFFFFFFFF <= 64 for record in records))

                lanes = [int(line, 16) >> 68 & 0x3 for line in starts]
                self.assertEqual(lanes, sorted(lanes))
                self.assertEqual(files["regs"][-2], "1001" + "00000001")

    def test_sizes(self):
        sizes = {}
        for folder in COMMITTED.iterdir():
            if (folder / "meta.mem").is_file():
                sizes[folder.name] = int((folder / "meta.mem").read_text(), 16) >> 32 & 0xFFFFFFFF
        long_cases = ("workload", "wide_list", "wide_columns", "null_columns", "null_pairs")
        short_cases = tuple(case.name for case in cases.rate_shape_cases())
        for name in long_cases:
            self.assertTrue(110000 <= sizes[name] <= 125000, f"{name}: {sizes[name]}")
        for name in short_cases:
            lowest = cases.LEVEL_NULL_ENTRIES if name == "null_levels" else cases.SHORT_RATE_ENTRIES
            self.assertTrue(lowest <= sizes[name] <= 34000, f"{name}: {sizes[name]}")
        others = long_cases + short_cases
        self.assertLess(sum(size for name, size in sizes.items() if name not in others), 40000)


def rule_breaks(schema):
    """Groups (the root and repeated groups with two or more leaves below) in which one lane holds
    more than half of the leaves."""
    broken = []
    for node in schema.nodes:
        if node.is_leaf or (node.index != 0 and node.repetition != REPEATED):
            continue
        leaves = schema.leaves_under(node.index)
        if len(leaves) < 2:
            continue
        counts = [sum(schema.nodes[index].lane == lane for index in leaves) for lane in range(4)]
        if 2 * max(counts) > len(leaves):
            broken.append(node.name)
    return broken


class RateSchemaTest(unittest.TestCase):
    def test_schemas_within_limits(self):
        for seed in range(1, 41):
            root = rate_schemas.random_tree(random.Random(seed))
            for mapping in rate_schemas.MAPPINGS:
                schema = rate_schemas.placed_schema(root, mapping, list(range(24)))
                self.assertLessEqual(len(schema.nodes), 64)
                self.assertLessEqual(len(schema.leaves()), 24)
                self.assertLessEqual(max(node.depth for node in schema.nodes if not node.is_leaf), 15)

    def test_mappings(self):
        broken = 0
        for seed in range(1, 41):
            root = rate_schemas.random_tree(random.Random(seed))
            rule = rate_schemas.placed_schema(root, "rule")
            self.assertEqual(rule_breaks(rule), [], f"seed {seed}")
            packed = rate_schemas.placed_schema(root, "packed")
            broken += bool(rule_breaks(packed))
            narrow = rate_schemas.placed_schema(root, "narrow")
            wide_lanes = {node.lane for node in narrow.leaves() if node.description.width == 64}
            narrow_leaves = [node for node in narrow.leaves() if node.description.width <= 16]
            beside = sum(node.lane in wide_lanes for node in narrow_leaves)
            self.assertEqual(beside, min(len(narrow_leaves), 5 * len(wide_lanes)), f"seed {seed}")
        self.assertEqual(broken, 40)

    def test_records(self):
        rng = random.Random(7)
        schema = rate_schemas.placed_schema(rate_schemas.random_tree(rng), "rule")
        for kind in rate_schemas.KINDS:
            records = rate_schemas.random_records(random.Random(3), schema, kind, 3000)
            entries = [cases.record_entries(schema, data) for data in records]
            self.assertTrue(all(count <= cases.MAX_RECORD_ENTRIES for count in entries))
            self.assertGreaterEqual(sum(entries), 3000)

    def test_floors(self):
        # Fewest entries of a closed level word (specification, Drain bound and Level word writes)
        self.assertEqual([rate_schemas.entries_per_word(bits, 1) for bits in (3, 8, 10)], [21, 8, 6])
        self.assertEqual([rate_schemas.entries_per_word(bits, 2) for bits in (3, 8, 10)], [8, 6, 5])
        listed = {item.case.name: item.floor for item in rate_schemas.listed_cases(2000, 1)}
        self.assertEqual(listed, {"listed_null_columns": Fraction(8, 10), "listed_narrow_columns": Fraction(99, 100),
                                  "rule_lane_nulls": Fraction(999, 1000)})
        directed = rate_schemas.lane_nulls(2000)
        self.assertEqual(rule_breaks(directed.schema), [])
        for item in rate_schemas.schema_cases(3, 2000):
            if item.mapping == "rule":
                self.assertEqual(item.floor, Fraction(999, 1000))


if __name__ == "__main__":
    unittest.main()
