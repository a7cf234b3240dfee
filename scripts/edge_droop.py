#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

from decap_report import (DECAP, FILL, LayoutError, bank_regions, box, check_capacitance, read_capacitance, read_def,
                          read_lef, read_tech_lef, top_regions, write_report)

# METHOD
# Charge per cycle of a cell is its power in sign-off's peak window times the
# period, over 1.2 V. The clock tree (buffers, inverters and muxes traced from
# the clock ports, and every clock gate) and the registers draw all of theirs
# at the rising edge, the falling edge's share included. Of the other cells,
# those with an input driven by a register output switch within the edge and
# count with it; deeper logic settles later in the cycle and is left out. An
# SRAM draws its whole charge at the edge at its own supply pins, under which
# no row lies, so it is taken apart from the rows' logic.
# Capacitance is the decap cells' measured capacitance and the cells' own. A
# net that stays high through the edge holds its wire and pin capacitance
# across the rails through its driver, counted with sign-off's activity
# (probability high less half the toggles a cycle). That is a lower bound,
# since no view gives the devices' well, junction and internal capacitance,
# nor the SRAMs' own, so every droop below is an upper bound.
# The global droop is the edge charge over all of it, with nothing from the
# taps during the edge. Locally an RC sheet charges out to
# L = sqrt(t / (R c)) in the charge time t, taken in x and y apart, with R the
# sheet resistance of the supply's rails and straps outside the macros
# (technology LEF, widths and pitches from the DEF), at a bank with the top's
# straps of its rail over it when given, and c the capacitance over the rows. A tile's droop is the edge charge over the capacitance in the
# window of half sizes Lx and Ly around it, within the tile's region. An
# SRAM's is its charge and the logic's over the capacitance in its outline
# grown by the window.
# Every figure is an estimate.

VOLTAGE = 1.2
LINEAR_LIMIT = 0.1 * VOLTAGE
SPACER = re.compile(r"^sg13g2_(fill_|decap_)")


def method_text():
    lines = open(os.path.abspath(__file__)).read().splitlines()
    start = lines.index("# METHOD")
    block = []
    for line in lines[start + 1:]:
        if not line.startswith("#"):
            break
        block.append(line[2:])
    return block


# LIBERTY

def read_liberty(paths):
    """Return each cell's pins (direction, capacitance in pF, function, clock)
    and whether it is a register or a clock gate."""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError("%s: %s" % (path, error.strerror))
        scale = 1.0
        stack = []
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name.strip()))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "register": False, "gate": False}
                    cells[name.strip()] = cell
                elif kind in ("ff", "latch") and len(stack) == 3 and stack[1][0] == "cell":
                    cell["register"] = True
                elif kind in ("pin", "bus") and len(stack) >= 3 and stack[1][0] == "cell":
                    pin = re.sub(r"\[.*$", "", name.strip())
                    cell["pins"].setdefault(pin, {"direction": None, "cap": 0.0, "function": None, "clock": False})
            else:
                match = attribute.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if len(stack) == 1 and key == "capacitive_load_unit":
                        pass
                    elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif len(stack) >= 3 and stack[-1][0] in ("pin", "bus") and stack[1][0] == "cell":
                        data = cell["pins"][re.sub(r"\[.*$", "", stack[-1][1])]
                        if key == "direction":
                            data["direction"] = value
                        elif key == "capacitance":
                            data["cap"] = float(value) * scale
                        elif key == "function":
                            data["function"] = value
                        elif key == "clock" and value == "true":
                            data["clock"] = True
                units = re.match(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                if units:
                    scale = float(units.group(1)) * {"pf": 1.0, "ff": 1e-3}[units.group(2).lower()]
            stack = stack[:len(stack) - line.count("}")] if "}" in line else stack
        if stack:
            raise LayoutError("%s: unbalanced braces, the file is cut" % path)
    if not cells:
        raise LayoutError("no cell in %s" % " ".join(paths))
    return cells


def kind_of(cell):
    """Name the clock role of a Liberty cell."""
    if cell["register"]:
        return "register"
    if cell["gate"]:
        return "gate"
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
        if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return "buffer"
    if set(inputs) == {"A0", "A1", "S"} and len(outputs) == 1:
        return "mux"
    return "logic"


# GRID

def sheet_resistance(design, supply, sheets, rectangle, outlines, over=None):
    """Return the supply's sheet resistance in x and y over a rectangle, macros left out, with the conductance of
    the straps that a level above lays over it when given."""
    area, conductance = strap_conductance(design, supply, sheets, rectangle, outlines)
    for axis, value in (over or {}).items():
        conductance[axis] += value
    if conductance["x"] <= 0 or conductance["y"] <= 0:
        raise LayoutError("%s: %s has no straps or rails in both directions in %s"
                          % (design["path"], supply, rectangle))
    return {"x": area / conductance["x"], "y": area / conductance["y"]}


def strap_conductance(design, supply, sheets, rectangle, outlines):
    """Return the area and the summed width over length of the supply's straps and rails along x and y."""
    left, bottom, right, top = rectangle
    macros = []
    for macro_left, macro_bottom, macro_right, macro_top in outlines:
        clipped = (max(left, macro_left), max(bottom, macro_bottom), min(right, macro_right), min(top, macro_top))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            macros.append(clipped)
    area = (right - left) * (top - bottom) - sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in macros)
    conductance = {"x": 0.0, "y": 0.0}
    for layer, width, shape, start, end in design["special"][supply]["wires"]:
        if shape not in ("STRIPE", "FOLLOWPIN", "RING") or layer not in sheets:
            continue
        if start[1] == end[1] and bottom <= start[1] <= top:
            axis = "x"
            low, high = max(min(start[0], end[0]), left), min(max(start[0], end[0]), right)
            covered = [(x1, x2) for x1, y1, x2, y2 in macros if y1 <= start[1] <= y2]
        elif start[0] == end[0] and left <= start[0] <= right:
            axis = "y"
            low, high = max(min(start[1], end[1]), bottom), min(max(start[1], end[1]), top)
            covered = [(y1, y2) for x1, y1, x2, y2 in macros if x1 <= start[0] <= x2]
        else:
            continue
        length = max(0, high - low) - sum(max(0, min(high, last) - max(low, first)) for first, last in covered)
        conductance[axis] += width * length / sheets[layer]
    return area, conductance


