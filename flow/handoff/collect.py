#!/usr/bin/env python3
"""Copies the hand-off files into one folder and writes its manifest.

usage: collect.py FOLDER ENTRY...
where ENTRY is NAME,SOURCE,LEVEL,KIND,CORNER (CORNER is a corner, a mode or -).
"""

import datetime
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys


def gds_top_cells(path):
    # structures that no other structure places
    defined, placed = set(), set()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"bad record at byte {position}")
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            (defined if record == 0x06 else placed).add(name)
        if record == 0x04:
            break
        position += length
    else:
        raise ValueError("no end of library record")
    return defined - placed


def read_head(path, size=1 << 20):
    with open(path, "rb") as stream:
        return stream.read(size).decode(errors="replace")


# What each kind of file must declare, so that a source swapped for another
# level's or corner's fails here rather than at the chip.
def check(path, level, kind, corner):
    if kind == "gds":
        tops = gds_top_cells(path)
        if tops != {level}:
            return f"top cells {sorted(tops)}, not {level}"
        return None
    head = read_head(path)
    patterns = {
        "lef": rf"^MACRO {level}\s*$",
        "liberty": rf"^library \({level}_{corner}\) \{{",
        "netlist": rf"^module {level} \(",
        "spef": rf'^\*DESIGN "{level}"',
        "sdc": r"^create_clock ",
        "clock": r"^(\w+ )?mean_register_clock_ps [0-9.]+(\s|$)",
        "bumps": r"^\[power\]$",
    }
    if kind not in patterns:
        return f"unknown kind {kind}"
    if not re.search(patterns[kind], head, re.MULTILINE):
        return f"no line matching {patterns[kind]!r}"
    if kind == "liberty" and not re.search(rf'^\s*cell \("{level}"\)', head, re.MULTILINE):
        return f"no cell {level}"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "unknown, not a git checkout"
    if not status:
        return f"{commit}, working tree clean"
    untracked = sum(line.startswith("??") for line in status)
    return (f"{commit}, working tree dirty: {len(status) - untracked} changed, "
            f"{untracked} untracked")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = sys.argv[1]
    entries = [argument.split(",") for argument in sys.argv[2:]]
    errors = []
    for entry in entries:
        if len(entry) != 5:
            errors.append(f"{','.join(entry)}: not NAME,SOURCE,LEVEL,KIND,CORNER")
            continue
        name, source, level, kind, corner = entry
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            errors.append(f"{name}: {source} is missing or empty")
            continue
        try:
            problem = check(source, level, kind, corner)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            problem = f"unreadable ({error})"
        if problem:
            errors.append(f"{name}: {source}: {problem}")
    names = [entry[0] for entry in entries]
    if len(set(names)) != len(names):
        errors.append("a file name is given twice")
    shutil.rmtree(folder, ignore_errors=True)
    if errors:
        sys.exit("collect.py: no hand-off written\n  " + "\n  ".join(errors))

    staging = folder + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for name, source, level, kind, corner in entries:
        target = os.path.join(staging, name)
        shutil.copyfile(source, target)
        rows.append((name, level, kind, corner, str(os.path.getsize(target)), sha256(target), source))

    levels = sorted({row[1] for row in rows})
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = ("file", "level", "kind", "corner/mode", "bytes", "sha256", "copied from")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header) - 1)]
    with open(os.path.join(staging, "manifest.txt"), "w") as manifest:
        manifest.write("# Kagera-PNT hand-off, written by flow/handoff/collect.py (make handoff)\n")
        manifest.write(f"# commit  {git_state()}\n")
        manifest.write(f"# levels  {' '.join(levels)}\n")
        manifest.write(f"# written {written}\n")
        for row in [header] + rows:
            cells = [cell.ljust(width) for cell, width in zip(row, widths)]
            manifest.write("  ".join(cells + [row[-1]]).rstrip() + "\n")
    os.rename(staging, folder)
    print(f"collect.py: {len(rows)} files in {folder}, levels {' '.join(levels)}")


if __name__ == "__main__":
    main()
