#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layout_check.py : what an ECO kept of the base layout
# ----------------------------------------------------------------------------
"""Compare an ECO revision's layout with its base: moved cells, clock tree, abstract."""

import argparse
import re
import sys
import tomllib

FILL = re.compile(r"^FILLER")
SEQUENTIAL_SINK = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def statements(path, section):
    """The statements of one DEF section, each as one string without its ';'."""
    inside = False
    pending = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            pending.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(pending)[:-1]
                pending = []
    if not inside:
        sys.exit(f"eco_layout_check: no {section} section in {path}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        name, master = plain(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        cells[name] = (master, place.group(2, 3, 4) if place else None)

    nets = {}
    clock_nets = set()
    for text in statements(path, "NETS"):
        head = text.split(" + ", 1)
        words = head[0].split()
        name = plain(words[1])
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])]
        if len(head) > 1 and re.search(r"\+ USE CLOCK\b", text):
            clock_nets.add(name)

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    return cells, nets, clock_nets, pin_net


def read_lef(path):
    """Size, pins with their shapes, and obstructions of the one macro."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[name] = " ".join(body.split())
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.M | re.S)
    return (size.group(1) if size else None, pins, " ".join(obstruction.group(1).split()) if obstruction else "")


def verdict(ok, text, failures):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs=2, required=True, metavar=("DEF", "LEF"))
    parser.add_argument("--eco", nargs=2, required=True, metavar=("DEF", "LEF"))
    parser.add_argument("--max-moved", type=int, required=True)
    parser.add_argument("--top-config", help="extender configuration of the base, for a partition's ECO")
    parser.add_argument("--top-eco-config", help="extender configuration of the ECO, for a partition's ECO")
    parser.add_argument("--ports", action="store_true", help="the ECO is of the top: ports and outline kept")
    args = parser.parse_args()
    if bool(args.top_config) != bool(args.top_eco_config):
        sys.exit("eco_layout_check: --top-config and --top-eco-config go together")

    base_cells, base_nets, base_clocks, base_pin_net = read_def(args.base[0])
    eco_cells, eco_nets, eco_clocks, eco_pin_net = read_def(args.eco[0])
    failures = []

    # ========================================================================
    # Placement
    # ========================================================================

    kept = [name for name, (master, _) in base_cells.items() if not FILL.match(master)]
    moved = [name for name in kept if name in eco_cells and eco_cells[name][1] != base_cells[name][1]]
    removed = [name for name in kept if name not in eco_cells]
    added = [name for name, (master, _) in eco_cells.items() if name not in base_cells and not FILL.match(master)]
    print(f"cells: {len(kept)} in the base (fill aside), {len(moved)} moved, {len(removed)} removed, "
          f"{len(added)} added")
    for name in moved[:10]:
        print(f"  moved {name}: {base_cells[name][1]} -> {eco_cells[name][1]}")
    verdict(len(moved) <= args.max_moved, f"moved cells: {len(moved)} (at most {args.max_moved})", failures)

    # ========================================================================
    # Clock tree
    # ========================================================================

    verdict(eco_clocks == base_clocks,
            f"clock nets: {len(eco_clocks)}, base {len(base_clocks)}, "
            f"{len(eco_clocks - base_clocks)} new, {len(base_clocks - eco_clocks)} gone", failures)

    def tree_cells(cells, nets, clocks):
        tree = {}
        for net in clocks:
            for inst, pin in nets[net]:
                if inst == "PIN" or SEQUENTIAL_SINK.match(cells[inst][0]) or pin in {"wclk", "rclk"}:
                    continue
                tree[inst] = cells[inst]
        return tree

    base_tree = tree_cells(base_cells, base_nets, base_clocks)
    eco_tree = tree_cells(eco_cells, eco_nets, eco_clocks)
    changed = sorted(name for name in set(base_tree) | set(eco_tree) if base_tree.get(name) != eco_tree.get(name))
    verdict(not changed, f"clock tree cells: {len(eco_tree)}, base {len(base_tree)}, "
            f"{len(changed)} new, gone, resized or moved{': ' + ', '.join(changed[:5]) if changed else ''}",
            failures)

    sinks = [name for name, (master, _) in eco_cells.items() if SEQUENTIAL_SINK.match(master)]
    rehung = []
    new_flops = []
    for name in sinks:
        net = eco_pin_net.get((name, "CLK"))
        if name in base_cells:
            if net != base_pin_net.get((name, "CLK")):
                rehung.append(f"{name} on {net}")
        else:
            new_flops.append(name)
            if net not in base_clocks:
                rehung.append(f"{name} (new) on {net}, no leaf of the base")
    leaves = sorted({eco_pin_net.get((name, "CLK")) for name in new_flops} - {None})
    print(f"flops: {len(sinks)}, {len(new_flops)} new, on leaves {', '.join(leaves) if leaves else '-'}")
    verdict(not rehung, f"flop clock pins: {len(rehung)} off their base leaf"
            f"{': ' + '; '.join(rehung[:5]) if rehung else ''}", failures)

    # ========================================================================
    # Extender unchanged
    # ========================================================================

    base_size, base_pins, base_obstruction = read_lef(args.base[1])
    eco_size, eco_pins, eco_obstruction = read_lef(args.eco[1])
    pin_changes = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
    verdict(base_size is not None and eco_size == base_size, f"abstract size: {eco_size}, base {base_size}", failures)
    verdict(not pin_changes and len(eco_pins) > 0,
            f"abstract pins: {len(eco_pins)}, {len(pin_changes)} differ from the base"
            f"{': ' + ', '.join(pin_changes[:5]) if pin_changes else ''}", failures)
    verdict(eco_obstruction == base_obstruction, "abstract obstructions equal the base's", failures)

    checks = 7
    if args.top_config:
        with open(args.top_config, "rb") as handle:
            top = tomllib.load(handle)
        with open(args.top_eco_config, "rb") as handle:
            top_eco = tomllib.load(handle)
        same = {key: top["files"].get(key) == top_eco["files"].get(key) for key in ("synth", "def")}
        verdict(all(same.values()), "extender netlist and DEF: "
                + ", ".join(f"{key} {'same' if ok else 'differs'}" for key, ok in same.items()), failures)
        checks += 1

    # ========================================================================
    # Ports and outline of a top
    # ========================================================================

    if args.ports:
        base_ports = list(statements(args.base[0], "PINS"))
        eco_ports = list(statements(args.eco[0], "PINS"))
        differ = [text.split()[1] for text in eco_ports if text not in set(base_ports)]
        verdict(eco_ports == base_ports and len(base_ports) > 0,
                f"ports: {len(eco_ports)}, base {len(base_ports)}, {len(differ)} with other shapes or order"
                f"{': ' + ', '.join(differ[:5]) if differ else ''}", failures)
        outline = [re.search(r"^DIEAREA .*", open(path).read(), re.M) for path in (args.base[0], args.eco[0])]
        verdict(all(outline) and outline[0].group(0) == outline[1].group(0),
                f"outline: {outline[1].group(0) if outline[1] else 'none'}", failures)
        checks += 2

    print(f"eco layout: {'PASS' if not failures else 'FAIL'} ({len(failures)} of {checks} checks failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
