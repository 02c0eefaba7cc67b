#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Cells with master and placement, and each net's wiring as text, from a DEF."""
    cells = {}
    wiring = {}
    connections = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    sys.exit(f"eco_compare: {path}: unread component: {text[:100]}")
                cells[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5))
            else:
                match = re.match(r"- (\S+)", text)
                if not match:
                    sys.exit(f"eco_compare: {path}: unread net: {text[:100]}")
                routed = text.find("+ ROUTED")
                wiring[match.group(1)] = text[routed:] if routed >= 0 else ""
                head = text[:routed] if routed >= 0 else text
                connections[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    if not cells or not wiring:
        sys.exit(f"eco_compare: {path}: no COMPONENTS or NETS section")
    return cells, wiring, connections


def read_lef_pins(paths, layer="M1"):
    """Each cell's size and the rectangles of its signal pins on one layer, in microns."""
    cells = {}
    for path in paths:
        macro = pin = current = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                current = None
            elif pin and words[0] == "LAYER":
                current = words[1]
            elif pin and words[0] == "RECT" and current == layer:
                cells[macro]["pins"].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif pin and words[0] == "POLYGON" and current == layer:
                raise SystemExit(f"eco_compare: {path}: {macro}/{pin} has a {layer} polygon, which this reader does not take")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = current = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


def via_shapes(path, layer="M1"):
    """The rectangle on one layer of each via that the technology LEF defines with a shape there."""
    shapes = {}
    via = current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            via = words[1]
        elif via and words[0] == "LAYER":
            current = words[1]
        elif via and words[0] == "RECT" and current == layer:
            shapes[via] = tuple(round(float(word) * 1000) for word in words[1:5])
        elif via and words[0] == "END":
            via = current = None
    return shapes


def m1_pieces(text):
    """The M1 wires and the vias with an M1 shape of one net's wiring, as (kind, layer, points, via)."""
    pieces = []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0].startswith("+"):
            continue
        layer = words[0]
        points = []
        via = None
        rect = None
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if rect == "open":
                    rect = tuple(int(value) for value in values)
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                position = end + 1
                continue
            if word == "RECT":
                rect = "open"
            elif word.startswith("+") or word == ";":
                break
            elif word not in ("TAPER", "MASK") and not word.isdigit():
                via = word
            position += 1
        pieces.append((layer, tuple(points), via, rect if rect != "open" else None))
    return pieces


def pin_boxes(cells, lef, instance, pin):
    """The M1 rectangles of one instance pin in DEF units, from the cell's LEF and the instance's place."""
    master, x, y, orient = cells[instance]
    if master not in lef or lef[master]["size"] is None:
        return []
    width, height = (round(value * 1000) for value in lef[master]["size"])
    x, y = int(x), int(y)
    boxes = []
    for left, bottom, right, top in lef[master]["pins"].get(pin, []):
        left, bottom, right, top = (round(value * 1000) for value in (left, bottom, right, top))
        if orient == "N":
            box = (x + left, y + bottom, x + right, y + top)
        elif orient == "FS":
            box = (x + left, y + height - top, x + right, y + height - bottom)
        elif orient == "S":
            box = (x + width - right, y + height - top, x + width - left, y + height - bottom)
        elif orient == "FN":
            box = (x + width - right, y + bottom, x + width - left, y + top)
        else:
            raise SystemExit(f"eco_compare: {instance}: orientation {orient} is not read")
        boxes.append(box)
    return boxes


def covered(shape, boxes):
    """Whether every grid point of a rectangle lies in the union of the boxes."""
    left, bottom, right, top = shape
    for x in range(left, right + 1):
        for y in range(bottom, top + 1):
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def net_m1(text, vias, name):
    """One net's M1 wires and its vias with an M1 shape, each as a hashable item."""
    wires, placed = set(), set()
    for layer, points, via, rect in m1_pieces(text):
        if via and via not in vias and re.match(r"(?i)via1", via):
            raise SystemExit(f"eco_compare: {name}: via {via} has no M1 shape in the technology LEF")
        if via in vias:
            placed.add((via, points[-1]))
        elif layer == "M1":
            wires.add((points, via, rect))
    return wires, placed


