#!/usr/bin/env python3
"""Antenna report summary"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=220.0)
    args = parser.parse_args()

    # Read every marker's category, place and cumulative ratio
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: strict antenna: cannot read {args.report}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL: strict antenna: {args.report} has no items section")
        return 1
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = next((value for value in values if value.startswith("polygon")), "")
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#sum_m1_\w+\] float: ([0-9.eE+-]+)", value)] if match]
        if not ratios and category.startswith("Ant.b"):
            print(f"FAIL: strict antenna: marker without a ratio in {category}")
            return 1
        markers.append((category, max(ratios, default=0.0), place))

    # Report them, worst first
    markers.sort(key=lambda marker: -marker[1])
    for category, ratio, place in markers:
        print(f"{category:18s} {ratio:8.1f}  {place}")
    worst = markers[0][1] if markers else 0.0
    print(f"{len(markers)} markers, worst cumulative ratio {worst:.1f}, limit {args.limit:.0f}")
    if worst > args.limit:
        print("FAIL: strict antenna")
        return 1
    print("PASS: strict antenna")
    return 0


if __name__ == "__main__":
    sys.exit(main())
