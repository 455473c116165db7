# Database access for the checklist scripts

import os
import re
import sys

import odb


# Print a failure and stop
def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Read a database, which odb would abort on if missing
def load_block(path):
    if not os.path.isfile(path):
        fail(f"database {path} not found")
    print(f"Reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return database, chip.getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def box_microns(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# Name cells added after synthesis as OpenROAD names them
ADDED_PATTERNS = [
    ("tree", re.compile(r"^(clkbuf|clkload|clkinv|delaybuf|cts)[_0-9]")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(place|rebuffer|split|clone|wire|max_cap|max_length|load_slew|gate_clone"
                          r"|fanout|input|output|buffer|repair|rsz|sizeup)_?\d+$")),
]


# Classify a cell as spare, decap, fill, antenna, tree, hold, repair or synthesized
def cell_kind(inst):
    name = plain_name(inst)
    master = inst.getMaster().getName()
    if "spare" in name.lower():
        return "spare"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master == "sg13g2_antennanp":
        return "antenna"
    leaf = name.split("/")[-1]
    for kind, pattern in ADDED_PATTERNS:
        if pattern.match(leaf):
            return kind
    return "synthesized"
