import re
import sys
from collections import Counter

import odb

# CELL KINDS
# The flow names what it adds, so a routed cell's kind follows from its instance name. Whatever
# keeps a name from synthesis counts as synthesized.
KINDS = [
    ("taps and end caps", r"^(TAP_|PHY_|tapcell|WELLTAP)"),
    ("fill and decap", r"^(FILLER|DECAP|fill)"),
    ("port buffers", r"^(input|output)\d+$"),
    ("clock tree", r"^(clkbuf_|clkload|sram_feed_|clk_\w+_(root|trunk|spine|tap|top|leaf)|clk_\w+_pad\d+$|.*u_macro_clock$)"),
    ("hold buffers", r"^hold\d+$"),
    ("repair", r"^(place|rebuffer|split|wire|max_length|load_slew|gate_clone|clone)\d*"),
]
if len(sys.argv) != 2:
    sys.exit("usage: openroad -python cell_growth.py DATABASE")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"cell growth: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
count = Counter()
area = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    kind = "synthesized"
    for label, pattern in KINDS:
        if re.match(pattern, name) or (label == "clock tree" and re.match(pattern, name.split(".")[-1])):
            kind = label
            break
    count[kind] += 1
    area[kind] += master.getWidth() * master.getHeight() / 1e6
if not count:
    sys.exit("cell growth: no cells in the database")
order = ["synthesized"] + [label for label, _ in KINDS]
print(f"{'kind':20s} {'cells':>8s} {'area um2':>10s}")
for kind in order:
    print(f"{kind:20s} {count[kind]:8d} {area[kind]:10.1f}")
logic = sum(count[k] for k in order if k not in ("taps and end caps", "fill and decap"))
print(f"{'all but taps and fill':20s} {logic:8d} {sum(area[k] for k in order if k not in ('taps and end caps', 'fill and decap')):10.1f}")
