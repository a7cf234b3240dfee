#!/usr/bin/env python3
"""Checks the power intent against the top's RTL.

The UPF is run by scripts/upf_record.tcl, which fails on any command it does
not know. The top's RTL is elaborated with the banks as black boxes (the make
rule writes it as RTLIL and JSON), so every bank output is a free variable.
For each isolated bank output the check then proves by SAT, on the clamp's
top-side net:
  - with the strategy's isolation signal at its sense, the net holds the clamp
    value, whatever the bank drives and every other signal;
  - with the signal at the other level, the net is the bank output, so the
    named signal is the clamp's only control;
and, for every legal power state in which the banks' supply set is off, with
the state's logic conditions and the bank's guard holding its isolation
enables (--guard-hold), that the isolation signal is at its sense.
It also requires the banks' domain to hold every bank instance, every bank
output to be in exactly one output strategy, each named clamp instance to be
the one that the bank output enters, and the banks' inputs to be declared
unisolated.

  check_upf.py --upf FILE --netlist top.json --rtlil top.il --out DIR
               [--guard-hold NET]... [--selftest CASES.toml]

Exit 0 only when every proof succeeds; a proof that does not finish, a
missing file or an unknown construct fails. With --selftest, the UPF must
pass, and each case of the table changes a copy of it, which must fail with
the case's expected finding.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
RECORDER = os.path.join(HERE, "upf_record.tcl")


class CheckError(Exception):
    pass


# UPF
def read_upf(path):
    if not os.path.exists(path):
        raise CheckError("missing UPF %s" % path)
    run = subprocess.run(["tclsh", RECORDER, path], capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError("the UPF does not run: %s" % run.stderr.strip().splitlines()[0])
    return json.loads(run.stdout)


def commands(record, name):
    return [entry["options"] for entry in record if entry["command"] == name]


def one_name(options, command):
    if len(options["positional"]) != 1:
        raise CheckError("%s needs one name, has %s" % (command, options["positional"]))
    return options["positional"][0]


def conjunction(expression, where):
    """NAME == VALUE terms joined by &&, as (name, value) pairs. A supply
    value {STATE VOLTAGE} gives its state."""
    terms = []
    for term in expression.split("&&"):
        match = re.fullmatch(r"\s*([A-Za-z_][\w\[\]/.]*)\s*==\s*(\w+|\{\s*\w+\s+[0-9.]+\s*\})\s*", term)
        if not match:
            raise CheckError("%s: term '%s' is not NAME == VALUE" % (where, term.strip()))
        terms.append((match.group(1), match.group(2).strip("{} ").split()[0]))
    return terms


class PowerIntent:
    def __init__(self, record):
        self.domains = {}
        for options in commands(record, "create_power_domain"):
            name = one_name(options, "create_power_domain")
            supply = options.get("-supply", "").split()
            if len(supply) != 2 or supply[0] != "primary":
                raise CheckError("domain %s: no primary supply set" % name)
            self.domains[name] = {
                "elements": options.get("-elements", []),
                "scope": options.get("-include_scope", False),
                "primary": supply[1],
            }
        self.supply_sets = {one_name(options, "create_supply_set") for options in commands(record, "create_supply_set")}
        self.states = {}
        for options in commands(record, "add_power_state"):
            name = one_name(options, "add_power_state")
            for state in options["states"]:
                self.states.setdefault(name, {})[state["name"]] = state["options"]
        self.strategies = []
        for options in commands(record, "set_isolation"):
            options = dict(options)
            options["name"] = one_name(options, "set_isolation")
            self.strategies.append(options)

    def domain_of_banks(self):
        scoped = [name for name, domain in self.domains.items() if not domain["scope"]]
        if len(scoped) != 1:
            raise CheckError("expected one switched domain, found %s" % scoped)
        return scoped[0]

    def off_states(self, supply_set):
        """Names of the supply set's states whose power function is OFF."""
        off = set()
        for name, options in self.states.get(supply_set, {}).items():
            terms = dict(conjunction(options.get("-supply_expr", ""), "%s %s" % (supply_set, name)))
            if terms.get("power") == "OFF":
                off.add(name)
        if not off:
            raise CheckError("supply set %s has no OFF state" % supply_set)
        return off

    def legal_off_conditions(self, supply_set):
        """For each legal state of a domain with the supply set off, its
        logic conditions on nets, as a list of (net, value)."""
        off = self.off_states(supply_set)
        found = []
        for owner, states in self.states.items():
            if owner in self.supply_sets:
                continue
            if owner not in self.domains:
                raise CheckError("power states of unknown object %s" % owner)
            for name, options in states.items():
                if "-supply_expr" in options:
                    raise CheckError("domain state %s.%s has a supply expression" % (owner, name))
                terms = conjunction(options.get("-logic_expr", ""), "%s.%s" % (owner, name))
                sets = {key: value for key, value in terms if key in self.supply_sets}
                for key, value in sets.items():
                    if value not in self.states.get(key, {}):
                        raise CheckError("%s.%s names state %s of %s, which is not declared" % (owner, name, value, key))
                if options.get("-illegal"):
                    continue
                if sets.get(supply_set) in off:
                    nets = [(key, value) for key, value in terms if key not in self.supply_sets]
                    for key, value in nets:
                        if value not in ("0", "1"):
                            raise CheckError("%s.%s: net %s compared with %s" % (owner, name, key, value))
                    found.append(("%s.%s" % (owner, name), nets))
        if not found:
            raise CheckError("no legal state has %s off" % supply_set)
        return found


