import re
import sys
from collections import Counter

# Overflowing gcells of a global-route congestion report, counted in square regions.
region = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
counts = Counter()
nets = Counter()
entries = 0
source = []
for line in open(sys.argv[1]):
    if line.startswith("violation type"):
        source = []
    elif "srcs:" in line:
        source = line.split("srcs:")[1].split()
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match:
        x0, y0, x1, y1 = map(float, match.groups())
        counts[(int((x0 + x1) / 2 // region), int((y0 + y1) / 2 // region))] += 1
        for name in source:
            nets[name] += 1
        entries += 1
if entries == 0:
    sys.exit(f"{sys.argv[1]}: no congestion entry found")
columns = max(x for x, _ in counts) + 1
rows = max(y for _, y in counts) + 1
print(f"{entries} overflowing gcells, counted in {region:.0f} um regions (x to the right, y up)")
for y in reversed(range(rows)):
    print(f"{y * region:6.0f}" + "".join(f"{counts[(x, y)]:5d}" for x in range(columns)))
print("most frequent nets:", ", ".join(f"{name} {count}" for name, count in nets.most_common(8)))