def m1_changes(start, final, lef, vias):
    """Per net, the M1-layer pieces that differ; each changed via judged against the start's M1 pin shapes.

    A via that stays at its place while its net changes is no change of the M1 layer: such nets are
    listed apart, as rewired only."""
    start_cells, start_wiring, start_connections = start
    final_cells, final_wiring, final_connections = final
    start_m1 = {name: net_m1(text, vias, name) for name, text in start_wiring.items()}
    final_m1 = {name: net_m1(text, vias, name) for name, text in final_wiring.items()}
    start_places = set().union(*(placed for _, placed in start_m1.values()))
    final_places = set().union(*(placed for _, placed in final_m1.values()))
    nets = {}
    empty = (set(), set())
    for name in sorted(set(start_m1) | set(final_m1)):
        wires_before, vias_before = start_m1.get(name, empty)
        wires_after, vias_after = final_m1.get(name, empty)
        if wires_before == wires_after and vias_before == vias_after:
            continue
        pins = set(start_connections.get(name, [])) | set(final_connections.get(name, []))
        boxes = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in start_cells:
                raise SystemExit(f"eco_compare: {name}: instance {instance} is not in the start")
            boxes.extend(pin_boxes(start_cells, lef, instance, pin))
        outside = []
        for via, (x, y) in sorted(vias_before ^ vias_after):
            left, bottom, right, top = vias[via]
            if not covered((x + left, y + bottom, x + right, y + top), boxes):
                outside.append(f"{via} at {x / 1000:.3f} {y / 1000:.3f}")
        new = vias_after - vias_before
        gone = vias_before - vias_after
        nets[name] = {
            "new": len(new),
            "gone": len(gone),
            "in_place": len((new & start_places) | (gone & final_places)),
            "shapes": len((new - start_places) | (gone - final_places)),
            "wires": len(wires_before ^ wires_after),
            "outside": outside,
        }
    return nets


