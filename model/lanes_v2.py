"""Lane pages of the second stepping: levels coded as runs in entry and run slots."""

from model.lanes import MASK64, MAX_PAGE_ENTRIES, Column, ColumnPage, Lanes, Page, extend, pack
from model.schema import COLUMNS, WIDTH_CODES

FORMAT_VERSION = 2
COUNT_BITS = 12
MAX_RUN = (1 << COUNT_BITS) - 1


def entry_slot_width(settings):
    return settings.rep_bits + settings.def_bits + 1


def run_slot_width(settings):
    return entry_slot_width(settings) + COUNT_BITS


class Slot:
    """One run of a page: its pair, its count and where its slot starts."""

    def __init__(self, pair, word, start):
        self.pair = pair
        self.count = 1
        self.word = word
        self.start = start

    def width(self, level_width):
        return level_width + 1 + (COUNT_BITS if self.count > 1 else 0)

    def end(self, level_width):
        return self.start + self.width(level_width)

    def bits(self, level_width):
        if self.count == 1:
            return self.pair
        return self.pair | 1 << level_width | self.count << (level_width + 1)


class RunColumn(Column):
    def __init__(self, lane, column, settings, columns=COLUMNS):
        super().__init__(lane, column, settings, columns)
        self.level_words = 64 // columns
        self.slots = []

    def pair(self, entry):
        rep_mask = (1 << self.settings.rep_bits) - 1
        def_mask = (1 << self.settings.def_bits) - 1
        return (entry.rep & rep_mask) | (entry.definition & def_mask) << self.settings.rep_bits

    def extends(self, pair):
        """An entry extends the open run when the pair matches and the slot can hold the count."""
        if not self.slots or self.slots[-1].pair != pair:
            return False
        slot = self.slots[-1]
        return slot.count > 1 or slot.start + self.level_width + 1 + COUNT_BITS <= 64

    def start_slot(self, pair):
        if not self.slots:
            self.slots.append(Slot(pair, 0, 0))
            return
        last = self.slots[-1]
        end = last.end(self.level_width)
        if end + self.level_width + 1 <= 64:
            self.slots.append(Slot(pair, last.word, end))
        else:
            self.slots.append(Slot(pair, last.word + 1, 0))

    def levels_full(self):
        """The region's last word has no room for one more entry slot."""
        slot = self.slots[-1]
        return (slot.word == self.level_words - 1
                and slot.end(self.level_width) + self.level_width + 1 > 64)

    def take(self, entry):
        """Adds one entry; returns the page if the entry closed it."""
        if entry.is_null and not self.level_width:
            raise ValueError(f"null for column {self.lane}.{self.column} without level bits")

        self.page.entries.append(entry)
        if not entry.is_null:
            self.page.values += 1

        if self.level_width:
            pair = self.pair(entry)
            if self.extends(pair):
                self.slots[-1].count += 1
                assert self.slots[-1].count <= MAX_RUN
            else:
                self.start_slot(pair)

        # The page entry limit equals the counter limit, so a full run always closes its page
        if (self.page.values == self.value_capacity
                or (self.level_width and self.levels_full())
                or len(self.page.entries) == MAX_PAGE_ENTRIES):
            return self.close()
        return None

    def run_words(self):
        words = []
        for slot in self.slots:
            while len(words) <= slot.word:
                words.append(0)
            words[slot.word] |= slot.bits(self.level_width) << slot.start
        return words

    def runs(self):
        """(pair, count) of every run of the open page."""
        return [(slot.pair, slot.count) for slot in self.slots]

    def open_word(self):
        """Index within the run words and contents of the word holding the open run."""
        if not self.slots:
            return None
        index = self.slots[-1].word
        return index, self.run_words()[index]

    def level_section(self):
        if not self.level_width:
            return []
        entries = len(self.page.entries)
        header = len(self.slots) | entries << 16 | (self.level_width + 1) << 32
        return [header] + self.run_words()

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
        self.slots = []
        return Page(self.lane, self.column, header + level_words + value_words)


class RunLanes(Lanes):
    def __init__(self, column_settings, columns=COLUMNS):
        super().__init__(column_settings, columns)
        for (lane, column), settings in column_settings.items():
            self.columns[(lane, column)] = RunColumn(lane, column, settings, columns)
