#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : threshold-voltage mix of gate netlists
# ----------------------------------------------------------------------------
"""Count cells by threshold voltage and fail on too large an SLVT share."""

import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VT_NAMES = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


def count_netlist(path):
    """Cells per Vt of the top module, submodules expanded, black boxes apart."""
    with open(path) as handle:
        text = handle.read()
    modules = {name: [master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS]
               for name, body in MODULE.findall(text)}
    if not modules:
        sys.exit(f"vt_share: no module in {path}")
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"vt_share: {path} has {len(tops)} top modules")

    def walk(name, counts):
        for master in modules[name]:
            suffix = VT_SUFFIX.search(master)
            if master in modules:
                walk(master, counts)
            elif PHYSICAL.match(master):
                counts["physical"] += 1
            elif suffix:
                counts[suffix.group(1)] += 1
            else:
                counts["blocks"] += 1
        return counts

    counts = walk(tops[0], {"SL": 0, "L": 0, "R": 0, "physical": 0, "blocks": 0})
    return tops[0], counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = [count_netlist(path) for path in args.netlists]
    shares = []
    for _, counts in levels:
        logic = counts["SL"] + counts["L"] + counts["R"]
        if logic == 0:
            sys.exit("vt_share: a netlist holds no cells of the kit")
        shares.append(100.0 * counts["SL"] / logic)

    # table
    header = f"{'Vt':<10}" + "".join(f"{name:>18} {'share':>7}" for name, _ in levels)
    print(header)
    print("-" * len(header))
    for suffix, label in VT_NAMES:
        row = f"{label:<10}"
        for _, counts in levels:
            logic = counts["SL"] + counts["L"] + counts["R"]
            row += f"{counts[suffix]:>18} {100.0 * counts[suffix] / logic:>6.2f}%"
        print(row)
    print(f"{'counted':<10}" + "".join(f"{c['SL'] + c['L'] + c['R']:>18} {'':>7}" for _, c in levels))
    print(f"{'tap, fill':<10}" + "".join(f"{c['physical']:>18} {'':>7}" for _, c in levels))
    print(f"{'blocks':<10}" + "".join(f"{c['blocks']:>18} {'':>7}" for _, c in levels))

    worst = max(range(len(levels)), key=lambda index: shares[index])
    worst_name = levels[worst][0]
    passed = shares[worst] <= args.limit
    print(f"FIGURE slvt_share_pct {shares[worst]:.2f}")
    print(f"check-vt-share: {'PASS' if passed else 'FAIL'} "
          f"(largest SLVT share {shares[worst]:.2f}% at {worst_name}, limit {args.limit:g}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
