"""Seeded random schemas and records for the rate regression.

Each schema is drawn within the specification (at most 24 leaves and 64 nodes, groups nested up to
the stack's depth, optional and repeated groups and leaves, every value width, the level widths that
the schema gives), and each is written with records of four kinds. Every schema and record set is
placed four times, with the same records: by the host's mapping rule, packed six leaves to a lane in
node order, the leaves that take the most entries six to a lane, and with the narrow leaves beside a
64-bit leaf of one lane. Each case carries the floor that the drain bound gives its mapping
(interface specification, Lane pages, Drain bound).
"""

import argparse
import multiprocessing
import random
import shutil
from dataclasses import dataclass, replace
from fractions import Fraction
from pathlib import Path

from model.cases import (MAX_RECORD_ENTRIES, SHORT_RATE_ENTRIES, WIDTHS, Case, narrow_columns, null_columns,
                         random_value, record_entries, spread)
from model.dremel import stripe
from model.generate import write_case
from model.lanes import Lanes
from model.lanes_v2 import RunLanes
from model.schema import (COLUMNS, LANES, MAX_GROUP_DEPTH, NODES, OPTIONAL, REPEATED, REQUIRED, Group, Leaf,
                          Schema)

KINDS = ("plain", "nulls", "lists", "mixed")
MAPPINGS = ("rule", "packed", "busiest", "narrow")
LEVEL_WORD_BITS = 64
# A run slot carries a 12-bit count and the kind bit above the pair (second stepping, Slots)
RUN_SLOT_EXTRA = 13
# Floors of the drain bound's two exceptions in the regression, below the bound's own figures:
# a null stream loses the bound's one extra access per level word and at most one cycle more per
# word at page turns and holds, and the narrow-column stream keeps the top testbench's floor
NARROW_FLOOR = Fraction(99, 100)
FULL_RATE = Fraction(999, 1000)


# Schemas

def random_tree(rng):
    """A root group whose subtree meets the node, leaf and depth limits, with a 64-bit leaf."""
    while True:
        counts = {"nodes": 1, "leaves": 0}
        leaf_target = rng.randint(6, LANES * COLUMNS)
        deepest = rng.choice((3, 5, 8, MAX_GROUP_DEPTH))

        def leaf():
            counts["nodes"] += 1
            counts["leaves"] += 1
            return Leaf(f"n{counts['nodes']}", rng.choice((REQUIRED, OPTIONAL, OPTIONAL, REPEATED)),
                        rng.choice(WIDTHS), signed=rng.random() < 0.5)

        def group(depth):
            counts["nodes"] += 1
            node = Group(f"n{counts['nodes']}", rng.choice((REQUIRED, OPTIONAL, REPEATED, REPEATED)))
            # A chain of single groups now and then, down to the stack's depth
            if depth < deepest and rng.random() < 0.25:
                node.children.append(group(depth + 1))
                return node
            for _ in range(rng.randint(1, 4)):
                if counts["leaves"] >= leaf_target:
                    break
                if depth < deepest and rng.random() < 0.35:
                    node.children.append(group(depth + 1))
                else:
                    node.children.append(leaf())
            if not node.children:
                node.children.append(leaf())
            return node

        root = Group("root", REQUIRED, [])
        while counts["leaves"] < leaf_target and counts["nodes"] < NODES:
            root.children.append(group(1) if rng.random() < 0.6 else leaf())

        leaves = list(tree_leaves(root))
        if counts["nodes"] <= NODES and len(leaves) <= LANES * COLUMNS and \
                any(item.width == 64 for item in leaves):
            return root


def tree_leaves(node):
    if isinstance(node, Leaf):
        yield node
    else:
        for child in node.children:
            yield from tree_leaves(child)


def copy_tree(node):
    if isinstance(node, Leaf):
        return replace(node)
    return Group(node.name, node.repetition, [copy_tree(child) for child in node.children])


def rule_places(leaves, weights):
    return spread(len(leaves))


