#!/usr/bin/env python3
# Layout changes between two DEFs

import argparse
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"def-changes: FAIL {message}")
    return 1


def sections(path):
    """Return the COMPONENTS and NETS statements of a DEF, each joined on one line."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)\s+(.*);$", joined)
            if not match:
                raise ValueError(f"cannot parse {section} statement in {path}: {joined[:120]}")
            name, body = match.groups()
            if section == "COMPONENTS":
                components[name] = body
            else:
                nets[name] = body
    if section is not None:
        raise ValueError(f"{path} ends inside its {section} section")
    return components, nets


def placement(body):
    """Master, then the placement status, point and orientation of a component."""
    words = body.split()
    master = words[0]
    match = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?", body)
    place = match.group(2) if match and match.group(2) else ""
    return master, " ".join(place.split())


def routing(body):
    """Connections and the wiring of a net, the wiring split by the layer on
    which each segment starts (its vias go with it)."""
    head, _, wiring = body.partition("+ ROUTED")
    if not wiring:
        head, _, wiring = body.partition("+ FIXED")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    by_layer = defaultdict(Counter)
    for segment in re.split(r"\bNEW\b", wiring):
        segment = segment.split("+ USE")[0].strip()
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        by_layer[layer][" ".join(words[1:])] += 1
    return connections, by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--metal-only", action="store_true", help="fail on any cell added, removed, moved or resized")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        print(f"def-changes: reading {args.start}")
        start_components, start_nets = sections(args.start)
        print(f"def-changes: reading {args.final}")
        final_components, final_nets = sections(args.final)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if not start_components or not final_components:
        return fail("a DEF holds no COMPONENTS section")

    # Compare the cells
    added = sorted(set(final_components) - set(start_components))
    removed = sorted(set(start_components) - set(final_components))
    moved = []
    resized = []
    for name in sorted(set(start_components) & set(final_components)):
        start_master, start_place = placement(start_components[name])
        final_master, final_place = placement(final_components[name])
        if start_master != final_master:
            resized.append(f"{name} {start_master} -> {final_master}")
        if start_place != final_place:
            moved.append(f"{name} {start_place} -> {final_place}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"FIGURE cells_{label} {len(names)}")
        for name in names[:args.show]:
            print(f"def-changes:   {label} {name}")

    # Compare the nets, their connections and their wires layer by layer
    connected = []
    rerouted = []
    layers = Counter()
    for name in sorted(set(start_nets) | set(final_nets)):
        start_connections, start_layers = routing(start_nets.get(name, ""))
        final_connections, final_layers = routing(final_nets.get(name, ""))
        if start_connections != final_connections:
            connected.append(name)
        changed = [layer for layer in set(start_layers) | set(final_layers)
                   if start_layers.get(layer, Counter()) != final_layers.get(layer, Counter())]
        if changed:
            rerouted.append(name)
            for layer in changed:
                layers[layer] += 1
    print(f"FIGURE nets_connected_anew {len(connected)}")
    for name in connected[:args.show]:
        print(f"def-changes:   connections changed on {name}")
    print(f"FIGURE nets_rerouted {len(rerouted)}")
    for layer in sorted(layers):
        print(f"def-changes:   {layers[layer]:6d} nets changed on {layer}")
    print(f"FIGURE layers_changed {' '.join(sorted(layers)) if layers else 'none'}")

    if args.metal_only and (added or removed or moved or resized):
        return fail(f"not metal-only: {len(added)} cells added, {len(removed)} removed, "
                    f"{len(moved)} moved, {len(resized)} resized")
    print("def-changes: PASS" + (" (metal-only)" if args.metal_only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
