# ==========================================================================
# unit_names.py  Unit of a netlist cell by instance path
# ==========================================================================

import re


# The top level of the sync unit holds its state machine and symbol
# schedule, which together with the search form the unit's control. The
# capture's pattern checker is named after its train_ registers.
def unit_of(name):
    path = name.lstrip("\\").split(".")
    if len(path) < 2:
        return None
    first, second = path[0], path[1] if len(path) > 2 else ""
    lane = re.fullmatch(r"lane\[(\d+)\]", second)
    pipe = re.fullmatch(r"pipe\[(\d+)\]", second)
    if first == "eq":
        return f"eq.lane{lane.group(1)}" if lane else "eq"
    if first == "fft":
        return f"fft.pipe{pipe.group(1)}" if pipe else "fft"
    if first == "observe":
        return "snapshot" if second == "snapshot" else "monitor"
    if first == "capture":
        return "capture.check" if path[1].startswith("train_") else "capture"
    if first == "sync":
        return "sync.control" if second in ("", "search") else "sync"
    if first in ("link", "serializer"):
        return "link"
    if first in ("capture", "split", "pilot", "host"):
        return first
    return None
