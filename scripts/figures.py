import argparse
import hashlib
import json
import os
import re
import sys


class Figures:
    def __init__(self):
        self.lines = []

    def add(self, name, value, limit, passed, source):
        self.lines.append((name, value, limit, "PASS" if passed else "FAIL", source))

    def missing(self, name, limit, reason, source):
        self.lines.append((name, "missing: " + reason, limit, "FAIL", source))

    def write(self, path):
        width = max(len(line[0]) for line in self.lines)
        with open(path, "w") as output:
            for line in self.lines:
                output.write(" | ".join((line[0].ljust(width),) + line[1:]) + "\n")


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(count_y), int(step_x) / units,
                     int(step_y) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place is None:
            components[name] = (master, None, None, None)
        else:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section, re.M | re.S):
        name, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = (use.group(1) if use else "SIGNAL",
                      None if place is None else (int(place.group(2)) / units, int(place.group(3)) / units))
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def is_physical_only(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


def core_box(design):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[4] for row in design["rows"])
    heights = sorted(set(row[1] for row in design["rows"]))
    top = heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return left, bottom, right, top


# SIGN-OFF REPORTS
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, layout):
    """Returns the report and a reason why its figures do not count, or None."""
    if not os.path.exists(path):
        return None, "no sign-off report %s" % path
    with open(path) as handle:
        report = json.load(handle)
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        return report, "the report names no input %s" % layout
    if recorded != sha256(layout):
        return report, "the report is of another %s than the present one" % layout
    return report, None


