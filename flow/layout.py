# Layout database access

import os
import re

import odb


def open_layout(def_path=None):
    database = odb.dbDatabase.create()
    for lef in os.environ["LEF_FILES"].split():
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), def_path or os.environ["FLOW_IN"] + ".def")
    if chip is None:
        raise SystemExit("cannot read the layout")
    return database, chip.getBlock()


def save_layout(database, block):
    odb.write_db(database, os.environ["FLOW_OUT"] + ".odb")
    odb.write_def(block, os.environ["FLOW_OUT"] + ".def")
    print("wrote", os.environ["FLOW_OUT"] + ".def")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_macros(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))
