#!/usr/bin/env python3
"""Check that a rebuilt start layout is the one a release recorded.

A metal change starts from the routed layouts of a release. The release's
record (runs/release_1_1.rst) lists the SHA-256 sum of each final DEF in a
table of two columns, the configuration's name and the sum. This script
reads that table and compares the named DEF with the sum of its
configuration. It fails when the record has no table, the configuration has
no row, the DEF is missing, or the sums differ.

    check_start.py --record runs/release_1_1.rst --name segmenter build/.../final.def
    check_start.py --record runs/release_1_1.rst --self-test

The self-test checks a copy of a recorded DEF with one byte changed and must
see it refused; it needs the DEF of the first row at the path given.
"""

import argparse
import hashlib
import os
import re
import shutil
import sys
import tempfile

ROW = re.compile(r'^\s*``([A-Za-z0-9_]+)``\s+``([0-9a-f]{64})``\s*$')


def recorded_sums(record):
    sums = {}
    with open(record) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                sums[match.group(1)] = match.group(2)
    if not sums:
        raise SystemExit(f'check_start: FAIL: no table of final DEF sums in {record}')
    return sums


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def check(record, name, path):
    sums = recorded_sums(record)
    if name not in sums:
        print(f'check_start: FAIL: {record} has no sum for {name}')
        return False
    if not os.path.isfile(path):
        print(f'check_start: FAIL: {path} is missing')
        return False
    found = sha256(path)
    if found != sums[name]:
        print(f'check_start: FAIL: {path} has SHA-256 {found}, {record} gives {sums[name]} for {name}')
        return False
    print(f'check_start: PASS: {path} is the final DEF of {name} that {record} gives ({found[:16]}...)')
    return True


def self_test(record, name, path):
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, 'changed.def')
        shutil.copyfile(path, bad)
        with open(bad, 'r+b') as handle:
            handle.seek(-2, os.SEEK_END)
            last = handle.read(1)
            handle.seek(-2, os.SEEK_END)
            handle.write(b'#' if last != b'#' else b'%')
        refused = not check(record, name, bad)
    if not refused:
        print('check_start: self-test FAIL: a changed DEF was accepted')
        return False
    print('check_start: self-test PASS: a DEF with one byte changed was refused')
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--record', required=True)
    parser.add_argument('--name', required=True, help='configuration, as the record names it')
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('def_file')
    args = parser.parse_args()
    if args.self_test:
        ok = self_test(args.record, args.name, args.def_file)
    else:
        ok = check(args.record, args.name, args.def_file)
    sys.exit(0 if ok else 1)


if __name__ == '__main__':
    main()
