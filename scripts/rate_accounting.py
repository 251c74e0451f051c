#!/usr/bin/env python3
"""Cycle accounting of a rate window from the trace of tb/probe/ncs_rate_probe.sv."""

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

LANES = 4
LEVEL_BUFFER = 4
# A null's level word is written four cycles after the entry crosses the lane port
WRITE_DELAY = 4
# Cycles back in which a low walker ready still explains an empty emit stage
REFILL_CYCLES = 6

# Value ports: width codes of the column settings, and the read-ahead of each value SRAM
WIDTH_BITS = {0: 1, 1: 8, 2: 16, 3: 32, 4: 64}
READ_AHEAD = 16
VALUE_HOLD_TERMS = (("column_next", "page closes within four entries while the other bank is unread"),
                    ("column_close", "page in a bank being read could close within five entries"),
                    ("column_reader", "reader not five words ahead in the bank being refilled"))

WINDOW_LINE = re.compile(r"^(\w+): (\d+) entries of records (\d+) to (\d+) in ([\d.]+) cycles \+/- ([\d.]+), ([\d.]+)")
CASE_LINE = re.compile(r"^case (?:rates/)?(\w+): (\d+) records")


class CheckError(Exception):
    pass


def field_layout(line, kind):
    words = line.split()
    if words[0] != kind:
        raise CheckError(f"trace header: expected '{kind}', found '{words[0]}'")
    width = int(words[1])
    fields = []
    position = width
    for item in words[2:]:
        name, bits = item.split(":")
        position -= int(bits)
        fields.append((name, position, (1 << int(bits)) - 1))
    if position != 0:
        raise CheckError(f"trace header: the {kind} fields cover {width - position} of {width} bits")
    return fields


def decode(text, fields, strict):
    if "x" in text.lower() or "z" in text.lower():
        if strict:
            raise CheckError(f"unknown bits in '{text}'")
        text = re.sub(r"[xXzZ]", "0", text)
    value = int(text, 16)
    return {name: (value >> shift) & mask for name, shift, mask in fields}


def read_log(path):
    windows = {}
    records = {}
    with open(path) as log:
        for line in log:
            match = WINDOW_LINE.match(line.strip())
            if match:
                windows[match.group(1)] = {
                    "entries": int(match.group(2)),
                    "first": int(match.group(3)),
                    "last": int(match.group(4)),
                    "cycles": float(match.group(5)),
                    "rate": float(match.group(7)),
                }
            match = CASE_LINE.match(line.strip())
            if match:
                records[match.group(1)] = int(match.group(2))
    return windows, records


def read_segments(path):
    """Start markers with the cycle lines that follow each, until the next marker."""
    segments = []
    value_fields = None
    with open(path) as trace:
        top_fields = field_layout(trace.readline(), "top")
        lane_fields = field_layout(trace.readline(), "lane")
        current = None
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "value" and value_fields is None and not segments:
                value_fields = field_layout(line, "value")
            elif words[0] == "start":
                current = {"cycle": int(words[1]), "records": int(words[2]), "lines": []}
                segments.append(current)
            elif words[0] == "reset":
                current = None
            elif current is not None:
                current["lines"].append(words)
    return top_fields, lane_fields, value_fields, segments


def find_window(segment, first, last, top_fields):
    """Cycles after the commit of record first - 1 up to the commit of record last."""
    commits = 0
    start = end = None
    for words in segment["lines"]:
        top = decode(words[1], top_fields, False)
        if top["out_commit"]:
            commits += 1
            if commits == first:
                start = int(words[0])
            if commits == last + 1:
                end = int(words[0])
                break
    if start is None or end is None:
        raise CheckError(f"only {commits} commits in the trace, the window needs {last + 1}")
    return start, end


