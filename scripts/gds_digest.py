"""MD5 of a GDS file with the dates of its library and structures set to zero.

The GDS writer stamps BGNLIB and BGNSTR with the time of the run, so two builds of one layout differ
only there. With --check FILE, each line of FILE ("DIGEST  PATH") is compared.
"""
import argparse
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)   # BGNLIB, BGNSTR


def digest(path):
    md5 = hashlib.md5()
    with open(path, 'rb') as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: record cut short at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {offset}')
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        md5.update(record)
        offset += length
        if kind == 0x0400:   # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    return md5.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', help='file of "DIGEST  PATH" lines')
    parser.add_argument('paths', nargs='*')
    args = parser.parse_args()
    status = 0
    if args.check:
        with open(args.check) as handle:
            lines = [line.split() for line in handle if line.strip()]
        for expected, path in lines:
            try:
                found = digest(path)
            except (OSError, ValueError) as error:
                print(f'{path}: FAILED ({error})')
                status = 1
                continue
            if found == expected:
                print(f'{path}: OK')
            else:
                print(f'{path}: FAILED ({found})')
                status = 1
        if not lines:
            print(f'gds-digest: FAIL {args.check} lists no file')
            status = 1
    for path in args.paths:
        print(f'{digest(path)}  {path}')
    sys.exit(status)


if __name__ == '__main__':
    main()
