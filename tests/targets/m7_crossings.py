import sys

import odb

# M7 DEMAND OVER LANE 0
# Every net that crosses lane 0 to reach the top strip rises to M7 over the lanes. The global
# route's guides show how many cross the middle of lane 0, and how many of those lie within 20 um
# of its centre, where the north pins of every lane stack.
if len(sys.argv) != 2:
    sys.exit("usage: openroad -python m7_crossings.py DATABASE")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"m7 crossings: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
lane = block.findInst("u_lane0")
if lane is None:
    sys.exit("m7 crossings: no u_lane0")
box = lane.getBBox()
middle = (box.yMin() + box.yMax()) // 2
centre = (box.xMin() + box.xMax()) // 2
window = 20000

crossing = 0
near_centre = 0
guided = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = net.getGuides()
    if guides:
        guided += 1
    for guide in guides:
        shape = guide.getBox()
        if guide.getLayer().getName() != "M7" or not shape.yMin() <= middle <= shape.yMax():
            continue
        if shape.xMax() <= box.xMin() or shape.xMin() >= box.xMax():
            continue
        crossing += 1
        if abs((shape.xMin() + shape.xMax()) // 2 - centre) < window:
            near_centre += 1
        break
if not guided:
    sys.exit("m7 crossings: the database holds no global route guides")

pitch = db.getTech().findLayer("M7").getPitch()
tracks = 2 * window // pitch
print(f"M7 across the middle of lane 0: {crossing} nets, {near_centre} within 20 um of its centre "
      f"against {tracks} M7 tracks there ({100.0 * near_centre / tracks:.0f}%, supply straps included)")
