#!/usr/bin/env python3
# Kit cell models for Icarus

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="the kit's sg13g2_stdcell.v")
parser.add_argument("output")
parser.add_argument("--flop-delay", type=float, default=0.0,
                    help="output delay in ns added to every flip-flop primitive")
arguments = parser.parse_args()

try:
    with open(arguments.source) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    sys.exit(f"kit_models: {error}")

# Drop the specify blocks, which Icarus rejects ("ifnone with an
# edge-sensitive path"). Their timing checks also drive the delayed_* copies
# of the inputs, so the cell reads its pins instead.
result = []
in_specify = False
modules = 0
for line in lines:
    stripped = line.strip()
    if stripped == "specify":
        in_specify = True
        continue
    if stripped == "endspecify":
        in_specify = False
        continue
    if in_specify:
        continue
    if stripped.startswith("module "):
        modules += 1
    if re.match(r"wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;", stripped):
        continue
    line = re.sub(r"\bdelayed_(\w+)", r"\1", line)

    # Delay the flip-flop outputs, so that a register behind more clock
    # buffers in zero-delay simulation still samples the old value
    if arguments.flop_delay > 0.0:
        line = re.sub(r"^(\s*)(ihp_dff\w*)\s*\(", rf"\1\2 #({arguments.flop_delay}) (", line)
    result.append(line)

if modules == 0 or in_specify:
    sys.exit(f"kit_models: no complete cell modules in {arguments.source}")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(result) + "\n")
print(f"kit_models: {modules} cells written to {arguments.output}")
