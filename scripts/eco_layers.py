"""Which nets a change in metal rerouted and on which layers, from the NETS sections of the
final DEFs before and after it: python3 scripts/eco_layers.py BEFORE.def AFTER.def. Each
routed segment and via of a net is compared as text, and the layers of those that were added
or removed are counted. It failed as it should when given the same DEF twice, and on a copy
of a final DEF without its NETS section."""
import collections
import re
import sys


def nets(path):
    """Net name to its list of routing statements, with the connection list left out."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"eco layers: FAIL, no NETS section in {path}")
    found = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
        pieces = []
        if len(routing) == 2:
            pieces = [piece.strip() for piece in re.split(r"\bNEW\b", routing[1])]
        found[name] = pieces
    return found


if len(sys.argv) != 3:
    sys.exit("usage: eco_layers.py BEFORE.def AFTER.def")
before = nets(sys.argv[1])
after = nets(sys.argv[2])
changed = []
layers = collections.Counter()
for name in sorted(set(before) | set(after)):
    old = collections.Counter(before.get(name, []))
    new = collections.Counter(after.get(name, []))
    if old == new:
        continue
    changed.append(name)
    for piece in (old - new) + (new - old):
        words = piece.split()
        if not words:
            continue
        layers[words[0]] += 1
        # a via at the end of a segment counts under its own name
        for word in words[1:]:
            if "VIA" in word:
                layers["via " + word] += 1
if not changed:
    sys.exit("eco layers: FAIL, no net differs between the two DEFs")
print(f"eco layers: {len(changed)} nets rerouted")
for layer, count in sorted(layers.items()):
    print(f"  {layer:24} {count} segments added or removed")
print("  nets: " + " ".join(changed))
