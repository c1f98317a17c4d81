"""DEF wiring for the top's ECO: held nets as special wires, and the routed patch."""

import argparse
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def tech_layers(lef_path):
    """Default width and kind of each layer of the tech LEF, in DEF units."""
    units = 1000
    layers = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) > 2:
                units = int(words[2])
            elif words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {"type": None, "width": None}
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "WIDTH" and layers[name]["width"] is None:
                layers[name]["width"] = round(float(words[1]) * units)
            elif name and words == ["END", name]:
                name = None
    return layers


def sections(lines):
    """Line ranges of the DEF's sections, by keyword."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS") \
                and len(words) == 3:
            found[words[0]] = [index, None]
        elif words[0] == "END" and len(words) == 2 and words[1] in found:
            found[words[1]][1] = index
    return found


def statements(lines, start, end):
    """Each '- name ... ;' statement of a section, as one token list."""
    tokens = []
    for line in lines[start + 1:end]:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        sys.exit(f"eco_def: unterminated statement {' '.join(tokens[:3])}")


def via_layers(lines, found, layers):
    """The metal layers of each via of the DEF's own VIAS section."""
    vias = {}
    if "VIAS" in found:
        for tokens in statements(lines, *found["VIAS"]):
            metals = []
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                metals = [tokens[at + 1], tokens[at + 3]]
            else:
                for at, token in enumerate(tokens):
                    if token == "RECT" and layers.get(tokens[at + 1], {}).get("type") == "ROUTING":
                        if tokens[at + 1] not in metals:
                            metals.append(tokens[at + 1])
            vias[tokens[1]] = metals
    return vias


def lef_vias(lef_path, layers):
    """The metal layers of each fixed via of the tech LEF."""
    vias = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words and words[0] == "LAYER" and layers.get(words[1], {}).get("type") == "ROUTING":
                if words[1] not in vias[name]:
                    vias[name].append(words[1])
            elif name and words == ["END", name]:
                name = None
    return vias


def rules(lines, found):
    """Width per layer of each non-default rule."""
    widths = {}
    if "NONDEFAULTRULES" not in found:
        return widths
    for tokens in statements(lines, *found["NONDEFAULTRULES"]):
        rule = widths.setdefault(tokens[1], {})
        for at, token in enumerate(tokens):
            if token == "LAYER" and tokens[at + 2] == "WIDTH":
                rule[tokens[at + 1]] = int(tokens[at + 3])
    return widths


class Net:
    """One statement of the NETS section: connections, options and wiring."""

    def __init__(self, tokens):
        self.name = tokens[1]
        self.tokens = tokens
        at = 2
        self.pins = []
        while tokens[at] == "(":
            close = tokens.index(")", at)
            self.pins.append(tokens[at:close + 1])
            at = close + 1
        self.options = []
        self.wiring = []
        self.rule = None
        while tokens[at] != ";":
            if tokens[at] != "+":
                sys.exit(f"eco_def: unexpected '{tokens[at]}' in net {self.name}")
            keyword = tokens[at + 1]
            stop = at + 2
            while tokens[stop] not in ("+", ";"):
                stop += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.wiring.append(tokens[at + 1:stop])
            else:
                if keyword == "NONDEFAULTRULE":
                    self.rule = tokens[at + 2]
                self.options.append(tokens[at + 1:stop])
            at = stop


