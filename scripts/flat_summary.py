# ============================================================================
# flat_summary.py : tables of the flat timing and clock sessions
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path


def read_run(folder):
    """Exit status and figure rows of one session, or the reason it has none."""
    status_file = folder / "status"
    figures_file = folder / "figures.csv"
    if not status_file.is_file():
        return None, [], "did not run"
    status = status_file.read_text().strip()
    if not figures_file.is_file():
        return status, [], f"exit {status}, no figures written"
    with figures_file.open() as stream:
        rows = list(csv.DictReader(stream))
    return status, rows, ""


def timing_summary(folder, runs):
    lines = ["Flat timing of cecina_llr by mode and corner (times in ps).", ""]
    header = ("run", "setup", "TNS", "fails", "hold", "TNS", "fails", "pulse", "findings", "result")
    lines.append("%-10s %9s %10s %6s %9s %10s %6s %8s %9s  %s" % header)
    failed = []
    for run in runs:
        status, rows, reason = read_run(folder / run)
        values = {row["figure"]: row["value"] for row in rows}
        result = values.get("result", "FAIL")
        if reason or status != "0" or result != "PASS":
            failed.append(f"{run}: {reason or result}")
            result = "FAIL"
        if not values:
            lines.append("%-10s  %s" % (run, reason))
            continue
        lines.append("%-10s %9s %10s %6s %9s %10s %6s %8s %9s  %s" % (
            run,
            values.get("setup_slack_ps", "-"), values.get("setup_tns_ps", "-"),
            values.get("setup_failing_ends", "-"),
            values.get("hold_slack_ps", "-"), values.get("hold_tns_ps", "-"),
            values.get("hold_failing_ends", "-"),
            values.get("pulse_slack_ps", "-"), values.get("constraint_findings", "-"), result))
    return lines, failed


def clock_summary(folder, runs):
    table = {}
    failed = []
    for run in runs:
        status, rows, reason = read_run(folder / run)
        corner = run.split("_", 1)[1]
        results = [row for row in rows if row["figure"] == "result"]
        if reason or status != "0" or not results or results[0]["result"] != "PASS":
            failed.append(f"{run}: {reason or 'FAIL'}")
        for row in rows:
            if row["figure"] != "result":
                table.setdefault((row["figure"], row["key"]), {})[corner] = row
        if reason:
            table.setdefault(("session", run), {})[corner] = None
    corners = [run.split("_", 1)[1] for run in runs]
    lines = ["Clock figures of cecina_llr, functional mode (times in ps).", ""]
    lines.append("%-14s %-10s" % ("figure", "key") + "".join(" %9s" % corner for corner in corners)
                 + " %9s  %s" % ("limit", "result"))
    measured = []
    for (figure, key), by_corner in table.items():
        if figure == "session":
            lines.append("%-14s %-10s  no figures" % (figure, key))
            continue
        if any(row and row["result"] == "-" for row in by_corner.values()):
            measured.append((key, by_corner))
            continue
        values = "".join(" %9s" % (by_corner[c]["value"] if by_corner.get(c) else "-") for c in corners)
        limit = next(row["limit"] for row in by_corner.values() if row)
        verdict = "FAIL" if any(row and row["result"] == "FAIL" for row in by_corner.values()) else "PASS"
        if len([row for row in by_corner.values() if row]) < len(corners):
            verdict = "FAIL"
        lines.append("%-14s %-10s%s %9s  %s" % (figure, key, values, limit, verdict))

    # Forwarded clocks have no limit of their own
    if measured:
        lines += ["", "Forwarded clocks: latency at the pin, the mean arrival that the budgets of its data count",
                  "from, and the offset between them, early and late (times in ps).", ""]
        lines.append("%-30s" % "figure" + "".join(" %9s" % corner for corner in corners))
        for key, by_corner in measured:
            lines.append("%-30s" % key + "".join(
                " %9s" % (by_corner[c]["value"] if by_corner.get(c) else "-") for c in corners))
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["timing", "clocks"])
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    arguments = parser.parse_args()

    summarize = timing_summary if arguments.kind == "timing" else clock_summary
    lines, failed = summarize(arguments.folder, arguments.runs)
    lines.append("")
    lines.extend(["FAIL"] + [f"  {item}" for item in failed] if failed else ["PASS"])
    text = "\n".join(lines) + "\n"
    (arguments.folder / f"{arguments.kind}_summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
