# Scan chains of a stitched database, traced from scan_in to scan_out, and its netlist
# usage: openroad -python tests/scan_shift/chains.py ODB CHAINS_FILE NETLIST [CHAINS_REPORT]
import re
import sys

from openroad import Design, Tech

odb_path, chains_path, netlist_path = sys.argv[1:4]
report_path = sys.argv[4] if len(sys.argv) > 4 else None
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")


def next_stops(net, inverted):
    """SI pins and scan ports behind a net and its buffers and inverters, with their inversion."""
    stops = [(bterm.getName(), inverted) for bterm in net.getBTerms()
             if bterm.getName().startswith("scan_out[")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            stops.append((inst, inverted))
        elif repeater.match(master):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                stops += next_stops(output, inverted ^ master.startswith(("INV", "CKINV")))
    return stops


def label(stop):
    return stop if isinstance(stop, str) else stop.getName()


rows = []
failures = []
for index in range(16):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    if net is None:
        failures.append(f"chain {index}: scan_in[{index}] is not connected")
        continue
    length = 0
    inverted = False
    visited = set()
    while True:
        stops = next_stops(net, inverted)
        if len(stops) != 1:
            found = ", ".join(label(stop) for stop, _ in stops) or "nothing"
            failures.append(f"chain {index}: after {length} flops net {net.getName()} reaches {found}")
            break
        stop, inverted = stops[0]
        if stop == f"scan_out[{index}]":
            rows.append((index, length, int(inverted)))
            break
        if isinstance(stop, str):
            failures.append(f"chain {index}: ends at {stop}")
            break
        if stop.getName() in visited:
            failures.append(f"chain {index}: loops back to {stop.getName()}")
            break
        visited.add(stop.getName())
        length += 1
        # SDFH and SDFL have only QN, so every flop inverts.
        inverted = not inverted
        net = stop.findITerm("QN").getNet()
        if net is None:
            failures.append(f"chain {index}: {stop.getName()} has no QN net")
            break

for index, length, parity in rows:
    print(f"chain {index:2d}  {length:5d} flops  {'inverting' if parity else 'non-inverting'}")

# The stitch stage's own account of the chains must agree
if report_path:
    stated = {}
    for line in open(report_path):
        if not line.strip() or line.startswith("chain"):
            continue
        found = re.match(r"^(\d+)\s+\S+\s+(\d+)\s+(even|odd)\b", line)
        if not found:
            failures.append(f"unreadable line in {report_path}: {line.strip()}")
            continue
        stated[int(found.group(1))] = (int(found.group(2)), int(found.group(3) == "odd"))
    for index, length, parity in rows:
        if stated.get(index) != (length, parity):
            failures.append(f"chain {index}: {report_path} states {stated.get(index)}, "
                            f"the database has ({length}, {parity})")
for failure in failures:
    print(f"FAIL  {failure}")
if failures or any(length == 0 for _, length, _ in rows):
    sys.exit("scan chain trace failed")
with open(chains_path, "w") as handle:
    for index, length, parity in rows:
        handle.write(f"{index} {length} {parity}\n")

# Register cloning names each copy's output net after the copy, which Verilog does not allow.
# Such nets are renamed in this session only.
instances = {inst.getName() for inst in block.getInsts()}
renamed = 0
for net in block.getNets():
    if net.getName() in instances:
        net.rename(net.getName() + "_net")
        renamed += 1
if renamed:
    print(f"note  {renamed} nets share a name with an instance, renamed with _net in the netlist")
design.evalTclString(f"write_verilog {netlist_path}")