def account(segment, start, end, top_fields, lane_fields, hold_reason=None):
    # History from REFILL_CYCLES before the window, so every look-back lands on a traced cycle
    history_start = start - REFILL_CYCLES - WRITE_DELAY
    top = {}
    lanes = {}
    raw = {}
    for words in segment["lines"]:
        cycle = int(words[0])
        if history_start <= cycle <= end:
            top[cycle] = decode(words[1], top_fields, cycle > start)
            lanes[cycle] = [decode(words[2 + lane], lane_fields, False) for lane in range(LANES)]
            raw[cycle] = words

    taken = Counter()
    for cycle in range(start + 1, end + 1):
        if cycle in top:
            for lane in range(LANES):
                taken[lane] += (top[cycle]["out_valid"] >> lane) & 1
    lane = max(range(LANES), key=lambda index: taken[index])

    # Unknown bits are allowed only in lanes that take nothing
    for words in segment["lines"]:
        if start < int(words[0]) <= end:
            decode(words[2 + lane], lane_fields, True)

    def lane_at(cycle):
        return lanes[cycle][lane] if cycle in lanes else None

    def ready_at(cycle, index):
        state = lanes.get(cycle)
        return state[index]["em_ready"] if state else 0

    port = {}
    for cycle in range(start + 1, end + 1):
        state = top.get(cycle)
        if state is None:
            continue
        if (state["out_valid"] >> lane) & 1:
            port[cycle] = "entry taken"
        elif state["out_valid"]:
            port[cycle] = "entry taken by another lane"
        elif state["out_commit"]:
            port[cycle] = "commit-only transfer"
        elif state["head_valid"]:
            head = state["head_lane"]
            if ready_at(cycle - 2, head):
                port[cycle] = "unexplained: head not sent with em_ready high"
            elif ready_at(cycle - 1, head) or ready_at(cycle, head):
                port[cycle] = "restart: em_ready high again, sender uses it two cycles late"
            elif hold_reason:
                port[cycle] = "em_ready low: " + hold_reason(lanes.get(cycle - 3), raw.get(cycle - 3), head)
            else:
                port[cycle] = "em_ready low: " + hold_cause(lanes.get(cycle - 3), head)
        else:
            walker_held = any(top.get(cycle - back, {"walker_ready": 1})["walker_ready"] == 0
                              for back in range(1, REFILL_CYCLES + 1))
            if walker_held:
                port[cycle] = "emit stage empty: walker restarting after its ready fell"
            else:
                port[cycle] = "emit stage empty: walker sent nothing"

    level = {}
    for cycle in range(start + 1, end + 1):
        state = lane_at(cycle)
        if state is None:
            continue
        accesses = state["write_through"] + state["write_queued"] + state["write_closed"] + state["read"]
        if accesses > 1:
            raise CheckError(f"cycle {cycle}: {accesses} level SRAM accesses in one cycle")
        if state["write_through"]:
            level[cycle] = "write: partial word holding a null, at its deadline"
        elif state["write_queued"]:
            level[cycle] = "write: completed or left-behind word, from the queue"
        elif state["write_closed"]:
            level[cycle] = "write: word of a flushed page"
        elif state["read"]:
            level[cycle] = "read: level word for the page reader"
        elif state["send_loaded"] and state["levels_read"] and state["page_waiting"]:
            level[cycle] = "idle: page turn, next page waits for the last beat of this one"
        elif state["send_loaded"] and not state["levels_read"] and state["page_pending"]:
            level[cycle] = "idle: page waits for a flushed word"
        elif state["send_loaded"] and not state["levels_read"] and \
                state["level_count"] + state["level_returning"] >= LEVEL_BUFFER:
            level[cycle] = "idle: level buffer full"
        elif state["send_loaded"] and not state["levels_read"]:
            level[cycle] = "idle: unexplained, reader has words to read"
        else:
            earlier = port.get(cycle - WRITE_DELAY, "outside the window")
            if earlier.startswith("entry"):
                level[cycle] = "idle: nothing to read, nothing due to write"
            else:
                level[cycle] = f"idle: nothing to read, lane port {WRITE_DELAY} cycles earlier: {earlier}"

    closes = sum(lane_at(cycle)["closes"] for cycle in range(start + 1, end + 1) if lane_at(cycle))
    falls = sum(1 for cycle in range(start + 1, end + 1)
                if lane_at(cycle) and lane_at(cycle - 1) and lane_at(cycle - 1)["em_ready"] and not lane_at(cycle)["em_ready"])
    return lane, port, level, closes, falls


def hold_cause(states, lane):
    if states is None:
        return "lane state not traced"
    state = states[lane]
    if state["flush"] or state["hold_pending"]:
        return "flush"
    if state["hold_next"]:
        return "page closes within four entries while the other bank is unread"
    if state["hold_close"]:
        return "page in a bank being read could close within five entries"
    if state["hold_reader"]:
        return "reader not five words ahead in the bank being refilled"
    return "em_ready registered, hold already released"

