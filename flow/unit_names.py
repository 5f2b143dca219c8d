# ==========================================================================
# unit_names.py  Unit of a netlist cell by instance path
# ==========================================================================

import re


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
    if first in ("link", "serializer"):
        return "link"
    if first in ("capture", "sync", "split", "pilot", "host"):
        return first
    return None
