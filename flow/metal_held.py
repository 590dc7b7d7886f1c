#!/usr/bin/env python3
"""usage: metal_held.py held TECH.lef FULL.def DIRTY.txt HELD.def
       metal_held.py wires ROUTED.def DIRTY.txt WIRES.txt

held: every net of FULL.def that is not listed in DIRTY.txt becomes special
wiring, so that a router takes its shapes as fixed and routes the listed nets
alone. wires: the routing of the listed nets in ROUTED.def, one command a line
for the database's wire encoder.
"""
import re
import sys


def records(lines):
    # one DEF record, from its '- ' line to its closing ';'
    record = []
    for line in lines:
        record.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(record)
            record = []
    if record:
        raise SystemExit("a record has no closing ';': " + record[0][:80])


def layer_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths and len(words) == 3:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def route_parts(text):
    # '+ ROUTED M2 ( x y ) ( * y ) VIA23 NEW M3 ...' into one list of words a part
    match = re.search(r"\+ ROUTED (.*?)(?= \+ (?!ROUTED)[A-Z]| ;$|$)", text)
    if not match:
        return []
    return [part.split() for part in re.split(r" NEW ", match.group(1))]


def points_and_rest(words):
    # a part's points, with '*' taken from the point before, and what follows them
    points = []
    index = 1
    rest = []
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if rest and rest[0] == "RECT":
                rest.append(values)
            else:
                x = points[-1][0] if values[0] == "*" and points else int(values[0])
                y = points[-1][1] if values[1] == "*" and points else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
            index = end + 1
        else:
            rest.append(words[index])
            index += 1
    return words[0], points, rest


def held(tech_lef, full_def, dirty_file, held_def):
    widths = layer_widths(tech_lef)
    dirty = set(open(dirty_file).read().split())
    rule_widths = {}
    with open(full_def) as design:
        lines = design.readlines()

    # non-default rule widths
    in_rules = False
    rule = None
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            in_rules = True
        elif line.startswith("END NONDEFAULTRULES"):
            in_rules = False
        elif in_rules:
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                rule_widths[rule] = {}
            elif words[:2] == ["+", "LAYER"]:
                rule_widths[rule][words[2]] = int(words[4])

    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index(next(line for line in lines if line.startswith("END NETS")))
    special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
    special_end = lines.index(next(line for line in lines if line.startswith("END SPECIALNETS")))
    if not special_start < special_end < start < end:
        raise SystemExit(f"{full_def}: SPECIALNETS must come before NETS")

    kept = []
    made = []
    found = set()
    for text in records(lines[start + 1:end]):
        name = text.split()[1]
        connections = re.match(r"- \S+((?: \( [^)]* \))*)", text).group(1)
        use = re.search(r"\+ USE (\S+)", text)
        use_text = f" + USE {use.group(1)}" if use else ""
        if name in dirty:
            found.add(name)
            kept.append(f"    - {name}{connections}{use_text} ;\n")
            continue
        ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        wiring = []
        rects = []
        for words in route_parts(text):
            # a tapered part of a non-default net has the layer's own width
            taper = "TAPER" in words
            layer, points, rest = points_and_rest([word for word in words if word != "TAPER"])
            width = rule_widths[ndr.group(1)][layer] if ndr and not taper else widths[layer]
            if rest[:1] == ["RECT"]:
                x, y, _ = points[0]
                dx1, dy1, dx2, dy2 = (int(value) for value in rest[1])
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                continue
            if any(word not in vias_known(lines) for word in rest):
                raise SystemExit(f"net {name}: unknown words {rest} in {' '.join(words)}")
            half = width // 2
            text_points = " ".join(f"( {x} {y} {half if ext is None else ext} )" for x, y, ext in points)
            wiring.append(f"{layer} {width} {text_points} {' '.join(rest)}".rstrip())
        routed = (" + ROUTED " + " NEW ".join(wiring)) if wiring else ""
        extra = (" " + " ".join(rects)) if rects else ""
        made.append(f"    - {name}{connections}{use_text}{routed}{extra} ;\n")
    missing = dirty - found
    if missing:
        raise SystemExit(f"{len(missing)} listed nets are not in {full_def}, such as {sorted(missing)[0]}")

    old_special = lines[special_start + 1:special_end]
    count = int(lines[special_start].split()[1]) + len(made)
    with open(held_def, "w") as out:
        out.writelines(lines[:special_start])
        out.write(f"SPECIALNETS {count} ;\n")
        out.writelines(old_special)
        out.writelines(made)
        out.writelines(lines[special_end:start])
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[end:])


_vias = None


def vias_known(lines):
    global _vias
    if _vias is None:
        _vias = set()
        in_vias = False
        for line in lines:
            if line.startswith("VIAS"):
                in_vias = True
            elif line.startswith("END VIAS"):
                break
            elif in_vias and line.strip().startswith("- "):
                _vias.add(line.split()[1])
        _vias |= {"VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}
    return _vias


def wires(routed_def, dirty_file, wires_file):
    dirty = set(open(dirty_file).read().split())
    with open(routed_def) as design:
        lines = design.readlines()
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index(next(line for line in lines if line.startswith("END NETS")))
    found = set()
    with open(wires_file, "w") as out:
        for text in records(lines[start + 1:end]):
            name = text.split()[1]
            if name not in dirty:
                raise SystemExit(f"{routed_def}: net {name} is routed but not listed")
            parts = route_parts(text)
            if not parts and len(re.findall(r"\( ", text.split("+")[0])) > 1:
                raise SystemExit(f"{routed_def}: net {name} has no routing")
            found.add(name)
            out.write(f"net {name}\n")
            for words in parts:
                if "TAPER" in words:
                    raise SystemExit(f"{routed_def}: net {name} has a tapered part, which the encoder does not take")
                layer, points, rest = points_and_rest(words)
                out.write(f"path {layer}\n")
                if rest[:1] == ["RECT"]:
                    x, y, ext = points[0]
                    out.write(f"point {x} {y}\n")
                    out.write("rect " + " ".join(rest[1]) + "\n")
                    continue
                for x, y, ext in points:
                    out.write(f"point {x} {y}" + (f" {ext}" if ext is not None else "") + "\n")
                for word in rest:
                    out.write(f"via {word}\n")
    if found != dirty:
        raise SystemExit(f"{len(dirty - found)} listed nets are missing from {routed_def}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["held"] and len(sys.argv) == 6:
        held(*sys.argv[2:])
    elif sys.argv[1:2] == ["wires"] and len(sys.argv) == 5:
        wires(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
