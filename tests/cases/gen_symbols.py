#!/usr/bin/env python3
import argparse
import os
import random
import string

HERE = os.path.dirname(os.path.abspath(__file__))
SEED = 20170
COUNT = 12000

# rough first-letter weights of listed tickers, heavy on S, C, A, M and light on Q, X, Z
FIRST_WEIGHTS = dict(zip(string.ascii_uppercase,
                         [8, 6, 9, 4, 4, 4, 4, 3, 4, 2, 2, 4, 7, 4, 2, 6, 1, 3, 9, 4, 2, 3, 2, 1,
                          1, 1]))
LETTER_WEIGHTS = dict(zip(string.ascii_uppercase,
                          [8, 2, 4, 4, 9, 2, 2, 3, 7, 1, 1, 5, 3, 6, 6, 3, 1, 6, 6, 7, 3, 2, 2, 2,
                           1, 1]))
MONTHS = "FGHJKMNQUVXZ"
QUARTERS = "HMUZ"
CALL_MONTHS = "ABCDEFGHIJKL"
PUT_MONTHS = "MNOPQRSTUVWX"


def letters(rng, count, first=True):
    text = ""
    for position in range(count):
        weights = FIRST_WEIGHTS if position == 0 and first else LETTER_WEIGHTS
        text += rng.choices(list(weights), list(weights.values()))[0]
    return text


def root(rng, lengths, weights):
    return letters(rng, rng.choices(lengths, weights)[0])


def add(found, symbol):
    if 1 <= len(symbol) <= 8 and symbol not in found:
        found[symbol] = None


def equities(rng, count):
    found = {}
    while len(found) < count:
        base = root(rng, [1, 2, 3, 4], [1, 10, 40, 49])
        draw = rng.random()
        if draw < 0.04 and len(base) <= 4:
            for share_class in "AB"[:rng.choice([1, 2])]:
                add(found, base + "." + share_class)
            if rng.random() < 0.5:
                add(found, base)
        elif draw < 0.10 and len(base) == 4:
            add(found, base)
            for suffix in rng.sample("WUR", rng.choice([1, 2, 3])):
                add(found, base + suffix)
        elif draw < 0.13 and len(base) == 4:
            add(found, base + rng.choice("FYQ"))
        else:
            add(found, base)
    return list(found)[:count]


def options(rng, count):
    found = {}
    while len(found) < count:
        name = root(rng, [1, 2, 3], [2, 10, 30])
        years = rng.choice([1, 2, 3])
        first_year = rng.randrange(10)
        centre = rng.randrange(4, 22)
        width = rng.randrange(4, 12)
        for year in range(first_year, first_year + years):
            months = rng.sample(range(12), rng.choice([3, 4, 6, 12]))
            for month in months:
                for strike in range(max(0, centre - width), min(26, centre + width)):
                    strike_code = string.ascii_uppercase[strike]
                    add(found, "%s%d%s%s" % (name, year % 10, CALL_MONTHS[month], strike_code))
                    add(found, "%s%d%s%s" % (name, year % 10, PUT_MONTHS[month], strike_code))
    return list(found)[:count]


def futures(rng, count):
    found = {}
    while len(found) < count:
        name = root(rng, [1, 2, 3], [3, 30, 20])
        cycle = rng.choice([MONTHS, QUARTERS, "GJMQVZ", "HKNUZ"])
        year_digits = rng.choice([1, 1, 1, 2])
        first_year = rng.randrange(10)
        contracts = []
        for year in range(first_year, first_year + rng.choice([1, 2, 3, 5])):
            for month in cycle:
                code = "%0*d" % (year_digits, year % (10 ** year_digits))
                contracts.append(month + code)
        for contract in contracts:
            add(found, name + contract)
        if len(name) + 2 * len(contracts[0]) <= 8:
            for near, far in zip(contracts, contracts[1:]):
                if rng.random() < 0.6:
                    add(found, name + near + far)
    return list(found)[:count]


def numeric(rng, count):
    found = {}
    markets = [(4, 1301, 9999), (5, 1, 9999), (6, 600000, 605999), (6, 1, 3999),
               (6, 300001, 301600), (6, 688001, 689000)]
    while len(found) < count:
        digits, low, high = rng.choice(markets)
        start = rng.randrange(low, high)
        for code in range(start, min(high, start + rng.randrange(20, 400))):
            if rng.random() < 0.7:
                add(found, "%0*d" % (digits, code))
    return list(found)[:count]


LISTS = {
    "equities": (equities, "tickers of 1 to 4 weighted capitals, about 4% with share classes "
                           "(.A, .B), 4-letter roots with unit, warrant and right suffixes "
                           "(U, W, R) and some with a fifth letter F, Y or Q"),
    "options": (options, "option roots of 1 to 3 capitals, a year digit, a month code (A to L "
                         "calls, M to X puts) and a strike code letter, in chains of 3 to 12 "
                         "months and contiguous strikes"),
    "futures": (futures, "future roots of 1 to 3 capitals with month codes F to Z in monthly or "
                         "quarterly cycles, 1- or 2-digit years over 1 to 5 years, and calendar "
                         "spreads of neighbouring contracts where they fit 8 bytes"),
    "numeric": (numeric, "numeric codes of 4, 5 and 6 digits in dense runs from the ranges "
                         "1301-9999, 00001-09999, 600000-605999, 000001-003999, 300001-301600 and "
                         "688001-689000"),
}


def main():
    parser = argparse.ArgumentParser(description="write the symbol lists of the placement trials")
    parser.add_argument("--count", type=int, default=COUNT)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=HERE)
    arguments = parser.parse_args()

    for offset, (name, (generate, rule)) in enumerate(LISTS.items()):
        rng = random.Random(arguments.seed + offset)
        symbols = generate(rng, arguments.count)
        path = os.path.join(arguments.out, "symbols_%s.txt" % name)
        with open(path, "w") as out:
            out.write("# made by tests/cases/gen_symbols.py (seed %d): %s\n"
                      % (arguments.seed + offset, rule))
            out.write("\n".join(symbols) + "\n")
        print("%-10s %6d symbols  %s" % (name, len(symbols), path))


if __name__ == "__main__":
    main()
