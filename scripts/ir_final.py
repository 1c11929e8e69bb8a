#!/usr/bin/env python3
"""Supply points and verdict of the static drop check on the routed database."""

import argparse
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 0.7
LIMIT_PCT = 3.0
LINEAR_PCT = 1.0
PAD_UM = 16.0
SOURCE_UM = 2.0
PIXELS_PER_UM = 2
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")


# supply points

def pads_of(points):
    """Groups the supply points of a rail by pad, in the order of the list.
    Pads of one rail are 71 um apart, so a point within a pad width of a
    group's first point belongs to it."""
    pads = []
    for point in points:
        for pad in pads:
            if abs(pad[0][1] - point[1]) <= PAD_UM and abs(pad[0][2] - point[2]) <= PAD_UM:
                pad.append(point)
                break
        else:
            pads.append([point])
    return pads


def write_sources(args):
    with open(args.bumps, "rb") as handle:
        bumps = tomllib.load(handle)

    # The grid stage writes the list for its own grid beside the database. A
    # list for another outline would feed straps that are not there.
    if args.grid_bumps and Path(args.grid_bumps).exists():
        with open(args.grid_bumps, "rb") as handle:
            if tomllib.load(handle).get("power") != bumps.get("power"):
                sys.exit(f"ir_final: {args.bumps} is not the bump list of this grid ({args.grid_bumps})")
    work = Path(args.work)
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        points = bumps.get("power", {}).get("sources", {}).get(net, [])
        if not points:
            sys.exit(f"ir_final: {args.bumps} has no supply points for {net}")
        layers = {layer for layer, _, _ in points}
        if layers != {"M9"}:
            sys.exit(f"ir_final: {net} supply points on {sorted(layers)}, the grid is fed on M9")
        pads = pads_of(points)
        if args.pads:
            pads = pads[:args.pads]
        kept = [point for pad in pads for point in pad]
        with open(work / f"{net}.src", "w") as handle:
            for _, x, y in kept:
                handle.write(f"{x:.3f},{y:.3f},{SOURCE_UM:.3f},{volts:.3f}\n")
        with open(work / f"{net}.pads", "w") as handle:
            for pad in pads:
                xs = [x for _, x, _ in pad]
                ys = [y for _, _, y in pad]
                handle.write(f"{min(xs):.3f} {min(ys):.3f} {max(xs):.3f} {max(ys):.3f} {len(pad)}\n")
        print(f"ir_final: {net} fed at {len(kept)} points under {len(pads)} pads")
    return 0


# pictures

def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    stops = np.array([[0.0, 20, 30, 140], [0.35, 0, 170, 200], [0.6, 90, 200, 60],
                      [0.8, 250, 210, 0], [1.0, 220, 30, 30]])
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops[:, 0], stops[:, c]) for c in (1, 2, 3)], axis=-1)


def outline(image, box, value):
    height = image.shape[0]
    x0, y0, x1, y1 = [int(round(v * PIXELS_PER_UM)) for v in box]
    y0, y1 = height - 1 - y1, height - 1 - y0
    x0, x1 = max(x0, 0), min(x1, image.shape[1] - 1)
    y0, y1 = max(y0, 0), min(y1, height - 1)
    image[y0, x0:x1 + 1] = value
    image[y1, x0:x1 + 1] = value
    image[y0:y1 + 1, x0] = value
    image[y0:y1 + 1, x1] = value


def drop_map(path, xs, ys, drops, layout, pads, full_scale_mv):
    """Worst cell supply drop in each half micron, the die dark where no cell
    sits, macros outlined in white and the supply points of each of the
    rail's pads in black."""
    width = int(np.ceil(layout["die"][2] * PIXELS_PER_UM))
    height = int(np.ceil(layout["die"][3] * PIXELS_PER_UM))
    ix = np.clip((xs * PIXELS_PER_UM).astype(int), 0, width - 1)
    iy = np.clip((ys * PIXELS_PER_UM).astype(int), 0, height - 1)
    flat = np.full(width * height, -1.0)
    np.maximum.at(flat, iy * width + ix, drops)
    binned = flat.reshape(height, width)

    # Rails lie 1.08 um apart, so some rows of half microns hold no
    # terminal. They take the worse of their neighbours.
    for _ in range(2):
        above = np.vstack([binned[1:], np.full((1, width), -1.0)])
        below = np.vstack([np.full((1, width), -1.0), binned[:-1]])
        binned = np.where(binned < 0, np.maximum(above, below), binned)
    binned = binned[::-1]
    image = np.where((binned < 0)[..., None], 40.0, colour(binned / full_scale_mv))
    for box in layout["macros"]:
        outline(image, box, 255.0)
    for box in pads:
        outline(image, (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1), 0.0)
    bar = colour(np.linspace(0.0, 1.0, width))[None, :, :].repeat(12, axis=0)
    image = np.concatenate([image, np.full((4, width, 3), 255.0), bar], axis=0)
    write_png(path, image.astype(np.uint8))


