"""Inputs of the flat timing sessions"""

import os
import time


def read_stamps(folder):
    """Lines of path, modification time and size that a session recorded."""
    path = os.path.join(folder, "inputs.txt")
    try:
        return open(path).read().split("\n")[:-1], None
    except OSError as error:
        return None, f"cannot read {path}: {error}"


def input_faults(folders):
    """Faults where sessions read different inputs, or inputs changed since."""
    faults = []
    first = None
    for folder in folders:
        stamps, error = read_stamps(folder)
        if error:
            faults.append(error)
            continue
        if first is None:
            first = (folder, stamps)
        elif stamps != first[1]:
            faults.append(f"{folder} read other netlists or SPEF files than {first[0]}")
    if first is None:
        return faults
    for line in first[1]:
        words = line.split("\t")
        if len(words) != 3:
            faults.append(f"unparsed line in {first[0]}/inputs.txt: {line}")
            continue
        path, mtime, size = words
        try:
            now = os.stat(path)
        except OSError:
            faults.append(f"{path} is gone since the sessions read it")
            continue
        if int(now.st_mtime) != int(mtime) or now.st_size != int(size):
            faults.append(f"{path} changed since the sessions read it")
    return faults


def stamp(path):
    """Modification time of a file, or "missing"."""
    try:
        return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
    except OSError:
        return "missing"
