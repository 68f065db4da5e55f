# Floorplan and scan targets of a placed or routed database (run with openroad -python)
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--settings", default="flow/floorplan.tcl")
parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


# Outline
die = block.getDieArea()
core = block.getCoreArea()
aspect = core.dx() / core.dy()
check(1.96 <= aspect <= 2.04, f"core aspect {aspect:.3f} is 2:1, wider than tall")

# Utilisation of cells, taps and SRAMs over the core
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
fill = re.compile(r"(FILLER|DECAP)", re.IGNORECASE)
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in cells if not fill.search(inst.getMaster().getName()))
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
core_area = um(core.dx()) * um(core.dy())
utilisation = 100 * (cell_area + macro_area) / core_area
check(50.0 <= utilisation <= 70.0, f"utilisation {utilisation:.1f}% lies between 50% and 70%")

# SRAMs: eight, upright, flush with the core's top, facing pairs by lane
check(len(macros) == 8 and all(m.getMaster().getName() == "fakeram_256x128" for m in macros),
      f"{len(macros)} SRAMs of fakeram_256x128")
by_lane = {}
for inst in macros:
    found = re.search(r"u_lane(\d)\.u_bank(\d)\.", inst.getName())
    if not found:
        check(False, f"SRAM {inst.getName()} names its lane and bank")
        continue
    by_lane.setdefault(int(found.group(1)), {})[int(found.group(2))] = inst
    box = inst.getBBox()
    check(abs(box.yMax() - core.yMax()) <= 1, f"{inst.getName()} is flush with the core's top edge")
    check(box.yMax() - box.yMin() > box.xMax() - box.xMin(), f"{inst.getName()} stands upright")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
          f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
middle = (core.xMin() + core.xMax()) / 2
for lane, banks in sorted(by_lane.items()):
    for bank, inst in banks.items():
        box = inst.getBBox()
        west = box.xMax() <= middle
        check(west == (lane == 0), f"{inst.getName()} lies in the {'west' if lane == 0 else 'east'} half")
    for first, second in ((0, 1), (2, 3)):
        if first not in banks or second not in banks:
            check(False, f"lane {lane} has banks {first} and {second}")
            continue
        left, right = banks[first], banks[second]
        check(left.getOrient() == "MY" and right.getOrient() == "R0",
              f"lane {lane} banks {first} and {second} are MY and R0 ({left.getOrient()}, {right.getOrient()})")
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        check(12.0 <= channel <= 16.0, f"lane {lane} banks {first} and {second} face a {channel:.2f} um channel")

# Keep-outs: no standard cell over an SRAM or its halo
halo = 1.0 * dbu
over = []
for inst in cells:
    box = inst.getBBox()
    for macro in macros:
        keep = macro.getBBox()
        if (box.xMax() > keep.xMin() - halo and box.xMin() < keep.xMax() + halo
                and box.yMax() > keep.yMin() - halo and box.yMin() < keep.yMax() + halo):
            over.append(inst.getName())
            break
check(not over, f"no standard cell within 1 um of an SRAM ({len(over)} found{': ' + over[0] if over else ''})")

# Pin sides
sides = [
    (r"^(stat_|prop_|clk$|rst_n$)", "south"),
    (r"^qp_", "east"),
    (r"^(ring_|scan_)", "west"),
]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        check(False, f"port {name} has a pin")
        continue
    box = boxes[0]
    if box.yMin() <= die.yMin():
        side = "south"
    elif box.yMax() >= die.yMax():
        side = "north"
    elif box.xMin() <= die.xMin():
        side = "west"
    else:
        side = "east"
    wanted = next((edge for pattern, edge in sides if re.search(pattern, name)), None)
    if wanted is None:
        check(False, f"port {name} has a planned edge")
    elif side != wanted:
        check(False, f"port {name} is on the {wanted} edge (found {side})")
    layer = box.getTechLayer().getName()
    if layer in ("M8", "M9"):
        check(False, f"signal port {name} is below M8 (found {layer})")
print(f"info  {len(list(block.getBTerms()))} ports checked for edge and layer")

# Supplies: every power and ground pin of every instance on a net
floating = []
for inst in insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check(not floating, f"every supply pin is connected ({len(floating)} floating{': ' + floating[0] if floating else ''})")

# Routing layers in the flow's settings
settings = open(args.settings).read()
check(re.search(r"set_routing_layers\s+-signal\s+M2-M7", settings) is not None,
      f"{args.settings} routes signals on M2 to M7")

# Scan flops: every flop but the synchronisers
sequential = [inst for inst in cells
              if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in sequential
         if not inst.getMaster().getName().startswith("SDFH") and "u_sync" not in inst.getName()]
synchroniser = [inst.getName() for inst in sequential
                if "u_sync" in inst.getName() and inst.getMaster().getName().startswith("SDF")]
check(not plain, f"every flop but the synchronisers is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")
check(not synchroniser, f"no synchroniser flop is a scan flop ({len(synchroniser)} found)")

# Chains: scan_in[n] through SI and QN to scan_out[n], across buffers and inverters
def next_stage(net, port):
    """The flop whose SI the net reaches, or 'port' at the scan output, through buffers and inverters."""
    frontier = [net] if net is not None else []
    seen = set()
    found = []
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(b.getName() == port for b in net.getBTerms()):
            return "port"
        found += [it.getInst() for it in net.getITerms() if it.getMTerm().getName() == "SI"]
        for it in net.getITerms():
            if it.isInputSignal() and re.match(r"(BUF|INV|HB)", it.getInst().getMaster().getName()):
                frontier += [o.getNet() for o in it.getInst().getITerms() if o.isOutputSignal() and o.getNet()]
    return found[0] if len(found) == 1 else None


if args.chains:
    lengths = {}
    for index in range(16):
        port = f"scan_out[{index}]"
        bterm = block.findBTerm(f"scan_in[{index}]")
        stage = next_stage(bterm.getNet() if bterm else None, port)
        length = 0
        clocks = set()
        visited = set()
        while stage is not None and stage != "port" and stage.getName() not in visited:
            visited.add(stage.getName())
            clock = stage.findITerm("CLK").getNet()
            clocks.add(clock.getName() if clock else "")
            length += 1
            stage = next_stage(stage.findITerm("QN").getNet(), port)
        check(stage == "port" and length > 0, f"chain {index} runs from scan_in to scan_out ({length} flops)")
        lengths[index] = length
    clk_lengths = [lengths[index] for index in range(15)]
    if min(clk_lengths) > 0:
        check(max(clk_lengths) - min(clk_lengths) <= 1, f"clk chains are balanced ({min(clk_lengths)} to {max(clk_lengths)})")
    flop_count = sum(lengths.values())
    scan_count = len([i for i in sequential if "u_sync" not in i.getName()])
    check(flop_count == scan_count, f"chains hold every scan flop ({flop_count} of {scan_count})")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
