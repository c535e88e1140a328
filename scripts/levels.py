# ---------------------------------------------------------------
# levels.py : build levels, their designs and their origins
# ---------------------------------------------------------------
# Level, design, level patched
LEVELS = {
    "ibfb_channel": ("ibfb_channel", None),
    "ibfb": ("ibfb", None),
    "ibfb_eco": ("ibfb", "ibfb"),
}
TOPS = [level for level, (name, _) in LEVELS.items() if name == "ibfb"]


def design(level):
    return LEVELS[level][0]


def start(level):
    return LEVELS[level][1]


# Ending of a level's own output folders beside the release's: build/flat
# for ibfb, build/flat_eco for ibfb_eco
def suffix(level):
    return level[len(design(level)):]
