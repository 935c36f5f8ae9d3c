import argparse
import re
import sys

import odb
from openroad import Design, Tech

# PLAN
UTILIZATION_TARGET = 58.0
UTILIZATION_RANGE = (50.0, 66.0)
TILE_STEP = 2.16
TILE_CHAINS = 4
ARRAY_X = 30.24
ARRAY_Y = 146.88
CHANNEL = 10.8
CHANNEL_MAX = 12.0
ORIGIN_STEP_X = 0.432
ORIGIN_STEP_Y = 2.16
TREE_CROSSINGS = {(0, 0), (0, 2), (1, 1), (2, 0), (2, 2)}   # (vertical channel, horizontal channel)
NOTCH_FRACTION = (0.20, 0.30)
NOTCH_CLEARANCE = 0.2
FROZEN_NOTCH = (317.52, 131.76)  # west and north edges, um, frozen with the outline at RTL freeze
CLOCK_PIN_RANGE = 1.0
SIGNAL_LAYER_LIMIT = {"tile": 5, "top": 7}
SUPPLY_LAYER_LIMIT = {"tile": 5, "top": 9}

# EDGE CLEARANCE
# Minimum spacing in um and its source. Drawn shapes keep half of it back from every edge of the outline.
EDGE_SPACING = {
    "M1": (0.018, "LEF"), "M2": (0.018, "LEF"), "M3": (0.018, "LEF"),
    "M4": (0.024, "LEF"), "M5": (0.024, "LEF"), "M6": (0.032, "LEF"),
    "M7": (0.032, "LEF"), "M8": (0.040, "LEF"), "M9": (0.040, "LEF"),
    "V1": (0.018, "LEF"), "V2": (0.018, "LEF"), "V3": (0.018, "V3.S.1"),
    "V4": (0.033, "V4.S.1-2-3"), "V5": (0.033, "V5.S.1-2-3"), "V6": (0.045, "V6.S.1-2-3"),
    "V7": (0.045, "V7.S.1-2-3"), "V8": (0.057, "LEF"), "V9": (0.057, "LEF"),
}
CLEARANCE_LINES = 25   # detail lines printed; the list file holds them all

# PORTS
# Edge and width of every port. The tile's clock pin lies at its centre.
TILE_PORTS = {
    "clk": ("centre", 1),
    "tile_row": ("west", 2),
    "a_in_data": ("west", 64),
    "a_in_ctrl": ("west", 16),
    "a_out_data": ("east", 64),
    "a_out_ctrl": ("east", 16),
    "b_in_data": ("north", 64),
    "b_in_ctrl": ("north", 4),
    "b_out_data": ("south", 64),
    "b_out_ctrl": ("south", 4),
    "c_in_data": ("south", 64),
    "c_in_ctrl": ("south", 14),
    "c_out_data": ("north", 64),
    "c_out_ctrl": ("north", 14),
    "d_in_data": ("north", 64),
    "d_in_ctrl": ("north", 4),
    "d_out_data": ("south", 64),
    "d_out_ctrl": ("south", 4),
    "scan_en": ("west", 1),
    "scan_in": ("west", 4),
    "scan_out": ("east", 4),
}

TOP_PORTS = {
    "clk": ("north", 1),
    "rst_n": ("west", 1),
    "test_mode": ("west", 1),
    "a_valid": ("west", 1),
    "a_instr": ("west", 32),
    "a_data": ("west", 256),
    "b_valid": ("north", 1),
    "b_data": ("north", 256),
    "c_valid": ("notch_north", 1),
    "c_data": ("notch_north", 256),
    "d_valid": ("notch_west", 1),
    "d_data": ("notch_west", 256),
    "ring_clk": ("north", 1),
    "ring_rst_n": ("north", 1),
    "ring_in_valid": ("north", 1),
    "ring_in_data": ("north", 32),
    "ring_out_valid": ("south", 1),
    "ring_out_data": ("south", 32),
    "scan_en": ("west", 1),
    "scan_in": ("west", 21),
    "scan_out": ("east", 21),
}

EDGE_LAYER = {"west": "M4", "east": "M4", "notch_west": "M4",
              "north": "M5", "south": "M5", "notch_north": "M5", "centre": "M5"}

# Outputs that must sit on their input's track across the tile, and the axis compared
MATCHED_PAIRS = [
    ("a_in_data", "a_out_data", "y"),
    ("a_in_ctrl", "a_out_ctrl", "y"),
    ("scan_in", "scan_out", "y"),
    ("b_in_data", "b_out_data", "x"),
    ("b_in_ctrl", "b_out_ctrl", "x"),
    ("d_in_data", "d_out_data", "x"),
    ("d_in_ctrl", "d_out_ctrl", "x"),
    ("c_in_data", "c_out_data", "x"),
    ("c_in_ctrl", "c_out_ctrl", "x"),
]

REPEATER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")


class Report:
    def __init__(self, level):
        self.level = level
        self.faults = []

    def figure(self, label, text):
        print(f"{self.level:<5} {label:<22} {text}")

    def fault(self, text):
        self.faults.append(text)
        print(f"{self.level:<5} FAULT {text}")

    def detail(self, text):
        print(f"{self.level:<5}       {text}")


# DATABASE HELPERS
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def overlaps(box, area):
    x0, y0, x1, y1 = area
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def inside(box, area):
    x0, y0, x1, y1 = area
    return box.xMin() >= x0 and box.xMax() <= x1 and box.yMin() >= y0 and box.yMax() <= y1


