#!/bin/sh
# The view manifest check must pass on the same views written at another time,
# and fail on a changed byte, a missing view and a cut GDS stream.
set -u
PYTHON=${PYTHON:-python3}
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
mkdir "$dir/views"

# A small GDS stream: HEADER, BGNLIB with its dates, LIBNAME, UNITS, BGNSTR,
# STRNAME, one BOUNDARY, ENDSTR, ENDLIB
write_gds() {
  $PYTHON - "$1" "$2" "$3" <<'PY'
import struct, sys
path, year, width = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
def rec(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload
dates = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
xy = struct.pack(">10i", 0, 0, width, 0, width, 100, 0, 100, 0, 0)
stream = (rec(0x00, 2, struct.pack(">h", 600)) + rec(0x01, 2, dates) + rec(0x02, 6, b"TESTLIB\0")
          + rec(0x03, 5, bytes(16)) + rec(0x05, 2, dates) + rec(0x06, 6, b"TOP\0")
          + rec(0x08, 0) + rec(0x0D, 2, struct.pack(">h", 10)) + rec(0x0E, 2, struct.pack(">h", 0))
          + rec(0x10, 3, xy) + rec(0x11, 0) + rec(0x07, 0) + rec(0x04, 0))
open(path, "wb").write(stream + bytes(2048 - len(stream) % 2048))
PY
}

write_gds "$dir/views/block.gds" 2026 200
printf 'library (block) {\n  time_unit : "1ps" ;\n}\n' > "$dir/views/block.lib"
$PYTHON scripts/view_manifest.py write "$dir/views" "$dir/manifest" || { echo "view_manifest_bad: FAIL, write failed"; exit 1; }

status=0
expect() {
  want=$1; what=$2
  if $PYTHON scripts/view_manifest.py check "$dir/views" "$dir/manifest" > "$dir/out" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "view_manifest_bad: $what: $got as expected"
  else
    echo "view_manifest_bad: FAIL, $what: $got, expected $want"; cat "$dir/out"; status=1
  fi
}

expect pass "the same views"
write_gds "$dir/views/block.gds" 2031 200
expect pass "the GDS written again with other dates"
write_gds "$dir/views/block.gds" 2026 201
expect fail "a GDS with one edge moved"
write_gds "$dir/views/block.gds" 2026 200
head -c 60 "$dir/views/block.gds" > "$dir/cut.gds" && mv "$dir/cut.gds" "$dir/views/block.gds"
expect fail "a cut GDS stream"
write_gds "$dir/views/block.gds" 2026 200
sed -i 's/1ps/1ns/' "$dir/views/block.lib"
expect fail "a Liberty file with one changed unit"
rm "$dir/views/block.lib"
expect fail "a missing Liberty file"
exit $status