def column_widths(values):
    """Value width of every column written in the window, from the row of each write."""
    widths = {}
    for state in values.values():
        for side in (0, 1):
            if state[f"write_{side}"]:
                widths[state[f"write_column_{side}"]] = WIDTH_BITS.get(state[f"write_width_{side}"], 0)
    return widths


def value_hold_reason(value_fields, widths, columns):
    def reason(states, words, lane):
        if states is None or words is None:
            return "lane state not traced"
        if states[lane]["flush"] or states[lane]["hold_pending"]:
            return "flush"
        state = decode(words[2 + LANES + lane], value_fields, False)
        causes = []
        for column in range(columns):
            if not (state["column_hold"] >> column) & 1:
                continue
            label = f"column {column} ({widths.get(column, '?')}-bit)"
            terms = [text for field, text in VALUE_HOLD_TERMS if (state[field] >> column) & 1]
            causes.append(f"{label}, {terms[0] if terms else 'unexplained hold term'}")
        return " and ".join(causes) if causes else "em_ready registered, hold already released"
    return reason


def value_port_cause(state, side, widths):
    if state[f"write_{side}"]:
        bits = widths.get(state[f"write_column_{side}"], "?")
        if state[f"write_due_{side}"]:
            return f"write: {bits}-bit column, partial word at its deadline"
        return f"write: {bits}-bit column, word from the write queue"
    if state[f"read_{side}"]:
        return f"read: word of a {widths.get(state[f'side_column_{side}'], '?')}-bit page"
    if not state[f"loaded_{side}"]:
        if state[f"queued_{side}"]:
            return "idle: reader loads a page that has just closed"
        return "idle: nothing readable, every closed page's words on this SRAM read"
    if state[f"done_{side}"]:
        return "idle: page turn, no word of the page left on this SRAM"
    if state[f"pending_{side}"]:
        return "idle: page waits for a flushed word"
    if state[f"buffered_{side}"] + state[f"returning_{side}"] >= READ_AHEAD:
        return f"idle: read-ahead full ({READ_AHEAD} words)"
    return "idle: unexplained, reader has words to read"