# results

def read_layout(path):
    layout = {"macros": [], "top": {}}
    for line in path.read_text().splitlines():
        word = line.split()
        if word[0] == "die":
            layout["die"] = [float(v) for v in word[1:5]]
        elif word[0] == "macro":
            layout["macros"].append([float(v) for v in word[1:5]])
        elif word[0] == "top":
            layout["top"][word[1]] = word[2]
    return layout


def read_voltages(path, net):
    """Supply voltage at each cell terminal of the net, as the solver gives it."""
    xs, ys, volts, insts, layers = [], [], [], [], []
    with open(path) as handle:
        next(handle)
        for line in handle:
            inst, _, layer, x, y, voltage = line.rstrip("\n").rsplit(",", 5)
            xs.append(float(x))
            ys.append(float(y))
            volts.append(float(voltage))
            insts.append(inst)
            layers.append(layer)
    if not volts:
        sys.exit(f"ir_final: {path} has no cell voltages")
    volts = np.array(volts)
    drops = (SUPPLY_V - volts) if net == "VDD" else volts
    return np.array(xs), np.array(ys), drops * 1e3, insts, layers


def read_power(path):
    groups = {}
    for line in path.read_text().splitlines():
        word = line.split()
        if word and word[0] in POWER_GROUPS and len(word) >= 5:
            groups[word[0]] = float(word[4])
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        sys.exit(f"ir_final: {path} has no line for {', '.join(missing)}")
    return groups


def parse_log(path):
    """IR marker lines of the session, and the solver's worst drop after each
    SOLVE marker."""
    solves = {}
    marks = {"sheet": [], "case": {}, "logic": None, "done": False}
    current = None
    annotation = {}
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("IR SOLVE "):
            _, _, case, net = line.split()
            current = (case, net)
            solves[current] = None
        elif line.startswith("Worstcase IR drop:") and current:
            solves[current] = float(line.split(":")[1].split()[0])
            current = None
        elif line.startswith("IR SHEET "):
            marks["sheet"].append(line[9:])
        elif line.startswith("IR CASE "):
            marks["case"][line.split()[2]] = line[8:]
        elif line.startswith("IR LOGIC "):
            marks["logic"] = line[9:]
        elif line.startswith("IR DONE "):
            marks["done"] = True
        elif re.match(r"^(vcd|unannotated)\s+\d+$", line.strip()):
            key, count = line.split()
            annotation[key] = int(count)
        elif line.startswith("IR PARASITICS "):
            word = line.split()
            annotation["parasitics"] = int(word[3])
            annotation["open"] = int(word[5])
    return solves, marks, annotation


