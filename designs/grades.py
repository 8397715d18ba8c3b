#!/usr/bin/env python3
# ============================================================================
# grades.py : writes the 1 GHz grade's design descriptions
# ============================================================================
"""Write designs/NAME_g1000.json from designs/NAME.json for each revision.

The 1 GHz grade signs the same sources and layouts as the 850 MHz grade, so
its descriptions differ only in the core_clk period and target. With --check
the files are compared, not written, and any difference fails.
"""

import json
import sys
from pathlib import Path

REVISIONS = ["edh_lane", "edh_lane_eco", "edh_lane_mask",
             "grapnel_edh", "grapnel_edh_eco", "grapnel_edh_mask"]
CORE_CLOCKS = {"clk", "core_clk"}
PERIOD_NS = 1.0


def grade(source: dict) -> dict:
    design = json.loads(json.dumps(source))
    clocks = [c for c in design["clocks"] if c["port"] in CORE_CLOCKS]
    if len(clocks) != 1:
        raise SystemExit(f"expected one core clock, found {len(clocks)}")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return design


def main() -> int:
    check = sys.argv[1:] == ["--check"]
    folder = Path(__file__).resolve().parent
    stale = []
    for name in REVISIONS:
        text = json.dumps(grade(json.loads((folder / f"{name}.json").read_text())), indent=2) + "\n"
        target = folder / f"{name}_g1000.json"
        if check:
            if not target.exists() or target.read_text() != text:
                stale.append(target.name)
        else:
            target.write_text(text)
    if stale:
        print("FAIL design descriptions differ from designs/grades.py: " + ", ".join(stale))
        return 1
    print(f"{'PASS' if check else 'wrote'} {len(REVISIONS)} design descriptions of the 1 GHz grade")
    return 0


if __name__ == "__main__":
    sys.exit(main())
