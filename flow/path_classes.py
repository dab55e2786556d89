"""Failing paths of a mode, counted by clock pair and kind.

Reads the endpoint lists that flow/mode_paths.tcl writes (one per corner) and the crossing schemes of the sign-off
configuration, and sorts each failing endpoint into one kind:
  scan_en          from the scan_en port
  ports            from another input port, or to an output port
  one domain       launch and capture clock the same
  synchronizer     into a first synchronizer stage (a register named stage1), or from a register that a
                   synchronizer scheme lists
  fifo word        from a sample FIFO word
  reference time   from the published reference time into the DSP time base's capture registers
  held data        from a register that another qualified scheme lists
  other crossing   any other path between two clocks
A line that can't be read, an empty input or a missing file fails the run.
"""
import argparse
import collections
import re
import sys
import tomllib


def register(pin):
    """Register name of a flop pin: the instance without its cell suffix and bit indices."""
    inst = pin.rsplit("/", 1)[0]
    inst = inst.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", inst)


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def schemes(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    found = {"synchroniser": [], "qualified": []}
    for crossing in data.get("crossing", []):
        if crossing["scheme"] in found:
            found[crossing["scheme"]].append(([pattern(p) for p in crossing["from"]],
                                              [pattern(p) for p in crossing.get("to", ["*"])]))
    if not found["synchroniser"] or not found["qualified"]:
        sys.exit(f"path_classes: FAIL no synchronizer or qualified crossing in {config}")
    return found


def listed(entries, start, end):
    return any(any(p.match(start) for p in froms) and any(p.match(end) for p in tos) for froms, tos in entries)


def kind(row, found):
    start_pin, end_pin = row["start"], row["end"]
    if "/" not in start_pin:
        return "scan_en" if start_pin == "scan_en" else "ports"
    if "/" not in end_pin:
        return "ports"
    if row["launch"] == row["capture"]:
        return "one domain"
    start, end = register(start_pin), register(end_pin)
    if end.endswith(".stage1") or listed(found["synchroniser"], start, end):
        return "synchronizer"
    if re.search(r"\.fifo_word$", start):
        return "fifo word"
    if start.startswith("u_ref_timebase.") and end.startswith("u_dsp_timebase."):
        return "reference time"
    if listed(found["qualified"], start, end):
        return "held data"
    return "other crossing"


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                sys.exit(f"path_classes: FAIL {path}:{number}: unreadable line: {line.rstrip()}")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"path_classes: FAIL {path}:{number}: slack is no number: {fields[1]}")
            rows.append(dict(check=fields[0], slack=slack, launch=fields[2], capture=fields[3], start=fields[4],
                             end=fields[5]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("tables", nargs="+", help="MODE_CORNER.tsv from flow/mode_paths.tcl")
    args = parser.parse_args()
    found = schemes(args.config)
    for table in args.tables:
        with open(table) as handle:
            head = handle.readline()
        if not head.startswith("# "):
            sys.exit(f"path_classes: FAIL {table} has no header line")
        rows = read(table)
        print(head[2:].rstrip())
        counts = collections.Counter()
        worst = {}
        for row in rows:
            key = (row["check"], row["launch"], row["capture"], kind(row, found))
            counts[key] += 1
            if key not in worst or row["slack"] < worst[key]["slack"]:
                worst[key] = row
        print(f"  {'check':6} {'launch':8} {'capture':8} {'kind':15} {'endpoints':>9} {'worst ns':>9}  worst path")
        for key in sorted(counts):
            row = worst[key]
            print(f"  {key[0]:6} {key[1]:8} {key[2]:8} {key[3]:15} {counts[key]:9d} {row['slack']:9.3f}"
                  f"  {register(row['start'])} -> {register(row['end'])}")
        print(f"  total {len(rows)} failing endpoints")


if __name__ == "__main__":
    main()
