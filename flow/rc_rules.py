"""Extraction rules of one RC corner: the kit's nominal rules with every capacitance, coupling and fringe, scaled
by a factor, and resistance, distances and widths left as they are.

usage: rc_rules.py RULES FACTOR OUTPUT
"""

import argparse
import sys


def scale_rules(lines, factor):
    scaled = []
    rows = 0
    in_table = False
    for line in lines:
        words = line.split()
        if words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            # distance, coupling, fringe, resistance
            if len(words) != 4:
                raise ValueError(f"table row of {len(words)} values: {line.strip()}")
            distance, coupling, fringe, resistance = words
            line = " ".join([distance, f"{float(coupling) * factor:.6g}", f"{float(fringe) * factor:.6g}",
                             resistance]) + "\n"
            rows += 1
        scaled.append(line)
    if in_table:
        raise ValueError("the last table has no END DIST")
    if rows == 0:
        raise ValueError("no table rows found")
    return scaled, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.rules) as source:
        lines = source.readlines()
    try:
        scaled, rows = scale_rules(lines, args.factor)
    except ValueError as fault:
        sys.exit(f"rc rules: {args.rules}: {fault}")
    with open(args.output, "w") as out:
        out.writelines(scaled)
    print(f"rc rules: {rows} rows of {args.rules} scaled by {args.factor} into {args.output}")


if __name__ == "__main__":
    main()
