"""Drop-in check of a revision implemented afresh (make checks LEVEL=vlsu_900 or vlsu_lp):
its final DEF against the base's.
Die, pins, bank places and the power grid must be the base's exactly. It failed as it should on
a copy of the grade's DEF with one pin moved by one database unit, and on one with a VDD
strap removed."""
import re
import sys


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        sys.exit(f"drop-in: FAIL, no {name} section in {path}")
    return text[start:end]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"drop-in: FAIL, {error}")
    die = re.search(r"^DIEAREA .*;", text, re.M)
    if not die:
        sys.exit(f"drop-in: FAIL, no DIEAREA in {path}")

    pins = {}
    name = None
    for line in section(text, "PINS", path).splitlines():
        match = re.match(r"\s*- (\S+) \+ NET", line)
        if match:
            name = match.group(1)
            pins[name] = []
        elif name:
            pins[name].append(line.strip())

    banks = re.findall(r"- (\S+) fakeregfile_128x64 \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS", path))
    grid = section(text, "SPECIALNETS", path)
    return die.group(0), pins, sorted(banks), grid


base_path, grade_path = sys.argv[1:3]
base_die, base_pins, base_banks, base_grid = read(base_path)
die, pins, banks, grid = read(grade_path)

failures = []
if die != base_die:
    failures.append(f"die {die} is not the base's {base_die}")
moved = sorted(name for name in base_pins if pins.get(name) != base_pins[name])
extra = sorted(set(pins) - set(base_pins))
if moved or extra:
    failures.append(f"{len(moved)} pins differ from the base's and {len(extra)} are new, such as {(moved + extra)[0]}")
if len(base_banks) != 16 or banks != base_banks:
    failures.append(f"bank places differ from the base's ({len(banks)} banks, {len(base_banks)} in the base)")
if grid != base_grid or not base_grid.strip():
    failures.append(f"power grid differs from the base's ({len(grid.splitlines())} lines, {len(base_grid.splitlines())} in the base)")

summary = f"die, {len(base_pins)} pins, {len(base_banks)} banks and {len(base_grid.splitlines())} lines of grid against {base_path}"
if failures:
    print(f"drop-in: FAIL, {'; '.join(failures)}")
    sys.exit(1)
print(f"drop-in: pass, {summary}: the same")
