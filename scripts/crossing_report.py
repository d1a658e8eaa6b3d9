#!/usr/bin/env python3
# ============================================================================
# crossing_report.py : worst crossing pair of every instance, SS and FF
# ============================================================================

import argparse
import csv
import hashlib
import math
import os
import re
import sys

COLUMNS = ["corner", "capture_level", "launch_level", "launch_register", "launch_clock", "launch_arrival_ps",
           "capture_register", "capture_clock", "capture_arrival_ps", "skew_ps"]


def stale_inputs(folder):
    """Inputs of a clock session whose content has changed since it ran."""
    listing_path = os.path.join(folder, "inputs.sha256")
    changed = []
    inputs = 0
    with open(listing_path) as listing:
        for number, line in enumerate(listing, start=1):
            fields = line.rstrip("\n").split(None, 1)
            if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise ValueError(f"{listing_path} line {number}: '{line.strip()}' is no checksum line")
            digest, path = fields[0], fields[1].lstrip("*")
            inputs += 1
            if not os.path.isfile(path):
                changed.append(f"{path} (missing)")
                continue
            hasher = hashlib.sha256()
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    hasher.update(block)
            if hasher.hexdigest() != digest:
                changed.append(path)
    if not inputs:
        raise ValueError(f"{listing_path} names no input")
    return changed


