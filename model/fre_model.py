"""Reference model of the record update, the verdict and the command word."""

from dataclasses import dataclass, field

CODE_ACCEPTED = 0
CODE_OVERLAP = 1
CODE_OUT_OF_RANGES = 2
CODE_COMPLETE = 3

CODE_NAMES = {
    CODE_ACCEPTED: "accepted",
    CODE_OVERLAP: "overlap",
    CODE_OUT_OF_RANGES: "out_of_ranges",
    CODE_COMPLETE: "complete",
}
CODE_VALUES = {name: code for code, name in CODE_NAMES.items()}

MAX_RANGES = 3
MAX_FRAGMENTS = 4095
BANKS = 8


@dataclass
class Record:
    ranges: list = field(default_factory=list)
    total: int = 0
    last: bool = False
    overlap: bool = False
    fragments: int = 0

    @classmethod
    def unpack(cls, word):
        count = (word >> 114) & 0x3
        ranges = []
        for slot in range(count):
            start = (word >> (32 * slot)) & 0xFFFF
            end = (word >> (32 * slot + 16)) & 0xFFFF
            ranges.append((start, end))
        return cls(
            ranges=ranges,
            total=(word >> 96) & 0xFFFF,
            last=bool((word >> 112) & 1),
            overlap=bool((word >> 113) & 1),
            fragments=(word >> 116) & 0xFFF,
        )

    def pack(self):
        word = 0
        for slot, (start, end) in enumerate(self.ranges):
            word |= start << (32 * slot)
            word |= end << (32 * slot + 16)
        word |= self.total << 96
        word |= int(self.last) << 112
        word |= int(self.overlap) << 113
        word |= len(self.ranges) << 114
        word |= self.fragments << 116
        return word


@dataclass(frozen=True)
class Outcome:
    record: int
    code: int
    ranges: int
    fragments: int
    last: bool


def update(record, first, end, last):
    """Merge fragment [first, end) into the 128-bit record word."""
    old = Record.unpack(record)
    ranges = old.ranges
    last = bool(last)

    # rule 1
    highest_end = ranges[-1][1] if ranges else 0
    overlap = (
        end <= first
        or any(first < range_end and range_start < end for range_start, range_end in ranges)
        or (old.last and end > old.total)
        or (last and old.last)
        or (last and end < highest_end)
    )
    if overlap:
        kept = Record(list(ranges), old.total, old.last, True, old.fragments)
        return Outcome(kept.pack(), CODE_OVERLAP, len(ranges), old.fragments, old.last)

    # rule 2
    low = first
    high = end
    untouched = []
    for range_start, range_end in ranges:
        if range_end == first or range_start == end:
            low = min(low, range_start)
            high = max(high, range_end)
        else:
            untouched.append((range_start, range_end))
    merged = sorted(untouched + [(low, high)])
    if len(merged) > MAX_RANGES:
        return Outcome(record, CODE_OUT_OF_RANGES, len(ranges), old.fragments, old.last)

    # rule 3
    fragments = min(old.fragments + 1, MAX_FRAGMENTS)
    total = end if last else old.total
    record_last = old.last or last

    # rule 4
    if record_last and merged == [(0, total)]:
        return Outcome(0, CODE_COMPLETE, 1, fragments, True)

    new = Record(merged, total, record_last, old.overlap, fragments)
    return Outcome(new.pack(), CODE_ACCEPTED, len(merged), fragments, record_last)


@dataclass(frozen=True)
class Command:
    context: int
    first: int
    end: int
    last: bool
    tag: int

    @property
    def bank(self):
        return self.context & 0x7

    @property
    def row(self):
        return self.context >> 3

    def pack(self):
        return (
            self.context
            | self.first << 11
            | self.end << 27
            | int(self.last) << 43
            | self.tag << 44
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            context=word & 0x7FF,
            first=(word >> 11) & 0xFFFF,
            end=(word >> 27) & 0xFFFF,
            last=bool((word >> 43) & 1),
            tag=(word >> 44) & 0xFFF,
        )


def verdict_word(tag, context, outcome):
    return (
        tag
        | context << 12
        | outcome.code << 23
        | outcome.ranges << 25
        | outcome.fragments << 27
        | int(outcome.last) << 39
    )


def unpack_verdict(word):
    return {
        "tag": word & 0xFFF,
        "context": (word >> 12) & 0x7FF,
        "code": (word >> 23) & 0x3,
        "ranges": (word >> 25) & 0x3,
        "fragments": (word >> 27) & 0xFFF,
        "last": bool((word >> 39) & 1),
    }


class Records:
    """Every context's record, updated one command at a time in merge order."""

    def __init__(self):
        self.words = {}

    def clear(self):
        self.words.clear()

    def apply(self, command):
        if isinstance(command, int):
            command = Command.unpack(command)
        outcome = update(self.words.get(command.context, 0), command.first, command.end, command.last)
        self.words[command.context] = outcome.record
        return verdict_word(command.tag, command.context, outcome)
