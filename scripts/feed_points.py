#!/usr/bin/env python3
# Supply feed points for the static drop

import argparse
import os
import re
import subprocess
import sys
import tempfile

# The chip's TopMetal2 straps of each net run every 151.2 um, VSS midway
# between VDD, and join every TopMetal1 stripe of their own net that they cross
STRAP_PITCH = 151.2
STRAP_OFFSET = {"VDD": 37.8, "VSS": 113.4}

STRIPES = """
read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "CORE [expr {{[$core xMin] / double($dbu)}}] [expr {{[$core yMin] / double($dbu)}}] [expr {{[$core xMax] / double($dbu)}}] [expr {{[$core yMax] / double($dbu)}}]"
foreach name {{VDD VSS}} {{
  foreach swire [[$block findNet $name] getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"}} {{
        continue
      }}
      if {{[$box getDY] > 10 * [$box getDX]}} {{
        puts "STRIPE $name [expr {{([$box xMin] + [$box xMax]) / 2.0 / $dbu}}] [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
      }}
    }}
  }}
}}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    # Read the core and the TopMetal1 stripes of each net
    with tempfile.TemporaryDirectory(prefix="feed_points_") as work:
        script = os.path.join(work, "stripes.tcl")
        with open(script, "w") as handle:
            handle.write(STRIPES.format(odb=os.path.abspath(args.odb)))
        print(f"feed: reading the grid of {args.odb}", flush=True)
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    core = None
    stripes = {"VDD": [], "VSS": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == "CORE":
            core = [float(v) for v in words[1:]]
        elif words and words[0] == "STRIPE":
            stripes[words[1]].append(tuple(float(v) for v in words[2:]))
    if result.returncode != 0 or core is None or not stripes["VDD"] or not stripes["VSS"]:
        sys.exit(f"feed: no grid read from {args.odb}\n{result.stderr[-2000:]}")

    # Put a point where each strap crosses a stripe of its net
    # The ring's upright sides lie outside the core and take no strap.
    blocks = []
    for net in ("VDD", "VSS"):
        stripes[net] = [stripe for stripe in stripes[net] if core[0] < stripe[0] < core[2]]
        xs = sorted({round(x, 2) for x, _, _ in stripes[net]})
        low = min(bottom for _, bottom, _ in stripes[net])
        high = max(top for _, _, top in stripes[net])
        points = []
        y = core[1] + STRAP_OFFSET[net]
        while y <= core[3]:
            row = [x for x in xs if any(abs(x - sx) < 0.01 and b <= y <= t for sx, b, t in stripes[net])]
            if row:
                points.append([f'["TopMetal1", {x:.2f}, {y:.2f}]' for x in row])
            y = round(y + STRAP_PITCH, 3)
        count = sum(len(row) for row in points)
        print(f"feed: {net} {len(xs)} stripes from {low:.2f} to {high:.2f} um, {len(points)} straps, {count} points")
        lines = []
        for row in points:
            for start in range(0, len(row), 5):
                lines.append("  " + ", ".join(row[start:start + 5]))
        blocks.append(f"sources.{net} = [\n" + ",\n".join(lines) + "\n]")

    # Rewrite the power table of the configuration
    with open(args.config) as handle:
        text = handle.read()
    width = core[2] - core[0]
    height = core[3] - core[1]
    table = ("# Supply feed points\n"
             "# Where the chip's TopMetal2 straps (each net every 151.2 um) cross the\n"
             f"# TopMetal1 stripes, for the core of {width:.2f} x {height:.2f} um, written by\n"
             "# scripts/feed_points.py from the database's grid\n"
             "[power]\n" + "\n".join(blocks) + "\n")
    if "# Supply feed points" not in text:
        sys.exit(f"feed: no power table in {args.config}")
    text = text[:text.index("# Supply feed points")] + table
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"feed: wrote the power table of {args.config}")


if __name__ == "__main__":
    main()
