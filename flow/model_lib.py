"""Early and late Liberty timing models of aqp at one corner, generated from flow/model.tcl's data.

Usage: python3 flow/model_lib.py DATA_CSV VIEWS_DIR CORNER

Writes VIEWS_DIR/aqp_CORNER_early.lib and aqp_CORNER_late.lib. Both carry the same setup and
hold arcs, pin loads and insertion delays. The late one has the clock-to-output arcs of the
longest paths and the early one those of the shortest, so the top level reads the late model
with read_liberty -max and the early one with -min.
"""
import collections
import csv
import re
import sys

data_file, views, corner = sys.argv[1:4]

# Measurements
index = {}
conditions = {}
capacitance = {}
tables = collections.defaultdict(dict)
insertion = {}
with open(data_file) as handle:
    for row in csv.DictReader(handle):
        kind, pin, value = row["kind"], row["pin"], row["value"]
        if kind == "index":
            index[pin] = [float(number) for number in value.split()]
        elif kind == "condition":
            conditions[pin] = value
        elif kind == "unconnected":
            print(f"model_lib: {pin} reaches no pin inside aqp and gets no arc")
        elif kind == "capacitance":
            capacitance[pin] = float(value)
        elif kind == "insertion":
            early, late = (float(number) for number in value.split())
            insertion[pin, row["edge"], int(row["clock_index"])] = (early, late)
        else:
            key = (int(row["clock_index"]), int(row["data_index"]))
            tables[kind, pin, row["clock"], row["edge"]][key] = float(value)
for name in ("clock_transition", "data_transition", "load"):
    if name not in index:
        sys.exit(f"model_lib: no index {name} in {data_file}")
rows = len(index["clock_transition"])
columns = len(index["data_transition"])
if len(index["load"]) != columns:
    sys.exit("model_lib: the load and data transition indices differ in length")
for key, table in tables.items():
    if len(table) != rows * columns:
        sys.exit(f"model_lib: {key} has {len(table)} of {rows * columns} table entries")

# Clock-to-output arcs: early may never exceed late
for (kind, pin, clock, edge), table in tables.items():
    if kind != "early":
        continue
    late = tables.get(("late", pin, clock, edge))
    if late is None:
        sys.exit(f"model_lib: {pin} {edge} has an early arc and no late one")
    for key, value in table.items():
        if value > late[key] + 1e-3:
            sys.exit(f"model_lib: {pin} {edge} early {value} ps exceeds late {late[key]} ps at {key}")

# Ports from the netlist, in their order, and the outline and supplies from the abstract
ports = []
with open(f"{views}/aqp.v") as handle:
    text = handle.read()
module = re.search(r"module aqp\s*\((.*?)\);(.*?)endmodule", text, re.S)
if module is None:
    sys.exit("model_lib: no module aqp in aqp.v")
for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);",
                                          module.group(2), re.M):
    for name in names.split(","):
        high, low = (int(bound) for bound in re.findall(r"\d+", width)) if width else (None, None)
        ports.append((name.strip(), direction, high, low))
with open(f"{views}/aqp.lef") as handle:
    lef = handle.read()
