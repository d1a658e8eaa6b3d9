#!/usr/bin/env python3
# ============================================================================
# tie_start.py : same power-up state in both copies of a miter
# ============================================================================

import re
import sys

STATE_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$sr",
}

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")

# Module bounds
start = lines.index(f"module \\{top}")
end = next(index for index in range(start, len(lines)) if lines[index] == "end")

# Wires and state cells of the miter
wires = set()
pairs = []
cell_type = None
q_signal = None
width = None

for line in lines[start:end]:
    text = line.strip()
    if text.startswith("wire "):
        wires.add(text.split()[-1])
    elif text.startswith("cell "):
        cell_type = text.split()[1]
        q_signal = None
        width = None
    elif cell_type in STATE_CELLS and text.startswith("parameter \\WIDTH "):
        width = int(text.split()[-1])
    elif cell_type in STATE_CELLS and text.startswith("connect \\Q "):
        q_signal = text[len("connect \\Q "):]
    elif text == "end" and cell_type is not None:
        if cell_type in STATE_CELLS and q_signal and "\\u_ref." in q_signal:
            pairs.append((q_signal, q_signal.replace("\\u_ref.", "\\u_mut."), width))
        cell_type = None

# A register of the reference without a twin in the mutant stays free
added = ["  wire $tie$init", "  cell $initstate $tie$initstate", "    connect \\Y $tie$init", "  end"]
tied = 0
free = []

for ref_signal, mut_signal, width in pairs:
    names = re.findall(r"[\\$][^\s{}]+", mut_signal)
    if not all(name in wires for name in names):
        free.append(ref_signal)
        continue
    tied += 1
    added += [
        f"  wire $tie$eq{tied}",
        f"  cell $eq $tie$cmp{tied}",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {ref_signal}",
        f"    connect \\B {mut_signal}",
        f"    connect \\Y $tie$eq{tied}",
        "  end",
        "  attribute \\keep 1",
        f"  cell $assume $tie$assume{tied}",
        f"    connect \\A $tie$eq{tied}",
        "    connect \\EN $tie$init",
        "  end",
    ]

open(target, "w").write("\n".join(lines[:end] + added + lines[end:]))
print(f"tie_start: {tied} registers tied, {len(free)} left free")
for signal in free:
    print(f"tie_start: free {signal}")
