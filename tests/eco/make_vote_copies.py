import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist  # noqa: E402

NUM_BANKS = 4
REGISTERS = ("iso_q", "iso_ctl_q")
SIDES = ("dut", "reference")
STATE_BITS = 3
STATE_FLOP = re.compile(r"^u_power_seq\.state_q\[(\d)\]\$_")
BASE_FLOP = re.compile(r"^g_south\[(\d)\]\.u_guard\.(iso_q|iso_ctl_q)\$_")

# Bad lists for the bench's self-test. Each spoils the last copy of bank 0's
# iso_q: decoy names the same copy of bank 1's iso_q in its place, swapped the
# same copy of bank 0's iso_ctl_q, no-force leaves it unforced, no-release
# never releases it. state-order swaps two bits of the sequencer state.
BREAKS = ("decoy", "swapped", "no-force", "no-release", "state-order")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the bench include that names every copy of the voted clamp-enable registers.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl-copies", type=int, choices=(1, 3),
                        help="RTL guard with this many copies of each register (1 is the unpatched guard)")
    source.add_argument("--map", help="copy map of the netlist: one line '<bank> <register> <copy> <instance>' per copy")
    source.add_argument("--base-map", metavar="MAP",
                        help="write the map of the netlist's single registers (copy 0) to MAP and use it")
    parser.add_argument("--netlist", help="top netlist, for --map and --base-map")
    parser.add_argument("--models", nargs="*", default=[], help="cell models, for the output pins of cells")
    parser.add_argument("--require-copies", type=int, default=0,
                        help="fail unless every register of every bank has this many copies")
    parser.add_argument("--break", dest="broken", choices=BREAKS,
                        help="self-test only: spoil the list in one way, which the bench must catch")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def escaped(name):
    """A hierarchical name element, escaped where it holds more than an identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_reference(module, bit):
    """The bench's name of one net bit of the flat netlist."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.widths:
        return "%s[%s]" % (escaped(match.group(1)), match.group(2))
    return escaped(bit)


def single_output(module, instance, outputs, wanted=None):
    if instance not in module.instances:
        sys.exit("instance %s not in the netlist" % instance)
    cell, pins = module.instances[instance]
    names = [wanted] if wanted else sorted(outputs.get(cell, ()))
    if len(names) != 1:
        sys.exit("instance %s (%s): cannot tell its output pin from %s" % (instance, cell, names))
    pin = names[0]
    bits = pins.get(pin, [])
    if len(bits) != 1:
        sys.exit("instance %s (%s): pin %s is not connected to one net" % (instance, cell, pin))
    return pin, net_reference(module, bits[0])


def read_map(path):
    copies = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace("\\", "").split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in REGISTERS or not words[0].isdigit() or not words[2].isdigit():
                sys.exit("%s:%d: expected '<bank> <register> <copy> <instance>', found %r" % (path, number, line.strip()))
            copies.append((int(words[0]), words[1], int(words[2]), words[3]))
    if not copies:
        sys.exit("%s lists no copy" % path)
    return copies


def write_base_map(module, path):
    copies = []
    for instance in module.instances:
        match = BASE_FLOP.match(instance)
        if match:
            copies.append((int(match.group(1)), match.group(2), 0, instance))
    copies.sort(key=lambda item: (item[1], item[0]))
    if len(copies) != NUM_BANKS * len(REGISTERS):
        sys.exit("found %d single enable registers in the netlist, expected %d" % (len(copies), NUM_BANKS * len(REGISTERS)))
    with open(path, "w") as handle:
        for bank, register, copy, instance in copies:
            handle.write("%d %s %d %s\n" % (bank, register, copy, instance))
    return copies


def check_complete(copies, count):
    for bank in range(NUM_BANKS):
        for register in REGISTERS:
            found = sorted(copy for b, r, copy, _ in copies if b == bank and r == register)
            if found != list(range(count)):
                sys.exit("bank %d %s: copies %s listed, expected 0 to %d" % (bank, register, found, count - 1))


def rtl_targets(copies):
    """Per copy: name, value read, value forced (whole register), and the force target."""
    targets = []
    for copy in range(copies):
        for register in REGISTERS:
            for bank in range(NUM_BANKS):
                path = "g_south[%d].u_guard.%s" % (bank, register)
                bit = "%s[%d]" % (path, copy) if copies > 1 else path
                targets.append({
                    "bank": bank, "register": register, "copy": copy, "name": bit,
                    "read": bit, "force": path, "width": copies, "mask": 1 << copy,
                })
    return targets


