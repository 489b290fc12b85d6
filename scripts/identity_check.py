#!/usr/bin/env python3

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# where each earlier level's layout lies in the build folder
FOLDERS = {
    "ifr_a0": "ifr_a0",
    "ifr_b0": "ifr_b0",
    "ifr_a0_eco1": "ifr_a0_eco1",
    "ifr_b0_eco1": "ifr_b0_eco1",
    "ifr_a0_fast": "fast/ifr_a0",
    "ifr_b0_fast": "fast/ifr_b0",
    "ifr_a0_fast_eco2": "eco2/ifr_a0",
    "ifr_b0_fast_eco2": "eco2/ifr_b0",
    "ifr_s0": "s0/ifr_s0",
}
LAYOUT_FILES = ("final.def", "final.gds")
VIEWS = ("ifr_engine.lef", "ifr_engine_ss.lib", "ifr_engine_tt.lib", "ifr_engine_ff.lib")

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def gds_digest(path):
    """SHA-256 of a GDS stream with the dates of its library and cells set to zero.

    The GDS writer stamps each BGNLIB and BGNSTR record with the time of writing, so two writes of the same
    layout differ there and nowhere else.
    """
    data = bytearray(Path(path).read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken record at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digest(path):
    return gds_digest(path) if path.suffix == ".gds" else file_digest(path)


def read_hashes(path):
    hashes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected level, file and hash")
        hashes[fields[0], fields[1]] = fields[2]
    return hashes


def write_hashes(build, levels):
    for level in levels:
        for name in LAYOUT_FILES + tuple(f"views/{view}" for view in VIEWS):
            print(f"{level}  {name}  {digest(build / FOLDERS[level] / name)}")


def check_level(level, build, hashes, views):
    """Lines of the report, and the names of the files that differ or are missing."""
    folder = build / FOLDERS[level]
    lines, faults = [], []
    for name in LAYOUT_FILES:
        path = folder / name
        expected = hashes.get((level, name))
        if expected is None:
            lines.append(f"{level} {name}: no reference hash")
            faults.append(name)
        elif not path.is_file():
            lines.append(f"{level} {name}: missing ({path})")
            faults.append(name)
        else:
            built = digest(path)
            if built == expected:
                lines.append(f"{level} {name}: same as the reference")
            else:
                lines.append(f"{level} {name} differs: built {built[:16]}, reference {expected[:16]}")
                faults.append(name)
    for view in VIEWS:
        path = folder / "views" / view
        released = views / level / view
        if not path.is_file() or not released.is_file():
            missing = path if not path.is_file() else released
            lines.append(f"{level} {view}: missing ({missing})")
            faults.append(view)
        elif path.read_bytes() == released.read_bytes():
            lines.append(f"{level} {view}: same as {released}")
        else:
            lines.append(f"{level} {view} differs from {released}")
            faults.append(view)
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hashes_command = commands.add_parser("hashes")
    hashes_command.add_argument("build", type=Path)
    hashes_command.add_argument("--levels", nargs="+", choices=sorted(FOLDERS), default=list(FOLDERS))
    check_command = commands.add_parser("check")
    check_command.add_argument("levels", nargs="+", choices=sorted(FOLDERS))
    check_command.add_argument("--build", type=Path, required=True)
    check_command.add_argument("--hashes", type=Path, required=True)
    check_command.add_argument("--views", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.command == "hashes":
        write_hashes(arguments.build, arguments.levels)
        return 0

    hashes = read_hashes(arguments.hashes)
    status = 0
    for level in arguments.levels:
        lines, faults = check_level(level, arguments.build, hashes, arguments.views)
        print("\n".join(lines))
        if faults:
            print(f"IDENTITY FAIL {level}: {' '.join(faults)}")
            status = 1
        else:
            print(f"IDENTITY PASS {level}")
    return status


if __name__ == "__main__":
    sys.exit(main())