def value_report(title, bench, segment, start, end, top_fields, lane_fields, value_fields, failures):
    """Lane port and both value SRAM ports of the busiest lane, and the narrow columns' turns."""
    columns = dict((name, mask) for name, _, mask in value_fields)["column_hold"].bit_length()
    values = {}
    for words in segment["lines"]:
        cycle = int(words[0])
        if start < cycle <= end:
            values[cycle] = words

    # Busiest lane first, then its value states; unknown bits are allowed only before the window
    taken = Counter()
    for words in values.values():
        out_valid = decode(words[1], top_fields, False)["out_valid"]
        for index in range(LANES):
            taken[index] += (out_valid >> index) & 1
    lane = max(range(LANES), key=lambda index: taken[index])
    values = {cycle: decode(words[2 + LANES + lane], value_fields, True) for cycle, words in values.items()}
    widths = column_widths(values)
    narrow = {column for column, bits in widths.items() if bits < 64}

    lane_used, port, _, closes, falls = account(segment, start, end, top_fields, lane_fields,
                                                value_hold_reason(value_fields, widths, columns))
    if lane_used != lane:
        raise CheckError(f"the lane port and value port accounts chose lanes {lane_used} and {lane}")

    window = end - start
    sides = [{}, {}]
    for cycle, state in values.items():
        if state["write_0"] + state["read_0"] > 1 or state["write_1"] + state["read_1"] > 1:
            raise CheckError(f"cycle {cycle}: a value SRAM written and read in one cycle")
        for side in (0, 1):
            sides[side][cycle] = value_port_cause(state, side, widths)

    port_counts = Counter(port.values())
    side_counts = [Counter(sides[side].values()) for side in (0, 1)]
    entries = port_counts["entry taken"]
    all_entries = entries + port_counts["entry taken by another lane"]

    # Checks
    if sum(port_counts.values()) != window:
        failures.append(f"{title}: lane port categories add up to {sum(port_counts.values())}, "
                        f"the window is {window} cycles")
    for side in (0, 1):
        if sum(side_counts[side].values()) != window:
            failures.append(f"{title}: value SRAM {side} categories add up to {sum(side_counts[side].values())}, "
                            f"the window is {window} cycles")
    if all_entries != bench["entries"]:
        failures.append(f"{title}: {all_entries} entries in the window, the testbench counts {bench['entries']}")
    for key, count in list(port_counts.items()) + list(side_counts[0].items()) + list(side_counts[1].items()):
        if "unexplained" in key and count:
            failures.append(f"{title}: {count} cycles '{key}'")

    report = [f"{title}: lane {lane}, window cycles {start + 1} to {end} of the trace "
              f"(after the commit of record {bench['first'] - 1} to the commit of record {bench['last']})",
              f"  {window} cycles, {all_entries} entries ({entries} in lane {lane}), "
              f"{all_entries / window:.5f} entries per cycle; testbench {bench['rate']:.5f} "
              f"over {bench['cycles']:.1f} cycles",
              f"  column widths {', '.join(f'{column}: {bits} bits' for column, bits in sorted(widths.items()))}; "
              f"{closes} pages closed, em_ready fell {falls} times", ""]
    report.extend(table(f"Lane {lane} port, {title}", port_counts, window))
    for side in (0, 1):
        report.append("")
        report.extend(table(f"Lane {lane} value SRAM {side} port, {title}", side_counts[side], window))
    report.append("")

    # Where the narrow columns' partial words sit: the SRAM of their latest deadline write
    narrow_side = {}
    current = None
    for cycle in range(start + 1, end + 1):
        state = values.get(cycle)
        if state:
            for side in (0, 1):
                if state[f"write_{side}"] and state[f"write_due_{side}"] and state[f"write_column_{side}"] in narrow:
                    current = side
            narrow_side[cycle] = current

    def accesses(side, cycle):
        state = values.get(cycle)
        return state[f"write_{side}"] + state[f"read_{side}"] if state else 0

    for side in (0, 1):
        column_writes = Counter(values[cycle][f"write_column_{side}"] for cycle in values if values[cycle][f"write_{side}"])
        busy_cycles = [cycle for cycle in narrow_side if narrow_side[cycle] == side]
        free_cycles = [cycle for cycle in narrow_side if narrow_side[cycle] is not None and narrow_side[cycle] != side]
        used = sum(accesses(side, cycle) for cycle in range(start + 1, end + 1))
        report.append(f"  value SRAM {side}: load {used / window:.4f} over the window; writes by column "
                      + ", ".join(f"{column}: {count}" for column, count in sorted(column_writes.items())))
        for label, cycles in (("holds the narrow partial words", busy_cycles), ("does not", free_cycles)):
            count = max(len(cycles), 1)
            writes = sum(values[cycle][f"write_{side}"] for cycle in cycles)
            reads = sum(values[cycle][f"read_{side}"] for cycle in cycles)
            report.append(f"    {len(cycles)} cycles in which it {label}: writes {writes / count:.4f}, "
                          f"reads {reads / count:.4f}, idle {1 - (writes + reads) / count:.4f} of them")
        waited = sum(1 for cycle in values if values[cycle][f"write_{side}"] and values[cycle][f"request_{side}"])
        report.append(f"    {waited} writes took the SRAM while its reader asked for it")

    # Stretches of one SRAM holding the narrow partial words, complete ones only
    stretches = []
    first = None
    for cycle in range(start + 2, end + 1):
        if cycle not in narrow_side or cycle - 1 not in narrow_side:
            continue
        if narrow_side[cycle] != narrow_side[cycle - 1] and narrow_side[cycle - 1] is not None:
            if first is not None:
                stretches.append((first, cycle - first, narrow_side[cycle - 1]))
            first = cycle
    narrow_closes = [cycle for cycle in range(start + 1, end + 1)
                     if cycle in values and any((values[cycle]["column_closes"] >> column) & 1 for column in narrow)]
    report.append("  stretches of one SRAM holding the narrow partial words: "
                  + ", ".join(f"{count} of {length} cycles"
                              for length, count in sorted(Counter(length for _, length, _ in stretches).items())))

    # Holds against the latest narrow page close before each
    holds = []
    cycle = start + 1
    while cycle <= end:
        if not lane_state(segment, cycle, lane, lane_fields, values):
            begin = cycle
            while cycle <= end and not lane_state(segment, cycle, lane, lane_fields, values):
                cycle += 1
            holds.append((begin, cycle))
        cycle += 1
    pages = Counter(column for cycle in narrow_closes for column in narrow if (values[cycle]["column_closes"] >> column) & 1)
    report.append(f"  pages closed by the narrow columns: "
                  + ", ".join(f"column {column}: {count}" for column, count in sorted(pages.items()))
                  + f"; {len(holds)} holds of "
                  + ", ".join(f"{count} x {length}" for length, count in
                              sorted(Counter(finish - begin for begin, finish in holds).items())) + " cycles")
    owed = []
    for begin, finish in holds:
        before = [close for close in narrow_closes if close <= begin]
        if not before:
            continue
        close = before[-1]
        busy = narrow_side[close]
        reads = sum(values[cycle][f"read_{busy}"] for cycle in range(close, finish) if cycle in values)
        idle = Counter(sides[busy][cycle] for cycle in range(close, finish)
                       if cycle in sides[busy] and sides[busy][cycle].startswith("idle"))
        other = Counter(sides[1 - busy][cycle] for cycle in range(close, finish)
                        if cycle in sides[1 - busy] and sides[1 - busy][cycle].startswith("idle"))
        owed.append((begin - close, finish - begin, reads, values[close][f"buffered_{busy}"], sum(idle.values()),
                     other.get(f"idle: read-ahead full ({READ_AHEAD} words)", 0)))
    if owed:
        lost = window - all_entries
        writes = sum(values[cycle]["write_0"] + values[cycle]["write_1"] for cycle in values)
        share = writes / (2 * window)
        deadline = min(item[0] for item in owed)
        needed = max(item[2] for item in owed)
        report.append(f"  from a narrow close to the hold: {deadline} to {max(item[0] for item in owed)} cycles; "
                      f"reads of the busy SRAM from the close to the release: {min(item[2] for item in owed)} to "
                      f"{needed}; its read-ahead at the close: at most {max(item[3] for item in owed)} words; "
                      f"its idle cycles meanwhile: {sum(item[4] for item in owed)}; the other SRAM's cycles "
                      f"idle with its read-ahead full meanwhile: {sum(item[5] for item in owed)}")
        report.append(f"  cycles without an entry {lost}, {lost / len(owed):.1f} per hold")
        report.append(f"  writes take {share:.4f} of each SRAM's cycles when split evenly, which leaves "
                      f"{(1 - share) * deadline:.1f} reads in {deadline} cycles against the {needed} owed; "
                      f"without the holds {all_entries / (window - lost):.5f} entries per cycle")
    report.append("")
    return report


