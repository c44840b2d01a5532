#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py
# Frozen table of the entry ECO from its change report
# ============================================================================
# Writes signoff/tme_entry_eco.frozen.toml, which the entry's ECO
# configuration includes. Placement is kept for every cell of the released
# layout except those that the change report lists as removed or moved.
# The report must hold all four cell sections, or nothing is written.

import argparse
import sys

HEADER = '''# ============================================================================
# tme_entry_eco.frozen.toml
# Frozen layout of the entry ECO, written by eco/eco_frozen.py
# ============================================================================
# Generated from build/eco/tme_entry/reports/eco_changes.rpt by
# 'make eco-frozen'. Do not edit: a new ECO layout needs a new table.

'''

REASON = ("functional ECO of the compaction unit on the released entry layout "
          "(specification, scan redirect on release): the flops of the new registers "
          "scan_reach and scan_used join existing clock leaves; the removed cells are the old "
          "next-state logic of the changed registers, left without loads and swept; "
          "the moved cells were resized by the ECO's timing repair and legalized in place "
          "with every other cell locked")


def sections(path):
    found = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.endswith(":") and not line.startswith(" "):
                current = line[:-1]
                found[current] = []
            elif current and line.startswith("  ") and line.strip():
                found[current].append(line.split()[0])
    return found


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = sections(args.report)
    for key in ("added", "removed", "resized", "moved"):
        if key not in found:
            sys.exit(f"eco_frozen: {args.report} has no '{key}:' section")

    excepted = ["u_compact.scan_reach*", "u_compact.scan_used*"] + sorted(set(found["removed"]) | set(found["moved"]))
    lines = [HEADER.rstrip("\n"), "", "[frozen]",
             'start  = "build/tme_entry/6_final.odb"',
             'keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
             "reason = " + quoted(REASON),
             "except = ["]
    lines += [f"  {quoted(name)}," for name in excepted]
    lines.append("]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(found['removed'])} removed and {len(found['moved'])} moved cells excepted")


if __name__ == "__main__":
    main()
