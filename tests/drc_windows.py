#!/usr/bin/env python3
# DRC windows checked
#
# Counts the distinct windows that several DRC runs of the sign-off checked, by their content. Each window's GDS is
# hashed with the dates of its library and structure headers blanked, so that one window drawn by two runs hashes
# the same. Usage: python3 tests/drc_windows.py RUN_FOLDER... (each holding drc/window*.gds)
import glob
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)


def window_hash(path):
    data = bytearray(open(path, 'rb').read())
    position, dated = 0, 0
    while position + 4 <= len(data) and dated < 2:
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            break
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
            dated += 1
        position += length
    if dated < 2:
        sys.exit(f'FAIL {path}: no library and structure header found')
    return hashlib.sha256(data).hexdigest()


if len(sys.argv) < 2:
    sys.exit('FAIL no run folder given')
runs = {}
for run in sys.argv[1:]:
    paths = sorted(glob.glob(run + '/drc/window*.gds'))
    if not paths:
        sys.exit(f'FAIL {run}: no window GDS in {run}/drc')
    runs[run] = {window_hash(path) for path in paths}
    print(f'drc windows: {run}: {len(paths)} windows, {len(runs[run])} distinct')
print(f'drc windows: {len(set().union(*runs.values()))} distinct in {len(runs)} runs')
