#!/usr/bin/env python3
# Counts the detailed router's markers (-output_drc reports) by type, layer and the kind of shapes they lie between
import re
import sys
from collections import defaultdict

SUPPLIES = {"VDD", "VSS"}
MARKER = re.compile(
    r"violation type: (?P<type>[^\n]+)\n"
    r"\s*srcs:(?P<sources>[^\n]*)\n"
    r"\s*bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - \((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\) on Layer (?P<layer>\S+)\n?")


def markers(path):
    text = open(path).read()
    found = []
    position = 0
    for match in MARKER.finditer(text):
        if text[position:match.start()].strip():
            raise ValueError(f"{path}: cannot read the report near offset {position}")
        position = match.end()
        found.append(match)
    if text[position:].strip():
        raise ValueError(f"{path}: cannot read the report near offset {position}")
    return found


def kind(sources):
    nets = [source[4:] for source in sources if source.startswith("net:")]
    cells = [source for source in sources if source.startswith("inst:")]
    if any(net in SUPPLIES for net in nets):
        return "net to supply rail"
    if cells:
        return "net to a cell's own shape"
    if len(nets) == 2:
        return "net to net"
    return "within one net"


def main(paths):
    if not paths:
        print("usage: router_markers.py REPORT...", file=sys.stderr)
        return 2
    for path in paths:
        try:
            found = markers(path)
        except (OSError, ValueError) as error:
            print(f"router_markers: {error}", file=sys.stderr)
            return 1
        groups = defaultdict(list)
        for match in found:
            width = float(match["x2"]) - float(match["x1"])
            height = float(match["y2"]) - float(match["y1"])
            key = (match["type"].strip(), match["layer"], kind(match["sources"].split()))
            groups[key].append(min(width, height))
        print(f"{path}: {len(found)} markers")
        for (rule, layer, between), sides in sorted(groups.items()):
            print(f"  {rule:16} {layer:4} {between:26} {len(sides):4}  box short side {min(sides):.3f} to {max(sides):.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
