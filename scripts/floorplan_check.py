#!/usr/bin/env python3
"""Holds a placed DEF of jam_lane or jam_top, or the top's floorplan, and the
flow's settings to the floorplan and scan targets of the Helmsley-JAM plan."""

import argparse
import glob
import os
import re
import sys

# TARGETS
LANES = 8
BANKS_PER_LANE = 3
BANK = "fakeram_256x128"
LANE = "jam_lane"
TOP_LAYER = {"jam_lane": 6, "jam_top": 7}
PORT_STRIP_UM = 7.5
FANOUT_CHANNEL_UM = 15.0
CENTRE_CHANNEL_UM = 20.0
BAND_TOLERANCE_UM = 0.3   # one row pitch and rounding
WEST_STRIP_UM = 15.0
EAST_MARGIN_UM = 5.0
LANE_CHANNEL_MAX_UM = 12.0
PIN_CHANNEL_MIN_UM = 10.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
LANE_UTILIZATION = (0.45, 0.72)
TOP_UTILIZATION_MAX = 0.70
MACRO_HALO_UM = (0.9, 0.5)
KEEPOUT_INSET_UM = 1.5
GATE_FROM_CLOCK_PIN_UM = 10.0
GATE_FROM_CENTRE_UM = 25.0
ENABLE_FROM_GATE_UM = 8.0
CTL_GATE = "u_clkctl.u_ctl_icg.u_cell"
CLOCK_PINS_UM = (5.0, 15.0)   # from the south edge
TOP_CHAINS = 8
LANE_CHAINS = 4
LANE_PORTS = 306
SYNC_FIRST_STAGE = re.compile(r"(sync|reset)_stage1")
SCAN_CELL = re.compile(r"^SDF")
LOCKUP_CELL = re.compile(r"^(DLL|DHL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")

# BANK GROUPS
# Offsets from the group's west edge, and orientations by row, of the three
# banks under each lane.
BANK_OFFSET_UM = {"delay_a": 0.0, "delay_b": 28.72, "state": 57.44}
BANK_GROUP_WIDTH_UM = 74.16
BANK_OFFSET_TOLERANCE_UM = 0.1
GROUP_CENTRE_TOLERANCE_UM = 0.5
BANK_ORIENT = {
    ("north", "delay_a"): "FN",
    ("north", "delay_b"): "N",
    ("north", "state"): "N",
    ("south", "delay_a"): "S",
    ("south", "delay_b"): "FS",
    ("south", "state"): "FS",
}

MAC_SIDE = re.compile(r"^(rx_t|rx_admit$|tx_t|port_clk$|port_rst_n$|scan_)")
CORE_SIDE = re.compile(r"^(st_|dly_|mgmt_|cfg_|stat_|core_clk$|core_rst_n$|rx_waiting$)")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}   # name -> (direction, [(layer, x1, y1, x2, y2)])


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INOUT", []]
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin][0] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    values = [float(word) for word in words[1:5]]
                    master.pins[pin][1].append((layer, *values))
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = layer = None
                    elif words[1] == master.name:
                        master = None
    return masters


# DEF
class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}   # name -> [master, x, y, orient, status]
        self.pins = {}         # name -> dict(direction, layer, box)
        self.blockages = []    # (kind, layer, x1, y1, x2, y2)
        self.nets = {}         # name -> [(component or PIN, pin)]
        self.wires = {}        # name -> [(layer, [(x, y), ...])]
        self.regions = {}


def read_def(path):
    design = Design()
    section = None
    record = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design.rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "REGIONS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                if record:
                    take_record(design, section, record)
                section, record = None, ""
                continue
            if stripped.startswith("- ") and record:
                take_record(design, section, record)
                record = ""
            record += " " + stripped
    return design


