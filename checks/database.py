import sys

import odb


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(name):
    return name.replace("\\", "")


def finish(name, failures, passes, shown=20):
    for line in passes:
        print(f"{name}: {line}")
    for line in failures[:shown]:
        print(f"{name}: FAIL {line}")
    if len(failures) > shown:
        print(f"{name}: FAIL and {len(failures) - shown} more")
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)
