#!/usr/bin/env python3
"""Directed cases from the Murphi counterexamples, and their replay."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fre_cycle as fc  # noqa: E402
import fre_model as fm  # noqa: E402

# two contexts of bank 5
CONTEXTS = (0x015, 0x01D)
BASE_OFFSET = (0, 1000)
LINK = 0
# A command sent in cycle t sits in the lane register in cycle t + 3, which is
# the cycle of the bank model's rule that brings it into the queue.
FIRST_SEND = 4
EXTRA_COMMANDS = 4


def arrivals_from_trace(text):
    arrivals = [int(value) for value in re.findall(r'Rule "cycle", arrival: (\d+) fired', text)]
    if not arrivals:
        raise SystemExit("no counterexample trace found")
    return arrivals


def case_from_arrivals(title, arrivals, watch_starved):
    """One link sends the model's arrivals, then a few more of the last context."""
    sends = []
    counts = [0, 0]
    cycle = FIRST_SEND
    last_context = 0
    for arrival in arrivals + [None] * (EXTRA_COMMANDS if watch_starved else 0):
        index = last_context if arrival is None else arrival
        if index < len(CONTEXTS):
            first = BASE_OFFSET[index] + 10 * counts[index]
            counts[index] += 1
            sends.append((cycle, CONTEXTS[index], first, first + 10))
            last_context = index
        cycle += 1

    records = fm.Records()
    lines = [f"# {title}", "# send cycle link context first end last tag"]
    expects = []
    for tag, (cycle, context, first, end) in enumerate(sends):
        lines.append(f"send {cycle} {LINK} {context:#05x} {first} {end} 0 {tag}")
        verdict = fm.unpack_verdict(records.apply(fm.Command(context, first, end, False, tag)))
        expects.append(f"expect {tag} {fm.CODE_NAMES[verdict['code']]} {verdict['ranges']} "
                       f"{verdict['fragments']} {int(verdict['last'])}")
    lines.append("# expect tag code ranges fragments last, in merge order for each context")
    lines += expects
    if watch_starved:
        # the first command of the second context after the first context's
        # stream has started is the one the model saw waiting
        tags = [tag for tag, send in enumerate(sends) if send[1] == CONTEXTS[1]]
        lines.append("# passes tag limit")
        lines.append(f"passes {tags[0]} 2")
    return "\n".join(lines) + "\n"


def format_case(title, notes, sends, events=(), delay=None):
    """Case text for commands to fresh contexts, one command each."""
    lines = [f"# {title}"] + [f"# {note}" for note in notes]
    if delay is not None:
        lines.append(f"verdict_credit_delay {delay}")
    for event in events:
        lines.append(" ".join(str(word) for word in event))
    lines.append("# send cycle link context first end last tag")
    expects = []
    for tag, (cycle, link, context) in enumerate(sends):
        lines.append(f"send {cycle} {link} {context:#05x} 0 10 0 {tag}")
        expects.append(f"expect {tag} accepted 1 1 0")
    lines.append("# expect tag code ranges fragments last")
    return "\n".join(lines + expects) + "\n"


def link_cases():
    """The link model's counterexamples, placed in time on the real engine."""
    cases = {}

    cases["bist_idle_link.txt"] = format_case(
        "A BIST run on an idle link returns no command credits",
        ["The core holds all four credits when the run starts. Any credit pulse after",
         "it takes the core above four, which the replaying core must flag."],
        [(10500 + index, 0, 0x100 + 9 * index) for index in range(8)],
        events=[("bist", 10)],
    )

    cases["bist_lane.txt"] = format_case(
        "BIST starts while a command sits in the lane register",
        ["The command is sent in cycle 10 and is in the lane register in cycle 13,",
         "when the BIST start reaches the core domain. The drain must wait for it.",
         "Sweep the start over cycles 11 to 15 where the ring latency is not exact."],
        [(10, 0, 0x0A3)] + [(10500 + index, 0, 0x0A3 + 8 * (index + 1)) for index in range(4)],
        events=[("bist", 13)],
    )

    cases["bist_verdict_credits.txt"] = format_case(
        "Verdict credits returned during a BIST run are counted",
        ["Four verdicts leave while the run is draining and the core returns their",
         "credits 40 cycles later, in the run. Without them the last four commands",
         "get no verdict."],
        [(4 + index, 0, 0x040 + index) for index in range(4)]
        + [(10500 + index, 0, 0x140 + index) for index in range(4)],
        events=[("bist", 12)],
        delay=40,
    )
    return cases


