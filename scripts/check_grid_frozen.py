"""Power grid of an ECO level's final DEF against its frozen start (make checks, ECO levels); it failed as it should on build/checks/bad/final_strap.def, a copy of ECO one's final DEF with one M8 strap of VDD removed."""
import collections
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
STATUSES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE", "ESTCAP"}


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"grid frozen: FAIL, {path} has no {name} section")
    return match.group(1)


def statements(body):
    return [statement.split() for statement in body.split(";") if statement.strip()]


def via_cuts(text, path):
    """Each via of the DEF's VIAS section, by name: its definition and cut layer."""
    vias = {}
    for tokens in statements(section(text, "VIAS", path)):
        if tokens[0] != "-":
            sys.exit(f"grid frozen: FAIL, unparsed via in {path}: {' '.join(tokens[:6])}")
        definition = " ".join(tokens[2:])
        cuts = re.search(r"\+ LAYERS \S+ (\S+) \S+", definition)
        cut = cuts.group(1) if cuts else None
        if not cut:
            layers = set(re.findall(r"\+ RECT (\S+)", definition))
            cut = next((layer for layer in sorted(layers) if layer.startswith("V")), None)
        if not cut:
            sys.exit(f"grid frozen: FAIL, via {tokens[1]} of {path} has no cut layer")
        vias[tokens[1]] = (definition, cut)
    return vias


def point(tokens, index, last):
    """A point ( x y [extension] ) at index, with * taken from the last point."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(" ".join(tokens[index:end + 1]))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y, *values[2:]), end + 1


def special_wiring(path):
    """The special wiring of VDD and VSS: a count of each segment, and wires and vias by layer."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"grid frozen: FAIL, {error}")
    vias = via_cuts(text, path)
    segments = collections.Counter()
    layers = collections.Counter()
    found = set()
    for tokens in statements(section(text, "SPECIALNETS", path)):
        if tokens[0] != "-":
            sys.exit(f"grid frozen: FAIL, unparsed special net in {path}: {' '.join(tokens[:6])}")
        net = tokens[1]
        if net not in NETS:
            continue
        found.add(net)
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        status = None
        segment = None
        last = (0, 0)
        try:
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and tokens[index + 1] in STATUSES or token == "NEW":
                    if segment:
                        segments[(net, *segment)] += 1
                    if token == "+":
                        status = tokens[index + 1]
                        index += 2
                        if status == "SHIELD":
                            status += " " + tokens[index]
                            index += 1
                    else:
                        index += 1
                    segment = [status, tokens[index], tokens[index + 1]]
                    layer = tokens[index]
                    index += 2
                elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK") and segment:
                    segment.append(" ".join(tokens[index + 1:index + 3]))
                    index += 3
                elif token == "+" and tokens[index + 1] in NET_ATTRIBUTES:
                    if segment:
                        segments[(net, *segment)] += 1
                    segment = None
                    index += 3
                elif token == "(" and segment:
                    place, index = point(tokens, index, last)
                    if any(isinstance(item, tuple) for item in segment):
                        layers[("wire", layer)] += 1
                    segment.append(place)
                    last = place[:2]
                elif token == "RECT" and segment:
                    end = tokens.index(")", index)
                    segment.append("RECT " + " ".join(tokens[index + 2:end]))
                    index = end + 1
                elif token in ("MASK", "VIRTUAL") and segment:
                    segment.append(" ".join(tokens[index:index + 2]))
                    index += 2
                elif token == "DO" and segment:
                    segment.append(" ".join(tokens[index:index + 7]))
                    index += 7
                elif token in vias and segment:
                    definition, cut = vias[token]
                    segment.append(definition)
                    layers[("via", cut)] += 1
                    index += 1
                else:
                    raise ValueError(" ".join(tokens[index:index + 6]))
        except (ValueError, IndexError) as error:
            sys.exit(f"grid frozen: FAIL, unparsed special wiring of {net} in {path}: {error}")
        if segment:
            segments[(net, *segment)] += 1
    missing = [net for net in NETS if net not in found]
    if missing or not segments:
        sys.exit(f"grid frozen: FAIL, {path} has no special wiring of {', '.join(missing) or 'VDD and VSS'}")
    return segments, layers


def shown(segment):
    net, status, layer, width, *rest = segment
    return f"{net} {layer} {width} " + " ".join(str(item) for item in rest)[:80]


config = sys.argv[1]
with open(config, "rb") as file:
    settings = tomllib.load(file)
final = settings.get("files", {}).get("def")
start = settings.get("frozen", {}).get("start")
if not final or not start or not start.endswith(".def"):
    sys.exit(f"grid frozen: FAIL, {config} names no final DEF ([files] def) and start DEF ([frozen] start)")

start_segments, start_layers = special_wiring(start)
final_segments, final_layers = special_wiring(final)

for kind, layer in sorted(start_layers.keys() | final_layers.keys(), key=lambda key: (key[1][1:].zfill(2), key[0] != "wire")):
    print(f"{kind:5} {layer:3} {start_layers[(kind, layer)]:8} at the start {final_layers[(kind, layer)]:8} at the end")

removed = start_segments - final_segments
added = final_segments - start_segments
wires = sum(count for (kind, layer), count in final_layers.items() if kind == "wire")
cuts = sum(count for (kind, layer), count in final_layers.items() if kind == "via")
layer_names = sorted({layer for kind, layer in final_layers}, key=lambda layer: (layer[0], layer[1:].zfill(2)))
if removed or added:
    example = shown(next(iter(removed or added)))
    print(f"grid frozen: FAIL, {sum(removed.values())} segments of VDD and VSS missing from {final} "
          f"and {sum(added.values())} added, against {start}, such as {example}")
    sys.exit(1)
print(f"grid frozen: pass, VDD and VSS in {final} as in {start}: {sum(final_segments.values())} segments, "
      f"{wires} wires and {cuts} vias on {' '.join(layer_names)}")
