#!/usr/bin/env python3
# =============================================================================
# hold_paths.py  Worst hold endpoints of both levels and the flat block
# =============================================================================

import argparse
import math
import os
import sys


def give_up(message):
    print(f"hold_paths: {message}")
    sys.exit(2)


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        give_up(f"{path}: slack '{text}' is not a number")
    if not math.isfinite(value):
        give_up(f"{path}: slack '{text}' is not finite")
    return value


def level_session(path):
    """Hold endpoints and worst hold slack from a sign-off run's sta.tsv."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        give_up(f"{path} not read ({error.strerror})")
    rows = []
    worst = None
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["slack", "min"]:
            if len(fields) < 7:
                give_up(f"{path}: short slack line '{line}'")
            rows.append((number(fields[4], path), fields[2], fields[5], fields[6]))
        elif fields[:2] == ["worst", "min"]:
            if len(fields) < 3:
                give_up(f"{path}: short worst line '{line}'")
            worst = number(fields[2], path)
    if not rows:
        give_up(f"{path} lists no hold endpoint")
    if worst is None:
        give_up(f"{path} gives no worst hold slack")
    rows.sort(key=lambda row: row[0])

    # The endpoints must hold the worst slack that the run itself gives
    if abs(rows[0][0] - worst) > 1e-5:
        give_up(f"{path}: worst endpoint {rows[0][0]:.6f} ns against worst slack {worst:.6f} ns")
    return rows


def flat_session(stem):
    """Hold endpoints of a flat session, checked against its hold WNS."""
    rows = []
    path = f"{stem}_hold.tsv"
    try:
        with open(path) as stream:
            for line in stream.read().splitlines():
                fields = line.split("\t")
                if len(fields) != 5:
                    give_up(f"{path}: line '{line}' has {len(fields)} fields, not 5")
                rows.append((number(fields[0], path), fields[1], fields[3], fields[4]))
    except OSError as error:
        give_up(f"{path} not read ({error.strerror})")
    if not rows:
        give_up(f"{path} lists no hold endpoint")
    rows.sort(key=lambda row: row[0])

    report = f"{stem}.txt"
    wns = None
    try:
        with open(report) as stream:
            for line in stream:
                if line.startswith("hold WNS"):
                    wns = number(line.split()[2], report)
    except OSError as error:
        give_up(f"{report} not read ({error.strerror})")
    if wns is None:
        give_up(f"{report} gives no hold WNS")
    if abs(rows[0][0] - wns) > 0.0006:
        give_up(f"{path}: worst endpoint {rows[0][0]:.4f} ns against hold WNS {wns:.3f} ns")
    return rows


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Worst hold endpoints of both levels and the flat block")
parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR",
                    help="timing folder of a level's sign-off run")
parser.add_argument("--flat", required=True, help="folder of the flat sessions")
parser.add_argument("--corner", action="append", required=True, metavar="SHORT=FULL",
                    help="corner as the flat sessions and the sign-off runs name it")
parser.add_argument("--mode", action="append", required=True, help="timing mode")
parser.add_argument("--count", type=int, default=10, help="endpoints listed for each session")
parser.add_argument("--report", help="text report to write")
args = parser.parse_args()

levels = []
for item in args.level:
    name, _, folder = item.partition("=")
    if not name or not folder:
        give_up(f"--level '{item}' is not NAME=DIR")
    levels.append((name, folder))
corners = []
for item in args.corner:
    short, _, full = item.partition("=")
    if not short or not full:
        give_up(f"--corner '{item}' is not SHORT=FULL")
    corners.append((short, full))

sessions = []
for mode in args.mode:
    for short, full in corners:
        for name, folder in levels:
            path = os.path.join(folder, mode, full, "sta.tsv")
            sessions.append((f"{name} {mode} {short}", path, level_session(path)))
        stem = os.path.join(args.flat, f"{mode}_{short}")
        sessions.append((f"flat {mode} {short}", f"{stem}_hold.tsv", flat_session(stem)))

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
lines = ["Worst hold endpoints of both levels and the flat block", ""]
lines.append(f"{'Session':<24} {'Worst (ns)':>10}  {'Result':<6}  Worst endpoint")
failures = 0
for label, _, rows in sessions:
    result = "PASS" if rows[0][0] >= 0 else "FAIL"
    failures += result == "FAIL"
    lines.append(f"{label:<24} {rows[0][0]:>10.4f}  {result:<6}  {rows[0][2]}")

for label, path, rows in sessions:
    lines += ["", f"{label} ({path})"]
    lines.append(f"    {'Slack ns':<10} {'Check':<12} Endpoint <- startpoint")
    for slack, role, endpoint, startpoint in rows[:args.count]:
        lines.append(f"    {slack:<10.4f} {role:<12} {endpoint} <- {startpoint}")

lines += ["", "HOLD PATHS FAIL" if failures else "HOLD PATHS PASS"]

print("\n".join(lines))
if args.report:
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
