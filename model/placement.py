#!/usr/bin/env python3
import argparse
import os
import random
import statistics
import sys
from collections import deque
from multiprocessing import Pool

import rdr_model as rdr

CASES = os.path.join(rdr.ROOT, "tests", "cases")
LISTS = ("equities", "options", "futures", "numeric")
FIRM_SCHEMES = ("sequential", "scattered", "dense")
SLOTS = rdr.BANKS * rdr.WAYS * rdr.DEPTH
FIXED_LIMIT = 3


# keys and their slots

def read_symbols(name):
    with open(os.path.join(CASES, "symbols_%s.txt" % name)) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("#")]


def firm_pairs(scheme, num_segments, firms=400):
    if scheme == "sequential":
        ids = range(1, firms + 1)
    elif scheme == "scattered":
        ids = random.Random(firms).sample(range(1, 1 << 16), firms)
    else:
        ids = range(1, SLOTS // num_segments + 1)
    return [(segment, firm) for firm in ids for segment in range(num_segments)]


def slot_index(bank, way, address):
    return (bank * rdr.WAYS + way) * rdr.DEPTH + address


def instrument_slots(hashes, symbols):
    buckets, choices = [], []
    for symbol in symbols:
        bank, addresses = hashes.instrument_slots(rdr.ticker_key(symbol))
        buckets.append(bank * rdr.DEPTH + addresses[0])
        choices.append([slot_index(bank, way, address) for way, address in enumerate(addresses)])
    return buckets, choices


def permission_slots(hashes, pairs):
    buckets, choices = [], []
    for segment, firm in pairs:
        bank, addresses = hashes.permission_slots(segment, firm)
        buckets.append(bank * rdr.DEPTH + addresses[0])
        choices.append([slot_index(bank, way, address) for way, address in enumerate(addresses)])
    return buckets, choices


# old plan, four ways at one bucket

def fixed_fill(buckets, order):
    count = [0] * (rdr.BANKS * rdr.DEPTH)
    for placed, item in enumerate(order):
        if count[buckets[item]] == FIXED_LIMIT:
            return placed
        count[buckets[item]] += 1
    return len(order)


# per-way indices with moves

class Placement:
    def __init__(self, choices, search):
        self.choices = choices
        self.search = search
        self.owner = [-1] * SLOTS
        self.moves = 0

    def put(self, item, slot):
        self.owner[slot] = item

    def insert(self, item):
        choices = self.choices[item]
        for slot in choices:
            if self.owner[slot] < 0:
                self.put(item, slot)
                return True

        # breadth-first search for the shortest chain of moves to a free slot
        parent = {slot: None for slot in choices}
        queue = deque(choices)
        visited = 0
        while queue and visited < self.search:
            slot = queue.popleft()
            visited += 1
            for target in self.choices[self.owner[slot]]:
                if target in parent:
                    continue
                parent[target] = slot
                if self.owner[target] < 0:
                    self.shift(parent, target)
                    self.put(item, self.landing)
                    return True
                queue.append(target)
        return False

    def shift(self, parent, target):
        while parent[target] is not None:
            source = parent[target]
            self.owner[target] = self.owner[source]
            self.moves += 1
            target = source
        self.landing = target


def moving_fill(choices, order, search):
    placement = Placement(choices, search)
    for placed, item in enumerate(order):
        if not placement.insert(item):
            return placed, placement.moves
    return len(order), placement.moves


def placed_live(choices, rng, search, count):
    placement = Placement(list(choices), search)
    live = rng.sample(range(len(choices)), count)
    if not all(placement.insert(item) for item in live):
        return None, live
    return placement, live


def rule5_any_moves(choices, rng, search, live_count, staged_count):
    placement, live = placed_live(choices, rng, search, live_count)
    if placement is None:
        return False
    for original in rng.sample(live, staged_count):
        placement.choices.append(placement.choices[original])
        if not placement.insert(len(placement.choices) - 1):
            return False
    return True


def free_alternates(placement, items):
    return [[slot for slot in placement.choices[item] if placement.owner[slot] < 0]
            for item in items]


def assignment(items, free):
    # largest matching of items to free slots, grown one augmenting path at a time
    taken = {}
    for position in range(len(items)):
        stack = [position]
        choices = [iter(free[position])]
        via = []
        seen = set()
        while stack:
            slot = next(choices[-1], None)
            if slot is None:
                stack.pop()
                choices.pop()
                if via:
                    via.pop()
                continue
            if slot in seen:
                continue
            seen.add(slot)
            if slot in taken:
                via.append(slot)
                stack.append(taken[slot])
                choices.append(iter(free[taken[slot]]))
                continue
            taken[slot] = stack[-1]
            for level, step in enumerate(via):
                taken[step] = stack[level]
            break
    return {items[position]: slot for slot, position in taken.items()}


# replacements under the epoch rules

def replace_over_epochs(placement, originals, search):
    # an epoch stages every replacement that finds a slot free in both versions and, for each
    # of the rest, moves one record aside, whose old slot is cleared after the flip
    pending = list(originals)
    epochs = 0
    first = 0
    busiest = 0
    while pending and epochs < 8:
        epochs += 1
        assigned = assignment(pending, free_alternates(placement, pending))
        used = set(assigned.values())
        moves = []
        for item in pending:
            if item not in assigned:
                hop = last_hop(placement, item, used, assigned, search)
                if hop:
                    used.add(hop[1])
                    moves.append(hop)
        if epochs == 1:
            first = len(assigned)
        busiest = max(busiest, len(assigned) + len(moves))

        for item, slot in assigned.items():
            own = next(old for old in placement.choices[item] if placement.owner[old] == item)
            placement.owner[own] = -1
            placement.owner[slot] = item
        for source, target in moves:
            placement.owner[target] = placement.owner[source]
            placement.owner[source] = -1
        pending = [item for item in pending if item not in assigned]
    return first, (epochs if not pending else None), busiest


def last_hop(placement, item, used, assigned, search):
    start = [slot for slot in placement.choices[item] if placement.owner[slot] != item]
    if any(placement.owner[slot] in assigned for slot in start):
        return None
    parent = {slot: None for slot in start}
    queue = deque(start)
    visited = 0
    while queue and visited < search:
        slot = queue.popleft()
        visited += 1
        for target in placement.choices[placement.owner[slot]]:
            if target in parent:
                continue
            parent[target] = slot
            if placement.owner[target] < 0 and target not in used:
                return slot, target
            if placement.owner[target] not in assigned:
                queue.append(target)
    return None


def rule5_one_epoch(choices, seed, search, live_count, staged_count):
    placement, live = placed_live(choices, random.Random(seed), search, live_count)
    if placement is None:
        return None
    rng = random.Random(seed + 1)
    blocked = sum(1 for slots in free_alternates(placement, live) if not slots)
    originals = rng.sample(live, staged_count)
    first, epochs, busiest = replace_over_epochs(placement, originals, search)
    return blocked, first, epochs, busiest


# trials

def trial(job):
    table, name, seed, arguments = job
    hashes = rdr.Hashes()
    if table == "instrument":
        buckets, choices = instrument_slots(hashes, read_symbols(name))
    else:
        buckets, choices = permission_slots(hashes, firm_pairs(name, arguments.segments))
    order = list(range(len(choices)))
    random.Random(seed).shuffle(order)

    fixed = fixed_fill(buckets, order)
    search = arguments.search
    moving, moves = moving_fill(choices, order, search)
    any_moves = rule5_any_moves(choices, random.Random(seed), search, arguments.live,
                                arguments.staged)
    one_epoch = rule5_one_epoch(choices, seed, search, arguments.live, arguments.staged)
    return (table, name, len(choices)), (fixed, moving, moves, any_moves, one_epoch)


def summary(values):
    return "%d / %d" % (min(values), round(statistics.median(values)))


def main():
    parser = argparse.ArgumentParser(description="placement trials of the instrument and "
                                                 "permission tables")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--search", type=int, default=4000,
                        help="slots visited in one search for a chain of moves")
    parser.add_argument("--live", type=int, default=4096)
    parser.add_argument("--staged", type=int, default=1024)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    arguments.segments = rdr.read_num_segments()

    jobs = [(table, name, seed, arguments)
            for table, names in (("instrument", LISTS), ("permission", FIRM_SCHEMES))
            for name in names for seed in range(arguments.seeds)]
    with Pool(arguments.jobs) as pool:
        results = pool.map(trial, jobs)
    groups = {}
    for group, row in results:
        groups.setdefault(group, []).append(row)

    print("NUM_SEGMENTS %d, %d seeds, search %d slots, %d live, %d staged"
          % (arguments.segments, arguments.seeds, arguments.search, arguments.live,
             arguments.staged))
    print()
    print("records placed before the first failure (min / median)")
    print("%-10s %-10s %6s  %11s  %11s  %9s  %8s" % (
        "table", "list", "keys", "fixed", "per-way", "moves/rec", "rule 5"))
    for (table, name, keys), rows in groups.items():
        fixed, moving, moves, any_moves, _ = zip(*rows)
        print("%-10s %-10s %6d  %11s  %11s  %9.2f  %3d / %-3d" % (
            table, name, keys, summary(fixed), summary(moving), sum(moves) / sum(moving),
            sum(any_moves), len(rows)))

    print()
    print("replacements under the epoch rules (first epoch min / median, others max)")
    print("%-10s %-10s  %7s  %11s  %6s  %7s" % (
        "table", "list", "blocked", "first epoch", "epochs", "busiest"))
    for (table, name, keys), rows in groups.items():
        epochs = [row[4] for row in rows]
        if None in epochs:
            print("%-10s %-10s  live records did not place" % (table, name))
            continue
        blocked, first, count, busiest = zip(*epochs)
        worst = "-" if None in count else str(max(count))
        print("%-10s %-10s  %7d  %11s  %6s  %7d" % (
            table, name, max(blocked), summary(first), worst, max(busiest)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
