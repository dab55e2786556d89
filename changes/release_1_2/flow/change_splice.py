"""Splice the routed patch nets into the patched DEF and count what differs from the base layout."""

import argparse
import re
import sys


def net_entries(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit("change splice: no NETS section")
    body = text[start.end():end]
    entries = {}
    order = []
    for statement in re.findall(r"\s*(- .*?;)\s*(?=\n\s*-|\Z)", body, re.S):
        name = statement.split()[1]
        entries[name] = statement
        order.append(name)
    return start.end(), end, entries, order


def section(text, name):
    found = re.search(rf"^{name} \d+ ;$.*?^END {name}$", text, re.M | re.S)
    if not found:
        sys.exit(f"change splice: no {name} section")
    return found.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--connect", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    base_text = open(args.base).read()
    connect_text = open(args.connect).read()
    routed_text = open(args.routed).read()
    _, _, base, _ = net_entries(base_text)
    begin, end, connect, order = net_entries(connect_text)
    _, _, routed, _ = net_entries(routed_text)

    for name in touched:
        if name not in routed or "ROUTED" not in routed[name]:
            sys.exit(f"change splice: net {name} has no route")
        if name not in connect:
            sys.exit(f"change splice: net {name} is not in the patched DEF")
        pins = lambda statement: re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if sorted(pins(routed[name])) != sorted(pins(connect[name])):
            sys.exit(f"change splice: net {name} has other pins in the routed DEF")
        connect[name] = routed[name]

    lines = []
    for name in order:
        lines.append(connect[name])
    spliced = connect_text[:begin] + "\n" + "\n".join(lines) + connect_text[end:]
    open(args.output, "w").write(spliced)

    # every section but the nets must equal the base layout's, and only the touched nets may differ
    report = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = section(spliced, name) == section(base_text, name)
        report.append(f"{name}: {'equal to the base' if same else 'differs from the base'}")
        if not same:
            sys.exit(f"change splice: the {name} section differs from the base layout")
    changed = sorted(name for name in connect if base.get(name) != connect[name])
    added = sorted(set(connect) - set(base))
    removed = sorted(set(base) - set(connect))
    stray = sorted(set(changed) - set(touched))
    report.append(f"nets: {len(connect)} in the patched layout, {len(changed)} differ from the base "
                  f"({len(added)} new, {len(removed)} removed), {len(touched)} touched by the patch")
    for name in changed:
        report.append(f"  {name}{' (new)' if name in added else ''}")
    if stray or removed:
        sys.exit(f"change splice: nets outside the patch differ: {' '.join(stray + removed)}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