def lane_state(segment, cycle, lane, lane_fields, values):
    """em_ready of the lane, from the cache filled on first use."""
    cache = segment.setdefault("em_ready", {})
    if not cache:
        for words in segment["lines"]:
            cache[int(words[0])] = decode(words[2 + lane], lane_fields, False)["em_ready"]
    return cache.get(cycle, 1)


def table(title, counts, total):
    rows = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    width = max([len(title)] + [len(name) for name, _ in rows] + [len("Sum")])
    rule = "=" * width + "  " + "=" * 8 + "  " + "=" * 7
    lines = [rule, f"{title:<{width}}  {'Cycles':>8}  {'Share':>7}", rule]
    for name, count in rows:
        lines.append(f"{name:<{width}}  {count:>8}  {100.0 * count / total:>6.2f}%")
    lines.append(rule)
    lines.append(f"{'Sum':<{width}}  {sum(counts.values()):>8}  {100.0 * sum(counts.values()) / total:>6.2f}%")
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulator output of the probe run")
    parser.add_argument("--trace", required=True, help="trace written by the probe")
    parser.add_argument("--shape", action="append", default=[],
                        help="NAME:E, a rate shape and the level entries per word of its drain bound")
    parser.add_argument("--value-shape", action="append", default=[],
                        help="NAME, a rate shape accounted at the value SRAM ports")
    parser.add_argument("--label", default="", help="revision, for the titles")
    parser.add_argument("--output", required=True, help="file for the tables")
    args = parser.parse_args()
    if not args.shape and not args.value_shape:
        parser.error("give at least one --shape or --value-shape")

    report = []
    failures = []
    windows, records = read_log(args.log)
    top_fields, lane_fields, value_fields, segments = read_segments(args.trace)
    used = -1

    # Shapes in the order in which the testbench ran them, so each takes the next matching start marker
    order = list(records)
    items = args.shape + [f"{name}:value" for name in args.value_shape]
    shapes = sorted(items, key=lambda item: order.index(item.split(":")[0]) if item.split(":")[0] in order else -1)
    for item in shapes:
        name, entries_per_word = item.split(":")
        title = f"{args.label} {name}".strip()
        try:
            if name not in windows or name not in records:
                raise CheckError("no window line in the log")
            bench = windows[name]
            picks = [index for index, segment in enumerate(segments)
                     if index > used and segment["records"] == records[name]]
            if not picks:
                raise CheckError("no start marker in the trace")
            used = picks[0]
            segment = segments[used]
            start, end = find_window(segment, bench["first"], bench["last"], top_fields)
            if entries_per_word == "value":
                if value_fields is None:
                    raise CheckError("the trace has no value port fields")
                report.extend(value_report(title, bench, segment, start, end, top_fields, lane_fields,
                                           value_fields, failures))
                continue
            lane, port, level, closes, falls = account(segment, start, end, top_fields, lane_fields)
        except CheckError as error:
            failures.append(f"{title}: {error}")
            continue

        entries_per_word = int(entries_per_word)
        window = end - start
        port_counts = Counter(port.values())
        level_counts = Counter(level.values())
        entries = port_counts["entry taken"]
        all_entries = entries + port_counts["entry taken by another lane"]
        writes = sum(count for key, count in level_counts.items() if key.startswith("write"))
        reads = sum(count for key, count in level_counts.items() if key.startswith("read"))
        idle = sum(count for key, count in level_counts.items() if key.startswith("idle"))
        bound = Fraction(entries_per_word, entries_per_word + 1)
        bound_cycles = Fraction(entries) / bound

        if sum(port_counts.values()) != window:
            failures.append(f"{title}: lane port categories add up to {sum(port_counts.values())}, "
                            f"the window is {window} cycles")
        if sum(level_counts.values()) != window:
            failures.append(f"{title}: level port categories add up to {sum(level_counts.values())}, "
                            f"the window is {window} cycles")
        if all_entries != bench["entries"]:
            failures.append(f"{title}: {all_entries} entries in the window, the testbench counts {bench['entries']}")
        for key, count in list(port_counts.items()) + list(level_counts.items()):
            if "unexplained" in key and count:
                failures.append(f"{title}: {count} cycles '{key}'")

        report.append(f"{title}: lane {lane}, window cycles {start + 1} to {end} of the trace "
                      f"(after the commit of record {bench['first'] - 1} to the commit of record {bench['last']})")
        report.append(f"  {window} cycles, {all_entries} entries ({entries} in lane {lane}), "
                      f"{all_entries / window:.5f} entries per cycle; testbench {bench['rate']:.5f} "
                      f"over {bench['cycles']:.1f} cycles")
        report.append(f"  drain bound {entries_per_word}/{entries_per_word + 1} = {float(bound):.5f}, "
                      f"{float(bound_cycles):.1f} cycles for these entries; {closes} pages closed, "
                      f"em_ready fell {falls} times")
        report.append("")
        report.extend(table(f"Lane {lane} port, {title}", port_counts, window))
        report.append("")
        report.extend(table(f"Lane {lane} level SRAM port, {title}", level_counts, window))
        report.append("")
        gap = Fraction(window) - bound_cycles
        extra_writes = writes - entries
        extra_reads = Fraction(reads) - Fraction(entries, entries_per_word)
        port_rate = entries / (writes + reads)
        report.append(f"  level SRAM accesses {writes + reads}: {writes} writes ({writes / entries:.4f} per entry), "
                      f"{reads} reads ({entries / reads:.2f} entries per word read)")
        report.append(f"  without the idle cycles: {port_rate:.5f} entries per cycle; "
                      f"the idle cycles cost {port_rate - entries / window:.5f}")
        report.append(f"  cycles over the bound {float(gap):.1f} = writes beyond one per entry {extra_writes}"
                      f" + reads beyond 1/{entries_per_word} per entry {float(extra_reads):.1f}"
                      f" + idle {idle}")
        if gap != extra_writes + extra_reads + idle:
            failures.append(f"{title}: the gap does not split into writes, reads and idle cycles")
        for key, count in sorted(level_counts.items()):
            if key.startswith("idle"):
                report.append(f"  without '{key}': {entries / (window - count):.5f} entries per cycle")
        report.append(f"  per page closed: {window / max(closes, 1):.2f} cycles, {entries / max(closes, 1):.2f} entries,"
                      f" {idle / max(closes, 1):.2f} idle, {reads / max(closes, 1):.2f} reads")
        report.append("")

    with open(args.output, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
