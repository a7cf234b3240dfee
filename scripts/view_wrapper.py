import argparse
import re

parser = argparse.ArgumentParser(description="Writes a one-instance wrapper of a module from its netlist's port list.")
parser.add_argument("netlist")
parser.add_argument("--module", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
body = re.search(r"^module %s\b.*?\);(.*?)^endmodule" % re.escape(arguments.module), text, re.S | re.M).group(1)
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M)
if not ports:
    raise SystemExit("no ports of %s in %s" % (arguments.module, arguments.netlist))
lines = ["module %s_wrapper (%s);" % (arguments.module, ", ".join(name for _, _, name in ports))]
lines += [" %s %s%s;" % (direction, width or "", name) for direction, width, name in ports]
lines.append(" %s u_view (%s);" % (arguments.module, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)))
lines.append("endmodule")
open(arguments.output, "w").write("\n".join(lines) + "\n")
print("%s_wrapper: %d ports" % (arguments.module, len(ports)))