def shapes(net, layers, vias, widths):
    """Rectangles and vias of a net's regular wiring, exactly as the database holds them."""
    rects = []
    placed = []
    for wiring in net.wiring:
        paths = [[]]
        for token in wiring[1:]:
            if token == "NEW":
                paths.append([])
            else:
                paths[-1].append(token)
        for path in paths:
            layer = path[0]
            at = 1
            rule = widths.get(net.rule, {}) if net.rule else {}
            if at < len(path) and path[at] == "TAPER":
                rule = {}
                at += 1
            elif at < len(path) and path[at] == "TAPERRULE":
                rule = widths.get(path[at + 1], {})
                at += 2
            if at < len(path) and path[at] in ("STYLE", "MASK"):
                sys.exit(f"eco_def: {path[at]} in net {net.name} is not handled")
            width = rule.get(layer, layers[layer]["width"])
            previous = None
            while at < len(path):
                token = path[at]
                if token == "(":
                    close = path.index(")", at)
                    values = path[at + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    point = (x, y, extension)
                    if previous is not None:
                        rects.append((layer, segment(previous, point, width, net.name)))
                    previous = point
                    at = close + 1
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in path[at + 2:at + 6])
                    x, y = previous[0], previous[1]
                    rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                    at += 7
                elif token == "VIRTUAL":
                    close = path.index(")", at)
                    values = path[at + 2:close]
                    previous = (int(values[0]), int(values[1]), width // 2)
                    at = close + 1
                elif token == "MASK":
                    sys.exit(f"eco_def: MASK in net {net.name} is not handled")
                else:
                    if token not in vias:
                        sys.exit(f"eco_def: unknown via or keyword '{token}' in net {net.name}")
                    placed.append((layer, token, previous[0], previous[1]))
                    others = [metal for metal in vias[token] if metal != layer]
                    if len(others) != 1:
                        sys.exit(f"eco_def: via {token} does not join {layer} in net {net.name}")
                    layer = others[0]
                    width = rule.get(layer, layers[layer]["width"])
                    previous = (previous[0], previous[1], width // 2)
                    at += 1
                    if at < len(path) and path[at] in ORIENTS:
                        at += 1
    return rects, placed


def segment(start, end, width, name):
    """The rectangle of one regular wire segment, extensions included."""
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    if x1 == x2 and y1 == y2:
        return (x1 - e1, y1 - half, x1 + e1, y1 + half)
    sys.exit(f"eco_def: diagonal segment in net {name}")


def special(net, rects, placed):
    """The net as a SPECIALNETS statement whose wiring draws the same shapes."""
    out = ["    - " + net.name + " " + " ".join(" ".join(pin) for pin in net.pins)]
    for option in net.options:
        if option[0] in ("USE", "SOURCE", "WEIGHT"):
            out[0] += " + " + " ".join(option)
    items = []
    rounded = 0
    # A special path is flush at its end points, so each rectangle becomes a
    # path across its even side; one with two odd sides is drawn 1 nm wider.
    for layer, (x1, y1, x2, y2) in rects:
        across_y = y2 - y1
        across_x = x2 - x1
        if across_y % 2 == 0 and (across_x % 2 or across_x >= across_y):
            horizontal = True
        elif across_x % 2 == 0:
            horizontal = False
        else:
            horizontal = across_x >= across_y
        if horizontal:
            width = across_y + across_y % 2
            rounded += across_y % 2
            middle = y1 + width // 2
            items.append(f"{layer} {width} ( {x1} {middle} ) ( {x2} {middle} )")
        else:
            width = across_x + across_x % 2
            rounded += across_x % 2
            middle = x1 + width // 2
            items.append(f"{layer} {width} ( {middle} {y1} ) ( {middle} {y2} )")
    for layer, via, x, y in placed:
        items.append(f"{layer} 0 ( {x} {y} ) {via}")
    for index, item in enumerate(items):
        out.append(("      + ROUTED " if index == 0 else "      NEW ") + item)
    out[-1] += " ;"
    return out, rounded


def macro_sizes(lef_paths):
    """Width and height of every macro of the cell and block LEFs, and the
    M1 shapes of each signal pin, in DEF units."""
    sizes = {}
    pins = {}
    for path in lef_paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    pins[name] = {}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:1] == ["USE"] and words[1] != "SIGNAL":
                    pin = None
                elif pin and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif pin and layer == "M1" and words[:1] == ["RECT"]:
                    rect = tuple(round(float(value) * 1000) for value in words[1:5])
                    pins[name].setdefault(pin, []).append(rect)
                elif pin and words == ["END", pin]:
                    pin = None
    return sizes, pins


class Grid:
    """Rectangles bucketed by area, for overlap queries."""

    def __init__(self, step=2000):
        self.step = step
        self.cells = {}

    def keys(self, rect):
        x1, y1, x2, y2 = rect
        for i in range(x1 // self.step, x2 // self.step + 1):
            for j in range(y1 // self.step, y2 // self.step + 1):
                yield (i, j)

    def add(self, rect):
        for key in self.keys(rect):
            self.cells.setdefault(key, []).append(rect)

    def hits(self, rect):
        x1, y1, x2, y2 = rect
        for key in self.keys(rect):
            for a1, b1, a2, b2 in self.cells.get(key, ()):
                if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                    return True
        return False


def place_buffers(lines, found, lefs, held_shapes, prefix, radius, tracks, avoid):
    """Moves each new buffer whose pins held wiring leaves no way in.

    The detailed router reaches a buffer's pins by a via to M2 and leaves by
    M2 or M3, and a held wire there cannot move, so a buffer goes to the
    nearest free site where each pin has a track clear of held wiring, and
    not to a site where an earlier routing of the edited nets left a
    violation at it (avoid).
    Returns the moves; the DEF lines are changed in place.
    """
    sizes, pin_shapes = lefs
    rows = []
    cells = Grid()
    buffers = {}
    start, end = found["COMPONENTS"]
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) < 2 or words[0] != "-":
            continue
        at = words.index("(") if "(" in words else None
        if at is None:
            continue
        x, y = int(words[at + 1]), int(words[at + 2])
        width, height = sizes[words[2]]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if words[1].startswith(prefix):
            buffers[words[1]] = (index, words[2], x, y, words[at + 4])
        else:
            cells.add((x, y, x + width, y + height))
    for line in lines[:start]:
        words = line.split()
        if words[:1] == ["ROW"]:
            rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
    # M1 goes with M2: either blocks the via onto a pin
    metal = {"M2": Grid(), "M3": Grid()}
    for layer, rect in held_shapes:
        metal["M3" if layer == "M3" else "M2"].add(rect)

    # Strict: held wiring crosses no pin of the cell on M2, since the
    # router may take any of them. Where no site within the radius is
    # strictly clear, each pin must keep one track clear on M2 and M3.
    def clear(name, x, y, width, height, master, orient, strict):
        if cells.hits((x, y, x + width, y + height)) or (x, y) in avoid.get(name, ()):
            return False
        for rects in pin_shapes[master].values():
            reachable = False
            for x1, y1, x2, y2 in rects:
                if orient in ("S", "FS"):
                    y1, y2 = height - y2, height - y1
                if strict and metal["M2"].hits((x + x1 - 45, y + y1 - 27, x + x2 + 45, y + y2 + 27)):
                    return False
                reachable = reachable or any(
                    not metal["M2"].hits((x + x1 - 45, track - 27, x + x2 + 45, track + 27))
                    and not metal["M3"].hits((x + x1 - 27, track - 45, x + x2 + 27, track + 45))
                    for track in tracks if y + y1 <= track <= y + y2)
            if not reachable:
                return False
        return True

    moves = []
    for name, (index, master, x, y, placed_orient) in sorted(buffers.items()):
        width, height = sizes[master]
        if clear(name, x, y, width, height, master, placed_orient, True):
            cells.add((x, y, x + width, y + height))
            continue
        best = None
        for strict in (True, False):
            for row_x, row_y, orient, count, step in rows:
                if abs(row_y - y) > radius:
                    continue
                first = max(0, (x - radius - row_x) // step)
                last = min(count - width // step, (x + radius - row_x) // step + 1)
                for site in range(first, last + 1):
                    site_x = row_x + site * step
                    distance = abs(site_x - x) + abs(row_y - y)
                    if best is not None and distance >= best[0]:
                        continue
                    if clear(name, site_x, row_y, width, height, master, orient, strict):
                        best = (distance, site_x, row_y, orient)
            if best is not None:
                break
        if best is None:
            sys.exit(f"eco_def: no site within {radius} nm of {name} is clear of held wiring")
        distance, new_x, new_y, orient = best
        cells.add((new_x, new_y, new_x + width, new_y + height))
        lines[index] = f"    - {name} {master} + PLACED ( {new_x} {new_y} ) {orient} ;"
        moves.append((name, new_x, new_y, orient, distance))
    return moves


def hold(args):
    layers = tech_layers(args.tech_lef)
    with open(args.def_in) as handle:
        lines = handle.read().split("\n")
    found = sections(lines)
    vias = lef_vias(args.tech_lef, layers)
    vias.update(via_layers(lines, found, layers))
    widths = rules(lines, found)
    with open(args.nets) as handle:
        edited = set(handle.read().split())

    kept = []
    held = []
    rounded = 0
    seen = set()
    low_shapes = []
    for tokens in statements(lines, *found["NETS"]):
        net = Net(tokens)
        seen.add(net.name)
        if net.name in edited:
            kept.append(" ".join(tokens))
            continue
        rects, placed = shapes(net, layers, vias, widths)
        text, odd = special(net, rects, placed)
        held.extend(text)
        rounded += odd
        low_shapes.extend((layer, rect) for layer, rect in rects if layer in ("M1", "M2", "M3"))
        for layer, via, x, y in placed:
            low_shapes.extend((metal, (x - 45, y - 45, x + 45, y + 45)) for metal in vias[via]
                              if metal in ("M1", "M2", "M3"))
    missing = edited - seen
    if missing:
        sys.exit(f"eco_def: edited nets not in the DEF: {' '.join(sorted(missing))}")

    m2_tracks = []
    for line in lines[:found["COMPONENTS"][0]]:
        words = line.split()
        if words[:2] == ["TRACKS", "Y"] and words[-2] == "M2":
            m2_tracks.extend(range(int(words[2]), int(words[2]) + int(words[4]) * int(words[6]), int(words[6])))
    m2_tracks = sorted(set(m2_tracks))
    avoid = {}
    blocks = []
    if args.avoid:
        with open(args.avoid) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "block":
                    blocks.append((words[1], *(int(value) for value in words[2:6])))
                else:
                    avoid.setdefault(words[0], set()).add((int(words[1]), int(words[2])))
    moves = place_buffers(lines, found, macro_sizes(args.lef), low_shapes, args.buffers, args.radius, m2_tracks,
                          avoid)
    with open(args.moves, "w") as handle:
        for move in moves:
            handle.write(" ".join(str(value) for value in move[:4]) + "\n")
            print(f"eco_def: {move[0]} moved {move[4] / 1000:.2f} um to a site clear of held wiring")

    # Spots where the spliced wiring broke a rule against held wiring that
    # the scratch router does not check (corner spacing) are blocked on
    # their layer, 20 nm around, so the edited nets route elsewhere.
    if blocks:
        if "BLOCKAGES" not in found:
            sys.exit("eco_def: the DEF has no BLOCKAGES section for the blocked spots")
        blockage_start, blockage_end = found["BLOCKAGES"]
        count = int(lines[blockage_start].split()[1]) + len(blocks)
        lines[blockage_start] = f"BLOCKAGES {count} ;"
        lines[blockage_end:blockage_end] = [
            f"    - LAYER {layer} RECT ( {x1 - 20} {y1 - 20} ) ( {x2 + 20} {y2 + 20} ) ;"
            for layer, x1, y1, x2, y2 in blocks]
        found = sections(lines)
        print(f"eco_def: {len(blocks)} spots blocked for the edited nets")

    special_start, special_end = found["SPECIALNETS"]
    nets_start, nets_end = found["NETS"]
    special_count = int(lines[special_start].split()[1]) + len(seen) - len(kept)
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(held)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(kept)} ;")
    out.extend("    " + statement for statement in kept)
    out.extend(lines[nets_end:])
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_def: {len(seen) - len(kept)} nets held as special wires, {len(kept)} left to route, "
          f"{rounded} odd-width shapes drawn 1 nm wider")


def patch(args):
    """The edited nets' routed statements, with the vias of the DEF that they use."""
    with open(args.def_in) as handle:
        lines = handle.read().split("\n")
    found = sections(lines)
    with open(args.nets) as handle:
        edited = set(handle.read().split())
    nets = []
    used = set()
    for tokens in statements(lines, *found["NETS"]):
        if tokens[1] in edited:
            net = Net(tokens)
            if not net.wiring:
                sys.exit(f"eco_def: edited net {net.name} has no wiring")
            nets.append(" ".join(tokens))
            used.update(tokens)
    if len(nets) != len(edited):
        sys.exit(f"eco_def: {len(edited) - len(nets)} edited nets missing from {args.def_in}")
    own_vias = []
    if "VIAS" in found:
        for tokens in statements(lines, *found["VIAS"]):
            if tokens[1] in used:
                own_vias.append(" ".join(tokens))
    head = [line for line in lines[:found["NETS"][0]]
            if line.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"])]
    out = head
    if own_vias:
        out.append(f"VIAS {len(own_vias)} ;")
        out.extend("    " + via for via in own_vias)
        out.append("END VIAS")
    out.append(f"NETS {len(nets)} ;")
    out.extend("    " + net for net in nets)
    out.extend(["END NETS", "END DESIGN", ""])
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_def: {len(nets)} routed nets and {len(own_vias)} vias of their own in {args.def_out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold", help="every net but the edited ones as special wiring")
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--lef", nargs="+", required=True, help="cell and block LEFs")
    held.add_argument("--buffers", default="eco_hold_", help="name prefix of the new cells")
    held.add_argument("--radius", type=int, default=20000, help="search radius for a clear site, nm")
    held.add_argument("--moves", required=True, help="new cells moved: name x y orient, one a line")
    held.add_argument("--avoid", help="sites where a new cell's routing failed (name x y) and spots to block "
                                      "(block layer x1 y1 x2 y2), one a line")
    for command in (held, commands.add_parser("patch", help="the edited nets' routed statements")):
        command.add_argument("--nets", required=True, help="edited nets, one a line")
        command.add_argument("def_in")
        command.add_argument("def_out")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else patch(args)


if __name__ == "__main__":
    main()
