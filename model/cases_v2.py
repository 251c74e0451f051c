"""Test cases for the run-length coded levels of the second stepping."""

import random

from model.cases import Case, null_columns, random_value
from model.lanes_v2 import MAX_RUN
from model.schema import Group, Leaf, OPTIONAL, REPEATED, REQUIRED, Schema


def run_saturation():
    rng = random.Random(4001)
    identifier = Leaf("id", REQUIRED, 16, lane=1, column=0)
    sparse = Leaf("x", OPTIONAL, 8, lane=0, column=0)
    case = Case("run_saturation", Schema(Group("root", REQUIRED, [identifier, sparse])))

    # Column 0.0 sees 4,200 equal nulls, more than one run and one page can count
    for number in range(MAX_RUN + 105):
        case.add({"id": number & 0xFFFF})
    for number in range(100):
        case.add({"id": number, "x": random_value(rng, sparse)})
    return case


def run_across_close():
    rng = random.Random(4002)
    wide = Leaf("v", REPEATED, 64, signed=True, lane=2, column=0)
    pairs = Leaf("w", REPEATED, 8, lane=2, column=1)
    steady = Leaf("c", OPTIONAL, 64, lane=2, column=2)
    widest = Leaf("d", REPEATED, 32, lane=3, column=3, level_bits=(5, 5))
    triples = Leaf("t", REPEATED, 16, lane=3, column=4, level_bits=(5, 5))
    case = Case("run_across_close", Schema(Group("root", REQUIRED, [wide, pairs, steady, widest, triples])))

    # Column 2.0 closes on values inside a run of rep 1, 2.2 closes on values with its pair
    # unchanged, and 2.1 and 3.3 start a run with every entry, so they close on their level words.
    # The lists of three in 3.4 give a run of two after every entry slot, so some runs meet the end
    # of a word where their slot cannot grow and go on in a new slot.
    for _ in range(120):
        case.add({"v": [random_value(rng, wide) for _ in range(10)],
                  "w": [random_value(rng, pairs) for _ in range(2)],
                  "c": random_value(rng, steady),
                  "d": [random_value(rng, widest) for _ in range(2)],
                  "t": [random_value(rng, triples) for _ in range(3)]})
    return case


def run_flush():
    rng = random.Random(4003)
    present = Leaf("p", OPTIONAL, 8, lane=0, column=2)
    listed = Leaf("l", REPEATED, 16, lane=1, column=2)
    absent = Leaf("n", OPTIONAL, 32, lane=3, column=1)
    plain = Leaf("r", REQUIRED, 32, lane=3, column=2)
    root = Group("root", REQUIRED, [present, listed, Group("g", OPTIONAL, [absent]), plain])
    case = Case("run_flush", Schema(root))

    # The closing flush finds an open run in every column: 295 present entries in 0.2, the
    # rep 1 tail of a list in 1.2 and 295 nulls in 3.1
    for number in range(295):
        length = 5 if number == 294 else 1 + number % 3
        case.add({"p": random_value(rng, present),
                  "l": [random_value(rng, listed) for _ in range(length)],
                  "r": random_value(rng, plain)})
    return case


def run_one_page():
    rng = random.Random(4004)
    leaves = [
        Leaf("a", OPTIONAL, 64, lane=0, column=3),
        Leaf("b", REQUIRED, 32, signed=True, lane=1, column=3, level_bits=(5, 5)),
        Leaf("c", OPTIONAL, 1, lane=2, column=4),
        Leaf("e", OPTIONAL, 16, lane=3, column=5),
    ]
    case = Case("run_one_page", Schema(Group("root", REQUIRED, leaves)))

    # Every entry of a column has the same pair, so every page is one run, and column 3.5
    # holds nulls alone
    for _ in range(200):
        case.add({leaf.name: random_value(rng, leaf) for leaf in leaves[:3]})
    return case


def run_latency():
    rng = random.Random(4005)
    first = Leaf("a", REQUIRED, 32, lane=1, column=2)
    second = Leaf("b", OPTIONAL, 64, lane=2, column=3)
    third = Leaf("c", OPTIONAL, 8, lane=0, column=1)
    case = Case("run_latency", Schema(Group("root", REQUIRED, [first, second, third])))

    # One beat a record. Its two nulls only extend the open runs of 2.3 and 0.1, so their
    # commit waits for a rewrite of a level word that is already in SRAM.
    for _ in range(150):
        case.add({"a": random_value(rng, first)}, single=True)
    return case


def run_refill():
    rng = random.Random(4006)
    leaf = Leaf("v", REPEATED, 32, lane=0, column=2, level_bits=(4, 4))
    case = Case("run_refill", Schema(Group("root", REQUIRED, [Group("g", REPEATED, [leaf])])))

    # Lists of two in a list of 20, so the pair goes (0,2), (2,2), (1,2), (2,2) and every entry of
    # column 0.2 starts a run. With 8 bits of levels a page closes on its 70 entry slots with 14 of
    # its 84 value slots free, and the next page refills the bank of the page before.
    for _ in range(28):
        case.add({"g": [{"v": [random_value(rng, leaf) for _ in range(2)]} for _ in range(20)]})
    return case


def run_close_ahead():
    rng = random.Random(4009)
    byte = Leaf("v", REPEATED, 8, lane=0, column=2, level_bits=(2, 2))
    case = Case("run_close_ahead", Schema(Group("root", REQUIRED, [byte])))

    def add(length):
        case.add({"v": [random_value(rng, byte) for _ in range(length)]})

    # Lists of one and three give runs of two of (0,1) and (1,1) in turn, a run slot of 17 bits each
    # with 4 bits of levels, and 8 entries in each of the first nine run words. The last word starts
    # with a run of one, so its run slots grow at bits 5, 22 and 39 and the entry slot that starts at
    # bit 56 closes the page five entries after its slot end first passes bit 11 of that word.
    for _ in range(8):
        for _ in range(18):
            add(1)
            add(3)
        for length in (3, 1, 3, 1):
            add(length)
    return case


def run_null_columns():
    # The null_columns shape on lane 0, short: the four nulls of each empty item extend the open runs
    # of the four columns in turn, and each rewrites its level word within two cycles, so the level
    # SRAM's port is busy in nearly every cycle
    return null_columns("run_null_columns", lane=0, seed=4007, minimum_entries=3388)


def second_stepping_cases():
    return [
        run_saturation(),
        run_across_close(),
        run_flush(),
        run_one_page(),
        run_latency(),
        run_refill(),
        run_close_ahead(),
        run_null_columns(),
    ]
