"""Boundary slack of the trial top through aqp's model against flat timing.

Usage: python3 flow/top_compare.py TIMING_DIR VIEWS_DIR CORNER...
"""
import csv
import re
import statistics
import sys

# The models may read at most this much more slack than flat timing, on any boundary pin, for
# setup or for hold, with and without derates. Both ways read the same top netlist, SPEF and SDC,
# and the models were generated from the same netlist and parasitics as the flat side, so what is
# left is interpolation in their tables and the top's wire seen as a lumped load. 10 ps covers
# that with room, and it is well below the 100 ps or more by which a model of the wrong corner
# moves a clock-to-output arc. The models carry aqp's derates, so without derates at the top
# they read less slack than flat timing, by about 5% of each path.
TOLERANCE = 10.0
# Pessimism beyond this is named pin by pin.
PESSIMISM = 30.0

timing, views = sys.argv[1:3]
corners = sys.argv[3:]
failures = 0


def report(passed, message):
    global failures
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures += 1


# Outputs that aqp drives from a tie cell, which have no arc in the model and a constant in flat
tied = set()
with open(f"{views}/aqp.v") as handle:
    for line in handle:
        found = re.match(r"\s*TIE(?:HI|LO)x1_ASAP7_75t_\w+\s+\S+\s+\(\.[HL]\((\w+(?:\[\d+\])?)\)\);", line)
        if found and not found.group(1).startswith("_"):
            tied.add(found.group(1))
# Resets have no hold check, as the top's constraints state
no_hold = {"rst_n", "ring_rst_n"}


def read(way, corner):
    slacks = {}
    with open(f"{timing}/slack_{way}_{corner}.csv") as handle:
        for row in csv.DictReader(handle):
            for check in ("setup", "hold"):
                value = row[check]
                slacks[row["pass"], row["bit"], check] = None if value == "INF" else float(value)
            slacks["direction", row["bit"]] = row["direction"]
    return slacks


def group(bit):
    return re.sub(r"\[\d+\]$", "", bit)


rows = []
for corner in corners:
    model = read("model", corner)
    flat = read("flat", corner)
    bits = sorted({key[1] for key in flat if key[0] == "direction"})
    report(bits == sorted({key[1] for key in model if key[0] == "direction"}) and len(bits) > 0,
           f"{corner}: {len(bits)} boundary pins in both ways")

    # Constrained in both ways, except tied outputs and the resets' hold
    loose = []
    for bit in bits:
        for check in ("setup", "hold"):
            expected_free = bit in tied or (check == "hold" and bit in no_hold)
            for way, slacks in (("model", model), ("flat", flat)):
                free = slacks["nominal", bit, check] is None
                if free != expected_free:
                    loose.append(f"{way} {check} {bit}{' (tied)' if bit in tied else ''}")
    report(not loose, f"{corner}: every boundary pin constrained in both ways, {len(tied)} tied outputs"
           f" and the resets' hold excepted ({len(loose)} not: {', '.join(loose[:6])})")

    # Model against flat, per pin and per port bus
    for timing_pass in ("nominal", "ocv"):
        differences = {"setup": [], "hold": []}
        groups = {}
        for bit in bits:
            for check in ("setup", "hold"):
                ours, theirs = model[timing_pass, bit, check], flat[timing_pass, bit, check]
                if ours is None or theirs is None:
                    continue
                difference = ours - theirs
                differences[check].append((difference, bit))
                entry = groups.setdefault((group(bit), model["direction", bit]), {})
                for key, value, pick in ((check, ours, min), (check + "_flat", theirs, min),
                                         (check + "_difference", difference, max)):
                    entry[key] = value if key not in entry else pick(entry[key], value)
        for (name, direction), entry in sorted(groups.items()):
            rows.append([corner, timing_pass, name, direction] + [entry.get(key) for key in (
                "setup", "setup_flat", "setup_difference", "hold", "hold_flat", "hold_difference")])
        for check in ("setup", "hold"):
            values = sorted(differences[check])
            if not values:
                report(False, f"{corner} {timing_pass} {check}: no pin timed in both ways")
                continue
            numbers = [value for value, bit in values]
            summary = (f"model - flat over {len(values)} pins: min {numbers[0]:.1f} ({values[0][1]}),"
                       f" median {statistics.median(numbers):.1f}, max {numbers[-1]:.1f} ({values[-1][1]}) ps,"
                       f" {sum(1 for n in numbers if n > 0)} optimistic")
            report(numbers[-1] <= TOLERANCE,
                   f"{corner} {timing_pass} {check}: model optimistic by at most {TOLERANCE:.0f} ps, {summary}")
            beyond = [f"{bit} {-value:.1f}" for value, bit in values if -value > PESSIMISM]
            print(f"info  {corner} {timing_pass} {check}: largest pessimism {-numbers[0]:.1f} ps ({values[0][1]}),"
                  f" {len(beyond)} pins beyond {PESSIMISM:.0f} ps{': ' if beyond else ''}{', '.join(beyond[:8])}")

    # Flat timing of the whole top with derates, every endpoint inside aqp included
    with open(f"{timing}/worst_flat_{corner}.csv") as handle:
        worst = {row["pass"]: row for row in csv.DictReader(handle)}
    if "ocv" not in worst:
        report(False, f"{corner}: no derated pass in worst_flat_{corner}.csv")
    else:
        setup, hold = float(worst["ocv"]["setup"]), float(worst["ocv"]["hold"])
        report(setup >= 0 and hold >= 0,
               f"{corner}: flat timing with derates, worst setup {setup:.1f} ps and worst hold {hold:.1f} ps"
               " over every endpoint of the top")

# Table by port bus
print()
print("Worst slack of each port bus (ps) through the model and flat, their difference, and the")
print("largest difference at one pin of the bus. A positive difference is optimism of the model.")
print(f"{'corner':6} {'pass':8} {'port bus':16} {'dir':6} {'setup':>8} {'flat':>8} {'diff':>6} {'pin':>6}"
      f" {'hold':>8} {'flat':>8} {'diff':>6} {'pin':>6}")
for corner, timing_pass, name, direction, setup, setup_flat, setup_pin, hold, hold_flat, hold_pin in rows:
    values = [setup, setup_flat, None if setup is None else setup - setup_flat, setup_pin,
              hold, hold_flat, None if hold is None else hold - hold_flat, hold_pin]
    cells = [f"{value:{width}.1f}" if value is not None else f"{'none':>{width}}"
             for value, width in zip(values, (8, 8, 6, 6, 8, 8, 6, 6))]
    print(f"{corner:6} {timing_pass:8} {name:16} {direction:6} {' '.join(cells)}")
print()
print(f"compare: {failures} failed")
sys.exit(1 if failures else 0)
