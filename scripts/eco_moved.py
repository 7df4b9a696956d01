"""Share of the start database's instances that an ECO moved or removed, from the figures of
sign-off's frozen check, against the 2% that an ECO may move (make signoff, ECO levels).
It failed as it should on a copy of a report whose cells_moved was raised to 2,000."""
import json
import re
import sys

LIMIT_PCT = 2.0


def fail(text):
    print(f"ECO moves: FAIL, {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: eco_moved.py REPORT_JSON START_DEF")
report_path, start_def = sys.argv[1:]
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")

frozen = report.get("checks", {}).get("frozen")
if not frozen or frozen.get("status") not in ("pass", "fail"):
    fail(f"the frozen check did not run in {report_path}")
figures = frozen.get("figures", {})
missing = [name for name in ("cells_moved", "cells_removed") if name not in figures]
if missing:
    fail(f"the frozen check gives no {', '.join(missing)}")

# Instances of the start database that carry function or are taps; fillers are left out,
# since the ECO takes them out and places them again.
count = 0
in_components = False
try:
    for line in open(start_def):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and not match.group(1).startswith("FILLER"):
                count += 1
except OSError as error:
    fail(f"cannot read {start_def}: {error}")
if count == 0:
    fail(f"no instances read from {start_def}")

def value(name):
    figure = figures[name]
    return figure["value"] if isinstance(figure, dict) else figure


moved = value("cells_moved")
removed = value("cells_removed")
changed = moved + removed
share = 100.0 * changed / count
verdict = "pass" if share <= LIMIT_PCT else "FAIL"
print(f"ECO moves: {verdict}, {moved} moved and {removed} removed "
      f"of {count} instances ({share:.2f}%), limit {LIMIT_PCT}%")
sys.exit(0 if verdict == "pass" else 1)
