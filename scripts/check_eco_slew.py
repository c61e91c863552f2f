#!/usr/bin/env python3
"""Pins over the slew limit that the threshold-voltage ECO leaves, read from
its log (flow/common/eco_vt.tcl, the last stage of make repair-top).

Usage: scripts/check_eco_slew.py 6_2_eco_vt.log

The ECO times the final database on its extracted wires at sign-off's three
corners and ends with one line "[INFO FLW-0965] N drivers swapped, M pins
over their slew limit after". The check passes only when that line is there
once and M is 0. A missing log, a missing or repeated line, or a line that
does not parse fails it.
"""
import re
import sys


def main(argv):
    if len(argv) != 2:
        print("check_eco_slew: FAIL, usage: check_eco_slew.py LOG")
        return 2
    try:
        with open(argv[1], encoding="utf-8", errors="replace") as log:
            lines = [line for line in log if "FLW-0965" in line]
    except OSError as error:
        print(f"check_eco_slew: FAIL, {error}")
        return 2
    if len(lines) != 1:
        print(f"check_eco_slew: FAIL, {len(lines)} FLW-0965 lines in {argv[1]}, one expected")
        return 2
    match = re.search(r"FLW-0965\] (\d+) drivers swapped, (\d+) pins over their slew limit after$",
                      lines[0].rstrip("\n"))
    if not match:
        print(f"check_eco_slew: FAIL, line not understood: {lines[0].strip()}")
        return 2
    over = int(match.group(2))
    for line in open(argv[1], encoding="utf-8", errors="replace"):
        if "FLW-0966" in line:
            print("check_eco_slew: " + line.strip())
    if over:
        print(f"check_eco_slew: FAIL, {over} pins over the slew limit at one corner or more ({argv[1]})")
        return 1
    print(f"check_eco_slew: PASS, no pin over the slew limit at any corner ({argv[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
