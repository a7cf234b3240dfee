import argparse
import json
import re
import sys

import netlist

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_(s?lgcp|dl[hl])")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_CORE = "i_SRAM_2P_behavioral_bm_bist"
SRAM_WORDS = 512
SAMPLED_WORDS = (0, 1, 255, 511)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the tasks that take every flop, latch and SRAM output of the switched domain to X.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="bank netlist; its cells are the domain's state")
    source.add_argument("--rtl-json", help="the bank RTL as elaborated JSON; its registers are the domain's state")
    parser.add_argument("--module", default="l2t_bank")
    parser.add_argument("--models", nargs="*", default=[], help="cell models, for the output pins of flops")
    parser.add_argument("--scope", required=True, help="path of the design under test in the testbench")
    parser.add_argument("--instances", nargs="+", required=True, help="domain instances under the scope")
    parser.add_argument("--also-force", nargs="*", default=[], metavar="PATH",
                        help="extra nets forced with the domain; only for the bench's self-test")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def reference(name):
    """A hierarchical name component as SystemVerilog reads it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def netlist_state(arguments):
    module = netlist.Reader(arguments.netlist).modules[arguments.module]
    outputs = netlist.model_outputs(arguments.models)
    flops = []
    latches = []
    srams = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if FLOP.match(cell):
            pins_out = sorted(pin for pin in outputs.get(cell, ()) if pin in pins)
            if not pins_out:
                sys.exit("no output pin known for %s (%s)" % (name, cell))
            flops.append((reference(name), pins_out))
        elif LATCH.match(cell):
            latches.append(reference(name))
        elif cell == SRAM:
            srams.append(reference(name))
    return flops, latches, srams, True


def rtl_state(arguments):
    with open(arguments.rtl_json) as handle:
        module = json.load(handle)["modules"][arguments.module]
    names = module["netnames"]
    variables = set()
    latches = []
    srams = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == SRAM:
            srams.append(cell_name)
        elif LATCH.match(kind):
            latches.append(cell_name)
        elif "dff" in kind or "dlatch" in kind:
            if not cell_name.startswith("$driver$"):
                sys.exit("register cell %s has no variable name" % cell_name)
            bits = set(cell["connections"]["Q"])
            path = cell_name[len("$driver$"):].split(".")
            while path and not (".".join(path) in names and bits <= set(names[".".join(path)]["bits"])):
                path.pop()
            if not path:
                sys.exit("no variable holds the register %s" % cell_name)
            variables.add(".".join(path))
    flops = [(variable, None) for variable in sorted(variables)]
    return flops, sorted(latches), sorted(srams), False


def toggle(cell):
    return "%s.notifier = (%s.notifier === 1'b0);" % (cell, cell)


def main():
    arguments = parse_arguments()
    if arguments.netlist:
        flops, latches, srams, gate_level = netlist_state(arguments)
        source = arguments.netlist
    else:
        flops, latches, srams, gate_level = rtl_state(arguments)
        source = arguments.rtl_json
    if not flops or not srams:
        sys.exit("no flops or no SRAMs found in %s" % source)

    # STATE CHANGES
    # The rail going off forces every register output and SRAM output unknown
    # and fills every SRAM word with X. A change of a cell's notifier takes
    # its table's state to X unless its reset holds it, so gate-level flops
    # and every clock-gate latch restart unknown when the forces are released.
    # A released RTL variable keeps the forced X by itself.
    off = []
    toggles = []
    releases = []
    for instance in arguments.instances:
        prefix = "%s.%s." % (arguments.scope, instance)
        for flop, pins in flops:
            if gate_level:
                toggles.append(toggle(prefix + flop))
                for pin in pins:
                    off.append("force %s%s.%s = 1'bx;" % (prefix, flop, pin))
                    releases.append("release %s%s.%s;" % (prefix, flop, pin))
            else:
                off.append("force %s%s = 'x;" % (prefix, flop))
                releases.append("release %s%s;" % (prefix, flop))
        for latch in latches:
            off.append(toggle(prefix + latch))
            toggles.append(toggle(prefix + latch))
        for sram in srams:
            core = "%s%s.%s" % (prefix, sram, SRAM_CORE)
            off.append("force %s.dr_a_r = 'x;" % core)
            off.append("force %s.dr_b_r = 'x;" % core)
            off.append("for (int word = 0; word < %d; word++) %s.mem_arr[word] = 'x;" % (SRAM_WORDS, core))
            releases.append("release %s.dr_a_r;" % core)
            releases.append("release %s.dr_b_r;" % core)
    on = toggles + releases
    for path in arguments.also_force:
        off.append("force %s = 'x;" % path)
        on.append("release %s;" % path)

    # PROBES
    # The bench counts the forced points that read unknown while the rail is
    # off, and the sampled SRAM words that still read unknown after it returns.
    forced = [line[len("force "):line.rindex(" = ")] for line in off if line.startswith("force ")]
    words = []
    for instance in arguments.instances:
        prefix = "%s.%s." % (arguments.scope, instance)
        for sram in srams:
            for word in SAMPLED_WORDS:
                words.append("%s%s.%s.mem_arr[%d]" % (prefix, sram, SRAM_CORE, word))

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by tests/netlist/make_domain_forces.py from %s.\n" % source)
        handle.write("localparam int DOMAIN_FLOPS = %d;\n" % (len(flops) * len(arguments.instances)))
        handle.write("localparam int DOMAIN_LATCHES = %d;\n" % (len(latches) * len(arguments.instances)))
        handle.write("localparam int DOMAIN_SRAMS = %d;\n" % (len(srams) * len(arguments.instances)))
        handle.write("localparam int DOMAIN_FORCED = %d;\n" % len(forced))
        handle.write("localparam int DOMAIN_SAMPLED_WORDS = %d;\n\n" % len(words))
        handle.write("task automatic domain_power_off();\n")
        handle.writelines("  %s\n" % line for line in off)
        handle.write("endtask\n\n")
        handle.write("task automatic domain_power_on();\n")
        handle.writelines("  %s\n" % line for line in on)
        handle.write("endtask\n\n")
        handle.write("function automatic int domain_unknown_points();\n  int count;\n  count = 0;\n")
        handle.writelines("  count += int'($isunknown(%s));\n" % path for path in forced)
        handle.write("  return count;\nendfunction\n\n")
        handle.write("function automatic int domain_unknown_words();\n  int count;\n  count = 0;\n")
        handle.writelines("  count += int'($isunknown(%s));\n" % path for path in words)
        handle.write("  return count;\nendfunction\n")
    print("%s: %d flops (%s), %d latches, %d SRAMs in each of %d instances%s" % (
        arguments.output, len(flops), "output pins" if gate_level else "variables", len(latches), len(srams),
        len(arguments.instances), ", %d extra nets" % len(arguments.also_force) if arguments.also_force else ""))


if __name__ == "__main__":
    main()