def layer_level(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def split_port(name):
    match = PORT_BIT.match(name)
    if not match:
        return name, None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_repeater(inst):
    master = inst.getMaster()
    return not master.isBlock() and REPEATER_CELL.match(master.getName()) is not None


def is_inverter(inst):
    return INVERTER_CELL.match(inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root_port(net, through_gates=False):
    """Input port behind a net, through buffers and inverters, with the number of inversions."""
    inversions = 0
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        source = driver(net)
        if source is None:
            return None, inversions
        inst = source.getInst()
        if is_repeater(inst):
            inversions += is_inverter(inst)
            net = input_net(inst)
        elif through_gates and CLOCK_GATE.match(inst.getMaster().getName()):
            net = inst.findITerm("CLK").getNet()
        else:
            return None, inversions
        if net is None:
            return None, inversions
    return None, inversions


def reach(net, limit=16):
    """Pins behind a net through buffers and inverters, each with its count of inversions."""
    found = []
    frontier = [(net, 0)]
    seen = {net.getId()}
    for _ in range(limit):
        following = []
        for current, inversions in frontier:
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append((bterm, inversions))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_repeater(inst):
                    after = output_net(inst)
                    if after is not None and after.getId() not in seen:
                        seen.add(after.getId())
                        following.append((after, inversions + is_inverter(inst)))
                else:
                    found.append((iterm, inversions))
        frontier = following
        if not frontier:
            break
    return found


# CELL CLASSES
def clock_tree_cells(block, clock_ports):
    cells = set()
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            continue
        frontier = [bterm.getNet()]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal():
                    continue
                name = inst.getMaster().getName()
                if is_repeater(inst):
                    cells.add(inst.getName())
                elif not (CLOCK_GATE.match(name) and iterm.getMTerm().getName() == "CLK"):
                    continue
                after = output_net(inst)
                if after is not None:
                    frontier.append(after)
    return cells


def cell_class(inst, clock_cells):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "tile"
    if name.startswith("TAPCELL") or master.getType() == "CORE_WELLTAP":
        return "tap"
    if name.startswith("FILLER"):
        return "filler"
    if name.startswith("DECAP"):
        return "decap"
    if inst.getName() in clock_cells:
        return "clock tree"
    return "logic"


def count_cells(report, block, clock_ports):
    clock_cells = clock_tree_cells(block, clock_ports)
    counts = {name: 0 for name in ("logic", "clock tree", "tap", "filler", "decap", "tile")}
    areas = dict.fromkeys(counts, 0)
    unplaced = 0
    for inst in block.getInsts():
        kind = cell_class(inst, clock_cells)
        master = inst.getMaster()
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            unplaced += 1
    shown = ", ".join(f"{kind} {counts[kind]}" for kind in counts if kind != "tile" or counts[kind])
    report.figure("cells", shown)
    if unplaced:
        report.fault(f"{unplaced} instances are not placed")
    return counts, areas, clock_cells


def row_area(block):
    return sum(row.getSiteCount() * row.getSite().getWidth() * row.getSite().getHeight()
               for row in block.getRows())


# PINS
def port_edge(block, box, notch=None):
    die = block.getDieArea()
    edges = []
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.yMax() == die.yMax():
        edges.append("north")
    if notch is not None:
        west, south, east, north = notch
        if box.yMin() == north and box.xMin() >= west and box.xMax() <= east:
            edges.append("notch_north")
        if box.xMax() == west and box.yMin() >= south and box.yMax() <= north:
            edges.append("notch_west")
    return edges


def check_pins(report, block, table, notch=None):
    """Edge, layer, track and bus width of every signal port, giving the pin centres by port name."""
    centres = {}
    widths = {}
    tech = block.getDataBase().getTech()
    grids = {}
    for layer_name in ("M4", "M5"):
        grid = block.findTrackGrid(tech.findLayer(layer_name))
        if grid is None:
            report.fault(f"no track grid on {layer_name}")
            grids[layer_name] = (set(), set())
        else:
            grids[layer_name] = (set(grid.getGridX()), set(grid.getGridY()))

    misplaced = 0
    off_track = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        bus, bit = split_port(name)
        if bus not in table:
            report.fault(f"port {name} is not in the port table")
            continue
        widths[bus] = widths.get(bus, 0) + 1
        edge, _ = table[bus]
        boxes = pin_boxes(bterm)
        if len(boxes) != 1:
            report.fault(f"port {name} has {len(boxes)} pin shapes, expected one")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        centres[name] = centre
        wanted_layer = EDGE_LAYER[edge]
        edges = port_edge(block, box, notch)
        if edge == "centre":
            placed_right = layer == wanted_layer
        else:
            placed_right = edge in edges and layer == wanted_layer
        if not placed_right:
            misplaced += 1
            if misplaced <= 10:
                where = ", ".join(edges) if edges else "no edge"
                report.detail(f"port {name} is on {layer} at {where}, expected {wanted_layer} on the {edge} edge")

        grid_x, grid_y = grids[wanted_layer]
        along = centre[1] if wanted_layer == "M4" else centre[0]
        if along not in (grid_y if wanted_layer == "M4" else grid_x):
            off_track += 1
            if off_track <= 10:
                report.detail(f"port {name} at {microns(block, along):.4f} um is off the {wanted_layer} tracks")

    for bus, (_, width) in table.items():
        if widths.get(bus, 0) != width:
            report.fault(f"port {bus} has {widths.get(bus, 0)} bits, expected {width}")
    report.figure("pins", f"{len(centres)} signal pins, {misplaced} off their edge or layer, "
                          f"{off_track} off their track grid")
    if misplaced:
        report.fault(f"{misplaced} pins off their edge or layer")
    if off_track:
        report.fault(f"{off_track} pins off their track grid")
    return centres


def check_matched(report, block, centres, pairs, pitch):
    worst = 0.0
    count = 0
    apart = 0
    for source, target, axis in pairs:
        index = 1 if axis == "y" else 0
        for name, centre in centres.items():
            bus, bit = split_port(name)
            if bus != source:
                continue
            partner = f"{target}[{bit}]" if bit is not None else target
            if partner not in centres:
                report.fault(f"{partner}, the partner of {name}, has no pin")
                continue
            offset = abs(microns(block, centres[partner][index] - centre[index]))
            worst = max(worst, offset)
            count += 1
            if offset > pitch + 1e-6:
                apart += 1
                if apart <= 10:
                    report.detail(f"{partner} is {offset:.3f} um from {name} along {axis}")
    report.figure("matched offsets", f"{count} output pins, worst {worst:.3f} um (limit one track, {pitch:.3f} um)")
    if apart:
        report.fault(f"{apart} outputs more than one track from their input's offset")


# ROUTING LAYERS
def flow_routing_layers(report, settings, limit):
    try:
        with open(settings) as file:
            text = file.read()
    except OSError as error:
        report.fault(f"cannot read the flow settings {settings}: {error}")
        return
    commands = re.findall(r"^\s*set_routing_layers\s+(.*)$", text, re.MULTILINE)
    if len(commands) != 1:
        report.fault(f"{settings} sets the routing layers {len(commands)} times, expected once")
        return
    ranges = {kind: (int(low), int(high))
              for kind, low, high in re.findall(r"-(signal|clock)\s+M(\d+)-M(\d+)", commands[0])}
    if "signal" not in ranges:
        report.fault(f"{settings} gives no signal layer range")
    for kind, (low, high) in ranges.items():
        if high > limit:
            report.fault(f"flow {kind} layers M{low}-M{high} go above M{limit}")
    shown = ", ".join(f"{kind} M{low}-M{high}" for kind, (low, high) in ranges.items())
    report.figure("routing settings", f"{shown} in {settings} (limit M{limit})")


def wire_levels(net):
    levels = set()
    wire = net.getWire()
    if wire is None:
        return levels
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer_level(layer.getName()) is not None:
            levels.add(layer_level(layer.getName()))
        operation = decoder.next()
    return levels


def check_layers(report, block, level):
    signal_limit = SIGNAL_LAYER_LIMIT[level]
    supply_limit = SUPPLY_LAYER_LIMIT[level]
    pin_levels = set()
    signal_levels = set()
    supply_levels = set()
    routed = 0
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            number = layer_level(box.getTechLayer().getName())
            if number is None:
                continue
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_levels.add(number)
            else:
                pin_levels.add(number)
    for net in block.getNets():
        if net.isSpecial():
            power = net.getSigType() in ("POWER", "GROUND")
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    number = layer_level(box.getTechLayer().getName())
                    if number is None:
                        continue
                    if power:
                        supply_levels.add(number)
                    elif number > signal_limit:
                        report.fault(f"special net {net.getName()} has wires on M{number}")
        levels = wire_levels(net)
        if levels:
            routed += 1
            signal_levels |= levels
    for number in sorted(pin_levels | signal_levels):
        if number > signal_limit:
            report.fault(f"signal pins or wires on M{number}, above M{signal_limit}")
    for number in sorted(supply_levels):
        if number > supply_limit:
            report.fault(f"supply wires on M{number}, above M{supply_limit}")

    def span(levels):
        return f"M{min(levels)}-M{max(levels)}" if levels else "none"

    report.figure("routing layers", f"signal pins {span(pin_levels)}, signal wires {span(signal_levels)} "
                                    f"on {routed} nets, supply {span(supply_levels)}")


# SCAN CHAINS
def trace_chain(report, block, in_port, out_port, flops_seen):
    """Follows a chain from its input port. A tile on the way counts as one step."""
    bterm = block.findBTerm(in_port)
    target = block.findBTerm(out_port)
    if bterm is None or target is None or bterm.getNet() is None:
        report.fault(f"chain {in_port} to {out_port}: port missing or unconnected")
        return None
    net = bterm.getNet()
    flops = []
    tiles = []
    inversions = 0
    for _ in range(100000):
        steps = []
        ends = 0
        for pin, inverted in reach(net):
            if isinstance(pin, odb.dbBTerm):
                if pin.getName() == out_port:
                    ends += 1
                    end_inversions = inverted
                continue
            inst = pin.getInst()
            pin_name = pin.getMTerm().getName()
            if SCAN_FLOP.match(inst.getMaster().getName()) and pin_name == "SI":
                steps.append((pin, inverted))
            elif inst.getMaster().isBlock() and split_port(pin_name)[0] == "scan_in":
                steps.append((pin, inverted))
        if len(steps) + ends > 1:
            names = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin, _ in steps]
            report.fault(f"chain {in_port} forks after {len(flops)} flops: {', '.join(names[:4])}")
            return None
        if ends:
            inversions += end_inversions
            return flops, tiles, inversions
        if not steps:
            report.fault(f"chain {in_port} breaks after {len(flops)} flops and {len(tiles)} tiles, "
                         f"before {out_port}")
            return None
        pin, inverted = steps[0]
        inst = pin.getInst()
        inversions += inverted
        if inst.getMaster().isBlock():
            tiles.append(inst.getName())
            tile_out = inst.findITerm(pin.getMTerm().getName().replace("scan_in", "scan_out"))
            net = tile_out.getNet() if tile_out is not None else None
        else:
            if inst.getName() in flops_seen:
                report.fault(f"chain {in_port} reaches {inst.getName()} a second time")
                return None
            flops_seen.add(inst.getName())
            flops.append(inst)
            inversions += 1
            net = inst.findITerm("QN").getNet()
        if net is None:
            report.fault(f"chain {in_port} breaks at an unconnected output of {inst.getName()}")
            return None
    report.fault(f"chain {in_port} does not end")
    return None


def check_chain_flops(report, block, flops, in_port, clock):
    wrong_clock = 0
    wrong_enable = 0
    for inst in flops:
        clock_net = inst.findITerm("CLK").getNet()
        root, _ = root_port(clock_net, through_gates=True) if clock_net is not None else (None, 0)
        if root != clock:
            wrong_clock += 1
        enable_net = inst.findITerm("SE").getNet()
        root, inversions = root_port(enable_net) if enable_net is not None else (None, 0)
        if root != "scan_en" or inversions % 2:
            wrong_enable += 1
    if wrong_clock:
        report.fault(f"chain {in_port}: {wrong_clock} flops not clocked from {clock}")
    if wrong_enable:
        report.fault(f"chain {in_port}: {wrong_enable} flops whose SE is not driven by scan_en")


def all_scan_flops(block):
    return {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}


def check_unchained(report, block, flops_seen):
    missing = all_scan_flops(block) - flops_seen
    if missing:
        report.fault(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def chain_text(in_port, out_port, result):
    flops, tiles, inversions = result
    polarity = "inverting" if inversions % 2 else "non-inverting"
    if tiles:
        return f"{in_port} to {out_port} through {len(tiles)} tiles, {polarity} outside them"
    return f"{in_port} to {out_port}, {len(flops)} flops, {polarity}"


# TILE
def check_tile(report, block, flow_dir):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    steps = width / TILE_STEP
    report.figure("side", f"{width:.3f} x {height:.3f} um, {steps:.3f} steps of {TILE_STEP} um")
    if die.dx() != die.dy():
        report.fault(f"tile is not square: {width:.3f} x {height:.3f} um")
    if die.dx() % dbu(block, TILE_STEP):
        report.fault(f"tile side {width:.3f} um is not a multiple of {TILE_STEP} um")

    # Utilization
    counts, areas, _ = count_cells(report, block, ["clk"])
    rows = row_area(block)
    if rows == 0:
        report.fault("tile has no rows")
    else:
        placed = areas["logic"] + areas["clock tree"] + areas["tap"]
        utilization = 100.0 * placed / rows
        low, high = UTILIZATION_RANGE
        report.figure("utilization", f"{utilization:.1f} % of {rows / block.getDbUnitsPerMicron() ** 2:.0f} um2 "
                                     f"(target {UTILIZATION_TARGET:.0f} %, allowed {low:.0f} to {high:.0f} %)")
        if not low <= utilization <= high:
            report.fault(f"utilization {utilization:.1f} % is outside {low:.0f} to {high:.0f} %")

    # Pins
    centres = check_pins(report, block, TILE_PORTS)
    pitch = microns(block, track_pitch(block, "M4"))
    check_matched(report, block, centres, MATCHED_PAIRS, pitch)
    if "clk" in centres:
        x, y = centres["clk"]
        distance = microns(block, max(abs(x - die.xCenter()), abs(y - die.yCenter())))
        report.figure("clock pin", f"({microns(block, x):.3f}, {microns(block, y):.3f}) um, "
                                   f"{distance:.3f} um from the centre (limit {CLOCK_PIN_RANGE} um)")
        if distance > CLOCK_PIN_RANGE:
            report.fault(f"clock pin is {distance:.3f} um from the tile centre")

    # Routing layers
    flow_routing_layers(report, f"{flow_dir}/tile/floorplan.tcl", SIGNAL_LAYER_LIMIT["tile"])
    check_layers(report, block, "tile")

    # Scan chains
    flops_seen = set()
    for chain in range(TILE_CHAINS):
        in_port, out_port = f"scan_in[{chain}]", f"scan_out[{chain}]"
        result = trace_chain(report, block, in_port, out_port, flops_seen)
        if result is None:
            continue
        report.figure(f"chain {chain}", chain_text(in_port, out_port, result))
        check_chain_flops(report, block, result[0], in_port, "clk")
    check_unchained(report, block, flops_seen)


def track_pitch(block, layer_name):
    tech = block.getDataBase().getTech()
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    if grid is None:
        raise RuntimeError(f"no track grid on {layer_name}")
    values = grid.getGridY() if tech.findLayer(layer_name).getDirection() == "HORIZONTAL" else grid.getGridX()
    if len(values) < 2:
        raise RuntimeError(f"track grid on {layer_name} has fewer than two tracks")
    return values[1] - values[0]


# TOP
def tile_instances(report, block):
    tiles = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.match(r"^u_tile_(\d)_(\d)$", inst.getName())
        if inst.getMaster().getName() != "mxu_tile" or not match:
            report.fault(f"macro {inst.getName()} ({inst.getMaster().getName()}) is not a tile u_tile_R_C")
            continue
        tiles[(int(match.group(1)), int(match.group(2)))] = inst
    return tiles


def check_tiles(report, block, tiles):
    master = next(iter(tiles.values())).getMaster()
    side = microns(block, master.getWidth())
    if master.getWidth() != master.getHeight():
        report.fault("the tile master is not square")
    pitch = side + CHANNEL
    report.figure("tile array", f"{len(tiles)} tiles of {side:.3f} um, pitch {pitch:.3f} um")
    if len(tiles) != 16:
        report.fault(f"{len(tiles)} tiles, expected 16")

    moved = 0
    for (row, column), inst in sorted(tiles.items()):
        x, y = inst.getLocation()
        planned = (dbu(block, ARRAY_X + column * pitch), dbu(block, ARRAY_Y + (3 - row) * pitch))
        where = f"({microns(block, x):.3f}, {microns(block, y):.3f})"
        if (x, y) != planned:
            moved += 1
            report.fault(f"{inst.getName()} at {where}, planned ({microns(block, planned[0]):.3f}, "
                         f"{microns(block, planned[1]):.3f})")
        if inst.getOrient() != "R0":
            report.fault(f"{inst.getName()} is placed {inst.getOrient()}, expected R0 (N)")
        if x % dbu(block, ORIGIN_STEP_X) or y % dbu(block, ORIGIN_STEP_Y):
            report.fault(f"{inst.getName()} origin {where} is off the {ORIGIN_STEP_X} x {ORIGIN_STEP_Y} um grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            report.fault(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
    report.figure("tile origins", f"{16 - moved} of 16 at the planned origins, "
                                  f"x = {ARRAY_X} + C * {pitch:.2f}, y = {ARRAY_Y} + (3 - R) * {pitch:.2f} um")

    # Channel widths from the placed tiles
    widest = 0.0
    for row in range(4):
        for column in range(3):
            if (row, column) in tiles and (row, column + 1) in tiles:
                west = tiles[(row, column)].getBBox()
                east = tiles[(row, column + 1)].getBBox()
                widest = max(widest, microns(block, east.xMin() - west.xMax()))
                if east.xMin() <= west.xMax():
                    report.fault(f"tiles {row}_{column} and {row}_{column + 1} touch or overlap")
    for column in range(4):
        for row in range(3):
            if (row, column) in tiles and (row + 1, column) in tiles:
                north = tiles[(row, column)].getBBox()
                south = tiles[(row + 1, column)].getBBox()
                widest = max(widest, microns(block, north.yMin() - south.yMax()))
                if north.yMin() <= south.yMax():
                    report.fault(f"tiles {row}_{column} and {row + 1}_{column} touch or overlap")
    report.figure("channels", f"widest {widest:.3f} um (limit {CHANNEL_MAX} um)")
    if widest > CHANNEL_MAX:
        report.fault(f"a channel is {widest:.3f} um wide, above {CHANNEL_MAX} um")
    return side, pitch


def channel_areas(block, side, pitch):
    """Planned channels and crossings in database units."""
    south = dbu(block, ARRAY_Y)
    north = dbu(block, ARRAY_Y + 4 * side + 3 * CHANNEL)
    west = dbu(block, ARRAY_X)
    east = dbu(block, ARRAY_X + 4 * side + 3 * CHANNEL)
    vertical = [(dbu(block, ARRAY_X + index * pitch + side), south,
                 dbu(block, ARRAY_X + (index + 1) * pitch), north) for index in range(3)]
    horizontal = [(west, dbu(block, ARRAY_Y + index * pitch + side),
                   east, dbu(block, ARRAY_Y + (index + 1) * pitch)) for index in range(3)]
    crossings = {(v, h): (vertical[v][0], horizontal[h][1], vertical[v][2], horizontal[h][3])
                 for v in range(3) for h in range(3)}
    return vertical + horizontal, crossings


def check_channels(report, block, side, pitch, clock_cells):
    channels, crossings = channel_areas(block, side, pitch)
    tree = [crossings[key] for key in sorted(TREE_CROSSINGS)]
    allowed = {"tap": 0, "filler": 0, "decap": 0, "clock tree": 0}
    stray = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if not any(overlaps(box, area) for area in channels):
            continue
        kind = cell_class(inst, clock_cells)
        if kind in ("tap", "filler", "decap"):
            allowed[kind] += 1
        elif kind == "clock tree" and any(inside(box, area) for area in tree):
            allowed[kind] += 1
        else:
            stray += 1
            if stray <= 10:
                x, y = inst.getLocation()
                report.detail(f"{kind} cell {inst.getName()} ({inst.getMaster().getName()}) in a channel at "
                              f"({microns(block, x):.3f}, {microns(block, y):.3f})")
    report.figure("channel cells", ", ".join(f"{kind} {count}" for kind, count in allowed.items())
                  + f", other {stray}")
    if stray:
        report.fault(f"{stray} cells in the channels that are neither clock buffers at a crossing, taps nor fill")


def find_notch(report, block):
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() >= die.xMax() and box.yMin() <= die.yMin():
            return (box.xMin(), die.yMin(), die.xMax(), box.yMax())
    report.fault("no hard placement blockage on the southeast notch")
    return None


def check_notch(report, block, notch, side):
    west, south, east, north = notch
    die = block.getDieArea()
    width_share = (east - west) / die.dx()
    height_share = (north - south) / die.dy()
    report.figure("notch", f"x {microns(block, west):.3f} to {microns(block, east):.3f}, "
                           f"y {microns(block, south):.3f} to {microns(block, north):.3f} um, "
                           f"{100 * width_share:.1f} % of the width and {100 * height_share:.1f} % of the height")
    low, high = NOTCH_FRACTION
    if not (low <= width_share <= high and low <= height_share <= high):
        report.fault(f"notch is not about a quarter of the die ({low:.2f} to {high:.2f} of each side)")
    planned_west = dbu(block, ARRAY_X + 3 * side + 2 * CHANNEL)
    if west != planned_west:
        report.fault(f"notch west edge at {microns(block, west):.3f} um, planned at the east edge of tile "
                     f"column 2, {microns(block, planned_west):.3f} um")
    for edge, found, frozen in (("west", west, FROZEN_NOTCH[0]), ("north", north, FROZEN_NOTCH[1])):
        if found != dbu(block, frozen):
            report.fault(f"notch {edge} edge at {microns(block, found):.3f} um, frozen at {frozen:.3f} um")

    # Routing obstructions on every metal layer
    clearance = dbu(block, NOTCH_CLEARANCE)
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is None or layer_level(layer.getName()) is None:
            continue
        if (box.xMin() <= west + clearance and box.yMin() <= south and box.xMax() >= east
                and box.yMax() >= north - clearance):
            covered.add(layer.getName())
    tech = block.getDataBase().getTech()
    metals = [layer.getName() for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer_level(layer.getName()) is not None]
    uncovered = [name for name in metals if name not in covered]
    report.figure("notch blockage", f"placement, and routing on {len(covered)} of {len(metals)} metal layers")
    if uncovered:
        report.fault(f"notch has no routing obstruction on {', '.join(uncovered)}")

    # Nothing inside
    # The rails along the two inner edges straddle them by half a rail width, so wires are held to the notch
    # less the edge band while cells and pins are held to the whole notch.
    cells = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), notch)]
    pins = [bterm.getName() for bterm in block.getBTerms() if any(overlaps(box, notch) for box in pin_boxes(bterm))]
    core = (west + clearance, south, east, north - clearance)
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            wires += sum(1 for box in swire.getWires() if overlaps(box, core))
    report.figure("notch contents", f"{len(cells)} cells, {len(pins)} pins, {wires} supply shapes "
                                    f"(wires {NOTCH_CLEARANCE} um in from the inner edges)")
    if cells:
        report.fault(f"{len(cells)} instances inside the notch, such as {cells[0]}")
    if pins:
        report.fault(f"{len(pins)} pins inside the notch, such as {pins[0]}")
    if wires:
        report.fault(f"{wires} supply wires or vias inside the notch")


