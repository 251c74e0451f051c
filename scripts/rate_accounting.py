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
    with open(path) as trace:
        top_fields = field_layout(trace.readline(), "top")
        lane_fields = field_layout(trace.readline(), "lane")
        current = None
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "start":
                current = {"cycle": int(words[1]), "records": int(words[2]), "lines": []}
                segments.append(current)
            elif words[0] == "reset":
                current = None
            elif current is not None:
                current["lines"].append(words)
    return top_fields, lane_fields, segments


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


def account(segment, start, end, top_fields, lane_fields):
    # History from REFILL_CYCLES before the window, so every look-back lands on a traced cycle
    history_start = start - REFILL_CYCLES - WRITE_DELAY
    top = {}
    lanes = {}
    for words in segment["lines"]:
        cycle = int(words[0])
        if history_start <= cycle <= end:
            top[cycle] = decode(words[1], top_fields, cycle > start)
            lanes[cycle] = [decode(words[2 + lane], lane_fields, False) for lane in range(LANES)]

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
    parser.add_argument("--shape", action="append", required=True,
                        help="NAME:E, a rate shape and the level entries per word of its drain bound")
    parser.add_argument("--label", default="", help="revision, for the titles")
    parser.add_argument("--output", required=True, help="file for the tables")
    args = parser.parse_args()

    report = []
    failures = []
    windows, records = read_log(args.log)
    top_fields, lane_fields, segments = read_segments(args.trace)
    used = -1

    # Shapes in the order in which the testbench ran them, so each takes the next matching start marker
    order = list(records)
    shapes = sorted(args.shape, key=lambda item: order.index(item.split(":")[0]) if item.split(":")[0] in order else -1)
    for item in shapes:
        name, entries_per_word = item.split(":")
        entries_per_word = int(entries_per_word)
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
            lane, port, level, closes, falls = account(segment, start, end, top_fields, lane_fields)
        except CheckError as error:
            failures.append(f"{title}: {error}")
            continue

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
