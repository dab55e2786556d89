#!/usr/bin/env python3
"""Compare a block's LEF abstract with a released one: outline, pins and obstructions.

usage: compare_lef.py summary LEF [--source TEXT] [--output FILE]
       compare_lef.py compare LEF SUMMARY
       compare_lef.py layout LEF SUMMARY --plan PLAN_JSON
"""
import json
import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/compare_lef.py"

# statements that carry nothing compared here, skipped where they are allowed
HEADER_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIPPED = {"FOREIGN", "CLASS", "SYMMETRY", "SITE"}
PIN_SKIPPED = re.compile(r"ANTENNA\w+|SHAPE")


class LefError(Exception):
    pass


def read_lef(path):
    """The outline, pins and obstructions of the one macro in a LEF file, in database units."""
    if not Path(path).is_file():
        raise LefError(f"{path}: no such file")
    lines = Path(path).read_text().splitlines()
    units = None
    macro = None
    state = ["top"]
    pin = None
    layer = None

    def fail(number, text):
        raise LefError(f"{path}:{number}: cannot read '{text.strip()}'")

    def coordinates(number, text, words):
        if units is None:
            fail(number, text)
        values = []
        for word in words:
            try:
                value = float(word) * units
            except ValueError:
                fail(number, text)
            if abs(value - round(value)) > 1e-6:
                raise LefError(f"{path}:{number}: {word} is off the database grid")
            values.append(int(round(value)))
        return values

    def shape(number, text, words):
        if layer is None:
            fail(number, text)
        if words[0] == "RECT" and len(words) == 6 and words[-1] == ";":
            x0, y0, x1, y1 = coordinates(number, text, words[1:5])
            return (layer, "rect", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if words[0] == "POLYGON" and len(words) >= 8 and len(words) % 2 == 0 and words[-1] == ";":
            return (layer, "polygon", *coordinates(number, text, words[1:-1]))
        fail(number, text)

    for number, text in enumerate(lines, 1):
        words = text.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        where = state[-1]
        if where == "top":
            if words[0] in HEADER_SKIPPED and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second macro, {words[1]}")
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "obs": set()}
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("end")
            else:
                fail(number, text)
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
                units = int(words[2])
            elif words == ["END", "UNITS"]:
                state.pop()
            else:
                fail(number, text)
        elif where == "macro":
            if words[0] in MACRO_SKIPPED and words[-1] == ";":
                continue
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro["size"] = tuple(coordinates(number, text, [words[1], words[3]]))
            elif words[0] == "ORIGIN" and len(words) == 4 and words[3] == ";":
                macro["origin"] = tuple(coordinates(number, text, words[1:3]))
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError(f"{path}:{number}: pin {words[1]} given twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif words == ["OBS"]:
                layer = None
                state.append("obs")
            elif words == ["END", macro["name"]]:
                state.pop()
            else:
                fail(number, text)
        elif where == "pin":
            if PIN_SKIPPED.fullmatch(words[0]) and words[-1] == ";":
                continue
            if words[0] == "DIRECTION" and len(words) in (3, 4) and words[-1] == ";":
                pin["direction"] = " ".join(words[1:-1])
            elif words[0] == "USE" and len(words) == 3 and words[2] == ";":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                state.append("port")
            elif words == ["END", pin["name"]]:
                state.pop()
            else:
                fail(number, text)
        elif where in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                (pin["shapes"] if where == "port" else macro["obs"]).add(shape(number, text, words))
            elif words == ["END"]:
                state.pop()
            else:
                fail(number, text)
        else:
            fail(number, text)

    if state != ["top", "end"]:
        raise LefError(f"{path}: ends before END LIBRARY")
    if macro is None or macro["size"] is None:
        raise LefError(f"{path}: no macro with a SIZE")
    for name, entry in macro["pins"].items():
        if entry["direction"] is None or not entry["shapes"]:
            raise LefError(f"{path}: pin {name} has no direction or no shape")
    macro["units"] = units
    return macro


def summary_lines(macro):
    """The canonical summary: one item a line, sorted within each kind."""
    lines = [f"units {macro['units']}", f"macro {macro['name']}",
             "size {} {}".format(*macro["size"]), "origin {} {}".format(*macro["origin"])]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines.append(f"pin {name} direction {pin['direction'].replace(' ', '_')} use {pin['use']}")
        lines += [f"pin {name} shape " + " ".join(str(word) for word in item) for item in sorted(pin["shapes"])]
    lines += ["obs " + " ".join(str(word) for word in item) for item in sorted(macro["obs"])]
    return lines


def summary_shape(words):
    layer, kind, *values = words
    if not ((kind == "rect" and len(values) == 4) or (kind == "polygon" and len(values) >= 6 and len(values) % 2 == 0)):
        raise ValueError
    return (layer, kind, *(int(value) for value in values))


def read_summary(path):
    """A summary file back into the form of read_lef."""
    if not Path(path).is_file():
        raise LefError(f"{path}: no such file")
    macro = {"units": None, "name": None, "size": None, "origin": None, "pins": {}, "obs": set()}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        words = text.split()
        try:
            if words[0] == "units" and len(words) == 2:
                macro["units"] = int(words[1])
            elif words[0] == "macro" and len(words) == 2:
                macro["name"] = words[1]
            elif words[0] in ("size", "origin") and len(words) == 3:
                macro[words[0]] = (int(words[1]), int(words[2]))
            elif words[0] == "pin" and len(words) == 6 and words[2] == "direction" and words[4] == "use":
                pin = macro["pins"].setdefault(words[1], {"name": words[1], "shapes": set()})
                pin["direction"] = words[3].replace("_", " ")
                pin["use"] = words[5]
            elif words[0] == "pin" and len(words) >= 5 and words[2] == "shape" and words[1] in macro["pins"]:
                macro["pins"][words[1]]["shapes"].add(summary_shape(words[3:]))
            elif words[0] == "obs" and len(words) >= 3:
                macro["obs"].add(summary_shape(words[1:]))
            else:
                raise ValueError
        except ValueError:
            raise LefError(f"{path}:{number}: cannot read '{text.strip()}'")
    if None in (macro["units"], macro["name"], macro["size"], macro["origin"]) or not macro["pins"]:
        raise LefError(f"{path}: no units, macro, size, origin or pins")
    return macro


def microns(item, units):
    layer, kind, *values = item
    return f"{layer} {kind} " + " ".join(f"{value / units:.3f}" for value in values)


def compare(new, old):
    """Differences of the new abstract from the old one, one line each."""
    differences = []
    units = old["units"]
    if new["units"] != units:
        return [f"database units {new['units']}, the reference has {units}"]
    if new["name"] != old["name"]:
        differences.append(f"macro {new['name']}, the reference is {old['name']}")
    for key in ("size", "origin"):
        if new[key] != old[key]:
            differences.append("{} {:.3f} {:.3f}, the reference has {:.3f} {:.3f}".format(
                key, *(value / units for value in new[key] + old[key])))

    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        now, then = new["pins"][name], old["pins"][name]
        for key in ("direction", "use"):
            if now[key] != then[key]:
                differences.append(f"pin {name} {key} {now[key]}, the reference has {then[key]}")
        for item in sorted(then["shapes"] - now["shapes"]):
            differences.append(f"pin {name} lost {microns(item, units)}")
        for item in sorted(now["shapes"] - then["shapes"]):
            differences.append(f"pin {name} gained {microns(item, units)}")

    for item in sorted(old["obs"] - new["obs"]):
        differences.append(f"obstruction lost {microns(item, units)}")
    for item in sorted(new["obs"] - old["obs"]):
        differences.append(f"obstruction gained {microns(item, units)}")
    return differences


# pins within this distance of an edge of the L lie on it
EDGE_REACH = 1.0


def pin_edges(macro, notch):
    """Edge of the L and position along it of each signal pin, and the layers of its shapes."""
    units = macro["units"]
    width, height = (value / units for value in macro["size"])
    notch_x, notch_y = notch
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        found = set()
        for layer, kind, *values in pin["shapes"]:
            xs = [value / units for value in values[0::2]]
            ys = [value / units for value in values[1::2]]
            x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
            if x0 <= EDGE_REACH:
                found.add(("west", (y0 + y1) / 2, layer))
            elif width - x1 <= EDGE_REACH:
                found.add(("east", (y0 + y1) / 2, layer))
            elif height - y1 <= EDGE_REACH:
                found.add(("north", (x0 + x1) / 2, layer))
            elif y0 <= EDGE_REACH and x1 <= notch_x + EDGE_REACH:
                found.add(("south", (x0 + x1) / 2, layer))
            elif abs(x1 - notch_x) <= EDGE_REACH and y1 <= notch_y + EDGE_REACH:
                found.add(("notch west", (y0 + y1) / 2, layer))
            elif abs(y0 - notch_y) <= EDGE_REACH and x0 >= notch_x - EDGE_REACH:
                found.add(("notch north", (x0 + x1) / 2, layer))
            else:
                found.add(("inside", 0.0, layer))
        sides = {side for side, _, _ in found}
        edges[name] = (sides.pop() if len(sides) == 1 else "+".join(sorted(sides)),
                       min(position for _, position, _ in found), sorted({layer for _, _, layer in found}))
    return edges


def compare_layout(new, old, plan):
    """The new abstract against the released one on a new outline: pin edges, order and layers, supply layers,
    obstruction kinds, and the outline against the derived plan."""
    differences = []
    units = new["units"]
    die = plan["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    size = tuple(value / units for value in new["size"])
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        differences.append(f"size {size[0]:.3f} {size[1]:.3f}, the derived outline is {width:.3f} {height:.3f}")
    if new["origin"] != (0, 0):
        differences.append("origin {} {}, expected 0 0".format(*new["origin"]))
    old_width, old_height = (value / old["units"] for value in old["size"])
    old_notch = (old_width * (1.0 - plan["notch_width_share"]), old_height * plan["notch_height_share"])
    new_notch = (plan["notch"][0], plan["notch"][3])

    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        for key in ("direction", "use"):
            if new["pins"][name][key] != old["pins"][name][key]:
                differences.append(f"pin {name} {key} {new['pins'][name][key]}, the reference has "
                                   f"{old['pins'][name][key]}")
        if new["pins"][name]["use"] != "SIGNAL":
            now = sorted({(layer, kind) for layer, kind, *_ in new["pins"][name]["shapes"]})
            then = sorted({(layer, kind) for layer, kind, *_ in old["pins"][name]["shapes"]})
            if now != then:
                differences.append(f"pin {name} shapes of kinds {now}, the reference has {then}")

    new_edges = pin_edges(new, new_notch)
    old_edges = pin_edges(old, old_notch)
    for name in sorted(set(new_edges) & set(old_edges)):
        if new_edges[name][0] != old_edges[name][0]:
            differences.append(f"pin {name} on the {new_edges[name][0]} edge, the reference has it on the "
                               f"{old_edges[name][0]} edge")
        if new_edges[name][2] != old_edges[name][2]:
            differences.append(f"pin {name} on {', '.join(new_edges[name][2])}, the reference has "
                               f"{', '.join(old_edges[name][2])}")
    for edge in sorted({entry[0] for entry in old_edges.values()}):
        then = [name for name, entry in sorted(old_edges.items(), key=lambda item: item[1][1]) if entry[0] == edge]
        now = [name for name, entry in sorted(new_edges.items(), key=lambda item: item[1][1]) if entry[0] == edge]
        if now != then and set(now) == set(then):
            moved = next(index for index, (a, b) in enumerate(zip(now, then)) if a != b)
            differences.append(f"pins on the {edge} edge out of order from {now[moved]}, the reference has "
                               f"{then[moved]} there")
    for name, entry in sorted(new_edges.items()):
        if entry[0] == "inside" or "+" in entry[0]:
            differences.append(f"pin {name} lies on no single edge of the derived L ({entry[0]})")

    now = sorted({(layer, kind) for layer, kind, *_ in new["obs"]})
    then = sorted({(layer, kind) for layer, kind, *_ in old["obs"]})
    if now != then:
        differences.append(f"obstructions of kinds {now}, the reference has {then}")
    return differences, new_edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)
    summary = modes.add_parser("summary", help="write the canonical summary of a LEF")
    summary.add_argument("lef")
    summary.add_argument("--source", help="what the LEF is, for the summary's first line")
    summary.add_argument("--output", help="summary file; standard output by default")
    check = modes.add_parser("compare", help="compare a LEF with a summary")
    check.add_argument("lef")
    check.add_argument("summary")
    layout = modes.add_parser("layout", help="compare a LEF on a new outline with a summary and the derived plan")
    layout.add_argument("lef")
    layout.add_argument("summary")
    layout.add_argument("--plan", required=True, help="plan.json of the floorplan stage")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "summary":
            lines = summary_lines(read_lef(arguments.lef))
            source = arguments.source or arguments.lef
            text = f"# generated by {SCRIPT} summary from {source}\n" + "\n".join(lines) + "\n"
            if arguments.output:
                Path(arguments.output).write_text(text)
            else:
                sys.stdout.write(text)
            return 0
        old = read_summary(arguments.summary)
        new = read_lef(arguments.lef)
        if arguments.mode == "layout":
            if not Path(arguments.plan).is_file():
                raise LefError(f"{arguments.plan}: no such file")
            plan = json.loads(Path(arguments.plan).read_text())
            plan.setdefault("notch_width_share", 1.0 - plan["notch"][0] / max(x for x, _ in plan["die"]))
            plan.setdefault("notch_height_share", plan["notch"][3] / max(y for _, y in plan["die"]))
    except (LefError, KeyError, ValueError) as error:
        print(f"abstract check: FAIL, {error}")
        return 1

    if arguments.mode == "layout":
        differences, edges = compare_layout(new, old, plan)
        for line in differences:
            print(f"MISS  {line}")
        if differences:
            print(f"abstract check: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''} from "
                  f"{arguments.summary} and {arguments.plan}")
            return 1
        counts = {}
        for edge, _, _ in edges.values():
            counts[edge] = counts.get(edge, 0) + 1
        print("ok    outline {:.3f} x {:.3f} um as derived".format(*(value / new["units"] for value in new["size"])))
        print("ok    " + ", ".join(f"{count} pins on the {edge} edge" for edge, count in sorted(counts.items())) +
              f", in the order and on the layers of {arguments.summary}")
        print(f"ok    supply pins and {len(new['obs'])} obstructions of the same kinds")
        print("abstract check: PASS")
        return 0

    differences = compare(new, old)
    for line in differences:
        print(f"MISS  {line}")
    pins = len(new["pins"])
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    if differences:
        print(f"abstract check: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''} from "
              f"{arguments.summary}")
        return 1
    print(f"ok    outline, {pins} pins with {shapes} shapes and {len(new['obs'])} obstructions as in "
          f"{arguments.summary}")
    print("abstract check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
