"""Trial top of aqp from the ports of its hand-off netlist, with aqp as an empty module.

Usage: python3 flow/top_trial_rtl.py VIEWS/aqp.v OUT_DIR
"""
import re
import sys

netlist, out = sys.argv[1:3]

# Port declarations, up to the first wire
ports = []
with open(netlist) as handle:
    for line in handle:
        found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
        if found:
            direction, high, low, name = found.groups()
            width = int(high) - int(low) + 1 if high else 0
            ports.append((name, direction, width))
        elif re.match(r"\s*wire\s", line):
            break
if not ports:
    sys.exit(f"no ports in {netlist}")

# Clocks, resets and scan go straight through. Ring ports are registered on ring_clk and the
# rest on clk.
THROUGH = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out"}


def declaration(direction, width, name):
    bus = f"[{width - 1}:0] " if width else ""
    return f"{direction} logic {bus}{name}"


with open(f"{out}/aqp_stub.sv", "w") as handle:
    handle.write("module aqp (\n")
    handle.write(",\n".join(f"  {declaration(d, w, n)}" for n, d, w in ports))
    handle.write("\n);\nendmodule\n")

lines = ["// Trial top of aqp, a register on each side of every functional port", "module aqp_top_trial ("]
lines.append(",\n".join(f"  {declaration(d, w, n)}" for n, d, w in ports))
lines.append(");")
body = []
connections = []
for name, direction, width in ports:
    if name in THROUGH:
        connections.append(f"    .{name}({name})")
        continue
    clock = "ring_clk" if name.startswith("ring_") else "clk"
    bus = f"[{width - 1}:0] " if width else ""
    body.append(f"  logic {bus}{name}_top;")
    if direction == "input":
        body.append(f"  always_ff @(posedge {clock}) {name}_top <= {name};")
    else:
        body.append(f"  logic {bus}{name}_block;")
        body.append(f"  always_ff @(posedge {clock}) {name}_top <= {name}_block;")
        body.append(f"  assign {name} = {name}_top;")
    connections.append(f"    .{name}({name}_top)" if direction == "input" else f"    .{name}({name}_block)")
lines.extend(body)
lines.append("  aqp u_aqp (")
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("endmodule")
with open(f"{out}/aqp_top_trial.sv", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"aqp_top_trial: {len(ports)} ports, {sum(1 for n, d, w in ports if n not in THROUGH)} registered")
