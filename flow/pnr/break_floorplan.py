# ============================================================================
# break_floorplan.py : copy of a lane database with one node bank misplaced
# ============================================================================

# Run as: openroad -python -exit flow/pnr/break_floorplan.py IN.odb OUT.odb

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
               key=lambda inst: inst.getName())

# turn the north-west bank to R0, so its addr_in faces the die's west edge
bank = banks[0]
left, bottom = bank.getBBox().xMin(), bank.getBBox().yMin()
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
x, y = bank.getLocation()
bank.setLocation(x + left - bank.getBBox().xMin(), y + bottom - bank.getBBox().yMin())
bank.setPlacementStatus("FIRM")
print(f"break_floorplan: {bank.getName()} turned to R0 in place")
odb.write_db(database, target)
