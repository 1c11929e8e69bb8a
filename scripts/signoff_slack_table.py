#!/usr/bin/env python3
"""Worst setup and hold slack and the endpoints within 20 ps of zero, by
mode and corner, from the per-endpoint slack rows that the sign-off
command's timing check writes (its timing/MODE/CORNER/sta.tsv).

It reads the sign-off command's output; it checks nothing and judges
nothing. A missing file or a row it cannot read fails the script.

usage: signoff_slack_table.py SIGNOFF_OUT_DIR [--margin-ns 0.020]
"""
import argparse
import os
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]


def read_table(path, margin):
    worst = {"setup": None, "hold": None}
    near = {"setup": set(), "hold": set()}
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: short slack row")
            kind = fields[2]
            if kind not in worst:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack '{fields[4]}' is no number")
            rows += 1
            if worst[kind] is None or slack < worst[kind]:
                worst[kind] = slack
            if slack <= margin:
                near[kind].add(fields[5])
    if rows == 0 or worst["setup"] is None or worst["hold"] is None:
        raise ValueError(f"{path}: no setup or no hold slack rows")
    return worst, {k: len(v) for k, v in near.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--margin-ns", type=float, default=0.020)
    args = parser.parse_args()
    print(f"# from {args.out_dir}/timing/MODE/CORNER/sta.tsv; slack in ps; "
          f"endpoints with slack at most {args.margin_ns * 1000:.0f} ps")
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'hold WNS':>9} {'setup near':>11} {'hold near':>10}")
    status = 0
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.out_dir, "timing", mode, corner, "sta.tsv")
            try:
                worst, near = read_table(path, args.margin_ns)
            except (OSError, ValueError) as error:
                print(f"{mode:8} {corner:6} FAIL: {error}")
                status = 1
                continue
            print(f"{mode:8} {corner:6} {worst['setup'] * 1000:10.1f} {worst['hold'] * 1000:9.1f} "
                  f"{near['setup']:11d} {near['hold']:10d}")
    return status


if __name__ == "__main__":
    sys.exit(main())
