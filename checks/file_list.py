#!/usr/bin/env python3
"""Prints a simulator file list: the RTL of a design description, then more files."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='designs/NAME.json')
    parser.add_argument('files', nargs='*', help='models and benches that follow the RTL')
    parser.add_argument('--library', action='append', default=[], help='a file of cells, read as a library')
    parser.add_argument('--replace', action='append', default=[], metavar='OLD=NEW',
                        help='one RTL file in place of another')
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    replaced = dict(entry.split('=', 1) for entry in options.replace)
    missing = set(replaced) - set(design['files'])
    if missing:
        raise SystemExit(f'{options.design} has no file {sorted(missing)[0]}')
    for path in design['files'] + options.files:
        print(replaced.get(path, path))
    for path in options.library:
        print(f'-v {path}')


if __name__ == '__main__':
    main()
