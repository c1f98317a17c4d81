"""Net-by-net wiring of the top before and after its ECO: only the edited nets may change."""

import argparse
import sys

import eco_def


def wiring(def_path, tech_lef):
    """Each net's connections, use and shapes; special nets by their wiring text."""
    layers = eco_def.tech_layers(tech_lef)
    with open(def_path) as handle:
        lines = handle.read().split("\n")
    found = eco_def.sections(lines)
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in found or found[needed][1] is None:
            sys.exit(f"eco_compare: no {needed} section in {def_path}")
    vias = eco_def.lef_vias(tech_lef, layers)
    vias.update(eco_def.via_layers(lines, found, layers))
    widths = eco_def.rules(lines, found)
    nets = {}
    for tokens in eco_def.statements(lines, *found["NETS"]):
        net = eco_def.Net(tokens)
        rects, placed = eco_def.shapes(net, layers, vias, widths)
        use = next((option[1] for option in net.options if option[0] == "USE"), "SIGNAL")
        nets[net.name] = {
            "pins": sorted(" ".join(pin) for pin in net.pins),
            "use": use,
            "shapes": sorted(set(rects)) + sorted({(via, x, y) for _, via, x, y in placed}),
        }
    # Power nets: their paths are compared as written, in any order
    for tokens in eco_def.statements(lines, *found["SPECIALNETS"]):
        text = " ".join(tokens)
        head, _, routing = text.partition(" + ROUTED ")
        nets[tokens[1]] = {
            "pins": [head],
            "use": "POWER",
            "shapes": sorted(path.strip() for path in routing.rstrip(" ;").split(" NEW ")),
        }
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", help="the nets the ECO edited, one a line; must match what changed")
    parser.add_argument("--routed", help="the scratch session's DEF, whose edited nets the after DEF must hold as routed")
    parser.add_argument("--report", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = wiring(args.before, args.tech_lef)
    after = wiring(args.after, args.tech_lef)

    # Edited: a net that is new, gone, or whose connections changed
    edited = sorted(name for name in set(before) | set(after)
                    if name not in before or name not in after or before[name]["pins"] != after[name]["pins"])
    rewired = sorted(name for name in edited
                     if name not in before or name not in after or before[name]["shapes"] != after[name]["shapes"])
    held_changed = sorted(name for name in set(before) & set(after)
                          if name not in edited and before[name]["shapes"] != after[name]["shapes"])
    clock_changed = [name for name in held_changed if before[name]["use"] == "CLOCK"]
    clock_nets = sum(1 for net in before.values() if net["use"] == "CLOCK")

    failures = []
    if held_changed:
        failures.append(f"{len(held_changed)} nets that the ECO did not edit have other wiring")
    if args.nets:
        with open(args.nets) as handle:
            listed = set(handle.read().split())
        if listed != set(edited):
            failures.append(f"the edited nets differ from {args.nets}: "
                            f"{len(listed - set(edited))} listed only, {len(set(edited) - listed)} found only")

    spliced = "not compared"
    if args.routed:
        routed = wiring(args.routed, args.tech_lef)
        differ = [name for name in rewired if name not in routed or routed[name]["shapes"] != after[name]["shapes"]]
        spliced = f"{len(rewired) - len(differ)} of {len(rewired)} equal"
        if differ:
            failures.append(f"{len(differ)} edited nets differ from their routing in {args.routed}")

    lines = [
        f"Wiring compared net by net: {args.before} against {args.after}",
        f"nets before: {len(before)}, after: {len(after)}, clock nets before: {clock_nets}",
        f"edited nets (new, or with other connections): {len(edited)}",
        f"nets rewired: {len(rewired)}",
        f"clock nets changed: {len(clock_changed)}",
        f"held nets changed: {len(held_changed)}",
        f"edited nets against the scratch routing: {spliced}",
        "",
        "Nets rewired:",
    ]
    lines.extend("  " + name for name in rewired)
    if held_changed:
        lines.append("")
        lines.append("Held nets changed:")
        lines.extend("  " + name + (" (clock)" if name in clock_changed else "") for name in held_changed)
    lines.append("")
    lines.append("FAIL: " + "; ".join(failures) if failures else "PASS: only the edited nets changed")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    print(lines[-1])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
