#!/usr/bin/env python3
"""Static drop by floorplan region, from signoff's ir folder."""
import argparse
import collections
import csv

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="signoff's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--macro-top", type=float, required=True, help="top of the macro row in um")
parser.add_argument("--macro-east", type=float, required=True, help="east end of the macro row in um")
parser.add_argument("--strip", type=float, default=10.8)
arguments = parser.parse_args()

top = arguments.macro_top
east = arguments.macro_east


# Region of one supply pin, first match wins
def region(x, y, instance):
    if "u_macro" in instance:
        return "vector rows" if "u_vectors" in instance else "window banks"
    if x < east and y < top:
        return "channels and gaps"
    if x < east and y < top + arguments.strip:
        return "strip above the macros"
    if y >= top:
        return "logic above the macros"
    return "east of the macros"


names = ["window banks", "vector rows", "channels and gaps", "strip above the macros",
         "logic above the macros", "east of the macros"]
print(f"{'region':<24} {'net':<4} {'pins':>7} {'mean %':>7} {'max %':>7}")
for net, level in (("VDD", arguments.volts), ("VSS", 0.0)):
    drops = collections.defaultdict(list)
    with open(f"{arguments.ir_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            drop = abs(level - float(row["Voltage"])) / arguments.volts * 100
            name = region(float(row["X location"]), float(row["Y location"]), row["Instance"].replace("\\", ""))
            drops[name].append(drop)
    if not drops:
        raise SystemExit(f"no pins in {net}.voltage.csv")
    for name in names:
        values = drops.get(name, [])
        if values:
            print(f"{name:<24} {net:<4} {len(values):>7} {sum(values) / len(values):>7.2f} {max(values):>7.2f}")
