#!/usr/bin/env python3
"""SHA-256 of release files, with the dates that writers stamp left out."""

import argparse
import hashlib
import pathlib
import struct
import sys

# GDSII records whose data are the modification and access dates
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if record in GDS_DATED:
            if length != 28:
                raise ValueError(f"{path}: {GDS_DATED[record]} of {length} bytes at byte {offset}")
            digest.update(data[offset:offset + 4] + bytes(24))
            dated += 1
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == 0x0400:
            break
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    found = False
    with path.open("rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE "):
                found = True
                continue
            digest.update(line)
    if not found:
        raise ValueError(f"{path}: no *DATE line")
    return digest.hexdigest()


def plain_digest(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return plain_digest(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."),
                        help="names in the list are relative to this folder")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    for path in args.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"release_sums: {path} is missing or empty", file=sys.stderr)
            return 1
        try:
            lines.append(f"{file_digest(path)}  {path.resolve().relative_to(args.root.resolve())}")
        except ValueError as error:
            print(f"release_sums: {error}", file=sys.stderr)
            return 1
    header = ("# SHA-256; GDS with the BGNLIB and BGNSTR dates zeroed, SPEF without its *DATE line,"
              " every other file as it is\n")
    args.out.write_text(header + "\n".join(lines) + "\n")
    print(args.out.read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
