#!/usr/bin/env python3
"""Stitch the trial top's SPEF and aqp's SPEF of one corner into one flat SPEF.

Generated file: the flat parasitics that the trial top's flat timing reads (flow/top_timing.tcl,
way flat). Each boundary net becomes one D_NET under the top's net name: the top's wire and aqp's
wire joined at a node that stands for aqp's pin, so that no reader has to merge two D_NETs of one
electrical net. aqp's other nets keep their own D_NETs under the instance's path (u_aqp/...).

usage: top_spef.py TOP_SPEF BLOCK_SPEF INSTANCE OUT_SPEF

It stops with an error, and writes nothing, on anything that it does not read: differing units or
delimiters, a port of aqp on no D_NET of either SPEF, a line of an unknown form, or one aqp net
that reaches two top nets.
"""
import os
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
JUNCTION_BASE = 900000  # internal node of a boundary net that stands for aqp's pin
BLOCK_NODE_BASE = 1000000  # aqp's internal nodes of a boundary net, per aqp net joined


class Spef:
    """One SPEF, read whole: header lines, name map, ports and D_NETs."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}  # index -> name
        self.ports = []  # lines of *PORTS
        self.nets = []  # (net token, total cap, conn lines, cap lines, res lines)
        self.read()

    def fail(self, number, message):
        raise SystemExit(f"top_spef: {self.path} line {number}: {message}")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.rstrip("\n")
                text = line.strip()
                if not text:
                    continue
                if text.startswith("//"):
                    continue
                if text == "*NAME_MAP":
                    section = "names"
                    continue
                if text == "*PORTS":
                    section = "ports"
                    continue
                if text.startswith("*D_NET "):
                    fields = text.split()
                    if len(fields) != 3:
                        self.fail(number, "D_NET line not read")
                    net = [fields[1], float(fields[2]), [], [], []]
                    section = "net"
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    match = re.match(r"^\*(\d+)\s+(\S+)$", text)
                    if not match:
                        self.fail(number, "name map line not read")
                    self.names[int(match.group(1))] = match.group(2)
                elif section == "ports":
                    if len(text.split()) < 2:
                        self.fail(number, "port line not read")
                    self.ports.append(text)
                elif section in ("net", "conn", "cap", "res"):
                    if text == "*CONN":
                        section = "conn"
                    elif text == "*CAP":
                        section = "cap"
                    elif text == "*RES":
                        section = "res"
                    elif text == "*END":
                        self.nets.append(net)
                        net = None
                        section = "between"
                    elif section == "conn" and text[:3] in ("*P ", "*I "):
                        net[2].append(text.split())
                    elif section == "cap" and len(text.split()) in (3, 4):
                        net[3].append(text.split()[1:])
                    elif section == "res" and len(text.split()) == 4:
                        net[4].append(text.split()[1:])
                    else:
                        self.fail(number, f"line in D_NET {net[0]} not read")
                else:
                    self.fail(number, f"line outside any section: {text[:60]}")
        if net is not None or section not in ("between",):
            self.fail("end", "file ends inside a section or holds no D_NET")

    def head(self, key):
        for line in self.header:
            if line.startswith(key + " ") or line == key:
                return line.split(None, 1)[1] if " " in line else ""
        raise SystemExit(f"top_spef: {self.path}: no {key} in the header")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    top_path, block_path, instance, out_path = sys.argv[1:]
    top = Spef(top_path)
    block = Spef(block_path)
    for key in HEADER_KEYS:
        if top.head(key) != block.head(key):
            raise SystemExit(f"top_spef: {key} differs: '{top.head(key)}' against '{block.head(key)}'")
    divider = top.head("*DIVIDER")
    delimiter = top.head("*DELIMITER")

    # aqp's instance in the top's name map
    found = [index for index, name in top.names.items() if name == instance]
    if len(found) != 1:
        raise SystemExit(f"top_spef: instance {instance} found {len(found)} times in the top's name map")
    inst_token = f"*{found[0]}"
    offset = 10 ** len(str(max(top.names) + 1))

    # Top nets that reach aqp's pins: pin name -> top net token
    top_net_of = {}
    for token, _, conns, _, _ in top.nets:
        for conn in conns:
            if conn[0] == "*I" and conn[1].startswith(inst_token + delimiter):
                pin = conn[1][len(inst_token) + 1:]
                if pin in top_net_of:
                    raise SystemExit(f"top_spef: pin {pin} of {instance} on two top nets")
                top_net_of[pin] = token
    # aqp's nets that reach its ports: net token -> port names
    ports = [line.split()[0] for line in block.ports]
    block_ports_of = {}
    for token, _, conns, _, _ in block.nets:
        for conn in conns:
            if conn[0] == "*P":
                block_ports_of.setdefault(token, []).append(conn[1])
    port_seen = {port for names in block_ports_of.values() for port in names}
    for side, seen in (("aqp's", port_seen), ("the top's", top_net_of)):
        missing = [port for port in ports if port not in seen]
        if missing:
            raise SystemExit(f"top_spef: {len(missing)} ports of {instance} on no D_NET of {side} SPEF, "
                             f"first {missing[0]}")

    # Boundary groups: top net token -> aqp net tokens joined to it
    junction = {}  # port name -> junction node
    joined = {}  # aqp net token -> top net token
    order = {}  # top net token -> list of aqp net tokens
    for serial, port in enumerate(ports):
        top_token = top_net_of.get(port)
        node = f"{top_token}{delimiter}{JUNCTION_BASE + serial}" if top_token else None
        junction[port] = node
    for token, names in block_ports_of.items():
        targets = {top_net_of.get(port) for port in names}
        if len(targets) != 1:
            raise SystemExit(f"top_spef: aqp net {token} reaches ports {names} on top nets {targets}")
        target = targets.pop()
        if target is None:
            continue
        joined[token] = target
        order.setdefault(target, []).append(token)

    internal = {}  # aqp net token of a boundary net -> base of its internal nodes
    for target, tokens in order.items():
        for serial, token in enumerate(tokens):
            internal[token] = BLOCK_NODE_BASE * (serial + 1)

    def block_token(token):
        """A name map reference of aqp, moved into the stitched name map."""
        if token.startswith("*"):
            return f"*{int(token[1:]) + offset}"
        return f"{instance}{divider}{token}"

    def block_node(node):
        if node in junction:
            if junction[node] is None:
                return None
            return junction[node]
        if delimiter in node:
            owner, rest = node.rsplit(delimiter, 1)
            if owner in joined and rest.isdigit():
                return f"{joined[owner]}{delimiter}{internal[owner] + int(rest)}"
            return f"{block_token(owner)}{delimiter}{rest}"
        raise SystemExit(f"top_spef: aqp node {node} is neither a port nor of the form name{delimiter}suffix")

    def top_node(node):
        if node.startswith(inst_token + delimiter):
            pin = node[len(inst_token) + 1:]
            if pin not in junction or junction[pin] is None:
                raise SystemExit(f"top_spef: top node {node} names no port of {instance}")
            return junction[pin]
        return node

    nets_by_token = {net[0]: net for net in block.nets}
    written = 0
    with open(out_path + ".part", "w") as out:
        out.write("// Generated by flow/top_spef.py: the trial top's SPEF and aqp's SPEF stitched into one\n")
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index, name in sorted(top.names.items()):
            out.write(f"*{index} {name}\n")
        for index, name in sorted(block.names.items()):
            out.write(f"*{index + offset} {instance}{divider}{name}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")

        def write_net(token, total, conns, caps, res):
            out.write(f"\n*D_NET {token} {total:.6g}\n*CONN\n")
            for conn in conns:
                out.write(" ".join(conn) + "\n")
            out.write("*CAP\n")
            for number, cap in enumerate(caps, 1):
                out.write(f"{number} {' '.join(cap)}\n")
            out.write("*RES\n")
            for number, piece in enumerate(res, 1):
                out.write(f"{number} {' '.join(piece)}\n")
            out.write("*END\n")

        def moved(items, rename):
            result = []
            for item in items:
                nodes = [rename(node) for node in item[:-1]]
                if None in nodes:
                    raise SystemExit(f"top_spef: element {item} reaches a port that no top net joins")
                result.append(nodes + [item[-1]])
            return result

        for token, total, conns, caps, res in top.nets:
            conns = [conn for conn in conns
                     if not (conn[0] == "*I" and conn[1].startswith(inst_token + delimiter))] \
                if token in order else conns
            caps = moved(caps, top_node)
            res = moved(res, top_node)
            for block_net in order.get(token, []):
                _, block_total, block_conns, block_caps, block_res = nets_by_token[block_net]
                total += block_total
                for conn in block_conns:
                    if conn[0] == "*P":
                        continue
                    owner, pin = conn[1].rsplit(delimiter, 1)
                    conns.append([conn[0], f"{block_token(owner)}{delimiter}{pin}"] + conn[2:])
                caps = caps + moved(block_caps, block_node)
                res = res + moved(block_res, block_node)
            write_net(token, total, conns, caps, res)
            written += 1
        for token, total, conns, caps, res in block.nets:
            if token in joined:
                continue
            new_conns = []
            for conn in conns:
                if conn[0] == "*P":
                    raise SystemExit(f"top_spef: aqp net {token} reaches port {conn[1]}, which no top net joins")
                owner, pin = conn[1].rsplit(delimiter, 1)
                new_conns.append([conn[0], f"{block_token(owner)}{delimiter}{pin}"] + conn[2:])
            write_net(block_token(token), total, new_conns, moved(caps, block_node), moved(res, block_node))
            written += 1
    os.replace(out_path + ".part", out_path)
    print(f"top_spef: {written} D_NETs written, {len(order)} boundary nets stitched "
          f"({sum(len(tokens) for tokens in order.values())} aqp nets joined), {len(ports)} ports of {instance}")


if __name__ == "__main__":
    main()
