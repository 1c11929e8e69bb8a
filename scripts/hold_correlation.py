#!/usr/bin/env python3
"""Hold at FF, extracted against placement and global-route parasitics, over the near endpoints."""

import sys
from pathlib import Path


def fail(message):
    sys.exit(f"hold_correlation: FAIL ({message})")


def summary(pairs):
    differences = sorted(extracted - estimate for estimate, extracted in pairs)
    count = len(differences)
    mean = sum(differences) / count
    return (f"{count:6d} {mean:+7.1f} {differences[0]:+8.1f} {differences[max(0, count // 100)]:+8.1f} "
            f"{sum(1 for value in differences if value < -5.0):6d} {sum(1 for value in differences if value < -10.0):6d}")


def main():
    files = [Path(name) for name in sys.argv[1:]]
    if not files:
        fail("no correlation files given")
    limit = 30.0
    print(f"Hold at FF: extracted minus estimated slack, ps, on the endpoints within {limit:.0f} ps")
    print(f"{'mode':8s} {'estimate':13s} {'points':>6s} {'mean':>7s} {'worst':>8s} {'1st pct':>8s} "
          f"{'< -5':>6s} {'< -10':>6s}")
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
        mode = path.stem.replace("hold_correlation_", "")
        rows = []
        for line in path.read_text().splitlines():
            if line.startswith("#") or line.startswith("endpoint"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}: cannot read '{line}'")
            rows.append(tuple(float(value) for value in fields[1:]))
        if not rows:
            fail(f"{path} has no endpoints")
        for index, name in ((0, "placement"), (1, "global route")):
            pairs = [(row[index], row[2]) for row in rows if min(row[index], row[2]) <= limit]
            if not pairs:
                fail(f"{path}: no endpoint within {limit} ps")
            print(f"{mode:8s} {name:13s} {summary(pairs)}")


if __name__ == "__main__":
    main()
