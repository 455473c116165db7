# DEF of the final database

import sys

import odb

odb_file, def_file = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
print(f"Read {odb_file}: {len(block.getInsts())} instances, {len(block.getNets())} nets", flush=True)
if not odb.write_def(block, def_file):
    print(f"ERROR: could not write {def_file}", flush=True)
    sys.exit(1)
print(f"Wrote {def_file}", flush=True)
