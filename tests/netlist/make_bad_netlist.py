import argparse
import json
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one known fault, for the checks' self-test.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains", help="traced chains of the netlist (for --cut-chain)")
    parser.add_argument("--cut-chain", type=int, nargs=2, metavar=("CHAIN", "POSITION"),
                        help="tie the scan input of the flop at POSITION of CHAIN low")
    parser.add_argument("--write-enable-high", metavar="INSTANCE",
                        help="tie B_MEN of this SRAM instance high")
    parser.add_argument("--hold-flop", metavar="INSTANCE",
                        help="take the reset off this flop and feed its output back to its data input")
    return parser.parse_args()


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    start = text.find(" " + escaped + " ")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        sys.exit("instance %s not found" % name)
    return start, text.index(";", start)


def replace_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body = text[start:end]
    changed, count = re.subn(r"\.%s\((?:[^()]*)\)" % pin, ".%s(%s)" % (pin, value), body, count=1)
    if count != 1:
        sys.exit("pin %s of %s not found" % (pin, name))
    return text[:start] + changed + text[end:]


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.cut_chain:
        chain_index, position = arguments.cut_chain
        with open(arguments.chains) as handle:
            chains = {chain["index"]: chain for chain in json.load(handle)["chains"]}
        flops = [element["flop"] for element in chains[chain_index]["elements"] if "flop" in element]
        flop = flops[position]
        text = replace_pin(text, flop, "SCD", "1'b0")
        print("chain %d cut before flop %d of %d (%s): its scan input is tied low" % (chain_index, position, len(flops), flop))
    if arguments.write_enable_high:
        text = replace_pin(text, arguments.write_enable_high, "B_MEN", "1'b1")
        print("B_MEN of %s tied high" % arguments.write_enable_high)
    if arguments.hold_flop:
        start, end = instance_span(text, arguments.hold_flop)
        output = re.search(r"\.Q\(([^()]*)\)", text[start:end])
        if not output:
            sys.exit("no Q pin on %s" % arguments.hold_flop)
        text = replace_pin(text, arguments.hold_flop, "RESET_B", "1'b1")
        text = replace_pin(text, arguments.hold_flop, "D", output.group(1))
        print("%s holds its value and has no reset" % arguments.hold_flop)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
