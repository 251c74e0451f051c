"""Lane pages: packing, statistics, page close and page order."""

from dataclasses import dataclass, field

from model.schema import COLUMNS, LANES, WIDTH_CODES

FORMAT_VERSION = 1
MAX_PAGE_ENTRIES = 4095
MASK64 = (1 << 64) - 1


@dataclass
class Page:
    lane: int
    column: int
    words: list


def extend(value, width, signed):
    value &= (1 << width) - 1
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def pack(items, width):
    per_word = 64 // width
    words = []
    for start in range(0, len(items), per_word):
        word = 0
        for position, item in enumerate(items[start:start + per_word]):
            word |= item << (position * width)
        words.append(word)
    return words


@dataclass
class ColumnPage:
    entries: list = field(default_factory=list)
    values: int = 0


class Column:
    def __init__(self, lane, column, settings, columns=COLUMNS):
        self.lane = lane
        self.column = column
        self.settings = settings
        self.sequence = 0
        self.page = ColumnPage()

        value_words = 256 // columns
        level_words = 64 // columns
        self.value_capacity = value_words * (64 // settings.width)
        self.level_width = settings.rep_bits + settings.def_bits
        self.level_capacity = None
        if self.level_width:
            self.level_capacity = level_words * (64 // self.level_width)

    def take(self, entry):
        """Adds one entry; returns the page if the entry closed it."""
        if entry.is_null and not self.level_width:
            raise ValueError(f"null for column {self.lane}.{self.column} without level bits")

        self.page.entries.append(entry)
        if not entry.is_null:
            self.page.values += 1

        count = len(self.page.entries)
        if (self.page.values == self.value_capacity
                or count == self.level_capacity
                or count == MAX_PAGE_ENTRIES):
            return self.close()
        return None

    def close(self):
        settings = self.settings
        entries = self.page.entries
        width = settings.width

        values = [entry.value & ((1 << width) - 1) for entry in entries if not entry.is_null]
        rep_mask = (1 << settings.rep_bits) - 1
        def_mask = (1 << settings.def_bits) - 1
        levels = [(entry.rep & rep_mask) | (entry.definition & def_mask) << settings.rep_bits
                  for entry in entries]

        level_words = pack(levels, self.level_width) if self.level_width else []
        value_words = pack(values, width)

        extended = [extend(value, width, settings.signed) for value in values]
        minimum = min(extended) & MASK64 if extended else 0
        maximum = max(extended) & MASK64 if extended else 0

        nulls = sum(entry.is_null for entry in entries)
        records = sum(entry.rep == 0 for entry in entries)
        header = [
            len(entries) | nulls << 16 | records << 32 | self.sequence << 48,
            self.column
            | WIDTH_CODES[width] << 4
            | int(settings.signed) << 7
            | settings.rep_bits << 8
            | settings.def_bits << 11
            | len(level_words) << 16
            | len(value_words) << 32
            | FORMAT_VERSION << 48,
            minimum,
            maximum,
        ]

        self.sequence = (self.sequence + 1) % 65536
        self.page = ColumnPage()
        return Page(self.lane, self.column, header + level_words + value_words)


class Lanes:
    """All lanes of the block; pages are kept per lane in the order sent."""

    def __init__(self, column_settings, columns=COLUMNS):
        self.columns = {}
        for (lane, column), settings in column_settings.items():
            self.columns[(lane, column)] = Column(lane, column, settings, columns)
        self.pages = [[] for _ in range(LANES)]

    def take(self, entry):
        page = self.columns[(entry.lane, entry.column)].take(entry)
        if page is not None:
            self.pages[entry.lane].append(page)

    def flush(self):
        for key in sorted(self.columns):
            column = self.columns[key]
            if column.page.entries:
                self.pages[column.lane].append(column.close())

    def all_pages(self):
        return [page for lane_pages in self.pages for page in lane_pages]
