#!/usr/bin/env python3
# ============================================================================
# eco_guides.py
# Lengths of the global routes of the nets that an ECO touched
# ============================================================================
# Run inside 'openroad -python'. A net counts as the ECO's when one of its
# cells is not in the start database, or when its pins changed. Its global
# route length is the sum of its guide segments on the routing layers (a
# guide box spans one segment, so its length is its long side less its short
# side), set against the half perimeter of its pins. The report gives the
# totals, the nets whose routes run more than two and four times their half
# perimeter, and the worst of them.

import argparse
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"eco_guides: no block in {path}")
    return db, chip.getBlock()


def pins(net):
    return sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="database the ECO started from")
    parser.add_argument("--eco", required=True, help="database after the ECO's global route")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()

    _, start = load(args.start)
    _, eco = load(args.eco)
    start_cells = {inst.getName() for inst in start.getInsts()}
    start_pins = {}
    for net in start.getNets():
        start_pins[net.getName()] = pins(net)

    rows = []
    for net in eco.getNets():
        if net.getSigType() != "SIGNAL" or len(net.getITerms()) < 2:
            continue
        new_cell = any(i.getInst().getName() not in start_cells for i in net.getITerms())
        if not new_cell and start_pins.get(net.getName()) == pins(net):
            continue
        box = net.getTermBBox()
        hpwl = (box.xMax() - box.xMin() + box.yMax() - box.yMin()) / 1000.0
        length = 0.0
        xs, ys = [], []
        for guide in net.getGuides():
            layer = guide.getLayer()
            if layer.getType() != "ROUTING":
                continue
            g = guide.getBox()
            w, h = g.xMax() - g.xMin(), g.yMax() - g.yMin()
            length += (max(w, h) - min(w, h)) / 1000.0
            xs += [g.xMin(), g.xMax()]
            ys += [g.yMin(), g.yMax()]
        if not xs:
            sys.exit(f"eco_guides: net {net.getName()} has no global route in {args.eco}")
        excursion = max(box.xMin() - min(xs), max(xs) - box.xMax(), box.yMin() - min(ys), max(ys) - box.yMax(), 0) / 1000.0
        rows.append((net.getName(), hpwl, length, excursion))

    if not rows:
        sys.exit("eco_guides: no net of the ECO found")
    total_hpwl = sum(r[1] for r in rows)
    total_length = sum(r[2] for r in rows)
    over2 = [r for r in rows if r[2] > 2 * max(r[1], 1.0)]
    over4 = [r for r in rows if r[2] > 4 * max(r[1], 1.0)]
    lines = [
        f"ECO nets with a global route: {len(rows)}",
        f"half perimeter: {total_hpwl:.1f} um, global route: {total_length:.1f} um, ratio {total_length / total_hpwl:.3f}",
        f"nets over 2x their half perimeter: {len(over2)}, over 4x: {len(over4)}",
        f"nets whose route leaves their pins' box by over 5 um: {sum(1 for r in rows if r[3] > 5.0)}",
        "",
        "net                                      half perimeter   route   leaves box by (um)",
    ]
    for name, hpwl, length, excursion in sorted(rows, key=lambda r: r[2] - r[1], reverse=True)[: args.worst]:
        lines.append(f"{name:40s} {hpwl:14.1f} {length:7.1f} {excursion:8.1f}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
