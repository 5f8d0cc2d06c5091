#!/usr/bin/env python3
"""Excerpt of the crossing report for a run record."""

import argparse
import csv
import re
import sys

HEADER = ["launch", "capture", "endpoint", "startpoint",
          "setup_slow_ns", "hold_slow_ns", "setup_fast_ns", "hold_fast_ns"]
FIGURES = HEADER[4:]
TITLES = ["setup slow", "hold slow", "setup fast", "hold fast"]


def fail(message):
    sys.exit(f"FAIL: crossing excerpt: {message}")


def read_rows(path):
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER) or not all(row[:3]):
                fail(f"{path} line {number} could not be read: {row}")
            figures = []
            for text in row[4:]:
                try:
                    figures.append(float(text) if text else None)
                except ValueError:
                    fail(f"{path} line {number} has a slack that is not a number: {row}")
            rows.append({"group": (row[0], row[1]), "endpoint": row[2],
                         "startpoint": row[3], "figures": figures})
    if not rows:
        fail(f"{path} holds no crossing endpoint")
    return rows


def worst(rows, columns):
    values = [row["figures"][column] for row in rows for column in columns
              if row["figures"][column] is not None]
    return min(values) if values else None


def rank(row, columns):
    value = worst([row], columns)
    return (value is None, 0.0 if value is None else value, row["endpoint"])


def number(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="crossings.csv of crossing_table.py")
    parser.add_argument("--commit", required=True, help="commit of the run that built the databases")
    parser.add_argument("--output", required=True)
    parser.add_argument("--rows", type=int, default=3, help="worst rows of each check and direction")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"'{arguments.commit}' is not a commit")

    print(f"Reading {arguments.csv}")
    try:
        rows = read_rows(arguments.csv)
    except OSError as error:
        fail(str(error))

    # Pick the worst setup and hold rows of each direction
    groups = sorted({row["group"] for row in rows})
    width = max(len(row["endpoint"]) for row in rows)
    start_width = max(len(row["startpoint"]) for row in rows)
    columns = f"{'endpoint':<{width}}  {'startpoint':<{start_width}}" + \
        "".join(f"{title:>12}" for title in TITLES)
    lines = [f"Crossings between dclk, dclk2 and dclk4 of commit {arguments.commit}",
             f"Written by {sys.argv[0]} from {arguments.csv}, with the {arguments.rows} worst setup",
             "and hold rows of each direction. Slack in ns, at the slow and fast corners.", ""]
    for group in groups:
        chosen = [row for row in rows if row["group"] == group]
        lines.append(f"{group[0]} to {group[1]}, {len(chosen)} endpoints")
        for check, check_columns in (("setup", (0, 2)), ("hold", (1, 3))):
            ranked = sorted(chosen, key=lambda row: rank(row, check_columns))
            lines.append(f"  worst {check}")
            lines.append("    " + columns)
            for row in ranked[:arguments.rows]:
                lines.append(f"    {row['endpoint']:<{width}}  {row['startpoint']:<{start_width}}" +
                             "".join(f"{number(value):>12}" for value in row["figures"]))
        lines.append("")

    # Add the totals
    lines.append("Totals, worst slack of each direction")
    lines.append(f"{'launch':<7} {'capture':<7} {'endpoints':>9}" + "".join(f"{title:>12}" for title in TITLES))
    for group in groups:
        chosen = [row for row in rows if row["group"] == group]
        lines.append(f"{group[0]:<7} {group[1]:<7} {len(chosen):>9}" +
                     "".join(f"{number(worst(chosen, [column])):>12}" for column in range(4)))
    negative = sum(1 for row in rows for value in row["figures"] if value is not None and value < 0)
    missing = sum(1 for row in rows for value in row["figures"] if value is None)
    lines.append("")
    lines.append(f"{len(rows)} crossing endpoints, {negative} negative slacks, {missing} figures missing")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.output}, {len(groups)} directions, {len(rows)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
