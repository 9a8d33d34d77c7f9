# ----------------------------------------------------------------------------
# views_fill.py    Fill capacitance added to an extraction without fill
# ----------------------------------------------------------------------------
"""Raise each net's ground capacitance in a SPEF by what the fill adds.

    python3 flow/views_fill.py --spef IN.spef --capacitance CAPS.txt --out OUT.spef

The open extractor reads no fill. The fill stage times the layout with the
router's extraction with and without the fill and lists each net's
capacitance both ways, in fF. The difference is added to the net here, its
ground capacitances scaled alike so that the fill sits along the wire as
the wire's own capacitance does.
"""

import argparse
import sys


def fail(message):
    print(f"views_fill: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--capacitance", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Added capacitance of each net, in fF
added = {}
with open(arguments.capacitance) as lines:
    header = lines.readline().split()
    if header != ["net", "kept", "unfilled", "filled"]:
        fail(f"{arguments.capacitance}: unexpected header {header}")
    for number, line in enumerate(lines, 2):
        words = line.split()
        if len(words) != 4:
            fail(f"{arguments.capacitance}:{number}: {line.strip()}")
        added[plain(words[0])] = float(words[3]) - float(words[2])

with open(arguments.spef) as handle:
    lines = handle.read().split("\n")

# Units and names
unit = None
names = {}
index = 0
while index < len(lines) and not lines[index].startswith("*D_NET"):
    words = lines[index].split()
    if words[:1] == ["*C_UNIT"]:
        if len(words) != 3 or words[2] not in ("PF", "FF"):
            fail(f"unit {lines[index]}")
        unit = float(words[1]) * (1000.0 if words[2] == "PF" else 1.0)
    elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
        names[words[0]] = plain(words[1])
    index += 1
if unit is None:
    fail(f"{arguments.spef} has no *C_UNIT")

# Nets
out = lines[:index]
raised = 0
total_added = 0.0
matched = set()
while index < len(lines):
    line = lines[index]
    if not line.startswith("*D_NET"):
        out.append(line)
        index += 1
        continue

    # One net up to its *END
    end = index
    while not lines[end].startswith("*END"):
        end += 1
        if end >= len(lines):
            fail(f"net at line {index + 1} has no *END")
    block = lines[index:end + 1]
    words = block[0].split()
    name = names.get(words[1], plain(words[1]))
    extra = added.get(name, 0.0) / unit
    if name in added:
        matched.add(name)

    if extra > 0.0:
        start = block.index("*CAP") if "*CAP" in block else None
        stop = next((position for position in range(len(block))
                     if block[position] in ("*RES", "*END") and start is not None and position > start), None)
        ground = []
        if start is not None:
            for position in range(start + 1, stop):
                parts = block[position].split()
                if len(parts) == 3:
                    ground.append((position, parts, float(parts[2])))
        base = sum(value for _, _, value in ground)
        if not ground or base <= 0.0:
            fail(f"net {name} has no ground capacitance to scale")
        factor = (base + extra) / base
        for position, parts, value in ground:
            block[position] = f"{parts[0]} {parts[1]} {value * factor:.6g}"
        block[0] = f"{words[0]} {words[1]} {float(words[2]) + extra:.6g}"
        raised += 1
        total_added += extra * unit

    out.extend(block)
    index = end + 1

# Nets without wires, such as unread inputs, have no entry in the SPEF and
# may gain only a trace of fill.
missing = {name: value for name, value in added.items() if name not in matched}
if sum(missing.values()) > 1.0:
    fail(f"{len(missing)} nets of {arguments.capacitance} with {sum(missing.values()):.1f} fF "
         f"of fill are not in {arguments.spef}, such as {sorted(missing)[:3]}")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
print(f"views_fill: {raised} nets raised by {total_added:.0f} fF in all, {len(missing)} nets without wires "
      f"left with {sum(missing.values()):.2f} fF, {arguments.out}")
