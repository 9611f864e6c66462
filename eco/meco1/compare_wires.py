# -----------------------------------------------------------------------------
# compare_wires.py
# Routed nets and layers changed between two DEF files
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    """Routing of every net in the NETS section, as a set of (layer, segment) per net."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"{path}: no NETS section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise SystemExit(f"{path}: unexpected statement {statement[:60]!r}")
        name = statement.split()[1]
        segments = set()
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            words = segment.split()
            if words:
                segments.add((words[0], " ".join(words[1:]).split("+")[0].strip()))
        nets[name] = segments
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets and layers whose wires differ between two DEF files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])

    by_layer = defaultdict(set)
    for name in changed + added:
        old = before.get(name, set())
        for layer, _ in old ^ after[name]:
            by_layer[layer].add(name)
    for name in removed:
        for layer, _ in before[name]:
            by_layer[layer].add(name)

    print(f"Wires of {args.after} against {args.before}")
    print(f"  nets before {len(before)}, after {len(after)}")
    print(f"  nets added {len(added)}, removed {len(removed)}, rerouted {len(changed)}")
    print("  nets changed by layer")
    for layer in sorted(by_layer, key=lambda name: (len(name), name)):
        print(f"    {layer:6s} {len(by_layer[layer]):6d}")
    print("  nets added")
    for name in added:
        print(f"    {name}")
    print("  nets rerouted")
    for name in changed:
        layers = sorted({layer for layer, _ in before[name] ^ after[name]}, key=lambda name: (len(name), name))
        print(f"    {name}  {' '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
