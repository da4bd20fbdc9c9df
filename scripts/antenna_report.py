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
    # An item of Ant.b_LAYER holds the gate's polygon and its ratios by tag, and the rule judges the
    # cumulative ratio up to LAYER. An item of any other rule is listed by its rule alone.
    cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                  "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
    database = rdb.ReportDatabase("")
    try:
        database.load(arguments.report)
    except Exception as error:
        fail("cannot read %s: %s" % (arguments.report, error))
    gates = {}
    others = []
    count = 0
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        count += 1
        polygons = []
        ratios = {}
        for value in item.each_value():
            text = value.to_s()
            if text.startswith("polygon: "):
                polygons.append(text.split(": ", 1)[1])
            elif text.startswith("float: ") and value.tag_id:
                ratios[database.tag_name(value.tag_id)] = float(text.split(": ", 1)[1])
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer is None:
            others.append(category)
            continue
        if len(polygons) != 1 or cumulative.get(layer) not in ratios:
            fail("item %d of %s has no polygon or no %s" % (count, category, cumulative.get(layer, "ratio")))
        layers, ratio = gates.get(polygons[0], ([], 0.0))
        gates[polygons[0]] = (layers + [layer], max(ratio, ratios[cumulative[layer]]))
    print("antenna_report: %d items on %d gate shapes in %s" % (count, len(gates), arguments.report))
    for category in sorted(set(others)):
        print("antenna_report: %d items of %s" % (others.count(category), category))

    # List the gates from the worst ratio down
    over_limit = 0
    over_stand = 0
    for polygon, (layers, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        over_limit += ratio > arguments.limit
        over_stand += ratio > arguments.stand
        print("%8.1f  %-40s %s" % (ratio, polygon, " ".join(sorted(set(layers)))))
    print("antenna_report: %d gate shapes above %.0f, %d above %.0f"
          % (over_limit, arguments.limit, over_stand, arguments.stand))
    if over_stand or others:
        fail("%d gate shapes above the %.0f that may stand, %d items of other rules"
             % (over_stand, arguments.stand, len(others)))
    print("antenna_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