def over_conductance(path, instance, rail, sheets, design):
    """Return the conductance along x and y of the rail's straps that the top lays over one bank instance."""
    top = read_def(path)
    if top["units"] != design["units"]:
        raise LayoutError("%s: %d units a micron, the bank's DEF %d" % (path, top["units"], design["units"]))
    if instance not in top["components"]:
        raise LayoutError("%s: no instance %s" % (path, instance))
    if rail not in top["special"]:
        raise LayoutError("%s: no supply net %s" % (path, rail))
    master, x, y, orient = top["components"][instance]
    if orient != "N":
        raise LayoutError("%s: %s is placed %s, and only N is read" % (path, instance, orient))
    left, bottom, right, top_edge = design["die"]
    rectangle = (x, y, x + right - left, y + top_edge - bottom)
    area, conductance = strap_conductance(top, rail, sheets, rectangle, [])
    return conductance


# SIGN-OFF RUN

def read_run(folder):
    """Return the period, per-instance power, activity and net capacitance of a sign-off run."""
    paths = {name: os.path.join(folder, name) for name in
             ("report.json", "power/instances.tsv", "activity/activity.tcl", "parasitics/typ_1p20V_25C.spef")}
    for path in paths.values():
        if not os.path.isfile(path):
            raise LayoutError("%s: missing" % path)
    try:
        figures = json.load(open(paths["report.json"]))["figures"]
        period = float(figures["period_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise LayoutError("%s: no period_ns (%s)" % (paths["report.json"], error))

    power = {}
    with open(paths["power/instances.tsv"]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise LayoutError("%s: unexpected header %s" % (paths["power/instances.tsv"], header))
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                power[words[0].replace("\\", "")] = (words[1], float(words[5]))
            except (IndexError, ValueError):
                raise LayoutError("%s:%d: not understood: %s" % (paths["power/instances.tsv"], number, line.strip()))
    if not power:
        raise LayoutError("%s: no instance" % paths["power/instances.tsv"])

    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    with open(paths["activity/activity.tcl"]) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = entry.match(line)
            if not match:
                raise LayoutError("%s:%d: not understood" % (paths["activity/activity.tcl"], number))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise LayoutError("%s: no activity" % paths["activity/activity.tcl"])

    names = {}
    wire = {}
    scale = None
    with open(paths["parasitics/typ_1p20V_25C.spef"]) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                if scale is None or len(words) < 3:
                    raise LayoutError("%s: *D_NET before *C_UNIT or without a capacitance"
                                      % paths["parasitics/typ_1p20V_25C.spef"])
                wire[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * scale
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit() and not wire:
                key, _, name = line.strip().partition(" ")
                names[key] = name
    if scale is None or not wire:
        raise LayoutError("%s: no *C_UNIT or no *D_NET" % paths["parasitics/typ_1p20V_25C.spef"])
    return {"folder": folder, "period": period, "power": power, "activity": activity, "wire": wire}


# LAYOUT

class Layout:
    def __init__(self, path, arguments, macros, liberty, sheets, decap_cells):
        self.design = design = read_def(path, with_nets=True)
        self.units = design["units"]
        if arguments.supply not in design["special"]:
            raise LayoutError("%s: no special net %s" % (path, arguments.supply))
        components = design["components"]
        self.boxes = {name: box(design, macros, name) for name in components}

        # Regions
        if arguments.level == "bank":
            self.srams = bank_regions(design, macros, 0.0)[0]
            self.regions = {"bank": design["die"]}
            self.region_of = lambda cell: "bank"
        else:
            self.srams = []
            self.regions, self.region_of, _ = top_regions(design, macros)
        self.blocks = {name for name, (master, x, y, orient) in components.items()
                       if macros[master]["class"] == "BLOCK"}

        # Cells by Liberty
        missing = sorted({master for name, (master, x, y, orient) in components.items()
                          if macros[master]["class"] == "CORE" and not SPACER.match(master)
                          and master not in liberty})
        if missing:
            raise LayoutError("no Liberty cell for %s" % ", ".join(missing[:5]))
        self.kind = {name: "block" if name in self.blocks or master not in liberty else kind_of(liberty[master])
                     for name, (master, x, y, orient) in components.items()}

        # Drivers and sinks of every net
        driver = {}
        self.net_of_pin = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    continue
                self.net_of_pin[(owner, pin)] = net
                master = components[owner][0] if owner in components else None
                if master is None:
                    raise LayoutError("%s: net %s reaches %s, which is not placed" % (path, net, owner))
                direction = (liberty.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
                             or macros[master]["pins"].get(pin, {}).get("direction", "")).lower()
                if direction == "output":
                    driver[net] = (owner, pin)
        self.driver = driver

        # Clock tree
        clock_nets = [design["pins"][port][0] for port in arguments.clock_port if port in design["pins"]]
        if not clock_nets:
            raise LayoutError("%s: none of the clock ports %s" % (path, " ".join(arguments.clock_port)))
        self.tree = set()
        self.off_tree = set()
        seen = set()
        queue = list(clock_nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN" or owner in self.blocks or driver.get(net) == (owner, pin):
                    continue
                master = components[owner][0]
                kind = self.kind[owner]
                data = liberty.get(master, {"pins": {}})["pins"]
                follow = None
                if kind == "buffer" or (kind == "mux" and pin in ("A0", "A1")):
                    follow = [out for out, item in data.items() if item["direction"] == "output"]
                elif kind == "gate" and data.get(pin, {}).get("clock"):
                    follow = [out for out, item in data.items() if item["direction"] == "output"]
                elif kind == "register" or SPACER.match(master) \
                        or not any(item["direction"] == "output" for item in data.values()):
                    continue
                else:
                    self.off_tree.add(owner)
                    continue
                self.tree.add(owner)
                for out in follow:
                    if (owner, out) in self.net_of_pin:
                        queue.append(self.net_of_pin[(owner, out)])

        # Cells one stage behind a register
        register_outputs = {net for net, (owner, pin) in driver.items() if self.kind.get(owner) == "register"}
        self.first_stage = set()
        for net in register_outputs:
            for owner, pin in design["nets"][net]:
                if owner != "PIN" and (owner, pin) != driver[net] and self.kind.get(owner) in ("logic", "buffer",
                                                                                                "mux"):
                    self.first_stage.add(owner)
        self.first_stage -= self.tree

        # Decap
        decaps = [name for name, (master, x, y, orient) in components.items() if DECAP.match(master)]
        self.decap_masters = {components[name][0] for name in decaps}
        self.decaps = decaps
        if decaps:
            if decap_cells is None:
                raise LayoutError("%s holds decap cells and no --cap file was given" % path)
            corners = check_capacitance(decap_cells, self.decap_masters, macros, arguments.cap)
            if arguments.corner not in corners:
                raise LayoutError("%s: no cap_fF %s for every decap cell" % (arguments.cap, arguments.corner))

        # Row area by region, in pieces of 10 um
        row_height = min(macros[master]["size"][1] for master in macros if FILL.match(master)) * self.units
        self.row_area = defaultdict(float)
        for x, y, orient, across, up, step in design["rows"]:
            end = x + across * step
            for piece in range(x, end, 10 * self.units):
                right = min(piece + 10 * self.units, end)
                region = self.region_of((piece, y, right, y + row_height))
                self.row_area[region] += (right - piece) * row_height / self.units ** 2

        # Grid by region
        # At the bank level the top's straps of the bank's rail lie over the whole bank and join its own.
        outlines = [self.boxes[name] for name in self.blocks]
        over = None
        if arguments.over:
            over = over_conductance(arguments.over[0], arguments.over[1], arguments.over[2], sheets, design)
        self.over = over
        self.grid = {}
        for region, rectangle in self.regions.items():
            self.grid[region] = sheet_resistance(design, arguments.supply, sheets, rectangle, outlines, over)


def analyse(layout, run, arguments, liberty, decap_cells):
    """Return the figures of one layout at one grade."""
    design = layout.design
    components = design["components"]
    units = layout.units
    period = run["period"] * 1e-9

    # Power against layout
    placed = {name for name, (master, x, y, orient) in components.items() if not SPACER.match(master)}
    powered = {name for name, (cell, total) in run["power"].items() if not SPACER.match(cell)}
    if placed != powered:
        extra = sorted(placed - powered)[:3] + sorted(powered - placed)[:3]
        raise LayoutError("%s does not match %s: %d cells placed and not in the power table, %d the other way "
                          "(%s)" % (run["folder"], design["path"], len(placed - powered), len(powered - placed),
                                    ", ".join(extra)))

    # Charge per cycle by class, in C
    charge = defaultdict(float)
    edge = {}
    sram_charge = {}
    for name, (cell, total) in run["power"].items():
        if name not in components:
            continue
        quantity = total * period / VOLTAGE
        kind = layout.kind[name]
        # The top's banks are on VDD_TAG and are taken at the bank level.
        if name in layout.blocks:
            if arguments.level == "bank":
                charge["SRAMs"] += quantity
                sram_charge[name] = quantity
            continue
        if name in layout.tree or kind in ("register", "gate"):
            charge["clock tree and registers"] += quantity
            edge[name] = quantity
        else:
            charge["other cells"] += quantity
            if name in layout.first_stage:
                edge[name] = quantity
                charge["other cells at the edge"] += quantity

    # Own capacitance of nets that stay high through the edge, in F
    own = defaultdict(float)
    own_total = 0.0
    no_activity = 0
    no_parasitics = 0
    nets = 0
    for net, connections in design["nets"].items():
        if net in (arguments.supply, "VSS") or not connections:
            continue
        nets += 1
        toggles = None
        for owner, pin in connections:
            key = pin if owner == "PIN" else "%s.%s" % (owner, pin)
            if key in run["activity"]:
                toggles = run["activity"][key]
                break
        if toggles is None:
            no_activity += 1
            continue
        rate, high = toggles
        stay_high = max(0.0, high - rate * period / 2.0)
        if stay_high <= 0:
            continue
        if net not in run["wire"]:
            no_parasitics += 1
        capacitance = run["wire"].get(net, 0.0)
        for owner, pin in connections:
            if owner != "PIN":
                data = liberty.get(components[owner][0], {"pins": {}})["pins"].get(pin)
                if data and data["direction"] == "input":
                    capacitance += data["cap"]
        owner = layout.driver.get(net, next(((o, p) for o, p in connections if o != "PIN"), (None, None)))[0]
        # A net that a bank drives holds its charge from the bank's own rail.
        if owner is None or (arguments.level == "top" and owner in layout.blocks):
            continue
        value = capacitance * 1e-12 * stay_high
        own[owner] += value
        own_total += value
    if nets == 0 or no_activity > 0.1 * nets:
        raise LayoutError("%s: %d of %d nets have no activity" % (run["folder"], no_activity, nets))
    if no_parasitics > 0.01 * nets:
        raise LayoutError("%s: %d of %d nets have no parasitics" % (run["folder"], no_parasitics, nets))

    # Maps of edge charge and capacitance on tiles, one set a region
    tile = arguments.tile * units
    die_left, die_bottom, die_right, die_top = design["die"]
    columns = int(math.ceil((die_right - die_left) / tile))
    rows = int(math.ceil((die_top - die_bottom) / tile))

    def tile_of(name):
        left, bottom, right, top = layout.boxes[name]
        column = min(columns - 1, max(0, int(((left + right) / 2 - die_left) // tile)))
        row = min(rows - 1, max(0, int(((bottom + top) / 2 - die_bottom) // tile)))
        return column, row

    maps = {region: {"charge": [[0.0] * columns for _ in range(rows)],
                     "cap": [[0.0] * columns for _ in range(rows)]} for region in layout.regions}
    region_cap = defaultdict(float)
    region_charge = defaultdict(float)
    decap_total = 0.0
    for name in layout.decaps:
        value = decap_cells[components[name][0]]["cap_fF"][arguments.corner] * 1e-15
        region = layout.region_of(layout.boxes[name])
        column, row = tile_of(name)
        maps[region]["cap"][row][column] += value
        region_cap[region] += value
        decap_total += value
    for name, value in own.items():
        region = layout.region_of(layout.boxes[name])
        if region not in maps:
            continue
        column, row = tile_of(name)
        maps[region]["cap"][row][column] += value
        region_cap[region] += value
    for name, value in edge.items():
        region = layout.region_of(layout.boxes[name])
        if region not in maps:
            raise LayoutError("%s: cell %s lies in no region" % (design["path"], name))
        column, row = tile_of(name)
        maps[region]["charge"][row][column] += value
        region_charge[region] += value

    def prefix(grid):
        table = [[0.0] * (columns + 1) for _ in range(rows + 1)]
        for row in range(rows):
            running = 0.0
            for column in range(columns):
                running += grid[row][column]
                table[row + 1][column + 1] = table[row][column + 1] + running
        return table

    def window(table, column_low, column_high, row_low, row_high):
        column_low, row_low = max(0, column_low), max(0, row_low)
        column_high, row_high = min(columns - 1, column_high), min(rows - 1, row_high)
        return (table[row_high + 1][column_high + 1] - table[row_low][column_high + 1]
                - table[row_high + 1][column_low] + table[row_low][column_low])

    # Reach and worst tile by region
    time = arguments.charge_time * 1e-9
    local = {}
    for region, grid in layout.grid.items():
        density = region_cap[region] / layout.row_area[region] if layout.row_area[region] else 0.0
        if density <= 0:
            raise LayoutError("%s: no capacitance in %s" % (design["path"], region))
        reach_x = math.sqrt(time / (grid["x"] * density))
        reach_y = math.sqrt(time / (grid["y"] * density))
        span_x = int(round(reach_x * units / tile))
        span_y = int(round(reach_y * units / tile))
        charge_table = prefix(maps[region]["charge"])
        cap_table = prefix(maps[region]["cap"])
        worst = None
        for row in range(rows):
            for column in range(columns):
                if maps[region]["charge"][row][column] <= 0:
                    continue
                quantity = window(charge_table, column - span_x, column + span_x, row - span_y, row + span_y)
                capacitance = window(cap_table, column - span_x, column + span_x, row - span_y, row + span_y)
                droop = quantity / capacitance if capacitance > 0 else float("inf")
                if worst is None or droop > worst[0]:
                    worst = (droop, column, row, quantity, capacitance)
        local[region] = {"density": density, "reach": (reach_x, reach_y), "worst": worst,
                         "tables": (charge_table, cap_table), "spans": (span_x, span_y)}

    # SRAMs with the logic in reach
    srams = []
    for name, (left, bottom, right, top) in layout.srams:
        region = "bank"
        span_x, span_y = local[region]["spans"]
        charge_table, cap_table = local[region]["tables"]
        low_column = int((left - die_left) // tile) - span_x
        high_column = int((right - die_left - 1) // tile) + span_x
        low_row = int((bottom - die_bottom) // tile) - span_y
        high_row = int((top - die_bottom - 1) // tile) + span_y
        quantity = sram_charge.get(name, 0.0) + window(charge_table, low_column, high_column, low_row, high_row)
        capacitance = window(cap_table, low_column, high_column, low_row, high_row)
        srams.append((name, sram_charge.get(name, 0.0), quantity, capacitance,
                      quantity / capacitance if capacitance > 0 else float("inf")))

    edge_total = sum(edge.values())
    capacitance_total = decap_total + own_total
    return {
        "period": run["period"], "charge": charge, "edge": edge_total, "sram": sum(sram_charge.values()),
        "decap": decap_total, "own": own_total, "capacitance": capacitance_total,
        "global": edge_total / capacitance_total,
        "global_sram": (edge_total + sum(sram_charge.values())) / capacitance_total,
        "local": local, "srams": srams, "tile": arguments.tile, "die": (die_left, die_bottom),
        "no_activity": no_activity, "nets": nets, "tree": len(layout.tree), "first_stage": len(layout.first_stage),
        "off_tree": len(layout.off_tree),
    }


def grade_name(period):
    return "%.0f MHz" % (1000.0 / period)


def table(level, rail, grade, results, arguments):
    names = [name for name, figures in results]
    width = 16
    lines = ["", "EDGE DROOP OF %s ON %s AT %s (%.3f ns), ESTIMATES" % (level.upper(), rail, grade,
                                                                        results[0][1]["period"])]
    lines.append("%-52s" % "figure" + "".join("%*s" % (width, name) for name in names))

    def row(label, values):
        lines.append("%-52s" % label + "".join("%*s" % (width, value) for value in values))

    def number(values, scale, form):
        return [form % (value * scale) for value in values]

    # Past a tenth of the supply the charge no longer sets the droop alone, so such figures are flagged.
    def droop(values):
        return ["%.1f%s" % (value * 1e3, " *" if value > LINEAR_LIMIT else "") for value in values]

    figures = [item for name, item in results]
    for kind in ("clock tree and registers", "other cells", "SRAMs"):
        if any(kind in item["charge"] for item in figures):
            row("charge per cycle, %s (pC)" % kind, number([item["charge"][kind] for item in figures], 1e12, "%.1f"))
    row("charge at the edge, clock tree and registers (pC)",
        number([item["charge"]["clock tree and registers"] for item in figures], 1e12, "%.1f"))
    row("charge at the edge, other cells one stage on (pC)",
        number([item["charge"]["other cells at the edge"] for item in figures], 1e12, "%.1f"))
    row("share of the other cells' charge at the edge (%)",
        number([item["charge"]["other cells at the edge"] / item["charge"]["other cells"] for item in figures],
               100, "%.0f"))
    row("charge at the edge, rows' logic (pC)", number([item["edge"] for item in figures], 1e12, "%.1f"))
    if level == "bank":
        row("charge at the edge, SRAMs (pC)", number([item["sram"] for item in figures], 1e12, "%.1f"))
    row("decap capacitance, %s (nF)" % arguments.corner, number([item["decap"] for item in figures], 1e9, "%.3f"))
    row("own capacitance, lower bound (nF)", number([item["own"] for item in figures], 1e9, "%.3f"))
    row("capacitance on the rail (nF)", number([item["capacitance"] for item in figures], 1e9, "%.3f"))
    row("global droop, rows' logic (mV)", droop([item["global"] for item in figures]))
    if level == "bank":
        row("global droop, with the SRAMs (mV)", droop([item["global_sram"] for item in figures]))
    for region in figures[0]["local"]:
        row("%s: capacitance over the rows (fF/um2)" % region,
            number([item["local"][region]["density"] for item in figures], 1e15, "%.3f"))
        row("%s: reach x / y (um)" % region,
            ["%.0f / %.0f" % item["local"][region]["reach"] for item in figures])
        worst = [item["local"][region]["worst"] for item in figures]
        row("%s: worst tile droop (mV)" % region, droop([entry[0] for entry in worst]))
        row("%s: worst tile centre x, y (um)" % region,
            ["%.0f, %.0f" % (item["die"][0] / 1000.0 + (entry[1] + 0.5) * item["tile"],
                             item["die"][1] / 1000.0 + (entry[2] + 0.5) * item["tile"]) if entry else "-"
             for item, entry in zip(figures, worst)])
    for index in range(len(figures[0]["srams"])):
        label = figures[0]["srams"][index][0]
        row("SRAM %s with the logic in reach, droop (mV)" % label.split(".")[0],
            droop([item["srams"][index][4] for item in figures]))
    if any("*" in line for line in lines[3:]):
        lines.append("* More than %.0f mV: the cells' current falls as the rail drops and the chip's grid supplies"
                     % (LINEAR_LIMIT * 1e3))
        lines.append("  the rest, so the figure says only that the capacitance on the die does not hold the edge.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Edge droop estimate of one level, before and after decoupling.")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--layout", nargs="+", action="append", required=True, metavar="NAME DEF RUN",
                        help="a name, the final DEF and its sign-off runs, one a grade")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the Liberty of sign-off's power corner")
    parser.add_argument("--cap", help="measured capacitance of the decap cells (JSON)")
    parser.add_argument("--corner", default="slow_1p08", help="corner of the decap capacitance")
    parser.add_argument("--supply", default="VDD")
    parser.add_argument("--rail")
    parser.add_argument("--clock-port", nargs="+", default=["clk", "scan_clk"])
    parser.add_argument("--over", nargs=3, metavar=("TOP_DEF", "INSTANCE", "RAIL"),
                        help="the top's DEF, a bank instance in it and the bank's rail there, whose straps join the "
                             "bank's grid")
    parser.add_argument("--charge-time", type=float, default=0.5, help="ns")
    parser.add_argument("--tile", type=float, default=10.0, help="um")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    return write_report(report, arguments)


def report(arguments):
    for entry in arguments.layout:
        if len(entry) < 3:
            raise LayoutError("--layout %s: give a name, a DEF and at least one sign-off run" % " ".join(entry))
    macros = read_lef(arguments.lef)
    sheets = read_tech_lef(arguments.tech_lef)
    liberty = read_liberty(arguments.liberty)
    decap_cells = read_capacitance(arguments.cap) if arguments.cap and os.path.exists(arguments.cap) else None
    if arguments.cap and decap_cells is None:
        raise LayoutError("%s: missing" % arguments.cap)
    rail = arguments.rail or arguments.supply

    lines = ["Edge droop of the %s level on %s" % (arguments.level, rail), ""]
    lines.extend(method_text())
    lines.append("")
    lines.append("Charge time t = %.2f ns, in which a tile's charge is drawn: a leaf clock transition and a "
                 "register's clock to output at the slow corner (sg13g2_sdfrbpq_1 about 0.4 ns into 10 fF)."
                 % arguments.charge_time)
    lines.append("Tiles are %.0f um, in the level's own coordinates. Decap capacitance at %s, the cells' own from "
                 "sign-off's typical parasitics and Liberty." % (arguments.tile, arguments.corner))

    runs = {}
    by_grade = defaultdict(list)
    for entry in arguments.layout:
        name, path, folders = entry[0], entry[1], entry[2:]
        layout = Layout(path, arguments, macros, liberty, sheets, decap_cells)
        lines.append("")
        lines.append("%s: %s" % (name, path))
        lines.append("  %d decap cells, %d clock tree cells traced from %s, %d cells one stage behind a register"
                     % (len(layout.decaps), len(layout.tree), " ".join(arguments.clock_port),
                        len(layout.first_stage)))
        if layout.off_tree:
            lines.append("  %d cells other than buffers, muxes and clock gates take a clock net, not followed"
                         % len(layout.off_tree))
        for region, grid in layout.grid.items():
            lines.append("  %s: grid of %s outside the macros %.3f ohm/sq in x, %.3f ohm/sq in y%s"
                         % (region, arguments.supply, grid["x"], grid["y"],
                            ", with %s's straps of %s over %s" % (arguments.over[0], arguments.over[2], arguments.over[1])
                            if layout.over else ""))
        grades = set()
        for folder in folders:
            if folder not in runs:
                runs[folder] = read_run(folder)
            run = runs[folder]
            grade = grade_name(run["period"])
            if grade in grades:
                raise LayoutError("%s: two runs at %s" % (name, grade))
            grades.add(grade)
            figures = analyse(layout, run, arguments, liberty, decap_cells)
            lines.append("  %s: %s, %d of %d nets without activity" % (grade, folder, figures["no_activity"],
                                                                     figures["nets"]))
            by_grade[grade].append((name, figures))

    for grade in sorted(by_grade, key=lambda item: float(item.split()[0])):
        lines.extend(table(arguments.level, rail, grade, by_grade[grade], arguments))
    lines.append("")
    lines.append("DONE edge droop of %s on %s: %s" % (arguments.level, rail, ", ".join(
        "%s at %s" % (name, grade) for grade in by_grade for name, figures in by_grade[grade])))
    return lines


if __name__ == "__main__":
    sys.exit(main())
