#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up, at 1.25 times full-load power."""

import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SCALE = 1.25
# the workload's full-load window, 2428 to 3004 ns, as the sign-off configurations set it
FULL_LOAD_NS = 576
LEVELS = {"wsb_bank": "build/signoff/wsb_bank/report.json", "tenby_wsb": "build/signoff/tenby_wsb/report.json"}
RAIL_FIGURE = re.compile(r"^ir_drop_(\w+)_pct$")


def level_drops(name, path):
    """Drop in percent of the supply for each rail, or for 'worst' when the report names none."""
    if not Path(path).is_file():
        sys.exit(f"cannot run: {path} missing (no routed sign-off run of {name})")
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
        status = report["checks"]["ir"]["status"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        sys.exit(f"cannot run: {path} has no ir check or figures ({error})")
    if status not in ("pass", "fail") or "ir_drop_pct" not in figures:
        sys.exit(f"cannot run: the ir check of {name} did not measure (status {status})")
    # A drop taken over any other stretch of the workload is not a full-load figure.
    if figures.get("workload_ns") != FULL_LOAD_NS:
        sys.exit(f"cannot run: the power of {name} covers {figures.get('workload_ns')} ns, not the "
                 f"{FULL_LOAD_NS} ns full-load window")
    rails = {match.group(1): float(value) for key, value in figures.items() if (match := RAIL_FIGURE.match(key))}
    return rails or {"worst": float(figures["ir_drop_pct"])}


def main():
    paths = dict(LEVELS)
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if name not in paths or not path:
            sys.exit("usage: ir_sum.py [wsb_bank=REPORT] [tenby_wsb=REPORT]")
        paths[name] = path

    drops = {name: level_drops(name, path) for name, path in paths.items()}
    for name, rails in drops.items():
        print(f"{name}: " + ", ".join(f"{rail} {value:.3f}%" for rail, value in rails.items()) + " at full load")

    # Rails that one level names and the other does not take the other's worst figure.
    rails = set(drops["wsb_bank"]) | set(drops["tenby_wsb"])
    if "worst" in rails:
        rails = {"worst"}
    failures = 0
    for rail in sorted(rails):
        levels = [drops[name].get(rail, max(drops[name].values())) for name in paths]
        total = SCALE * sum(levels)
        ok = total <= LIMIT_PCT
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {rail}: {SCALE} x ({' + '.join(f'{value:.3f}' for value in levels)}) = "
              f"{total:.3f}% (at most {LIMIT_PCT}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