# NETLIST
class Netlist:
    def __init__(self, path, top):
        if not os.path.exists(path):
            raise CheckError("missing netlist %s" % path)
        modules = json.load(open(path))["modules"]
        if top not in modules:
            raise CheckError("netlist has no module %s" % top)
        self.module = modules[top]
        self.modules = modules
        self.parent = {}
        for cell in self.module["cells"].values():
            if cell["type"] == "$buf":
                self.join(cell["connections"]["A"], cell["connections"]["Y"])

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        for a, b in zip(first, second):
            if isinstance(a, int) and isinstance(b, int):
                self.parent[self.find(a)] = self.find(b)

    def same(self, first, second):
        return len(first) == len(second) and all(
            isinstance(a, int) and isinstance(b, int) and self.find(a) == self.find(b) for a, b in zip(first, second))

    def instances(self, module):
        return {name: cell for name, cell in self.module["cells"].items() if cell["type"] == module}

    def ports(self, module, direction):
        if module not in self.modules:
            raise CheckError("netlist has no module %s" % module)
        return {name: len(port["bits"]) for name, port in self.modules[module]["ports"].items()
                if port["direction"] == direction}

    def wire(self, name):
        if name not in self.module["netnames"]:
            raise CheckError("the top has no net %s" % name)
        return self.module["netnames"][name]["bits"]


def rtl_name(upf_name):
    """The flattened RTL's name of a UPF hierarchical name."""
    return upf_name.replace("/", ".")


def sat_name(name):
    return name if name.startswith("\\") else "\\" + name


