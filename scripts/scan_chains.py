#!/usr/bin/env python3
"""Traces the eight scan chains through the final netlists of both levels and writes their
length and polarity for the shift simulation."""
import argparse
import re
import sys

CHAINS = 8
COPIES = ["u_pg0", "u_pg1", "u_pg2", "u_pg3"]
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class TraceError(Exception):
    pass


def bits_of(expression, widths):
    """The single-bit net names of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in expression[1:-1].split(","):
            result += bits_of(part, widths)
        return result
    if re.match(r"\d+'b[01]+$", expression):
        return ["1'b" + value for value in expression.split("'b")[1]]
    if expression in widths:
        high, low = widths[expression]
        return [f"{expression}[{bit}]" for bit in range(high, low - 1, -1)]
    return [expression]


def read_module(path):
    """Driver of every net, and the nets on each instance pin, of the one module in a netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    widths = {}
    for match in re.finditer(r"\b(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+([^;]+);", text):
        for name in match.group(3).split(","):
            widths[name.strip()] = (int(match.group(1)), int(match.group(2)))
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            if words and words[0] == "assign":
                raise TraceError(f"{path}: assign statements are not handled: {statement.strip()[:60]}")
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise TraceError(f"{path}: statement not understood: {statement.strip()[:80]!r}")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            pins[pin] = bits_of(expression, widths) if expression else []
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def drivers(instances):
    """Net name to (instance, pin, bit index) of the cell output or partition output driving it."""
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            is_output = pin in ("Y", "QN", "Q", "CON", "SN") or (master.startswith("louvar_pg") and pin == "scan_out")
            if not is_output:
                continue
            for index, net in enumerate(nets):
                driven[net] = (name, pin, len(nets) - 1 - index)
    return driven


def trace(instances, driven, net, stop):
    """Walks back from a net to a port bit or a partition's scan output, through flops' SI,
    buffers and inverters. Returns the place reached, flops crossed and inversions."""
    flops = 0
    inversions = 0
    for _ in range(100000):
        if stop(net):
            return net, flops, inversions
        if net not in driven:
            raise TraceError(f"net {net} has no driver")
        name, pin, bit = driven[net]
        master, pins = instances[name]
        if master.startswith("louvar_pg"):
            return (name, bit), flops, inversions
        if master.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            net = pins["SI"][0]
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = pins["A"][0]
        elif master.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        else:
            raise TraceError(f"chain passes {name} ({master}/{pin}), which is no scan flop, buffer or inverter")
    raise TraceError("chain does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True, help="Verilog header with the chains' lengths and polarities")
    args = parser.parse_args()

    top = read_module(args.top)
    partition = read_module(args.partition)
    top_driven = drivers(top)
    partition_driven = drivers(partition)

    # Each partition chain from its scan_out back to its scan_in
    inside = {}
    for chain in range(CHAINS):
        end, flops, inversions = trace(partition, partition_driven, f"scan_out[{chain}]",
                                       lambda net: net.startswith("scan_in["))
        if not isinstance(end, str):
            raise TraceError(f"partition chain {chain} ends at {end}")
        inside[chain] = (int(end[len("scan_in["):-1]), flops, inversions)

    lengths = []
    polarities = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        total_flops = 0
        total_inversions = 0
        path = []
        while True:
            end, flops, inversions = trace(top, top_driven, net, lambda name: name.startswith("scan_in["))
            total_flops += flops
            total_inversions += inversions
            if isinstance(end, str):
                break
            copy, bit = end
            source, flops, inversions = inside[bit]
            total_flops += flops
            total_inversions += inversions
            path.append(f"{copy}:{bit}")
            connected = top[copy][1]["scan_in"]
            net = connected[len(connected) - 1 - source]
        if end != f"scan_in[{chain}]":
            raise TraceError(f"scan_out[{chain}] is fed from {end}")
        if sorted(path) != sorted(f"{copy}:{chain}" for copy in COPIES):
            raise TraceError(f"chain {chain} passes {path}, not chain {chain} of every partition")
        lengths.append(total_flops)
        polarities.append(total_inversions % 2)
        print(f"chain {chain}: {total_flops} flops, {'inverting' if total_inversions % 2 else 'not inverting'}, "
              f"through {' '.join(reversed(path))}")

    flops = sum(1 for master, _ in top.values() if master.startswith("SDFH"))
    flops += len(COPIES) * sum(1 for master, _ in partition.values() if master.startswith("SDFH"))
    print(f"FIGURE scan_flops {flops}")
    print(f"FIGURE scan_flops_chained {sum(lengths)}")
    if sum(lengths) != flops:
        raise TraceError(f"{flops - sum(lengths)} scan flops are on no chain")

    with open(args.out, "w") as out:
        out.write("// Written by scripts/scan_chains.py from the final netlists\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, polarities))}}};\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, IndexError, TraceError) as error:
        print(f"CHECK SCAN ERROR: {error}")
        sys.exit(2)