def parse_case(text):
    sends = []
    expects = []
    passes = []
    events = {}
    delay = 1
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "bist":
            events[int(words[1])] = ("bist",)
        elif words[0] == "reset":
            events[int(words[1])] = ("reset", int(words[2]))
        elif words[0] == "verdict_credit_delay":
            delay = int(words[1])
        elif words[0] == "send":
            cycle, link, context, first, end, last, tag = (int(word, 0) for word in words[1:8])
            sends.append((cycle, link, fm.Command(context, first, end, bool(last), tag)))
        elif words[0] == "expect":
            tag = int(words[1])
            expects.append((tag, fm.CODE_VALUES[words[2]], int(words[3]), int(words[4]), bool(int(words[5]))))
        elif words[0] == "passes":
            passes.append((int(words[1]), int(words[2])))
        else:
            raise SystemExit(f"unknown line: {line}")
    return sends, expects, passes, events, delay


def replay(text, bug=""):
    """Run a case through the cycle model; returns a list of failures."""
    sends, expects, passes, events, delay = parse_case(text)
    traffic = fc.ListTraffic(sends, events)
    engine = fc.Engine(fc.Config(bug=bug, verdict_credit_delay=delay), traffic)
    last_event = max(events, default=0)
    for _ in range(40000):
        engine.step()
        if traffic.done() and engine.idle() and engine.cycle > last_event:
            break
    failures = list(engine.errors)
    by_tag = {}
    order = []
    for cycle, port, word, entry in engine.verdicts:
        verdict = fm.unpack_verdict(word)
        by_tag[verdict["tag"]] = verdict
        order.append((verdict["tag"], entry.sent))
    sent_cycle = {command.tag: cycle for cycle, _, command in sends}
    context_of = {command.tag: command.context for _, _, command in sends}

    for tag, code, ranges, fragments, last in expects:
        verdict = by_tag.get(tag)
        if verdict is None:
            failures.append(f"no verdict for tag {tag}")
            continue
        got = (verdict["code"], verdict["ranges"], verdict["fragments"], verdict["last"])
        if got != (code, ranges, fragments, last):
            failures.append(f"tag {tag}: got {fm.CODE_NAMES[got[0]]} {got[1:]}, "
                            f"expected {fm.CODE_NAMES[code]} {(ranges, fragments, last)}")
    for context in set(context_of.values()):
        expected = [tag for tag, *_ in expects if context_of[tag] == context]
        seen = [tag for tag, _ in order if context_of.get(tag) == context]
        if seen != expected:
            failures.append(f"context {context:#x}: verdict order {seen}, expected {expected}")
    for tag, limit in passes:
        tags = [seen_tag for seen_tag, _ in order]
        if tag not in tags:
            continue
        ahead = [seen_tag for seen_tag in tags[:tags.index(tag)] if sent_cycle[seen_tag] > sent_cycle[tag]]
        if len(ahead) > limit:
            failures.append(f"tag {tag} passed by {len(ahead)} younger commands {ahead}, limit {limit}")
    return failures


# each case and the broken cycle model variant that it must catch
CASE_BUGS = {
    "bank_forward_from_write.txt": "forward_from_write",
    "bank_forward_limit.txt": "no_forward_limit",
    "bist_idle_link.txt": "grant_after_bist",
    "bist_lane.txt": "drain_ignores_lane",
    "bist_verdict_credits.txt": "verdict_credit_lost_in_bist",
}


def check_all(directory):
    failures = 0
    for name, bug in CASE_BUGS.items():
        path = Path(directory, name)
        if not path.exists():
            print(f"{name}: missing")
            failures += 1
            continue
        text = path.read_text()
        good = replay(text)
        broken = replay(text, bug)
        print(f"{name}: {'pass' if not good else 'FAIL'} as designed, "
              f"{'caught' if broken else 'NOT caught'} with {bug}")
        for failure in good:
            print(f"  {failure}")
        failures += bool(good) + (not broken)
    print(f"{2 * len(CASE_BUGS) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    every = sub.add_parser("check", help="replay every case, as designed and broken")
    every.add_argument("directory")
    links = sub.add_parser("links", help="write the cases from the link model")
    links.add_argument("directory")
    make = sub.add_parser("make", help="write a case from a bank model counterexample")
    make.add_argument("trace")
    make.add_argument("output")
    make.add_argument("--title", required=True)
    make.add_argument("--passes", action="store_true")
    run = sub.add_parser("replay", help="replay a case through the cycle model")
    run.add_argument("case")
    run.add_argument("--bug", default="")
    run.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    if args.action == "check":
        return check_all(args.directory)
    if args.action == "links":
        for name, text in link_cases().items():
            Path(args.directory, name).write_text(text)
        return 0
    if args.action == "make":
        arrivals = arrivals_from_trace(Path(args.trace).read_text())
        Path(args.output).write_text(case_from_arrivals(args.title, arrivals, args.passes))
        return 0

    failures = replay(Path(args.case).read_text(), args.bug)
    name = Path(args.case).name + (f" with {args.bug}" if args.bug else "")
    for failure in failures[:8]:
        print(f"  {failure}")
    if len(failures) > 8:
        print(f"  and {len(failures) - 8} more")
    if args.expect_fail:
        print(f"{name}: {'caught' if failures else 'NOT caught'}")
        return 0 if failures else 1
    print(f"{name}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
