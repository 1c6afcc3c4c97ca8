# DEF in and out for the odb scripts

import sys

import odb


def load(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        sys.exit(f"layout_db: can't read {def_path}")
    return db, chip.getBlock()


def save(block, def_path):
    if odb.write_def(block, def_path) != 1:
        sys.exit(f"layout_db: can't write {def_path}")


def plain_name(name):
    """Drop the escapes that the database puts before brackets."""
    return name.replace("\\[", "[").replace("\\]", "]")
