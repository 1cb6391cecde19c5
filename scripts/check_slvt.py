#!/usr/bin/env python3
"""Share of SLVT cells over both levels, from the final netlists."""
import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.35
PARTITION = "louvar_pg"
PARTITION_COPIES = 4
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "louvar_pll", PARTITION)
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


class NetlistError(Exception):
    pass


def count_cells(path):
    """Cells of each flavour and macro instances of the one module in a netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    flavours = collections.Counter()
    macros = collections.Counter()
    physical = 0
    modules = 0
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in KEYWORDS:
            modules += words[0] == "module"
            if "endmodule" in words[1:]:
                words = words[words.index("endmodule") + 1:]
                if not words:
                    continue
            else:
                continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", " ".join(words))
        if not match:
            raise NetlistError(f"{path}: statement {number} not understood: {statement[:80]!r}")
        master = match.group(1)
        if master.startswith(PHYSICAL_ONLY):
            physical += 1
        elif master in MACROS:
            macros[master] += 1
        elif FLAVOUR.search(master):
            flavours[FLAVOUR.search(master).group(1)] += 1
        else:
            raise NetlistError(f"{path}: cell {master} has no known threshold flavour")
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, one expected in a flat final netlist")
    return flavours, macros, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--partition", required=True, help="final netlist of the port group")
    args = parser.parse_args()

    top, top_macros, top_physical = count_cells(args.top)
    partition, partition_macros, partition_physical = count_cells(args.partition)
    if top_macros[PARTITION] != PARTITION_COPIES:
        raise NetlistError(f"the top holds {top_macros[PARTITION]} partition instances, {PARTITION_COPIES} expected")

    total = collections.Counter(top)
    for flavour, count in partition.items():
        total[flavour] += PARTITION_COPIES * count
    cells = sum(total.values())
    if cells == 0:
        raise NetlistError("no standard cell found")
    share = total["SL"] / cells

    print(f"top: {sum(top.values())} cells ({dict(top)}), {top_physical} fill, decap and tap cells left out")
    print(f"partition: {sum(partition.values())} cells ({dict(partition)}) x {PARTITION_COPIES}, "
          f"{partition_physical} fill, decap and tap cells left out")
    print(f"FIGURE cells_both_levels {cells}")
    print(f"FIGURE slvt_cells {total['SL']}")
    print(f"FIGURE lvt_cells {total['L']}")
    print(f"FIGURE rvt_cells {total['R']}")
    print(f"FIGURE slvt_share_pct {100 * share:.2f}")
    if share > SLVT_LIMIT:
        print(f"CHECK SLVT FAIL: {100 * share:.2f}% of cells are SLVT, over {100 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"CHECK SLVT PASS: {100 * share:.2f}% of cells are SLVT, limit {100 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, NetlistError) as error:
        print(f"CHECK SLVT ERROR: {error}")
        sys.exit(2)
