#!/usr/bin/env python3
import re
import sys
from collections import Counter

TIE_PINS = {"high": "H", "low": "L"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Splits a DEF into its sections, each a list of statements, and the lines outside them."""
    sections = {}
    outside = []
    name = None
    statements = None
    with open(path) as file:
        for line in file:
            text = line.rstrip("\n")
            head = text.split(" ", 1)[0]
            if name is None:
                if head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and text.endswith(";"):
                    name = head
                    statements = []
                    sections[name] = statements
                else:
                    outside.append(text)
            elif text.startswith("END " + name):
                name = None
            elif text.lstrip().startswith("- "):
                statements.append([text.strip()])
            else:
                statements[-1].append(text.strip())
    joined = {key: [" ".join(lines) for lines in value] for key, value in sections.items()}
    return outside, joined


def by_name(statements):
    table = {}
    for statement in statements:
        table[statement.split()[1]] = statement
    return table


def split_net(statement):
    """Returns the connections and the routing of a net statement."""
    first_option = statement.find(" + ")
    head = statement if first_option < 0 else statement[:first_option]
    rest = "" if first_option < 0 else statement[first_option:]
    routing = ""
    start = rest.find("+ ROUTED")
    if start >= 0:
        routing = rest[start:]
        end = routing.find(" + ", 2)
        if end >= 0:
            routing = routing[:end]
    options = rest.replace(routing, "")
    return sorted(CONNECTION.findall(head)), options, routing


def wire_summary(routing):
    """Wire length in um by layer, and vias by name, of a ROUTED clause."""
    lengths = Counter()
    vias = Counter()
    for part in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        via = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                points.append(tokens[index + 1:close])
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
                index += 2 if token != "TAPER" else 1
            elif token == "+":
                break
            else:
                via = token
                index += 1
        previous = None
        for point in points:
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        if via is not None:
            vias[via] += 1
    return {layer: length / 1000.0 for layer, length in lengths.items()}, vias


def describe(summary):
    lengths, vias = summary
    parts = [f"{layer} {lengths[layer]:.3f} um" for layer in sorted(lengths)]
    parts += [f"{via} x{vias[via]}" for via in sorted(vias)]
    return ", ".join(parts) + f"; total {sum(lengths.values()):.3f} um"


def tie_name(bit, kind):
    return f"u_regs.u_file.u_revision.gen_bit\\[{bit}\\].u_tie_{kind}"


def main():
    if len(sys.argv) < 4:
        print("usage: compare_def.py ORIGINAL.def FLIPPED.def BIT [BIT ...]")
        return 2
    original_path, flipped_path = sys.argv[1], sys.argv[2]
    bits = sorted({int(bit) for bit in sys.argv[3:]})
    failures = []

    original_outside, original = read_def(original_path)
    flipped_outside, flipped = read_def(flipped_path)

    # HEADER AND FIXED SECTIONS
    if original_outside != flipped_outside:
        failures.append("lines outside the sections differ (rows, tracks, die area or header)")
    for section in ("NONDEFAULTRULES", "PINS", "SPECIALNETS"):
        if original.get(section) != flipped.get(section):
            failures.append(f"{section} differ")

    # COMPONENTS
    original_cells = by_name(original.get("COMPONENTS", []))
    flipped_cells = by_name(flipped.get("COMPONENTS", []))
    if not original_cells:
        failures.append(f"no COMPONENTS in {original_path}")
    changed_cells = sorted(name for name in original_cells.keys() | flipped_cells.keys()
                           if original_cells.get(name) != flipped_cells.get(name))
    if changed_cells:
        failures.append(f"{len(changed_cells)} components differ: {', '.join(changed_cells[:5])}")
    print(f"components: {len(original_cells)} original, {len(flipped_cells)} flipped, {len(changed_cells)} differ")

    # VIAS
    # The router may add via definitions for the new wire. Every original one must stay as it was.
    original_vias = by_name(original.get("VIAS", []))
    flipped_vias = by_name(flipped.get("VIAS", []))
    lost_vias = sorted(name for name in original_vias if original_vias[name] != flipped_vias.get(name))
    if lost_vias:
        failures.append(f"via definitions changed or removed: {', '.join(lost_vias)}")
    added_vias = sorted(set(flipped_vias) - set(original_vias))
    print(f"via definitions: {len(original_vias)} original, {len(added_vias)} added {' '.join(added_vias)}".rstrip())

    # THE FLIPPED NETS
    # A bit's net moves from its driving tie cell to the partner, and the partner's unloaded net,
    # if any, moves the other way. Both nets keep every other connection.
    original_nets = by_name(original.get("NETS", []))
    flipped_nets = by_name(flipped.get("NETS", []))
    pin_net = {}
    for name, statement in original_nets.items():
        for connection in split_net(statement)[0]:
            pin_net[connection] = name
    expected = set()
    for bit in bits:
        pins = {kind: (tie_name(bit, kind), pin) for kind, pin in TIE_PINS.items()}
        nets = {kind: pin_net.get(pins[kind]) for kind in pins}
        loads = {kind: len(split_net(original_nets[net])[0]) - 1 if net else 0 for kind, net in nets.items()}
        driving = [kind for kind in pins if loads[kind] > 0]
        if len(driving) != 1:
            failures.append(f"bit {bit}: loads {loads} on its tie cells, expected one driving cell")
            continue
        driver = driving[0]
        partner = "low" if driver == "high" else "high"
        bit_net, spare_net = nets[driver], nets[partner]
        expected.add(bit_net)
        if bit_net not in flipped_nets:
            failures.append(f"bit {bit}: net {bit_net} missing from the flipped DEF")
            continue
        before, before_options, before_routing = split_net(original_nets[bit_net])
        after, after_options, after_routing = split_net(flipped_nets[bit_net])
        wanted = sorted(pins[partner] if connection == pins[driver] else connection for connection in before)
        if after != wanted:
            failures.append(f"bit {bit}: {bit_net} connects {after}, expected {wanted}")
        if before_options != after_options:
            failures.append(f"bit {bit}: options of {bit_net} differ")
        if spare_net is not None:
            expected.add(spare_net)
            spare_before, _, spare_routing = split_net(original_nets[spare_net])
            spare_after, _, spare_routing_after = split_net(flipped_nets.get(spare_net, ""))
            spare_wanted = sorted(pins[driver] if connection == pins[partner] else connection for connection in spare_before)
            if spare_after != spare_wanted or spare_routing or spare_routing_after:
                failures.append(f"bit {bit}: spare net {spare_net} connects {spare_after}, expected {spare_wanted} without wire")
        old, new = wire_summary(before_routing), wire_summary(after_routing)
        print(f"bit {bit}: {bit_net} from {driver} to {partner} cell")
        print(f"bit {bit}: old wire {describe(old)}")
        print(f"bit {bit}: new wire {describe(new)}")
        if not after_routing:
            failures.append(f"bit {bit}: {bit_net} has no wire in the flipped DEF")
        layers = sorted(set(old[0]) | set(new[0]))
        changes = [f"{layer} {old[0].get(layer, 0.0):.3f} to {new[0].get(layer, 0.0):.3f} um"
                   for layer in layers if abs(old[0].get(layer, 0.0) - new[0].get(layer, 0.0)) > 1e-9]
        vias = sorted(set(old[1]) | set(new[1]))
        changes += [f"{via} x{old[1].get(via, 0)} to x{new[1].get(via, 0)}" for via in vias if old[1].get(via, 0) != new[1].get(via, 0)]
        print(f"bit {bit}: changed {', '.join(changes) if changes else 'nothing'}")

    # EVERY OTHER NET
    others = sorted(name for name in original_nets.keys() | flipped_nets.keys()
                    if name not in expected and original_nets.get(name) != flipped_nets.get(name))
    if others:
        failures.append(f"{len(others)} other nets differ: {', '.join(others[:5])}")
    print(f"nets: {len(original_nets)} original, {len(flipped_nets)} flipped, {len(others)} others differ")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS metal only: bits {' '.join(map(str, bits))}, no component or other net changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