def packed_places(leaves, weights):
    """Six leaves to a lane in node order, against the rule."""
    return [(index // COLUMNS, index % COLUMNS) for index in range(len(leaves))]


def busiest_places(leaves, weights):
    """The six leaves that take the most entries in the records in lane 0, the next six in lane 1,
    and so on, against the rule."""
    order = sorted(range(len(leaves)), key=lambda index: (-weights[index], index))
    places = [None] * len(leaves)
    for rank, index in enumerate(order):
        places[index] = (rank // COLUMNS, rank % COLUMNS)
    return places


def narrow_places(leaves, weights):
    """Every narrow leaf (1 to 16 bits) beside a 64-bit leaf of one lane, lane 0 filled first. The
    64-bit leaves take column 5 of lanes 0 up, and the narrow leaves columns 0, 2, 4, 1, 3 of those
    lanes, so that narrow columns of one parity come first. The rest fill the columns left."""
    wide = [index for index, leaf in enumerate(leaves) if leaf.width == 64][:LANES]
    narrow = [index for index, leaf in enumerate(leaves) if leaf.width <= 16]
    places = {}
    for lane, index in enumerate(wide):
        places[index] = (lane, COLUMNS - 1)
    free = [(lane, column) for lane in range(len(wide)) for column in (0, 2, 4, 1, 3)]
    for index in narrow:
        if free:
            places[index] = free.pop(0)
    taken = set(places.values())
    rest = [(lane, column) for lane in range(LANES) for column in range(COLUMNS) if (lane, column) not in taken]
    for index in range(len(leaves)):
        if index not in places:
            places[index] = rest.pop(0)
    return [places[index] for index in range(len(leaves))]


PLACES = {"rule": rule_places, "packed": packed_places, "busiest": busiest_places, "narrow": narrow_places}


def placed_schema(root, mapping, weights=None):
    tree = copy_tree(root)
    leaves = list(tree_leaves(tree))
    for leaf, (lane, column) in zip(leaves, PLACES[mapping](leaves, weights)):
        leaf.lane, leaf.column = lane, column
    return Schema(tree)


# Records

@dataclass(frozen=True)
class RecordKind:
    present: float
    group_counts: tuple
    leaf_counts: tuple


RECORD_KINDS = {
    "plain": RecordKind(0.6, (0, 1, 1, 2, 3), (0, 1, 1, 2, 3)),
    # most optional leaves and groups absent, repeated groups present but mostly empty inside
    "nulls": RecordKind(0.1, (0, 1, 2, 3, 4), (0, 0, 0, 1)),
    # long repeated groups and leaves
    "lists": RecordKind(0.8, (2, 3, 4, 6, 8), (2, 4, 6, 8)),
}


def random_data(rng, group, kind, shrink, budget):
    """Data of one group instance. Once ``budget`` (a one-item list) has counted down the instances
    and values drawn, lists stay empty, so that deep lists of lists end early; such a record is over
    the entry limit and is drawn again."""
    data = {}
    for child in group.children:
        if child.repetition == REQUIRED:
            count = 1
        elif child.repetition == OPTIONAL:
            count = int(rng.random() < kind.present)
        else:
            choices = kind.leaf_counts if isinstance(child, Leaf) else kind.group_counts
            count = rng.choice(choices) >> shrink if budget[0] > 0 else 0
        budget[0] -= count
        if isinstance(child, Leaf):
            items = [random_value(rng, child) for _ in range(count)]
        else:
            items = [random_data(rng, child, kind, shrink, budget) for _ in range(count)]
        if child.repetition == REPEATED:
            if items or rng.random() < 0.5:
                data[child.name] = items
        elif items:
            data[child.name] = items[0]
    return data


def random_records(rng, schema, kind_name, entries):
    """Records of one kind until they hold ``entries``; a record over the limit is drawn again with
    shorter lists."""
    records = []
    total = 0
    while total < entries:
        kind = RECORD_KINDS[rng.choice(("plain", "nulls", "lists")) if kind_name == "mixed" else kind_name]
        for shrink in range(8):
            data = random_data(rng, schema.root, kind, shrink, [2 * MAX_RECORD_ENTRIES])
            count = record_entries(schema, data)
            if count <= MAX_RECORD_ENTRIES:
                break
        records.append(data)
        total += count
    return records


# Floors from the drain bound

def entries_per_word(level_bits, stepping):
    """Fewest entries that a closed level word holds (Lane pages, Drain bound; second stepping, Level
    word writes): floor(64 / l) in the first stepping; in the second the fewest over words of entry
    slots and run slots of two that leave no room for one more entry slot."""
    if stepping == 1:
        return LEVEL_WORD_BITS // level_bits
    entry_slot = level_bits + 1
    run_slot = level_bits + RUN_SLOT_EXTRA
    fewest = None
    for runs in range(LEVEL_WORD_BITS // run_slot + 1):
        for singles in range((LEVEL_WORD_BITS - runs * run_slot) // entry_slot + 1):
            used = runs * run_slot + singles * entry_slot
            if LEVEL_WORD_BITS - used < entry_slot:
                count = singles + 2 * runs
                fewest = count if fewest is None else min(fewest, count)
    return fewest


def case_floor(schema, stepping):
    """Lowest rate that the drain bound allows the mapping, with the exceptions that set it. A
    schema placed by the rule is held to one entry per cycle whatever its lanes hold."""
    floor, reasons = FULL_RATE, []
    settings = schema.column_settings()
    for lane in range(LANES):
        columns = {column: setting for (index, column), setting in settings.items() if index == lane}
        # Null stream: three or more columns of the lane that can take nulls
        nullable = [setting.rep_bits + setting.def_bits for setting in columns.values()
                    if setting.def_bits > 0]
        if len(nullable) >= 3:
            entries = min(entries_per_word(bits, stepping) for bits in nullable)
            lane_floor = Fraction(entries, entries + 2)
            reasons.append(f"nulls in lane {lane}, e={entries}")
            floor = min(floor, lane_floor)
        # Narrow stream: two 1-bit columns of one parity without level bits beside a 64-bit column
        bits = [column for column, setting in columns.items()
                if setting.width == 1 and setting.rep_bits + setting.def_bits == 0]
        parities = [column % 2 for column in bits]
        if any(setting.width == 64 for setting in columns.values()) and \
                any(parities.count(parity) >= 2 for parity in (0, 1)):
            reasons.append(f"narrow columns in lane {lane}")
            floor = min(floor, NARROW_FLOOR)
    return floor, reasons


# Cases

@dataclass
class RateCase:
    case: Case
    seed: int
    kind: str
    mapping: str
    floor: Fraction
    reasons: list


def schema_cases(seed, entries=SHORT_RATE_ENTRIES, stepping=1, mappings=MAPPINGS):
    """Every kind and mapping of the schema drawn from ``seed``."""
    rng = random.Random(seed)
    root = random_tree(rng)
    order = placed_schema(root, "rule")
    result = []
    for kind in KINDS:
        records = random_records(random.Random(seed * 16 + KINDS.index(kind)), order, kind, entries)
        weights = [0] * len(order.leaves())
        for data in records:
            for rank, column in enumerate(stripe(order, data).values()):
                weights[rank] += len(column)
        for mapping in mappings:
            schema = placed_schema(root, mapping, weights)
            case = Case(f"s{seed}_{kind}_{mapping}", schema)
            for data in records:
                case.add(data)
            floor, reasons = case_floor(schema, stepping)
            if mapping == "rule":
                floor, reasons = FULL_RATE, ["mapping rule"]
            result.append(RateCase(case, seed, kind, mapping, floor, reasons))
    return result


def lane_nulls(entries=SHORT_RATE_ENTRIES):
    """Nulls of six columns of one lane in consecutive cycles, under the rule. Instances of a
    repeated item of 24 optional leaves alternate between every leaf present and lane 0's six leaves
    absent, so lane 0 takes six nulls in a row at the end of every second instance. With 6 bits of
    levels a word holds nine entry slots, so every second word turn falls on such a null while the
    word before holds a present entry not yet written, and leaf 0 is 64 bits wide so that its pages
    close on the entry after a burst."""
    rng = random.Random(1021)
    leaves = [Leaf(f"c{index}", OPTIONAL, 64 if index == 0 else 8, lane=lane, column=column, level_bits=(3, 3))
              for index, (lane, column) in enumerate(spread(LANES * COLUMNS))]
    case = Case("rule_lane_nulls", Schema(Group("root", REQUIRED, [Group("item", REPEATED, leaves)])))
    total = 0
    while total < entries:
        full = {leaf.name: random_value(rng, leaf) for leaf in leaves}
        gap = {leaf.name: random_value(rng, leaf) for leaf in leaves if leaf.lane != 0}
        case.add({"item": [full, gap]})
        total += 2 * len(leaves)
    return case


def listed_cases(entries=SHORT_RATE_ENTRIES, stepping=1):
    """The drain bound's two listed streams, each with the floor that the bound gives it, so that the
    regression holds at least these cases under 0.999, and a directed stream under the rule."""
    result = []
    for case in (null_columns("listed_null_columns", minimum_entries=entries),
                 narrow_columns("listed_narrow_columns", entries=entries)):
        floor, reasons = case_floor(case.schema, stepping)
        result.append(RateCase(case, 0, "listed", "packed", floor, reasons))
    result.append(RateCase(lane_nulls(entries), 0, "directed", "rule", FULL_RATE, ["mapping rule"]))
    return result


def describe(schema):
    leaves = schema.leaves()
    groups = [node for node in schema.nodes[1:] if not node.is_leaf]
    return (f"{len(schema.nodes)} nodes, {len(leaves)} leaves, "
            f"{sum(node.repetition == REPEATED for node in groups)} repeated groups, "
            f"depth {max(node.depth for node in schema.nodes)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="folder for the case folders and the case list")
    parser.add_argument("--stepping", type=int, choices=(1, 2), default=1)
    parser.add_argument("--seeds", type=int, nargs=2, metavar=("FIRST", "COUNT"), default=(1, 8))
    parser.add_argument("--entries", type=int, default=SHORT_RATE_ENTRIES)
    parser.add_argument("--jobs", type=int, default=1, help="schemas written side by side")
    parser.add_argument("--hold-to-rule", action="store_true",
                        help="give every case the rule's floor, to see the regression fail")
    arguments = parser.parse_args()

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)
    first, count = arguments.seeds
    jobs = [(seed, arguments) for seed in [0] + list(range(first, first + count))]
    with multiprocessing.Pool(arguments.jobs) as pool:
        lines = [line for part in pool.starmap(write_schema, jobs) for line in part]
    (arguments.out / "cases.txt").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cases of {count} schemas and the listed streams in {arguments.out}")


def write_schema(seed, arguments):
    """Case folders of one schema (seed 0 for the listed streams), and a line of the case list for
    each: name, floor, seed, kind, mapping, records, entries, what sets the floor, and the schema's
    size."""
    lanes_type = RunLanes if arguments.stepping == 2 else Lanes
    lines = []
    items = listed_cases(arguments.entries, arguments.stepping) if seed == 0 else \
        schema_cases(seed, arguments.entries, arguments.stepping)
    for item in items:
        floor = FULL_RATE if arguments.hold_to_rule else item.floor
        expected = write_case(item.case, arguments.out / item.case.name, lanes_type)
        lines.append(f"{item.case.name} {float(floor):.6f} {item.seed} {item.kind} {item.mapping} "
                     f"{len(expected.records)} {expected.entries} "
                     f"{'; '.join(item.reasons) or 'none'} | {describe(item.case.schema)}")
    return lines


if __name__ == "__main__":
    main()
