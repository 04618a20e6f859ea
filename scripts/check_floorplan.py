#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin, trunk and scan checks on a placed database
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

BUFFER_MASTER = "fakeram7_64x256"
HEADER_MASTER = "fakeram_256x128"
INFO_MASTER = "fakeram7_256x32"
FACING_WEST = ("R0", "MX")
TOLERANCE = 0.1

# Macros move east by less than one period of the sites that put an M5
# track through the middle of their pins.
PIN_TRACK_PERIOD = 0.432
SLVT_SHARE = 0.28


# ============================================================================
# Extraction (runs inside openroad -python)
# ============================================================================

def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def clock_port(iterm, cache):
    """Input port behind a clock pin, through buffers and clock gates."""
    net = iterm.getNet()
    seen = []
    port = None
    while net is not None and port is None:
        if net.getName() in cache:
            port = cache[net.getName()]
            break
        seen.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if ports:
            port = ports[0]
        elif len(drivers) == 1 and (is_buffer(drivers[0].getInst())
                                    or drivers[0].getInst().getMaster().getName().startswith("ICG")):
            driver = drivers[0].getInst()
            term = driver.findITerm("CLK") if driver.getMaster().getName().startswith("ICG") else driver.findITerm("A")
            net = term.getNet()
        else:
            port = "?"
    for name in seen:
        cache[name] = port or "?"
    return port or "?"


def reach(net):
    """Scan inputs and ports that a net reaches through buffers."""
    inputs, ports, queue = [], [], [net]
    while queue:
        current = queue.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
            elif iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                inputs.append(inst)
    return inputs, ports


def trace_chains(block):
    """Each chain from its scan_in port, flop by flop, to the port it ends on."""
    cache = {}
    chains = []
    index = 0
    while True:
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            break
        members, clocks, end, fault = [], set(), None, None
        net = bterm.getNet()
        while net is not None:
            inputs, ports = reach(net)
            if len(inputs) > 1:
                fault = f"{len(inputs)} scan inputs after position {len(members)}"
                break
            if not inputs:
                end = ports[0] if len(ports) == 1 else None
                if len(ports) != 1:
                    fault = f"ends on {len(ports)} ports"
                break
            flop = inputs[0]
            if len(members) > 100000:
                fault = "loops"
                break
            members.append(flop.getName())
            clocks.add(clock_port(flop.findITerm("CLK"), cache))
            output = flop.findITerm("QN")
            net = output.getNet() if output is not None else None
        chains.append({"start": f"scan_in[{index}]", "end": end, "length": len(members),
                       "clocks": sorted(clocks), "last": members[-1] if members else "",
                       "members": members, "fault": fault})
        index += 1
    return chains


def extract(floorplan_path, placed_path, output_path):
    import odb

    facts = {}
    database = odb.read_db(odb.dbDatabase.create(), floorplan_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.getType() != "CORE_WELLTAP" and not master.getName().startswith("TAPCELL"):
            cell_area += area
    facts["start"] = {"cell_area": cell_area, "macro_area": macro_area,
                      "core": box_um(block.getCoreArea(), dbu)}

    database = odb.read_db(odb.dbDatabase.create(), placed_path)
    block = database.getChip().getBlock()
    facts["die"] = box_um(block.getDieArea(), dbu)
    facts["core"] = box_um(block.getCoreArea(), dbu)

    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        instances.append({
            "name": inst.getName(),
            "master": master.getName(),
            "block": bool(master.isBlock()),
            "box": box_um(inst.getBBox(), dbu),
            "orient": inst.getOrient(),
            "fixed": bool(inst.isFixed()),
            "placed": bool(inst.isPlaced()),
            "sequential": master.getName().startswith(("DFF", "SDF", "DHL", "DLL")),
        })
    facts["instances"] = instances

    facts["blockages"] = [{"box": box_um(blockage.getBBox(), dbu), "soft": bool(blockage.isSoft())}
                          for blockage in block.getBlockages()]
    facts["obstructions"] = [{"box": box_um(obstruction.getBBox(), dbu),
                              "layer": obstruction.getBBox().getTechLayer().getName()}
                             for obstruction in block.getObstructions()]
    facts["rows"] = [box_um(row.getBBox(), dbu) for row in block.getRows()]

    special = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = wire.getTechLayer().getName()
                special.append({"net": net.getName(), "layer": layer, "box": box_um(wire, dbu)})
    facts["special"] = special

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "layer": box.getTechLayer().getName(),
                             "box": box_um(box, dbu)})
    facts["pins"] = pins

    # Clock path from the link_clk port to every regional gate
    paths = {}
    for inst in block.getInsts():
        if not (inst.getMaster().getName().startswith("ICG") and "u_gate_" in inst.getName()):
            continue
        chain = []
        net = inst.findITerm("CLK").getNet()
        while net is not None:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                if any(bterm.getName() == "link_clk" for bterm in net.getBTerms()):
                    chain.append("link_clk")
                break
            driver = drivers[0].getInst()
            chain.append(driver.getName())
            input_term = driver.findITerm("A")
            net = input_term.getNet() if input_term is not None else None
        paths[inst.getName()] = chain
    facts["gate_paths"] = paths
    facts["chains"] = trace_chains(block)

    with open(output_path, "w") as handle:
        json.dump(facts, handle)


