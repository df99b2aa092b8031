# ----------------------------------------------------------------------------
# order_lef_pins.py : LEF abstract pins in the RTL's port order
# ----------------------------------------------------------------------------
"""Usage: python3 order_lef_pins.py RTL.sv IN.lef OUT.lef"""

import re
import sys


def port_order(rtl_file):
    """Bit names in declaration order, lowest bit first."""
    names = []
    text = open(rtl_file).read()
    header = text[text.index("("):text.index(");")]
    pattern = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for _, msb, lsb, name in re.findall(pattern, header):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            names += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(name)
    return names


def main():
    rtl_file, in_lef, out_lef = sys.argv[1:4]
    text = open(in_lef).read()
    blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    if not blocks:
        sys.exit(f"order: no PIN in {in_lef}")
    pins = {match.group(1): match.group(0) for match in blocks}
    order = port_order(rtl_file)
    missing = [name for name in order if name not in pins]
    if missing:
        sys.exit(f"order: {len(missing)} ports without a LEF pin, first {missing[:3]}")
    # supply pins and anything else follow the ports
    rest = [name for name in pins if name not in set(order)]
    body = "".join(pins[name] for name in order + rest)
    start, end = blocks[0].start(), blocks[-1].end()
    between = text[start:end]
    for match in blocks:
        between = between.replace(match.group(0), "", 1)
    if between.strip():
        sys.exit("order: the PIN blocks are not contiguous")
    open(out_lef, "w").write(text[:start] + body + text[end:])
    print(f"order: {len(order)} port pins in RTL order, then {' '.join(rest)}")


if __name__ == "__main__":
    main()
