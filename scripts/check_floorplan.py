#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# SRAM ORIENTATIONS
# The SRAM's pins lie on its south edge, so the south copies are mirrored
# (FS in DEF, MX) to face up and the north copy is not (N, R0).
SOUTH_ORIENTATION = "FS"
NORTH_ORIENTATION = "N"
ROTATED = {"N": False, "S": False, "FN": False, "FS": False, "W": True, "E": True, "FW": True, "FE": True}


def read_lef(paths):
    """Return layer directions, site sizes, cell sizes and cell pins from LEF files."""
    layers = {}
    sites = {}
    cells = {}
    for path in paths:
        cell = None
        pin = None
        layer = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and cell is None and len(words) == 2:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END":
                site = None
            elif words[0] == "LAYER" and cell is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, None)
            elif words[0] == "DIRECTION" and layer is not None and cell is None:
                layers[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer and cell is None:
                layer = None
            elif words[0] == "MACRO" and len(words) == 2:
                cell = {"name": words[1], "size": None, "pins": {}}
                cells[words[1]] = cell
            elif cell is not None and words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif cell is not None and words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif cell is not None and pin is not None and words[0] == "DIRECTION":
                cell["pins"][pin]["direction"] = words[1]
            elif cell is not None and pin is not None and words[0] == "USE":
                cell["pins"][pin]["use"] = words[1].rstrip(";")
            elif cell is not None and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell["name"]:
                    cell = None
    return layers, sites, cells


def statements(text, section):
    """Yield the ';'-terminated statements of one DEF section."""
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_def(path):
    """Return the parts of a DEF that the checks use."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, across, up, step_x / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[words[1].replace("\\", "")] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER (\S+)", statement)),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    nets = {}
    net_layers = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        for segment in re.split(r"\b(?:ROUTED|NEW) ", statement)[1:]:
            words = segment.split()
            if words[1] != "0" and segment.count("(") >= 2:
                special_layers.add(words[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "net_layers": net_layers, "special_layers": special_layers}


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--grid-layers", nargs="+", required=True)
    parser.add_argument("--supply-pin-layer", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-spread", type=int, required=True)
    parser.add_argument("--sync-first-stages", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan-only", action="store_true")
    arguments = parser.parse_args()

    layers, sites, cells = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()
    components = design["components"]
    left, bottom, right, top = design["die"]

    # OUTLINE
    site_width, row_height = sites[arguments.site]
    report.check("outline", 0 <= right - arguments.width < site_width and 0 <= top - arguments.height < row_height
                 and left == 0 and bottom == 0,
                 "die %.2f x %.2f um for a target of %.0f x %.0f um" % (right, top, arguments.width, arguments.height))

    # SRAM COPIES
    copies = {}
    for name, component in components.items():
        if component["master"] == arguments.macro:
            lane = re.search(r"lane[^0-9]*([0-9]+)", name)
            copies[int(lane.group(1)) if lane else name] = (name, component)
    report.check("macro count", sorted(copies) == [0, 1, 2], "SRAM copies of lanes %s" % sorted(copies, key=str))
    if sorted(copies) != [0, 1, 2]:
        return finish(report)
    width, height = cells[arguments.macro]["size"]
    boxes = {}
    for lane, (name, component) in copies.items():
        if ROTATED.get(component["orient"], True):
            box = (component["x"], component["y"], component["x"] + height, component["y"] + width)
        else:
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[lane] = box
        report.check("macro fixed", component["status"] in ("FIXED", "FIRM", "COVER"),
                     "%s is %s" % (name, component["status"]))
    expected = {
        0: ((0.0, 0.0), SOUTH_ORIENTATION, "south-west corner, pins up"),
        1: ((right - width, 0.0), SOUTH_ORIENTATION, "south-east corner, pins up"),
        2: (((right - width) / 2, top - height), NORTH_ORIENTATION, "north centre, pins down"),
    }
    for lane, ((x, y), orientation, place) in expected.items():
        name, component = copies[lane]
        report.check("orientation", component["orient"] == orientation,
                     "copy %d (%s) is %s, expected %s for %s" % (lane, name, component["orient"], orientation, place))
        report.check("macro place", abs(component["x"] - x) < 0.006 and abs(component["y"] - y) < 0.006,
                     "copy %d at (%.3f, %.3f), expected (%.3f, %.3f)" % (lane, component["x"], component["y"], x, y))

    # HALOS AND KEEP-OUTS
    kept_out = {lane: (box[0] - arguments.halo, box[1] - arguments.halo, box[2] + arguments.halo, box[3] + arguments.halo)
                for lane, box in boxes.items()}
    row_faults = []
    for x, y, across, up, step in design["rows"]:
        row = (x, y, x + across * step, y + row_height * up)
        row_faults += ["row at (%.2f, %.2f)" % (x, y) for box in kept_out.values() if overlaps(row, box)]
    report.check("row keep-out", not row_faults, "%d rows reach into an SRAM or its %.1f um halo %s"
                 % (len(row_faults), arguments.halo, row_faults[:3]))
    cell_faults = []
    for name, component in components.items():
        master = cells.get(component["master"])
        if component["master"] == arguments.macro or component["x"] is None or master is None:
            continue
        cell_width, cell_height = master["size"]
        box = (component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
        cell_faults += [name for halo in kept_out.values() if overlaps(box, halo)]
    report.check("cell keep-out", not cell_faults, "%d cells inside an SRAM or its halo %s" % (len(cell_faults), cell_faults[:3]))

    # PINS BY INTERFACE
    segments = {
        ("north", "west"): (lambda pin: pin["y"] >= top - 1.0 and pin["x"] <= boxes[2][0] - arguments.halo),
        ("north", "east"): (lambda pin: pin["y"] >= top - 1.0 and pin["x"] >= boxes[2][2] + arguments.halo),
        ("south", "gap"): (lambda pin: pin["y"] <= bottom + 1.0 and boxes[0][2] <= pin["x"] <= boxes[1][0]),
    }
    plan = []
    for line in open(arguments.pins):
        if line.strip() and not line.startswith("#"):
            edge, part, *patterns = line.split()
            plan.append(((edge, part), patterns))
    misplaced = []
    unplanned = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        segment = next((segment for segment, patterns in plan
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if segment is None:
            unplanned.append(name)
        elif pin["x"] is None or not segments[segment](pin):
            misplaced.append("%s at (%s, %s) not on %s %s" % (name, pin["x"], pin["y"], *segment))
    report.check("pin plan", not unplanned, "%d ports that no line of the pin plan names %s" % (len(unplanned), unplanned[:5]))
    report.check("pin sides", not misplaced, "%d pins off their segment %s" % (len(misplaced), misplaced[:3]))

    # ROUTING LAYERS
    low, high = arguments.signal_layers.split("-")
    routing = [name for name, direction in layers.items() if direction in ("HORIZONTAL", "VERTICAL")]
    signal_layers = set(routing[routing.index(low):routing.index(high) + 1])
    pin_faults = ["%s on %s" % (name, sorted(pin["layers"])) for name, pin in design["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and not pin["layers"] <= signal_layers]
    report.check("signal pin layers", not pin_faults, "%d signal pins outside %s %s"
                 % (len(pin_faults), arguments.signal_layers, pin_faults[:3]))
    wire_faults = [name for name, used in design["net_layers"].items() if not used <= signal_layers]
    report.check("signal wire layers", not wire_faults, "%d nets routed outside %s %s"
                 % (len(wire_faults), arguments.signal_layers, wire_faults[:3]))
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pins", supply_pins and all(arguments.supply_pin_layer in pin["layers"] for pin in supply_pins.values()),
                 "supply pins %s with shapes on %s" % (sorted(supply_pins), arguments.supply_pin_layer))
    grid_layers = {layer for layer in design["special_layers"] if layer in routing}
    report.check("grid layers", grid_layers <= set(arguments.grid_layers),
                 "grid wires on %s, allowed %s" % (sorted(grid_layers), arguments.grid_layers))

    if arguments.floorplan_only:
        return finish(report)

    # UTILIZATION
    cell_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                    for component in components.values() if component["master"] in cells)
    core_left = min(row[0] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_right = max(row[0] + row[2] * row[4] for row in design["rows"])
    core_top = max(row[1] for row in design["rows"]) + row_height
    utilization = 100.0 * cell_area / ((core_right - core_left) * (core_top - core_bottom))
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    report.check("placed", not unplaced, "%d unplaced cells %s" % (len(unplaced), unplaced[:3]))
    report.check("utilization", abs(utilization - arguments.utilization) <= arguments.tolerance,
                 "%.1f%% of the core area (cells and SRAMs), target %.0f +- %.0f%%"
                 % (utilization, arguments.utilization, arguments.tolerance))

    # SCAN CHAINS
    pin_index = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_index[(owner, pin)] = net
    for name, pin in design["pins"].items():
        pin_index[("PIN", name)] = pin["net"]

    def single_input_output(master):
        signals = [(pin, data["direction"]) for pin, data in cells[master]["pins"].items() if data["use"] == "SIGNAL"]
        inputs = [pin for pin, direction in signals if direction == "INPUT"]
        outputs = [pin for pin, direction in signals if direction == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def next_in_chain(net, seen):
        """Follow a net through buffers to the scan data pins or ports that it reaches."""
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if design["pins"][pin]["net"] == net and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components[owner]["master"]
            if pin == "SCD":
                found.append((owner, pin))
            elif master in cells:
                through = single_input_output(master)
                if through and through[0] == pin and owner not in seen:
                    seen.add(owner)
                    found += next_in_chain(pin_index.get((owner, through[1])), seen)
        return found

    scan_flops = {name for name, component in components.items()
                  if component["master"] in cells and "SCD" in cells[component["master"]]["pins"]}
    lengths = []
    stitched = set()
    chain_faults = []
    for chain in range(arguments.chains):
        port = "scan_in[%d]" % chain
        if port not in design["pins"]:
            chain_faults.append("no port %s" % port)
            continue
        reached = next_in_chain(design["pins"][port]["net"], set())
        length = 0
        last = None
        while True:
            if len(reached) != 1:
                chain_faults.append("chain %d forks or breaks after %d flops: %s" % (chain, length, reached[:3]))
                break
            owner, pin = reached[0]
            if owner == "PIN":
                if pin != "scan_out[%d]" % chain:
                    chain_faults.append("chain %d ends on %s" % (chain, pin))
                break
            if owner in stitched:
                chain_faults.append("chain %d loops at %s" % (chain, owner))
                break
            stitched.add(owner)
            length += 1
            last = owner
            q_pin = "Q" if "Q" in cells[components[owner]["master"]]["pins"] else "Q_N"
            reached = next_in_chain(pin_index.get((owner, q_pin)), set())
        if last and fnmatch.fnmatchcase(last, arguments.sync_first_stages):
            chain_faults.append("chain %d ends on the synchronizer stage %s" % (chain, last))
        lengths.append(length)
    report.check("chains", not chain_faults, "%d chains of %s flops %s" % (len(lengths), lengths, chain_faults[:3]))
    report.check("chain coverage", stitched == scan_flops and scan_flops,
                 "%d of %d scan flops on a chain" % (len(stitched & scan_flops), len(scan_flops)))
    report.check("chain balance", lengths and max(lengths) - min(lengths) <= arguments.chain_spread,
                 "lengths %s differ by at most %d" % (lengths, arguments.chain_spread))
    return finish(report)


def finish(report):
    print("check_floorplan: %s" % ("FAIL, %d checks" % report.failures if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
