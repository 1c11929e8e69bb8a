#!/usr/bin/env python3
"""Self-test of the record update reference model."""

import argparse
import importlib.util
import random
import sys
from pathlib import Path

# broken copies of the model that the test must reject
MUTANTS = [
    ("or (last and end < highest_end)", "or False"),
    ("first < range_end and range_start < end", "first < range_end and range_start <= end"),
    ("if len(merged) > MAX_RANGES:", "if len(merged) >= MAX_RANGES:"),
    ("min(old.fragments + 1, MAX_FRAGMENTS)", "min(old.fragments + 1, MAX_FRAGMENTS + 1)"),
    ("if record_last and merged == [(0, total)]:", "if last and merged == [(0, total)]:"),
    ("kept = Record(list(ranges), old.total, old.last, True, old.fragments)",
     "kept = Record(list(ranges), old.total, old.last, old.overlap, old.fragments)"),
    ("return Outcome(0, CODE_COMPLETE, 1, fragments, True)",
     "return Outcome(0, CODE_COMPLETE, 1, old.fragments, True)"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--model", default=str(Path(__file__).with_name("fre_model.py")))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--count", type=int, default=20000)
parser.add_argument("--mutants", help="check that every broken copy, written to this folder, fails")
args = parser.parse_args()

if args.mutants:
    import subprocess
    folder = Path(args.mutants)
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(args.model).read_text()
    caught = 0
    for number, (old, new) in enumerate(MUTANTS, 1):
        if source.count(old) != 1:
            print(f"mutant {number} does not apply: {old}")
            continue
        broken = folder / f"fre_model_mutant{number}.py"
        broken.write_text(source.replace(old, new))
        result = subprocess.run([sys.executable, __file__, "--model", str(broken)],
                                capture_output=True, text=True)
        if result.returncode:
            caught += 1
            print(f"mutant {number} caught: {result.stdout.splitlines()[-1]}")
        else:
            print(f"mutant {number} NOT caught: {new}")
    print(f"{caught} passed, {len(MUTANTS) - caught} failed")
    sys.exit(0 if caught == len(MUTANTS) else 1)

spec = importlib.util.spec_from_file_location("fre_model", args.model)
fm = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fm)

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}: got {got}, expected {expected}")


def run(steps, start=0):
    """Apply (first, end, last) steps to a record and return the outcomes."""
    word = start
    outcomes = []
    for first, end, last in steps:
        outcome = fm.update(word, first, end, last)
        word = outcome.record
        outcomes.append(outcome)
    return word, outcomes


def summary(outcome):
    return (fm.CODE_NAMES[outcome.code], outcome.ranges, outcome.fragments, outcome.last)


def record_of(ranges, total=0, last=False, overlap=False, fragments=0):
    return fm.Record(list(ranges), total, last, overlap, fragments).pack()


# specification example
word, outcomes = run([(100, 200, 0), (0, 100, 0), (200, 300, 1)])
check("example verdicts", [summary(o) for o in outcomes],
      [("accepted", 1, 1, False), ("accepted", 1, 2, False), ("complete", 1, 3, True)])
check("example second record", fm.Record.unpack(outcomes[1].record).ranges, [(0, 200)])
check("example cleared", word, 0)

# ordering example, both orders
word, outcomes = run([(0, 100, 0), (50, 150, 0)])
check("order a verdicts", [o.code for o in outcomes], [fm.CODE_ACCEPTED, fm.CODE_OVERLAP])
check("order a record", fm.Record.unpack(word).ranges, [(0, 100)])
word, outcomes = run([(50, 150, 0), (0, 100, 0)])
check("order b verdicts", [o.code for o in outcomes], [fm.CODE_ACCEPTED, fm.CODE_OVERLAP])
check("order b record", fm.Record.unpack(word).ranges, [(50, 150)])

