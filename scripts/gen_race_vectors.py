#!/usr/bin/env python3
"""Build the vectors of the SPAN race testbench in tests/cases from the Python model."""

import argparse
import os
import tempfile

import gen_vectors as gv

# bench commands of the race testbench beside those it shares with the top's bench
OP_RACE_START = 0x20
OP_RACE_END = 0x21

FLAG_RACE = 4

SPAN_ADDRESS = 0x014
KV_POSITION = 0x800


class RaceScenario(gv.Scenario):
    """A scenario built twice, once with every racing write taken and once with every one refused."""

    def __init__(self, name, rows, taken):
        super().__init__(name, rows)
        self.taken = taken
        self.q_rows = 0
        self.tries = []

    def row(self, kind, position, head=0, pass_end=0, shape=gv.NORMAL, seed=None):
        if kind == gv.Q:
            self.q_rows += 1
        super().row(kind, position, head, pass_end, shape, seed)

    def race_start(self, address, new, old):
        """Start a write that races the rows sent next; the model sees it only when taken."""
        self.tries.append([self.q_rows, None])
        if self.taken:
            self.model({"op": "write", "addr": address, "data": new})
        self.bench(OP_RACE_START, a=address, b=new, c=old)

    def race_end(self, address, new, old):
        """End the write, then read the register back: new if it was taken, old if refused."""
        self.bench(OP_RACE_END, a=address, b=new, c=old)

    def close_try(self):
        self.tries[-1][1] = self.q_rows


TRIES = 64


def sweep(tries):
    """The row leaves 0 to 31 cycles after the write starts, then 8 to 23 twice
    around where the outcome turns. SPAN goes from 0 to N on even tries and
    from N to 0 on odd ones."""
    for number in range(tries):
        delay = number if number < 32 else 8 + number % 16
        span = 1 + (11 * number) % 40
        old, new = (0, span) if number % 2 == 0 else (span, 0)
        yield number, delay, old, new


def race_q(rows, taken):
    # keys 0 to 71, slot 5 bad: every row sees it with SPAN 0 and none with
    # SPAN 40 or less, so the error bit follows the span as well
    s = RaceScenario("span_q", rows, taken)
    s.setup(chunk_len=72, windows=(0, 1))
    for position in range(72):
        s.row(gv.K, position)
        s.row(gv.V, 300 if position == 5 else position)
    s.wait_ingress()
    s.write(gv.STATUS, KV_POSITION)

    # each try is one block of four Q rows at 64 to 71
    for number, delay, old, new in sweep(TRIES):
        position = 64 + number // 8
        s.write(SPAN_ADDRESS, old)
        s.race_start(SPAN_ADDRESS, new, old)
        s.wait_clk(delay)
        s.queries(position, 1)
        s.race_end(SPAN_ADDRESS, new, old)
        s.close_try()
        s.wait_rows()
    s.write(SPAN_ADDRESS, 0)
    s.status()
    return s


def race_kv(rows, taken):
    # the K row at 64 + n races the write of try n, and its V row and the Q
    # rows at the same position follow. With SPAN 0 the block sees every slot,
    # bad slot 5 included, and with SPAN N only the last N.
    s = RaceScenario("span_kv", rows, taken)
    s.setup(chunk_len=512, windows=(0, 1))
    for position in range(64):
        s.row(gv.K, position)
        s.row(gv.V, 300 if position == 5 else position)
    s.wait_ingress()
    s.write(gv.STATUS, KV_POSITION)

    for number, delay, old, new in sweep(TRIES):
        position = 64 + number
        s.write(SPAN_ADDRESS, old)
        s.race_start(SPAN_ADDRESS, new, old)
        s.wait_clk(delay)
        s.row(gv.K, position)
        s.row(gv.V, position)
        s.race_end(SPAN_ADDRESS, new, old)
        s.queries(position, 1)
        s.close_try()
        s.wait_rows()
    s.write(SPAN_ADDRESS, 0)
    s.status()
    return s


RACES = {
    "span_q": race_q,
    "span_kv": race_kv,
}


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]


def build(out_dir, rows, name, builder):
    words = {}
    expected = {}
    tries = None
    for taken in (True, False):
        scenario = builder(rows, taken)
        with tempfile.TemporaryDirectory() as scratch:
            scenario.build(scratch)
            words[taken] = read_hex(os.path.join(scratch, f"top_{name}_cmd.hex"))
            expected[taken] = read_hex(os.path.join(scratch, f"top_{name}_exp.hex"))
        tries = scenario.tries
    if words[True] != words[False] or len(expected[True]) != len(expected[False]):
        raise ValueError(f"{name}: the two outcomes differ outside the racing rows")

    # every row of a try must tell the outcomes apart, and no other row may
    racing = set()
    for first, stop in tries:
        for index in range(first, stop):
            if expected[True][index] == expected[False][index]:
                raise ValueError(f"{name}: row {index} is the same whichever way its race goes")
            racing.add(index)
    for index, (taken_row, refused_row) in enumerate(zip(expected[True], expected[False])):
        if index not in racing and taken_row != refused_row:
            raise ValueError(f"{name}: row {index} outside a race depends on it")

    flag = FLAG_RACE << 372
    taken_rows = [row | flag if index in racing else row for index, row in enumerate(expected[True])]
    refused_rows = [row | flag if index in racing else row for index, row in enumerate(expected[False])]
    header = "// generated by scripts/gen_race_vectors.py, do not edit\n"
    for suffix, width, lines in (("cmd", 128, words[True]), ("exp", 384, taken_rows), ("alt", 384, refused_rows)):
        with open(os.path.join(out_dir, f"race_{name}_{suffix}.hex"), "w") as stream:
            stream.write(header)
            for word in lines:
                stream.write(f"{word:0{(width + 3) // 4}x}\n")
    return len(words[True]), len(expected[True]), len(racing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(gv.ROOT, "tests", "cases"))
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, builder in RACES.items():
        if args.only and name not in args.only:
            continue
        commands, rows, racing = build(args.out, args.rows, name, builder)
        print(f"race_{name}: {commands} commands, {rows} rows, {racing} of them racing")


if __name__ == "__main__":
    main()