size = re.search(r"MACRO aqp\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, re.S)
if size is None:
    sys.exit("model_lib: no SIZE of aqp in aqp.lef")
area = float(size.group(1)) * float(size.group(2))
supplies = re.findall(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE (POWER|GROUND) ;", lef)
if sorted(kind for name, kind in supplies) != ["GROUND", "POWER"]:
    sys.exit(f"model_lib: supply pins in aqp.lef are {supplies}")


def numbers(values):
    return ", ".join(f"{value:.3f}" for value in values)


def table(group, template, values):
    lines = [f"{group}({template}) {{"]
    lines.append(f'  index_1("{numbers(index["clock_transition"])}");')
    second = index["load"] if template == "aqp_delay" else index["data_transition"]
    lines.append(f'  index_2("{numbers(second)}");')
    for row in range(rows):
        text = '"' + numbers(values[row, column] for column in range(columns)) + '"'
        opening = "  values(" if row == 0 else "    "
        closing = ");" if row == rows - 1 else ", \\"
        lines.append(opening + text + closing)
    lines.append("}")
    return lines


def indent(lines, depth):
    return ["  " * depth + line if line else line for line in lines]


def pin_group(name, direction, side):
    lines = [f'pin("{name}") {{', f"  direction : {direction};"]
    if direction == "input":
        lines.append(f"  capacitance : {capacitance.get(name, 0.0):.4f};")
    if name in ("clk", "ring_clk"):
        lines.append("  clock : true;")
        middle = rows // 2
        for timing_type, position in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
            lines += ["  timing() {", "    timing_sense : positive_unate;", f"    timing_type : {timing_type};"]
            for edge, group in (("rise", "cell_rise"), ("fall", "cell_fall")):
                if (name, edge, middle) not in insertion:
                    sys.exit(f"model_lib: no insertion delay of {name} {edge}")
                value = insertion[name, edge, middle][position]
                lines += [f"    {group}(scalar) {{", f'      values("{value:.3f}");', "    }"]
            lines.append("  }")
    for clock in ("clk", "ring_clk"):
        if direction == "input":
            for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                groups = []
                for edge in ("rise", "fall"):
                    values = tables.get((kind, name, clock, edge))
                    if values:
                        groups += indent(table(f"{edge}_constraint", "aqp_check", values), 2)
                if groups:
                    lines += ["  timing() {", f'    related_pin : "{clock}";', f"    timing_type : {timing_type};"]
                    lines += groups + ["  }"]
        else:
            groups = []
            for edge in ("rise", "fall"):
                delay = tables.get((side, name, clock, edge))
                slew = tables.get((f"{side}_transition", name, clock, edge))
                if delay:
                    groups += indent(table(f"cell_{edge}", "aqp_delay", delay), 2)
                    groups += indent(table(f"{edge}_transition", "aqp_delay", slew), 2)
            if groups:
                lines += ["  timing() {", f'    related_pin : "{clock}";', "    timing_type : rising_edge;"]
                lines += groups + ["  }"]
    lines.append("}")
    return lines


for side in ("early", "late"):
    name = f"aqp_{corner}_{side}"
    volts = conditions["nom_voltage"]
    text = [f"library ({name}) {{"]
    header = [
        f'comment : "aqp functional mode, {corner} corner, {side} arcs, generated by flow/model.tcl and flow/model_lib.py";',
        "delay_model : table_lookup;",
        "capacitive_load_unit (1,ff);",
        'current_unit : "1mA";',
        'leakage_power_unit : "1pW";',
        'pulling_resistance_unit : "1kohm";',
        'time_unit : "1ps";',
        'voltage_unit : "1V";',
        "input_threshold_pct_rise : 50;",
        "input_threshold_pct_fall : 50;",
        "output_threshold_pct_rise : 50;",
        "output_threshold_pct_fall : 50;",
        "slew_lower_threshold_pct_rise : 10;",
        "slew_lower_threshold_pct_fall : 10;",
        "slew_upper_threshold_pct_rise : 90;",
        "slew_upper_threshold_pct_fall : 90;",
        "slew_derate_from_library : 1;",
        f"nom_process : {conditions['nom_process']};",
        f"nom_temperature : {conditions['nom_temperature']};",
        f"nom_voltage : {volts};",
    ]
    for supply, kind in supplies:
        header.append(f"voltage_map ({supply}, {volts if kind == 'POWER' else 0});")
    header += [
        "lu_table_template(aqp_check) {",
        "  variable_1 : related_pin_transition;",
        "  variable_2 : constrained_pin_transition;",
        f'  index_1("{numbers(index["clock_transition"])}");',
        f'  index_2("{numbers(index["data_transition"])}");',
        "}",
        "lu_table_template(aqp_delay) {",
        "  variable_1 : input_net_transition;",
        "  variable_2 : total_output_net_capacitance;",
        f'  index_1("{numbers(index["clock_transition"])}");',
        f'  index_2("{numbers(index["load"])}");',
        "}",
    ]
    for port, direction, high, low in ports:
        if high is not None:
            header += [f"type (aqp_{port}) {{", "  base_type : array;", "  data_type : bit;",
                       f"  bit_width : {abs(high - low) + 1};", f"  bit_from : {high};", f"  bit_to : {low};",
                       f"  downto : {'true' if high >= low else 'false'};", "}"]
    text += indent(header, 1)
    cell = ["cell (aqp) {", f"  area : {area:.3f};", "  is_macro_cell : true;", "  dont_use : true;",
            "  dont_touch : true;", "  interface_timing : true;"]
    for supply, kind in supplies:
        cell += [f'  pg_pin("{supply}") {{', f"    voltage_name : {supply};",
                 f"    pg_type : primary_{kind.lower()};", "  }"]
    for port, direction, high, low in ports:
        if high is None:
            cell += indent(pin_group(port, direction, side), 1)
            continue
        cell += [f'  bus("{port}") {{', f"    bus_type : aqp_{port};", f"    direction : {direction};"]
        step = -1 if high >= low else 1
        for bit in range(high, low + step, step):
            cell += indent(pin_group(f"{port}[{bit}]", direction, side), 2)
        cell.append("  }")
    cell.append("}")
    text += indent(cell, 1)
    text.append("}")
    with open(f"{views}/{name}.lib", "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"model_lib: wrote {views}/{name}.lib")
