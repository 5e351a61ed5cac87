# The timing ECO's Vt swaps, applied to the detailed route's own database
#
# Run by `openroad -python` after the ECO's guard step (flow/eco.tcl), which
# lists its swaps in eco_vt_swaps.txt (instance, master, twin, a line).
# The guard step extracts the route, and the extraction re-encodes every
# net's wire; written from that session, 10 short M2 pieces were lost on the
# way to the GDS (run 51, design review T26). Here 5_route.odb is read as
# the router wrote it, each listed instance gets its twin, and the result is
# written as 5_2_eco_vt.odb. Environment: BUILD_DIR.

import os
import sys

import odb

build = os.environ["BUILD_DIR"]


def fail(message):
    print(f"eco vt apply: error: {message}", flush=True)
    os._exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "5_route.odb"))
block = db.getChip().getBlock()
swaps = [line.split() for line in open(os.path.join(build, "eco_vt_swaps.txt")) if line.strip()]
for entry in swaps:
    if len(entry) != 3:
        fail(f"unparsed line: {' '.join(entry)}")
    name, master, twin = entry
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    if inst.getMaster().getName() != master:
        fail(f"{name} is {inst.getMaster().getName()}, not {master}")
    new = db.findMaster(twin)
    if new is None:
        fail(f"no master {twin}")
    if not inst.swapMaster(new):
        fail(f"{name} could not take {twin}")
odb.write_db(db, os.path.join(build, "5_2_eco_vt.odb"))
print(f"eco vt apply: {len(swaps)} swaps applied to 5_route.odb, 5_2_eco_vt.odb written", flush=True)
sys.stdout.flush()
os._exit(0)