def self_test(start, final, lef, vias):
    """An M1 wire added, or a via moved off its pin, must fail; the change itself must pass."""
    def judged(wiring):
        nets = m1_changes(start, (final[0], wiring, final[2]), lef, vias)
        return {name for name, net in nets.items() if net["wires"] or net["outside"]}

    if judged(final[1]):
        raise SystemExit("eco_compare: self-test: the change itself fails")
    name = next(name for name, text in sorted(final[1].items()) if re.search(r"M1 \( -?\d+ -?\d+ \) VIA12", text))
    moved = dict(final[1])
    moved[name] = re.sub(r"M1 \( (-?\d+) (-?\d+) \) VIA12",
                         lambda match: f"M1 ( {int(match.group(1)) + 300} {match.group(2)} ) VIA12", moved[name], count=1)
    wired = dict(final[1])
    wired[name] = wired[name] + " NEW M1 ( 1000 1000 ) ( 2000 * )"
    for label, wiring in (("a via moved 0.3 um off its pin", moved), ("an M1 wire added", wired)):
        if name not in judged(wiring):
            raise SystemExit(f"eco_compare: self-test: {label} on {name} passes")
        print(f"self-test: {label} on {name} fails, as it must")
    print("self-test: the change itself passes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--changed-nets", help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--tech-lef", help="technology LEF: the M1 shape of each via")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF: the M1 pin shapes")
    parser.add_argument("--m1-nets", help="file for the nets whose M1-layer shapes differ, one a line")
    parser.add_argument("--except-from", help="sign-off configuration whose frozen except list must be those nets")
    parser.add_argument("--self-test", action="store_true", help="judge two bad copies of the final wiring")
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    start_cells, start_wiring, _ = start
    final_cells, final_wiring, _ = final

    logical = lambda cells: {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}
    start_logic = logical(start_cells)
    final_logic = logical(final_cells)
    removed = sorted(set(start_logic) - set(final_logic))
    added = sorted(set(final_logic) - set(start_logic))
    kept = set(start_logic) & set(final_logic)
    moved = sorted(name for name in kept if start_logic[name][1:] != final_logic[name][1:])
    resized = sorted(name for name in kept if start_logic[name][0] != final_logic[name][0])

    # a piece of wiring is a wire on its layer, or a via named after its two metals
    changed = sorted(name for name in final_wiring if start_wiring.get(name) != final_wiring[name])

    def layers(names):
        wires = Counter()
        vias = Counter()
        for name in names:
            net_wires = set()
            net_vias = set()
            for piece in re.split(r"\+ ROUTED|\bNEW\b", final_wiring[name])[1:]:
                words = piece.split()
                if not words:
                    continue
                via = re.search(r"\)\s+(\w*VIA\w*|via\w*)", piece)
                if via:
                    net_vias.add(via.group(1))
                if piece.count("(") >= 2:
                    net_wires.add(words[0])
            wires.update(net_wires)
            vias.update(net_vias)
        return wires, vias

    wires, vias = layers(changed)

    added_kinds = Counter()
    for name in added:
        if name.startswith("spare_"):
            added_kinds["spare cells"] += 1
        elif name.startswith("eco_") or ".u_tie." in name:
            added_kinds["cells of the changed cones"] += 1
        else:
            added_kinds["repair and hold cells of the timing stage"] += 1

    print(f"start {args.start}: {len(start_logic)} cells besides fill, decap and taps")
    print(f"final {args.final}: {len(final_logic)} cells besides fill, decap and taps")
    print(f"cells removed {len(removed)}, added {len(added)}, moved {len(moved)}, resized {len(resized)}")
    for kind, count in sorted(added_kinds.items()):
        print(f"  added: {kind} {count}")
    for name in moved[:20]:
        print(f"  moved: {name} {start_logic[name][1:]} -> {final_logic[name][1:]}")
    print(f"nets with new wiring {len(changed)} of {len(final_wiring)}, new nets among them "
          f"{sum(1 for name in changed if name not in start_wiring)}")
    print("nets with new wires on: " + ", ".join(f"{layer} {wires[layer]}" for layer in sorted(wires)))
    print("nets with new vias: " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
    if args.changed_nets:
        patched = {line.strip().replace("\\", "") for line in open(args.changed_nets) if line.strip()}
        unchanged = [name for name in changed if name.replace("\\", "") not in patched and name in start_wiring]
        missing = sorted(name for name in patched if name not in {n.replace("\\", "") for n in final_wiring})
        if missing:
            raise SystemExit(f"eco_compare: changed nets not in the final DEF: {missing[:5]}")
        other_wires, other_vias = layers(unchanged)
        print(f"nets whose pins changed {len(patched)}; unchanged nets routed again {len(unchanged)}")
        print("unchanged nets with new wires on: " + ", ".join(f"{layer} {other_wires[layer]}" for layer in sorted(other_wires)))
        print("unchanged nets with new vias: " + ", ".join(f"{via} {count}" for via, count in sorted(other_vias.items())))
    # a metal-only change keeps every instance; it may connect an idle one (a spare, a tie) or leave one idle
    def connected(connections):
        return {instance for pins in connections.values() for instance, _ in pins if instance != "PIN"}
    start_connected = connected(start[2])
    final_connected = connected(final[2])
    now_connected = sorted(set(final_cells) & (final_connected - start_connected))
    now_idle = sorted(set(start_cells) & (start_connected - final_connected))
    print(f"cells with a connection: start {len(start_connected)}, final {len(final_connected)}; "
          f"connected only in the final {len(now_connected)}, only in the start {len(now_idle)}")
    for name in now_connected:
        print(f"  connected only in the final: {name} {final_cells[name][0]}")
    for name in now_idle:
        print(f"  connected only in the start: {name} {start_cells[name][0]}")
    fill_start = sum(1 for cell in start_cells.values() if re.match(r"^(FILLER|DECAP)", cell[0]))
    fill_final = sum(1 for cell in final_cells.values() if re.match(r"^(FILLER|DECAP)", cell[0]))
    print(f"fill and decap cells {fill_start} -> {fill_final}")

    if args.tech_lef:
        vias = via_shapes(args.tech_lef)
        if not vias:
            raise SystemExit(f"eco_compare: {args.tech_lef}: no via with an M1 shape")
        lef = read_lef_pins(args.lef)
        if args.self_test:
            self_test(start, final, lef, vias)
            return
        nets = m1_changes(start, final, lef, vias)
        bad = {name: net for name, net in nets.items() if net["wires"] or net["outside"]}
        shaped = [name for name, net in nets.items() if net["shapes"] or net["wires"]]
        print(f"nets with an M1-layer difference {len(nets)}: vias with an M1 shape new "
              f"{sum(net['new'] for net in nets.values())}, gone {sum(net['gone'] for net in nets.values())}; "
              f"M1 wires changed {sum(net['wires'] for net in nets.values())}")
        print(f"nets whose M1-layer shapes differ {len(shaped)}; nets whose vias stay in place on another net only "
              f"{len(nets) - len(shaped)}")
        for name, net in nets.items():
            verdict = "M1 shapes inside the start's M1 pin shapes" if name not in bad else \
                f"FAIL: {net['wires']} M1 wires changed; outside a pin: {', '.join(net['outside'][:3])}"
            kind = "shapes differ" if name in shaped else "vias in place, net changed"
            print(f"  m1: {name}: {net['new']} new, {net['gone']} gone, {net['in_place']} of them in place; {kind}; {verdict}")
        if args.m1_nets:
            with open(args.m1_nets, "w") as out:
                out.writelines(f"{name}\n" for name in shaped)
        if bad:
            raise SystemExit(f"eco_compare: {len(bad)} nets change M1 outside a via on a pin: {', '.join(sorted(bad)[:5])}")
        print("m1: every M1-layer difference is a via whose M1 shape lies inside an M1 pin shape of the start; no M1 wire changed")
        if args.except_from:
            import tomllib
            with open(args.except_from, "rb") as config:
                listed = tomllib.load(config).get("frozen", {}).get("except")
            if listed is None:
                raise SystemExit(f"eco_compare: {args.except_from}: no frozen except list")
            wanted = {name.replace("\\", "") for name in shaped}
            extra = sorted(set(listed) - wanted)
            missing = sorted(wanted - set(listed))
            if extra or missing:
                raise SystemExit(f"eco_compare: frozen except of {args.except_from} differs from the nets whose M1-layer "
                                 f"shapes differ: listed but unchanged {extra[:5]}, changed but not listed {missing[:5]}")
            print(f"m1: the frozen except list of {args.except_from} names exactly these {len(shaped)} nets")

if __name__ == "__main__":
    main()
