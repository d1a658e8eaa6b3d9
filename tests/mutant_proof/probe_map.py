#!/usr/bin/env python3
# ============================================================================
# probe_map.py : connect strengthening probes to miter nets
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Port names map to nets as ref__a__b -> u_ref.a.b, mut__a__b -> u_mut.a.b
# and u_clocks__a -> u_clocks.a, and a generate index a_at_3 -> a[3]
ports = re.findall(r"^\s*input\s+(?:logic\s+)?(?:\[[^\]]+\]\s*)?(\w+)", text, re.M)
commands = ["cd mutant_miter"]

for port in ports:
    net = re.sub(r"^(ref|mut)__", r"u_\1__", port).replace("__", ".")
    net = re.sub(r"_at_(\d+)", r"[\1]", net)
    commands.append(f"connect -set u_strength.{port} {net}")

commands.append("cd ..")
open(target, "w").write("\n".join(commands) + "\n")
