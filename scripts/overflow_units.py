# Usage: python3 scripts/overflow_units.py CONGESTION_REPORT
# Splits global routing's overflow by the unit that owns most nets in each
# congested gcell, and counts the overflow in gcells of no capacity (over
# the macros' blocked layers) with the nets that cross them.

import collections
import re
import sys

UNIT = re.compile(r"(u_[a-z_]+)(/(syndrome|solver|chien))?")

text = open(sys.argv[1]).read()
markers = text.split("violation type:")[1:]
if not markers:
    sys.exit(f"overflow_units: no markers in {sys.argv[1]}")

total = 0
blocked = 0
blocked_nets = set()
by_unit = collections.Counter()
for marker in markers:
    overflow = re.search(r"overflow:(\d+)", marker)
    capacity = re.search(r"capacity:(\d+)", marker)
    if not overflow or not capacity:
        sys.exit(f"overflow_units: unparsed marker: {marker[:120]!r}")
    nets = re.findall(r"net:(\S+)", marker)
    units = collections.Counter()
    for net in nets:
        match = UNIT.match(net)
        units[match.group(1) + (match.group(2) or "") if match else "top"] += 1
    owner = units.most_common(1)[0][0] if units else "none"
    by_unit[owner] += int(overflow.group(1))
    total += int(overflow.group(1))
    if int(capacity.group(1)) == 0:
        blocked += int(overflow.group(1))
        blocked_nets.update(nets)

print(f"overflow {total}, {blocked} in gcells of no capacity on {len(blocked_nets)} nets")
for unit, count in by_unit.most_common():
    print(f"  {unit:20s} {count}")
