# Open a saved layout for the layout scripts, which run with openroad's own
# Python; a missing file or an empty database ends the script with its name.
import os
import sys

import odb


def open_block(path, script):
    if not os.path.isfile(path):
        sys.exit(f"{script}: no file {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{script}: {path} holds no block")
    return database, chip.getBlock()
