# Antenna areas on the abstract's pins

import os
import re
import sys

import odb

level = os.environ["HANDOFF_LEVEL"]
out = os.environ["HANDOFF_OUT"]
database = f"{out}/{level}.odb"
lef = f"{out}/{level}.lef"


def fail(message):
    print(f"FAIL: handoff, {level}: {message}")
    sys.exit(1)


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


for path in (database, lef):
    if not os.access(path, os.R_OK):
        fail(f"missing {path}")

print(f"Reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# Sum the gate and diffusion areas on each port's net
# A pin's model can repeat its area for several layers, so the largest entry counts once. A macro
# without antenna data (a partition seen from the top) hides its gates, which is reported.
areas = {}
hidden = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        pin_name = f"{iterm.getInst().getName()}/{mterm.getName()}"
        if mterm.getIoType() == "INPUT":
            if mterm.hasDefaultAntennaModel():
                gate += largest(mterm.getDefaultAntennaModel().getGateArea())
            elif mterm.getMaster().isBlock():
                hidden.append(f"{bterm.getName()} at {pin_name}")
            elif mterm.getMaster().getType() != "CORE_ANTENNACELL":
                fail(f"{pin_name} on port {bterm.getName()} has no antenna model")
        diffusion += largest(mterm.getDiffArea())
    lines = []
    if gate > 0:
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;\n")
    areas[bterm.getName()] = lines

# Put the areas after each pin's USE line
text = []
pin = None
written = set()
with open(lef) as file:
    for line in file:
        text.append(line)
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
        elif pin in areas and re.match(r"^    USE \S+ ;$", line):
            text.extend(areas[pin])
            written.add(pin)
            pin = None
missing = sorted(set(areas) - written)
if missing:
    fail(f"{len(missing)} pins not found in {lef}, first {missing[0]}")
with open(lef + ".tmp", "w") as file:
    file.writelines(text)
os.replace(lef + ".tmp", lef)

gated = sum(1 for lines in areas.values() if any("GATE" in line for line in lines))
diffused = sum(1 for lines in areas.values() if any("DIFF" in line for line in lines))
print(f"Writing {lef}: gate area on {gated} pins, diffusion area on {diffused} of {len(areas)} pins")
for name in hidden:
    print(f"Gate area not counted inside the macro: {name}")
print(f"PASS: antenna areas on the pins of {level}")