def take_record(design, section, record):
    record = record.strip()
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if match:
            name, master, status, x, y, orient = match.groups()
            design.components[name] = [master, int(x), int(y), orient, status]
        else:
            words = record.split()
            design.components[words[1]] = [words[2], None, None, None, "UNPLACED"]
    elif section == "PINS":
        name = record.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
            box = (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
            design.pins[name] = {"direction": direction.group(1) if direction else "",
                                 "layer": layer.group(1), "box": box,
                                 "special": "+ SPECIAL" in record}
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if rect:
            box = tuple(int(value) for value in rect.groups())
            layer = re.search(r"- LAYER (\S+)", record)
            if layer:
                design.blockages.append(("routing", layer.group(1), *box))
            elif record.startswith("- PLACEMENT"):
                design.blockages.append(("placement", None, *box))
    elif section == "NETS":
        name = record.split()[1]
        connections = record[len(name) + 2:].split(" + ")[0]
        design.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        if "+ ROUTED" in record:
            wires = []
            for segment in re.split(r"\+ ROUTED|NEW", record)[1:]:
                words = segment.split()
                if not words:
                    continue
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", segment)
                          if x != "*" and y != "*"]
                wires.append((words[0], points))
            design.wires[name] = wires
    elif section == "REGIONS":
        name = record.split()[1]
        numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", record)[0]] \
            if re.findall(r"\( (-?\d+) (-?\d+) \)", record) else []
        design.regions[name] = numbers


# GEOMETRY
def placed_box(design, masters, name):
    master, x, y, orient, _ = design.components[name]
    width = masters[master].width * design.dbu
    height = masters[master].height * design.dbu
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width), y + round(height))


def pin_box(design, masters, component, pin):
    master, x, y, orient, _ = design.components[component]
    box = placed_box(design, masters, component)
    dbu = design.dbu
    layer, x1, y1, x2, y2 = masters[master].pins[pin][1][0]
    width = masters[master].width
    height = masters[master].height
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (box[0] + x1 * dbu, box[1] + y1 * dbu, box[0] + x2 * dbu, box[1] + y2 * dbu)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


# RESULTS
class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# CONNECTIVITY
def connectivity(design):
    pin_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    return pin_net


def output_pins(masters, master):
    return [name for name, (direction, _) in masters[master].pins.items() if direction == "OUTPUT"]


def input_pins(masters, master):
    return [name for name, (direction, _) in masters[master].pins.items()
            if direction == "INPUT" and name not in ("VDD", "VSS")]


def forward(design, masters, pin_net, net, depth=40):
    """Loads of a net, looking through buffers and inverters."""
    loads = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            loads.append(("PIN", pin))
            continue
        master = design.components[component][0]
        if pin in output_pins(masters, master):
            continue
        if depth > 0 and PASS_THROUGH.match(master):
            for output in output_pins(masters, master):
                if (component, output) in pin_net:
                    loads += forward(design, masters, pin_net, pin_net[(component, output)], depth - 1)
        else:
            loads.append((component, pin))
    return loads


def driver(design, masters, net):
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        if pin in output_pins(masters, design.components[component][0]):
            return (component, pin)
    return None


def clock_root(design, masters, pin_net, component):
    net = pin_net.get((component, "CLK"))
    for _ in range(12):
        source = driver(design, masters, net)
        if source is None:
            return net
        name, pin = source
        if name == "PIN":
            return pin
        master = design.components[name][0]
        if master.startswith("ICG"):
            net = pin_net.get((name, "CLK"))
        elif PASS_THROUGH.match(master):
            net = pin_net.get((name, input_pins(masters, master)[0]))
        else:
            return f"{name}/{pin}"
    return net


# SETTINGS
def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^set (\w+)\s+(\S+)", text, re.M):
        settings[name] = value
    chains = re.search(r"^set scan_chains \{(.*?)^\}", text, re.M | re.S)
    settings["scan_chains"] = re.findall(r"\{(\d+) (\S+)(?: (\S+))?\}", chains.group(1)) if chains else []
    return settings


# CHECKS COMMON TO BOTH LEVELS
def check_layers(design, masters, settings, results):
    limit = TOP_LAYER[design.name]
    low, high = settings.get("signal_layers", "M0-M99").split("-")
    results.check("settings:signal_layers", layer_number(high) <= limit,
                  f"{settings.get('signal_layers')} against M{limit}")
    clock_high = settings.get("clock_layers", "M0-M99").split("-")[1]
    results.check("settings:clock_layers", layer_number(clock_high) <= limit,
                  f"{settings.get('clock_layers')} against M{limit}")
    high_pins = [name for name, pin in design.pins.items()
                 if not pin["special"] and layer_number(pin["layer"]) > limit]
    results.check("pins:layers", not high_pins,
                  f"{len(high_pins)} signal pins above M{limit}" + (f", such as {high_pins[0]}" if high_pins else ""))
    high_wires = [net for net, wires in design.wires.items()
                  if any(layer_number(layer) > limit for layer, _ in wires)]
    if design.wires:
        results.check("routing:layers", not high_wires,
                      f"{len(high_wires)} signal nets routed above M{limit}")


