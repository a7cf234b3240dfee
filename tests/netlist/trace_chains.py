import argparse
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^sg13g2_sdf(rbp|bbp)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlymet)")
INVERTER = re.compile(r"^sg13g2_inv")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a flat netlist from scan_out back to scan_in.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "NETLIST", "CHAINS"),
                        help="a hardened block instantiated here: its netlist (for directions) and its traced chains")
    parser.add_argument("--json", required=True, help="chains found, in order from scan_in to scan_out")
    parser.add_argument("--plusargs", required=True, help="expected lengths for the testbench")
    return parser.parse_args()


class Tracer:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.pins = {}
        for instance, cell, pin, index, bit in netlist.connections(module):
            self.pins.setdefault((instance, pin), {})[index] = bit
            if pin in outputs.get(cell, ()):
                if bit in self.drivers:
                    raise ValueError("net %s has two drivers" % bit)
                self.drivers[bit] = (instance, cell, pin, index)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", "assign", source, 0)

    def pin_net(self, instance, pin, index=0):
        return self.pins[(instance, pin)][index]

    def reaches_chain(self, net, depth=0):
        """True when the net comes, through buffers and inverters only, from a chain element."""
        if net.startswith("scan_in["):
            return True
        driver = self.drivers.get(net)
        if driver is None:
            return False
        instance, cell, pin, index = driver
        if cell == "assign":
            return self.reaches_chain(pin, depth + 1)
        if SCAN_FLOP.match(cell):
            return True
        if cell in self.blocks:
            return pin == "scan_out"
        if (BUFFER.match(cell) or INVERTER.match(cell)) and depth < 64:
            return self.reaches_chain(self.pin_net(instance, "A"), depth + 1)
        return False

    def trace(self, out_bit):
        """Walk back from a scan_out bit; return its elements (scan_in side first), inversion and source."""
        elements = []
        inverted = False
        net = out_bit
        for step in range(1000000):
            if net.startswith("scan_in["):
                elements.reverse()
                return elements, inverted, int(net[8:-1])
            driver = self.drivers.get(net)
            if driver is None:
                raise ValueError("chain of %s: net %s has no driver" % (out_bit, net))
            instance, cell, pin, index = driver
            if cell == "assign":
                net = pin
            elif SCAN_FLOP.match(cell):
                elements.append({"flop": instance})
                if pin == "Q_N":
                    inverted = not inverted
                net = self.pin_net(instance, "SCD")
            elif cell in self.blocks:
                if pin != "scan_out":
                    raise ValueError("chain of %s enters %s through %s" % (out_bit, instance, pin))
                chain = self.blocks[cell][index]
                elements.append({"block": instance, "chain": index, "length": chain["length"]})
                if chain["inverted"]:
                    inverted = not inverted
                net = self.pin_net(instance, "scan_in", chain["source"])
            elif BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = self.pin_net(instance, "A")
            else:
                inputs = [(name, bits) for (owner, name), bits in self.pins.items()
                          if owner == instance and (owner, name) != (instance, pin)]
                found = [(name, bits[0]) for name, bits in inputs if self.reaches_chain(bits[0])]
                if len(found) != 1:
                    raise ValueError("chain of %s: gate %s (%s) has %d inputs from a chain" % (out_bit, instance, cell, len(found)))
                elements.append({"gate": instance, "cell": cell})
                net = found[0][1]
        raise ValueError("chain of %s does not end" % out_bit)


def main():
    arguments = parse_arguments()
    module = netlist.Reader(arguments.netlist).modules[arguments.top]
    outputs = netlist.model_outputs(arguments.models)
    blocks = {}
    for cell, block_netlist, chains_file in arguments.block:
        block_module = netlist.Reader(block_netlist).modules[cell]
        outputs[cell] = {name for name, direction in block_module.directions.items() if direction == "output"}
        with open(chains_file) as handle:
            blocks[cell] = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    tracer = Tracer(module, outputs, blocks)

    chains = []
    failures = 0
    for out_bit in module.port_bits("scan_out"):
        index = int(out_bit[9:-1])
        try:
            elements, inverted, source = tracer.trace(out_bit)
        except ValueError as error:
            print("FAIL %s" % error)
            failures += 1
            continue
        length = sum(element.get("length", 1 if "flop" in element else 0) for element in elements)
        chains.append({"index": index, "source": source, "length": length, "inverted": inverted, "elements": elements})
        print("chain %d: scan_in[%d] -> scan_out[%d], %d flops%s" % (index, source, index, length, ", inverted" if inverted else ""))
        if source != index:
            print("FAIL chain %d starts at scan_in[%d]" % (index, source))
            failures += 1
    chains.sort(key=lambda chain: chain["index"])

    scan_flops = {name for name, (cell, pins) in module.instances.items() if SCAN_FLOP.match(cell)}
    on_chains = [element["flop"] for chain in chains for element in chain["elements"] if "flop" in element]
    repeated = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    print("scan flops: %d, on chains: %d, on no chain: %d, on two chains: %d" % (len(scan_flops), len(on_chains), len(missing), repeated))
    for name in sorted(missing)[:20]:
        print("FAIL on no chain: %s" % name)
    failures += len(missing) + repeated

    with open(arguments.json, "w") as handle:
        json.dump({"netlist": arguments.netlist, "top": arguments.top, "chains": chains}, handle, indent=1)
    with open(arguments.plusargs, "w") as handle:
        handle.write("+chains=%d\n" % len(chains))
        for chain in chains:
            handle.write("+chain_length_%d=%d\n" % (chain["index"], chain["length"]))
            handle.write("+chain_inverted_%d=%d\n" % (chain["index"], int(chain["inverted"])))
    if failures:
        print("TRACE FAIL: %d faults" % failures)
        sys.exit(1)
    print("TRACE PASS: %d chains" % len(chains))


if __name__ == "__main__":
    main()
