# ============================================================================
# stage.py : database and settings of a Python step
# ============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import settings

config = settings.read(os.environ["SETTINGS"])


def open_database():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["PREVIOUS_ODB"])
    return database, database.getChip().getBlock()


def save_database(database):
    path = os.environ["STAGE_ODB"]
    odb.write_db(database, path + ".partial")
    os.replace(path + ".partial", path)