def check_top_pins(report, block, notch, array_centre):
    centres = check_pins(report, block, TOP_PORTS, notch)
    pitch = microns(block, track_pitch(block, "M5"))

    # Ring output at the input's x
    worst = 0.0
    for name, centre in centres.items():
        if not name.startswith("ring_in_"):
            continue
        partner = name.replace("ring_in_", "ring_out_")
        if partner in centres:
            offset = abs(microns(block, centres[partner][0] - centre[0]))
            worst = max(worst, offset)
            if offset > pitch + 1e-6:
                report.fault(f"{partner} is {offset:.3f} um from {name} in x")
    report.figure("ring pins", f"worst x offset from ring_in to ring_out {worst:.3f} um (limit {pitch:.3f} um)")

    if "clk" in centres:
        distance = abs(microns(block, centres["clk"][0]) - array_centre)
        report.figure("clock pin", f"x {microns(block, centres['clk'][0]):.3f} um, {distance:.3f} um from "
                                   f"the array centre (limit {CLOCK_PIN_RANGE} um)")
        if distance > CLOCK_PIN_RANGE:
            report.fault(f"clk pin is {distance:.3f} um from the array centre")


def check_top_chains(report, block, tiles):
    flops_seen = set()
    for row in range(4):
        for chain in range(TILE_CHAINS):
            port = 4 * row + chain
            in_port, out_port = f"scan_in[{port}]", f"scan_out[{port}]"
            result = trace_chain(report, block, in_port, out_port, flops_seen)
            if result is None:
                continue
            expected = [f"u_tile_{row}_{column}" for column in range(4)]
            if result[1] != expected:
                report.fault(f"chain {port} passes {', '.join(result[1]) or 'no tile'}, expected "
                             f"{', '.join(expected)} on tile chain {chain}")
            if result[0]:
                report.fault(f"array chain {port} holds {len(result[0])} top-level flops")
            report.figure(f"chain {port}", chain_text(in_port, out_port, result))
    for port, clock in ((16, "clk"), (17, "clk"), (18, "clk"), (19, "clk"), (20, "ring_clk")):
        in_port, out_port = f"scan_in[{port}]", f"scan_out[{port}]"
        result = trace_chain(report, block, in_port, out_port, flops_seen)
        if result is None:
            continue
        if result[1]:
            report.fault(f"chain {port} passes through tiles {', '.join(result[1])}")
        if not result[0]:
            report.fault(f"chain {port} holds no flops")
        check_chain_flops(report, block, result[0], in_port, clock)
        report.figure(f"chain {port}", chain_text(in_port, out_port, result) + f", {clock}")
    check_unchained(report, block, flops_seen)


