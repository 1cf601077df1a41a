#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_map.py  Detailed routing violations counted on a 10 um grid
# ----------------------------------------------------------------------
"""Reads a DRC report written by detailed_route -output_drc and prints the
count of violations in each 10 um square, north at the top, then the most
frequent kinds by layer. Stops with an error on a line it cannot parse."""

import collections
import re
import sys

ENTRY = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def main(path, step=10.0):
    text = open(path).read()
    entries = ENTRY.findall(text)
    declared = text.count("violation type:")
    if declared != len(entries):
        sys.exit(f"drc_map: parsed {len(entries)} of {declared} violations in {path}")
    grid = collections.Counter()
    kinds = collections.Counter()
    supply = 0
    for kind, sources, x0, y0, _x1, _y1, layer in entries:
        grid[(int(float(x0) // step), int(float(y0) // step))] += 1
        kinds[(kind, layer)] += 1
        supply += ("VDD" in sources) or ("VSS" in sources)
    print(f"{len(entries)} violations, {supply} with a supply net")
    if not entries:
        return
    columns = max(x for x, _ in grid) + 1
    for row in range(max(y for _, y in grid), -1, -1):
        print(f"{row * step:5.0f} " + " ".join(f"{grid[(col, row)]:5d}" for col in range(columns)))
    for (kind, layer), count in kinds.most_common(8):
        print(f"{count:6d}  {kind} on {layer}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: drc_map.py REPORT")
    main(sys.argv[1])
