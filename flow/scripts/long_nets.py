import sys

import odb
from openroad import Design, Tech

MARGIN_UM = 15
LAYERS = ("li1", "met1", "met2", "met3", "met4")

source, target = [word for word in sys.argv[1:] if word != "--"]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = [block.getTech().findLayer(name) for name in LAYERS]
die = block.getDieArea()

# FILLERS
# The route after this step places them again.
for inst in list(block.getInsts()):
    if inst.getMaster().getType() == "CORE_SPACER":
        odb.dbInst_destroy(inst)

# NETS ROUTED THE LONG WAY
rerouted = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xCenter())
        ys.append(box.yCenter())
    if len(xs) < 2:
        continue
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = wire.getLength() / dbu
    if length <= 3 * span + 300:
        continue
    odb.dbWire_destroy(wire)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    margin = MARGIN_UM * dbu
    rect = odb.Rect(max(die.xMin(), min(xs) - margin), max(die.yMin(), min(ys) - margin),
                    min(die.xMax(), max(xs) + margin), min(die.yMax(), max(ys) + margin))
    for layer in layers:
        odb.dbGuide_create(net, layer, layer, rect, False)
    print(f"long wire: {net.getName()}, {length:.0f} um for a pin box of {span:.0f} um")
    rerouted += 1
print(f"Nets routed again in box guides: {rerouted}")
design.writeDb(target)