# rule 1, one case for each condition
base = record_of([(100, 200)], fragments=1)
base_last = record_of([(100, 200)], total=300, last=True, fragments=1)
for name, start, fragment in [
    ("empty fragment", base, (300, 300, 0)),
    ("inverted fragment", base, (300, 250, 0)),
    ("shares first byte", base, (50, 101, 0)),
    ("shares last byte", base, (199, 250, 0)),
    ("inside a range", base, (120, 130, 0)),
    ("past the total", base_last, (250, 301, 0)),
    ("second last fragment", base_last, (200, 300, 1)),
    ("short last fragment", base, (0, 50, 1)),
]:
    outcome = fm.update(start, *fragment)
    old = fm.Record.unpack(start)
    new = fm.Record.unpack(outcome.record)
    check(name, (outcome.code, new.overlap), (fm.CODE_OVERLAP, True))
    check(name + " keeps record", (new.ranges, new.total, new.last, new.fragments),
          (old.ranges, old.total, old.last, old.fragments))
    check(name + " verdict fields", (outcome.ranges, outcome.fragments, outcome.last),
          (len(old.ranges), old.fragments, old.last))

# touching is not sharing
outcome = fm.update(base, 200, 250, 0)
check("touch right", (outcome.code, fm.Record.unpack(outcome.record).ranges),
      (fm.CODE_ACCEPTED, [(100, 250)]))
outcome = fm.update(base, 0, 100, 0)
check("touch left", fm.Record.unpack(outcome.record).ranges, [(0, 200)])
outcome = fm.update(base_last, 200, 300, 0)
check("end at total", (outcome.code, fm.Record.unpack(outcome.record).ranges),
      (fm.CODE_ACCEPTED, [(100, 300)]))
outcome = fm.update(base, 0, 200, 1)
check("last at highest end", outcome.code, fm.CODE_OVERLAP)
outcome = fm.update(base, 200, 200, 1)
check("empty last", outcome.code, fm.CODE_OVERLAP)

# rule 2
three = record_of([(0, 10), (20, 30), (40, 50)], fragments=3)
outcome = fm.update(three, 60, 70, 0)
check("out of ranges", (outcome.code, outcome.record, outcome.ranges, outcome.fragments),
      (fm.CODE_OUT_OF_RANGES, three, 3, 3))
outcome = fm.update(three, 12, 18, 0)
check("out of ranges between", (outcome.code, outcome.record), (fm.CODE_OUT_OF_RANGES, three))
outcome = fm.update(three | 1 << 113, 60, 70, 0)
check("out of ranges keeps overlap", fm.Record.unpack(outcome.record).overlap, True)
outcome = fm.update(three, 10, 20, 0)
check("bridge two ranges", (outcome.code, fm.Record.unpack(outcome.record).ranges, outcome.ranges),
      (fm.CODE_ACCEPTED, [(0, 30), (40, 50)], 2))
outcome = fm.update(three, 50, 60, 0)
check("extend highest", fm.Record.unpack(outcome.record).ranges, [(0, 10), (20, 30), (40, 60)])
two = record_of([(20, 30), (40, 50)], fragments=2)
outcome = fm.update(two, 0, 10, 0)
check("insert below", fm.Record.unpack(outcome.record).ranges, [(0, 10), (20, 30), (40, 50)])
outcome = fm.update(two, 32, 38, 0)
check("insert between", fm.Record.unpack(outcome.record).ranges, [(20, 30), (32, 38), (40, 50)])

# rule 3
outcome = fm.update(0, 10, 20, 1)
new = fm.Record.unpack(outcome.record)
check("last sets total", (outcome.code, new.last, new.total, outcome.last), (fm.CODE_ACCEPTED, True, 20, True))
full = record_of([(0, 10)], fragments=4094)
outcome = fm.update(full, 20, 30, 0)
check("count reaches 4095", outcome.fragments, 4095)
outcome = fm.update(outcome.record, 40, 50, 0)
check("count held at 4095", (outcome.fragments, fm.Record.unpack(outcome.record).fragments), (4095, 4095))
flagged = record_of([(0, 10)], overlap=True, fragments=1)
outcome = fm.update(flagged, 10, 20, 0)
check("accept keeps overlap", fm.Record.unpack(outcome.record).overlap, True)

# rule 4
word, outcomes = run([(50, 100, 1), (0, 50, 0)])
check("last first then fill", [summary(o) for o in outcomes],
      [("accepted", 1, 1, True), ("complete", 1, 2, True)])
check("complete clears", word, 0)
outcome = fm.update(record_of([(0, 50)], total=100, last=True, overlap=True, fragments=2), 50, 100, 0)
check("complete clears overlap", (outcome.code, outcome.record), (fm.CODE_COMPLETE, 0))
outcome = fm.update(0, 0, 100, 1)
check("single complete fragment", summary(outcome), ("complete", 1, 1, True))
outcome = fm.update(record_of([(10, 50)], total=100, last=True, fragments=1), 50, 100, 0)
check("no complete with a gap", (outcome.code, outcome.ranges), (fm.CODE_ACCEPTED, 1))

