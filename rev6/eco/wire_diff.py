#!/usr/bin/env python3
"""Lists the nets whose wires differ between two routed DEFs, and the metal and via layers touched."""

import argparse
import collections
import re
import sys

CLAUSE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+(.*?)(?=(?:\s+NEW\s)|$)")
VIA_NAME = re.compile(r"\b(VIA(\d)(\d)\S*|V(\d)\S*)")


def read_routes(path):
    routes = collections.defaultdict(set)
    components = {}
    section = None
    net = None
    text = []

    def close():
        if net is not None:
            for layer, body in CLAUSE.findall(" ".join(text)):
                routes[net].add((layer, " ".join(body.split())))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "COMPONENTS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                close()
                section, net, text = None, None, []
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = " ".join(words[2:])
            elif section == "NETS":
                if words[0] == "-":
                    close()
                    net, text = words[1], []
                    routes.setdefault(net, set())
                if "+" in line or text:
                    text.append(line.strip().rstrip(";"))
    return routes, components


def layers_of(clauses):
    metals, vias = set(), set()
    for layer, body in clauses:
        metals.add(layer)
        for match in VIA_NAME.finditer(body):
            lower = match.group(2) or match.group(4)
            vias.add(f"V{lower}")
    return metals, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", default=None, help="file with the nets whose pins the ECO changed, one a line")
    arguments = parser.parse_args()

    before, components_before = read_routes(arguments.before)
    after, components_after = read_routes(arguments.after)
    changed = set()
    if arguments.changed:
        with open(arguments.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}

    metals, vias = collections.Counter(), collections.Counter()
    moved = []
    for net in sorted(set(before) | set(after)):
        old, new = before.get(net, set()), after.get(net, set())
        if old == new:
            continue
        net_metals, net_vias = layers_of(old ^ new)
        metals.update(net_metals)
        vias.update(net_vias)
        kind = "changed" if net in changed or net.replace("\\", "") in changed else "moved"
        moved.append((kind, net, sorted(net_metals), sorted(net_vias)))
    for kind, net, net_metals, net_vias in moved:
        print(f"{kind.upper():8s}{net} metal {','.join(net_metals) or '-'} via {','.join(net_vias) or '-'}")

    cells = sum(1 for name in set(components_before) | set(components_after)
                if components_before.get(name) != components_after.get(name))
    print(f"FIGURE nets_changed {sum(1 for entry in moved if entry[0] == 'changed')}")
    print(f"FIGURE nets_moved {sum(1 for entry in moved if entry[0] == 'moved')}")
    print(f"FIGURE cells_differing {cells}")
    print(f"FIGURE metal_layers_changed {' '.join(sorted(metals)) or 'none'}")
    print(f"FIGURE via_layers_changed {' '.join(sorted(vias)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
