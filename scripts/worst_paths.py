"""Worst endpoints of a sign-off run, for its run record: the ten worst setup endpoints in
func at SS, the ten worst hold endpoints at FF in each mode, each with its start point and
the unit it belongs to, and the slack of the scalar check's compare and reduction (C2, the
verdict register's data input). It reads the slack table that the sign-off command's timing
check writes (timing/MODE/CORNER/sta.tsv) and prints reStructuredText tables. It failed as it
should on a folder without those tables."""
import sys
from pathlib import Path

UNITS = [("u_order.", "ordering"), ("u_mirror.", "mirror"), ("u_extent.", "extent"),
         ("u_cmd_queue.", "command queue"), ("u_line_gen.", "line generator"),
         ("u_l2_if.", "L2 interface"), ("u_load_buf.", "load line buffer"),
         ("u_store_buf.", "store line buffer"), ("u_load_align.", "load align"),
         ("u_store_align.", "store align"), ("u_rf_if.", "register file interface")]


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return "port" if "/" not in name else "top"


def slacks(folder, mode, corner, kind):
    table = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"worst paths: FAIL, {table} is missing")
    side = "max" if kind == "setup" else "min"
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == side and fields[2] == kind:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"worst paths: FAIL, no {kind} slacks in {table}")
    return sorted(rows)


def table(title, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    print("   * - Slack (ps)\n     - Start\n     - End\n     - Unit of the end")
    for slack, end, start in rows:
        print(f"   * - {slack:.1f}\n     - ``{start}``\n     - ``{end}``\n     - {unit(end)}")
    print()


if len(sys.argv) != 2:
    sys.exit("usage: worst_paths.py SIGNOFF_OUTPUT_FOLDER")
folder = sys.argv[1]
setup = slacks(folder, "func", "SS", "setup")
table("Worst setup endpoints, func, SS", setup[:10])
for mode in ("func", "shift"):
    table(f"Worst hold endpoints, {mode}, FF", slacks(folder, mode, "FF", "hold")[:10])
compare = [row for row in setup if row[1].startswith("u_order.verdict_stall") and row[1].endswith("/D")]
if not compare:
    sys.exit("worst paths: FAIL, no setup slack at the verdict register's data input")
slack, end, start = compare[0]
print(f"C2 (scalar compare and reduction to the verdict), func, SS: {slack:.1f} ps, from ``{start}``")