def check_top(report, block, flow_dir):
    die = block.getDieArea()
    report.figure("die", f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um")
    counts, areas, clock_cells = count_cells(report, block, ["clk", "ring_clk"])
    rows = row_area(block)
    if rows:
        placed = areas["logic"] + areas["clock tree"] + areas["tap"]
        report.figure("utilization", f"{100.0 * placed / rows:.1f} % of the rows outside the tiles (reported only)")

    tiles = tile_instances(report, block)
    if not tiles:
        report.fault("no tile instances")
        return
    side, pitch = check_tiles(report, block, tiles)
    check_channels(report, block, side, pitch, clock_cells)

    notch = find_notch(report, block)
    if notch is not None:
        check_notch(report, block, notch, side)
    array_centre = ARRAY_X + (4 * side + 3 * CHANNEL) / 2
    check_top_pins(report, block, notch, array_centre)

    flow_routing_layers(report, f"{flow_dir}/top/floorplan.tcl", SIGNAL_LAYER_LIMIT["top"])
    check_layers(report, block, "top")
    check_top_chains(report, block, tiles)


# EDGE CLEARANCE
class Outline:
    """The tile's square or the top's L, with each layer's minimum spacing in database units."""

    def __init__(self, report, block, level):
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.notch = None
        if level == "top":
            self.notch = (dbu(block, FROZEN_NOTCH[0]), die.yMin(), die.xMax(), dbu(block, FROZEN_NOTCH[1]))
        self.spacing = {name: dbu(block, value) for name, (value, _) in EDGE_SPACING.items()}
        self.widest = max(self.spacing.values())
        tech = block.getDataBase().getTech()
        for name, (value, source) in EDGE_SPACING.items():
            layer = tech.findLayer(name)
            if layer is None:
                report.fault(f"layer {name} of the clearance table is not in the technology")
            elif source == "LEF" and lef_spacing(layer) != self.spacing[name]:
                report.fault(f"technology LEF gives {microns(block, lef_spacing(layer)):.3f} um spacing on {name}, "
                             f"the clearance table {value:.3f} um")

    def depth(self, box, spacing):
        """Twice the depth of a box past the clearance line in database units, and the edge, or None."""
        x0, y0, x1, y1 = box
        west, south, east, north = self.die
        depths = [(spacing - 2 * (x0 - west), "west"), (spacing - 2 * (east - x1), "east"),
                  (spacing - 2 * (y0 - south), "south"), (spacing - 2 * (north - y1), "north")]
        if self.notch is not None:
            notch_west, _, _, notch_north = self.notch
            across = spacing - 2 * (notch_west - x1)
            down = spacing - 2 * (y0 - notch_north)
            if across > 0 and down > 0:
                depths.append((across, "notch west-facing") if across <= down else (down, "notch north-facing"))
        worst = max(depths)
        return worst if worst[0] > 0 else None

    def near(self, box):
        return self.depth(box, self.widest) is not None

    def holds(self, box):
        x0, y0, x1, y1 = box
        west, south, east, north = self.die
        if x0 < west or y0 < south or x1 > east or y1 > north:
            return False
        return self.notch is None or not overlaps_area(box, self.notch)


def lef_spacing(layer):
    if layer.getType() == "CUT" and layer.getSpacing() == 0:
        defaults = [rule.getDefault() for rule in layer.getTechLayerCutSpacingTableDefRules()]
        return defaults[0] if defaults else 0
    return layer.getSpacing()


def overlaps_area(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def subtract(box, cutter):
    """Parts of a box outside another, as up to four boxes."""
    if not overlaps_area(box, cutter):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cutter[0] > x0:
        parts.append((x0, y0, cutter[0], y1))
    if cutter[2] < x1:
        parts.append((cutter[2], y0, x1, y1))
    low, high = max(x0, cutter[0]), min(x1, cutter[2])
    if cutter[1] > y0:
        parts.append((low, y0, high, cutter[1]))
    if cutter[3] < y1:
        parts.append((low, cutter[3], high, y1))
    return parts


# Opcodes of the wire stream, for the patches
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14
WIRE_OPERAND = 11


class Shapes:
    """Drawn shapes near the outline's edges as (net, layer, box, kind), with a count of all that were read."""

    def __init__(self, block, outline):
        self.block = block
        self.outline = outline
        self.found = []
        self.read = 0
        self.undecoded = set()
        self.unknown = {}
        self.via_boxes = {}

    def add(self, net, layer, box, kind):
        name = layer.getName() if layer is not None else "none"
        if name not in self.outline.spacing:
            self.unknown[name] = self.unknown.get(name, 0) + 1
        elif self.outline.near(box):
            self.found.append((net, name, box, kind))

    def add_via(self, net, via, x, y, kind):
        """A via's enclosures and cuts, expanded only when the via comes near an edge."""
        if via is None:
            self.undecoded.add(net)
            return
        key = (via.getObjectType(), via.getId())
        if key not in self.via_boxes:
            boxes = [(box.getTechLayer(), corners(box)) for box in via.getBoxes()]
            names = [layer.getName() if layer is not None else "none" for layer, _ in boxes]
            bounds = None
            if boxes:
                bounds = (min(box[0] for _, box in boxes), min(box[1] for _, box in boxes),
                          max(box[2] for _, box in boxes), max(box[3] for _, box in boxes))
            self.via_boxes[key] = (boxes, bounds, [name for name in names if name not in self.outline.spacing])
        boxes, bounds, unknown = self.via_boxes[key]
        if bounds is None:
            self.undecoded.add(net)
            return
        for name in unknown:
            self.unknown[name] = self.unknown.get(name, 0) + 1
        if self.outline.near((bounds[0] + x, bounds[1] + y, bounds[2] + x, bounds[3] + y)):
            for layer, (x0, y0, x1, y1) in boxes:
                if layer is not None and layer.getName() in self.outline.spacing:
                    self.add(net, layer, (x0 + x, y0 + y, x1 + x, y1 + y), kind)

    def wires(self):
        decoder = odb.dbWireDecoder
        starts = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE)
        for net in self.block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            name = net.getName()

            # Vias and patches from the decoder
            reader = decoder()
            reader.begin(wire)
            point = None
            points = 0
            vias = 0
            patches = []
            operation = reader.next()
            while operation != decoder.END_DECODE:
                if operation in starts:
                    point = None
                elif operation in (decoder.POINT, decoder.POINT_EXT):
                    values = reader.getPoint() if operation == decoder.POINT else reader.getPoint_ext()
                    points += point is not None
                    point = (values[0], values[1])
                elif operation in (decoder.VIA, decoder.TECH_VIA) and point is not None:
                    vias += 1
                    via = reader.getVia() if operation == decoder.VIA else reader.getTechVia()
                    self.read += 1
                    self.add_via(name, via, point[0], point[1], "via")
                elif operation == decoder.RECT and point is not None:
                    patches.append((point, reader.getLayer()))
                elif operation not in (decoder.ITERM, decoder.BTERM, decoder.RULE):
                    self.undecoded.add(name)
                operation = reader.next()

            # Segments with their extensions
            iterator = odb.dbWirePathItr()
            iterator.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            segments = 0
            via_shapes = 0
            while iterator.getNextPath(path):
                while iterator.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via_shapes += 1
                        continue
                    segments += 1
                    self.read += 1
                    self.add(name, shape.getTechLayer(), corners(shape.getBox()), "wire")
            if segments != points or via_shapes != vias:
                self.undecoded.add(name)

            # The decoder's patch corners are output arguments that the Python wrapper cannot return, so they
            # are read from the wire's opcode stream, where each patch is one opcode and three operands.
            if patches:
                self.patches(name, wire, patches)

    def patches(self, name, wire, patches):
        starts = [index for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
        if len(starts) != len(patches):
            self.undecoded.add(name)
            return
        for ((x, y), layer), index in zip(patches, starts):
            if index + 3 >= wire.length() or any(wire.getOpcode(index + step) & WIRE_OPCODE_MASK != WIRE_OPERAND
                                                 for step in (1, 2, 3)):
                self.undecoded.add(name)
                continue
            x0, y0, x1, y1 = (wire.getData(index + step) for step in range(4))
            self.read += 1
            self.add(name, layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)), "patch")

    def supplies(self):
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    self.read += 1
                    if box.isVia():
                        via = box.getBlockVia() or box.getTechVia()
                        x, y = box.getViaXY()
                        self.add_via(net.getName(), via, x, y, "supply via")
                    else:
                        self.add(net.getName(), box.getTechLayer(), corners(box), "supply")

    def fills(self):
        for fill in self.block.getFills():
            self.read += 1
            self.add("fill", fill.getTechLayer(), corners(fill.getRect()), "fill")


