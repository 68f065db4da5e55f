# SLVT share, lane flop fanout and cells without a load in a database (run with openroad -python)
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--slvt-pct", type=float, default=35.0)
parser.add_argument("--fanout", type=int, default=24)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"FAIL  {args.odb} holds no design")
failures = 0

# Threshold voltages. Taps, fillers and decaps carry no logic, so they are left out of the count.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not physical.match(inst.getMaster().getName())]
if not cells:
    sys.exit(f"FAIL  {args.odb} has no standard cells")
by_vt = {"L": 0, "SL": 0, "R": 0}
other = []
for inst in cells:
    found = re.search(r"_ASAP7_75t_(L|SL|R)$", inst.getMaster().getName())
    if found:
        by_vt[found.group(1)] += 1
    else:
        other.append(inst.getMaster().getName())
if other:
    print(f"FAIL  {len(other)} cells of no known threshold voltage (first {other[0]})")
    failures += 1
share = 100.0 * by_vt["SL"] / len(cells)
print(f"info  {len(cells)} standard cells: {by_vt['L']} LVT, {by_vt['SL']} SLVT, {by_vt['R']} RVT")
passed = share <= args.slvt_pct
print(f"{'pass' if passed else 'FAIL'}  SLVT share {share:.1f}% is at most {args.slvt_pct:g}%")
failures += not passed

# Lane flops: every load pin on each output net, ports included
lane = re.compile(r"^(u_lane0|lane1\.u_lane1)\.")
flops = [inst for inst in cells
         if lane.match(inst.getName()) and inst.getMaster().isSequential()
         and not inst.getMaster().getName().startswith("ICG")]
if not flops:
    sys.exit(f"FAIL  no flops under u_lane0 or lane1.u_lane1 in {args.odb}")
loads = []
for inst in flops:
    count = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        count += sum(1 for sink in net.getITerms() if sink.isInputSignal()) + len(net.getBTerms())
    loads.append((count, inst.getName().replace("\\", "")))
loads.sort(reverse=True)
over = [entry for entry in loads if entry[0] > args.fanout]
for count, name in over:
    print(f"      {count:4d}  {name}")
passed = not over
print(f"{'pass' if passed else 'FAIL'}  {len(flops)} lane flops drive at most {args.fanout} load pins "
      f"(largest {loads[0][0]}, {loads[0][1]}; {len(over)} over)")
failures += not passed

# Cells that drive nothing. A load is an input pin or an output port on any of the cell's output
# nets. Tie cells and the clock tree's dummy loads are held to the same rule.
def loaded(net):
    if net is None:
        return False
    if any(sink.isInputSignal() for sink in net.getITerms()):
        return True
    return any(port.getIoType() in ("OUTPUT", "INOUT") for port in net.getBTerms())


idle = []
for inst in cells:
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if any(loaded(iterm.getNet()) for iterm in outputs):
        continue
    nets = [iterm.getNet().getName() if iterm.getNet() else "-" for iterm in outputs]
    idle.append((inst.getName(), inst.getMaster().getName(), " ".join(nets) or "-"))
for name, master, nets in sorted(idle):
    print(f"      {name}  {master}  {nets}".replace("\\", ""))
passed = not idle
print(f"{'pass' if passed else 'FAIL'}  {len(idle)} standard cells drive no load pin or port")
failures += not passed

print(f"{failures} failed")
sys.exit(1 if failures else 0)
