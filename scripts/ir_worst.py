"""Worst points of sign-off's static drop maps: prints the points of largest drop on each rail.

Run as: python3 scripts/ir_worst.py SIGNOFF_OUT [--count 5] [--volts 0.7]
SIGNOFF_OUT is the --out folder of a sign-off run whose ir check ran; it must hold ir/VDD.voltage.csv and
ir/VSS.voltage.csv. The script exits non-zero when either map is missing, empty or has an unreadable row.
"""
import argparse
import csv
import os
import sys


def worst(path, drop_of, count):
    points = []
    with open(path) as table:
        reader = csv.DictReader(table)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_worst: unreadable row in {path}: {row}")
            points.append((drop_of(volts), x, y, row["Instance"]))
    if not points:
        sys.exit(f"ir_worst: no point in {path}")
    points.sort(reverse=True)
    return points[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    for net, drop_of in (("VDD", lambda volts: args.volts - volts), ("VSS", lambda volts: volts)):
        path = os.path.join(args.out, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(path):
            sys.exit(f"ir_worst: missing {path}")
        for drop, x, y, instance in worst(path, drop_of, args.count):
            print(f"{net} {1000 * drop:6.2f} mV {100 * drop / args.volts:5.2f}% at ({x:.2f}, {y:.2f}) {instance}")


main()
