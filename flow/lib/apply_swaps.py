# ============================================================================
# apply_swaps.py : master swaps on a routed database
# ============================================================================
import sys

import odb

source, swap_list, target = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

swapped = 0
with open(swap_list) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"apply_swaps: unreadable line '{line.strip()}'")
        name, master_name = fields
        inst = block.findInst(name)
        master = database.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"apply_swaps: no instance {name} or master {master_name}")
        # A wider or narrower cell would leave its pins off the wires.
        if master.getWidth() != inst.getMaster().getWidth():
            sys.exit(f"apply_swaps: {name} would change width with {master_name}")
        inst.swapMaster(master)
        swapped += 1

odb.write_db(database, target)
print(f"apply_swaps: {swapped} cells swapped into {target}")
