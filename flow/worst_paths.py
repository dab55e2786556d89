import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
CLOCK = re.compile(r"clocked by (\S+)\)|against (?:rising|falling)-edge clock (\S+)\)")
STAGES = 3


class Fault(Exception):
    pass


def blocks(path):
    if not os.path.isfile(path):
        raise Fault(f"missing report {path}")
    text = open(path).read()
    parts = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not parts:
        raise Fault(f"no path in {path}")
    return parts


def parse(block, path):
    lines = block.splitlines()
    head = {}
    for index, line in enumerate(lines):
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                value = line.split(":", 1)[1].strip()
                head[key] = value.split(" (", 1)[0]
                if key in ("Startpoint", "Endpoint"):
                    kind = value if " (" in value else lines[index + 1] if index + 1 < len(lines) else ""
                    found = CLOCK.search(kind)
                    head[key + " clock"] = next((group for group in found.groups() if group), "-") if found \
                        else "-"
    if not all(key in head for key in ("Startpoint", "Endpoint", "Path Group", "Path Type")):
        raise Fault(f"a path in {path} lacks its header: '{lines[0][:80]}'")
    rows = []
    for line in lines:
        words = line.split()
        count = 0
        while count < len(words) and NUMBER.fullmatch(words[count]):
            count += 1
        if count == 0 or count == len(words):
            continue
        delay = float(words[count - 2]) if count >= 2 else None
        rows.append((delay, float(words[count - 1]), " ".join(words[count:])))
    arrival = [index for index, row in enumerate(rows) if row[2] == "data arrival time"]
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if len(arrival) < 1 or not slack:
        raise Fault(f"the path to {head['Endpoint']} in {path} has no arrival or slack")
    launch, capture = rows[:arrival[0]], rows[arrival[0] + 1:]
    start = head["Startpoint"]
    first = next((index for index, row in enumerate(launch)
                  if (PIN.match(row[2]) and (PIN.match(row[2]).group(1).startswith(start + "/")
                                              or PIN.match(row[2]).group(1) == start))), None)
    if first is None:
        raise Fault(f"the path from {start} in {path} does not show its startpoint")
    stages = []
    for delay, _, text in launch[first + 1:]:
        pin = PIN.match(text)
        if pin and not pin.group(1).startswith(head["Endpoint"] + "/"):
            stages.append((delay, pin.group(1), pin.group(2)))
    end = head["Endpoint"]
    capture_pin = next((row[1] for row in capture if PIN.match(row[2]) and
                        PIN.match(row[2]).group(1).startswith(end + "/")), None)
    terms = [(text, delay) for delay, _, text in capture
             if text in ("clock uncertainty", "inter-clock uncertainty", "clock reconvergence pessimism",
                         "max_delay", "min_delay", "output external delay")
             or text.startswith("library ")]
    return {"head": head, "slack": float(slack.group(1)), "status": slack.group(2),
            "launch": launch[first][1], "arrival": rows[arrival[0]][1], "stages": stages,
            "capture": capture_pin, "terms": terms}


def worst(path):
    paths = [parse(block, path) for block in blocks(path)]
    return min(paths, key=lambda item: item["slack"])


def describe(mode, check, corner, item):
    head = item["head"]
    data = item["arrival"] - item["launch"]
    lines = [f"{mode} {check}, {corner}: slack {item['slack']:+.3f} ns ({item['status']}), path group "
             f"{head['Path Group']}",
             f"  from {head['Startpoint']} ({head['Startpoint clock']}, starting at {item['launch']:.3f} ns)",
             f"  to   {head['Endpoint']} ({head['Endpoint clock']}"
             + (f", clock pin at {item['capture']:.3f} ns)" if item["capture"] is not None else ")"),
             f"  data path {data:.3f} ns in {len(item['stages'])} stage{'s' if len(item['stages']) != 1 else ''}, "
             f"arriving at {item['arrival']:.3f} ns"]
    largest = sorted(item["stages"], key=lambda stage: -stage[0])[:STAGES]
    if largest:
        lines.append("  largest stages: " + ", ".join(f"{pin} ({cell}) {delay:.3f}" for delay, pin, cell in largest))
    if item["terms"]:
        lines.append("  required: " + ", ".join(f"{text} {delay:+.3f}" for text, delay in item["terms"]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder, one folder a mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--run", required=True, help="run name for the heading")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    out = [f"# worst setup and hold path of each mode in run {options.run}, written by flow/worst_paths.py "
           f"from the sign-off run's timing reports; times in ns"]
    try:
        for mode in options.modes:
            for check, corner in (("setup", options.setup_corner), ("hold", options.hold_corner)):
                item = worst(os.path.join(options.timing, mode, corner, f"{check}.rpt"))
                out += [""] + describe(mode, check, corner, item)
    except Fault as fault:
        print(f"worst-paths: FAIL {fault}")
        sys.exit(1)
    with open(options.output, "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