def number(text, where):
    """A finite number of a table, or ValueError naming its place."""
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ValueError(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise ValueError(f"{where}: '{text}' is no finite number")
    return value


def read_pairs(path, corner):
    """{level: {(launch, capture): row}} of one corner's pairs."""
    levels = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise ValueError(f"{path} line {line}: not {len(COLUMNS)} fields")
            if row["corner"] != corner:
                raise ValueError(f"{path} line {line}: corner {row['corner']}, expected {corner}")
            if not row["capture_level"] or not row["launch_register"] or not row["capture_register"]:
                raise ValueError(f"{path} line {line}: a level or register is empty")
            row["skew"] = number(row["skew_ps"], f"{path} line {line}, skew")
            pair = (row["launch_register"], row["capture_register"])
            levels.setdefault(row["capture_level"], {})[pair] = row
    return levels


def read_figures(path, corner):
    """{level: skew} as the clock session judged it."""
    figures = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        missing = [name for name in ("corner", "figure", "key", "value") if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            if row["corner"] == corner and row["figure"] == "crossing_skew":
                figures[row["key"]] = number(row["value"], f"{path} line {line}, value")
    return figures


def worst(pairs):
    return max(pairs.values(), key=lambda row: abs(row["skew"]))


def register(pin):
    """Register name without its clock pin."""
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Per-instance crossing skew table from the clock reports.")
    parser.add_argument("--folder", required=True, help="folder of the clock sessions (clocks_ss, clocks_ff)")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--levels", nargs="+", required=True, help="partition instances, then top")
    parser.add_argument("--limit", type=float, required=True, help="skew limit in ps")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    options = parser.parse_args()
    if not math.isfinite(options.limit) or options.limit <= 0:
        parser.error(f"limit {options.limit} ps is no positive number")

    # Every session must have run on the layouts of this checkout
    pairs = {}
    figures = {}
    problems = []
    for corner in options.corners:
        folder = os.path.join(options.folder, f"clocks_{corner}")
        try:
            changed = stale_inputs(folder)
            if changed:
                problems.append(f"{folder} ran on other inputs: {', '.join(changed)}")
            pairs[corner] = read_pairs(os.path.join(folder, "crossing_pairs.csv"), corner)
            figures[corner] = read_figures(os.path.join(folder, "figures.csv"), corner)
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"crossing report: {problem}")
        print("crossing report: FAIL, run make clock-report")
        return 1

    for corner in options.corners:
        for level in sorted(set(pairs[corner]) - set(options.levels)):
            problems.append(f"{level} at {corner}: pairs under a level that is not listed")

    # The worst pair of an instance is the one of largest skew at either
    # corner, and its skew is given at both
    rows = []
    for level in options.levels:
        found = {corner: pairs[corner].get(level, {}) for corner in options.corners}
        for corner in options.corners:
            if not found[corner]:
                problems.append(f"{level}: no crossing pair at {corner}")
                continue
            skew = abs(worst(found[corner])["skew"])
            session = figures[corner].get(level)
            if session is None:
                problems.append(f"{level} at {corner}: no crossing_skew figure in figures.csv")
            elif abs(session - skew) > 0.01:
                problems.append(f"{level} at {corner}: {skew:.2f} ps from the pairs, {session:.2f} ps in figures.csv")
        if any(not found[corner] for corner in options.corners):
            continue
        candidates = [(abs(row["skew"]), corner, pair) for corner in options.corners
                      for pair, row in found[corner].items()]
        _, corner, pair = max(candidates)
        skews = {name: found[name][pair]["skew"] if pair in found[name] else None for name in options.corners}
        corner_worst = {name: abs(worst(found[name])["skew"]) for name in options.corners}
        over = {name: [row for row in found[name].values() if abs(row["skew"]) > options.limit]
                for name in options.corners}
        result = "FAIL" if any(over.values()) else "PASS"
        first = found[corner][pair]
        rows.append({
            "instance": level,
            "pairs": max(len(found[name]) for name in options.corners),
            "launch": register(pair[0]),
            "launch_clock": first["launch_clock"],
            "capture": register(pair[1]),
            "capture_clock": first["capture_clock"],
            "skews": skews,
            "corner_worst": corner_worst,
            "over": over,
            "total": {name: len(found[name]) for name in options.corners},
            "result": result,
        })
    if problems:
        for problem in problems:
            print(f"crossing report: {problem}")
        print("crossing report: FAIL")
        return 1

    # Table
    corners = options.corners
    upper = [corner.upper() for corner in corners]
    verdict = "PASS" if all(row["result"] == "PASS" for row in rows) else "FAIL"
    lines = [
        "Crossing skew of cecina_llr by instance, functional mode (times in ps)",
        "",
        "Skew is the capture register's clock arrival less the launch register's, on every timed",
        "flip-flop pair between clk_lnk and a divided clock, listed under the capturing instance.",
        f"The worst pair is the one of largest skew at {' or '.join(upper)}, given at each corner. The",
        f"result holds every pair at every corner to the limit of {options.limit:g} ps.",
        "",
    ]
    skew_heads = "".join(f"{corner + ' skew':>10}" for corner in upper)
    worst_heads = "".join(f"{corner + ' worst':>10}" for corner in upper)
    lines.append(f"{'instance':<9}{'pairs':>7}{skew_heads}{worst_heads}{'limit':>8}  result  launch register -> capture register")
    for row in rows:
        skews = "".join(f"{row['skews'][corner]:>10.1f}" if row["skews"][corner] is not None else f"{'-':>10}"
                        for corner in corners)
        worsts = "".join(f"{row['corner_worst'][corner]:>10.1f}" for corner in corners)
        lines.append(f"{row['instance']:<9}{row['pairs']:>7}{skews}{worsts}{options.limit:>8.0f}  {row['result']:<6}  "
                     f"{row['launch']} ({row['launch_clock']}) -> {row['capture']} ({row['capture_clock']})")
    lines.extend(["", "Sources: " + ", ".join(os.path.join(options.folder, f"clocks_{corner}", "crossing_pairs.csv")
                                              for corner in corners), "", verdict])
    with open(options.text, "w") as report:
        report.write("\n".join(lines) + "\n")

    with open(options.csv, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "pairs", "launch_register", "launch_clock", "capture_register", "capture_clock"]
                        + [f"{corner}_skew_ps" for corner in corners] + [f"{corner}_worst_ps" for corner in corners]
                        + ["limit_ps", "result"])
        for row in rows:
            writer.writerow([row["instance"], row["pairs"], row["launch"], row["launch_clock"], row["capture"],
                             row["capture_clock"]]
                            + ["" if row["skews"][corner] is None else f"{row['skews'][corner]:.2f}" for corner in corners]
                            + [f"{row['corner_worst'][corner]:.2f}" for corner in corners]
                            + [f"{options.limit:g}", row["result"]])

    print("\n".join(lines))

    # Every pair over the limit fails the report
    if verdict == "FAIL":
        for row in rows:
            for corner in corners:
                if row["over"][corner]:
                    pair = max(row["over"][corner], key=lambda item: abs(item["skew"]))
                    print(f"crossing report: {row['instance']} at {corner}: {len(row['over'][corner])} of "
                          f"{row['total'][corner]} pairs over the limit of {options.limit:g} ps, worst "
                          f"{pair['skew']:.2f} ps ({register(pair['launch_register'])} -> "
                          f"{register(pair['capture_register'])})")
        print("crossing report: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