# ============================================================================
# Settings
# ============================================================================

def read_settings(setup_path, config_path):
    settings = {}
    with open(setup_path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2).strip("{}").split()
            try:
                value = [float(item) for item in value]
            except ValueError:
                pass
            settings[match.group(1)] = value[0] if len(value) == 1 else value
    if config_path:
        with open(config_path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings["config_" + match.group(1)] = match.group(2)
    return settings


# ============================================================================
# Checks
# ============================================================================

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def pin_side(pin, die):
    x0, y0, x1, y1 = pin["box"]
    if x0 <= die[0] + 1e-3:
        return "west"
    if x1 >= die[2] - 1e-3:
        return "east"
    if y1 >= die[3] - 1e-3:
        return "north"
    if y0 <= die[1] + 1e-3:
        return "south"
    return "inside"


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


class Report:
    def __init__(self):
        self.failures = 0
        self.failed = []

    def check(self, name, passed, detail):
        print(("PASS " if passed else "FAIL ") + name + ": " + detail)
        if not passed:
            self.failures += 1
            self.failed.append(name)


def check(facts, settings, report):
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    instances = facts["instances"]
    macros = [inst for inst in instances if inst["block"]]

    # Outline
    start = facts["start"]
    core = start["core"]
    utilization = (start["cell_area"] + start["macro_area"]) / ((core[2] - core[0]) * (core[3] - core[1]))
    target = settings["core_utilization"]
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"{100 * utilization:.1f}% at the floorplan, target {100 * target:.0f}% within a point")
    aspect = width / height
    report.check("outline", abs(aspect - settings["die_aspect"]) <= 0.02 and width > height,
                 f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")

    # Keep-out
    size = settings["keepout_size"]
    keepout = [die[2] - size, die[3] - size, die[2], die[3]]
    inside = [inst["name"] for inst in instances if inst["placed"] and overlaps(inst["box"], keepout)]
    report.check("keep-out cells", not inside,
                 f"{len(inside)} instances in the keep-out" + (f", first {inside[0]}" if inside else ""))
    hard = [blockage for blockage in facts["blockages"] if not blockage["soft"] and covers(blockage["box"], keepout)]
    report.check("keep-out placement blockage", bool(hard), f"{len(hard)} hard blockages cover the keep-out")
    for layer in settings["keepout_layers"]:
        found = [item for item in facts["obstructions"] if item["layer"] == layer and covers(item["box"], keepout)]
        report.check(f"keep-out routing blockage {layer}", bool(found), f"{len(found)} obstructions on {layer}")
    low = {layer_number(layer) for layer in settings["keepout_layers"]}
    grid = [wire for wire in facts["special"] if layer_number(wire["layer"]) in low and overlaps(wire["box"], keepout)]
    report.check("keep-out power grid", not grid, f"{len(grid)} grid shapes on M1 to M4 in the keep-out")
    rows = [row for row in facts["rows"] if overlaps(row, keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows reach into the keep-out")

    # Pins
    groups = [
        ("clocks and resets west", lambda n: n in ("link_clk", "link_rst_n"), "west", {"M4", "M6"}),
        ("ingress west", lambda n: n.startswith("in_"), "west", {"M4", "M6"}),
        ("egress east", lambda n: n.startswith("eg_"), "east", {"M4", "M6"}),
        ("error reports north", lambda n: n.startswith("err_"), "north", {"M5", "M7"}),
        ("AHB north", lambda n: n.startswith("ahb_") or n in ("hclk", "hresetn"), "north", {"M5", "M7"}),
        ("scan north", lambda n: n.startswith("scan_"), "north", {"M5", "M7"}),
    ]
    pins = facts["pins"]
    for label, member, side, layers in groups:
        chosen = [pin for pin in pins if member(pin["name"])]
        wrong = [pin["name"] for pin in chosen if pin_side(pin, die) != side or pin["layer"] not in layers]
        report.check(f"pins {label}", chosen and not wrong,
                     f"{len(chosen)} pins, {len(wrong)} off the {side} edge or its layers"
                     + (f", first {wrong[0]}" if wrong else ""))
    south = [pin["name"] for pin in pins if pin_side(pin, die) == "south"]
    report.check("pins south", not south, f"{len(south)} pins on the south edge")
    clock = [pin for pin in pins if pin["name"] == "link_clk"]
    if clock:
        centre = (clock[0]["box"][1] + clock[0]["box"][3]) / 2
        report.check("link_clk centre", abs(centre - height / 2) <= 0.05,
                     f"link_clk at y {centre:.3f} um, centre {height / 2:.3f} um")
    else:
        report.check("link_clk centre", False, "no link_clk pin")
    egress_top = max((pin["box"][3] for pin in pins if pin["name"].startswith("eg_")), default=0)
    report.check("egress below keep-out", egress_top <= keepout[1], f"highest egress pin at {egress_top:.2f} um")
    span = settings["ahb_pin_span"]
    ahb = [pin for pin in pins if pin["name"].startswith("ahb_")]
    stray = [pin["name"] for pin in ahb if not (span[0] - TOLERANCE <= pin["box"][0] <= span[1] + TOLERANCE)]
    report.check("AHB span", ahb and not stray, f"{len(stray)} AHB pins outside x {span[0]:.0f} to {span[1]:.0f} um")
    scan_east = max((pin["box"][2] for pin in pins if pin["name"].startswith("scan_")), default=width)
    report.check("scan west end", scan_east <= width / 4, f"scan pins end at x {scan_east:.1f} um")

    # Macros
    outside = [m["name"] for m in macros if not covers(facts["core"], m["box"])]
    report.check("macros in core", not outside, f"{len(outside)} macros outside the core")
    clashes = [(a["name"], b["name"]) for index, a in enumerate(macros) for b in macros[index + 1:]
               if overlaps(a["box"], b["box"])]
    report.check("macro overlap", not clashes, f"{len(clashes)} overlapping macro pairs")
    loose = [m["name"] for m in macros if not m["fixed"]]
    report.check("macros fixed", not loose, f"{len(loose)} macros not fixed")
    turned = [m["name"] for m in macros if m["orient"] not in FACING_WEST]
    report.check("macro orientation", not turned, f"{len(turned)} macros with pins not facing west")
    report.check("macro count", len(macros) == 10, f"{len(macros)} macros")

    columns = []
    for slice_index in range(4):
        column = {}
        for set_name in ("set0", "set1"):
            found = [m for m in macros if m["master"] == BUFFER_MASTER
                     and re.search(rf"{set_name}.*slice{slice_index}", m["name"])]
            column[set_name] = found[0] if len(found) == 1 else None
        columns.append(column)
    complete = all(column["set0"] and column["set1"] for column in columns)
    report.check("hold-buffer macros", complete, "one set 0 and one set 1 macro in each of four slices")
    halo = settings["macro_halo"]
    target = settings["channel_width"]
    soft = [blockage["box"] for blockage in facts["blockages"] if blockage["soft"]]
    block = None
    if complete:
        stacked = all(column["set0"]["box"][3] <= column["set1"]["box"][1] + 1e-3
                      and abs(column["set0"]["box"][0] - column["set1"]["box"][0]) < 1e-3 for column in columns)
        report.check("hold-buffer columns", stacked, "set 0 below set 1 in one column for each slice")
        block = [columns[0]["set0"]["box"][0], min(column["set0"]["box"][1] for column in columns),
                 columns[3]["set0"]["box"][2], max(column["set1"]["box"][3] for column in columns)]

        # The first channel's west edge is known only from its blockage
        first = [box for box in soft if abs(box[2] - (block[0] - halo)) <= TOLERANCE]
        widths = []
        west = first[0][0] - halo if first else None
        for column in columns:
            widths.append(column["set0"]["box"][0] - west if west is not None else 0.0)
            west = column["set0"]["box"][2]
        wrong = [value for value in widths
                 if value < target - TOLERANCE or value > target + PIN_TRACK_PERIOD + TOLERANCE]
        report.check("channel widths", not wrong,
                     "channels " + ", ".join(f"{value:.3f}" for value in widths)
                     + f" um, target {target:.0f} to {target + PIN_TRACK_PERIOD:.3f}")

        missing = []
        west = first[0][0] - halo if first else block[0] - target
        for index, column in enumerate(columns):
            channel = [west + halo, block[1], column["set0"]["box"][0] - halo, column["set1"]["box"][3]]
            if not any(covers(box, channel) and box[0] >= west + halo - TOLERANCE
                       and box[2] <= channel[2] + TOLERANCE for box in soft):
                missing.append(f"slice {index}")
            west = column["set0"]["box"][2]
        report.check("channel blockages", not missing,
                     f"{4 - len(missing)} of 4 channels under a soft blockage"
                     + (f", none for {missing[0]}" if missing else ""))

        strip = facts["core"][2] - block[2]
        wanted = settings["egress_strip"]
        report.check("egress strip", wanted - TOLERANCE <= strip <= wanted + PIN_TRACK_PERIOD + TOLERANCE,
                     f"columns x {block[0]:.3f} to {block[2]:.3f} um, y {block[1]:.3f} to {block[3]:.3f} um, "
                     f"strip {strip:.3f} um, target {wanted:.0f}")
        area = [block[2], facts["core"][1], facts["core"][2], keepout[1]]
        blocked = [blockage for blockage in facts["blockages"] if overlaps(blockage["box"], area)]
        report.check("egress strip open", not blocked, f"{len(blocked)} blockages in the egress strip")
    else:
        for name in ("channel widths", "channel blockages", "egress strip", "egress strip open"):
            report.check(name, False, "the hold-buffer block is incomplete")

    # Log macros in the north-west corner, each east of its own channel
    headers = [m for m in macros if m["master"] == HEADER_MASTER]
    infos = [m for m in macros if m["master"] == INFO_MASTER]
    header = headers[0]["box"] if len(headers) == 1 else None
    info = infos[0]["box"] if len(infos) == 1 else None
    if header and info and block:
        # The row that puts an M4 track through the pins may lie a few rows
        # below the core top, as it did for the die of run beat_front_3
        north = facts["core"][3] - 4.0
        step = (columns[1]["set0"]["box"][0] - columns[0]["set0"]["box"][0]) / 10 + PIN_TRACK_PERIOD + TOLERANCE
        header_gap = header[0] - facts["core"][0]
        info_gap = info[0] - header[2]
        placed = (header[3] >= north and info[3] >= north
                  and settings["log_channel"] - TOLERANCE <= header_gap <= settings["log_channel"] + step
                  and settings["info_gap"] - TOLERANCE <= info_gap <= settings["info_gap"] + step
                  and info[2] + halo <= block[0] - target)
        report.check("log macros", placed,
                     f"header x {header[0]:.3f} to {header[2]:.3f} um, y {header[1]:.3f} to {header[3]:.3f} um, "
                     f"{header_gap:.2f} um east of the core edge, information macro {info_gap:.2f} um east of it")
    else:
        report.check("log macros", False, "missing log macro or hold-buffer block")

    # Ingress under the log header
    ingress = [pin for pin in pins if pin["name"].startswith("in_")]
    if header and ingress:
        limit = header[1] - settings["ingress_margin"]
        high = max(pin["box"][3] for pin in ingress)
        report.check("ingress below log header", high <= limit + 1e-3,
                     f"highest ingress pin at {high:.3f} um, limit {limit:.3f} um")
    else:
        report.check("ingress below log header", False, "missing log header or ingress pins")

    # Regional gate sites
    by_name = {inst["name"]: inst for inst in instances}
    if block and header and info:
        centre_x = (block[0] + block[2]) / 2

        def in_site(label, x, y):
            if label == "front":
                return x < width / 3 and abs(y - height / 2) <= 0.1 * height
            if label.startswith("lane"):
                return block[0] - target <= x <= centre_x and y >= block[3]
            if label in ("set0", "set1"):
                return block[0] <= x <= block[2] and block[3] <= y <= block[3] + 10
            if label == "egress":
                return centre_x <= x <= facts["core"][2] and block[3] <= y <= keepout[1]
            if label == "log":
                return info[2] <= x <= info[2] + 20 and info[1] <= y <= info[3]
            if label == "ungated":
                return abs(x - width / 2) <= width / 6 and abs(y - height / 2) <= height / 4
            return False

        sited = {}
        for name in facts["gate_paths"]:
            match = re.search(r"u_gate_([a-z]+\d*)", name)
            if name in by_name and match:
                label = match.group(1)
                if label == "lane":
                    index = re.search(r"\[(\d+)\\?\][^\[]*u_gate_lane", name)
                    label = "lane" + (index.group(1) if index else "?")
                sited[label] = by_name[name]["box"]
        if "clk_tap_ungated" in by_name:
            sited["ungated"] = by_name["clk_tap_ungated"]["box"]
        astray = sorted(label for label, box in sited.items() if not in_site(label, box[0], box[1]))
        gates = len(sited) - ("ungated" in sited)
        report.check("gate sites", gates >= 8 and "ungated" in sited and not astray,
                     f"{gates} gates and the ungated tap, {len(astray)} outside their region"
                     + (f", first {astray[0]}" if astray else ""))
    else:
        report.check("gate sites", False, "missing log macro or hold-buffer block")

    # Routing layers
    bottom = settings.get("config_MIN_ROUTING_LAYER", "")
    top = settings.get("config_MAX_ROUTING_LAYER", "")
    in_range = (settings["bottom_layer"] == "M1" and settings["top_layer"] == "M7"
                and 1 <= layer_number(bottom) <= 7 and top == "M7")
    report.check("routing layers", in_range, f"flow routes {bottom} to {top}, floorplan {settings['bottom_layer']} to "
                 f"{settings['top_layer']}")
    high = [wire for wire in facts["special"] if layer_number(wire["layer"]) > 7]
    report.check("grid top layer", not high, f"{len(high)} grid shapes above M7")

    # Clock trunk
    gates = facts["gate_paths"]
    report.check("regional gates", len(gates) >= 8, f"{len(gates)} regional gates found")
    deep = [name for name, chain in gates.items()
            if len(chain) != 3 or chain[-1] != "link_clk" or chain[-2] != "clk_root"]
    report.check("gate depth", gates and not deep, f"{len(deep)} gates not exactly two buffers from the pin")
    reach = settings["tap_reach"]
    far = []
    for name, chain in gates.items():
        if chain and chain[0] in by_name:
            gate_box = by_name[name]["box"]
            tap_box = by_name[chain[0]]["box"]
            distance = abs(gate_box[0] - tap_box[0]) + abs(gate_box[1] - tap_box[1])
            if distance > reach:
                far.append(name)
    report.check("tap reach", gates and not far, f"{len(far)} taps farther than {reach:.0f} um from their gate")
    trunk = [inst for inst in instances if inst["name"] == "clk_root" or inst["name"].startswith("clk_tap_")
             or (inst["name"] in gates)]
    moving = [inst["name"] for inst in trunk if not inst["fixed"]]
    report.check("trunk fixed", trunk and not moving, f"{len(trunk)} trunk cells, {len(moving)} not fixed")

    # Scan chains
    plan = settings["scan_chain_plan"]
    expected = []
    for port, count in zip(plan[0::2], plan[1::2]):
        expected.extend([port] * int(count))
    chains = facts["chains"]
    report.check("chain count", len(chains) == len(expected),
                 f"{len(chains)} scan_in ports traced, plan has {len(expected)} chains")
    broken = [f"{chain['start']} {chain['fault'] or 'ends on ' + str(chain['end'])}" for index, chain in enumerate(chains)
              if chain["fault"] or chain["end"] != f"scan_out[{index}]"]
    report.check("chain ends", chains and not broken,
                 f"{len(broken)} chains not ending on their own scan_out" + (f", first {broken[0]}" if broken else ""))
    mixed = [chain["start"] for index, chain in enumerate(chains)
             if index < len(expected) and chain["clocks"] != [expected[index]]]
    report.check("chain clocks", chains and not mixed,
                 f"{len(mixed)} chains not on their planned clock alone" + (f", first {mixed[0]}" if mixed else ""))
    for port in sorted(set(expected)):
        lengths = [chain["length"] for index, chain in enumerate(chains) if index < len(expected) and expected[index] == port]
        spread = max(lengths, default=0) - min(lengths, default=0)
        report.check(f"chain balance {port}", lengths and min(lengths) > 0 and spread <= 2,
                     f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    stitched = [name for chain in chains for name in chain["members"]]
    scan_flops = {inst["name"] for inst in instances if inst["master"].startswith("SDFH")}
    missing = scan_flops - set(stitched)
    twice = len(stitched) - len(set(stitched))
    report.check("chain coverage", scan_flops and not missing and not twice,
                 f"{len(stitched)} of {len(scan_flops)} scan flops on chains, {len(missing)} left out, {twice} twice")
    synchronizer = [chain["last"] for chain in chains if re.search(r"[./]stage1([^A-Za-z0-9_]|$)", chain["last"])]
    report.check("chain synchronizers", not synchronizer,
                 f"{len(synchronizer)} chains end on a synchronizer first stage")

    # Scan readiness
    flops = [inst for inst in instances if inst["sequential"]]
    plain = [inst["name"] for inst in flops if not re.match(r"SDFHx[1-4]_", inst["master"])]
    report.check("scan flops", flops and not plain,
                 f"{len(flops)} flops, {len(plain)} not scan flops" + (f", first {plain[0]}" if plain else ""))
    standard = [inst for inst in instances if not inst["block"] and not inst["master"].startswith("TAPCELL")]
    slvt = sum(1 for inst in standard if inst["master"].endswith("_SL"))
    share = slvt / max(len(standard), 1)
    report.check("SLVT share", share <= SLVT_SHARE, f"{100 * share:.1f}% of {len(standard)} cells")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the tlpchk floorplan and placement")
    parser.add_argument("--floorplan", help="floorplan database (start utilization)")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--case", help="facts file in place of the databases")
    parser.add_argument("--selftest", action="store_true",
                        help="pass only when the case fails exactly its expected_failures")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--extract", nargs=3, metavar=("FLOORPLAN", "PLACED", "OUTPUT"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.extract:
        extract(*arguments.extract)
        return 0

    if arguments.case:
        with open(arguments.case) as handle:
            facts = json.load(handle)
    else:
        if not (arguments.odb and arguments.floorplan):
            parser.error("give --floorplan and --odb, or --case")
        for path in (arguments.floorplan, arguments.odb):
            if not os.path.isfile(path):
                print(f"FAIL input: {path} is missing")
                return 1
        with tempfile.TemporaryDirectory() as folder:
            output = os.path.join(folder, "facts.json")
            command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                       "--setup", arguments.setup, "--extract", arguments.floorplan, arguments.odb, output]
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
            if result.returncode != 0 or not os.path.isfile(output):
                print(result.stdout[-2000:] + result.stderr[-2000:])
                print("FAIL extraction: openroad could not read the databases")
                return 1
            with open(output) as handle:
                facts = json.load(handle)

    report = Report()
    check(facts, read_settings(arguments.setup, arguments.config), report)
    print(f"{report.failures} checks failed")
    if arguments.selftest:
        expected = facts.get("expected_failures", [])
        if not expected or sorted(report.failed) != sorted(expected):
            print("selftest: failed " + ", ".join(report.failed) + "; expected " + ", ".join(expected))
            return 1
        print("selftest: the bad case failed on " + ", ".join(expected) + ", as expected")
        return 0
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
