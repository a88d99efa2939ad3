#!/usr/bin/env python3
import re
import sys


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
    return widths


def rect_path(layer, x1, y1, x2, y2):
    # A rectangle as a special path with flush ends. Its width must be even so
    # that the centre line stays on the grid, so a rectangle that is odd in
    # both directions is written as two overlapping ones.
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    across = []
    if (y2 - y1) % 2 == 0 and y2 > y1:
        y = (y1 + y2) // 2
        across.append((y2 - y1, f"{layer} {y2 - y1} ( {x1} {y} 0 ) ( {x2} {y} 0 )"))
    if (x2 - x1) % 2 == 0 and x2 > x1:
        x = (x1 + x2) // 2
        across.append((x2 - x1, f"{layer} {x2 - x1} ( {x} {y1} 0 ) ( {x} {y2} 0 )"))
    if across:
        return [min(across)[1]]
    if y2 - y1 > 1:
        return rect_path(layer, x1, y1, x2, y2 - 1) + rect_path(layer, x1, y1 + 1, x2, y2)
    raise ValueError(f"rectangle {x1} {y1} {x2} {y2} on {layer} cannot be written")


def routing_shapes(tokens, widths, rules, rule):
    # Regular wiring (DEF 5.8 NETS) to flush-ended rectangles and vias.
    shapes = []
    i = 0
    while i < len(tokens):
        if i > 0:
            if tokens[i] != "NEW":
                raise ValueError(f"unexpected routing word {tokens[i]}")
            i += 1
        layer = tokens[i]
        i += 1
        width = widths[layer]
        if rule and not (i < len(tokens) and tokens[i] == "TAPER"):
            width = rules[rule].get(layer, width)
        if i < len(tokens) and tokens[i] == "TAPER":
            i += 1
        points = []
        x = y = None
        while i < len(tokens) and tokens[i] != "NEW":
            word = tokens[i]
            if word == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, ext))
                i = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                shapes += rect_path(layer, x + dx1, y + dy1, x + dx2, y + dy2)
                i += 7
            elif re.fullmatch(r"VIA\d\d\w*", word):
                if i + 1 < len(tokens) and tokens[i + 1] not in ("NEW",):
                    raise ValueError(f"wiring continues after via {word}")
                shapes.append(f"{layer} 0 ( {x} {y} ) {word}")
                i += 1
            else:
                raise ValueError(f"unexpected routing word {word}")
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            half = width // 2
            if ya == yb:
                left, right = ((xa, ea), (xb, eb)) if xa <= xb else ((xb, eb), (xa, ea))
                shapes += rect_path(layer, left[0] - left[1], ya - half, right[0] + right[1], ya + half)
            elif xa == xb:
                low, high = ((ya, ea), (yb, eb)) if ya <= yb else ((yb, eb), (ya, ea))
                shapes += rect_path(layer, xa - half, low[0] - low[1], xa + half, high[0] + high[1])
            else:
                raise ValueError("diagonal wire")
    return shapes


def split_records(lines):
    records = []
    current = []
    for line in lines:
        if not current and not line.strip().startswith("- "):
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            records.append(" ".join(current).split())
            current = []
    if current:
        raise ValueError("net record without its closing semicolon")
    return records


def main():
    def_in, def_out, tech_lef, target_file = sys.argv[1:5]
    targets = set(open(target_file).read().split())
    text = open(def_in).read().split("\n")
    units = next(int(line.split()[3]) for line in text if line.startswith("UNITS DISTANCE MICRONS"))
    widths = layer_widths(tech_lef, units)

    start = {}
    for number, line in enumerate(text):
        for section in ("NONDEFAULTRULES", "SPECIALNETS", "NETS"):
            if line.startswith(section + " "):
                start[section] = number
            if line.startswith("END " + section):
                start["END " + section] = number
    for section in ("SPECIALNETS", "NETS"):
        if section not in start or "END " + section not in start:
            raise SystemExit(f"{def_in}: no {section} section")

    rules = {}
    if "NONDEFAULTRULES" in start:
        name = None
        for line in text[start["NONDEFAULTRULES"] + 1:start["END NONDEFAULTRULES"]]:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                rules[name] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[name][words[2]] = int(words[words.index("WIDTH") + 1])

    special = split_records(text[start["SPECIALNETS"] + 1:start["END SPECIALNETS"]])
    nets = split_records(text[start["NETS"] + 1:start["END NETS"]])

    held = []
    kept = []
    found = set()
    parsed = []
    for words in nets:
        name = words[1]
        plus = words.index("+") if "+" in words else len(words) - 1
        connections = " ".join(words[2:plus])
        attributes = {}
        routing = []
        i = plus
        while i < len(words) and words[i] != ";":
            key = words[i + 1]
            j = i + 2
            while j < len(words) and words[j] not in ("+", ";"):
                j += 1
            if key == "ROUTED":
                routing = words[i + 2:j]
            elif key in ("USE", "NONDEFAULTRULE"):
                attributes[key] = words[i + 2]
            else:
                raise ValueError(f"net {name}: attribute {key} not handled")
            i = j
        shapes = routing_shapes(routing, widths, rules, attributes.get("NONDEFAULTRULE")) if routing else []
        parsed.append((name, connections, attributes, routing, shapes))

    for name, connections, attributes, routing, shapes in parsed:
        use = f" + USE {attributes['USE']}" if "USE" in attributes else ""
        rule = f" + NONDEFAULTRULE {attributes['NONDEFAULTRULE']}" if "NONDEFAULTRULE" in attributes else ""
        if name in targets:
            found.add(name)
            kept.append(f"- {name} {connections}{use}{rule} ;")
            continue
        record = f"- {name} {connections}"
        if shapes:
            record += "\n  + ROUTED " + "\n  NEW ".join(shapes)
        held.append(record + f"{use} ;")
    missing = targets - found
    if missing:
        raise SystemExit(f"nets not in {def_in}: {' '.join(sorted(missing))}")

    with open(def_out, "w") as out:
        out.write("\n".join(text[:start["SPECIALNETS"]]) + "\n")
        out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
        out.write("\n".join(text[start["SPECIALNETS"] + 1:start["END SPECIALNETS"]]) + "\n")
        out.write("\n".join(held) + "\n")
        out.write("END SPECIALNETS\n")
        out.write("\n".join(text[start["END SPECIALNETS"] + 1:start["NETS"]]) + "\n")
        out.write(f"NETS {len(kept)} ;\n")
        out.write("\n".join(kept) + "\n")
        out.write("\n".join(text[start["END NETS"]:]))
    print(f"held as special nets: {len(held)}; left to route: {len(found)} ({' '.join(sorted(found))})")


if __name__ == "__main__":
    main()
