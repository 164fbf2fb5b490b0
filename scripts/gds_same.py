# ----------------------------------------------------------------------------
# gds_same.py    GDS copies equal, byte for byte, without timestamps
# ----------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def dated_records(path):
    """Count the library and structure records whose date is not zero."""
    dated = 0
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record at byte {position} has length {length}")
        if kind in (BGNLIB, BGNSTR):
            records += 1
            if any(data[position + 4:position + length]):
                dated += 1
        position += length
        if kind == 0x04:
            break
    if records == 0:
        raise ValueError(f"{path}: no library or structure record")
    return dated, records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if len(args.files) < 2:
        sys.exit("FAIL gds-same: give at least two files")

    failed = 0
    digests = {}
    for path in args.files:
        try:
            with open(path, "rb") as handle:
                digests[path] = hashlib.sha256(handle.read()).hexdigest()
            dated, records = dated_records(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        if dated:
            print(f"FAIL {path}: {dated} of {records} library and structure records carry a date")
            failed += 1
        print(f"{digests[path][:16]}  {path}")

    if len(set(digests.values())) > 1:
        print("FAIL the files differ")
        failed += 1

    if failed:
        print(f"GDS-SAME FAIL: {failed} faults")
        return 1
    print(f"GDS-SAME PASS: {len(args.files)} equal files without dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
