#!/usr/bin/env python3
"""Give the hand-off GDS and SPEF a fixed date, so that two builds of one
commit write byte-identical views.

The GDS writer stamps each library and structure (BGNLIB, BGNSTR) with the
time of writing, and the SPEF writer puts it in its *DATE line. Both are
set here to one given time (seconds since 1970, UTC): mk/handoff.mk passes
the date of the last commit that changed a build input, so that a commit
that changes only documents does not change the views.

usage: handoff_dates.py EPOCH FILE.gds|FILE.spef ...
Exits non-zero on a file it cannot read as GDS or SPEF, or on a GDS that
has no BGNLIB record, or a SPEF without a *DATE line in its header.
"""
import os
import struct
import sys
import time

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_dates(path, stamp):
    """Rewrite every BGNLIB and BGNSTR date of a GDS in place."""
    date = struct.pack(">6h", stamp.tm_year, stamp.tm_mon, stamp.tm_mday,
                       stamp.tm_hour, stamp.tm_min, stamp.tm_sec) * 2
    with open(path, "r+b") as f:
        data = bytearray(f.read())
        pos = 0
        counts = {BGNLIB: 0, BGNSTR: 0}
        ended = False
        while pos + 4 <= len(data):
            length, rtype = struct.unpack_from(">HB", data, pos)
            if length < 4 or pos + length > len(data):
                raise ValueError(f"{path}: bad GDS record of length {length} at byte {pos}")
            if rtype in counts:
                if length != 28:
                    raise ValueError(f"{path}: date record of length {length} at byte {pos}")
                data[pos + 4:pos + 28] = date
                counts[rtype] += 1
            pos += length
            if rtype == ENDLIB:
                ended = True
                break
        if not ended or counts[BGNLIB] != 1:
            raise ValueError(f"{path}: not a whole GDS library ({counts[BGNLIB]} BGNLIB, ENDLIB {'found' if ended else 'missing'})")
        f.seek(0)
        f.write(data)
    return f"{counts[BGNSTR]} structures"


def spef_date(path, stamp):
    """Replace the *DATE line of a SPEF header."""
    line_out = time.strftime('*DATE "%H:%M:%S %A %B %d, %Y"\n', stamp).encode()
    tmp = path + ".dated"
    found = False
    with open(path, "rb") as src, open(tmp, "wb") as dst:
        for number, line in enumerate(src):
            if not found and line.startswith(b"*DATE "):
                line = line_out
                found = True
            elif not found and number > 20:
                break
            dst.write(line)
        if found:
            while True:
                block = src.read(1 << 24)
                if not block:
                    break
                dst.write(block)
    if not found:
        os.remove(tmp)
        raise ValueError(f"{path}: no *DATE line in the first 20 lines")
    os.replace(tmp, path)
    return "header date"


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-3], file=sys.stderr)
        return 2
    stamp = time.gmtime(int(argv[1]))
    for path in argv[2:]:
        try:
            if path.endswith(".gds"):
                what = gds_dates(path, stamp)
            elif path.endswith(".spef"):
                what = spef_date(path, stamp)
            else:
                raise ValueError(f"{path}: neither .gds nor .spef")
        except (OSError, ValueError, struct.error) as err:
            print(f"handoff: FAILED to date {err}")
            return 1
        print(f"handoff: dated {os.path.basename(path)} {time.strftime('%Y-%m-%d %H:%M:%S UTC', stamp)} ({what})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
