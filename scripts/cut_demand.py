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


def crossing_tracks(block, dbu, cut, boxes, top_level):
    """Horizontal tracks that cross the vertical line x = cut, by layer"""
    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getDirection() != "HORIZONTAL" or not 2 <= layer.getRoutingLevel() <= top_level:
            continue
        spans = [(y0, y1) for x0, y0, x1, y1 in boxes if x0 <= cut <= x1] if layer.getName() in BLOCKED_LAYERS else []
        count = 0
        for y in grid.getGridY():
            y = y / dbu
            if not any(y0 <= y <= y1 for y0, y1 in spans):
                count += 1
        tracks[layer.getName()] = count
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cuts", required=True, help="x of each vertical cut in um, with commas")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a unit name")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"cut_demand: no database {args.odb}")
    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        sys.exit(f"cut_demand: cannot read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    cuts = [float(value) for value in args.cuts.split(",")]
    top = database.getTech().findLayer(args.top_layer)
    if top is None:
        sys.exit(f"cut_demand: no layer {args.top_layer}")
    top_level = top.getRoutingLevel()
    for cut in cuts:
        if not die.xMin() / dbu < cut < die.xMax() / dbu:
            sys.exit(f"cut_demand: cut at x = {cut} um lies outside the die")

    # Demand by unit
    origins = Origins(args.depth)
    demand = {cut: collections.Counter() for cut in cuts}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        points, driver = pin_points(net, dbu)
        if len(points) < 2:
            continue
        low = min(x for x, _ in points)
        high = max(x for x, _ in points)
        unit = None
        if driver is not None:
            unit = origins.of(driver)
        elif net.getBTerms():
            unit = "port " + unit_of(net.getName(), 1)
        for cut in cuts:
            if low < cut < high:
                demand[cut][unit or "unnamed"] += 1

    # Register spread by unit
    spread = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or GENERATED.match(inst.getName()) or not master.isSequential():
            continue
        x, _ = inst.getLocation()
        spread[unit_of(inst.getName(), args.depth)].append(x / dbu)

    # Supply and report
    boxes = obstructions(block, dbu)
    print(f"{'cut x (um)':>10}  {'nets':>7}  {'tracks':>7}  {'ratio':>6}  tracks by layer")
    for cut in cuts:
        tracks = crossing_tracks(block, dbu, cut, boxes, top_level)
        total = sum(tracks.values())
        nets = sum(demand[cut].values())
        layers = "  ".join(f"{name} {count}" for name, count in sorted(tracks.items()))
        print(f"{cut:10.1f}  {nets:7d}  {total:7d}  {nets / max(total, 1):6.2f}  {layers}")
    print(f"\n{'unit':40}  {'registers':>9}  {'x 10%':>6}  {'x 50%':>6}  {'x 90%':>6}")
    for unit, places in sorted(spread.items(), key=lambda item: -len(item[1]))[:args.top * 2]:
        places.sort()
        share = [places[int(len(places) * fraction)] for fraction in (0.1, 0.5, 0.9)]
        print(f"{unit:40}  {len(places):9d}  {share[0]:6.1f}  {share[1]:6.1f}  {share[2]:6.1f}")
    for cut in cuts:
        print(f"\nx = {cut:.1f} um, nets by unit")
        for unit, count in demand[cut].most_common(args.top):
            print(f"  {count:7d}  {unit}")


main()