def ir_drops(report):
    """Drop in percent of the supply for each supply net, or raises ValueError."""
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise ValueError("ir check %s: %s" % (check.get("status"), texts[:200]))
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    drops = {}
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if match:
            drops[match.group(1)] = float(value)
    for item in check.get("items", []):
        match = re.fullmatch(r"(?:\w+/)?(\w+)", item.get("name", ""))
        found = re.search(r"(-?\d+(?:\.\d+)?) ?%", item.get("text", ""))
        if match and found and match.group(1) not in drops and match.group(1) != "run":
            drops[match.group(1)] = float(found.group(1))
    if not drops:
        raise ValueError("the ir check gives no drop per supply net")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-utilization", type=float, required=True)
    parser.add_argument("--bank-utilization-tolerance", type=float, required=True)
    parser.add_argument("--region-density", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--bank-channel", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--bank-skew-limit", type=float, required=True)
    parser.add_argument("--ir-limit", type=float, required=True)
    parser.add_argument("--power-scale", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    figures = Figures()

    # BANK UTILIZATION
    bank = read_def(arguments.bank_def)
    left, bottom, right, top = core_box(bank)
    bank_area = 0.0
    unknown = set()
    for name, (master, x, y, orient) in bank["components"].items():
        if is_physical_only(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        bank_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * bank_area / ((right - left) * (top - bottom))
    low = arguments.bank_utilization - arguments.bank_utilization_tolerance
    high = arguments.bank_utilization + arguments.bank_utilization_tolerance
    if unknown:
        figures.missing("bank utilization", "%.0f%% +- %.0f" % (arguments.bank_utilization,
                        arguments.bank_utilization_tolerance),
                        "masters with no LEF size: %s" % sorted(unknown)[:3], arguments.bank_def)
    else:
        figures.add("bank utilization", "%.2f%%" % utilization,
                    "%.0f%% +- %.0f" % (arguments.bank_utilization, arguments.bank_utilization_tolerance),
                    low <= utilization <= high, arguments.bank_def)

    # TOP REGIONS
    design = read_def(arguments.top_def)
    die_left, die_bottom, die_right, die_top = design["die"]
    banks = sorted((x, y, name) for name, (master, x, y, orient) in design["components"].items()
                   if master == "l2t_bank")
    bank_width, bank_height = sizes["l2t_bank"]
    margin = arguments.core_margin
    row_left = banks[0][0] - arguments.bank_channel
    row_top = max(y for x, y, name in banks) + bank_height
    row_bottom = min(y for x, y, name in banks)
    # The channel west of bank 0 counts with the west end, whose logic the
    # floorplan lets into it.
    regions = {
        "north strip": (row_left, row_top, die_right - margin, die_top - margin),
        "south strip": (row_left, die_bottom + margin, die_right - margin, row_bottom),
        "west end": (die_left + margin, die_bottom + margin, banks[0][0], die_top - margin),
    }
    region_area = dict.fromkeys(regions, 0.0)
    channel_cells = []
    stray_cells = []
    unknown = set()
    for name, (master, x, y, orient) in design["components"].items():
        if master == "l2t_bank" or is_physical_only(master):
            continue
        if master not in sizes or x is None:
            unknown.add(master)
            continue
        width, height = sizes[master]
        centre_x = x + width / 2
        centre_y = y + height / 2
        found = [region for region, box in regions.items()
                 if box[0] <= centre_x <= box[2] and box[1] <= centre_y <= box[3]]
        if found:
            region_area[found[0]] += width * height
        elif any(x0 + bank_width < centre_x < x1 and row_bottom <= centre_y <= row_top
                 for (x0, y0, name0), (x1, y1, name1) in zip(banks, banks[1:])):
            channel_cells.append(name)
        elif not any(bx <= centre_x <= bx + bank_width and by <= centre_y <= by + bank_height
                     for bx, by, bank_name in banks):
            stray_cells.append(name)
    density = 100.0 * arguments.region_density
    for region, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        if unknown:
            figures.missing("%s utilization" % region, "at most %.0f%%" % density,
                            "masters unplaced or with no LEF size: %s" % sorted(unknown)[:3], arguments.top_def)
            continue
        value = 100.0 * region_area[region] / area
        figures.add("%s utilization" % region, "%.2f%% of %.0f um2" % (value, area),
                    "at most %.0f%%" % density, value <= density,
                    arguments.top_def)

    # CHANNELS
    for (x0, y0, name0), (x1, y1, name1) in zip(banks, banks[1:]):
        width = x1 - (x0 + bank_width)
        figures.add("channel %s-%s" % (name0, name1), "%.2f um" % width,
                    "at most %.0f um" % arguments.channel_limit, 0 < width <= arguments.channel_limit,
                    arguments.top_def)
    figures.add("cells in channels between banks", "%d%s" % (len(channel_cells), (" (%s ...)" % channel_cells[0]) if channel_cells else ""),
                "0", not channel_cells, arguments.top_def)

    figures.add("cells outside the regions and banks", "%d%s" % (len(stray_cells), (" (%s ...)" % stray_cells[0]) if stray_cells else ""),
                "0", not stray_cells, arguments.top_def)

    # OUTLINE
    aspect = (die_right - die_left) / (die_top - die_bottom)
    figures.add("die aspect ratio", "%.3f (%.0f x %.0f um)" % (aspect, die_right - die_left, die_top - die_bottom),
                "%.0f:1" % arguments.aspect, abs(aspect - arguments.aspect) <= 0.001, arguments.top_def)

    # PIN EDGES
    def edge_of(point):
        x, y = point
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] <= 5.0 else "inside"

    def under_bank(point, index):
        return banks[index][0] <= point[0] <= banks[index][0] + bank_width

    west_pattern = re.compile(r"(snoop_|tag_pwr_|rst_n$|scan_clk$|test_mode$|scan_en$|scan_in\[|scan_out\[)")
    groups = {"core ports north in core order": [], "west pins": [], "data-array ports south under their bank": [],
              "clk north": []}
    wrong = {group: [] for group in groups}
    unclassified = []
    core_spans = {}
    for name, (use, point) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        core = re.match(r"core(\d)_", name)
        darray = re.match(r"darray(\d)_cmd_", name)
        if point is None:
            unclassified.append(name + " (unplaced)")
        elif core:
            index = int(core.group(1))
            groups["core ports north in core order"].append(name)
            span = core_spans.setdefault(index, [point[0], point[0]])
            span[0] = min(span[0], point[0])
            span[1] = max(span[1], point[0])
            if edge_of(point) != "north" or not under_bank(point, index):
                wrong["core ports north in core order"].append(name)
        elif darray:
            groups["data-array ports south under their bank"].append(name)
            if edge_of(point) != "south" or not under_bank(point, int(darray.group(1))):
                wrong["data-array ports south under their bank"].append(name)
        elif west_pattern.match(name):
            groups["west pins"].append(name)
            if edge_of(point) != "west":
                wrong["west pins"].append(name)
        elif name == "clk":
            groups["clk north"].append(name)
            if edge_of(point) != "north":
                wrong["clk north"].append(name)
        else:
            unclassified.append(name)
    order = sorted(core_spans)
    for first, second in zip(order, order[1:]):
        if core_spans[first][1] >= core_spans[second][0]:
            wrong["core ports north in core order"].append("core%d and core%d overlap" % (first, second))
    if order != list(range(len(banks))):
        wrong["core ports north in core order"].append("cores found %s" % order)
    for group, names in groups.items():
        figures.add("pins: " + group, "%d of %d misplaced%s" % (len(wrong[group]), len(names),
                    (" (%s ...)" % wrong[group][0]) if wrong[group] else ""),
                    "0", names and not wrong[group], arguments.top_def)
    figures.add("pins: not in any group", "%d%s" % (len(unclassified), (" (%s ...)" % unclassified[0]) if unclassified else ""),
                "0", not unclassified, arguments.top_def)

    # CLOCKS AND IR DROP
    levels = {"bank": read_report(arguments.bank_report, arguments.bank_def),
              "top": read_report(arguments.top_report, arguments.top_def)}
    sources = {"bank": arguments.bank_report, "top": arguments.top_report}
    for level in ("bank", "top"):
        report, stale = levels[level]
        for key, label in (("clock_skew_ns", "clock skew"), ("clock_latency_ns", "clock insertion delay")):
            limit = "at most %.2f ns" % arguments.bank_skew_limit if (level, key) == ("bank", "clock_skew_ns") \
                else "none stated"
            name = "%s %s" % (level, label)
            if stale:
                earlier = report.get("figures", {}).get(key) if report else None
                figures.missing(name, limit, stale + ("" if earlier is None else " (it gave %.3f ns)" % earlier),
                                sources[level])
            elif key not in report.get("figures", {}):
                figures.missing(name, limit, "no figure %s" % key, sources[level])
            else:
                value = float(report["figures"][key])
                passed = value <= arguments.bank_skew_limit if limit != "none stated" else True
                figures.add(name, "%.3f ns" % value, limit, passed, sources[level])

    # The bank's own supply net VDD is VDD_TAG at the top, and the drops of
    # the two levels add. Both runs are at the workload's power and static
    # drop scales linearly with current.
    drops = {}
    for level in ("bank", "top"):
        report, stale = levels[level]
        try:
            if stale:
                raise ValueError(stale)
            drops[level] = ir_drops(report)
        except ValueError as error:
            drops[level] = str(error)
    rails = (("VDD_TAG", (("bank", "VDD"), ("top", "VDD_TAG"))), ("VDD", (("top", "VDD"),)),
             ("VSS", (("bank", "VSS"), ("top", "VSS"))))
    for rail, parts in rails:
        name = "IR drop %s at %.2f x workload power" % (rail, arguments.power_scale)
        limit = "at most %.1f%%" % arguments.ir_limit
        source = " + ".join(sources[level] for level, net in parts)
        reasons = []
        total = 0.0
        terms = []
        for level, net in parts:
            if isinstance(drops[level], str):
                reasons.append("%s: %s" % (level, drops[level]))
            elif net not in drops[level]:
                reasons.append("%s: no figure for net %s" % (level, net))
            else:
                total += arguments.power_scale * drops[level][net]
                terms.append("%s %s %.3f%%" % (level, net, drops[level][net]))
        if reasons:
            figures.missing(name, limit, "; ".join(reasons), source)
        else:
            figures.add(name, "%.3f%% (%s)" % (total, ", ".join(terms)), limit, total <= arguments.ir_limit, source)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    figures.write(arguments.output)
    failed = [line for line in figures.lines if line[3] == "FAIL"]
    with open(arguments.output) as handle:
        sys.stdout.write(handle.read())
    print("figures: %d lines, %d FAIL" % (len(figures.lines), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