def report(args):
    work = Path(args.work)
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    failed = False
    rows = []
    try:
        say("Static IR drop of the routed database, OpenROAD analyze_power_grid at TT")
        say(f"database    {args.odb}")
        say(f"parasitics  {args.spef}")
        say(f"bumps       {args.bumps}" + (f" (first {args.pads} pads of each rail only)" if args.pads else ""))
        for net in ("VDD", "VSS"):
            pads = (work / f"{net}.pads").read_text().splitlines()
            points = len((work / f"{net}.src").read_text().splitlines())
            say(f"            {net}: {points} supply points on M9 under {len(pads)} pads")
        say()
        for line in (work / "activity.txt").read_text().splitlines():
            say(line)
        say()

        full_scale = {}
        for mode in ("func", "shift"):
            log = work / f"{mode}.log"
            solves, marks, annotation = parse_log(log)
            if not marks["done"]:
                sys.exit(f"ir_final: the {mode} session did not finish, see {log}")
            layout = read_layout(work / f"{mode}_layout.txt")
            for net in ("VDD", "VSS"):
                if layout["top"].get(net) != "M9":
                    sys.exit(f"ir_final: the top layer of {net} is {layout['top'].get(net)}, not M9")
            if annotation.get("parasitics", -1) != 0:
                sys.exit(f"ir_final: {annotation.get('parasitics', 'an unknown number of')} drivers "
                         f"without parasitics in the {mode} session")
            annotated = annotation.get("vcd", 0)
            total = annotated + annotation.get("unannotated", 0)
            if total == 0:
                sys.exit(f"ir_final: no activity annotation report in {log}")
            share = 100.0 * annotated / total
            groups = read_power(work / f"{mode}_power.rpt")
            say(f"{mode}: {annotated} of {total} pins ({share:.1f}%) take their activity from the VCD, "
                f"every driven net its parasitics ({annotation['open']} outputs drive no net)")
            if share < args.min_annotated:
                say(f"  below the {args.min_annotated:g}% that the check needs")
                failed = True
            say("  " + "  ".join(f"{g.lower()} {1e3 * groups[g]:.3f}" for g in POWER_GROUPS) + " mW from STA")
            say(f"  logic {marks['logic']} from STA")
            say("  sheet resistance " + ", ".join(marks["sheet"]))
            for case, text in marks["case"].items():
                say(f"  case {text}")
            # The solver adds its own power to the one that this check sets
            # (see the zero-load case in ir_final.tcl), so the drop of a case
            # is taken node by node against the mode's zero-load case.
            floor_case = f"{mode}_floor"
            if floor_case not in marks["case"]:
                sys.exit(f"ir_final: no zero-load case in {log}")
            floors = {}
            for net in ("VDD", "VSS"):
                if solves.get((floor_case, net)) is None:
                    sys.exit(f"ir_final: no {floor_case} {net} result in {log}")
                floors[net] = read_voltages(work / f"{floor_case}_{net}.csv", net)
            own = {}
            for case in marks["case"]:
                for net in ("VDD", "VSS"):
                    volts = solves.get((case, net))
                    if volts is None:
                        sys.exit(f"ir_final: no {case} {net} result in {log}")
                    xs, ys, drops, insts, layers = read_voltages(work / f"{case}_{net}.csv", net)
                    fxs, fys, fdrops, finsts, _ = floors[net]
                    if insts != finsts or not (np.array_equal(xs, fxs) and np.array_equal(ys, fys)):
                        sys.exit(f"ir_final: the {case} and {floor_case} {net} voltage files "
                                 "list different terminals")
                    if case != floor_case:
                        drops = drops - fdrops
                    own[(case, net)] = drops
                    worst = int(np.argmax(drops))
                    percent = 100.0 * drops[worst] * 1e-3 / SUPPLY_V
                    over = not percent <= LIMIT_PCT
                    rows.append((case, net, volts * 1e3, drops[worst], percent, xs[worst], ys[worst],
                                 layers[worst], insts[worst], over))
                    if case in ("func", "shift"):
                        failed |= over
                        full_scale[(case, net)] = max(drops[worst], 0.1)
                        pads = [[float(v) for v in line.split()[:4]]
                                for line in (work / f"{net}.pads").read_text().splitlines()]
                        drop_map(Path(args.maps) / f"ir_{case}_{net}.png", xs, ys, drops, layout, pads,
                                 full_scale[(case, net)])
            # linearity: the half case against half of the full one
            if mode == "func":
                for net in ("VDD", "VSS"):
                    if ("func_half", net) not in own:
                        sys.exit(f"ir_final: no func_half {net} result in {log}")
                    full = own[("func", net)]
                    error = float(np.max(np.abs(2.0 * own[("func_half", net)] - full)))
                    share = 100.0 * error / float(np.max(full))
                    linear = share <= LINEAR_PCT
                    say(f"  linearity {net}: twice the half case is within {error:.3f} mV of the full "
                        f"case at every terminal, {share:.2f}% of its worst drop (limit {LINEAR_PCT:g}%)"
                        + ("" if linear else ", OVER THE LIMIT"))
                    failed |= not linear
            say()

        say(f"case        rail  solver mV  own mV  % of {SUPPLY_V} V  limit  worst cell terminal"
            "                          verdict")
        for case, net, solver_mv, own_mv, percent, x, y, layer, inst, over in rows:
            verdict = ("OVER THE LIMIT" if over else "ok") if case in ("func", "shift") else "reference"
            say(f"{case:11s} {net:5s} {solver_mv:9.2f}  {own_mv:6.2f}  {percent:9.2f}  {LIMIT_PCT:4.1f}%  "
                f"{x:7.2f} {y:7.2f} um {layer:3s} {inst[:28]:28s}  {verdict}")
        say()
        say(f"maps: {args.maps}/ir_{{func,shift}}_{{VDD,VSS}}.png, worst own drop of the cell terminals "
            "in each half micron, colour full scale at the case's worst drop: "
            + ", ".join(f"{case} {net} {mv:.2f} mV" for (case, net), mv in full_scale.items()))
        say("Solver mV is the solver's worst node of the rail, with the power that the solver adds "
            "itself from the loaded activity. Own mV is the worst cell terminal's drop against the "
            "mode's zero-load case (every set power at about 1e-15 W), the drop of the set powers "
            "alone; the verdict and the maps take it. The zero-load rows give the solver's own power "
            "alone.")
        if len([r for r in rows if r[0] in ("func", "shift")]) != 4:
            sys.exit("ir_final: not every mode and rail was solved")
    except SystemExit as stop:
        say(str(stop.code))
        failed = True
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"ir_final: {error!r}")
        failed = True
    say(f"ir_drop: {'FAIL' if failed else 'PASS'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("sources", "report"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--grid-bumps", help="bump list that the grid stage wrote for this database")
    parser.add_argument("--pads", type=int, default=0, help="feed each rail at its first N pads only")
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--maps")
    parser.add_argument("--report")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    args = parser.parse_args()
    return write_sources(args) if args.step == "sources" else report(args)


if __name__ == "__main__":
    sys.exit(main())
