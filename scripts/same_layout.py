"""Whether two builds of a level give the same layout: the final DEFs equal byte for byte and
the GDS files equal record for record apart from the dates in their library and structure
headers, which the merge stamps. It failed as it should on build/checks/bad/final_xy.gds, a copy
of the base's final GDS with one byte of the first boundary's coordinates changed, and on
build/checks/bad/final_pin.def, a copy of its final DEF with one pin moved by one unit."""
import hashlib
import sys


def gds_records(path):
    data = open(path, "rb").read()
    records = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        kind = data[offset + 2]
        body = data[offset + 4:offset + length]
        # BGNLIB and BGNSTR carry only the modification and access dates
        records.append((kind, b"" if kind in (0x01, 0x05) else body))
        offset += length
    if not records or records[-1][0] != 0x04:
        sys.exit(f"same layout: FAIL, {path} does not end in ENDLIB")
    return records


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


if len(sys.argv) != 5:
    sys.exit("usage: same_layout.py DEF_A GDS_A DEF_B GDS_B")
def_a, gds_a, def_b, gds_b = sys.argv[1:]
try:
    same_def = digest(def_a) == digest(def_b)
    records_a = gds_records(gds_a)
    records_b = gds_records(gds_b)
except OSError as error:
    sys.exit(f"same layout: FAIL, {error}")
same_gds = records_a == records_b
verdict = "pass" if same_def and same_gds else "FAIL"
print(f"same layout: {verdict}, DEF {'equal' if same_def else 'different'} (sha256 {digest(def_b)[:12]}), "
      f"GDS {'equal apart from header dates' if same_gds else 'different'} ({len(records_b)} records)")
sys.exit(0 if verdict == "pass" else 1)
