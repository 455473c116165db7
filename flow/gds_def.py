# DEF of the final database

import re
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

# layers of each via
via_layers = {}
for via in list(database.getTech().getVias()) + list(block.getVias()):
    via_layers[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName())


# Split stacked vias into route segments of their own
# A route written by the router in a session of its own can stack vias at
# one point ("( x y ) Via2_YX Via1_XY"), which KLayout's DEF reader takes as
# one via, so the GDS lost the rest of each stack. Each via after the first
# becomes "NEW <layer> ( x y ) <via>" on the layer that the via before it
# reached.
def split_stacks(statement):
    tokens = statement.split()
    out = []
    layer = None
    point = [None, None]
    last_was_via = False
    expect_layer = False
    split = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if expect_layer:
            layer = token
            expect_layer = False
            last_was_via = False
            out.append(token)
        elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and (token == "NEW" or out[-1:] == ["+"]):
            expect_layer = True
            out.append(token)
        elif token == "RECT":
            end = tokens.index(")", index)
            out.extend(tokens[index:end + 1])
            last_was_via = False
            index = end
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if values[0] != "*":
                point[0] = values[0]
            if values[1] != "*":
                point[1] = values[1]
            out.extend(tokens[index:end + 1])
            last_was_via = False
            index = end
        elif token in via_layers and layer is not None:
            if last_was_via:
                out.extend(["NEW", layer, "(", point[0], point[1], ")"])
                split += 1
            out.append(token)
            bottom, top = via_layers[token]
            layer = top if layer == bottom else bottom
            last_was_via = True
        else:
            if token in ("+", ";"):
                layer = None
                last_was_via = False
            out.append(token)
        index += 1
    return " ".join(out), split


with open(def_file) as stream:
    text = stream.read()
nets = re.search(r"^NETS\s.*?^END NETS", text, re.M | re.S)
if nets is None:
    print(f"ERROR: {def_file} has no NETS section", flush=True)
    sys.exit(1)
statements = []
stacks = 0
for statement in re.split(r"(?<=;)\n", nets.group(0)):
    if "ROUTED" in statement or "FIXED" in statement:
        statement, split = split_stacks(statement)
        stacks += split
    statements.append(statement)
text = text[:nets.start()] + "\n".join(statements) + text[nets.end():]
with open(def_file, "w") as stream:
    stream.write(text)
print(f"Wrote {def_file}, {stacks} stacked vias split into route segments of their own", flush=True)
