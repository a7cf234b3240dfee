import argparse
import pathlib
import re
import sys
import tomllib

LANE_FILE = "l2t_lane.sv"
LANES = (0, 1, 2)
EXPECTATIONS = ("equal", "different")
OBSERVED = ("ports", "walk_ready")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a copy of the bank RTL with one fault of the table in its lanes, "
                                                 "or judge the proof of that copy against the bank.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--list", choices=EXPECTATIONS, help="print the names of the faults with this expectation")
    parser.add_argument("--fault", help="name of the fault")
    parser.add_argument("--output", help="folder of the fault: the changed RTL goes to rtl/, the observed outputs to observe")
    parser.add_argument("--result", metavar="FOLDER", help="print the proof's outcome from FOLDER and fail unless it is the expected one")
    parser.add_argument("files", nargs="*", help="the bank's RTL files")
    return parser.parse_args()


def fail(message):
    print(f"make_lane_fault: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    with open(path, "rb") as handle:
        faults = tomllib.load(handle)["fault"]
    by_name = {}
    for fault in faults:
        if fault["name"] in by_name:
            fail(f"fault {fault['name']} is listed twice")
        by_name[fault["name"]] = fault

    # A fault with same_as takes the change of another and keeps its own lanes.
    for fault in faults:
        if "same_as" in fault:
            original = by_name.get(fault["same_as"])
            if original is None or "same_as" in original:
                fail(f"fault {fault['name']}: same_as names no fault with a change of its own")
            for key in ("file", "change", "text", "changed"):
                fault[key] = original[key]

    for fault in faults:
        missing = [key for key in ("file", "lanes", "change", "expect", "observe", "text", "changed") if key not in fault]
        if missing:
            fail(f"fault {fault['name']} has no {', '.join(missing)}")
        if not fault["lanes"] or sorted(set(fault["lanes"])) != sorted(fault["lanes"]) or not set(fault["lanes"]) <= set(LANES):
            fail(f"fault {fault['name']}: lanes must be distinct numbers among {LANES}")
        if fault["expect"] not in EXPECTATIONS:
            fail(f"fault {fault['name']}: expect must be one of {EXPECTATIONS}")
        if fault["observe"] not in OBSERVED:
            fail(f"fault {fault['name']}: observe must be one of {OBSERVED}")
        if not re.search(r"\bfault\b", fault["changed"]):
            fail(f"fault {fault['name']}: the changed text does not use the signal fault")
    return by_name


# line that opens a module's port list
def port_list_start(lines, module):
    for index, line in enumerate(lines):
        if line == f"module {module} (":
            return index
        if line == f"module {module} #(":
            for later in range(index + 1, len(lines)):
                if lines[later] == ") (":
                    return later
    fail(f"no port list of module {module} found")


def connect_instances(lines, module):
    connected = 0
    result = []
    in_parameters = False
    for line in lines:
        result.append(line)
        if re.fullmatch(rf"  {module} u_\w+ \(", line):
            result.append("    .fault     (fault),")
            connected += 1
        elif line == f"  {module} #(":
            in_parameters = True
        elif in_parameters and re.fullmatch(r"  \) u_\w+ \(", line):
            result.append("    .fault     (fault),")
            connected += 1
            in_parameters = False
    if connected == 0:
        fail(f"no instance of {module} found in {LANE_FILE}")
    return result


def apply_fault(fault, files, output):
    sources = {pathlib.Path(name).name: pathlib.Path(name) for name in files}
    target = pathlib.Path(fault["file"]).name
    if target not in sources or LANE_FILE not in sources:
        fail(f"{target} and {LANE_FILE} must be among the RTL files")
    texts = {name: path.read_text() for name, path in sources.items()}
    for name, text in texts.items():
        if re.search(r"\bfault\b", text):
            fail(f"{name} already uses the name fault")

    # CHANGE
    count = texts[target].count(fault["text"])
    if count != 1:
        fail(f"the text of fault {fault['name']} occurs {count} times in {target}, not once")
    texts[target] = texts[target].replace(fault["text"], fault["changed"])

    # FAULT SIGNAL
    # Each lane knows its index, so the fault is high in the listed lanes only.
    lane_lines = texts[LANE_FILE].split("\n")
    if ");" not in lane_lines:
        fail(f"no end of the port list in {LANE_FILE}")
    end_of_ports = lane_lines.index(");")
    condition = " | ".join(f"(lane_index == 2'd{lane})" for lane in fault["lanes"])
    lane_lines[end_of_ports + 1:end_of_ports + 1] = ["", "  logic fault;", f"  assign fault = {condition};"]

    # A fault in a module below the lane reaches it through a new input.
    if target != LANE_FILE:
        module_match = re.search(r"^module (\w+)", texts[target], re.MULTILINE)
        if module_match is None:
            fail(f"no module in {target}")
        module = module_match.group(1)
        target_lines = texts[target].split("\n")
        start = port_list_start(target_lines, module)
        target_lines.insert(start + 1, "  input  logic fault,")
        texts[target] = "\n".join(target_lines)
        lane_lines = connect_instances(lane_lines, module)
    texts[LANE_FILE] = "\n".join(lane_lines)

    # COPY
    rtl = output / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (rtl / name).write_text(text)
    (output / "observe").write_text(fault["observe"] + "\n")


def describe(fault):
    lanes = " and ".join(str(lane) for lane in fault["lanes"])
    plural = "s" if len(fault["lanes"]) > 1 else ""
    return f"{fault['name']}: {fault['file']}, lane{plural} {lanes}: {fault['change']}"


# OUTCOME
# Only ABC's own final line counts. A time-out, a crash or a missing log
# leaves the fault undecided.
def judge(fault, folder):
    log = folder / "prove.log"
    lines = log.read_text().splitlines() if log.exists() else ["no proof log"]
    final = [line for line in lines if line.startswith("Networks are")]
    last = final[-1] if final else ""
    if last.startswith("Networks are equivalent."):
        verdict = "equal"
        seconds = re.search(r"Time = +([0-9.]+) sec", last)
        detail = f"proved in {seconds.group(1)} s" if seconds else last
    elif last.startswith("Networks are not equivalent."):
        verdict = "different"
        detail = last
        failure = [re.search(r'^Output (\d+) of miter ".*" was asserted in frame (\d+)', line) for line in lines]
        failure = [match for match in failure if match]
        map_file = folder / "miter.map"
        if failure and map_file.exists():
            output, frame = failure[-1].groups()
            names = {words[1]: words[3] for words in (line.split() for line in map_file.read_text().splitlines())
                     if len(words) == 4 and words[0] == "output"}
            detail = f"{names.get(output, 'output ' + output)} in step {frame}"
    else:
        verdict = "undecided"
        detail = lines[-1] if lines else "empty proof log"
    print(f"{describe(fault)}: {verdict}, {detail}")
    return verdict == fault["expect"]


def main():
    arguments = parse_arguments()
    faults = read_table(arguments.table)
    if arguments.list:
        print(" ".join(name for name, fault in faults.items() if fault["expect"] == arguments.list))
        return
    if arguments.fault not in faults or (arguments.output is None) == (arguments.result is None):
        fail("give --list, or --fault with a name of the table and either --output or --result")
    if arguments.result:
        sys.exit(0 if judge(faults[arguments.fault], pathlib.Path(arguments.result)) else 1)
    apply_fault(faults[arguments.fault], arguments.files, pathlib.Path(arguments.output))


if __name__ == "__main__":
    main()
