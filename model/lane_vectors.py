"""Lane port vectors: each lane's entries and page beats, from the reference model."""

from model.schema import LANES

ENTRY = 0x1
NULL = 0x2
COMMIT = 0x4
FLUSH = 0x8
CLOSES = 0x1

FIRST = 0x1
LAST = 0x2
SINGLE = 0x4

MASK64 = (1 << 64) - 1

# Cases whose lane streams get a flush after every so many records, on top of the closing flush
MID_FLUSHES = {
    "nested_repeats": 16,
    "random_2": 25,
    "run_flush": 60,
}


def item_line(lane, column=0, kind=0, closes=0, rep=0, definition=0, value=0):
    return f"{lane:01X}{column:01X}{kind:01X}{closes:01X}{rep:02X}{definition:02X}{value & MASK64:016X}"


class LaneStream:
    """Lines of one lane: its entries, commits that travel without one of its entries, flushes."""

    def __init__(self, lane):
        self.lane = lane
        self.lines = []
        self.commits = 0

    def entry(self, entry, closes, commit):
        self.flush_commits()
        kind = ENTRY | (NULL if entry.is_null else 0) | (COMMIT if commit else 0)
        value = 0 if entry.is_null else entry.value
        self.lines.append(item_line(self.lane, entry.column, kind, CLOSES if closes else 0,
                                    entry.rep, entry.definition, value))

    def commit(self):
        self.commits += 1

    def flush(self):
        self.flush_commits()
        self.lines.append(item_line(self.lane, kind=FLUSH))

    def flush_commits(self):
        # A commit-only line holds the number of commits in its value field
        if self.commits:
            self.lines.append(item_line(self.lane, kind=COMMIT, value=self.commits))
            self.commits = 0


def page_beats(page):
    words = page.words
    beats = []
    for start in range(0, len(words), 2):
        pair = words[start:start + 2]
        flags = FIRST if start == 0 else 0
        if start + 2 >= len(words):
            flags |= LAST | (SINGLE if len(pair) == 1 else 0)
        high = pair[1] if len(pair) == 2 else 0
        beats.append(f"{page.lane:01X}{page.column:01X}{flags:01X}{high:016X}{pair[0]:016X}")
    return beats


def lane_run(case, records, lanes_type):
    """The lanes model over the case's records, with the case's flushes; returns streams and lanes."""
    lanes = lanes_type(case.schema.column_settings())
    streams = [LaneStream(lane) for lane in range(LANES)]
    every = MID_FLUSHES.get(case.name)

    for number, record in enumerate(records):
        for position, entry in enumerate(record.entries):
            pages = len(lanes.pages[entry.lane])
            lanes.take(entry)
            closes = len(lanes.pages[entry.lane]) > pages
            streams[entry.lane].entry(entry, closes, position == len(record.entries) - 1)
        last_lane = record.entries[-1].lane if record.entries else None
        for stream in streams:
            if stream.lane != last_lane:
                stream.commit()

        if every and (number + 1) % every == 0 and number + 1 < len(records):
            lanes.flush()
            for stream in streams:
                stream.flush()

    lanes.flush()
    for stream in streams:
        stream.flush()
    return streams, lanes


def lane_files(case, expected, lanes_type):
    streams, lanes = lane_run(case, expected.records, lanes_type)
    if case.name not in MID_FLUSHES and lanes.all_pages() != expected.pages:
        raise ValueError(f"{case.name}: lane streams give other pages than the case")

    entries = [line for stream in streams for line in stream.lines] + ["F" * 24]
    beats = [beat for page in lanes.all_pages() for beat in page_beats(page)] + ["F" * 35]
    return {"lane_entries.mem": entries, "lane_beats.mem": beats}
