#!/bin/sh
# Copy of the frozen RTL with the ECO patches up to LEVEL applied, and its design description.
# The 900 MHz grade (vlsu_900) takes the ECO revision's RTL at its own period and constraints,
# and the low-power revision (vlsu_lp) the ECO revision's RTL with gated bank clocks, to which
# vlsu_lp_eco3 adds configuration bit 9.
# Files are rewritten only where their content changes, so stamps downstream stay valid.
level=$1
case "$level" in
  eco1) patches="eco/eco1.patch"; revision=1 ;;
  eco2) patches="eco/eco1.patch eco/eco2.patch"; revision=2 ;;
  vlsu_900) patches="eco/eco1.patch eco/eco2.patch"; revision=2 ;;
  vlsu_lp) patches="eco/eco1.patch eco/eco2.patch eco/lp.patch"; revision=2 ;;
  vlsu_lp_eco3) patches="eco/eco1.patch eco/eco2.patch eco/lp.patch eco/eco3.patch"; revision=3
    bench_patch=eco/eco3_bench.patch ;;
  *) echo "FAIL unknown ECO level '$level'"; exit 1 ;;
esac
out=build/$level
work=$out/work
rm -rf "$work"
mkdir -p "$work" "$out/rtl" || exit 1
cp -r rtl "$work/rtl" || exit 1
for patch in $patches; do
  patch -s -p1 -d "$work" < "$patch" || { echo "FAIL $patch does not apply"; exit 1; }
done
find "$work/rtl" -name '*.orig' -delete
rsync -rc --delete "$work/rtl/" "$out/rtl/" || exit 1

# bench: the locked one, or a copy with the level's own tests
if [ -n "$bench_patch" ]; then
  test -f "$bench_patch" || { echo "FAIL $bench_patch is missing"; exit 1; }
  mkdir -p "$out/tb" || exit 1
  cp -r tb "$work/tb" || exit 1
  patch -s -p1 -d "$work" < "$bench_patch" || { echo "FAIL $bench_patch does not apply"; exit 1; }
  find "$work/tb" -name '*.orig' -delete
  rsync -rc --delete "$work/tb/" "$out/tb/" || exit 1
fi
rm -rf "$work"

# design description: the base's, with the patched files and the bench's revision
python3 - "$level" "$revision" "$bench_patch" <<'PY' || exit 1
import json, sys
level, revision, bench_patch = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open("design.json"))
design["files"] = [f"build/{level}/rtl/" + name.split("/", 1)[1] for name in design["files"]]
if bench_patch:
    design["bench"]["files"] = [f"build/{level}/tb/" + name.split("/", 1)[1] for name in design["bench"]["files"]]
design["bench"]["defines"] = [f"VLSU_REVISION={revision}"]
if level == "vlsu_900":
    design["clocks"][0]["period_ns"] = 1.111
    design["clocks"][0]["target_ns"] = 1.111
    design["flow"]["sdc"] = ["constraints/vlsu_900_func.sdc"]
text = json.dumps(design, indent=2) + "\n"
path = f"build/{level}/design.json"
try:
    old = open(path).read()
except FileNotFoundError:
    old = None
if old != text:
    open(path, "w").write(text)
PY
echo "$level: RTL with $patches${bench_patch:+, bench with $bench_patch}"
