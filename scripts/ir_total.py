# ----------------------------------------------------------------------------
# ir_total.py : static IR drop of both levels added per rail
# ----------------------------------------------------------------------------
"""Usage: python3 ir_total.py --share PARTITION_REPORT PCT --share TOP_REPORT PCT --total PCT"""

import argparse
import json
import re
import sys


def drops(report_file):
    """Worst drop in percent per supply net, or an error text."""
    try:
        report = json.load(open(report_file))
    except (OSError, ValueError) as error:
        return None, f"{report_file}: {error}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{report_file}: no IR analysis in the run (verdict {report.get('verdict', 'none')})"
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if not found:
        return None, f"{report_file}: no ir_drop_pct per supply net"
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--share", nargs=2, action="append", metavar=("REPORT", "PCT"), required=True)
    parser.add_argument("--total", type=float, required=True)
    args = parser.parse_args()

    faults = []
    worst = []
    for report_file, share in args.share:
        level = report_file.split("/")[-2]
        found, error = drops(report_file)
        if error:
            faults.append(error)
            print(f"{level}: ir_drop_pct missing")
            continue
        for net, drop in sorted(found.items()):
            print(f"FIGURE ir_drop_pct_{level}_{net} {drop:.3f}")
        level_worst = max(found.values())
        print(f"{level}: worst {level_worst:.3f}% (at most {float(share):g}%)")
        if level_worst > float(share):
            faults.append(f"{level} drops {level_worst:.3f}%, over its {float(share):g}%")
        worst.append(level_worst)

    # Drop at a rail adds across the levels, so the worst of each is summed
    # even where the two worst points lie on different nets.
    if len(worst) == len(args.share):
        total = sum(worst)
        print(f"FIGURE ir_drop_pct_total {total:.3f}")
        if total > args.total:
            faults.append(f"total {total:.3f}%, over {args.total:g}%")
    else:
        total = None

    if faults:
        print(f"check-ir-total: FAIL ({'; '.join(faults)})")
        sys.exit(1)
    print(f"check-ir-total: PASS ({total:.3f}% of the rail, at most {args.total:g}%)")


if __name__ == "__main__":
    main()
