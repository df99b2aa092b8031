#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains_top.py : trace top scan chains through the partitions
# ----------------------------------------------------------------------------
"""Trace the extender's scan chains through its partitions and write the shift test's plusargs."""

import argparse
import re
import sys

from scan_chains import clock_root, read_netlist, trace

PARTITION_CHAINS = 4


def bus_bits(connection):
    """Nets of a bus pin, least significant bit first."""
    text = connection.strip()
    if text.startswith("{"):
        nets = [net.strip() for net in text[1:-1].split(",")]
        return list(reversed(nets))
    return [text]


def partition_pins(cells, partition):
    """Scan and clock nets of every partition instance of the top."""
    instances = {}
    for name, (master, pins) in cells.items():
        if master != partition:
            continue
        instances[name] = {
            "scan_in": bus_bits(pins.get("scan_in", "")),
            "scan_out": bus_bits(pins.get("scan_out", "")),
            "pins": pins,
        }
    return instances


def trace_top(chain, top, instances, partition_chains):
    """Segments of one top chain, from scan_out back to scan_in."""
    ports, cells, drivers = top
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    segments = [{"where": "top", "flops": [], "inversions": 0}]
    seen = set()
    fault = None
    while net != start:
        if net in seen:
            fault = f"loop at net {net}"
            break
        seen.add(net)
        if ports.get(net) == "input":
            fault = f"reaches input {net}"
            break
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
        segment = segments[-1]
        if name in instances:
            bit = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            flops, inversions, _ = partition_chains[bit]
            segments.append({"where": name, "chain": bit, "flops": flops, "inversions": inversions})
            segments.append({"where": "top", "flops": [], "inversions": 0})
            net = instances[name]["scan_in"][bit]
        elif "SI" in pins and pin in ("QN", "Q"):
            segment["flops"].insert(0, name)
            segment["inversions"] += pin == "QN"
            net = pins["SI"]
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif master.startswith("INV"):
            segment["inversions"] += 1
            net = pins.get("A")
        else:
            fault = f"net {net} is driven by {master} {name}"
            break
    segments.reverse()
    return segments, fault


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("--partition", default="d2d_lane_group")
    parser.add_argument("--partition-chains", required=True,
                        help="chain:clock pairs of the partition, e.g. 0:core_clk,2:phy_rx_clk")
    parser.add_argument("--chains", required=True, nargs="+",
                        help="chain:instance:clock of every top chain, instance '-' for the top's own")
    parser.add_argument("--plusargs", help="file for the testbench plusargs")
    args = parser.parse_args()

    faults = []

    # partition chains
    part_ports, part_cells, part_drivers = read_netlist(args.partition_netlist)
    part_clocks = dict(item.split(":") for item in args.partition_chains.split(","))
    partition_chains = {}
    for chain, clock in part_clocks.items():
        flops, inversions, fault = trace(chain, part_ports, part_cells, part_drivers)
        if fault:
            faults.append(f"partition chain {chain}: {fault} after {len(flops)} flops")
        foreign = [name for name in flops
                   if clock_root(part_cells[name][1].get("CLK"), part_ports, part_cells, part_drivers) != clock]
        if foreign:
            faults.append(f"partition chain {chain}: {len(foreign)} flops not on {clock}, e.g. {foreign[0]}")
        partition_chains[int(chain)] = (flops, inversions, clock)
    part_flops = sum(1 for master, pins in part_cells.values() if "SI" in pins)
    part_on_chain = sum(len(flops) for flops, _, _ in partition_chains.values())
    if part_on_chain != part_flops:
        faults.append(f"partition: {part_flops - part_on_chain} scan flops on no chain")

    # top chains
    top = read_netlist(args.top_netlist)
    ports, cells, drivers = top
    instances = partition_pins(cells, args.partition)
    if not instances:
        faults.append(f"top: no instance of {args.partition}")
    for name, pins in instances.items():
        if len(pins["scan_in"]) != PARTITION_CHAINS or len(pins["scan_out"]) != PARTITION_CHAINS:
            faults.append(f"{name}: scan pins not {PARTITION_CHAINS} bits wide")
            continue
        for bit, net in enumerate(pins["scan_out"]):
            drivers[net] = (name, f"scan_out[{bit}]")

    expected = [item.split(":") for item in args.chains]
    crossed = {}
    on_chain = {}
    plusargs = []
    print(f"{'chain':<6} {'clock':<14} {'flops':>6} {'inversions':>11}  segments")
    for chain, instance, clock in expected:
        segments, fault = trace_top(chain, top, instances, partition_chains)
        if fault:
            faults.append(f"chain {chain}: {fault}")

        # clock of every segment
        described = []
        for segment in segments:
            if segment["where"] == "top" and not segment["flops"]:
                continue
            if segment["where"] == "top":
                roots = {clock_root(cells[name][1].get("CLK"), ports, cells, drivers)
                         for name in segment["flops"]}
                for name in segment["flops"]:
                    if name in on_chain:
                        faults.append(f"chain {chain}: {name} is also on chain {on_chain[name]}")
                    on_chain[name] = chain
                described.append(f"top {len(segment['flops'])}")
            else:
                part_clock = partition_chains[segment["chain"]][2]
                pin_net = instances[segment["where"]]["pins"].get(part_clock)
                roots = {clock_root(pin_net, ports, cells, drivers)}
                key = (segment["where"], segment["chain"])
                if key in crossed:
                    faults.append(f"chain {chain}: {segment['where']} chain {segment['chain']} "
                                  f"is also on chain {crossed[key]}")
                crossed[key] = chain
                described.append(f"{segment['where']}/{segment['chain']} {len(segment['flops'])}")
            if roots != {clock}:
                faults.append(f"chain {chain}: segment {described[-1]} on {', '.join(sorted(map(str, roots)))}, "
                              f"not {clock}")

        # partition crossings against the pin plan
        through = [segment["where"] for segment in segments if segment["where"] != "top"]
        planned = [] if instance == "-" else [instance]
        if through != planned:
            faults.append(f"chain {chain}: runs through {through or 'no partition'}, planned {planned or 'none'}")
        if instance != "-":
            bits = [segment["chain"] for segment in segments if segment["where"] != "top"]
            if bits != [int(chain) % PARTITION_CHAINS]:
                faults.append(f"chain {chain}: partition chains {bits}, planned {int(chain) % PARTITION_CHAINS}")

        length = sum(len(segment["flops"]) for segment in segments)
        inversions = sum(segment["inversions"] for segment in segments)
        print(f"{chain:<6} {clock:<14} {length:>6} {inversions:>11}  {', '.join(described) or '-'}")
        plusargs.append(f"+chain_length_{chain}={length}")
        plusargs.append(f"+chain_invert_{chain}={inversions % 2}")

    # every scan flop and partition chain on some chain
    scan_flops = [name for name, (master, pins) in cells.items() if "SI" in pins]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"top: {len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")
    missed = len(instances) * len(partition_chains) - len(crossed)
    if missed:
        faults.append(f"top: {missed} partition chains on no top chain")
    total = len(on_chain) + sum(len(partition_chains[bit][0]) for _, bit in crossed)
    print(f"top scan flops: {len(scan_flops)}, on chains: {len(on_chain)}; "
          f"partition chains crossed: {len(crossed)}; flops on all chains: {total}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")

    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
