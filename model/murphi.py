#!/usr/bin/env python3
"""Build and run the Murphi models and their broken variants with rumur."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import cases  # noqa: E402

SIZE_3 = {"PORT_DEPTH": 3, "QUEUE_DEPTH": 3, "EAST_DEPTH": 3, "VERDICT_CREDITS": 3}

# name, source, constants, text the run must fail with (None: must pass)
RUNS = [
    ("link", "link.m", {}, None),
    ("link_size3", "link.m", SIZE_3, None),
    ("link_grant_after_bist", "link.m", {"BUG": 1}, 'invariant "command credits conserved" failed'),
    ("link_credit_lost_in_bist", "link.m", {"BUG": 2}, 'invariant "verdict credits conserved" failed'),
    ("link_drain_ignores_lane", "link.m", {"BUG": 3}, "command reached a bank owned by BIST"),
    ("bank", "bank.m", {}, None),
    ("bank_depth6", "bank.m", {"QUEUE_DEPTH": 6}, None),
    ("bank_contexts3", "bank.m", {"CONTEXTS": 3}, None),
    ("bank_wait_bound4", "bank.m", {"WAIT_BOUND": 4}, "oldest command waits too long"),
    ("bank_forward_from_write", "bank.m", {"BUG": 1}, "forward of another context's record"),
    ("bank_no_forward_limit", "bank.m", {"BUG": 2}, "oldest command waits too long"),
]

# bank counterexamples that become directed cases
BANK_CASES = {
    "bank_forward_from_write": (
        "bank_forward_from_write.txt",
        "A command must not forward from WRITE (context 0x015 in WRITE, 0x01d in UPDATE)",
        False,
    ),
    "bank_no_forward_limit": (
        "bank_forward_limit.txt",
        "A command blocked by the write port is passed by at most two forwards",
        True,
    ),
}


def variant(source, constants):
    text = (HERE / source).read_text()
    for name, value in constants.items():
        text, count = re.subn(rf"^(  {name} : )\d+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{source}: constant {name} not found")
    return text


def run(build, name, source, constants, threads):
    model = build / f"{name}.m"
    model.write_text(variant(source, constants))
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--deadlock-detection", "stuck",
                    str(model), "--output", str(build / f"{name}.c")], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-std=c11", "-pthread", str(build / f"{name}.c"),
                    "-o", str(build / name)], check=True)
    start = time.monotonic()
    result = subprocess.run([str(build / name)], capture_output=True, text=True, timeout=300)
    elapsed = time.monotonic() - start
    (build / f"{name}.log").write_text(result.stdout + result.stderr)
    states = re.search(r"(\d+) states, (\d+) rules fired", result.stdout)
    return result, elapsed, states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cases", default=str(HERE.parent / "tests" / "cases"))
    parser.add_argument("--write-cases", action="store_true")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    generated = build / "cases"
    generated.mkdir(exist_ok=True)

    checks = 0
    failures = 0
    lines = [f"{'model':<28}{'states':>12}{'rules':>14}{'seconds':>9}  result"]
    for name, source, constants, expected in RUNS:
        # one thread for the broken variants keeps their traces repeatable
        threads = args.threads if expected is None else 1
        result, elapsed, states = run(build, name, source, constants, threads)
        output = result.stdout
        if expected is None:
            good = result.returncode == 0 and "No error found" in output
            outcome = "no error" if good else "FAILED"
        else:
            good = result.returncode != 0 and expected in output
            outcome = f"caught: {expected}" if good else f"NOT caught ({expected})"
        checks += 1
        failures += not good
        state_count = states.group(1) if states else "-"
        rule_count = states.group(2) if states else "-"
        lines.append(f"{name:<28}{state_count:>12}{rule_count:>14}{elapsed:>9.1f}  {outcome}")
        print(lines[-1], flush=True)

        if name in BANK_CASES and good:
            file_name, title, passes = BANK_CASES[name]
            arrivals = cases.arrivals_from_trace(output)
            (generated / file_name).write_text(cases.case_from_arrivals(title, arrivals, passes))
    for file_name, text in cases.link_cases().items():
        (generated / file_name).write_text(text)
    (build / "summary.txt").write_text("\n".join(lines) + "\n")

    # the committed cases must be the ones these counterexamples give
    target = Path(args.cases)
    for case in sorted(generated.iterdir()):
        committed = target / case.name
        if args.write_cases:
            committed.write_text(case.read_text())
        checks += 1
        if not committed.exists() or committed.read_text() != case.read_text():
            print(f"{committed} differs from {case}; run make cases")
            failures += 1

    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
