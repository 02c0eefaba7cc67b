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
    if not cells or not wiring:
        sys.exit(f"eco_compare: {path}: no COMPONENTS or NETS section")
    return cells, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--changed-nets", help="nets whose pins the ECO changed, one a line")
    args = parser.parse_args()

    start_cells, start_wiring = read_def(args.start)
    final_cells, final_wiring = read_def(args.final)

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
    fill_start = sum(1 for cell in start_cells.values() if re.match(r"^(FILLER|DECAP)", cell[0]))
    fill_final = sum(1 for cell in final_cells.values() if re.match(r"^(FILLER|DECAP)", cell[0]))
    print(f"fill and decap cells {fill_start} -> {fill_final}")


if __name__ == "__main__":
    main()
