"""Lane pages of the second stepping: levels coded as runs."""

from model.lanes import MASK64, MAX_PAGE_ENTRIES, Column, ColumnPage, Lanes, Page, extend, pack
from model.schema import COLUMNS, WIDTH_CODES

FORMAT_VERSION = 2
COUNT_BITS = 12
MAX_RUN = (1 << COUNT_BITS) - 1


def run_width(settings):
    return settings.rep_bits + settings.def_bits + COUNT_BITS


def runs_per_word(settings):
    return 64 // run_width(settings)


class RunColumn(Column):
    def __init__(self, lane, column, settings, columns=COLUMNS):
        super().__init__(lane, column, settings, columns)
        self.level_capacity = None
        if self.level_width:
            self.level_capacity = (64 // columns) * runs_per_word(settings)
        self.runs = []

    def pair(self, entry):
        rep_mask = (1 << self.settings.rep_bits) - 1
        def_mask = (1 << self.settings.def_bits) - 1
        return (entry.rep & rep_mask) | (entry.definition & def_mask) << self.settings.rep_bits

    def take(self, entry):
        """Adds one entry; returns the page if the entry closed it."""
        if entry.is_null and not self.level_width:
            raise ValueError(f"null for column {self.lane}.{self.column} without level bits")

        self.page.entries.append(entry)
        if not entry.is_null:
            self.page.values += 1

        if self.level_width:
            pair = self.pair(entry)
            if self.runs and self.runs[-1][0] == pair and self.runs[-1][1] < MAX_RUN:
                self.runs[-1][1] += 1
            else:
                self.runs.append([pair, 1])

        # The page entry limit equals the counter limit, so a full run always closes its page
        if (self.page.values == self.value_capacity
                or len(self.runs) == self.level_capacity
                or len(self.page.entries) == MAX_PAGE_ENTRIES):
            return self.close()
        return None

    def run_entries(self):
        return [pair | count << self.level_width for pair, count in self.runs]

    def open_word(self):
        """Index within the run words and contents of the word holding the open run."""
        if not self.runs:
            return None
        per_word = runs_per_word(self.settings)
        index = (len(self.runs) - 1) // per_word
        return index, pack(self.run_entries(), run_width(self.settings))[index]

    def level_section(self):
        if not self.level_width:
            return []
        width = run_width(self.settings)
        entries = len(self.page.entries)
        header = len(self.runs) | entries << 16 | width << 32
        return [header] + pack(self.run_entries(), width)

    def close(self):
        settings = self.settings
        entries = self.page.entries
        width = settings.width

        values = [entry.value & ((1 << width) - 1) for entry in entries if not entry.is_null]
        level_words = self.level_section()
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
        self.runs = []
        return Page(self.lane, self.column, header + level_words + value_words)


class RunLanes(Lanes):
    def __init__(self, column_settings, columns=COLUMNS):
        super().__init__(column_settings, columns)
        for (lane, column), settings in column_settings.items():
            self.columns[(lane, column)] = RunColumn(lane, column, settings, columns)
