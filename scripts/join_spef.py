#!/usr/bin/env python3
"""Joins the top's SPEF with the partition's SPEF of each copy into one SPEF of the plane."""
import argparse
import os
import sys
from pathlib import Path

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
MATCHING_KEYS = ["*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]


class JoinError(Exception):
    pass


class Net:
    __slots__ = ("name", "total", "conn", "caps", "res")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.port_names = set()
        self.nets = []
        self.read()
        self.delimiter = self.header["*DELIMITER"]

    def fail(self, number, message):
        raise JoinError(f"{self.path}:{number}: {message}")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if section == "header":
                    if key in HEADER_KEYS:
                        self.header[key] = line.strip()[len(key):].strip()
                        continue
                    if key != "*NAME_MAP":
                        self.fail(number, f"unexpected {key} in the header")
                    missing = [name for name in ["*DESIGN"] + MATCHING_KEYS if name not in self.header]
                    if missing:
                        self.fail(number, f"the header has no {' '.join(missing)}")
                    section = "names"
                    continue
                if section == "names" and key.startswith("*") and key[1:].isdigit():
                    if len(words) != 2:
                        self.fail(number, "a name map entry needs an index and a name")
                    if key in self.names:
                        self.fail(number, f"{key} is mapped twice")
                    self.names[key] = words[1]
                    continue
                if section == "names" and key == "*PORTS":
                    section = "ports"
                    continue
                if section in ("names", "ports") and key == "*D_NET":
                    section = "nets"
                elif section == "ports":
                    if key.startswith("*") or len(words) < 2 or words[1] not in ("I", "O", "B"):
                        self.fail(number, "a port needs a name and a direction")
                    self.ports.append(line.strip())
                    self.port_names.add(self.names.get(key, key))
                    continue
                if section != "nets":
                    self.fail(number, f"unexpected {key} in the {section} section")

                if key == "*D_NET":
                    if net is not None or len(words) != 3:
                        self.fail(number, "a net begins inside another net or without a total capacitance")
                    net = Net(words[1], self.number(number, words[2]))
                    part = None
                elif net is None:
                    self.fail(number, f"{key} outside a net")
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    self.nets.append(net)
                    net = None
                elif part == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    net.conn.append(words)
                elif part == "*CAP" and len(words) in (3, 4):
                    self.number(number, words[-1])
                    net.caps.append(words)
                elif part == "*RES" and len(words) == 4:
                    self.number(number, words[-1])
                    net.res.append(words)
                else:
                    self.fail(number, f"cannot read this line of {net.name}: {line.strip()}")
        if net is not None:
            raise JoinError(f"{self.path}: the last net has no *END")
        if not self.nets:
            raise JoinError(f"{self.path}: no nets")

    def number(self, line, word):
        try:
            return float(word)
        except ValueError:
            self.fail(line, f"{word} is not a number")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise JoinError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def split(self, node):
        head, mark, tail = node.rpartition(self.delimiter)
        if not mark:
            return None, node
        return head, tail


def highest_index(spef):
    return max((int(token[1:]) for token in spef.names), default=0)


def node_ids(net, delimiter):
    ids = []
    prefix = net.name + delimiter
    for line in net.caps + net.res:
        for node in line[1:-1]:
            if node.startswith(prefix) and node[len(prefix):].isdigit():
                ids.append(int(node[len(prefix):]))
    return max(ids, default=0)


class Plane:
    """Offsets, junctions and name translations of the plane SPEF."""

    def __init__(self, top, partition, copies, join):
        self.top = top
        self.partition = partition
        self.copies = copies
        self.join = join
        self.delimiter = top.delimiter
        for key in MATCHING_KEYS:
            if top.header[key] != partition.header[key]:
                raise JoinError(f"{key} differs: {top.header[key]} in {top.path}, "
                                f"{partition.header[key]} in {partition.path}")
        design = partition.header["*DESIGN"].strip('"')

        # Copies in the top
        self.copy_token = {}
        for token, name in top.names.items():
            if name in copies:
                self.copy_token[name] = token
        missing = [copy for copy in copies if copy not in self.copy_token]
        if missing:
            raise JoinError(f"{top.path}: no instance {' '.join(missing)} in the name map")

        # Partition ports and their nets
        self.port_net = {}
        for net in partition.nets:
            ports = [line[1] for line in net.conn if line[0] == "*P"]
            if len(ports) > 1:
                raise JoinError(f"{partition.path}: net {partition.name(net.name)} joins ports {' '.join(ports)}")
            if ports:
                self.port_net[partition.name(ports[0])] = net
        self.port_net_tokens = {net.name: port for port, net in self.port_net.items()}
        self.port_net_names = {partition.name(net.name): port for port, net in self.port_net.items()}

        # Index ranges of each copy's names
        self.base = {}
        offset = highest_index(top)
        step = highest_index(partition)
        for copy in copies:
            self.base[copy] = offset
            offset += step

        # Junctions: each copy pin on a top net becomes a node of that net. The partition's part of
        # the net follows with its node numbers shifted past the top's.
        self.owner = {}
        self.top_boundary = {}
        self.unconnected_inside = []
        for net in top.nets:
            pins = []
            for line in net.conn:
                if line[0] != "*I":
                    continue
                instance, port = top.split(line[1])
                name = top.name(instance) if instance else None
                if name in copies:
                    pins.append((name, port))
                elif len(line) >= 5 and line[3] == "*D" and line[4] == design:
                    raise JoinError(f"{top.path}: {name} is a {design} but not one of the copies {' '.join(copies)}")
            if not pins:
                continue
            self.top_boundary[net.name] = pins
            if not join:
                continue
            next_id = node_ids(net, self.delimiter)
            for copy, port in pins:
                if port not in partition.port_names:
                    raise JoinError(f"{top.path}: {copy}{self.delimiter}{port} on net {top.name(net.name)} "
                                    f"is no port of {design}")
                if (copy, port) in self.owner:
                    raise JoinError(f"{top.path}: {copy}{self.delimiter}{port} is on two nets")
                junction = next_id + 1
                inside = self.port_net.get(port)
                if inside is None:
                    self.unconnected_inside.append(f"{copy}/{port}")
                self.owner[(copy, port)] = (net.name, junction, junction)
                next_id = junction + (node_ids(inside, partition.delimiter) if inside else 0)

        # Partition ports that no top net reaches keep a net of their own in their copy.
        self.unconnected_outside = []
        for copy in copies:
            for port, net in self.port_net.items():
                if (copy, port) in self.owner:
                    continue
                if join:
                    self.unconnected_outside.append(f"{copy}/{port}")
                own = self.copy_name(copy, net.name)
                self.owner[(copy, port)] = (own, node_ids(net, partition.delimiter) + 1, 0)

    def copy_name(self, copy, token):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.base[copy]}"
        return f"{copy}/{token}"

    def top_node(self, node):
        instance, port = self.top.split(node)
        if instance is None:
            if node not in self.top.port_names:
                raise JoinError(f"{self.top.path}: node {node} is neither a port nor on a net")
            return node
        if not self.join:
            return node
        name = self.top.name(instance)
        if name in self.copies:
            owner, junction, _ = self.owner[(name, port)]
            return f"{owner}{self.delimiter}{junction}"
        return node

    def partition_node(self, copy, node):
        head, tail = self.partition.split(node)
        if head is None:
            if node not in self.partition.port_names:
                raise JoinError(f"{self.partition.path}: node {node} is neither a port nor on a net")
            if (copy, node) not in self.owner or not self.join:
                return f"{self.copy_token[copy]}{self.delimiter}{node}"
            owner, junction, _ = self.owner[(copy, node)]
            return f"{owner}{self.delimiter}{junction}"
        port = self.port_net_tokens.get(head) if head.startswith("*") else self.port_net_names.get(head)
        if port is not None and self.join and tail.isdigit():
            owner, _, shift = self.owner[(copy, port)]
            return f"{owner}{self.delimiter}{int(tail) + shift}"
        if head.startswith("*"):
            self.partition.name(head)
        return f"{self.copy_name(copy, head)}{self.delimiter}{tail}"


