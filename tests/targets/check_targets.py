# ============================================================================
# check_targets.py : block targets that sign-off does not measure
# ============================================================================

import csv
import json
import os
import pathlib
import re
import subprocess
import sys

import odb

LANES = 5
UTILIZATION_CHECK = "tests/floorplan_check/check_floorplan.tcl"
TOP_TARGETS = "flow/grapnel_edh/targets.tcl"

SLVT_LIMIT_PCT = 35.0
LEVEL_IR_LIMIT_PCT = 1.5
BLOCK_IR_LIMIT_PCT = 3.0
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST_PS = 30.0

passed = 0
failed = 0


def result(ok, item, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {item:<28} {detail}")


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise SystemExit(f"targets check: {name} is not set")
    return value


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def logic_cells(block):
    """Standard cells, without macros, taps, fillers and decaps."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock()
            and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]


out_dir = pathlib.Path(setting("TARGETS_OUT"))
out_dir.mkdir(parents=True, exist_ok=True)

# ============================================================================
# Utilization over the L
# ============================================================================
# The top's floorplan database with each lane counted as its own cells and
# SRAMs after placement. The floorplan check measures it, so it is called
# here and only its utilization items are read. A revision built on the
# routed databases (LANE_REVISION_ODB) has no floorplan or placement of its
# own: it is measured on the base's, with the lane's logic area changed by
# what the revision's final database adds over the base's.
area_file = os.environ.get("LANE_AREA_FILE", "")
missing = [path for path in (setting("TOP_FLOORPLAN_ODB"), setting("LANE_PLACED_ODB")) if not os.path.isfile(path)]
if missing:
    result(False, "utilization", f"missing {', '.join(missing)}")
else:
    if not area_file:
        lane = read_block(os.environ["LANE_PLACED_ODB"])
        dbu = lane.getDbUnitsPerMicron()
        content = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                      for inst in lane.getInsts() if inst.getMaster().getType() != "CORE_SPACER") / dbu ** 2
        source = os.environ["LANE_PLACED_ODB"]
        # A revision made on the routed base adds to the base's placed lane
        # the logic area by which its final database differs from the base's
        revision = os.environ.get("LANE_REVISION_ODB", "")
        if revision:
            base_final = setting("LANE_BASE_FINAL_ODB")
            absent = [path for path in (revision, base_final) if not os.path.isfile(path)]
            if absent:
                result(False, "utilization", f"missing {', '.join(absent)}")
                raise SystemExit(1)
            areas = []
            for path in (base_final, revision):
                block = read_block(path)
                areas.append(sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                                 for inst in logic_cells(block)) / block.getDbUnitsPerMicron() ** 2)
            delta = areas[1] - areas[0]
            content += delta
            source += f" and {delta:+.3f} um2 of logic from {base_final} to {revision}"
            print(f"NOTE {'revision area':<28} {delta:+.3f} um2 a lane of logic over the base's final database")
        area_file = str(out_dir / "edh_lane.area.tcl")
        pathlib.Path(area_file).write_text(
            f"# Written by tests/targets/check_targets.py from {source}\n"
            f"set content_area(edh_lane) {content:.3f}\n")
    run = subprocess.run(
        ["openroad", "-no_init", "-exit", UTILIZATION_CHECK],
        env=dict(os.environ, CHECK_ODB=os.environ["TOP_FLOORPLAN_ODB"], CHECK_LEVEL="grapnel_edh",
                 CHECK_TARGETS=TOP_TARGETS, CHECK_BLOCK_AREA=area_file),
        capture_output=True, text=True, timeout=600)
    (out_dir / "floorplan_check.log").write_text(run.stdout + run.stderr)
    lines = {match.group(2): (match.group(1) == "PASS", match.group(3))
             for match in re.finditer(r"^(PASS|FAIL) (block contents|utilization)\s+(.*)$", run.stdout, re.M)}
    if set(lines) != {"block contents", "utilization"}:
        result(False, "utilization", f"the floorplan check gave no utilization (see {out_dir}/floorplan_check.log)")
    else:
        contents_ok, contents = lines["block contents"]
        ok, detail = lines["utilization"]
        result(ok and contents_ok, "utilization", detail if contents_ok else contents)

# ============================================================================
# SLVT share
# ============================================================================
# Instances whose master ends in _SL, over every logic cell, at each level
# and over the whole block with its five lanes.
counts = {}
for level, variable in (("edh_lane", "LANE_FINAL_ODB"), ("grapnel_edh", "TOP_FINAL_ODB")):
    path = setting(variable)
    if not os.path.isfile(path):
        result(False, f"slvt {level}", f"missing {path}")
        continue
    cells = logic_cells(read_block(path))
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    counts[level] = (slvt, len(cells))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    result(share <= SLVT_LIMIT_PCT, f"slvt {level}",
           f"{share:.1f} % ({slvt} of {len(cells)} cells, at most {SLVT_LIMIT_PCT:.0f} %)")
if len(counts) == 2:
    slvt = LANES * counts["edh_lane"][0] + counts["grapnel_edh"][0]
    total = LANES * counts["edh_lane"][1] + counts["grapnel_edh"][1]
    share = 100.0 * slvt / total
    result(share <= SLVT_LIMIT_PCT, "slvt block",
           f"{share:.1f} % ({slvt} of {total} cells in {LANES} lanes and the top, at most {SLVT_LIMIT_PCT:.0f} %)")
else:
    result(False, "slvt block", "needs both levels")

# ============================================================================
# Port registers across the levels
# ============================================================================
# Each register behind a stream port, measured flat, must lie within 5% of
# the period or 30 ps, whichever is larger, of the mean core_clk arrival.
# The functional tables must have been timed at this run's grade, so that
# flat timing of the other grade is never judged against its bar.
grade_period_ps = float(setting("EDH_PERIOD_PS"))
flat_dir = pathlib.Path(setting("FLAT_DIR"))
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        item = f"port skew {mode} {corner}"
        table = flat_dir / f"{mode}_{corner}_port_clock.tsv"
        if not table.is_file():
            result(False, item, f"missing {table}")
            continue
        with open(table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            result(False, item, f"{table} lists no port register")
            continue
        unclocked = [row["register"] for row in rows if row["arrival_ps"] == "none"]
        if unclocked:
            result(False, item, f"{len(unclocked)} port registers without a clock arrival, first {unclocked[0]}")
            continue
        periods = {float(row["period_ps"]) for row in rows}
        if len(periods) != 1 or (mode == "func" and periods != {grade_period_ps}):
            result(False, item, f"{table} is timed at {', '.join(f'{p:.1f}' for p in sorted(periods))} ps, "
                                f"the grade's period is {grade_period_ps:.1f} ps")
            continue
        mean = float(rows[0]["mean_ps"])
        bar = max(PORT_SKEW_SHARE * float(rows[0]["period_ps"]), PORT_SKEW_LEAST_PS)
        offsets = sorted(((abs(float(row["arrival_ps"]) - mean), row["register"]) for row in rows), reverse=True)
        over = sum(offset > bar for offset, _ in offsets)
        worst, register = offsets[0]
        result(over == 0, item,
               f"mean {mean:.1f} ps, worst {worst:.1f} ps off at {register}, "
               f"{over} of {len(rows)} over {bar:.1f} ps")
        places = {}
        for row in rows:
            place = row["register"].split("/")[0] if "/" in row["register"] else "top"
            places.setdefault(place, []).append(float(row["arrival_ps"]) - mean)
        for place, offsets in sorted(places.items()):
            print(f"     {place:<23} {len(offsets):4d} registers, {min(offsets):7.1f} to {max(offsets):7.1f} ps from the mean")

# ============================================================================
# IR drop of the two levels
# ============================================================================
drops = {}
for level, variable in (("edh_lane", "LANE_SIGNOFF_REPORT"), ("grapnel_edh", "TOP_SIGNOFF_REPORT")):
    path = setting(variable)
    try:
        with open(path) as handle:
            drops[level] = float(json.load(handle)["figures"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        result(False, f"ir drop {level}", f"no ir_drop_pct from {path} ({error.__class__.__name__}: {error})")
        continue
    result(drops[level] <= LEVEL_IR_LIMIT_PCT, f"ir drop {level}",
           f"{drops[level]:.2f} % (at most {LEVEL_IR_LIMIT_PCT} %)")
if len(drops) == 2:
    total = sum(drops.values())
    result(total <= BLOCK_IR_LIMIT_PCT, "ir drop lane and top", f"{total:.2f} % (at most {BLOCK_IR_LIMIT_PCT} %)")
else:
    result(False, "ir drop lane and top", "needs both levels")

# ============================================================================
# Clock-path slew
# ============================================================================
# Applies only where an SDC limits the slew on clock paths. No measurement
# of it is written yet, so such a limit fails here until one is.
constraints = pathlib.Path(setting("CONSTRAINTS_DIR"))
sdc_files = sorted(constraints.glob("*.sdc"))
limited = [str(path) for path in sdc_files
           if re.search(r"^\s*set_max_transition\b.*-clock_path", path.read_text(), re.M)]
if not sdc_files:
    result(False, "clock-path slew", f"no SDC in {constraints}")
elif limited:
    result(False, "clock-path slew", f"a clock-path slew limit is set in {', '.join(limited)}, which this check does not measure")
else:
    print(f"N/A  {'clock-path slew':<28} no SDC in {constraints} sets set_max_transition -clock_path, "
          f"so the clock-pin slew is held only by sign-off's own 60 ps limit")

print(f"targets check: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