# words
command = fm.Command(context=0x5A3, first=0x1234, end=0xFEDC, last=True, tag=0xABC)
check("command round trip", fm.Command.unpack(command.pack()), command)
check("command bank and row", (command.bank, command.row), (3, 0xB4))
word = fm.verdict_word(0xABC, 0x5A3, fm.Outcome(0, fm.CODE_OUT_OF_RANGES, 3, 0x123, True))
check("verdict word", word, 0xABC | 0x5A3 << 12 | 2 << 23 | 3 << 25 | 0x123 << 27 | 1 << 39)
check("verdict unpack", fm.unpack_verdict(word)["fragments"], 0x123)
record = fm.Record([(1, 2), (3, 4)], 9, True, False, 7)
check("record round trip", fm.Record.unpack(record.pack()), record)
check("record layout", record.pack(),
      1 | 2 << 16 | 3 << 32 | 4 << 48 | 9 << 96 | 1 << 112 | 2 << 114 | 7 << 116)


class ByteRecord:
    """The same rules stated over sets of received bytes."""

    def __init__(self):
        self.bytes = set()
        self.total = 0
        self.last = False
        self.overlap = False
        self.fragments = 0

    def runs(self):
        result = []
        for byte in sorted(self.bytes):
            if result and result[-1][1] == byte:
                result[-1][1] = byte + 1
            else:
                result.append([byte, byte + 1])
        return [tuple(run) for run in result]

    def apply(self, first, end, last):
        fragment = set(range(first, end))
        if (not fragment or fragment & self.bytes or (self.last and end > self.total)
                or (last and self.last) or (last and self.bytes and max(self.bytes) >= end)):
            self.overlap = True
            return fm.CODE_OVERLAP
        union = self.bytes | fragment
        old_runs = self.runs()
        saved = self.bytes
        self.bytes = union
        if len(self.runs()) > 3:
            self.bytes = saved
            return ("keep", old_runs)
        self.fragments = min(self.fragments + 1, 4095)
        if last:
            self.last = True
            self.total = end
        if self.last and self.bytes == set(range(self.total)):
            return fm.CODE_COMPLETE
        return fm.CODE_ACCEPTED

    def clear(self):
        self.__init__()


rng = random.Random(args.seed)
mismatches = 0
for trial in range(args.count // 8):
    oracle = ByteRecord()
    word = 0
    # odd trials cut one packet into shuffled pieces, so completions are common
    if trial % 2:
        cuts = sorted(rng.sample(range(1, 40), 7))
        pieces = [(a, b, b == 40) for a, b in zip([0] + cuts, cuts + [40])]
        rng.shuffle(pieces)
    else:
        pieces = []
        for step in range(8):
            first = rng.randrange(0, 40)
            end = max(0, min(first + rng.choice([-1, 0, 1, 2, 3, 5, 8, 13]), 48))
            pieces.append((first, end, rng.random() < 0.2))
    for step, (first, end, last) in enumerate(pieces):
        outcome = fm.update(word, first, end, last)
        expected = oracle.apply(first, end, last)
        if isinstance(expected, tuple):
            expected = fm.CODE_OUT_OF_RANGES
        record = fm.Record.unpack(outcome.record)
        if expected == fm.CODE_COMPLETE:
            good = outcome.code == expected and outcome.record == 0 and outcome.fragments == oracle.fragments
            oracle.clear()
        else:
            good = (outcome.code == expected
                    and record.ranges == oracle.runs()
                    and record.last == oracle.last
                    and record.total == oracle.total
                    and record.overlap == oracle.overlap
                    and record.fragments == oracle.fragments
                    and (outcome.ranges, outcome.fragments, outcome.last)
                    == (len(record.ranges), record.fragments, record.last))
        if good:
            passed += 1
        else:
            failed += 1
            mismatches += 1
            if mismatches <= 5:
                print(f"FAIL random trial {trial} step {step}: [{first}, {end}) last {int(last)} "
                      f"gave {fm.CODE_NAMES[outcome.code]} {record}, oracle {expected} {oracle.runs()}")
        word = outcome.record

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
