# Spare tie net names

import re
import sys

import odb

# Rename each spare group's tie nets from spare_gNNN_tieR to spare_gNNN_lowR
# A net that shares its name with its tie cell reads in SPEF as a pin of that cell, so OpenSTA
# drops the net's nodes, and Verilog readers refuse the netlist. A layout that has the new names
# already is written unchanged.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
renamed = 0
for net in list(block.getNets()):
    match = re.fullmatch(r"(spare_g\d+)_tie(\d)", net.getName())
    if match:
        net.rename(f"{match.group(1)}_low{match.group(2)}")
        renamed += 1
odb.write_db(database, sys.argv[2])
print(f"spares: {renamed} tie nets renamed")
