#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : threshold-voltage mix of gate netlists
# ----------------------------------------------------------------------------
"""Count cells by threshold voltage and fail on too large an SLVT share in any netlist."""

import argparse
import os
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "parameter", "localparam", "assign"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKENS = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\"[^\"\n]*\"", re.S)
MODULE = re.compile(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(rf"({NAME})\s*(?:#\s*\(.*\)\s*)?({NAME})\s*\(.*\)", re.S)
VT_NAMES = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


class NetlistError(Exception):
    pass


def clean(text):
    """Comments blanked, and semicolons in escaped names and strings hidden."""
    def replace(match):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            return re.sub(r"[^\n]", " ", token)
        return token.replace(";", "_")
    return TOKENS.sub(replace, text)


def parse_netlist(path):
    """Masters of every module, each statement recognized or refused."""
    with open(path) as handle:
        text = clean(handle.read())

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    modules = {}
    end = 0
    for module in MODULE.finditer(text):
        if text[end:module.start()].strip():
            raise NetlistError(f"{path}:{line_of(end)}: text outside a module")
        end = module.end()
        name = module.group(1)
        masters = []
        offset = module.start(2)
        statements = module.group(2).split(";")
        if statements[-1].strip():
            raise NetlistError(f"{path}:{line_of(module.end(2))}: statement without a semicolon")
        # the first statement is the port list of the header
        offset += len(statements[0]) + 1
        for statement in statements[1:-1]:
            start = offset + len(statement) - len(statement.lstrip())
            offset += len(statement) + 1
            words = statement.split(None, 1)
            if not words or words[0] in DECLARATIONS:
                continue
            instance = INSTANCE.fullmatch(statement.strip())
            if not instance:
                raise NetlistError(f"{path}:{line_of(start)}: unparsed statement "
                                   f"'{' '.join(statement.split())[:60]}'")
            masters.append(instance.group(1))
        modules[name] = masters
    if text[end:].strip():
        raise NetlistError(f"{path}:{line_of(end)}: text outside a module")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def count_netlist(path):
    """Cells per Vt of the top module, submodules expanded, black boxes apart."""
    modules = parse_netlist(path)
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} top modules")

    counts = Counter()
    blocks = Counter()

    def walk(name):
        for master in modules[name]:
            suffix = VT_SUFFIX.search(master)
            if master in modules:
                walk(master)
            elif PHYSICAL.match(master):
                counts["physical"] += 1
            elif suffix:
                counts[suffix.group(1)] += 1
            else:
                blocks[master] += 1

    walk(tops[0])
    if counts["SL"] + counts["L"] + counts["R"] == 0:
        raise NetlistError(f"{path}: no cells of the kit")
    return tops[0], counts, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--name", default="check-vt-share", help="check named in the verdict")
    args = parser.parse_args()

    missing = [path for path in args.netlists if not os.path.isfile(path)]
    errors = [f"{path} is missing" for path in missing]
    levels = []
    for path in args.netlists:
        if path in missing:
            continue
        try:
            levels.append((path, *count_netlist(path)))
        except NetlistError as error:
            errors.append(str(error))

    # table
    width = max(len(path) for path in args.netlists)
    print(f"{'netlist':<{width}} {'module':<16}" + "".join(f"{label:>8}" for _, label in VT_NAMES)
          + f"{'counted':>9}{'tap, fill':>11}{'SLVT share':>12}")
    print("-" * (width + 76))
    shares = {}
    for path, top, counts, blocks in levels:
        logic = counts["SL"] + counts["L"] + counts["R"]
        shares[path] = 100.0 * counts["SL"] / logic
        print(f"{path:<{width}} {top:<16}" + "".join(f"{counts[suffix]:>8}" for suffix, _ in VT_NAMES)
              + f"{logic:>9}{counts['physical']:>11}{shares[path]:>11.2f}%")
        if blocks:
            print(f"{'':<{width}} blocks: " + ", ".join(f"{master} x{count}" for master, count in sorted(blocks.items())))
        print(f"FIGURE slvt_share_pct {path} {shares[path]:.2f}")

    for error in errors:
        print(f"vt_share: {error}")
    if errors:
        print(f"{args.name}: FAIL ({len(errors)} of {len(args.netlists)} netlists not counted)")
        sys.exit(1)
    over = [f"{path} at {share:.2f}%" for path, share in shares.items() if share > args.limit]
    if over:
        print(f"{args.name}: FAIL (SLVT share over {args.limit:g}% in {', '.join(over)})")
        sys.exit(1)
    worst = max(shares, key=shares.get)
    print(f"{args.name}: PASS (every SLVT share within {args.limit:g}%, largest {shares[worst]:.2f}% in {worst})")

if __name__ == "__main__":
    main()
