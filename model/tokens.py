"""Record input: token slots, the record encoder and beat packing."""

from dataclasses import dataclass

from model.schema import OPTIONAL, REPEATED, REQUIRED

MASK64 = (1 << 64) - 1

EMPTY = 0
LEAF = 1
EMPTY_GROUP = 2
RESERVED = 3


@dataclass
class Token:
    kind: int
    node: int
    value: int = 0
    opens: int = 0
    closes: int = 0

    def slot(self):
        return (self.value & MASK64
                | (self.node & 0x3F) << 64
                | (self.kind & 0x3) << 70
                | (self.opens & 0xF) << 72
                | (self.closes & 0xF) << 76)


def decode_slot(bits):
    return Token(kind=(bits >> 70) & 0x3,
                 node=(bits >> 64) & 0x3F,
                 value=bits & MASK64,
                 opens=(bits >> 72) & 0xF,
                 closes=(bits >> 76) & 0xF)


@dataclass
class Beat:
    slot0: int = 0
    slot1: int = 0
    last: bool = False

    def bits(self):
        return int(self.last) << 256 | self.slot1 << 128 | self.slot0


def instances(description, value):
    """Instances of one child in its parent's data, as a list."""
    if description.repetition == REPEATED:
        return list(value or [])
    if description.repetition == OPTIONAL:
        return [] if value is None else [value]
    if value is None:
        if hasattr(description, "children"):
            return [{}]
        raise ValueError(f"required leaf {description.name} is missing")
    return [value]


def record_events(schema, record):
    events = []
    _group_events(schema, schema.nodes[0], record, events)
    return events


def _group_events(schema, node, data, events):
    unknown = set(data) - {schema.nodes[i].name for i in node.children}
    if unknown:
        raise ValueError(f"{node.name} has no child {sorted(unknown)}")

    for child_index in node.children:
        child = schema.nodes[child_index]
        for item in instances(child.description, data.get(child.name)):
            if child.is_leaf:
                events.append(("leaf", child_index, item))
                continue

            inner = []
            _group_events(schema, child, item, inner)
            if inner:
                events.append(("open", child_index, None))
                events.extend(inner)
                events.append(("close", child_index, None))
            elif child.repetition != REQUIRED:
                events.append(("empty", child_index, None))


def encode_record(schema, record, final_closes=True, noise=None):
    """Token list of one record given as nested data.

    With ``final_closes`` false the groups still open after the last token are
    left for ``rec_tlast`` to close. ``noise`` (a random.Random) fills the
    value bits above a leaf's width, which the block must ignore.
    """
    tokens = []
    opens = 0
    for event, index, value in record_events(schema, record):
        if event == "open":
            opens += 1
        elif event == "close":
            tokens[-1].closes += 1
        else:
            kind = LEAF if event == "leaf" else EMPTY_GROUP
            token = Token(kind, index, 0, opens)
            if kind == LEAF:
                token.value = _leaf_value(schema.nodes[index].description, value, noise)
            tokens.append(token)
            opens = 0

    if tokens and not final_closes:
        tokens[-1].closes = 0
    return tokens


def _leaf_value(leaf, value, noise):
    value &= MASK64
    if noise is not None and leaf.width < 64:
        low = (1 << leaf.width) - 1
        value = value & low | noise.getrandbits(64) & ~low & MASK64
    return value


def pack_record(tokens, end_step=False, single=False, rng=None):
    """Beats of one record.

    Two tokens a beat by default, or one with ``single``. ``end_step`` moves
    ``rec_tlast`` onto a beat of its own with two empty slots. With ``rng`` the
    packing is irregular: lone tokens in either slot, idle beats inside the
    record and end steps, all of them legal input.
    """
    slots = [token.slot() for token in tokens]
    beats = []

    if rng is None:
        step = 1 if single else 2
        for start in range(0, len(slots), step):
            pair = slots[start:start + step] + [0]
            beats.append(Beat(pair[0], pair[1]))
    else:
        position = 0
        while position < len(slots):
            choice = rng.random()
            if choice < 0.08 and beats:
                beats.append(Beat())
            elif choice < 0.18:
                beats.append(Beat(0, slots[position]))
                position += 1
            elif choice < 0.30:
                beats.append(Beat(slots[position], 0))
                position += 1
            else:
                pair = slots[position:position + 2] + [0]
                beats.append(Beat(pair[0], pair[1]))
                position += 2
        end_step = end_step or rng.random() < 0.15

    if end_step or not beats:
        beats.append(Beat())
    beats[-1].last = True
    return beats
