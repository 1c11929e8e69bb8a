#!/usr/bin/env python3
"""Static IR drop of the fre supply grid on the floorplan, and the bump placement.

We read the straps and vias of VDD and VSS from the database, build a
resistor network from them and feed it at the bump points of bumps.toml.
Logic current is spread evenly along the M1 and M2 rails, and each macro's
current along its own M4 supply pins. The worst drop per rail is checked
against 3% of 0.7 V in the functional peak and in scan shift. The routed
database is checked by scripts/ir_final.sh with OpenROAD's solver.
"""

import argparse
import gzip
import os
import re
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_V = 0.7
LIMIT_PCT = 3.0
LOGIC_TT_MW = 35.0
LOGIC_MARGIN = 1.25
MACRO_FUNC_MW = 6.0
MACRO_SHIFT_MW = 0.3
SHIFT_HZ = 250e6
SLEW_PS = 40.0
RAIL_LAYERS = ("M1", "M2")
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0


# database dump

def dump_grid(odb, build_dir, threads):
    handle, dump = tempfile.mkstemp(prefix="ir_drop_", suffix=".txt")
    os.close(handle)
    env = dict(os.environ, IR_DROP_DB=str(odb), IR_DROP_DUMP=dump, BUILD_DIR=str(build_dir))
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads),
               str(ROOT / "scripts" / "ir_drop_dump.tcl")]
    result = subprocess.run(command, env=env, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or os.path.getsize(dump) == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("ir_drop: the database dump failed")
    return dump


def read_dump(path):
    grid = {"layer": {}, "cut": {}, "wires": [], "vias": [], "pins": [],
            "macros": {}, "flops": {}, "loads": []}
    with open(path) as lines:
        for line in lines:
            word = line.split()
            kind = word[0]
            if kind == "units":
                grid["dbu"] = int(word[1])
            elif kind in ("layer", "cut"):
                grid[kind][word[1]] = float(word[2])
            elif kind in ("die", "core"):
                grid[kind] = [int(v) for v in word[1:5]]
            elif kind == "wire":
                grid["wires"].append((word[1], word[2], *[int(v) for v in word[3:7]]))
            elif kind == "via":
                grid["vias"].append((word[1], word[2], word[3], word[4], int(word[5]),
                                     int(word[6]), int(word[7])))
            elif kind == "pin":
                grid["pins"].append((word[1], word[2], word[3], *[int(v) for v in word[4:8]]))
            elif kind == "macro":
                grid["macros"][word[1]] = [int(v) for v in word[2:6]]
            elif kind == "flop":
                grid["flops"][word[1]] = int(word[2])
            elif kind == "load":
                grid["loads"].append((word[1], word[2], int(word[3])))
    return grid


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*\[\]]+|[(){}:;,]')


