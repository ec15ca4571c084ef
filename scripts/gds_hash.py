"""Hash of a GDS stream with the dates of its BGNLIB and BGNSTR records zeroed.

Two GDS files of one layout written at different times differ only in those
dates; this prints a sha256 of every record with the dates set to zero, the
count of dated records and the path. It stops with an error on a record that
is cut short or has a bad length, or on a stream that does not end in ENDLIB.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def records(path):
    data = open(path, 'rb').read()
    i = 0
    last = None
    while i < len(data):
        if len(data) - i < 4:
            raise SystemExit(f'{path}: stream cut inside a record header at byte {i}')
        length, rtype = struct.unpack('>HH', data[i:i + 4])
        if length < 4 or length % 2 or i + length > len(data):
            raise SystemExit(f'{path}: bad or cut record (length {length}, type {rtype:#06x}) at byte {i}')
        yield rtype, data[i:i + length]
        last = rtype
        i += length
        if rtype == ENDLIB:
            break
    if last != ENDLIB:
        raise SystemExit(f'{path}: the stream does not end in ENDLIB')


def main(paths):
    if not paths:
        raise SystemExit('usage: gds_hash.py GDS...')
    for path in paths:
        digest = hashlib.sha256()
        dated = 0
        for rtype, rec in records(path):
            if rtype in (BGNLIB, BGNSTR):
                if len(rec) < 28:
                    raise SystemExit(f'{path}: a dated record of {len(rec)} bytes')
                rec = rec[:4] + bytes(24) + rec[28:]
                dated += 1
            digest.update(rec)
        print(digest.hexdigest(), dated, path)


if __name__ == '__main__':
    main(sys.argv[1:])
