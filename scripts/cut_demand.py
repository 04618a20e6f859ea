# ============================================================================
# cut_demand.py
# Nets and routing tracks across cut lines
# ============================================================================
# Runs inside openroad -python

import argparse
import collections
import os
import re
import sys

import odb

# Generated instance names carry no unit
GENERATED = re.compile(r"^(_|place|rebuffer|split|wire|max_|hold|input|output|clone|PHY|TAP|FILLER|DECAP|clkbuf|clkload|delaybuf)")

# Macros and the keep-out obstruct the lower layers
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")

# First bytes of every OpenDB file
ODB_MAGIC = b"EHTABDAN"


def unit_of(name, depth):
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    name = re.sub(r"\$.*$", "", name)
    return ".".join(name.split(".")[:depth])


class Origins:
    """Nearest named register in the fan-in of each generated cell"""

    def __init__(self, depth):
        self.depth = depth
        self.memo = {}

    def of(self, inst, level=0):
        name = inst.getName()
        if name in self.memo:
            return self.memo[name]
        if not GENERATED.match(name):
            self.memo[name] = unit_of(name, self.depth)
            return self.memo[name]
        if level > 12:
            return None
        self.memo[name] = None
        votes = collections.Counter()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None:
                continue
            for driver in net.getITerms():
                if driver.isOutputSignal():
                    origin = self.of(driver.getInst(), level + 1)
                    if origin:
                        votes[origin] += 1
            if net.getBTerms():
                votes["port " + unit_of(net.getName(), 1)] += 1
        self.memo[name] = votes.most_common(1)[0][0] if votes else None
        return self.memo[name]


def pin_points(net, dbu):
    points = []
    driver = None
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x / dbu, y / dbu))
        if iterm.isOutputSignal():
            driver = iterm.getInst()
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    return points, driver


def obstructions(block, dbu):
    """Spans in y that macros and hard blockages take from the lower layers"""
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def crossing_tracks(block, dbu, axis, cut, boxes, top_level):
    """Tracks that cross the line x = cut or y = cut, by layer"""
    direction = "HORIZONTAL" if axis == "x" else "VERTICAL"
    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getDirection() != direction or not 2 <= layer.getRoutingLevel() <= top_level:
            continue
        spans = []
        if layer.getName() in BLOCKED_LAYERS:
            for x0, y0, x1, y1 in boxes:
                if axis == "x" and x0 <= cut <= x1:
                    spans.append((y0, y1))
                elif axis == "y" and y0 <= cut <= y1:
                    spans.append((x0, x1))
        places = grid.getGridY() if axis == "x" else grid.getGridX()
        count = 0
        for place in places:
            place = place / dbu
            if not any(low <= place <= high for low, high in spans):
                count += 1
        tracks[layer.getName()] = count
    return tracks


def check_tracks(block, tech, top_level):
    """Every routing layer from M2 to the top needs tracks across its direction"""
    for layer in tech.getLayers():
        if not 2 <= layer.getRoutingLevel() <= top_level:
            continue
        grid = block.findTrackGrid(layer)
        if grid is None:
            sys.exit(f"cut_demand: layer {layer.getName()} has no tracks")
        places = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
        if not places:
            sys.exit(f"cut_demand: layer {layer.getName()} has no tracks")


def cut_list(text):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a list of numbers: {text}")


def spread_table(spread, axis, rows):
    print(f"\n{'unit':40}  {'registers':>9}  {axis + ' 10%':>6}  {axis + ' 50%':>6}  {axis + ' 90%':>6}")
    for unit, places in sorted(spread.items(), key=lambda item: -len(item[1]))[:rows]:
        places.sort()
        share = [places[int(len(places) * fraction)] for fraction in (0.1, 0.5, 0.9)]
        print(f"{unit:40}  {len(places):9d}  {share[0]:6.1f}  {share[1]:6.1f}  {share[2]:6.1f}")


