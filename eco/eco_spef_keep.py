#!/usr/bin/env python3
# ============================================================================
# eco_spef_keep.py
# The released parasitics of the nets that an ECO leaves alone
# ============================================================================
# Copies a SPEF file without the *D_NET sections of the nets named in a
# list (one name a line), so that the ECO's first repair reads the
# released extraction for every unchanged net and estimates the rest.
# Names are compared with SPEF's escapes removed. Anything that does not
# parse stops the script with an error.

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as stream:
        drop = {plain(line.strip()) for line in stream if line.strip()}

    names = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    seen = set()
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"eco_spef_keep: cannot read {line.strip()!r}")
                name = names.get(fields[1], plain(fields[1]))
                if fields[1].startswith("*") and fields[1] not in names:
                    sys.exit(f"eco_spef_keep: {fields[1]} is not in the name map")
                skipping = name in drop
                if skipping:
                    seen.add(name)
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit("eco_spef_keep: no *D_NET section was read")
    print(f"eco_spef_keep: {kept} nets kept, {dropped} dropped, "
          f"{len(drop - seen)} listed nets are new or had no parasitics")


if __name__ == "__main__":
    main()