def parse_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 2
        node = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node.attrs[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                end = position + 2
                while tokens[end] != ")":
                    end += 1
                if tokens[end + 1] == "{":
                    node.groups.append(group())
                    continue
                node.attrs[name] = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if tokens[position] == ";":
                    position += 1
            else:
                position += 1
        position += 1
        return node

    return group()


def liberty_cells(path, names):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        if name not in names:
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def vt_of(master):
    suffix = master.rsplit("_", 1)[-1]
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[suffix]


def tt_liberty(masters):
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    cells = {}
    for vt in sorted({vt_of(master) for master in masters}):
        for pattern in (f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
                        f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                        f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
                        f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                        f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"):
            cells.update(liberty_cells(lib_dir / pattern, masters))
    missing = set(masters) - set(cells)
    if missing:
        sys.exit(f"ir_drop: no TT Liberty for {sorted(missing)}")
    return cells


def table_value(group, slew, load=None):
    values = np.array([float(v) for row in group.attrs["values"] for v in row.split(",")])
    if "index_1" not in group.attrs:
        return float(values[0])
    index_1 = np.array([float(v) for v in group.attrs["index_1"][0].split(",")])
    if "index_2" not in group.attrs:
        return float(np.interp(slew, index_1, values))
    index_2 = np.array([float(v) for v in group.attrs["index_2"][0].split(",")])
    table = values.reshape(len(index_1), len(index_2))
    row = [np.interp(load, index_2, table[i]) for i in range(len(index_1))]
    return float(np.interp(slew, index_1, row))


def vdd_power(pin, kind, slew, load=None):
    """Mean VDD-side energy in fJ of one transition of this kind."""
    values = []
    for power in pin.find("internal_power"):
        if power.attrs.get("related_pg_pin", "VDD") != "VDD":
            continue
        for table in power.find(kind):
            values.append(table_value(table, slew, load))
    return float(np.mean(values)) if values else 0.0


def shift_power_mw(flops, loads):
    """Every flop toggles in every shift cycle. Each one draws from VDD its
    clock pin energy for both edges, the energy of one output transition at
    the load that its output drives, and half of C V^2 for that load. The
    load is the sum of the input pins on the flop outputs, without wire."""
    texts = tt_liberty(set(flops) | {master for master, _, _ in loads})
    pin_caps = {}
    for master, pin, _ in loads:
        cell = parse_group(texts[master])
        for group in cell.find("pin"):
            if group.args[0] == pin:
                pin_caps[(master, pin)] = float(group.attrs.get("capacitance", 0.0))
    flop_count = sum(flops.values())
    load_ff = sum(pin_caps[(m, p)] * n for m, p, n in loads) / flop_count
    total_fj = 0.0
    for master, count in flops.items():
        cell = parse_group(texts[master])
        clock_fj = 0.0
        output_fj = 0.0
        for pin in cell.find("pin"):
            if pin.attrs.get("clock") == "true":
                clock_fj += vdd_power(pin, "rise_power", SLEW_PS) + vdd_power(pin, "fall_power", SLEW_PS)
            elif pin.attrs.get("direction") == "output":
                output_fj += 0.5 * (vdd_power(pin, "rise_power", SLEW_PS, load_ff)
                                    + vdd_power(pin, "fall_power", SLEW_PS, load_ff))
        switching_fj = 0.5 * load_ff * SUPPLY_V ** 2
        flop_fj = clock_fj + output_fj + switching_fj
        print(f"  {master}: {count} cells, clock {clock_fj:.3f} fJ, output {output_fj:.3f} fJ, "
              f"load {load_ff:.2f} fF {switching_fj:.3f} fJ a cycle")
        total_fj += count * flop_fj
    return total_fj * 1e-15 * SHIFT_HZ * 1e3


# network

class Network:
    def __init__(self):
        self.index = {}
        self.keys = []
        self.rows = []
        self.cols = []
        self.conductance = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a == b:
            return
        self.rows.append(a)
        self.cols.append(b)
        self.conductance.append(1.0 / max(ohms, 1e-6))


def build_net(grid, net, extra_points, dbu):
    """Returns the network, its shapes with their nodes, and the nodes made
    for extra points (layer, x, y in um)."""
    sheet = grid["layer"]
    network = Network()

    # M1 followpins lie under the M2 ones, so we fold them into M2 as a
    # parallel conductor and leave the V1 arrays out.
    wires = [w for w in grid["wires"] if w[0] == net]
    m1_boxes = {w[2:] for w in wires if w[1] == "M1"}
    shapes = []
    for _, layer, x0, y0, x1, y1 in wires:
        if layer == "M1":
            continue
        width = min(x1 - x0, y1 - y0) / dbu
        conductance = width / sheet[layer]
        if layer == "M2" and (x0, y0, x1, y1) in m1_boxes:
            conductance += width / sheet["M1"]
        shapes.append({"layer": layer, "box": (x0, y0, x1, y1), "g": conductance, "kind": "strap"})
    for pin_net, layer, macro, x0, y0, x1, y1 in grid["pins"]:
        if pin_net == net:
            width = min(x1 - x0, y1 - y0) / dbu
            shapes.append({"layer": layer, "box": (x0, y0, x1, y1), "g": width / sheet[layer],
                           "kind": "macro", "macro": macro})

    for _, bottom, top, cut, cuts, x, y in (v for v in grid["vias"] if v[0] == net):
        if bottom == "M1":
            continue
        a = network.node(bottom, x, y)
        b = network.node(top, x, y)
        network.resistor(a, b, grid["cut"][cut] / max(cuts, 1))

    extra = [network.node(layer, round(x * dbu), round(y * dbu)) for layer, x, y in extra_points]

    # chain the nodes along every shape
    by_layer = defaultdict(list)
    for key, node in network.index.items():
        by_layer[key[0]].append((key[1], key[2], node))
    lookup = {}
    for layer, entries in by_layer.items():
        array = np.array(entries, dtype=np.int64)
        lookup[layer] = (array[np.argsort(array[:, 1])], array[np.argsort(array[:, 0])])
    for shape in shapes:
        x0, y0, x1, y1 = shape["box"]
        horizontal = (x1 - x0) >= (y1 - y0)
        shape["horizontal"] = horizontal
        shape["length"] = ((x1 - x0) if horizontal else (y1 - y0)) / dbu
        shape["nodes"] = np.zeros((0, 2))
        if shape["layer"] not in lookup:
            continue
        by_y, by_x = lookup[shape["layer"]]
        if horizontal:
            low, high = np.searchsorted(by_y[:, 1], [y0, y1 + 1])
            inside = by_y[low:high]
            inside = inside[(inside[:, 0] >= x0) & (inside[:, 0] <= x1)]
            along = inside[:, 0]
        else:
            low, high = np.searchsorted(by_x[:, 0], [x0, x1 + 1])
            inside = by_x[low:high]
            inside = inside[(inside[:, 1] >= y0) & (inside[:, 1] <= y1)]
            along = inside[:, 1]
        order = np.argsort(along, kind="stable")
        along = along[order]
        nodes = inside[order, 2]
        for i in range(len(nodes) - 1):
            length = (along[i + 1] - along[i]) / dbu
            network.resistor(nodes[i], nodes[i + 1], length / shape["g"])
        shape["nodes"] = np.column_stack([along, nodes]) if len(nodes) else np.zeros((0, 2))
    network.matrix = assemble(network)
    network.components, network.label = connected_components(network.matrix, directed=False)
    on_shapes = set()
    for shape in shapes:
        on_shapes.update(shape["nodes"][:, 1].astype(np.int64).tolist())
    network.stray = [point for point, node in zip(extra_points, extra) if node not in on_shapes]
    return network, shapes, extra


def assemble(network):
    count = len(network.keys)
    rows = np.array(network.rows + network.cols)
    cols = np.array(network.cols + network.rows)
    values = -np.array(network.conductance + network.conductance)
    matrix = sparse.coo_matrix((values, (rows, cols)), shape=(count, count)).tocsr()
    return (matrix + sparse.diags(-np.asarray(matrix.sum(axis=1)).ravel())).tocsr()


def densities(shapes, logic_mw, macro_mw):
    """Current in A per um of rail, and of macro supply pin for each macro."""
    rail_um = sum(s["length"] for s in shapes if s["kind"] == "strap" and s["layer"] in RAIL_LAYERS)
    pin_um = defaultdict(float)
    for shape in shapes:
        if shape["kind"] == "macro":
            pin_um[shape["macro"]] += shape["length"]

    def density(shape):
        if shape["kind"] == "macro":
            return macro_mw * 1e-3 / SUPPLY_V / pin_um[shape["macro"]]
        return logic_mw * 1e-3 / SUPPLY_V / rail_um if shape["layer"] in RAIL_LAYERS else 0.0

    return density


def load_currents(network, shapes, density, dbu):
    """Spreads each loaded shape's current evenly along it onto its nodes."""
    current = np.zeros(len(network.keys))
    stranded = 0.0
    for shape in shapes:
        rate = density(shape)
        if rate == 0.0:
            continue
        x0, y0, x1, y1 = shape["box"]
        start, end = (x0, x1) if shape["horizontal"] else (y0, y1)
        if len(shape["nodes"]) == 0:
            stranded += rate * shape["length"]
            continue
        along = shape["nodes"][:, 0]
        nodes = shape["nodes"][:, 1].astype(np.int64)
        bounds = np.concatenate([[start], (along[1:] + along[:-1]) / 2.0, [end]])
        np.add.at(current, nodes, rate * np.diff(bounds) / dbu)
    return current, stranded


def solve(network, current, feeds):
    count = len(network.keys)
    fed = np.zeros(network.components, dtype=bool)
    fed[network.label[feeds]] = True
    floating = ~fed[network.label]
    fixed = np.zeros(count, dtype=bool)
    fixed[feeds] = True
    free = ~fixed & ~floating
    drop = np.full(count, np.nan)
    drop[fixed] = 0.0
    drop[free] = spsolve(network.matrix[free][:, free].tocsc(), current[free])
    return drop, current[floating].sum(), int(floating.sum())


def shape_profile(shape, drop, density, dbu, step_um=0.5):
    """Drop along a loaded shape: linear between nodes plus the bow of its
    own distributed current, sampled every half micron."""
    x0, y0, x1, y1 = shape["box"]
    start, end = (x0, x1) if shape["horizontal"] else (y0, y1)
    if len(shape["nodes"]) == 0:
        return np.zeros(0), np.zeros(0)
    along = shape["nodes"][:, 0]
    values = drop[shape["nodes"][:, 1].astype(np.int64)]
    points = np.arange(start, end + 1, step_um * dbu)
    profile = np.interp(points, along, values)
    ohms_per_um = 1.0 / shape["g"]
    knots = np.concatenate([[start], along, [end]])
    segment = np.clip(np.searchsorted(knots, points, side="right") - 1, 0, len(knots) - 2)
    left = knots[segment]
    right = knots[segment + 1]
    t = (points - left) / dbu
    span = (right - left) / dbu
    inner = (segment > 0) & (segment < len(knots) - 2)
    bow = np.where(inner, 0.5 * density * ohms_per_um * t * (span - t), 0.0)
    head = segment == 0
    tail = segment == len(knots) - 2
    bow = np.where(head, 0.5 * density * ohms_per_um * (span - t) ** 2, bow)
    bow = np.where(tail, 0.5 * density * ohms_per_um * t ** 2, bow)
    if shape["horizontal"]:
        coords = np.column_stack([points, np.full(len(points), (y0 + y1) / 2.0)])
    else:
        coords = np.column_stack([np.full(len(points), (x0 + x1) / 2.0), points])
    return coords, profile + bow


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


def draw_box(image, box, scale, height, value):
    x0, y0, x1, y1 = [int(round(v * scale)) for v in box]
    y0, y1 = height - 1 - y1, height - 1 - y0
    x0, x1 = max(x0, 0), min(x1, image.shape[1] - 1)
    y0, y1 = max(y0, 0), min(y1, image.shape[0] - 1)
    image[y0, x0:x1 + 1] = value
    image[y1, x0:x1 + 1] = value
    image[y0:y1 + 1, x0] = value
    image[y0:y1 + 1, x1] = value


def rail_picture(coords, values, grid, bumps, net, full_scale_mv, scale=3):
    """Worst drop per square micron, coloured against full scale, with the
    macros and the rail's bump pads outlined. Returns the picture and the
    binned drops."""
    dbu = grid["dbu"]
    die = np.array(grid["die"]) / dbu
    width = int(np.ceil(die[2]))
    height = int(np.ceil(die[3]))
    ix = np.clip((coords[:, 0] / dbu).astype(int), 0, width - 1)
    iy = np.clip((coords[:, 1] / dbu).astype(int), 0, height - 1)
    flat = np.full(height * width, -1.0)
    np.maximum.at(flat, iy * width + ix, values)
    binned = np.where(flat.reshape(height, width) >= 0, flat.reshape(height, width), np.nan)
    picture = np.where(np.isnan(binned)[..., None], 40.0, colour(binned / full_scale_mv))
    picture = np.repeat(np.repeat(picture[::-1], scale, axis=0), scale, axis=1)
    for box in grid["macros"].values():
        draw_box(picture, np.array(box) / dbu, scale, height * scale, 255.0)
    for rail, x, y in bumps:
        if rail == net:
            draw_box(picture, (x - 8, y - 8, x + 8, y + 8), scale, height * scale, 255.0)
    return picture, binned


def with_colour_bar(image):
    bar = colour(np.linspace(0.0, 1.0, image.shape[1]))[None, :, :].repeat(16, axis=0)
    return np.concatenate([image, np.zeros((6, image.shape[1], 3)), bar], axis=0)


def drop_map(mode, maps, grid, bumps, build_dir, full_scale_mv):
    panels = []
    rows_out = {}
    for net in ("VDD", "VSS"):
        picture, rows_out[net] = rail_picture(*maps[net], grid, bumps, net, full_scale_mv)
        panels.append(picture)
    height, width = rows_out["VDD"].shape
    gap = np.full((panels[0].shape[0], 12, 3), 0.0)
    image = with_colour_bar(np.concatenate([panels[0], gap, panels[1]], axis=1))
    write_png(build_dir / "reports" / f"ir_drop_{mode}.png", image.astype(np.uint8))

    with open(build_dir / "reports" / f"ir_drop_{mode}.csv", "w") as handle:
        handle.write("x_um,y_um,vdd_drop_mv,vss_drop_mv\n")
        for iy in range(height):
            for ix in range(width):
                vdd = rows_out["VDD"][iy, ix]
                vss = rows_out["VSS"][iy, ix]
                if np.isnan(vdd) and np.isnan(vss):
                    continue
                handle.write(f"{ix + 0.5:.1f},{iy + 0.5:.1f},"
                             f"{'' if np.isnan(vdd) else f'{vdd:.4f}'},"
                             f"{'' if np.isnan(vss) else f'{vss:.4f}'}\n")


# bumps

def m9_lattice(grid, net, dbu):
    """Candidate feed points every 2 um along the M9 straps of a rail."""
    points = []
    for wire_net, layer, x0, y0, x1, y1 in grid["wires"]:
        if wire_net == net and layer == "M9":
            x = (x0 + x1) / 2.0 / dbu
            for y in np.arange(y0 / dbu + 1.0, y1 / dbu, 2.0):
                points.append(("M9", x, float(y)))
    return points


def bump_feeds(network, lattice, bumps):
    """Feed points of a rail: the lattice points under each of its pads."""
    array = np.array([(x, y) for _, x, y in lattice[0]]).reshape(-1, 2)
    nodes = np.array(lattice[1], dtype=np.int64)
    feeds = {}
    for bump in bumps:
        _, x, y = bump
        inside = (np.abs(array[:, 0] - x) <= BUMP_PAD_UM / 2) & (np.abs(array[:, 1] - y) <= BUMP_PAD_UM / 2)
        if inside.any():
            feeds[bump] = (array[inside], nodes[inside])
    return feeds


def bump_array(offset_x, offset_y, die_um):
    bumps = []
    for i in range(-2, int(die_um[0] // BUMP_PITCH_UM) + 3):
        for j in range(-2, int(die_um[1] // BUMP_PITCH_UM) + 3):
            rail = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append((rail, offset_x + i * BUMP_PITCH_UM, offset_y + j * BUMP_PITCH_UM))
    return bumps


def place_bumps(grid, networks, lattices, currents, build_dir):
    """The array's offset to the block is not known yet, so we take the one
    with the largest functional drop on either rail: offsets on a 10 um grid
    first, then 5 um around the worst of them."""
    die_um = np.array(grid["die"][2:]) / grid["dbu"]

    def worst_drop(offset):
        bumps = bump_array(*offset, die_um)
        worst = 0.0
        feeds = {}
        for net in ("VDD", "VSS"):
            network, _, lattice_nodes = networks[net]
            feeds[net] = bump_feeds(network, (lattices[net], lattice_nodes), [b for b in bumps if b[0] == net])
            nodes = np.concatenate([f[1] for f in feeds[net].values()])
            drop, lost, _ = solve(network, currents[net], nodes)
            worst = max(worst, np.nanmax(drop) if lost < 1e-9 else np.inf)
        return worst, feeds

    tried = {}
    for offset in [(x, y) for x in range(0, 50, 10) for y in range(0, 50, 10)]:
        tried[offset] = worst_drop(offset)
    coarse = max(tried, key=lambda o: tried[o][0])
    for dx in (-5, 0, 5):
        for dy in (-5, 0, 5):
            offset = ((coarse[0] + dx) % 50, (coarse[1] + dy) % 50)
            if offset not in tried:
                tried[offset] = worst_drop(offset)
    offset = max(tried, key=lambda o: tried[o][0])
    worst, feeds = tried[offset]
    mild = min(value[0] for value in tried.values())
    print(f"bump offset {offset[0]} {offset[1]} um gives the largest drop of {len(tried)} offsets: "
          f"{1e3 * worst:.2f} mV (the mildest gives {1e3 * mild:.2f} mV)")

    lines = [f"# fre bumps: {BUMP_PITCH_UM:g} um checkerboard at offset {offset[0]} {offset[1]} um, "
             f"{BUMP_PAD_UM:g} um pads on M9",
             "# rail, pad centre x and y in um; the sources lie on the M9 straps under each pad, 2 um apart"]
    print("rail   x um     y um    layer  feed points")
    for net in ("VDD", "VSS"):
        for (rail, x, y), points in sorted(feeds[net].items()):
            lines.append(f"# {rail} {x:.3f} {y:.3f}")
            print(f"{rail:5s} {x:8.3f} {y:8.3f}  M9     {len(points[1])}")
    lines.append("[power]")
    for net in ("VDD", "VSS"):
        points = np.concatenate([f[0] for f in feeds[net].values()])
        entries = [f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points]
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join(entries))
        lines.append("]")
    (build_dir / "bumps.toml").write_text("\n".join(lines) + "\n")


def read_bumps(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    centres = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"#\s+(VDD|VSS)\s+([\d.\-]+)\s+([\d.\-]+)\s*$", line)
            if match:
                centres.append((match.group(1), float(match.group(2)), float(match.group(3))))
    return sources, centres


def keep_pads(sources, centres, count):
    """Only the first pads of each rail, with their feed points."""
    kept = [c for net in ("VDD", "VSS") for c in [c for c in centres if c[0] == net][:count]]
    trimmed = {}
    for net, points in sources.items():
        pads = [(x, y) for rail, x, y in kept if rail == net]
        trimmed[net] = [p for p in points
                        if any(abs(p[1] - x) <= BUMP_PAD_UM / 2 and abs(p[2] - y) <= BUMP_PAD_UM / 2
                               for x, y in pads)]
    return trimmed, kept


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build-dir", default=os.environ.get("BUILD_DIR", "build/fre"))
    parser.add_argument("odb", nargs="?", help="default: BUILD_DIR/3_pdn.odb")
    parser.add_argument("--bumps", help="default: BUILD_DIR/bumps.toml")
    parser.add_argument("--place-bumps", action="store_true",
                        help="write BUILD_DIR/bumps.toml at the worst offset and stop")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only-bumps", type=int, metavar="N",
                        help="feed each rail at its first N pads only (a bad input that must fail)")
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    if not build_dir.is_absolute():
        build_dir = ROOT / build_dir
    odb = Path(args.odb) if args.odb else build_dir / "3_pdn.odb"
    bump_file = Path(args.bumps) if args.bumps else build_dir / "bumps.toml"

    needed = [odb] if args.place_bumps else [odb, bump_file]
    for path in needed:
        if not path.exists():
            sys.exit(f"ir_drop: {path} is missing")
    (build_dir / "reports").mkdir(parents=True, exist_ok=True)

    dump = dump_grid(odb.resolve(), build_dir, args.threads)
    grid = read_dump(dump)
    os.unlink(dump)
    dbu = grid["dbu"]
    macro_count = len(grid["macros"])
    func_mw = (LOGIC_TT_MW * LOGIC_MARGIN, MACRO_FUNC_MW)

    if args.place_bumps:
        lattices = {net: m9_lattice(grid, net, dbu) for net in ("VDD", "VSS")}
        networks = {net: build_net(grid, net, lattices[net], dbu) for net in ("VDD", "VSS")}
        currents = {}
        for net, (network, shapes, _) in networks.items():
            currents[net], _ = load_currents(network, shapes, densities(shapes, *func_mw), dbu)
        place_bumps(grid, networks, lattices, currents, build_dir)
        return 0

    sources, centres = read_bumps(bump_file)
    if args.only_bumps is not None:
        sources, centres = keep_pads(sources, centres, args.only_bumps)
    flop_count = sum(grid["flops"].values())
    print(f"grid: {len(grid['wires'])} straps, {len(grid['vias'])} vias, {macro_count} macros, "
          f"{flop_count} flops, {sum(len(v) for v in sources.values())} feed points")
    print("shift logic power from TT Liberty at 250 MHz:")
    modes = {"func": func_mw, "shift": (shift_power_mw(grid["flops"], grid["loads"]), MACRO_SHIFT_MW)}

    networks = {}
    for net in ("VDD", "VSS"):
        points = [(layer, x, y) for layer, x, y in sources.get(net, [])]
        if not points:
            sys.exit(f"ir_drop: no feed points for {net}")
        networks[net] = build_net(grid, net, points, dbu)
        stray = networks[net][0].stray
        if stray:
            sys.exit(f"ir_drop: {len(stray)} {net} feed points lie on no {net} strap, "
                     f"for example {stray[0]}: {bump_file} does not fit this grid")

    failed = False
    for mode, (logic_mw, macro_mw) in modes.items():
        total_mw = logic_mw + macro_mw * macro_count
        print(f"{mode}: logic {logic_mw:.2f} mW, macros {macro_count} x {macro_mw:.2f} mW, "
              f"total {total_mw:.2f} mW, {total_mw / SUPPLY_V:.1f} mA a rail")
        maps = {}
        for net in ("VDD", "VSS"):
            network, shapes, feeds = networks[net]
            density = densities(shapes, logic_mw, macro_mw)
            current, stranded = load_currents(network, shapes, density, dbu)
            drop, lost, floating = solve(network, current, feeds)
            if stranded + lost > 1e-9:
                print(f"  {net}: {1e3 * (stranded + lost):.3f} mA on shapes or {floating} nodes "
                      f"that no feed point reaches")
                failed = True
            coords = []
            values = []
            for shape in shapes:
                if shape["kind"] == "macro" or shape["layer"] in RAIL_LAYERS:
                    points, profile = shape_profile(shape, drop, density(shape), dbu)
                    if len(points):
                        coords.append(points)
                        values.append(profile)
            coords = np.concatenate(coords)
            values = np.concatenate(values) * 1e3
            worst = int(np.nanargmax(values))
            percent = 100.0 * values[worst] / 1e3 / SUPPLY_V
            verdict = "ok" if percent <= LIMIT_PCT else "OVER THE LIMIT"
            print(f"  {net}: worst drop {values[worst]:.2f} mV ({percent:.2f}% of {SUPPLY_V} V) at "
                  f"{coords[worst][0] / dbu:.1f} {coords[worst][1] / dbu:.1f} um, limit {LIMIT_PCT}%: {verdict}")
            failed |= not percent <= LIMIT_PCT
            maps[net] = (coords, values)
        drop_map(mode, maps, grid, centres, build_dir, LIMIT_PCT / 100.0 * SUPPLY_V * 1e3)
    print(f"maps: {build_dir / 'reports'}/ir_drop_{{func,shift}}.{{png,csv}}, "
          f"full scale {LIMIT_PCT}% of {SUPPLY_V} V")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
