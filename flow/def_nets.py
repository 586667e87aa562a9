"""Regular nets of a DEF file, for the byte sign ECO."""

import re
import sys

STATEMENT = re.compile(r"\n    - (\S+)[^;]*;")
PATCH = re.compile(r"(M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def fail(message):
    print(f"def_nets: FAIL {message}")
    sys.exit(1)


def statements(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\nNETS (\d+) ;\n(.*?\n)END NETS", text, re.S)
    if not match:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in STATEMENT.finditer("\n" + match.group(2)):
        name = statement.group(1)
        nets[name] = statement.group(0)
    if len(nets) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(nets)}")
    return nets


def routing(statement):
    start = statement.find("+ ROUTED ")
    return "" if start < 0 else statement[start + 2:-1].strip()


def write_patches(def_path, out_path):
    """Write every routing patch as: net layer x1 y1 x2 y2."""
    count = 0
    with open(out_path, "w") as out:
        for name, statement in statements(def_path).items():
            for layer, x, y, dx1, dy1, dx2, dy2 in PATCH.findall(statement):
                x, y = int(x), int(y)
                out.write(f"{{{name}}} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
                count += 1
    print(f"def_nets: {count} patches")


def write_routing(def_path, names_path, out_path):
    """Write the routing of the listed nets, one net to a line: name, then its tokens."""
    nets = statements(def_path)
    with open(names_path) as handle:
        names = handle.read().split("\n")
    with open(out_path, "w") as out:
        for name in filter(None, names):
            if name not in nets:
                fail(f"net {name} is not in {def_path}")
            tokens = routing(nets[name])
            if not tokens:
                fail(f"net {name} has no routing in {def_path}")
            out.write(f"{{{name}}} {{{' '.join(tokens.split())}}}\n")
    print(f"def_nets: routing of {len(list(filter(None, names)))} nets")


def compare(start_path, final_path, routing_path, names_path):
    """Check that only the listed nets changed, each to the routing that was copied in, and list the layers."""
    start = statements(start_path)
    final = statements(final_path)
    routed = read_routing(routing_path)
    with open(names_path) as handle:
        changed = set(filter(None, handle.read().split("\n")))
    failures = []
    layers = set()
    for name, statement in final.items():
        if name in changed:
            if name not in routed or routing(statement).split() != routed[name].split():
                failures.append(f"the routing of {name} differs from the routing that was copied in")
            old = routing(start[name]) if name in start else ""
            for token in (routing(statement) + " " + old).split():
                via = VIA_LAYERS.match(token)
                if re.fullmatch(r"M\d+", token):
                    layers.add(token)
                elif via:
                    layers.add(f"V{via.group(1)}")
        elif name not in start:
            failures.append(f"net {name} is new but not among the changed nets")
        elif routing(statement) != routing(start[name]):
            failures.append(f"net {name} is not among the changed nets, and its routing changed")
    for name in start:
        if name not in final:
            failures.append(f"net {name} was removed")
    for failure in failures:
        print(f"def_nets: FAIL {failure}")
    held = len(final) - len(changed)
    print(f"def_nets: {len(changed)} nets changed, {held} nets kept their routing, layers changed: {', '.join(sorted(layers))}")
    return 1 if failures else 0


def read_routing(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\{(.*?)\} \{(.*)\}\n?", line)
            if not match:
                fail(f"{path}: unparsed line: {line[:80]}")
            nets[match.group(1)] = match.group(2)
    return nets


def via_landings(tokens, layer, via_shapes):
    """Yield (x, y, rect) for each via of a net's routing that has a shape on the layer."""
    for path in re.split(r"\bNEW ", tokens):
        path = re.sub(r"RECT \([^)]*\)", "", path)
        x = y = None
        for match in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|(\S+)", path):
            if match.group(1) is not None:
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
            elif (match.group(3), layer) in via_shapes and x is not None:
                a, b, c, d = via_shapes[(match.group(3), layer)]
                yield x, y, [x + a, y + b, x + c, y + d]


def widen(routing_path, markers_path, out_path, vias_path=None):
    """Stretch the patch of each marker's net across the marker's short side, so that the patch and
    the neighbour face each other at line spacing instead of meeting corner to corner. Where no patch
    meets the marker but one via landing does, a patch over the landing is added and stretched.

    Each marker line: net layer x1 y1 x2 y2, in database units. Each line of VIAS: via layer x1 y1 x2
    y2, the via's shape on that layer relative to its origin.
    """
    nets = read_routing(routing_path)
    patch = re.compile(r"(\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))")
    via_shapes = {}
    if vias_path:
        with open(vias_path) as handle:
            for line in handle:
                if line.strip():
                    via, via_layer, *numbers = line.split()
                    via_shapes[(via, via_layer)] = tuple(map(int, numbers))
    with open(markers_path) as handle:
        markers = [line.split() for line in handle if line.strip()]
    for name, layer, *box in markers:
        x1, y1, x2, y2 = map(int, box)
        if name not in nets:
            fail(f"net {name} of a marker has no routing")
        paths = re.split(r"(?=\bNEW )", nets[name])
        found = []
        for index, path in enumerate(paths):
            words = path.split()
            if len(words) < 2 or words[1] != layer:
                continue
            for text, px, py, a, b, c, d in patch.findall(path):
                px, py = int(px), int(py)
                rect = [px + int(a), py + int(b), px + int(c), py + int(d)]
                if rect[0] <= x2 and rect[2] >= x1 and rect[1] <= y2 and rect[3] >= y1:
                    found.append((index, text, px, py, rect))

        # Add a patch over a via landing that meets the marker
        if not found:
            landings = {(px, py): rect for px, py, rect in via_landings(nets[name], layer, via_shapes)
                        if rect[0] <= x2 and rect[2] >= x1 and rect[1] <= y2 and rect[3] >= y1}
            if len(landings) == 1:
                (px, py), rect = landings.popitem()
                text = f"( {px} {py} ) RECT ( {rect[0] - px} {rect[1] - py} {rect[2] - px} {rect[3] - py} )"
                paths.append(f" NEW {layer} {text}")
                found.append((len(paths) - 1, text, px, py, rect))
                print(f"def_nets: {name} {layer}: patch added over the via at ( {px} {py} )")
        if len(found) != 1:
            fail(f"{len(found)} patches of {name} on {layer} touch the marker at {x1} {y1} {x2} {y2}, 1 expected")
        index, text, px, py, rect = found[0]
        if rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1:
            fail(f"the marker at {x1} {y1} {x2} {y2} lies inside the patch {text} of {name}")
        if x2 - x1 <= y2 - y1:
            if x1 >= rect[2]:
                rect[2] = x2 + 3
            else:
                rect[0] = x1 - 3
        else:
            if y1 >= rect[3]:
                rect[3] = y2 + 3
            else:
                rect[1] = y1 - 3
        new = f"( {px} {py} ) RECT ( {rect[0] - px} {rect[1] - py} {rect[2] - px} {rect[3] - py} )"
        paths[index] = paths[index].replace(text, new, 1)
        nets[name] = "".join(paths)
        print(f"def_nets: {name} {layer}: {text} becomes {new}")
    with open(out_path, "w") as out:
        for name, tokens in nets.items():
            out.write(f"{{{name}}} {{{tokens}}}\n")


def cover(def_path, boxes):
    """Count the M2 wire segments and M2 via landings of regular nets over each box (name x1 y1 x2 y2)."""
    shapes = []
    for statement in statements(def_path).values():
        for path in re.split(r"^ROUTED |\bNEW ", routing(statement))[1:]:
            tokens = path.split()
            path = re.sub(r"RECT \([^)]*\)", "", path)
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", path.replace("*", "-1"))]
            layer = tokens[0]
            resolved = []
            for x, y in points:
                x = resolved[-1][0] if x == -1 and resolved else x
                y = resolved[-1][1] if y == -1 and resolved else y
                resolved.append((x, y))
            if layer == "M2" and len(resolved) >= 2:
                for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
                    shapes.append((min(x1, x2) - 9, min(y1, y2) - 9, max(x1, x2) + 9, max(y1, y2) + 9))
            if re.search(r"\bVIA(12|23)\b", path) and resolved:
                x, y = resolved[-1]
                shapes.append((x - 14, y - 14, x + 14, y + 14))
    for name, x1, y1, x2, y2 in boxes:
        count = sum(1 for a, b, c, d in shapes if a < x2 and c > x1 and b < y2 and d > y1)
        print(f"{name} {count}")


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    if command == "patches" and len(arguments) == 2:
        write_patches(*arguments)
    elif command == "routing" and len(arguments) == 3:
        write_routing(*arguments)
    elif command == "cover" and len(arguments) >= 6 and (len(arguments) - 1) % 5 == 0:
        boxes = [(arguments[i], *map(int, arguments[i + 1:i + 5])) for i in range(1, len(arguments), 5)]
        cover(arguments[0], boxes)
    elif command == "widen" and len(arguments) in (3, 4):
        widen(*arguments)
    elif command == "compare" and len(arguments) == 4:
        sys.exit(compare(*arguments))
    else:
        fail("usage: def_nets.py patches DEF OUT | routing DEF NAMES OUT | widen ROUTING MARKERS OUT [VIAS] | compare START FINAL ROUTING NAMES | cover DEF NAME X1 Y1 X2 Y2 ...")
