"""Bad input for the trunk report's spacing rule.

Writes a copy of a routed database with a VSS shape on Metal4 drawn 0.30 um beside the double-width Metal4
trunk wire of clk_trunk_a at x 2041.24 to 2041.64 um (release 1.0's layout), where the rule asks for 0.42 um.
The trunk report must count that segment as off rule. Usage:
    openroad -python -exit trunk_spacing_bad.py IN.odb OUT.odb
"""
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
swire = odb.dbSWire_create(block.findNet("VSS"), "ROUTED")
odb.dbSBox_create(swire, database.getTech().findLayer("Metal4"), 2041940, 560000, 2042140, 600000, "STRIPE")
odb.write_db(database, sys.argv[2])
print(f"wrote {sys.argv[2]}")
