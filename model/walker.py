"""Walker: token beats to column entries with levels and nulls."""

from dataclasses import dataclass, field

from model.schema import REPEATED
from model.tokens import EMPTY, EMPTY_GROUP, LEAF, decode_slot

ERROR_RESERVED_KIND = 0x1
ERROR_KIND_MISMATCH = 0x2


@dataclass
class Entry:
    node: int
    lane: int
    column: int
    value: int | None
    rep: int
    definition: int

    @property
    def is_null(self):
        return self.value is None


@dataclass
class Instance:
    node: int
    level: int
    seen: set = field(default_factory=set)
    last_group: int | None = None
    last_leaf: int | None = None


@dataclass
class RecordResult:
    beats: int = 0
    entries: list = field(default_factory=list)


class Walker:
    def __init__(self, schema):
        self.schema = schema
        self.stack = None
        self.errors = 0
        self.records = []
        self.current = RecordResult()

    def take_beat(self, beat):
        """Entries that the beat's steps emit, in emit order."""
        steps = []
        for bits in (beat.slot0, beat.slot1):
            token = decode_slot(bits)
            if token.kind == EMPTY:
                continue
            if not self._well_formed(token):
                continue
            steps.append(token)

        if beat.last and not steps:
            steps.append(None)

        entries = []
        for position, token in enumerate(steps):
            final = beat.last and position == len(steps) - 1
            entries.extend(self._step(token, final))

        self.current.beats += 1
        self.current.entries.extend(entries)
        if beat.last:
            self.records.append(self.current)
            self.current = RecordResult()
        return entries

    def _well_formed(self, token):
        if token.kind == LEAF or token.kind == EMPTY_GROUP:
            is_leaf = token.node < len(self.schema.nodes) and self.schema.nodes[token.node].is_leaf
            if token.kind == EMPTY_GROUP and token.node >= len(self.schema.nodes):
                raise ValueError(f"kind 2 names node {token.node}, outside the schema")
            if is_leaf == (token.kind == LEAF):
                return True
            self.errors |= ERROR_KIND_MISMATCH
            return False
        self.errors |= ERROR_RESERVED_KIND
        return False

    def _step(self, token, final):
        if self.stack is None:
            self.stack = [Instance(0, 0)]

        entries = []
        endings = 0
        if token is not None:
            # open groups
            node = self.schema.nodes[token.node]
            path = self.schema.path(token.node)
            deepest_open = node.depth - 1 if node.is_leaf else node.depth
            first_open = max(1, node.depth - token.opens)
            self._open(path, first_open, deepest_open)

            # own entry
            if node.is_leaf:
                entries.append(self._place_leaf(node, token))
                endings = token.closes
            else:
                endings = token.closes + 1

        # ends and nulls
        if final:
            endings = len(self.stack)
        else:
            endings = min(endings, len(self.stack) - 1)

        entries.extend(self._close(endings))
        if final:
            self.stack = None
        return entries

    def _open(self, path, first, deepest):
        del self.stack[first:]
        level = None
        for depth in range(first, deepest + 1):
            group = path[depth]
            parent = self.stack[depth - 1]
            if level is None:
                repeat = group.repetition == REPEATED and parent.last_group == group.index
                level = group.rep_level if repeat else parent.level
            parent.last_group = group.index
            self.stack.append(Instance(group.index, level))

    def _place_leaf(self, node, token):
        parent = self.stack[node.depth - 1]
        repeat = (token.opens == 0 and node.repetition == REPEATED
                  and parent.last_leaf == node.index)
        rep = node.rep_level if repeat else parent.level
        parent.last_leaf = node.index
        for instance in self.stack:
            instance.seen.add(node.index)
        return Entry(node.index, node.lane, node.column, token.value, rep, node.def_level)

    def _close(self, count):
        nulls = []
        for _ in range(count):
            instance = self.stack.pop()
            group = self.schema.nodes[instance.node]
            for leaf_index in self.schema.leaves_under(instance.node):
                if leaf_index in instance.seen:
                    continue
                leaf = self.schema.nodes[leaf_index]
                nulls.append(Entry(leaf_index, leaf.lane, leaf.column, None,
                                   instance.level, group.def_level))
                for outer in self.stack:
                    outer.seen.add(leaf_index)
        return sorted(nulls, key=lambda entry: entry.node)


def shred(schema, beats):
    """Run a whole beat stream; returns the walker with its records."""
    walker = Walker(schema)
    for beat in beats:
        walker.take_beat(beat)
    return walker
