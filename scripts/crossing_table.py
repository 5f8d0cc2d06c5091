#!/usr/bin/env python3
"""Crossing table from the per-corner endpoint lists."""

import argparse
import csv
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
HEADER = ["corner", "launch", "capture", "check", "endpoint", "startpoint", "slack_ns"]


def read_corner(path, corner):
    rows = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != HEADER:
            sys.exit(f"FAIL: {path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER) or row[0] != corner or row[3] not in CHECKS:
                sys.exit(f"FAIL: {path} line {number} could not be read: {row}")
            try:
                slack = float(row[6])
            except ValueError:
                sys.exit(f"FAIL: {path} line {number} has no slack: {row}")
            key = (row[1], row[2], row[4])
            rows.setdefault(key, {"startpoint": row[5]})[row[3]] = slack
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--require", action="append", default=[], metavar="LAUNCH:CAPTURE:ENDPOINT",
                        help="an endpoint that the table must hold")
    arguments = parser.parse_args()

    # Read both corners
    corners = {}
    for corner in CORNERS:
        path = getattr(arguments, corner)
        print(f"Reading {path}")
        try:
            corners[corner] = read_corner(path, corner)
        except OSError as error:
            sys.exit(f"FAIL: crossing report: {error}")

    # Merge by endpoint
    keys = sorted(set(corners["slow"]) | set(corners["fast"]))
    if not keys:
        sys.exit("FAIL: crossing report: no crossing endpoint")
    missing = []

    # Count a required endpoint that no corner timed as missing at both
    for required in arguments.require:
        parts = required.split(":")
        if len(parts) != 3 or not all(parts):
            sys.exit(f"FAIL: crossing report: --require {required} is not LAUNCH:CAPTURE:ENDPOINT")
        key = tuple(parts)
        if key in keys:
            print(f"Required endpoint found: {key[0]} to {key[1]} {key[2]}")
        else:
            missing.extend((key, corner, check) for corner in CORNERS for check in CHECKS)
    negative = []
    with open(arguments.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["launch", "capture", "endpoint", "startpoint",
                         "setup_slow_ns", "hold_slow_ns", "setup_fast_ns", "hold_fast_ns"])
        for key in keys:
            launch, capture, endpoint = key
            figures = []
            startpoint = ""
            for corner in CORNERS:
                entry = corners[corner].get(key, {})
                startpoint = startpoint or entry.get("startpoint", "")
                for check in CHECKS:
                    if check in entry:
                        figures.append(f"{entry[check]:.3f}")
                        if entry[check] < 0:
                            negative.append((key, corner, check, entry[check]))
                    else:
                        figures.append("")
                        missing.append((key, corner, check))
            writer.writerow([launch, capture, endpoint, startpoint] + figures)
    print(f"Wrote {arguments.csv}")

    # Summarize by direction
    lines = [f"{'launch':<7} {'capture':<7} {'endpoints':>9} "
             f"{'setup slow':>11} {'hold slow':>10} {'setup fast':>11} {'hold fast':>10}"]
    for direction in sorted({key[:2] for key in keys}):
        chosen = [key for key in keys if key[:2] == direction]
        worst = []
        for corner in CORNERS:
            for check in CHECKS:
                values = [corners[corner][key][check] for key in chosen
                          if check in corners[corner].get(key, {})]
                worst.append(f"{min(values):.3f}" if values else "-")
        lines.append(f"{direction[0]:<7} {direction[1]:<7} {len(chosen):>9} "
                     f"{worst[0]:>11} {worst[1]:>10} {worst[2]:>11} {worst[3]:>10}")
    lines.append("")
    lines.append(f"{len(keys)} crossing endpoints, {len(negative)} negative slacks, "
                 f"{len(missing)} checks missing at a corner")
    for key, corner, check in missing[:20]:
        lines.append(f"missing: {key[0]} to {key[1]} {key[2]} {check} at {corner}")
    for key, corner, check, slack in sorted(negative, key=lambda item: item[3])[:20]:
        lines.append(f"negative: {key[0]} to {key[1]} {key[2]} {check} at {corner}: {slack:.3f} ns")
    text = "\n".join(lines) + "\n"
    with open(arguments.summary, "w") as file:
        file.write("Crossings between dclk, dclk2 and dclk4 (worst slack in ns)\n\n" + text)
    print(text, end="")
    print(f"Wrote {arguments.summary}")

    if missing or negative:
        print(f"FAIL: crossing report: {len(negative)} negative slacks, {len(missing)} missing checks")
        return 1
    print(f"PASS: crossing report: {len(keys)} endpoints timed at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
