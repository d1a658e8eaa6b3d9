#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : file list, commit and run of the hand-off
# ============================================================================

import argparse
import datetime
import hashlib
import os
import socket
import subprocess
import sys


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def verdict(path):
    """Last line of a report, which is its PASS or FAIL."""
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    if not lines or lines[-1] not in ("PASS", "FAIL"):
        raise ValueError(f"{path} ends in no PASS or FAIL line")
    return lines[-1]


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST.txt of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", default="", help="name of the run that built the layouts")
    parser.add_argument("--goals", default="handoff", help="the make goals that built the folder")
    parser.add_argument("--layouts", nargs="+", required=True, metavar="LEVEL=DATABASE")
    parser.add_argument("--phase-report", required=True, help="where the phase-alignment report is built")
    parser.add_argument("--reports", nargs="+", required=True, metavar="TITLE=FILE",
                        help="reports in the folder whose last line is the verdict")
    options = parser.parse_args()

    # Commit, with the tree's state
    head = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    commit = f"{head} (dirty, {len(changed)} changed files)" if changed else f"{head} (clean)"

    rows = [("commit", commit),
            ("run", options.run if options.run else "not named"),
            ("built", f"{stamp(datetime.datetime.now().timestamp())} on {socket.gethostname()}, "
                      f"by make {options.goals}")]
    for entry in options.layouts:
        level, database = entry.split("=", 1)
        rows.append((f"layout {level}", f"{database}, written {stamp(os.path.getmtime(database))}"))

    phase_copy = os.path.join(options.folder, "reports", os.path.basename(options.phase_report))
    if os.path.isfile(phase_copy):
        rows.append(("phase alignment", f"reports/{os.path.basename(options.phase_report)}"))
    else:
        rows.append(("phase alignment", f"absent, {options.phase_report} was not built (make phase-report)"))
    for entry in options.reports:
        title, path = entry.split("=", 1)
        rows.append((title, f"{verdict(os.path.join(options.folder, path))} ({path})"))

    # Every file but this one
    files = []
    for root, _, names in os.walk(options.folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, options.folder)
            if relative != "MANIFEST.txt":
                files.append((relative, os.path.getsize(path), sha256(path)))
    files.sort()

    width = max(len(key) for key, _ in rows)
    lines = [f"Hand-off of {options.design}", ""]
    lines.extend(f"{key:<{width}}  {value}" for key, value in rows)
    lines.extend(["", f"{'bytes':>12}  {'sha256':<64}  file"])
    lines.extend(f"{size:>12}  {digest}  {relative}" for relative, size, digest in files)
    with open(os.path.join(options.folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 2]))
    print(f"handoff manifest: {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