def pin_shapes(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getNet() is None:
            continue
        for box in pin_boxes(bterm):
            pins.setdefault((bterm.getNet().getName(), box.getTechLayer().getName()), []).append(corners(box))
    return pins


def check_cells_inside(report, block, outline):
    outside = []
    count = 0
    for inst in block.getInsts():
        count += 1
        if not outline.holds(corners(inst.getBBox())):
            outside.append(inst)
    report.figure("cells in the outline", f"{count - len(outside)} of {count}")
    for inst in outside[:10]:
        x0, y0, x1, y1 = (microns(block, value) for value in corners(inst.getBBox()))
        report.detail(f"{inst.getName()} ({inst.getMaster().getName()}) at ({x0:.3f}, {y0:.3f}, {x1:.3f}, {y1:.3f}) um")
    if outside:
        report.fault(f"{len(outside)} cells lie outside the outline")


def check_clearance(report, block, level, list_file):
    outline = Outline(report, block, level)
    check_cells_inside(report, block, outline)

    shapes = Shapes(block, outline)
    shapes.wires()
    shapes.supplies()
    shapes.fills()
    pins = pin_shapes(block)
    report.figure("drawn shapes", f"{shapes.read} wires, vias, supply shapes and fills read, "
                                  f"{len(shapes.found)} boxes within {microns(block, outline.widest) / 2:.4f} um "
                                  f"of an edge")

    # Shapes past the clearance line, less their parts inside a pin of their own net
    offending = []
    for net, layer, box, kind in shapes.found:
        spacing = outline.spacing[layer]
        parts = [box]
        for pin in pins.get((net, layer), []):
            parts = [part for piece in parts for part in subtract(piece, pin)]
        depths = [depth for depth in (outline.depth(part, spacing) for part in parts) if depth is not None]
        if depths:
            depth, edge = max(depths)
            offending.append((layer, net, kind, box, depth, edge))

    for layer in EDGE_SPACING:
        found = [entry for entry in offending if entry[0] == layer]
        if not found:
            continue
        nets = {entry[1] for entry in found}
        _, _, _, _, depth, edge = max(found, key=lambda entry: entry[4])
        spacing = outline.spacing[layer]
        report.figure(f"clearance {layer}", f"{len(found)} shapes of {len(nets)} nets, worst "
                                            f"{microns(block, depth) / 2:.4f} um past the clearance line, "
                                            f"{microns(block, depth - spacing) / 2:.4f} um past the {edge} edge "
                                            f"(clearance {microns(block, spacing) / 2:.4f} um)")

    lines = []
    for layer, net, kind, box, depth, edge in sorted(offending, key=lambda entry: (-entry[4], entry[0], entry[1])):
        x0, y0, x1, y1 = (microns(block, value) for value in box)
        spacing = outline.spacing[layer]
        lines.append(f"{net} {layer} {kind} ({x0:.4f}, {y0:.4f}, {x1:.4f}, {y1:.4f}) um, "
                     f"{microns(block, depth) / 2:.4f} um past the clearance line, "
                     f"{microns(block, depth - spacing) / 2:.4f} um past the {edge} edge")
    for line in lines[:CLEARANCE_LINES]:
        report.detail(line)
    if len(lines) > CLEARANCE_LINES:
        report.detail(f"and {len(lines) - CLEARANCE_LINES} more")
    if list_file:
        try:
            with open(list_file, "w") as file:
                file.writelines(line + "\n" for line in lines)
        except OSError as error:
            report.fault(f"cannot write the clearance list {list_file}: {error}")

    if shapes.unknown:
        count = sum(shapes.unknown.values())
        report.fault(f"{count} drawn shapes on layers without an edge clearance: {', '.join(sorted(shapes.unknown))}")
    if shapes.undecoded:
        names = sorted(shapes.undecoded)
        report.fault(f"wires of {len(names)} nets could not be decoded, such as {names[0]}")
    if offending:
        report.fault(f"{len(offending)} shapes break the edge clearance rule")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--final", help="final DEF, held to the edge clearance rule")
    parser.add_argument("--clearance-list", help="file for every shape that breaks the edge clearance rule")
    arguments = parser.parse_args()
    report = Report(arguments.level)

    try:
        tech = Tech()
        for lef in arguments.lef:
            open(lef).close()
            tech.readLef(lef)
        open(arguments.def_file).close()
        design = Design(tech)
        design.readDef(arguments.def_file)
        block = design.getBlock()
        if block is None:
            raise RuntimeError(f"{arguments.def_file} holds no design")
        report.figure("database", arguments.def_file)
        if arguments.level == "tile":
            check_tile(report, block, arguments.flow)
        else:
            check_top(report, block, arguments.flow)

        # The final layout goes into a database of its own, because a database holds only one block.
        if arguments.final:
            final_tech = Tech()
            for lef in arguments.lef:
                final_tech.readLef(lef)
            open(arguments.final).close()
            final_design = Design(final_tech)
            final_design.readDef(arguments.final)
            final_block = final_design.getBlock()
            if final_block is None:
                raise RuntimeError(f"{arguments.final} holds no design")
            report.figure("final database", arguments.final)
            check_clearance(report, final_block, arguments.level, arguments.clearance_list)
    except Exception as error:
        report.fault(f"check could not run: {type(error).__name__}: {error}")

    if report.faults:
        count = len(report.faults)
        print(f"floorplan check {arguments.level}: FAIL ({count} fault{'s' if count > 1 else ''})")
        sys.exit(1)
    print(f"floorplan check {arguments.level}: PASS")


main()