# CHECK
def check(upf, netlist_path, rtlil, out, guard_holds, bank_module, top):
    os.makedirs(out, exist_ok=True)
    intent = PowerIntent(read_upf(upf))
    netlist = Netlist(netlist_path, top)
    failures = []
    lines = []

    # domain
    banks = sorted(netlist.instances(bank_module))
    if not banks:
        raise CheckError("the top has no %s instance" % bank_module)
    domain = intent.domain_of_banks()
    if sorted(intent.domains[domain]["elements"]) != banks:
        failures.append("domain %s holds %s, the top's banks are %s" % (domain, intent.domains[domain]["elements"], banks))
    always_on = [name for name, value in intent.domains.items() if value["scope"]]
    if len(always_on) != 1:
        raise CheckError("expected one domain with the top's scope, found %s" % always_on)
    always_on_set = intent.domains[always_on[0]]["primary"]
    banks_set = intent.domains[domain]["primary"]

    # coverage
    outputs = netlist.ports(bank_module, "output")
    inputs = netlist.ports(bank_module, "input")
    strategies = [s for s in intent.strategies if s.get("-domain") == domain]
    if not any(s.get("-applies_to") == "inputs" and s.get("-no_isolation") for s in strategies):
        failures.append("the inputs of %s are not declared unisolated" % domain)
    owner = {}
    elements = []
    for strategy in strategies:
        if strategy.get("-applies_to") != "outputs":
            continue
        name = strategy["name"]
        for option, value in (("-location", "parent"), ("-isolation_supply_set", always_on_set)):
            if strategy.get(option) != value:
                failures.append("%s: %s is %s, not %s" % (name, option, strategy.get(option), value))
        if strategy.get("-isolation_sense") not in ("high", "low") or strategy.get("-clamp_value") not in ("0", "1"):
            failures.append("%s: sense %s, clamp %s" % (name, strategy.get("-isolation_sense"), strategy.get("-clamp_value")))
            continue
        if "-isolation_signal" not in strategy:
            failures.append("%s: no isolation signal" % name)
            continue
        clamps = {pair[1]: pair[0] for pair in strategy.get("-instance", []) if len(pair) == 2}
        if len(clamps) != len(strategy.get("-instance", [])):
            failures.append("%s: an -instance entry is not a pair" % name)
        for element in strategy.get("-elements", []):
            bank, _, port = element.partition("/")
            if bank not in banks or port not in outputs:
                failures.append("%s: %s is no bank output" % (name, element))
                continue
            if element in owner:
                failures.append("%s is in %s and %s" % (element, owner[element], name))
                continue
            owner[element] = name
            if element not in clamps:
                failures.append("%s: no clamp instance for %s" % (name, element))
                continue
            elements.append((strategy, bank, port, clamps[element]))
    for bank in banks:
        for port in sorted(outputs):
            if "%s/%s" % (bank, port) not in owner:
                failures.append("%s/%s is in no isolation strategy" % (bank, port))

    # connectivity: each clamp's bank-side input is the bank's output
    bank_cells = netlist.instances(bank_module)
    proved = []
    for strategy, bank, port, clamp in elements:
        clamp_rtl = rtl_name(clamp)
        try:
            side = netlist.wire("%s.bank_%s" % (clamp_rtl, port))
            netlist.wire("%s.%s" % (clamp_rtl, port))
        except CheckError as error:
            failures.append("%s: %s" % (strategy["name"], error))
            continue
        if not netlist.same(bank_cells[bank]["connections"][port], side):
            failures.append("%s: %s/%s does not enter %s" % (strategy["name"], bank, port, clamp))
            continue
        proved.append((strategy, bank, port, clamp_rtl))

    # proofs
    # Each proof reads the fan-in cones of its nets, up to the cells that
    # SAT has no model for (registers, black boxes, kit cells), whose
    # outputs are free in it as in the whole design.
    stops = sorted({cell["type"] for cell in netlist.module["cells"].values()
                    if not cell["type"].startswith("$") or re.search(r"ff|dlatch|sr|mem", cell["type"])})

    def selection(nets):
        names = []
        for net in nets:
            base = net if net in netlist.module["netnames"] else re.sub(r"\[\d+\]$", "", net)
            netlist.wire(base)
            names.append("w:%s" % sat_name(base))
        return " ".join(names) + " %u" * (len(names) - 1) + " %ci*:-" + ",".join(stops)

    off_states = intent.legal_off_conditions(banks_set)
    proofs = []
    for strategy, bank, port, clamp in proved:
        width = outputs[port]
        signal = rtl_name(strategy["-isolation_signal"])
        active = "1" if strategy["-isolation_sense"] == "high" else "0"
        passing = "0" if active == "1" else "1"
        clamp_value = "%d'b%s" % (width, strategy["-clamp_value"] * width)
        net = "%s.%s" % (clamp, port)
        bank_net = "%s.bank_%s" % (clamp, port)
        label = "%s %s/%s" % (strategy["name"], bank, port)
        proofs.append((label + " clamped", "-set %s %s -prove %s %s" % (sat_name(signal), active, sat_name(net), clamp_value),
                       [net, signal]))
        proofs.append((label + " passes", "-set %s %s -prove %s %s" % (sat_name(signal), passing, sat_name(net), sat_name(bank_net)),
                       [net, signal, bank_net]))
        index = int(re.sub(r"\D", "", bank) or -1)
        for state, nets in off_states:
            held = [(rtl_name(name), value) for name, value in nets] + [("%s[%d]" % (hold, index), "1") for hold in guard_holds]
            sets = " ".join("-set %s %s" % (sat_name(name), value) for name, value in held)
            proofs.append(("%s isolated in %s" % (label, state), "%s -prove %s %s" % (sets, sat_name(signal), active),
                           [signal] + [name for name, _ in held]))

    if not os.path.exists(rtlil):
        raise CheckError("missing RTLIL %s" % rtlil)
    script = os.path.join(out, "proofs.ys")
    with open(script, "w") as handle:
        handle.write("read_rtlil %s\n" % rtlil)
        for index, (label, arguments, nets) in enumerate(proofs):
            path = os.path.join(out, "proof_%d.log" % index)
            if os.path.exists(path):
                os.remove(path)
            handle.write("tee -q -o %s sat -ignore_unknown_cells %s %s\n" % (path, arguments, selection(nets)))
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "proofs.log"), "-s", script],
                         capture_output=True, text=True)
    if run.returncode != 0:
        failures.append("the proofs did not run: %s" % (run.stderr.strip() or run.stdout.strip())[-400:])
    passed = 0
    for index, (label, _, _) in enumerate(proofs):
        path = os.path.join(out, "proof_%d.log" % index)
        text = open(path).read() if os.path.exists(path) else ""
        if "SAT proof finished - no model found: SUCCESS!" in text:
            passed += 1
            lines.append("proved  %s" % label)
        elif "SAT proof finished - model found: FAIL!" in text:
            failures.append("disproved: %s" % label)
        else:
            failures.append("no answer: %s" % label)

    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("UPF %s against the RTL of %s\n" % (upf, top))
        handle.write("banks %s in %s; %d outputs each; %d isolated outputs in %d strategies\n"
                     % (" ".join(banks), domain, len(outputs), len(owner), len([s for s in strategies if s.get("-applies_to") == "outputs"])))
        handle.write("legal states with %s off: %s\n" % (banks_set, ", ".join(
            "%s (%s)" % (state, ", ".join("%s == %s" % pair for pair in nets) or "no logic condition") for state, nets in off_states)))
        handle.write("guard holds while off: %s\n" % (", ".join(guard_holds) or "none"))
        handle.write("%d of %d proofs succeeded\n" % (passed, len(proofs)))
        for failure in failures:
            handle.write("FAIL %s\n" % failure)
        handle.write("\n".join(lines) + "\n")
    if not proofs:
        failures.append("no proof was made")
    return failures, passed, len(proofs), len(owner)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtlil", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--guard-hold", action="append", default=[])
    parser.add_argument("--bank", default="l2t_bank")
    parser.add_argument("--top", default="l2t_top")
    parser.add_argument("--selftest")
    arguments = parser.parse_args()

    def run(upf, out):
        try:
            return check(upf, arguments.netlist, arguments.rtlil, out, arguments.guard_hold, arguments.bank, arguments.top)
        except CheckError as error:
            return [str(error)], 0, 0, 0

    if not arguments.selftest:
        failures, passed, total, isolated = run(arguments.upf, arguments.out)
        for failure in failures[:20]:
            print("  " + failure)
        if failures:
            print("UPF CHECK FAIL: %d findings, %d of %d proofs succeeded (%s/report.txt)"
                  % (len(failures), passed, total, arguments.out))
            return 1
        print("UPF CHECK PASS: %d isolated bank outputs, %d of %d proofs succeeded" % (isolated, passed, total))
        return 0

    # SELF-TEST
    text = open(arguments.upf).read()
    cases = tomllib.load(open(arguments.selftest, "rb"))["case"]
    status = 0
    failures, _, _, _ = run(arguments.upf, os.path.join(arguments.out, "unchanged"))
    if failures:
        print("  the unchanged UPF fails (%s)" % failures[0])
        status = 1
    for case in cases:
        if text.count(case["text"]) < 1:
            print("  %s: its text is not in the UPF" % case["name"])
            status = 1
            continue
        changed = text.replace(case["text"], case["changed"])
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "l2t.upf")
        open(path, "w").write(changed)
        failures, _, _, _ = run(path, folder)
        found = [failure for failure in failures if case["expect"] in failure]
        if found:
            print("  %s: fails as it must (%s)" % (case["name"], found[0]))
        elif failures:
            print("  %s: fails, but not with '%s' (%s)" % (case["name"], case["expect"], failures[0]))
            status = 1
        else:
            print("  %s: PASSES, but must fail" % case["name"])
            status = 1
    if status:
        print("UPF CHECK SELF-TEST FAIL")
    else:
        print("UPF CHECK SELF-TEST PASS: %d changed copies fail" % len(cases))
    return status


if __name__ == "__main__":
    sys.exit(main())