def functional_loads(module, outputs):
    """Input pins on each net bit, scan inputs left out."""
    loads = {}
    for instance, cell, pin, _, bit in netlist.connections(module):
        if pin not in outputs.get(cell, ()) and pin != "SCD":
            loads.setdefault(bit, []).append((instance, pin))
    for left, right in module.assigns:
        for bit in right:
            loads.setdefault(bit, []).append(("assign", "".join(left)))
    return loads


def netlist_targets(module, copies, outputs):
    targets = []
    seen = set()
    instances = set()
    loads = functional_loads(module, outputs)
    for bank, register, copy, instance in sorted(copies, key=lambda item: (item[2], item[1], item[0])):
        if (bank, register, copy) in seen:
            sys.exit("bank %d %s copy %d listed twice" % (bank, register, copy))
        if instance in instances:
            sys.exit("instance %s listed twice" % instance)
        seen.add((bank, register, copy))
        instances.add(instance)
        if bank >= NUM_BANKS:
            sys.exit("bank %d out of range" % bank)
        pin, net = single_output(module, instance, outputs, "Q")
        # a copy whose Q feeds no functional input is no part of a vote
        if not loads.get(module.instances[instance][1][pin][0]):
            sys.exit("instance %s: pin %s drives no functional input" % (instance, pin))
        targets.append({
            "bank": bank, "register": register, "copy": copy, "name": instance,
            "read": net, "force": "%s.%s" % (escaped(instance), pin), "width": 1, "mask": 1,
        })
    return targets


def find_state(module, outputs):
    bits = {}
    for instance in module.instances:
        match = STATE_FLOP.match(instance)
        if match:
            bits[int(match.group(1))] = single_output(module, instance, outputs, "Q")[1]
    if sorted(bits) != list(range(STATE_BITS)):
        sys.exit("sequencer state flops found for bits %s, expected 0 to %d" % (sorted(bits), STATE_BITS - 1))
    return [bits[index] for index in reversed(range(STATE_BITS))]


def find_buffer(module, bank, name, outputs):
    prefix = "g_south[%d].u_guard.%s." % (bank, name)
    found = [instance for instance in module.instances if instance.startswith(prefix)]
    if len(found) != 1:
        sys.exit("expected one cell under %s, found %s" % (prefix, found))
    return "%s.%s" % (escaped(found[0]), single_output(module, found[0], outputs)[0])


def spoil(targets, state, broken):
    if broken == "state-order":
        state[1], state[2] = state[2], state[1]
        return
    own = [t for t in targets if t["bank"] == 0 and t["register"] == "iso_q"]
    victim = max(own, key=lambda t: t["copy"])
    if broken in ("decoy", "swapped"):
        bank, register = (1, "iso_q") if broken == "decoy" else (0, "iso_ctl_q")
        other = [t for t in targets if t["bank"] == bank and t["register"] == register and t["copy"] == victim["copy"]]
        if not other:
            sys.exit("no copy %d of bank %d's %s to stand in" % (victim["copy"], bank, register))
        for key in ("read", "force", "width", "mask"):
            victim[key] = other[0][key]
    else:
        victim["broken"] = (broken,)


