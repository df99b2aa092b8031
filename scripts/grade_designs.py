#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_designs.py : design files of the 1,150 MHz speed grade
# ----------------------------------------------------------------------------
# Writes designs/NAME_1150.json from each 1,060 MHz design file: the same
# RTL, bench and macros, with every func clock at the grade's period and
# the flow's constraints at the grade's entry files. Run by make designs;
# make check-designs fails when a committed file differs from what this
# writes.

import json
import sys

GRADE = "1150"
PERIOD_NS = 0.869
SOURCES = {
    "d2d_lane_group": "designs/d2d_lane_group.json",
    "d2d_lane_group_eco": "designs/d2d_lane_group_eco.json",
    "d2d_extender": "design.json",
    "d2d_extender_eco": "designs/d2d_extender_eco.json",
}


def graded(design):
    out = json.loads(json.dumps(design))
    for clock in out["clocks"]:
        clock["period_ns"] = PERIOD_NS
        clock["target_ns"] = PERIOD_NS
    sdcs = []
    for sdc in out["flow"]["sdc"]:
        if not sdc.startswith("constraints/") or "_" + GRADE in sdc:
            raise SystemExit(f"grade_designs: unexpected flow constraint {sdc}")
        level, mode = sdc[len("constraints/"):].split(".", 1)
        sdcs.append(f"constraints/{level}_{GRADE}.{mode}")
    out["flow"]["sdc"] = sdcs
    return out


def main(argv):
    check = "--check" in argv
    stale = []
    for name, source in SOURCES.items():
        with open(source) as handle:
            text = json.dumps(graded(json.load(handle)), indent=1) + "\n"
        target = f"designs/{name}_{GRADE}.json"
        if check:
            try:
                with open(target) as handle:
                    if handle.read() != text:
                        stale.append(target)
            except FileNotFoundError:
                stale.append(target)
        else:
            with open(target, "w") as handle:
                handle.write(text)
            print(f"grade_designs: wrote {target}")
    if stale:
        print("grade_designs: out of date: " + " ".join(stale))
        return 1
    if check:
        print(f"grade_designs: {len(SOURCES)} design files of the {GRADE} grade up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
