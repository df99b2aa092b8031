#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# window_probe.py : judge the window probe over every bench run
# ----------------------------------------------------------------------------
import argparse
import re
import sys

SUMMARY = re.compile(r"^PROBE openings (\d+) least (-?\d+) misses (\d+) limit (\d+)$")


def read_log(path):
    lines = [line.rstrip("\n") for line in open(path, errors="replace")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("PROBE openings")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return None, "bench run did not end in BENCH PASS"
    if len(summaries) != 1 or summaries[0] is None:
        return None, "no single readable probe summary"
    openings, least, misses, limit = (int(value) for value in summaries[0].groups())
    return (openings, least, misses, limit), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    total_openings = 0
    total_misses = 0
    least = None
    failed = False
    for path in args.logs:
        result, error = read_log(path)
        if error:
            print(f"{path}: {error}")
            failed = True
            continue
        openings, run_least, misses, limit = result
        print(f"{path}: {openings} openings, least {run_least if openings else '-'} cycles, {misses} within {limit}")
        total_openings += openings
        total_misses += misses
        if openings and (least is None or run_least < least):
            least = run_least
    if total_openings == 0:
        print("no opening judged")
        failed = True
    if total_misses:
        failed = True
    verdict = "FAIL" if failed else "PASS"
    print(f"check-open-window: {verdict} ({total_openings} openings with the flag 1, "
          f"least {least} receive cycles after a status flit, {total_misses} misses)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
