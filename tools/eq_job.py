#!/usr/bin/env python3
# ============================================================================
# eq_job.py : eqcheck job and inputs for the partition netlist
# ============================================================================

import argparse
import os
import re
import shutil
import sys


def strip_port(text, port):
    """The netlist without one output port: the port becomes a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eq_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"eq_job: the netlist has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"eq_job: no single output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--scan", type=int, choices=(0, 1), default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    # The scan outputs leave both sides once the chains are stitched
    reference = args.reference
    if args.scan:
        reference = os.path.join(os.path.dirname(reference), "ref_noscan.v")
    for path in (reference, reference + ".boxes", args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"eq_job: {path} is missing")
    shutil.copyfile(reference, os.path.join(inputs, "ref.v"))
    shutil.copyfile(reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))

    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.scan:
        netlist = strip_port(netlist, "scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.stages), stages)

    # An x of the RTL may take any value only where the reference has one
    findings = os.path.join(os.path.dirname(args.reference), "findings.txt")
    if not os.path.isfile(findings):
        sys.exit(f"eq_job: {findings} is missing")
    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: llr_port",
        "verilog_design2_top: llr_port",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [clk_lnk, clk_fab, clk_sb]",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eq_job: {args.name} job in {folder}, golden_x {golden_x}")


if __name__ == "__main__":
    main()
