#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : trace scan chains of a flat netlist
# ----------------------------------------------------------------------------
"""Trace the scan chains of a flat netlist and write the shift test's plusargs."""

import argparse
import os
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    if not os.path.isfile(path):
        sys.exit(f"scan_chains: {path} is missing")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        sys.exit(f"scan_chains: {path} holds {len(modules)} modules, not one flat module")
    body = modules[0][2]

    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

    cells = {}
    drivers = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    for target, source in ASSIGN.findall(body):
        drivers[net_name(target)] = ("assign", net_name(source))

    # Every statement must be read, or a missed flop or driver could pass.
    statements = Counter()
    for statement in re.sub(r"\\\S+", "escaped ", body).split(";")[:-1]:
        word = statement.split(None, 1)[0] if statement.strip() else ""
        statements[word if word in ("input", "output", "wire", "assign") else "instance"] += 1
    read = {"input": sum(direction == "input" for direction, *_ in PORT.findall(body)),
            "output": sum(direction == "output" for direction, *_ in PORT.findall(body)),
            "assign": len(ASSIGN.findall(body)),
            "instance": len(INSTANCE.findall(body))}
    unread = [f"{statements[kind] - count} {kind}" for kind, count in read.items() if statements[kind] != count]
    if unread:
        sys.exit(f"scan_chains: {path} has statements not parsed: {', '.join(unread)}")
    return ports, cells, drivers


def clock_root(net, ports, cells, drivers):
    """Input port behind a clock pin, through buffers, inverters and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if pin == "GCLK":
            net = pins.get("CLK")
        elif master.startswith(("BUF", "INV", "HB")):
            net = pins.get("A")
        else:
            return None
    return None


def trace(chain, ports, cells, drivers):
    """Flops of one chain from scan_in to scan_out, and the inversions on it."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    fault = None
    while net != start:
        if net in seen:
            fault = f"loop at net {net}"
            break
        seen.add(net)
        if re.fullmatch(r"\d*'[bh][0-9a-fxz]+", net or ""):
            fault = f"tied to {net}"
            break
        if net not in drivers:
            fault = f"net {net} has no driver"
            break
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if "SI" in pins and pin in ("QN", "Q"):
            flops.append(name)
            inversions += pin == "QN"
            net = pins["SI"]
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif master.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        else:
            fault = f"net {net} is driven by {master} {name}"
            break
    if fault and flops:
        fault += f", at the scan input of {flops[-1]}"
    flops.reverse()
    return flops, inversions, fault


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True,
                        help="chain:clock pairs, e.g. 0:core_clk,1:core_clk")
    parser.add_argument("--plusargs", help="file for the testbench plusargs")
    args = parser.parse_args()

    ports, cells, drivers = read_netlist(args.netlist)
    expected = dict(item.split(":") for item in args.chains.split(","))
    faults = []
    on_chain = {}
    plusargs = []

    print(f"{'chain':<6} {'clock':<12} {'flops':>6} {'inversions':>11}  first / last")
    for chain, clock in expected.items():
        flops, inversions, fault = trace(chain, ports, cells, drivers)
        if fault:
            faults.append(f"chain {chain}: {fault} after {len(flops)} flops")
        foreign = [name for name in flops
                   if clock_root(cells[name][1].get("CLK"), ports, cells, drivers) != clock]
        if foreign:
            faults.append(f"chain {chain}: {len(foreign)} flops not on {clock}, e.g. {foreign[0]}")
        for name in flops:
            if name in on_chain:
                faults.append(f"chain {chain}: {name} is also on chain {on_chain[name]}")
            on_chain[name] = chain
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        print(f"{chain:<6} {clock:<12} {len(flops):>6} {inversions:>11}  {ends}")
        plusargs.append(f"+chain_length_{chain}={len(flops)}")
        plusargs.append(f"+chain_invert_{chain}={inversions % 2}")

    scan_flops = [name for name, (master, pins) in cells.items() if "SI" in pins]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")

    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
