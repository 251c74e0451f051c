"""Schema description, node table and register words."""

from dataclasses import dataclass, field

REQUIRED = 0
OPTIONAL = 1
REPEATED = 2

LANES = 4
COLUMNS = 6
NODES = 64
MAX_GROUP_DEPTH = 15

WIDTH_CODES = {1: 0, 8: 1, 16: 2, 32: 3, 64: 4}

SCHEMA_BASE = 0x400
COLUMN_BASE = 0x800


@dataclass
class Leaf:
    name: str
    repetition: int = REQUIRED
    width: int = 32
    signed: bool = False
    lane: int | None = None
    column: int | None = None
    # (rep_bits, def_bits) when the host wants wider levels than the minimum
    level_bits: tuple[int, int] | None = None


@dataclass
class Group:
    name: str
    repetition: int
    children: list = field(default_factory=list)


@dataclass
class Node:
    index: int
    description: object
    parent: int | None
    depth: int
    def_level: int
    rep_level: int
    last: int = 0
    children: list = field(default_factory=list)

    @property
    def name(self):
        return self.description.name

    @property
    def is_leaf(self):
        return isinstance(self.description, Leaf)

    @property
    def repetition(self):
        return self.description.repetition

    @property
    def lane(self):
        return self.description.lane if self.is_leaf else 0

    @property
    def column(self):
        return self.description.column if self.is_leaf else 0

    def word(self):
        return (int(self.is_leaf)
                | self.repetition << 1
                | self.depth << 3
                | self.def_level << 8
                | self.rep_level << 13
                | self.last << 18
                | self.lane << 24
                | self.column << 26)


@dataclass(frozen=True)
class ColumnSettings:
    width: int
    signed: bool
    rep_bits: int
    def_bits: int

    def word(self):
        return (WIDTH_CODES[self.width]
                | int(self.signed) << 3
                | self.rep_bits << 4
                | self.def_bits << 7)


def bits_for(level):
    return level.bit_length()


class Schema:
    def __init__(self, root):
        if not isinstance(root, Group):
            raise ValueError("the root must be a group")
        self.root = root
        self.nodes = []
        self._add(root, None, 0, 0, 0)
        self._assign_columns()
        self._check()
        self.index_of = {id(node.description): node.index for node in self.nodes}

    def _add(self, description, parent, depth, def_level, rep_level):
        if parent is not None and description.repetition != REQUIRED:
            def_level += 1
        if parent is not None and description.repetition == REPEATED:
            rep_level += 1
        node = Node(len(self.nodes), description, parent, depth, def_level, rep_level)
        self.nodes.append(node)
        if isinstance(description, Group):
            if not description.children:
                raise ValueError(f"group {description.name} is empty")
            for child in description.children:
                child_index = self._add(child, node.index, depth + 1, def_level, rep_level)
                node.children.append(child_index)
        node.last = len(self.nodes) - 1
        return node.index

    def _assign_columns(self):
        taken = set()
        for node in self.leaves():
            leaf = node.description
            if leaf.lane is not None:
                if leaf.column is None:
                    raise ValueError(f"leaf {leaf.name} has a lane but no column")
                taken.add((leaf.lane, leaf.column))

        free = [(lane, column) for column in range(COLUMNS) for lane in range(LANES)
                if (lane, column) not in taken]
        for node in self.leaves():
            leaf = node.description
            if leaf.lane is None:
                if not free:
                    raise ValueError("more leaves than columns")
                leaf.lane, leaf.column = free.pop(0)

    def _check(self):
        if len(self.nodes) > NODES:
            raise ValueError(f"{len(self.nodes)} nodes, at most {NODES}")
        slots = set()
        for node in self.nodes:
            limit = MAX_GROUP_DEPTH + 1 if node.is_leaf else MAX_GROUP_DEPTH
            if node.depth > limit:
                raise ValueError(f"node {node.name} at depth {node.depth}")
            if node.is_leaf:
                leaf = node.description
                if leaf.width not in WIDTH_CODES:
                    raise ValueError(f"leaf {leaf.name} has width {leaf.width}")
                if not (0 <= leaf.lane < LANES and 0 <= leaf.column < COLUMNS):
                    raise ValueError(f"leaf {leaf.name} has no valid column")
                if (leaf.lane, leaf.column) in slots:
                    raise ValueError(f"column {leaf.lane}.{leaf.column} used twice")
                slots.add((leaf.lane, leaf.column))
            elif not any(self.nodes[i].is_leaf for i in range(node.index, node.last + 1)):
                raise ValueError(f"group {node.name} has no leaf")

    def leaves(self):
        return [node for node in self.nodes if node.is_leaf]

    def leaves_under(self, index):
        node = self.nodes[index]
        return [i for i in range(node.index, node.last + 1) if self.nodes[i].is_leaf]

    def path(self, index):
        """Nodes from the root down to ``index``, one per depth."""
        chain = []
        while index is not None:
            chain.append(self.nodes[index])
            index = self.nodes[index].parent
        return chain[::-1]

    def node_named(self, dotted):
        node = self.nodes[0]
        for part in dotted.split("."):
            node = next(self.nodes[i] for i in node.children if self.nodes[i].name == part)
        return node

    def column_settings(self):
        settings = {}
        for node in self.leaves():
            leaf = node.description
            if leaf.level_bits is not None:
                rep_bits, def_bits = leaf.level_bits
                if rep_bits < bits_for(node.rep_level) or def_bits < bits_for(node.def_level):
                    raise ValueError(f"level bits of {leaf.name} cannot hold its levels")
            else:
                rep_bits = bits_for(node.rep_level)
                def_bits = bits_for(node.def_level)
            settings[(leaf.lane, leaf.column)] = ColumnSettings(leaf.width, leaf.signed,
                                                                rep_bits, def_bits)
        return settings

    def register_writes(self):
        """(address, data) pairs that load this schema and its columns."""
        writes = [(SCHEMA_BASE + node.index, node.word()) for node in self.nodes]
        for (lane, column), settings in sorted(self.column_settings().items()):
            writes.append((COLUMN_BASE + 0x100 * lane + column, settings.word()))
        return writes