def write_include(path, targets, state, tag_iso, tag_iso_ctl, release_after_edge, source):
    lines = []
    emit = lines.append
    emit("// Copies of the voted clamp-enable registers, written by make_vote_copies.py from %s" % source)
    emit("localparam int COPIES_LISTED = %d;" % len(targets))
    emit("localparam bit RELEASE_AFTER_EDGE = 1'b%d;" % release_after_edge)
    emit("")
    emit("function automatic int copy_bank(int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        emit("    %d: return %d;" % (index, target["bank"]))
    emit("    default: return -1;")
    emit("  endcase")
    emit("endfunction")
    emit("")
    emit("function automatic int copy_number(int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        emit("    %d: return %d;" % (index, target["copy"]))
    emit("    default: return -1;")
    emit("  endcase")
    emit("endfunction")
    emit("")
    emit("function automatic string copy_register(int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        emit("    %d: return \"%s\";" % (index, target["register"]))
    emit("    default: return \"none\";")
    emit("  endcase")
    emit("endfunction")
    emit("")
    emit("function automatic string copy_name(int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        emit("    %d: return \"%s\";" % (index, target["name"].replace("\\", "\\\\")))
    emit("    default: return \"none\";")
    emit("  endcase")
    emit("endfunction")
    emit("")
    emit("function automatic logic copy_value(bit side, int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        emit("    %d: return side ? reference.%s : dut.%s;" % (index, target["read"], target["read"]))
    emit("    default: return 1'bx;")
    emit("  endcase")
    emit("endfunction")
    emit("")
    emit("// Each forced value is held in a static variable of its own, since a force")
    emit("// takes no automatic variable and follows its variable while it lasts.")
    emit("logic [2:0] upset_value [COPIES_LISTED];")
    emit("")
    emit("task automatic force_copy(int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        width = target["width"]
        emit("    %d: begin" % index)
        emit("      upset_value[%d] = 3'(dut.%s) ^ 3'd%d;" % (index, target["force"], target["mask"]))
        if "no-force" in target.get("broken", ()):
            emit("      // self-test: this copy is not forced")
        else:
            emit("      force dut.%s = upset_value[%d][%d:0];" % (target["force"], index, width - 1))
        emit("    end")
    emit("    default: ;")
    emit("  endcase")
    emit("endtask")
    emit("")
    emit("task automatic release_copy(int index);")
    emit("  case (index)")
    for index, target in enumerate(targets):
        if "no-release" in target.get("broken", ()):
            emit("    %d: ;  // self-test: this copy is never released" % index)
        else:
            emit("    %d: release dut.%s;" % (index, target["force"]))
    emit("    default: ;")
    emit("  endcase")
    emit("endtask")
    emit("")
    emit("function automatic logic [2:0] state_raw(bit side);")
    emit("  return side ? {%s} : {%s};" % (", ".join("reference." + bit for bit in state), ", ".join("dut." + bit for bit in state)))
    emit("endfunction")
    emit("")
    for name, paths in (("guard_tag_iso", tag_iso), ("guard_tag_iso_ctl", tag_iso_ctl)):
        emit("function automatic logic [NUM_BANKS-1:0] %s(bit side);" % name)
        emit("  return side ? {%s} : {%s};" % (", ".join("reference." + p for p in reversed(paths)),
                                              ", ".join("dut." + p for p in reversed(paths))))
        emit("endfunction")
        emit("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    arguments = parse_arguments()
    if arguments.rtl_copies:
        targets = rtl_targets(arguments.rtl_copies)
        state = ["u_power_seq.state_q[%d]" % index for index in reversed(range(STATE_BITS))]
        tag_iso = ["g_south[%d].u_guard.tag_iso" % bank for bank in range(NUM_BANKS)]
        tag_iso_ctl = ["g_south[%d].u_guard.tag_iso_ctl" % bank for bank in range(NUM_BANKS)]
        # A register released before the edge keeps the forced value until it reloads there.
        release_after_edge = 0
        source = "the RTL guard with %d cop%s" % (arguments.rtl_copies, "ies" if arguments.rtl_copies > 1 else "y")
        copies = [(t["bank"], t["register"], t["copy"], t["name"]) for t in targets]
    else:
        if not arguments.netlist:
            sys.exit("--netlist is needed with a map")
        module = netlist.Reader(arguments.netlist).modules.get("l2t_top")
        if module is None:
            sys.exit("no module l2t_top in %s" % arguments.netlist)
        outputs = netlist.model_outputs(arguments.models)
        if arguments.map:
            copies = read_map(arguments.map)
            source = arguments.map
        else:
            copies = write_base_map(module, arguments.base_map)
            source = arguments.base_map
        targets = netlist_targets(module, copies, outputs)
        state = find_state(module, outputs)
        tag_iso = [find_buffer(module, bank, "u_tag_iso_buffer", outputs) for bank in range(NUM_BANKS)]
        tag_iso_ctl = [find_buffer(module, bank, "u_tag_iso_ctl_buffer", outputs) for bank in range(NUM_BANKS)]
        # A forced net follows its driver at once when released, so the force
        # ends just after the edge at which the flop reloads.
        release_after_edge = 1
    if arguments.broken:
        spoil(targets, state, arguments.broken)
        source += ", spoiled for the self-test (%s)" % arguments.broken
    if arguments.require_copies:
        check_complete(copies, arguments.require_copies)
    write_include(arguments.output, targets, state, tag_iso, tag_iso_ctl, release_after_edge, source)
    print("%d copies of %d banks listed in %s" % (len(targets), len({t["bank"] for t in targets}), arguments.output))


if __name__ == "__main__":
    main()
