"""Cells, registers and area of each unit, as a reStructuredText table.

The unit netlist keeps every module; the flat netlist is the one that the layout is built from. Their register
names must agree, so the register counts hold for the flat netlist as well.
"""

import argparse
import re
import sys

SMALL_MODULES = ("reset_sync", "sync_bit", "reset_region", "clock_gate")
SMALL_LABEL = "synchronizers, reset regions, clock gates"
OWN_LABEL = "own logic"
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                sys.exit(f"unit size: cell {match.group(1)} in {path} has no area")
            cells[match.group(1)] = (float(area.group(1)), re.search(r"^\s*ff\s*\(", body, re.M) is not None)
    return cells


def read_modules(path):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", open(path).read(), re.M | re.S):
        body = match.group(2).split(";", 1)[1]
        modules[match.group(1)] = [(kind.lstrip("\\"), name.lstrip("\\"))
                                   for kind, name in INSTANCE.findall(body) if kind not in KEYWORDS]
    return modules


def flatten(modules, cells, top):
    """Leaf cells as (full name, cell, owner instance path) and each instance path's module."""
    leaves = []
    owners = {"": top}
    stack = [("", top)]
    while stack:
        path, module = stack.pop()
        for kind, name in modules[module]:
            full = f"{path}.{name}" if path else name
            if kind in modules:
                owners[full] = kind
                stack.append((full, kind))
            elif kind in cells:
                leaves.append((full, kind, path))
            else:
                sys.exit(f"unit size: {kind} ({full}) is neither a module nor a library cell")
    return leaves, owners


def child_of(node, leaf, owners):
    """The row under node that a leaf belongs to, or None if it lies outside node."""
    full, _, owner = leaf
    scope = owner if owner else full.rsplit(".", 1)[0] if "." in full else ""
    if node and scope != node and not scope.startswith(node + "."):
        return None
    rest = scope[len(node) + 1:] if node else scope
    if not rest:
        return OWN_LABEL
    child = f"{node}.{rest.split('.')[0]}" if node else rest.split(".")[0]
    module = owners.get(child)
    if module and module.split("$")[0] in SMALL_MODULES:
        return SMALL_LABEL
    return child


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="netlist of the synthesis that keeps the modules")
    parser.add_argument("--flat", required=True, help="netlist of the flat synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="sirtaki_duc")
    parser.add_argument("--expand", nargs="*", default=[], help="units whose parts get rows of their own")
    parser.add_argument("--source", required=True, help="run and commit, for the table's caption")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    modules = read_modules(args.units)
    leaves, owners = flatten(modules, cells, args.top)
    flat = read_modules(args.flat)
    if list(flat) != [args.top]:
        sys.exit(f"unit size: {args.flat} is not a flat netlist of {args.top}")

    def is_macro(kind):
        return kind.startswith("RM_")

    def figures(members):
        logic = [leaf for leaf in members if not is_macro(leaf[1])]
        return (len(logic), sum(cells[leaf[1]][1] for leaf in logic),
                sum(cells[leaf[1]][0] for leaf in logic), len(members) - len(logic))

    # registers are paired by name with the flat netlist
    unit_registers = {full for full, kind, _ in leaves if cells[kind][1]}
    flat_registers = {name for kind, name in flat[args.top] if kind in cells and cells[kind][1]}
    if unit_registers != flat_registers:
        missing = sorted(flat_registers - unit_registers)[:3]
        extra = sorted(unit_registers - flat_registers)[:3]
        sys.exit(f"unit size: register names differ from the flat netlist ({len(flat_registers - unit_registers)} "
                 f"only flat, such as {missing}; {len(unit_registers - flat_registers)} only in units, such as {extra})")

    rows = []

    def add_rows(node, depth):
        groups = {}
        for leaf in leaves:
            child = child_of(node, leaf, owners)
            if child is not None:
                groups.setdefault(child, []).append(leaf)
        order = sorted(groups, key=lambda name: (name in (SMALL_LABEL, OWN_LABEL), name == OWN_LABEL,
                                                 -figures(groups[name])[2]))
        for child in order:
            if child in (SMALL_LABEL, OWN_LABEL):
                label = f"``{node}``, {child}" if node else f"top level, {child}"
            else:
                label = f"``{child}``"
            rows.append((depth, label, owners.get(child, "").split("$")[0], figures(groups[child])))
            if child in args.expand:
                add_rows(child, depth + 1)

    add_rows("", 0)
    total = figures(leaves)
    flat_cells = [kind for kind, _ in flat[args.top] if kind in cells and not is_macro(kind)]
    flat_area = sum(cells[kind][0] for kind in flat_cells)
    if sum(row[3][0] for row in rows if row[0] == 0) != total[0]:
        sys.exit("unit size: the top-level rows do not add up to the total")

    lines = [f".. generated by flow/unit_size.py from {args.source}", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 44 18 10 10 12 6", "",
             "   * - unit", "     - module", "     - cells", "     - registers", "     - area (um2)",
             "     - SRAMs"]
    for depth, label, module, (count, registers, area, macros) in rows:
        lines += [f"   * - {label}", f"     - {module}", f"     - {count:,}", f"     - {registers:,}",
                  f"     - {area:,.0f}", f"     - {macros or ''}"]
    lines += ["   * - sum", "     -", f"     - {total[0]:,}", f"     - {total[1]:,}", f"     - {total[2]:,.0f}",
              f"     - {total[3]}",
              "   * - flat synthesis", "     -", f"     - {len(flat_cells):,}", f"     - {len(flat_registers):,}",
              f"     - {flat_area:,.0f}",
              f"     - {sum(1 for kind, _ in flat[args.top] if is_macro(kind))}"]
    open(args.output, "w").write("\n".join(line.rstrip() for line in lines) + "\n")
    print(f"unit size: {len(rows)} rows, {total[0]:,} cells against {len(flat_cells):,} flat "
          f"({total[0] - len(flat_cells):+,}), {total[1]:,} registers, names agree with the flat netlist")


if __name__ == "__main__":
    main()
