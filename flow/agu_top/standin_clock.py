import re
import sys

# A model written from a placed database has ideal clocks. Its clock pin gets
# a stand-in tree, and every arc to or from clk is shifted by the tree's mean.
source, target = sys.argv[1], sys.argv[2]
earliest, latest = float(sys.argv[3]), float(sys.argv[4])
mean = (earliest + latest) / 2

# CLOCK TREE PATHS
text = open(source).read()
start = text.index('pin("clk")')
end = text.index('\n    }\n', start)
clock_pin = text[start:end]

# The pin drives a tree's root buffer, not the whole clock net, as the
# lane's routed view does (2.38 fF).
clock_pin = re.sub(r"capacitance : [0-9.]+;", "capacitance : 2.4;", clock_pin, count=1)
for kind, value in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
    first = clock_pin.index("timing_type : %s;" % kind)
    last = clock_pin.index("}", clock_pin.index("cell_fall", first)) + 1
    arc = re.sub(r'values\("[0-9.eE+-]+"\)', 'values("%.1f")' % value, clock_pin[first:last])
    clock_pin = clock_pin[:first] + arc + clock_pin[last:]
text = text[:start] + clock_pin + text[end:]

# ARCS FROM AND TO THE CLOCK
# Outputs leave later by the mean, setup needs less and hold more.
shifts = {"rising_edge": mean, "setup_rising": -mean, "hold_rising": mean}
tables = {"rising_edge": ("cell_rise", "cell_fall"),
          "setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint")}
lines = []
related = kind = table = None
shifted = 0
for line in text.splitlines(keepends=True):
    stripped = line.strip()
    if stripped.startswith("timing()"):
        related = kind = None
    match = re.match(r'related_pin : "(\w+)"', stripped)
    if match:
        related = match.group(1)
    match = re.match(r"timing_type : (\w+);", stripped)
    if match:
        kind = match.group(1)
    match = re.match(r"(\w+)\(", stripped)
    if match and match.group(1) not in ("values", "index_1", "index_2"):
        table = match.group(1)
    if stripped.startswith("values(") and related == "clk" and kind in shifts and table in tables[kind]:
        inner = re.search(r'values\("(.*)"\)', line).group(1)
        values = ",".join("%.5f" % (float(value) + shifts[kind]) for value in inner.split(","))
        line = line[:line.index("values(")] + 'values("' + values + '");\n'
        shifted += 1
    lines.append(line)

if shifted == 0:
    sys.exit("%s has no clock arcs to shift" % source)
open(target, "w").write("".join(lines))
print("%s: tree %.1f to %.1f ps, %d clock tables shifted by %.1f ps" % (target, earliest, latest, shifted, mean))