def write_net(out, name, total, conn, caps, res):
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for line in conn:
        out.write(" ".join(line) + "\n")
    out.write("*CAP\n")
    for number, line in enumerate(caps, 1):
        out.write(f"{number} {' '.join(line)}\n")
    out.write("*RES\n")
    for number, line in enumerate(res, 1):
        out.write(f"{number} {' '.join(line)}\n")
    out.write("*END\n")


def ground_caps(caps):
    # Both levels give the partition pin a capacitance, so caps on one node are summed.
    grounded = {}
    for node, value in caps:
        grounded[node] = grounded.get(node, 0.0) + value
    return [[node, f"{value:.6g}"] for node, value in grounded.items()]


def write_plane(plane, out, source):
    top, partition = plane.top, plane.partition
    out.write('*SPEF "ieee 1481-1999"\n')
    out.write(f"*DESIGN {top.header['*DESIGN']}\n")
    out.write('*DATE ""\n*VENDOR ""\n*PROGRAM "join_spef.py"\n*VERSION ""\n')
    out.write(f"// {source}\n")
    for key in ["*DESIGN_FLOW"] + MATCHING_KEYS:
        if key in top.header:
            out.write(f"{key} {top.header[key]}\n")

    out.write("\n*NAME_MAP\n")
    for token, name in top.names.items():
        out.write(f"{token} {name}\n")
    for copy in plane.copies:
        for token, name in partition.names.items():
            out.write(f"{plane.copy_name(copy, token)} {copy}/{name}\n")
    out.write("\n*PORTS\n")
    for line in top.ports:
        out.write(line + "\n")

    joined = 0
    inside_parts = {}
    for copy in plane.copies:
        for port, net in plane.port_net.items():
            owner = plane.owner[(copy, port)][0]
            if plane.join and owner in plane.top_boundary:
                inside_parts.setdefault(owner, []).append((copy, net))

    # Top nets, with the partition's part of each boundary net
    for net in top.nets:
        parts = inside_parts.get(net.name, []) if plane.join else []
        conn = []
        for line in net.conn:
            instance, _ = top.split(line[1])
            if plane.join and line[0] == "*I" and instance and top.name(instance) in plane.copies:
                continue
            conn.append(line)
        grounded = []
        coupled = []
        res = []
        for line in net.caps:
            nodes = [plane.top_node(node) for node in line[1:-1]]
            if len(nodes) == 1:
                grounded.append((nodes[0], float(line[-1])))
            else:
                coupled.append(nodes + [line[-1]])
        for line in net.res:
            res.append([plane.top_node(node) for node in line[1:-1]] + [line[-1]])
        total = net.total
        for copy, inside in parts:
            total += inside.total
            for line in inside.conn:
                if line[0] == "*I":
                    conn.append(["*I", plane.partition_node(copy, line[1])] + line[2:])
            for line in inside.caps:
                nodes = [plane.partition_node(copy, node) for node in line[1:-1]]
                if len(nodes) == 1:
                    grounded.append((nodes[0], float(line[-1])))
                else:
                    coupled.append(nodes + [line[-1]])
            for line in inside.res:
                res.append([plane.partition_node(copy, node) for node in line[1:-1]] + [line[-1]])
        if plane.join and net.name in plane.top_boundary:
            check_junctions(plane, net, res)
            joined += 1
        write_net(out, net.name, total, conn, ground_caps(grounded) + coupled, res)

    # Each copy's own nets
    for copy in plane.copies:
        for net in partition.nets:
            port = plane.port_net_tokens.get(net.name)
            if port is not None and plane.join and plane.owner[(copy, port)][0] in plane.top_boundary:
                continue
            conn = []
            for line in net.conn:
                if line[0] == "*P":
                    continue
                conn.append([line[0], plane.partition_node(copy, line[1])] + line[2:])
            caps = [[plane.partition_node(copy, node) for node in line[1:-1]] + [line[-1]] for line in net.caps]
            res = [[plane.partition_node(copy, node) for node in line[1:-1]] + [line[-1]] for line in net.res]
            write_net(out, plane.copy_name(copy, net.name), net.total, conn, caps, res)
    return joined