def cut_table(block, dbu, axis, cuts, demand, boxes, top_level):
    print(f"{'cut ' + axis + ' (um)':>10}  {'nets':>7}  {'tracks':>7}  {'ratio':>6}  tracks by layer")
    for cut in cuts:
        tracks = crossing_tracks(block, dbu, axis, cut, boxes, top_level)
        total = sum(tracks.values())
        nets = sum(demand[cut].values())
        layers = "  ".join(f"{name} {count}" for name, count in sorted(tracks.items()))
        print(f"{cut:10.1f}  {nets:7d}  {total:7d}  {nets / max(total, 1):6.2f}  {layers}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cuts", type=cut_list, default=[], help="x of each vertical cut in um, with commas")
    parser.add_argument("--ycuts", type=cut_list, default=[], help="y of each horizontal cut in um, with commas")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a unit name")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()
    if not args.cuts and not args.ycuts:
        sys.exit("cut_demand: give --cuts, --ycuts or both")

    # read_db aborts the whole process on a file that is not a database, and
    # Python never sees the exception, so the header is checked first.
    if not os.path.isfile(args.odb):
        sys.exit(f"cut_demand: no database {args.odb}")
    with open(args.odb, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            sys.exit(f"cut_demand: cannot read {args.odb}: not an OpenDB database")
    try:
        database = odb.read_db(odb.dbDatabase.create(), args.odb)
    except Exception as error:
        sys.exit(f"cut_demand: cannot read {args.odb}: {error}")
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"cut_demand: cannot read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Layers and cuts
    top = database.getTech().findLayer(args.top_layer)
    if top is None or top.getRoutingLevel() < 2:
        sys.exit(f"cut_demand: no routing layer {args.top_layer}")
    top_level = top.getRoutingLevel()
    check_tracks(block, database.getTech(), top_level)
    for cut in args.cuts:
        if not die.xMin() / dbu < cut < die.xMax() / dbu:
            sys.exit(f"cut_demand: cut at x = {cut} um lies outside the die (x {die.xMin() / dbu} to {die.xMax() / dbu} um)")
    for cut in args.ycuts:
        if not die.yMin() / dbu < cut < die.yMax() / dbu:
            sys.exit(f"cut_demand: cut at y = {cut} um lies outside the die (y {die.yMin() / dbu} to {die.yMax() / dbu} um)")

    # Demand by unit
    origins = Origins(args.depth)
    demand = {
        "x": {cut: collections.Counter() for cut in args.cuts},
        "y": {cut: collections.Counter() for cut in args.ycuts},
    }
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        points, driver = pin_points(net, dbu)
        if len(points) < 2:
            continue
        unit = None
        if driver is not None:
            unit = origins.of(driver)
        elif net.getBTerms():
            unit = "port " + unit_of(net.getName(), 1)
        for axis, index in (("x", 0), ("y", 1)):
            low = min(point[index] for point in points)
            high = max(point[index] for point in points)
            for cut, counter in demand[axis].items():
                if low < cut < high:
                    counter[unit or "unnamed"] += 1

    # Register spread by unit
    spread = {"x": collections.defaultdict(list), "y": collections.defaultdict(list)}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or GENERATED.match(inst.getName()) or not master.isSequential():
            continue
        x, y = inst.getLocation()
        unit = unit_of(inst.getName(), args.depth)
        spread["x"][unit].append(x / dbu)
        spread["y"][unit].append(y / dbu)

    # Supply and report
    boxes = obstructions(block, dbu)
    if args.cuts:
        cut_table(block, dbu, "x", args.cuts, demand["x"], boxes, top_level)
        spread_table(spread["x"], "x", args.top * 2)
        for cut in args.cuts:
            print(f"\nx = {cut:.1f} um, nets by unit")
            for unit, count in demand["x"][cut].most_common(args.top):
                print(f"  {count:7d}  {unit}")
    if args.ycuts:
        if args.cuts:
            print()
        cut_table(block, dbu, "y", args.ycuts, demand["y"], boxes, top_level)
        spread_table(spread["y"], "y", args.top * 2)
        for cut in args.ycuts:
            print(f"\ny = {cut:.1f} um, nets by unit")
            for unit, count in demand["y"][cut].most_common(args.top):
                print(f"  {count:7d}  {unit}")


main()