def check_chains(design, masters, pin_net, chain_entries, results):
    scan_cells = {name for name, item in design.components.items() if SCAN_CELL.match(item[0])}
    # A plain flop behind a scan select of its own (named after it) shifts
    # through the select's B1.
    select_of = {name: name[:-len("_scan_select")] for name in design.components
                 if name.endswith("_scan_select") and name[:-len("_scan_select")] in design.components}
    scan_cells |= set(select_of.values())
    stitched = set()
    lengths = {}
    roots_by_chain = {}
    # A chain that names a lane runs from its scan input into that lane's
    # port chain, and the top's flops follow the lane's scan output.
    for chain, _, lane in ((int(entry[0]), entry[1], entry[2]) for entry in chain_entries):
        start = f"scan_in[{chain}]"
        end = ("PIN", f"scan_out[{chain}]")
        net = pin_net.get(("PIN", start))
        if lane:
            into_lane = (lane, "scan_in[3]") in forward(design, masters, pin_net, net) if net is not None else False
            results.check(f"chain:{chain}:lane", into_lane, f"scan_in[{chain}] " + ("reaches" if into_lane else "misses") + f" {lane}/scan_in[3]")
            net = pin_net.get((lane, "scan_out[3]"))
        cells = []
        ended = False
        while net is not None and len(cells) <= len(scan_cells):
            loads = forward(design, masters, pin_net, net)
            shifts = [component for component, pin in loads if pin == "SI" and component in scan_cells]
            shifts += [select_of[component] for component, pin in loads if pin == "B1" and component in select_of]
            if end in loads:
                ended = True
                break
            if len(shifts) != 1:
                break
            cells.append(shifts[0])
            net = pin_net.get((shifts[0], "QN")) or pin_net.get((shifts[0], "Q"))
        stitched.update(cells)
        lengths[chain] = len(cells)
        roots = {clock_root(design, masters, pin_net, cell) for cell in cells}
        roots_by_chain[chain] = roots
        lockups = [cell for cell in cells if LOCKUP_CELL.match(design.components[cell][0])]
        results.check(f"chain:{chain}", ended and cells,
                      f"{len(cells)} flops from scan_in[{chain}]" + ("" if ended else f" and no way to {end[0]} {end[1]}"))
        results.check(f"chain:{chain}:clock", len(roots) == 1 or lockups,
                      f"{len(roots)} clock tree(s)" + (f": {sorted(roots)[:3]}" if len(roots) > 1 else ""))
        last = cells[-1] if cells else ""
        results.check(f"chain:{chain}:end", not SYNC_FIRST_STAGE.search(last),
                      f"ends on {last or 'nothing'}")
    loose = scan_cells - stitched
    results.check("chains:all", not loose,
                  f"{len(stitched)} of {len(scan_cells)} scan flops in chains" + (f", {sorted(loose)[0]} left out" if loose else ""))
    # Chains are balanced among those of one clock. ctl_clk's chain shares the
    # core chains' root through ctl_clk's gate, but holds only ctl_clk's flops.
    by_clock = {}
    for chain, clock, _ in ((int(entry[0]), entry[1], entry[2]) for entry in chain_entries):
        if len(roots_by_chain[chain]) == 1:
            by_clock.setdefault((clock, next(iter(roots_by_chain[chain]))), []).append(lengths[chain])
    spread = max((max(values) - min(values) for values in by_clock.values()), default=0)
    results.check("chains:balance", spread <= 2,
                  "lengths " + ", ".join(str(lengths[chain]) for chain in sorted(lengths)))


