#!/usr/bin/env python3
"""Write or check a manifest of a level's views.

Each view is hashed with SHA-256 as it is, except GDS files, whose BGNLIB and
BGNSTR records carry the time of writing: their dates are set to zero before
hashing, so that two streams of the same layout written at different times
hash alike. Every other byte counts.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_hash(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"view_manifest: {path} ends inside a record header at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"view_manifest: {path} has a record of length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
        if record == 0x04:  # ENDLIB; any padding after it is not part of the stream
            break
    else:
        sys.exit(f"view_manifest: {path} has no ENDLIB record")
    return digest.hexdigest()


def view_hash(path):
    if path.suffix == ".gds":
        return gds_hash(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("views", type=Path, help="folder of views")
    parser.add_argument("manifest", type=Path, help="manifest to write or check against")
    args = parser.parse_args()

    files = sorted(p for p in args.views.iterdir() if p.is_file())
    if not files:
        sys.exit(f"view_manifest: no views in {args.views}")
    found = {p.name: view_hash(p) for p in files}
    if args.action == "write":
        header = (f"# Written by scripts/view_manifest.py from {args.views}: SHA-256 of each view,\n"
                  "# with the dates of a GDS file's BGNLIB and BGNSTR records set to zero\n")
        args.manifest.write_text(header + "".join(f"{h}  {name}\n" for name, h in found.items()))
        print(f"view_manifest: wrote {len(found)} views of {args.views} to {args.manifest}")
        return

    expected = {}
    for line in args.manifest.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            sys.exit(f"view_manifest: unread line in {args.manifest}: {line}")
        expected[parts[1]] = parts[0]
    if not expected:
        sys.exit(f"view_manifest: {args.manifest} lists no view")
    failed = 0
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            print(f"view_manifest: FAIL {name}: missing from {args.views}")
        elif name not in expected:
            print(f"view_manifest: FAIL {name}: not in {args.manifest}")
        elif found[name] != expected[name]:
            print(f"view_manifest: FAIL {name}: differs")
        else:
            print(f"view_manifest: equal {name}")
            continue
        failed += 1
    if failed:
        sys.exit(f"view_manifest: FAIL, {failed} of {len(expected)} views differ from {args.manifest}")
    print(f"view_manifest: PASS, {len(expected)} views of {args.views} equal {args.manifest}")


if __name__ == "__main__":
    main()
