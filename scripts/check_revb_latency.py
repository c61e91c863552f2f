#!/usr/bin/env python3
"""Revision B adds no cycle: every gate-level run of the base's final netlist
and of revision B's, as sign-off's gatesim step ran them, must print the same
port digests (tb/rsm_tb.sv: every output in every cycle), the same cycle count
and, in the stalls run, the same delay of a record alone.

usage: check_revb_latency.py BASE_GATESIM_DIR REVB_GATESIM_DIR [PATTERN]
Each directory holds the runs' logs, run.*.log unless PATTERN names others. A missing directory, log or digest line,
or a log that did not pass, fails the check."""
import pathlib
import re
import sys

PATTERNS = {
    "digest": re.compile(r"^DIGEST ports core [0-9a-f]{16} cfg [0-9a-f]{16}$"),
    "cycles": re.compile(r"^FIGURE cycles \d+$"),
    "delay": re.compile(r"^delay of a record alone beyond its bytes and stalls, tiles 0 to 3: .*cycles$"),
}


def figures(path):
    lines = path.read_text(errors="replace").splitlines()
    found = {}
    for line in lines:
        for name, pattern in PATTERNS.items():
            if pattern.match(line):
                found.setdefault(name, line)
    if "BENCH PASS" not in lines:
        raise SystemExit(f"check_revb_latency: FAIL, {path} has no BENCH PASS")
    for name in ("digest", "cycles"):
        if name not in found:
            raise SystemExit(f"check_revb_latency: FAIL, {path} has no {name} line")
    if "test=stalls" in path.name and "delay" not in found:
        raise SystemExit(f"check_revb_latency: FAIL, {path} has no delay line")
    return found


if len(sys.argv) not in (3, 4):
    raise SystemExit(__doc__)
base_dir, revb_dir = (pathlib.Path(arg) for arg in sys.argv[1:3])
pattern = sys.argv[3] if len(sys.argv) == 4 else "run.*.log"
base_logs = sorted(path for path in base_dir.glob(pattern))
if not base_logs:
    raise SystemExit(f"check_revb_latency: FAIL, no run log in {base_dir}")
failed = 0
for base_log in base_logs:
    revb_log = revb_dir / base_log.name
    if not revb_log.exists():
        raise SystemExit(f"check_revb_latency: FAIL, {revb_log} is missing")
    base, revb = figures(base_log), figures(revb_log)
    if base != revb:
        failed += 1
        print(f"differ {base_log.name}:")
        for name in sorted(set(base) | set(revb)):
            if base.get(name) != revb.get(name):
                print(f"  base: {base.get(name)}\n  revb: {revb.get(name)}")
    else:
        print(f"same   {base_log.name}: {base['digest']}")
if failed:
    raise SystemExit(f"check_revb_latency: FAIL, {failed} of {len(base_logs)} runs differ")
print(f"check_revb_latency: PASS, {len(base_logs)} runs give the same digests, cycles and delays")