def check_junctions(plane, net, res):
    # Each junction must carry a resistor on both sides, or the two parts are not one network.
    ends = {}
    for line in res:
        for node in line[:2]:
            ends[node] = ends.get(node, 0) + 1
    for copy, port in plane.top_boundary[net.name]:
        owner, junction, _ = plane.owner[(copy, port)]
        node = f"{owner}{plane.delimiter}{junction}"
        inside = plane.port_net.get(port)
        needed = (1 if net.res else 0) + (1 if inside is not None and inside.res else 0)
        if ends.get(node, 0) < needed:
            raise JoinError(f"net {plane.top.name(net.name)}: {copy}/{port} joins {ends.get(node, 0)} "
                            f"resistors, {needed} expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--partition", required=True, help="SPEF of the partition")
    parser.add_argument("--copies", nargs="+", required=True, help="instances of the partition in the top")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        partition = Spef(args.partition)
        plane = Plane(top, partition, args.copies, join=True)
        if plane.unconnected_outside:
            raise JoinError(f"{len(plane.unconnected_outside)} partition pins are on no top net: "
                            + " ".join(plane.unconnected_outside[:10]))
        source = (f"Written by scripts/join_spef.py for corner {args.corner}: {args.top} joined with "
                  f"{args.partition} at {' '.join(args.copies)}")
        partial = f"{args.out}.partial"
        with open(partial, "w") as out:
            joined = write_plane(plane, out, source)
        os.replace(partial, args.out)
    except (JoinError, OSError) as error:
        sys.exit(f"join_spef: {error}")
    print(f"join_spef: {args.out}: {len(top.nets)} top nets, {len(partition.nets)} partition nets in each of "
          f"{len(args.copies)} copies, {joined} nets joined across the boundary, "
          f"{len(plane.unconnected_inside)} partition pins with no net inside")


if __name__ == "__main__":
    main()
