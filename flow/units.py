import re
from collections import Counter, defaultdict
from pathlib import Path

# registers and macros keep their module path, so each names its unit; gates and buffers take the unit of the
# cells that they connect to
UNITS = [
    ("carrier 0", r"g_carrier\[0\]\.", (40, 90, 230)),
    ("carrier 1", r"g_carrier\[1\]\.", (40, 190, 70)),
    ("parser", r"u_parser\.", (245, 150, 30)),
    ("AHB registers", r"u_ahb_regs\.", (240, 230, 40)),
    ("DSP registers", r"u_dsp_regs\.", (150, 90, 40)),
    ("bridges", r"u_(dsp|ref)_bridge\.", (160, 60, 200)),
    ("DSP time base", r"u_dsp_timebase\.", (230, 30, 30)),
    ("time snapshot", r"u_time_snapshot\.", (250, 140, 190)),
    ("reference time base", r"u_ref_timebase\.", (240, 40, 240)),
    ("summer", r"u_summer\.", (30, 230, 230)),
    ("monitor, resets, syncs", r"u_(clock_monitor|\w+_reset|\w+_region|\w+_from_\w+|\w+_valid_sync)\.", (255, 255, 255)),
]
CLOCK = ("clock tree", r"clkbuf_|clkload|.*_root_gate", (110, 110, 110))
OTHER = ("unassigned", None, (60, 60, 60))
MACRO_COLOUR = (200, 200, 150)
WIDE_NET = 24


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = [0.0, 0.0, False]
            elif name and words[:1] == ["CLASS"]:
                cells[name][2] = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                cells[name][0], cells[name][1] = float(words[1]), float(words[3])
    return cells


def read_def(path):
    text = Path(path).read_text()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) * scale, int(y) * scale) for x, y in re.findall(
        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = (int(place.group(1)) * scale, int(place.group(2)) * scale, place.group(3)) if place \
            else (None, None, None)
        components[words[1].replace("\\", "")] = (words[2], x, y, orient, words[1])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = []
    for entry in section.split(";"):
        members = [inst.replace("\\", "") for inst, _ in
                   re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", entry)[0]) if inst != "PIN"]
        if 1 < len(members) <= WIDE_NET:
            nets.append(members)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) * scale, int(place.group(2)) * scale)
    return die, components, nets, pins


def label_cells(components, nets):
    label = {}
    for name, (master, *_rest) in components.items():
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        for index, (_, pattern, _) in enumerate(UNITS):
            if re.match(pattern, name):
                label[name] = index
                break
        else:
            if re.match(CLOCK[1], name):
                label[name] = len(UNITS)
    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            neighbours[member].extend(m for m in members if m != member)
    free = [n for n, c in components.items() if n not in label and not re.match(r"sg13g2_(fill|decap)", c[0])]
    for _ in range(40):
        found = {}
        for name in free:
            votes = Counter(label[m] for m in neighbours[name] if m in label and label[m] < len(UNITS))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
        free = [n for n in free if n not in found]
    return label
