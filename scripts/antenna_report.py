#!/usr/bin/env python3
# Antenna report summary

import argparse
import sys

import klayout.rdb as rdb


def fail(message):
    print("antenna_report: FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="List the gates of a KLayout antenna report by ratio.")
    parser.add_argument("report", help="the .lyrdb file of the antenna deck")
    parser.add_argument("--limit", type=float, default=200.0, help="the ratio limit")
    parser.add_argument("--stand", type=float, default=220.0, help="the ratio that may stand")
    arguments = parser.parse_args()

    # Read every item
    # Each item holds the gate's polygon and its ratio; an item without both is an error.
    database = rdb.ReportDatabase("")
    try:
        database.load(arguments.report)
    except Exception as error:
        fail("cannot read %s: %s" % (arguments.report, error))
    gates = {}
    count = 0
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        values = [value.to_s() for value in item.each_value()]
        polygons = [text.split(": ", 1)[1] for text in values if text.startswith("polygon: ")]
        ratios = [float(text.split(": ", 1)[1]) for text in values if text.startswith("float: ")]
        if len(polygons) != 1 or not ratios:
            fail("item %d of %s has no polygon and ratio: %s" % (count, category, values))
        count += 1
        layers, ratio = gates.get(polygons[0], ([], 0.0))
        gates[polygons[0]] = (layers + [category], max(ratio, ratios[0]))
    print("antenna_report: %d items on %d gate shapes in %s" % (count, len(gates), arguments.report))

    # List the gates from the worst ratio down
    over_limit = 0
    over_stand = 0
    for polygon, (layers, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        over_limit += ratio > arguments.limit
        over_stand += ratio > arguments.stand
        print("%8.1f  %-40s %s" % (ratio, polygon, " ".join(sorted(set(layers)))))
    print("antenna_report: %d gate shapes above %.0f, %d above %.0f"
          % (over_limit, arguments.limit, over_stand, arguments.stand))
    if over_stand:
        fail("%d gate shapes above the %.0f that may stand" % (over_stand, arguments.stand))
    print("antenna_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