# LANE
def check_lane(design, masters, settings, results):
    dbu = design.dbu
    die = design.die
    row_height = 0.27 * dbu
    core_area = sum((x2 - x1) * row_height for x1, _, x2 in design.rows) / dbu / dbu
    cell_area = 0.0
    for name, (master, *_rest) in design.components.items():
        if masters[master].kind in ("CORE",) and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += masters[master].width * masters[master].height
    utilization = cell_area / core_area if core_area else 0.0
    results.check("lane:utilization", LANE_UTILIZATION[0] <= utilization <= LANE_UTILIZATION[1],
                  f"{utilization:.3f} of the rows, against {LANE_UTILIZATION[0]} to {LANE_UTILIZATION[1]}")

    top_edge, bottom_edge = die[3], die[1]
    wrong = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        y = centre(pin["box"])[1]
        if MAC_SIDE.match(base) and abs(y - top_edge) > 0.5 * dbu:
            wrong.append(name)
        elif CORE_SIDE.match(base) and abs(y - bottom_edge) > 0.5 * dbu:
            wrong.append(name)
        elif not MAC_SIDE.match(base) and not CORE_SIDE.match(base):
            wrong.append(name)
    results.check("lane:pin_sides", not wrong,
                  f"{len(wrong)} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))

    supply = [pin for name, pin in design.pins.items() if pin["special"]]
    results.check("lane:supply_pins", supply and all(pin["layer"] == "M6" for pin in supply),
                  f"{len(supply)} supply pin shapes, on {sorted({pin['layer'] for pin in supply})}")


# TOP
def check_top(design, masters, settings, results, pin_net, floorplan):
    dbu = design.dbu
    die = design.die
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    results.check("top:aspect", abs(die_width / die_height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"die {die_width:.3f} x {die_height:.3f} um")

    # Lanes
    lanes = sorted((name for name, item in design.components.items() if item[0] == LANE),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    results.check("top:lanes", len(lanes) == LANES, f"{len(lanes)} lane instances")
    if len(lanes) != LANES:
        return
    boxes = {name: placed_box(design, masters, name) for name in lanes}
    orients = {name: design.components[name][3] for name in lanes}
    north, south = lanes[:4], lanes[4:]
    results.check("top:lane_orientation",
                  all(orients[name] == "N" for name in north) and all(orients[name] == "FS" for name in south),
                  " ".join(f"{name}:{orients[name]}" for name in lanes))
    results.check("top:lane_order",
                  all(boxes[north[i]][0] < boxes[north[i + 1]][0] for i in range(3)) and
                  all(boxes[north[i]][0] == boxes[south[i]][0] for i in range(4)),
                  "lanes 0 to 3 west to east, lanes 4 to 7 under them")
    strip_north = (die[3] - max(boxes[name][3] for name in north)) / dbu
    strip_south = (min(boxes[name][1] for name in south) - die[1]) / dbu
    results.check("top:port_strips",
                  all(abs(strip - PORT_STRIP_UM) <= BAND_TOLERANCE_UM for strip in (strip_north, strip_south)),
                  f"north {strip_north:.2f} um, south {strip_south:.2f} um, planned {PORT_STRIP_UM}")
    west = (boxes[lanes[0]][0] - die[0]) / dbu
    results.check("top:west_strip", west >= WEST_STRIP_UM - 0.1, f"{west:.2f} um")
    east = (die[2] - max(boxes[name][2] for name in lanes)) / dbu
    results.check("top:east_margin", east >= EAST_MARGIN_UM - 0.1, f"{east:.2f} um, at least {EAST_MARGIN_UM}")
    channels = [(boxes[row[i + 1]][0] - boxes[row[i]][2]) / dbu for row in (north, south) for i in range(3)]
    results.check("top:lane_channels", all(0 < gap <= LANE_CHANNEL_MAX_UM for gap in channels),
                  "widths " + ", ".join(f"{gap:.2f}" for gap in channels) + f" um, at most {LANE_CHANNEL_MAX_UM}")

    # Banks
    banks = [name for name, item in design.components.items() if item[0] == BANK]
    results.check("top:banks", len(banks) == LANES * BANKS_PER_LANE, f"{len(banks)} banks")
    bank_boxes = {name: placed_box(design, masters, name) for name in banks}
    pin_x = [rect[1] for rect in masters[BANK].pins["clk"][1]]
    pins_west = pin_x[0] < masters[BANK].width / 2
    roles = {}
    for bank in banks:
        role = None
        for component, pin in forward(design, masters, pin_net, pin_net.get((bank, "rd_out[0]"))):
            if component in boxes and pin.startswith("st_rdata"):
                role = (component, "state")
            elif component in boxes and pin.startswith("dly_rd_data"):
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                role = (component, "delay_a" if bit < 128 else "delay_b")
        roles[bank] = role
    unknown = [bank for bank, role in roles.items() if role is None]
    results.check("top:bank_roles", not unknown,
                  f"{len(banks) - len(unknown)} banks traced to their lane" + (f", {unknown[0]} not" if unknown else ""))

    centre_line = (die[1] + die[3]) / 2
    misplaced = []
    for bank, role in roles.items():
        if role is None:
            continue
        lane_box = boxes[role[0]]
        box = bank_boxes[bank]
        under = lane_box[0] <= box[0] and box[2] <= lane_box[2]
        right_row = (box[1] > centre_line) == (role[0] in north)
        upright = design.components[bank][3] in ("N", "S", "FN", "FS")
        if not (under and right_row and upright):
            misplaced.append(bank)
    results.check("top:bank_places", not misplaced,
                  "every bank upright in its lane's row, under its lane" + (f"; {misplaced[0]} is not" if misplaced else ""))

    wrong_orient = []
    for bank, role in roles.items():
        if role is None:
            continue
        row = "north" if role[0] in north else "south"
        if design.components[bank][3] != BANK_ORIENT[(row, role[1])]:
            wrong_orient.append(f"{bank} {design.components[bank][3]}")
    results.check("top:bank_orientation", not wrong_orient,
                  "delay bank a FN / S, delay bank b and state bank N / FS (north / south)"
                  + (f"; {wrong_orient[0]}" if wrong_orient else ""))

    # The group of each lane, in its row
    offsets = []
    off_centre = []
    for lane in lanes:
        group = {role[1]: bank for bank, role in roles.items() if role and role[0] == lane}
        if sorted(group) != sorted(BANK_OFFSET_UM):
            off_centre.append(f"{lane} has banks {sorted(group)}")
            continue
        group_west = min(bank_boxes[bank][0] for bank in group.values())
        for part, bank in group.items():
            offset = (bank_boxes[bank][0] - group_west) / dbu
            if abs(offset - BANK_OFFSET_UM[part]) > BANK_OFFSET_TOLERANCE_UM:
                offsets.append(f"{lane} {part} at {offset:.3f} um")
        group_centre = group_west / dbu + BANK_GROUP_WIDTH_UM / 2
        shift = group_centre - centre(boxes[lane])[0] / dbu
        if abs(shift) > GROUP_CENTRE_TOLERANCE_UM:
            off_centre.append(f"{lane} group {shift:+.3f} um from the lane's centre")
    results.check("top:bank_groups", not offsets and not off_centre,
                  "banks at " + ", ".join(f"{offset} um" for offset in BANK_OFFSET_UM.values())
                  + " in a group centred under its lane"
                  + (f"; {(offsets + off_centre)[0]}" if offsets or off_centre else ""))
    row_lines = {(bank_boxes[bank][1] > centre_line, bank_boxes[bank][1], bank_boxes[bank][3]) for bank in banks}
    results.check("top:bank_rows", len(row_lines) == 2,
                  "bands " + ", ".join(f"{low / dbu:.3f} to {high / dbu:.3f} um" for _, low, high in sorted(row_lines)))

    # Rows of bands
    north_bank_top = max(bank_boxes[bank][3] for bank in banks if bank_boxes[bank][1] > centre_line)
    north_bank_bottom = min(bank_boxes[bank][1] for bank in banks if bank_boxes[bank][1] > centre_line)
    south_bank_top = max(bank_boxes[bank][3] for bank in banks if bank_boxes[bank][1] < centre_line)
    south_bank_bottom = min(bank_boxes[bank][1] for bank in banks if bank_boxes[bank][1] < centre_line)
    fanout_north = (min(boxes[name][1] for name in north) - north_bank_top) / dbu
    fanout_south = (south_bank_bottom - max(boxes[name][3] for name in south)) / dbu
    centre_channel = (north_bank_bottom - south_bank_top) / dbu
    results.check("top:fanout_channels",
                  all(abs(channel - FANOUT_CHANNEL_UM) <= BAND_TOLERANCE_UM for channel in (fanout_north, fanout_south)),
                  f"north {fanout_north:.2f} um, south {fanout_south:.2f} um, planned {FANOUT_CHANNEL_UM}")
    results.check("top:centre_channel", centre_channel >= CENTRE_CHANNEL_UM - 0.3, f"{centre_channel:.2f} um")

    # Pin edges of the banks
    macros = list(boxes.values()) + list(bank_boxes.values())
    facing = {}
    narrow = []
    for bank in banks:
        box = bank_boxes[bank]
        orient = design.components[bank][3]
        west_edge = pins_west != (orient in ("FN", "S"))
        edge = box[0] if west_edge else box[2]
        direction = -1 if west_edge else 1
        ahead = [other for other in macros if other != box and other[1] < box[3] and box[1] < other[3]
                 and ((other[2] <= edge) if direction < 0 else (other[0] >= edge))]
        distance = min((abs((other[2] if direction < 0 else other[0]) - edge) for other in ahead),
                       default=die[2] - die[0])
        if distance < PIN_CHANNEL_MIN_UM * dbu:
            narrow.append(f"{bank} ({distance / dbu:.2f} um)")
        channel = (box[1] > centre_line, min(edge, edge + direction * distance), max(edge, edge + direction * distance))
        facing.setdefault(channel, []).append(bank)
    results.check("top:pin_channels", not narrow,
                  f"every bank's pin edge faces at least {PIN_CHANNEL_MIN_UM} um" + (f"; {narrow[0]}" if narrow else ""))
    crowded = [banks_here for banks_here in facing.values() if len(banks_here) > 2]
    state_sharing = [banks_here for banks_here in facing.values()
                    if len(banks_here) > 1 and any(roles.get(bank) and roles[bank][1] == "state" for bank in banks_here)]
    results.check("top:channel_sharing", not crowded and not state_sharing,
                  "at most two banks per channel, and the state bank on its own channel")

    # Keep-outs
    inset = round(KEEPOUT_INSET_UM * dbu)
    for name in lanes:
        outer = boxes[name]
        box = (outer[0] + inset, outer[1] + inset, outer[2] - inset, outer[3] - inset)
        covered = []
        for number in range(1, TOP_LAYER[LANE] + 1):
            area = sum(max(0, min(b[4], box[2]) - max(b[2], box[0])) * max(0, min(b[5], box[3]) - max(b[3], box[1]))
                       for b in design.blockages if b[0] == "routing" and b[1] == f"M{number}")
            covered.append(area / ((box[2] - box[0]) * (box[3] - box[1])))
        results.check(f"top:keepout:{name}", min(covered) >= 0.99,
                      f"M1 to M6 blocked over {100 * min(covered):.1f}% of the lane, {KEEPOUT_INSET_UM} um in from its edge")
    halo_x, halo_y = (value * dbu for value in MACRO_HALO_UM)
    intruders = []
    for name, (master, x, y, orient, status) in design.components.items():
        if x is None or masters[master].kind != "CORE":
            continue
        cell = placed_box(design, masters, name)
        for macro in macros:
            grown = (macro[0] - halo_x, macro[1] - halo_y, macro[2] + halo_x, macro[3] + halo_y)
            if overlap(cell, grown):
                intruders.append(name)
                break
    results.check("top:macro_halos", not intruders,
                  f"{len(intruders)} cells within the macros' halos" + (f", such as {intruders[0]}" if intruders else ""))
    if design.wires:
        crossing = []
        for net, wires in design.wires.items():
            for layer, points in wires:
                if layer_number(layer) >= TOP_LAYER[design.name]:
                    continue
                for point in points:
                    if any(b[0] + dbu < point[0] < b[2] - dbu and b[1] + dbu < point[1] < b[3] - dbu
                           for b in boxes.values()):
                        crossing.append(net)
                        break
        results.check("routing:over_lanes", not crossing,
                      f"{len(crossing)} nets cross a lane below M7")

    # Ports
    west_edge, north_edge, south_edge = die[0], die[3], die[1]
    wrong = []
    lane_port_counts = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        x, y = centre(pin["box"])
        lane_port = re.match(r"^(?:rx|tx)(\d)_|^port_(?:clk|rst_n)_(\d)$", name)
        chain = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
        lane = None
        if lane_port:
            lane = int(lane_port.group(1) or lane_port.group(2))
        elif chain and int(chain.group(1)) >= TOP_CHAINS:
            lane = (int(chain.group(1)) - TOP_CHAINS) // 4
        if lane is not None:
            lane_port_counts[lane] = lane_port_counts.get(lane, 0) + 1
            box = boxes[lanes[lane]]
            edge = north_edge if lane < 4 else south_edge
            if abs(y - edge) > dbu or not (box[0] <= x <= box[2]):
                wrong.append(name)
        elif name.startswith("s_axil_"):
            if abs(x - west_edge) > dbu or y > centre_line:
                wrong.append(name)
        elif name in ("core_clk", "core_rst_n", "ctl_rst_n", "ctl_clk_out"):
            low, high = (die[1] + value * dbu for value in CLOCK_PINS_UM)
            if abs(x - west_edge) > dbu or not low <= y <= high:
                wrong.append(name)
        elif name.startswith("scan_"):
            if abs(x - west_edge) > dbu or y < centre_line:
                wrong.append(name)
        else:
            wrong.append(name)
    results.check("top:pin_sides", not wrong,
                  f"{len(wrong)} ports off their edge or span" + (f", such as {wrong[0]}" if wrong else ""))
    results.check("top:lane_port_counts", all(lane_port_counts.get(lane) == LANE_PORTS for lane in range(LANES)),
                  "ports a lane: " + ", ".join(str(lane_port_counts.get(lane, 0)) for lane in range(LANES)))

    # Regional gates: the lane gates drive a lane's core_clk, the top gate
    # shares their trunk net. The register stores' gates hang on gated clocks.
    gates = [name for name, item in design.components.items() if item[0].startswith("ICG") and name != CTL_GATE]
    lane_of = {}
    for gate in gates:
        for component, pin in design.nets.get(pin_net.get((gate, "GCLK")), []):
            if component in boxes and pin == "core_clk":
                lane_of[gate] = component
    trunks = {pin_net.get((gate, "CLK")) for gate in lane_of}
    trunk_gates = [gate for gate in gates if pin_net.get((gate, "CLK")) in trunks]
    placed_gates = 0
    problems = []
    array_centre = ((boxes[north[0]][0] + boxes[north[3]][2]) / 2, centre(die)[1])
    for gate in trunk_gates:
        gate_centre = centre(placed_box(design, masters, gate))
        lane = lane_of.get(gate)
        if lane is None:
            distance = max(abs(gate_centre[0] - array_centre[0]), abs(gate_centre[1] - array_centre[1]))
            good = distance <= GATE_FROM_CENTRE_UM * dbu
        else:
            clock_pin = centre(pin_box(design, masters, lane, "core_clk"))
            box = boxes[lane]
            if lane in north:
                in_channel = north_bank_top <= gate_centre[1] <= box[1]
            else:
                in_channel = box[3] <= gate_centre[1] <= south_bank_bottom
            good = in_channel and abs(gate_centre[0] - clock_pin[0]) <= GATE_FROM_CLOCK_PIN_UM * dbu
        if floorplan:
            placed_gates += good
            if not good:
                problems.append(gate)
            continue
        source = driver(design, masters, pin_net.get((gate, "ENA")))
        for _ in range(3):
            if source is None or source[0] == "PIN" or masters[design.components[source[0]][0]].pins.get("CLK"):
                break
            inputs = input_pins(masters, design.components[source[0]][0])
            source = driver(design, masters, pin_net.get((source[0], inputs[0]))) if len(inputs) == 1 else None
        if source is not None and source[0] != "PIN" and design.components[source[0]][1] is not None:
            flop_centre = centre(placed_box(design, masters, source[0]))
            if max(abs(flop_centre[0] - gate_centre[0]), abs(flop_centre[1] - gate_centre[1])) > ENABLE_FROM_GATE_UM * dbu:
                good = False
        else:
            good = False
        if good:
            placed_gates += 1
        else:
            problems.append(gate)
    results.check("top:gates", len(lane_of) == LANES and len(trunk_gates) == LANES + 1 and not problems,
                  f"{placed_gates} of {len(trunk_gates)} trunk gates in place"
                  + ("" if floorplan else " with their enable flops")
                  + (f"; {problems[0]} is not" if problems else ""))

    # ctl_clk's gate sits at the trunk root (behind at most two buffers) in the
    # west strip, with its toggle flop beside it
    ctl_problem = ""
    if CTL_GATE not in design.components:
        ctl_problem = f"{CTL_GATE} missing"
    elif design.components[CTL_GATE][1] is None and not floorplan:
        ctl_problem = "not placed"
    else:
        root = driver(design, masters, pin_net.get((CTL_GATE, "CLK")))
        for _ in range(2):
            if root is None or root[0] == "PIN" or not PASS_THROUGH.match(design.components[root[0]][0]):
                break
            root = driver(design, masters, pin_net.get((root[0], input_pins(masters, design.components[root[0]][0])[0])))
        if root is None or not root[0].endswith("u_core_clk_mux.u_select"):
            ctl_problem = f"clocked from {root[0] if root else 'nothing'}, not the trunk root"
        if not floorplan:
            gate_centre = centre(placed_box(design, masters, CTL_GATE))
            if gate_centre[0] - die[0] > WEST_STRIP_UM * dbu:
                ctl_problem = f"at x {(gate_centre[0] - die[0]) / dbu:.1f} um, outside the west strip"
            source = driver(design, masters, pin_net.get((CTL_GATE, "ENA")))
            for _ in range(3):
                if source is None or source[0] == "PIN" or masters[design.components[source[0]][0]].pins.get("CLK"):
                    break
                inputs = input_pins(masters, design.components[source[0]][0])
                source = driver(design, masters, pin_net.get((source[0], inputs[0]))) if len(inputs) == 1 else None
            if source is None or source[0] == "PIN" or design.components[source[0]][1] is None:
                ctl_problem = "no toggle flop found behind its enable"
            else:
                flop_centre = centre(placed_box(design, masters, source[0]))
                if max(abs(flop_centre[0] - gate_centre[0]), abs(flop_centre[1] - gate_centre[1])) > ENABLE_FROM_GATE_UM * dbu:
                    ctl_problem = f"its toggle flop {source[0]} is more than {ENABLE_FROM_GATE_UM} um away"
    results.check("top:ctl_gate", not ctl_problem, CTL_GATE + (f": {ctl_problem}" if ctl_problem else " in the west strip on the trunk root"))

    # Utilization of the top's own cells over the free rows
    row_height = 0.27 * dbu
    row_area = sum((x2 - x1) * row_height for x1, _, x2 in design.rows) / dbu / dbu
    cell_area = sum(masters[item[0]].width * masters[item[0]].height
                    for item in design.components.values() if masters[item[0]].kind == "CORE")
    utilization = cell_area / row_area if row_area else 0
    results.check("top:utilization", utilization <= TOP_UTILIZATION_MAX,
                  f"{utilization:.3f} of the rows outside the macros")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="the lane's abstract for the top; default build/jam_lane/views/jam_lane.lef")
    parser.add_argument("--settings", help="the level's settings.tcl")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed",
                        help="floorplan: the cells, enable flops and chains are not placed yet")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, f"{BANK}.lef"))
    lane_views = os.path.join("build", "jam_lane", "views", f"{LANE}.lef")
    if not args.lef and os.path.exists(lane_views):
        lefs.append(lane_views)
    lefs += args.lef
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    results = Results()

    if design.name not in TOP_LAYER:
        print(f"FAIL design: {design.name or 'no design'} is neither jam_lane nor jam_top")
        print("0 passed, 1 failed")
        return 1
    missing = sorted({item[0] for item in design.components.values()} - set(masters))
    if missing:
        print(f"FAIL views: no LEF for {', '.join(missing[:3])}")
        print("0 passed, 1 failed")
        return 1

    level_dir = {"jam_lane": "flow/lane", "jam_top": "flow/top"}[design.name]
    settings = read_settings(args.settings or os.path.join(level_dir, "settings.tcl"))
    floorplan = args.stage == "floorplan"
    if floorplan:
        macros = [name for name, item in design.components.items() if masters[item[0]].kind == "BLOCK"]
        loose = [name for name in macros if design.components[name][4] != "FIXED"]
        results.check("placement:macros", not loose,
                      f"{len(macros) - len(loose)} of {len(macros)} macros fixed" + (f", {loose[0]} not" if loose else ""))
    else:
        unplaced = [name for name, item in design.components.items() if item[1] is None]
        results.check("placement", not unplaced,
                      f"{len(design.components) - len(unplaced)} of {len(design.components)} instances placed")
    pin_net = connectivity(design)
    check_layers(design, masters, settings, results)
    if design.name == "jam_lane":
        check_lane(design, masters, settings, results)
        chains = LANE_CHAINS
    else:
        check_top(design, masters, settings, results, pin_net, floorplan)
        # The top's own chains, and one through each lane's MAC slices
        chains = TOP_CHAINS + 8
    results.check("settings:scan_chains", len(settings["scan_chains"]) == chains,
                  f"{len(settings['scan_chains'])} chains set, {chains} planned")
    # The chains are stitched after the first global placement.
    if not floorplan:
        check_chains(design, masters, pin_net, settings["scan_chains"], results)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
