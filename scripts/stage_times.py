#!/usr/bin/env python3
"""Stage times of a flow build"""

import argparse
import datetime
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def log_minutes(path):
    """Return the elapsed minutes of the last timed command in a flow log, or None."""
    found = None
    for line in path.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours = int(match.group(1) or 0)
            found = hours * 60 + int(match.group(2)) + float(match.group(3)) / 60
    return found


def stamp_minutes(path):
    """Return (label, minutes) for each interval between the lines of a stamp file."""
    stamps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        when, _, label = line.partition(" ")
        try:
            stamps.append((datetime.datetime.fromisoformat(when.replace("Z", "+00:00")), label.strip()))
        except ValueError:
            sys.exit(f"stage_times: {path} line {number} not parsed: {line!r}")
    return [(label, (later - when).total_seconds() / 60)
            for (when, label), (later, _) in zip(stamps, stamps[1:])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work_home", type=pathlib.Path, help="the flow's WORK_HOME, such as build/flow")
    arguments = parser.parse_args()

    logs = arguments.work_home / "logs" / "asap7" / "wse_engine"
    if not logs.is_dir():
        sys.exit(f"stage_times: {logs} is missing")

    # Flow steps from their logs
    print(f"{'variant':<14} {'step':<28} {'minutes':>8}")
    total = 0.0
    for variant in sorted(path for path in logs.iterdir() if path.is_dir()):
        for log in sorted(variant.glob("*.log")):
            minutes = log_minutes(log)
            if minutes is None:
                print(f"{variant.name:<14} {log.stem:<28} {'untimed':>8}")
                continue
            total += minutes
            print(f"{variant.name:<14} {log.stem:<28} {minutes:8.1f}")
    print(f"{'':<14} {'timed steps':<28} {total:8.1f}")

    # Top-level steps from the stamps of make signoff
    stamps = arguments.work_home / "stage_times.txt"
    if stamps.is_file():
        print()
        print(f"{'make signoff step':<43} {'minutes':>8}")
        intervals = stamp_minutes(stamps)
        for label, minutes in intervals:
            print(f"{label:<43} {minutes:8.1f}")
        print(f"{'whole run':<43} {sum(minutes for _, minutes in intervals):8.1f}")
    else:
        print(f"\nstage_times: no {stamps}, so the steps outside the flow logs are not timed")

    # Release 1.2's steps, which run beside release 1.1's views and checks
    stamps = arguments.work_home / "stage_times_sat.txt"
    if stamps.is_file():
        print()
        print(f"{'release 1.2 step (beside the above)':<43} {'minutes':>8}")
        intervals = stamp_minutes(stamps)
        for label, minutes in intervals:
            print(f"{label:<43} {minutes:8.1f}")
        print(f"{'release 1.2 steps':<43} {sum(minutes for _, minutes in intervals):8.1f}")


if __name__ == "__main__":
    main()
