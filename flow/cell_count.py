#!/usr/bin/env python3
"""Count the cells of synthesized netlists, one column per netlist.

Usage: cell_count.py REPORT LANES=NETLIST...
"""
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R)|fakeram_\w+)\s+\S+\s*\(", re.M)


def count(netlist):
    with open(netlist) as handle:
        masters = collections.Counter(CELL.findall(handle.read()))
    total = sum(masters.values())

    def matching(pattern):
        return sum(n for name, n in masters.items() if re.match(pattern, name))

    buffers = matching(r"(BUF|HB)")
    ties = matching(r"TIE")
    return {
        "cells": total,
        "logic cells (no buffers, ties)": total - buffers - ties,
        "buffers": buffers,
        "ties": ties,
        "flops": matching(r"DFF"),
        "clock gates": matching(r"ICG"),
        "SRAMs": matching(r"fakeram_"),
        "SLVT cells": matching(r".*_SL$"),
    }


report_name = sys.argv[1]
columns = [argument.split("=", 1) for argument in sys.argv[2:]]
counts = [count(netlist) for _, netlist in columns]

lines = ["%-32s" % "" + "".join("%12s" % ("LANES = " + label) for label, _ in columns)]
for row in counts[0]:
    lines.append("%-32s" % row + "".join("%12d" % column[row] for column in counts))
with open(report_name, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
