#!/usr/bin/env python3
# ============================================================================
# miter.py   Comparisons and power-up pairing for a mutant proof
# ============================================================================

import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
         "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}

if len(sys.argv) != 4 or sys.argv[1] not in ("compare", "power-up"):
    sys.exit("usage: miter.py compare|power-up IN.il OUT.il")
mode, source, target = sys.argv[1:4]

with open(source) as handle:
    lines = handle.read().split("\n")
if sum(1 for line in lines if line.startswith("module ")) != 1:
    sys.exit(f"miter.py: {source} must hold exactly one module")

# ============================================================================
# Wires and cells
# ============================================================================

widths = {}
outputs = []
for line in lines:
    match = re.match(r"  wire (.*?)(\\\S+)$", line)
    if match:
        width = re.search(r"width (\d+)", match.group(1))
        widths[match.group(2)] = int(width.group(1)) if width else 1
        if re.search(r"\boutput \d+", match.group(1)):
            outputs.append(match.group(2))


def width_of(signal):
    match = re.fullmatch(r"(\\\S+)(?: \[(\d+)(?::(\d+))?\])?", signal)
    if not match or match.group(1) not in widths:
        return None
    if match.group(2) is None:
        return widths[match.group(1)]
    if match.group(3) is None:
        return 1
    return int(match.group(2)) - int(match.group(3)) + 1


points = []
flop_outputs = []
cell = None
for line in lines:
    header = re.match(r"  cell (\S+) ", line)
    if header:
        cell = header.group(1)
        continue
    if line == "  end":
        cell = None
    elif cell == "$equiv":
        match = re.match(r"    connect \\([AB]) (.*)$", line)
        if match and match.group(1) == "A":
            gold = match.group(2)
        elif match:
            points.append((gold, match.group(2)))
    elif cell in FLOPS:
        match = re.match(r"    connect \\Q (.*)$", line)
        if match:
            flop_outputs.append(match.group(1))

# ============================================================================
# New cells
# ============================================================================

added = []
count = 0


def compare(kind, label, gold, gate, enable):
    global count
    width = width_of(gold)
    if width is None or width_of(gate) != width:
        sys.exit(f"miter.py: cannot compare {gold} with {gate}")
    count += 1
    name = re.sub(r"[\s\\]", "", f"{label}.{count}")
    added.extend([
        f"  wire \\{name}",
        f"  cell $eq \\{name}.eq",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {gold}",
        f"    connect \\B {gate}",
        f"    connect \\Y \\{name}",
        "  end",
        f"  cell {kind} \\{name}.check",
        f"    connect \\A \\{name}",
        f"    connect \\EN {enable}",
        "  end",
    ])


if mode == "compare":
    # Every point that the two designs share by name, and every output
    for gold, gate in points:
        compare("$assert", "equal." + gold.replace("_gold", "", 1), gold, gate, "1'1")
    for port in outputs:
        if port + "_gold" not in widths or port + "_gate" not in widths:
            sys.exit(f"miter.py: output {port} has no copy in each design")
        compare("$assert", "output." + port, port + "_gold", port + "_gate", "1'1")
    print(f"miter.py: {len(points)} shared points and {len(outputs)} outputs compared:",
          " ".join(port.lstrip("\\") for port in outputs))
else:
    # The mutant is the same set of flip-flops with one line changed, so
    # each flip-flop pair that merging left apart powers up alike.
    added.extend(["  wire \\power_up",
                  "  cell $initstate \\power_up.state",
                  "    connect \\Y \\power_up",
                  "  end"])
    gate_outputs = set(flop_outputs)
    pairs = 0
    for gold in flop_outputs:
        if not re.match(r"\\\S+_gold(?: |$)", gold):
            continue
        gate = re.sub(r"_gold(?= |$)", "_gate", gold, count=1)
        if gate not in gate_outputs:
            continue
        compare("$assume", "alike." + gold.replace("_gold", "", 1), gold, gate, "\\power_up")
        pairs += 1
    print(f"miter.py: flip-flop pairs that power up alike: {pairs}")

closing = max(index for index, line in enumerate(lines) if line == "end")
lines[closing:closing] = added
with open(target, "w") as handle:
    handle.write("\n".join(lines))
