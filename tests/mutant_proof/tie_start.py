#!/usr/bin/env python3
# ============================================================================
# tie_start.py : same start state in both copies of a miter
# ============================================================================

import argparse
import re

STATE_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$sr",
}

# With --tie-when, the pairs are also tied at every step at which that net is
# 1. With --equal-except, every tied pair is also asserted equal at every
# step at which the net given by --equal-when is 1 (always without it),
# except the registers of the reference whose whole names match one of the
# patterns.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("top")
parser.add_argument("--equal-except", nargs="+")
parser.add_argument("--equal-when", default="1'1")
parser.add_argument("--tie-when")
arguments = parser.parse_args()

source, target, top = arguments.source, arguments.target, arguments.top
equal_when = arguments.equal_when
equal_except = None
if arguments.equal_except is not None:
    equal_except = [re.compile(pattern) for pattern in arguments.equal_except]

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
tie_enable = "$tie$init"
if arguments.tie_when is not None:
    tie_enable = "$tie$enable"
    added += [
        "  wire $tie$enable",
        "  cell $or $tie$or",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        "    parameter \\A_WIDTH 1",
        "    parameter \\B_WIDTH 1",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A $tie$init",
        f"    connect \\B {arguments.tie_when}",
        "    connect \\Y $tie$enable",
        "  end",
    ]
tied = 0
free = []
unequal = []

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
        f"    connect \\EN {tie_enable}",
        "  end",
    ]
    if equal_except is None:
        continue
    label = re.sub(r"[^\w.\[\]]", "", re.findall(r"[\\$][^\s{}]+", ref_signal)[0].replace("\\u_ref.", ""))
    if any(pattern.fullmatch(label) for pattern in equal_except):
        unequal.append(ref_signal)
        continue
    added += [
        "  attribute \\keep 1",
        f"  cell $assert \\equal.{label}.{tied}",
        f"    connect \\A $tie$eq{tied}",
        f"    connect \\EN {equal_when}",
        "  end",
    ]

open(target, "w").write("\n".join(lines[:end] + added + lines[end:]))
print(f"tie_start: {tied} registers tied, {len(free)} left free")
for signal in free:
    print(f"tie_start: free {signal}")
if equal_except is not None:
    print(f"tie_start: {tied - len(unequal)} pairs asserted equal, {len(unequal)} excepted")
    for signal in unequal:
        print(f"tie_start: excepted {signal}")
