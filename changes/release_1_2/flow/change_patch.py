"""Metal-only patch of each carrier's step clamp on the routed release 1.1 netlist.

The patch keeps the adder and the clamp's structure. It moves the comparator's low term from
s[14:0] > 0x40 to s[14:0] > 0x80 with one spare NAND2 and one spare inverter per carrier, and
swaps the data inputs and outputs of the two gates that load step_now[6] and step_now[7], so that
the clamp value becomes 0x10080.
"""

import argparse
import re
import sys

import numpy

OLD_LIMIT = 0x10040
NEW_LIMIT = 0x10080
RATE_LOOP = "g_carrier[{carrier}].u_branch.u_rate_loop."
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_(\w+)$")


# netlist and cell functions

def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            found = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if found and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                outputs[pin.group(1)] = found.group(1)
        functions[cell.group(1)] = outputs
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip()
                    for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        return pin in self.functions.get(master, {}) or pin in ("Q", "Q_N", "L_HI", "L_LO")

    def register(self, name):
        for cell, (master, pins) in self.cells.items():
            if cell.startswith(name + "$") and "D" in pins:
                return cell
        sys.exit(f"change_patch: no register {name}")


def is_flop(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df"))


def holds_complement(cell):
    # a register that resets to 1 sits in a flop with a low-active reset, so it holds its complement
    return re.search(r"\$_(?:S?DFFE?|DFF)_\w*P1\w*_?$", cell) is not None


class Evaluator:
    """Bit-parallel values of nets, with the step and correction registers as inputs."""

    def __init__(self, netlist, leaves, moves=()):
        self.netlist = netlist
        self.leaves = leaves
        self.pins = {}
        for cell, pin, net in moves:
            self.pins[(cell, pin)] = net
        self.cache = {}

    def pin_net(self, cell, pin):
        return self.pins.get((cell, pin), self.netlist.cells[cell][1][pin])

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        if net not in self.netlist.drivers:
            sys.exit(f"change_patch: net {net} has no driver")
        cell, pin = self.netlist.drivers[net]
        master, _ = self.netlist.cells[cell]
        if is_flop(master):
            register = re.sub(r"\$\w+$", "", cell)
            if register not in self.leaves:
                raise KeyError(register)
            result = ~self.leaves[register] if holds_complement(cell) else self.leaves[register]
        else:
            expression = self.netlist.functions[master][pin]
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            scope = {name: self.value(self.pin_net(cell, name)) for name in names}
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            result = eval(python, {}, scope)
        self.cache[net] = result
        return result

    def input(self, cell, pin):
        return self.value(self.pin_net(cell, pin))

    def next_state(self, flop):
        value = self.input(flop, "D")
        return ~value if holds_complement(flop) else value


# operand vectors: every step for one correction value and flag setting

STEPS = numpy.arange(1 << 17, dtype=numpy.int64)
STEP_BITS = [((STEPS >> bit) & 1).astype(bool) for bit in range(17)]
ONES = numpy.ones(1 << 17, dtype=bool)
ZEROS = numpy.zeros(1 << 17, dtype=bool)


def signed_correction(correction):
    return correction - 1024 if correction & 0x200 else correction


def leaves_for(carrier, correction, flags):
    base = RATE_LOOP.format(carrier=carrier)
    # the STEP registers of both carriers form one vector
    leaves = {f"u_dsp_regs.step[{17 * carrier + bit}]": STEP_BITS[bit] for bit in range(17)}
    for bit in range(10):
        leaves[f"{base}correction[{bit}]"] = ONES if (correction >> bit) & 1 else ZEROS
    leaves[f"{base}correction_high"] = ONES if flags & 1 else ZEROS
    leaves[f"{base}correction_low"] = ONES if flags & 2 else ZEROS
    return leaves


def expected(correction, flags, limit):
    """Next step_now bits, clamped_high and clamped_low of the RTL for every step."""
    total = STEPS + signed_correction(correction)
    value = numpy.where(total < 0, 0, numpy.where(total > limit, limit, total))
    bits = [((value >> bit) & 1).astype(bool) for bit in range(17)]
    high = (total > limit) | bool(flags & 1)
    low = (total < 0) | bool(flags & 2)
    return bits, high, low


def sum_bit_vectors(correction):
    total = (STEPS + signed_correction(correction)) % (1 << 19)
    return [((total >> bit) & 1).astype(bool) for bit in range(19)]


# finding the nets of one carrier's clamp

def find_clamp(netlist, carrier):
    base = RATE_LOOP.format(carrier=carrier)
    flops = {name: netlist.register(base + name)
             for name in ["clamped_high", "clamped_low"] + [f"step_now[{bit}]" for bit in range(17)]}

    # a sample of corrections and flag settings is enough to name nets by function
    named = {}
    samples = [(correction, flags) for correction in (0, 1, 0x3F, 0x40, 0x41, 0x7F, 0x80, 0x81, 0xFF, 0x100,
                                                         0x3C0, 0x3FF, 0x201, 0x2AA, 0x155)
               for flags in (0,)]
    for correction, flags in samples:
        evaluator = Evaluator(netlist, leaves_for(carrier, correction, flags))
        sums = sum_bit_vectors(correction)
        low_or = [None] * 19
        for bit in range(19):
            low_or[bit] = sums[bit] | (low_or[bit - 1] if bit else ZEROS)
        cone = set()
        stack = [netlist.cells[flops["step_now[6]"]][1]["D"], netlist.cells[flops["step_now[7]"]][1]["D"],
                 netlist.cells[flops["clamped_high"]][1]["D"]]
        while stack:
            net = stack.pop()
            if net in cone or net not in netlist.drivers:
                continue
            cone.add(net)
            cell, _ = netlist.drivers[net]
            master, pins = netlist.cells[cell]
            if is_flop(master):
                continue
            for pin, other in pins.items():
                if not netlist.is_output(master, pin):
                    stack.append(other)
        targets = {"not_or_4_0": ~low_or[4]}
        for bit in (5, 6, 7):
            targets[f"not_s{bit}"] = ~sums[bit]
        targets["old_low_term"] = ~(sums[6] & low_or[5])
        for net in cone:
            try:
                value = evaluator.value(net)
            except KeyError:
                continue
            for name, target in targets.items():
                named.setdefault(name, {}).setdefault(net, True)
                if not numpy.array_equal(value, target):
                    named[name][net] = False
    found = {}
    for name, nets in named.items():
        matches = sorted(net for net, good in nets.items() if good)
        if not matches:
            sys.exit(f"change_patch: carrier {carrier}: no net computes {name}")
        found[name] = matches
    return flops, found


def plan_carrier(netlist, carrier, flops, found):
    # the AND-OR gate that forms not(s6 and (s[5:0] != 0)) from the low terms, and the NAND4 that it loads
    candidates = []
    for net in found["old_low_term"]:
        cell, _ = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        if master.startswith("sg13g2_a21o_") and pins.get("B1") in found["not_s6"] \
                and {pins.get("A1"), pins.get("A2")} & set(found["not_or_4_0"]) \
                and {pins.get("A1"), pins.get("A2")} & set(found["not_s5"]):
            candidates.append((cell, net))
    if len(candidates) != 1:
        sys.exit(f"change_patch: carrier {carrier}: {len(candidates)} gates form the old low term")
    term_cell, term_net = candidates[0]
    term_pins = netlist.cells[term_cell][1]
    or_4_0 = term_pins["A1"] if term_pins["A1"] in found["not_or_4_0"] else term_pins["A2"]
    not_s5 = term_pins["A2"] if or_4_0 == term_pins["A1"] else term_pins["A1"]
    not_s6 = term_pins["B1"]
    loads = netlist.loads.get(term_net, [])
    if len(loads) != 1 or not netlist.cells[loads[0][0]][0].startswith("sg13g2_nand4_"):
        sys.exit(f"change_patch: carrier {carrier}: the old low term does not load one NAND4")
    nand4 = loads[0][0]
    not_s7_pins = [pin for pin, net in netlist.cells[nand4][1].items() if net in found["not_s7"]]
    if len(not_s7_pins) != 1:
        sys.exit(f"change_patch: carrier {carrier}: the NAND4 has no single s7 input")
    not_s7 = netlist.cells[nand4][1][not_s7_pins[0]]

    # the gates that load step_now[6] and step_now[7]
    d6 = netlist.cells[flops["step_now[6]"]][1]["D"]
    d7 = netlist.cells[flops["step_now[7]"]][1]["D"]
    gate6, _ = netlist.drivers[d6]
    gate7, _ = netlist.drivers[d7]
    pins6 = [pin for pin, net in netlist.cells[gate6][1].items() if net == not_s6]
    pins7 = [pin for pin, net in netlist.cells[gate7][1].items() if net == not_s7]
    if len(pins6) != 1 or len(pins7) != 1:
        sys.exit(f"change_patch: carrier {carrier}: the step_now[6] and [7] gates do not take s6 and s7 once")
    return {
        "term_cell": term_cell, "term_net": term_net, "nand4": nand4, "nand4_pin": not_s7_pins[0],
        "or_4_0": or_4_0, "not_s5": not_s5, "not_s6": not_s6, "not_s7": not_s7,
        "gate6": gate6, "pin6": pins6[0], "gate7": gate7, "pin7": pins7[0], "d6": d6, "d7": d7,
        "flop6": flops["step_now[6]"], "flop7": flops["step_now[7]"],
    }


# spares, from the DEF

def read_places(def_path):
    places = {}
    text = open(def_path).read()
    section = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def spare_groups(places):
    groups = {}
    for name, (master, x, y) in places.items():
        found = SPARE_NAME.match(name)
        if found:
            groups.setdefault(found.group(1), {})[found.group(2)] = (master, x, y)
    return groups


def choose_spares(groups, anchor, taken, skipped):
    ranked = []
    for group, members in groups.items():
        if group in skipped:
            continue
        nand = [suffix for suffix, item in sorted(members.items())
                if item[0].startswith("sg13g2_nand2_") and f"{group}_{suffix}" not in taken]
        inverter = [suffix for suffix, item in sorted(members.items())
                    if item[0].startswith("sg13g2_inv_") and f"{group}_{suffix}" not in taken]
        if nand and inverter:
            _, x, y = members[nand[0]]
            ranked.append((abs(x - anchor[0]) + abs(y - anchor[1]), group, nand[0], inverter[0]))
    if not ranked:
        sys.exit("change_patch: no spare group with a free NAND2 and inverter")
    ranked.sort()
    return ranked[0]


# the patch and its proof

def moves_for(plan, nand, inverter, carrier):
    any_net = f"eco_clamp{carrier}_low_or"
    zero_net = f"eco_clamp{carrier}_low_zero"
    return [
        # not(s[5:0] != 0) from the two low terms through the spares
        (nand, "A", plan["or_4_0"]),
        (nand, "B", plan["not_s5"]),
        (nand, "Y", any_net),
        (inverter, "A", any_net),
        (inverter, "Y", zero_net),
        # the AND-OR gate now forms not(s7 and (s[6:0] != 0))
        (plan["term_cell"], "A1", plan["not_s6"]),
        (plan["term_cell"], "A2", zero_net),
        (plan["term_cell"], "B1", plan["not_s7"]),
        # the NAND4 takes that term on its s7 input too, so its s7 term is gone
        (plan["nand4"], plan["nand4_pin"], plan["term_net"]),
        # step_now[6] clamps to 0 and step_now[7] to 1: the two gates change places
        (plan["gate6"], plan["pin6"], plan["not_s7"]),
        (plan["gate7"], plan["pin7"], plan["not_s6"]),
        (plan["flop6"], "D", plan["d7"]),
        (plan["flop7"], "D", plan["d6"]),
    ]


def prove(netlist, carrier, flops, moves, limit, spare_drivers):
    """Every next state of the clamp equals the RTL's at limit, for every step, correction and flag."""
    drivers = dict(netlist.drivers)
    for cell, pin, net in moves:
        if pin == "Y" and cell in spare_drivers:
            drivers[net] = (cell, pin)
    saved = netlist.drivers
    netlist.drivers = drivers
    try:
        for correction in range(1024):
            for flags in range(4):
                evaluator = Evaluator(netlist, leaves_for(carrier, correction, flags), moves)
                bits, high, low = expected(correction, flags, limit)
                for bit in range(17):
                    got = evaluator.next_state(flops[f"step_now[{bit}]"])
                    if not numpy.array_equal(got, bits[bit]):
                        return f"step_now[{bit}] differs at correction {correction:#x}"
                if not numpy.array_equal(evaluator.next_state(flops["clamped_high"]), high):
                    return f"clamped_high differs at correction {correction:#x} flags {flags}"
                if not numpy.array_equal(evaluator.next_state(flops["clamped_low"]), low):
                    return f"clamped_low differs at correction {correction:#x} flags {flags}"
    finally:
        netlist.drivers = saved
    return None


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--limit", type=lambda text: int(text, 0), default=NEW_LIMIT)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--skip-groups", nargs="*", default=[])
    parser.add_argument("--skip-proof", action="store_true")
    args = parser.parse_args()
    if args.limit != NEW_LIMIT:
        sys.exit(f"change_patch: the patch forms only the limit {NEW_LIMIT:#x}")

    netlist = Netlist(args.netlist, read_functions(args.liberty))
    places = read_places(args.def_path)
    groups = spare_groups(places)
    taken = set()
    lines = []
    tcl = []
    patch_nets = []
    for carrier in (0, 1):
        flops, found = find_clamp(netlist, carrier)
        plan = plan_carrier(netlist, carrier, flops, found)
        _, x, y = places[plan["term_cell"]]
        distance, group, nand_suffix, inverter_suffix = choose_spares(groups, (x, y), taken, args.skip_groups)
        nand = f"{group}_{nand_suffix}"
        inverter = f"{group}_{inverter_suffix}"
        taken.update([nand, inverter])
        moves = moves_for(plan, nand, inverter, carrier)

        # the 1.1 netlist itself must pass at the old limit, and the patched one at the new
        if not args.skip_proof:
            failure = prove(netlist, carrier, flops, [], OLD_LIMIT, set())
            if failure:
                sys.exit(f"change_patch: carrier {carrier}: the 1.1 netlist fails at {OLD_LIMIT:#x}: {failure}")
            failure = prove(netlist, carrier, flops, moves, args.limit, {nand, inverter})
            if failure:
                sys.exit(f"change_patch: carrier {carrier}: the patched netlist fails at {args.limit:#x}: {failure}")

        ties = sorted({netlist.cells[spare][1][pin] for spare, pin in ((nand, "A"), (nand, "B"), (inverter, "A"))})
        touched = []
        for cell, pin, net in moves:
            old = netlist.cells[cell][1].get(pin)
            if old and old not in touched:
                touched.append(old)
            if net not in touched:
                touched.append(net)
        patch_nets.extend(touched)

        lines.append(f"carrier {carrier}: spare group {group}, {distance / 1000:.1f} um from {plan['term_cell']}, "
                     f"uses {nand} (NAND2) and {inverter} (inverter)")
        for cell, pin, net in moves:
            old = netlist.cells[cell][1].get(pin, "(open)")
            lines.append(f"  {cell}/{pin}: {old} -> {net}")
        lines.append(f"  tie nets released: {' '.join(ties)}")
        lines.append(f"  nets touched: {len(touched)}")
        for cell, pin, net in moves:
            tcl.append(f"patch_pin {tcl_name(cell)} {pin} {tcl_name(net)}")
        tcl.append(f"patch_spares {tcl_name(nand)} {tcl_name(inverter)}")
    lines.append(f"spares used: 4 of {sum(len(members) for members in groups.values())} spare cells "
                 f"(2 per carrier), nets touched: {len(patch_nets)}")
    if not args.skip_proof:
        lines.append(f"proof: for every step, correction and flag setting, the patched clamp of each carrier "
                     f"gives the RTL's next step_now, clamped_high and clamped_low at {args.limit:#x}, "
                     f"and the unpatched one at {OLD_LIMIT:#x}")
    open(args.tcl, "w").write("\n".join(tcl) + "\n")
    open(args.report, "w").write("\n".join(lines) + "\n")
    open(args.nets, "w").write("\n".join(patch_nets) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
