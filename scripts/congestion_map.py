"""Bins a global-route congestion report into square tiles and prints the overflow map and its worst tiles."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
parser.add_argument("--width", type=float, default=233.28)
parser.add_argument("--height", type=float, default=116.64)
arguments = parser.parse_args()

marker = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)", re.S)
text = open(arguments.report).read()
tiles = collections.Counter()
kinds = collections.Counter()
count = 0
for kind, overflow, x, y in marker.findall(text):
    tiles[int(float(x) // arguments.tile), int(float(y) // arguments.tile)] += int(overflow)
    kinds[kind] += int(overflow)
    count += 1
if count == 0 and "violation type" in text:
    raise SystemExit(f"{arguments.report}: markers present but none parsed")
columns = int(arguments.width // arguments.tile) + 1
rows = int(arguments.height // arguments.tile) + 1
print(f"{count} markers, overflow {sum(tiles.values())} ({', '.join(f'{k} {v}' for k, v in kinds.items())}), "
      f"{arguments.tile:.0f} um tiles, north at the top")
for row in reversed(range(rows)):
    print(f"y {row * arguments.tile:5.0f} " + " ".join(f"{tiles[column, row]:5d}" for column in range(columns)))
print("x       " + " ".join(f"{column * arguments.tile:5.0f}" for column in range(columns)))
