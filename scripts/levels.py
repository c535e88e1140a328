#!/usr/bin/env python3
# ---------------------------------------------------------------
# levels.py : build levels, their designs and their origins
# ---------------------------------------------------------------

import collections
import os
import sys

# A top names the level of its hardened partition. Settings and
# constraints are read from the level's flow and constraints folders, and
# a grade's levels carry the grade's name.
Level = collections.namedtuple("Level", "design partition flow constraints grade")

LEVELS = {
    "ibfb_channel":      Level("ibfb_channel", None,                "flow",      "constraints",      None),
    "ibfb":              Level("ibfb",         "ibfb_channel",      "flow",      "constraints",      None),
    "ibfb_channel_g128": Level("ibfb_channel", None,                "flow/g128", "constraints/g128", "g128"),
    "ibfb_g128":         Level("ibfb",         "ibfb_channel_g128", "flow/g128", "constraints/g128", "g128"),
}
TOPS = [level for level, row in LEVELS.items() if row.design == "ibfb"]


def design(level):
    return LEVELS[level].design


def partition(level):
    return LEVELS[level].partition


def grade(level):
    return LEVELS[level].grade


def flow_folder(level):
    return LEVELS[level].flow


def constraints_folder(level):
    return LEVELS[level].constraints


def settings(level):
    return os.path.join(flow_folder(level), f"{design(level)}.settings.tcl")


def constraints(level, mode):
    return os.path.join(constraints_folder(level), f"{design(level)}.{mode}.sdc")


# Ending of a level's own output folders beside the release's: build/flat
# for ibfb, build/flat_g128 for ibfb_g128
def suffix(level):
    return level[len(design(level)):]


FIELDS = {
    "design": design, "partition": partition, "flow": flow_folder, "constraints": constraints_folder,
    "settings": settings, "grade": grade,
}


# Rows of signoff/pending whose key starts with PREFIX, by the rest of the
# key: the project's own checks' listed misses
def pending_rows(path, prefix):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and fields[0].startswith(prefix):
                rows[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


# One field of a level, for make and the shell scripts
def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LEVELS or sys.argv[2] not in FIELDS:
        sys.exit(f"usage: levels.py LEVEL FIELD, LEVEL one of {', '.join(LEVELS)}, FIELD one of {', '.join(FIELDS)}")
    value = FIELDS[sys.argv[2]](sys.argv[1])
    if value is None:
        sys.exit(f"levels.py: {sys.argv[1]} has no {sys.argv[2]}")
    print(value)


if __name__ == "__main__":
    main()
