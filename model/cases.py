"""Test cases: schemas, records and how their beats are packed."""

import random
from dataclasses import dataclass, field

from model.dremel import stripe
from model.schema import COLUMNS, LANES, Group, Leaf, OPTIONAL, REPEATED, REQUIRED, Schema
from model.tokens import encode_record, pack_record

MAX_RECORD_ENTRIES = 64
WIDTHS = (1, 8, 16, 32, 64)
REPEAT_COUNTS = (0, 1, 1, 2, 3)


@dataclass
class Record:
    data: dict
    beats: list


@dataclass
class Case:
    name: str
    schema: Schema
    records: list = field(default_factory=list)

    def add(self, data, final_closes=True, end_step=False, single=False, rng=None, noise=None):
        if record_entries(self.schema, data) > MAX_RECORD_ENTRIES:
            raise ValueError(f"{self.name}: record has more than {MAX_RECORD_ENTRIES} entries")
        tokens = encode_record(self.schema, data, final_closes, noise)
        self.records.append(Record(data, pack_record(tokens, end_step, single, rng)))

    def beats(self):
        return [beat for record in self.records for beat in record.beats]


def record_entries(schema, data):
    return sum(len(entries) for entries in stripe(schema, data).values())


def value_range(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def random_value(rng, leaf):
    low, high = value_range(leaf.width, leaf.signed)
    if rng.random() < 0.3:
        return rng.choice([low, high, min(max(-1, low), high), 0])
    return rng.randint(low, high)


def chain(names, repetition, inner):
    for name in reversed(names):
        inner = Group(name, repetition, [inner])
    return inner


def flat():
    rng = random.Random(1001)
    leaves = []
    for i in range(LANES * COLUMNS):
        combination = i % 20
        leaves.append(Leaf(f"f{i}",
                           OPTIONAL if combination >= 10 else REQUIRED,
                           WIDTHS[combination % 5],
                           signed=(combination // 5) % 2 == 1,
                           lane=i % 4,
                           column=i // 4))
    case = Case("flat", Schema(Group("root", REQUIRED, leaves)))

    for _ in range(100):
        data = {}
        for leaf in leaves:
            if leaf.repetition == REQUIRED or rng.random() < 0.7:
                data[leaf.name] = random_value(rng, leaf)
        case.add(data)
    return case


def deep_optional():
    rng = random.Random(1002)
    names = [f"o{k}" for k in range(1, 16)]
    leaf = Leaf("leaf", OPTIONAL, 64, signed=True, lane=2, column=COLUMNS - 1)
    identifier = Leaf("id", REQUIRED, 16, lane=0, column=0)
    case = Case("deep_optional",
                Schema(Group("root", REQUIRED, [identifier, chain(names, OPTIONAL, leaf)])))

    variants = [(depth, False) for depth in range(16)] + [(15, True)]
    records = []
    for depth, present in variants:
        for packing in range(4):
            content = {"leaf": random_value(rng, leaf)} if present else {}
            for k in range(15, 0, -1):
                content = {f"o{k}": content} if k <= depth else {}
            records.append((content, packing))
    rng.shuffle(records)

    for number, (content, packing) in enumerate(records):
        data = {"id": number, **content}
        case.add(data, final_closes=packing & 1 == 0, end_step=packing & 2 != 0)
    return case


def deep_repeated():
    rng = random.Random(1003)
    names = [f"r{k}" for k in range(1, 16)]
    leaf = Leaf("v", REPEATED, 16, signed=True, lane=1, column=3)
    identifier = Leaf("id", REQUIRED, 32, lane=0, column=0)
    case = Case("deep_repeated",
                Schema(Group("root", REQUIRED, [identifier, chain(names, REPEATED, leaf)])))

    def level(k, wide):
        if k == 16:
            return [random_value(rng, leaf) for _ in range(rng.choice([0, 1, 1, 2, 3, 4]))]
        weights = [1, 8, 2, 1] if wide == k else [1, 10, 1, 0.3]
        count = rng.choices(range(4), weights)[0]
        key = "v" if k == 15 else f"r{k + 1}"
        return [{key: level(k + 1, wide)} for _ in range(count)]

    while len(case.records) < 80:
        data = {"id": len(case.records), "r1": level(1, rng.randint(1, 15))}
        if record_entries(case.schema, data) <= MAX_RECORD_ENTRIES:
            case.add(data, final_closes=rng.random() < 0.5)
    return case


def empty_instances():
    rng = random.Random(1004)
    root = Group("root", REQUIRED, [
        Group("r", REPEATED, [Leaf("x", OPTIONAL, 32, lane=0, column=0)]),
        Group("t", OPTIONAL, [
            Group("u", REPEATED, [
                Leaf("p", OPTIONAL, 8, signed=True, lane=1, column=0),
                Leaf("q", OPTIONAL, 16, lane=2, column=0),
            ]),
        ]),
    ])
    case = Case("empty_instances", Schema(root))

    directed = [
        {"r": [{"x": 1}, {}, {"x": 2}]},
        {"r": []},
        {},
        {"r": [{}]},
        {"r": [{}, {}]},
        {"r": [{}, {"x": 3}, {}]},
        {"t": {}},
        {"t": {"u": [{}]}},
        {"t": {"u": [{}, {"p": -1}, {}]}},
        {"r": [{"x": 5}], "t": {"u": [{"q": 7}, {}]}},
        {"r": [{}], "t": {"u": [{}, {}]}},
        {"t": {"u": [{"p": 4}]}},
        {"r": [{"x": 6}], "t": {"u": [{"q": 9}]}},
        {"t": {"u": [{"p": -2}, {"q": 1}]}},
    ]
    for data in directed:
        case.add(data)
        case.add(data, final_closes=False, end_step=True)

    for _ in range(80):
        data = {}
        if rng.random() < 0.7:
            data["r"] = [{"x": rng.getrandbits(32)} if rng.random() < 0.4 else {}
                         for _ in range(rng.randint(0, 5))]
        if rng.random() < 0.6:
            instances = []
            for _ in range(rng.randint(0, 4)):
                instance = {}
                if rng.random() < 0.35:
                    instance["p"] = rng.randint(-128, 127)
                if rng.random() < 0.35:
                    instance["q"] = rng.getrandbits(16)
                instances.append(instance)
            data["t"] = {"u": instances}
        case.add(data, final_closes=rng.random() < 0.5, rng=rng)
    return case


def nested_repeats():
    rng = random.Random(1005)
    root = Group("root", REQUIRED, [
        Group("g", REPEATED, [
            Leaf("a", REQUIRED, 8, lane=0, column=1),
            Group("h", REPEATED, [Leaf("z", REQUIRED, 16, lane=1, column=1)]),
        ]),
        Leaf("x", REPEATED, 32, lane=2, column=2),
        Leaf("y", REPEATED, 32, signed=True, lane=3, column=3),
    ])
    case = Case("nested_repeats", Schema(root))

    directed = [
        {"g": [{"a": 1, "h": [{"z": 1}]}, {"a": 2, "h": [{"z": 2}]}]},
        {"x": [1, 2], "y": [5]},
        {"g": [{"a": 1, "h": [{"z": 1}, {"z": 2}]}, {"a": 2}, {"a": 3, "h": [{"z": 3}]}]},
        {"x": [7], "y": [-1, -2, -3]},
        {"g": [{"a": 9}], "x": [1, 2, 3]},
    ]
    for data in directed:
        case.add(data)
        case.add(data, single=True)

    for _ in range(100):
        groups = []
        for _ in range(rng.choice([0, 1, 1, 2, 3, 4])):
            h = [{"z": rng.getrandbits(16)} for _ in range(rng.choice([0, 1, 2, 3]))]
            groups.append({"a": rng.getrandbits(8), "h": h})
        data = {"g": groups,
                "x": [rng.getrandbits(32) for _ in range(rng.choice([0, 1, 2, 3]))],
                "y": [rng.randint(-2**31, 2**31 - 1) for _ in range(rng.choice([0, 1, 2]))]}
        case.add(data, final_closes=rng.random() < 0.5)
    return case


def end_step():
    rng = random.Random(1006)
    root = Group("root", REQUIRED, [
        Leaf("id", REQUIRED, 16, lane=0, column=2),
        Group("g", OPTIONAL, [
            Leaf("p", OPTIONAL, 32, lane=1, column=2),
            Leaf("q", REPEATED, 8, lane=2, column=3),
        ]),
        Leaf("s", OPTIONAL, 64, signed=True, lane=3, column=4),
    ])
    case = Case("end_step", Schema(root))

    for number in range(60):
        data = {"id": number}
        # Every leaf has its entries before the end step here, and the end step emits none.
        if number % 3 == 0:
            data["g"] = {"p": rng.getrandbits(32), "q": [rng.getrandbits(8)] * (number % 2 + 1)}
            data["s"] = rng.randint(-2**63, 2**63 - 1)
            case.add(data, end_step=True)
            continue

        if rng.random() < 0.6:
            group = {"q": [rng.getrandbits(8) for _ in range(rng.randint(0, 3))]}
            if rng.random() < 0.6:
                group["p"] = rng.getrandbits(32)
            data["g"] = group
        if rng.random() < 0.5:
            data["s"] = rng.randint(-2**63, 2**63 - 1)
        case.add(data, final_closes=rng.random() < 0.5, end_step=True)
    return case


def random_schema(rng, minimum_nodes):
    while True:
        counts = {"nodes": 1, "leaves": 0}

        def leaf():
            counts["nodes"] += 1
            counts["leaves"] += 1
            return Leaf(f"n{counts['nodes']}", rng.choice([REQUIRED, OPTIONAL, REPEATED]),
                        rng.choice(WIDTHS), signed=rng.random() < 0.5)

        def group(depth):
            counts["nodes"] += 1
            node = Group(f"n{counts['nodes']}", rng.choice([REQUIRED, OPTIONAL, REPEATED]))
            for _ in range(rng.randint(1, 4)):
                if depth < 5 and rng.random() < 0.45:
                    node.children.append(group(depth + 1))
                else:
                    node.children.append(leaf())
            return node

        root = Group("root", REQUIRED, [])
        for _ in range(rng.randint(2, 6)):
            root.children.append(group(1) if rng.random() < 0.6 else leaf())

        if minimum_nodes <= counts["nodes"] <= 64 and counts["leaves"] <= LANES * COLUMNS:
            break

    slots = [(lane, column) for lane in range(LANES) for column in range(COLUMNS)]
    rng.shuffle(slots)
    schema_leaves = []

    def collect(node):
        if isinstance(node, Leaf):
            schema_leaves.append(node)
        else:
            for child in node.children:
                collect(child)

    collect(root)
    for node, (lane, column) in zip(schema_leaves, slots):
        node.lane, node.column = lane, column
    return Schema(root)


def random_data(rng, group, choices):
    data = {}
    for child in group.children:
        if child.repetition == REQUIRED:
            count = 1
        elif child.repetition == OPTIONAL:
            count = int(rng.random() < 0.6)
        else:
            count = rng.choice(REPEAT_COUNTS[:choices])
        if isinstance(child, Leaf):
            items = [random_value(rng, child) for _ in range(count)]
        else:
            items = [random_data(rng, child, choices) for _ in range(count)]
        if child.repetition == REPEATED:
            if items or rng.random() < 0.5:
                data[child.name] = items
        elif items:
            data[child.name] = items[0]
    return data


def random_case(name, seed, minimum_nodes):
    rng = random.Random(seed)
    case = Case(name, random_schema(rng, minimum_nodes))
    while len(case.records) < 150:
        # fewer repeats on each retry
        for choices in range(len(REPEAT_COUNTS), 0, -1):
            data = random_data(rng, case.schema.root, choices)
            if record_entries(case.schema, data) <= MAX_RECORD_ENTRIES:
                break
        case.add(data, final_closes=rng.random() < 0.5, rng=rng, noise=rng)
    return case


def workload(records=2400):
    rng = random.Random(1009)
    dense = (4, 4)
    root = Group("root", REQUIRED, [
        Leaf("id", REQUIRED, 64, lane=1, column=0),
        Leaf("ts", OPTIONAL, 32, signed=True, lane=2, column=0),
        Group("points", REPEATED, [
            Leaf("x", REQUIRED, 32, signed=True, lane=0, column=0, level_bits=dense),
            Leaf("y", OPTIONAL, 32, signed=True, lane=0, column=1, level_bits=dense),
            Leaf("tags", REPEATED, 32, lane=0, column=2, level_bits=dense),
        ]),
        Group("matrix", REPEATED, [
            Group("row", REPEATED, [
                Leaf("cell", OPTIONAL, 32, lane=0, column=3, level_bits=dense),
            ]),
        ]),
        Group("meta", OPTIONAL, [
            Leaf("name", OPTIONAL, 16, lane=3, column=0),
            Leaf("flags", REPEATED, 1, lane=3, column=1),
            Leaf("score", OPTIONAL, 8, signed=True, lane=2, column=1),
        ]),
        Leaf("extra", OPTIONAL, 64, lane=1, column=1),
    ])
    case = Case("workload", Schema(root))

    def int32():
        return rng.randint(-2**31, 2**31 - 1)

    while len(case.records) < records:
        points = []
        for _ in range(rng.randint(4, 9)):
            point = {"x": int32(), "tags": [rng.getrandbits(32) for _ in range(rng.randint(0, 4))]}
            if rng.random() < 0.8:
                point["y"] = int32()
            points.append(point)
        matrix = []
        for _ in range(rng.randint(0, 3)):
            rows = []
            for _ in range(rng.randint(0, 3)):
                rows.append({"cell": int32()} if rng.random() < 0.85 else {})
            matrix.append({"row": rows})
        data = {"id": rng.getrandbits(64), "points": points, "matrix": matrix}
        if rng.random() < 0.7:
            data["ts"] = int32()
        if rng.random() < 0.6:
            data["meta"] = {"name": rng.getrandbits(16),
                            "flags": [rng.getrandbits(1) for _ in range(rng.randint(0, 3))],
                            "score": rng.randint(-128, 127)}
        if rng.random() < 0.3:
            data["extra"] = rng.getrandbits(64)

        entries = record_entries(case.schema, data)
        if 44 <= entries <= MAX_RECORD_ENTRIES:
            case.add(data)
    return case


# The first rate cases were written for windows whose ends were known to only 27 cycles, which
# needed over 106,000 entries to show 1.000. They keep that length, so their figures stay comparable
# from release to release.
RATE_ENTRIES = 110000

# The testbench now bounds each end of a window to a few cycles, so 30,000 entries tell 1.000 from
# 0.999. The window leaves out the first and last 24 records, whose reads of the commit counter
# bound its ends.
WINDOW_ENTRIES = 30000
SKIP_RECORDS = 24
SHORT_RATE_ENTRIES = WINDOW_ENTRIES + 2 * SKIP_RECORDS * MAX_RECORD_ENTRIES


def wide_list(entries=RATE_ENTRIES + 1000):
    rng = random.Random(1010)
    leaf = Leaf("v", REPEATED, 64, signed=True, lane=2, column=5)
    case = Case("wide_list", Schema(Group("root", REQUIRED, [leaf])))
    while len(case.records) * 64 < entries:
        case.add({"v": [random_value(rng, leaf) for _ in range(64)]})
    return case


def wide_columns(entries=RATE_ENTRIES + 6000):
    rng = random.Random(1016)
    # Odd columns carry the widest levels that the settings allow, even ones none
    leaves = [Leaf(f"w{column}", REQUIRED, 64, signed=column % 2 == 1, lane=1, column=column,
                   level_bits=(5, 5) if column % 2 else None)
              for column in range(COLUMNS)]
    case = Case("wide_columns", Schema(Group("root", REQUIRED, leaves)))
    while len(case.records) * COLUMNS < entries:
        case.add({leaf.name: random_value(rng, leaf) for leaf in leaves})
    return case


def spread(count):
    """The host's mapping rule: leaf k in node order goes to lane k mod 4, column k div 4."""
    return [(index % LANES, index // LANES) for index in range(count)]


def null_columns(name="null_columns", lane=3, seed=1017, minimum_entries=RATE_ENTRIES + 6000,
                 places=None):
    rng = random.Random(seed)
    widths = (1, 8, 32, 64)
    places = places or [(lane, column) for column in range(len(widths))]
    # Every token is an empty item, so its four nulls go to the four columns in turn
    leaves = [Leaf(f"n{column}", OPTIONAL, width, lane=place[0], column=place[1], level_bits=(4, 4))
              for column, (width, place) in enumerate(zip(widths, places))]
    case = Case(name, Schema(Group("root", REQUIRED, [Group("item", REPEATED, leaves)])))
    entries = 0
    while entries < minimum_entries:
        items = rng.randint(12, 16)
        case.add({"item": [{} for _ in range(items)]})
        entries += items * len(leaves)
    return case


# Null streams with 10-bit levels are taken at about 0.8 entries per cycle and are held to a floor of
# their own, not to 0.999, so a window of some 21,000 entries is enough
LEVEL_NULL_ENTRIES = 24000


def null_levels(name, count, level_bits=(5, 5), run=1, entries=LEVEL_NULL_ENTRIES):
    """Empty tokens of a repeated group g around an optional group k of ``count`` optional leaves in
    lane 0, two tokens a beat. Instances of g alternate, in runs of ``run``, between empty (def 1) and
    holding an empty k (def 2), so each token gives one null to every column in turn, and with
    ``run`` 1 each null starts a new pair in its column."""
    leaves = [Leaf(f"n{column}", OPTIONAL, 8, lane=0, column=column, level_bits=level_bits)
              for column in range(count)]
    inner = Group("k", OPTIONAL, leaves)
    case = Case(name, Schema(Group("root", REQUIRED, [Group("g", REPEATED, [inner])])))
    tokens = MAX_RECORD_ENTRIES // count
    instances = [{"k": {}} if (index // run) % 2 else {} for index in range(tokens)]
    while len(case.records) * tokens * count < entries:
        case.add({"g": instances})
    return case


def null_pairs(minimum_entries=RATE_ENTRIES + 6000):
    rng = random.Random(1018)
    # One group per pair of columns, each record a list of empty instances of one group, so the
    # record's nulls alternate between two columns of one lane. The other groups are absent and add
    # a null per leaf at the record's end, which the lane order of the groups spreads over the lanes.
    groups = []
    for column in range(0, COLUMNS, 2):
        for lane in range(LANES):
            leaves = [Leaf(f"p{lane}_{column + side}", OPTIONAL, WIDTHS[(column + side) % 5], lane=lane,
                           column=column + side, level_bits=(4, 4)) for side in range(2)]
            groups.append(Group(f"g{lane}_{column}", REPEATED, leaves))
    case = Case("null_pairs", Schema(Group("root", REQUIRED, groups)))
    entries = 0
    while entries < minimum_entries:
        group = groups[len(case.records) % len(groups)]
        items = rng.randint(16, 21)
        case.add({group.name: [{} for _ in range(items)]})
        entries += 2 * items + 2 * (len(groups) - 1)
    return case


def narrow_columns(name="narrow_columns", places=((0, 0), (0, 2), (0, 4)), entries=RATE_ENTRIES, width=1):
    rng = random.Random(1019)
    # Two 1-bit columns of one parity and a 64-bit column, all without level bits. Flat records put
    # one entry in each column in turn, so the 1-bit columns rewrite their partial words in one value
    # SRAM for 192 cycles after each page turn.
    leaves = [Leaf(leaf_name, REQUIRED, leaf_width, lane=lane, column=column)
              for leaf_name, leaf_width, (lane, column) in zip(("a", "b", "wide"), (width, width, 64), places)]
    case = Case(name, Schema(Group("root", REQUIRED, leaves)))
    while len(case.records) * len(leaves) < entries:
        case.add({leaf.name: random_value(rng, leaf) for leaf in leaves})
    return case


def lane_bursts(entries=RATE_ENTRIES):
    rng = random.Random(1020)
    # Every column of every lane in use, mapped by the rule. A record's first item lacks the six
    # leaves of one lane, which then takes their six nulls in turn at the item's end, and its second
    # holds only that lane's six leaves, whose values follow the nulls in the next six cycles. The
    # lane goes round from record to record.
    places = spread(LANES * COLUMNS)
    leaves = [Leaf(f"c{index}", OPTIONAL, WIDTHS[index % len(WIDTHS)], lane=lane, column=column,
                   level_bits=(4, 4)) for index, (lane, column) in enumerate(places)]
    case = Case("lane_bursts", Schema(Group("root", REQUIRED, [Group("item", REPEATED, leaves)])))
    while len(case.records) * 2 * len(leaves) < entries:
        record = []
        lane = len(case.records) % LANES
        for alone in (False, True):
            record.append({leaf.name: random_value(rng, leaf) for leaf in leaves
                           if (leaf.lane == lane) == alone})
        case.add({"item": record})
    return case


def rate_shape_cases():
    """Rate shapes of the first stepping's testbench that only it reads, so the second stepping's
    folder leaves them out."""
    return [
        null_columns("null_columns_spread", minimum_entries=SHORT_RATE_ENTRIES, places=spread(4)),
        narrow_columns(entries=SHORT_RATE_ENTRIES),
        narrow_columns("narrow_columns_spread", places=spread(3), entries=SHORT_RATE_ENTRIES),
        lane_bursts(SHORT_RATE_ENTRIES),
        null_levels("null_levels", 3),
    ]


def accounting_cases():
    """Narrow-column shapes that only the rate accounting runs: two columns of 8 and of 16 bits of
    one parity, and two 1-bit columns of different parity, each beside a 64-bit column of lane 0."""
    return [
        narrow_columns("narrow_8", entries=SHORT_RATE_ENTRIES, width=8),
        narrow_columns("narrow_16", entries=SHORT_RATE_ENTRIES, width=16),
        narrow_columns("narrow_parity", places=((0, 0), (0, 1), (0, 4)), entries=SHORT_RATE_ENTRIES),
    ]


def single_beat():
    rng = random.Random(1011)
    first = Leaf("a", REQUIRED, 32, lane=1, column=2)
    second = Leaf("b", REQUIRED, 64, signed=True, lane=3, column=COLUMNS - 1)
    case = Case("single_beat", Schema(Group("root", REQUIRED, [first, second])))
    for _ in range(150):
        case.add({"a": random_value(rng, first), "b": random_value(rng, second)})
    return case


def deep_closes():
    rng = random.Random(1012)
    repetitions = (REPEATED, OPTIONAL, REQUIRED)
    leaf = Leaf("v", OPTIONAL, 32, signed=True, lane=3, column=2)
    groups = [Group(f"c{k}", repetitions[k % 3]) for k in range(1, 16)]
    for outer, inner in zip(groups, groups[1:] + [leaf]):
        outer.children.append(inner)
    case = Case("deep_closes", Schema(Group("root", REQUIRED, [groups[0]])))

    # One token a record: the leaf opens all 15 groups and closes them again
    for _ in range(40):
        content = {"v": random_value(rng, leaf)}
        for group in reversed(groups):
            content = {group.name: [content] if group.repetition == REPEATED else content}
        case.add(content, single=True)
    return case


def full_schema():
    rng = random.Random(1013)
    alternate = [OPTIONAL, REPEATED]

    def alternating(prefix, count, inner):
        for k in range(count, 0, -1):
            inner = Group(f"{prefix}{k}", alternate[k % 2], inner if isinstance(inner, list) else [inner])
        return inner

    # All 64 nodes. Groups c (node 27) and h4 (node 59) end with leaves missing, so their nulls
    # carry the group's own levels.
    root = Group("root", REQUIRED, [
        Leaf("id", OPTIONAL, 16),
        alternating("a", 14, [Leaf("a_x", OPTIONAL, 32), Leaf("a_y", REPEATED, 8)]),
        alternating("b", 9, [
            Group("c", OPTIONAL, [Leaf("c_p", OPTIONAL, 16), Leaf("c_q", OPTIONAL, 64, signed=True)]),
            Leaf("b_r", OPTIONAL, 1),
        ]),
        chain([f"d{k}" for k in range(1, 16)], OPTIONAL, Leaf("d_v", OPTIONAL, 64)),
        Group("e", REPEATED, [
            Leaf("e_a", OPTIONAL, 8, signed=True),
            Leaf("e_b", REQUIRED, 32),
            Group("f", OPTIONAL, [Leaf("f_a", OPTIONAL, 16), Leaf("f_b", REPEATED, 16, signed=True)]),
        ]),
        Group("g", OPTIONAL, [
            Leaf("g_a", OPTIONAL, 32),
            Group("h1", REPEATED, [
                Leaf("h1_a", OPTIONAL, 8),
                Group("h2", OPTIONAL, [
                    Group("h3", REPEATED, [
                        Group("h4", OPTIONAL, [Leaf("h4_a", OPTIONAL, 32, signed=True),
                                               Leaf("h4_b", REPEATED, 8)]),
                    ]),
                ]),
            ]),
        ]),
        Leaf("z", OPTIONAL, 64, signed=True),
        Leaf("w", REPEATED, 1),
    ])
    case = Case("full_schema", Schema(root))

    def inside(names, content):
        for name in reversed(names):
            content = {name: [content] if name in repeated else content}
        return content

    repeated = {node.name for node in case.schema.nodes if node.repetition == REPEATED}
    b_path = [f"b{k}" for k in range(1, 10)]
    h4 = {"h4": {"h4_a": -5, "h4_b": [1, 2]}}
    directed = [
        {"id": 1, **inside(b_path, {"c": {"c_p": 7}, "b_r": 1})},
        {},
        {"id": 2, **inside(b_path, {"c": {"c_q": -9}})},
        {},
        {"id": 3, "g": {"h1": [{"h2": {"h3": [h4, {}]}}]}},
        {},
        {"id": 4, **inside(b_path, {"c": {"c_p": 1, "c_q": 2}, "b_r": 0}), "e": [{"e_b": 5}], "w": [1, 0]},
        {},
        {},
    ]
    for data in directed:
        case.add(data)

    # The latency test sends these one at a time and the all-absent tail in pairs
    while len(case.records) < 40:
        for choices in range(len(REPEAT_COUNTS), 0, -1):
            data = random_data(rng, root, choices)
            if record_entries(case.schema, data) <= MAX_RECORD_ENTRIES:
                break
        case.add(data, final_closes=rng.random() < 0.5, rng=rng)
        if rng.random() < 0.6:
            case.add({})
    while len(case.records) < 56:
        case.add({})
    return case


def held_latency():
    """Records that COMMIT_LATENCY must not forget. A repeated group holds 20 optional leaves placed
    by the mapping rule. A leader is one beat of two empty instances, 40 nulls that the walker emits
    after the beat is taken; a follower has at most one token and at most 20 entries."""
    rng = random.Random(1018)
    widths = (8, 16, 32, 64, 1)
    leaves = [Leaf(f"x{k}", OPTIONAL, widths[k % len(widths)], signed=k % 3 == 0) for k in range(20)]
    case = Case("held_latency", Schema(Group("root", REQUIRED, [Group("g", REPEATED, leaves)])))

    # Groups of a leader and three followers
    for _ in range(4):
        case.add({"g": [{}, {}]})
        for _ in range(3):
            if rng.random() < 0.5:
                case.add({})
            else:
                leaf = rng.choice(leaves)
                case.add({"g": [{leaf.name: random_value(rng, leaf)}]})
    return case


def long_pages():
    rng = random.Random(1014)
    bit = Leaf("a", REQUIRED, 1, lane=0, column=4)
    flag = Leaf("b", OPTIONAL, 1, lane=0, column=5)
    byte = Leaf("c", REQUIRED, 8, lane=1, column=0)
    case = Case("long_pages", Schema(Group("root", REQUIRED, [bit, flag, byte])))

    # Column 4 keeps one page of 1000 records, column 5 closes pages with several hundred nulls,
    # and lane 1 ends with a page open in column 0 alone
    for _ in range(1000):
        data = {"a": rng.getrandbits(1), "c": rng.getrandbits(8)}
        if rng.random() < 0.3:
            data["b"] = rng.getrandbits(1)
        case.add(data)
    return case


def open_groups():
    rng = random.Random(1015)
    fillers = [Leaf(f"s{k}", REQUIRED, 8, lane=k % 4, column=k // 4) for k in range(1, 18)]
    first = Leaf("d", OPTIONAL, 16, signed=True, lane=2, column=4)
    second = Leaf("e", REPEATED, 8, lane=3, column=4)
    group = Group("g", OPTIONAL, [first, second])
    case = Case("open_groups", Schema(Group("root", REQUIRED, fillers + [group])))

    # Group g is node 18. Its last leaf leaves it open, so the end step closes it with its own levels.
    for number in range(24):
        data = {filler.name: random_value(rng, filler) for filler in fillers}
        content = {}
        if number % 3 != 1:
            content["d"] = random_value(rng, first)
        if number % 3 != 0:
            content["e"] = [random_value(rng, second) for _ in range(number % 4)]
        data["g"] = content
        case.add(data, final_closes=number % 2 == 1, end_step=number % 4 < 2)
    return case


def bit_pages():
    rng = random.Random(1016)
    bit = Leaf("b", REQUIRED, 1, lane=1, column=0)
    byte = Leaf("o", OPTIONAL, 8, lane=1, column=2, level_bits=(2, 2))
    case = Case("bit_pages", Schema(Group("root", REQUIRED, [bit, byte])))

    # Column 1.0 fills its 42 value words with 2688 one-bit values and no levels, and the flush closes
    # its second page at 1312, and column 1.2 closes on its level region of 160 four-bit entries, one
    # entry in every other cycle
    for _ in range(4000):
        data = {"b": rng.getrandbits(1)}
        if rng.random() < 0.7:
            data["o"] = rng.getrandbits(8)
        case.add(data)
    return case


def level_pages():
    rng = random.Random(1017)
    byte = Leaf("v", REQUIRED, 8, lane=0, column=2, level_bits=(2, 2))
    case = Case("level_pages", Schema(Group("root", REQUIRED, [byte])))

    # One entry a record in column 0.2, whose pages close on their level region of 160 four-bit
    # entries, so the column takes an entry in every cycle that the lane allows
    for _ in range(800):
        case.add({"v": rng.getrandbits(8)})
    return case


def all_cases():
    return [
        flat(),
        deep_optional(),
        deep_repeated(),
        empty_instances(),
        nested_repeats(),
        end_step(),
        random_case("random_1", 2001, 24),
        random_case("random_2", 2002, 44),
        workload(),
        wide_list(),
        wide_columns(),
        null_columns(),
        null_pairs(),
        single_beat(),
        deep_closes(),
        full_schema(),
        held_latency(),
        long_pages(),
        open_groups(),
        bit_pages(),
        level_pages(),
    ]
