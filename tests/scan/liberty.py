import re

TOKEN = re.compile(r'\\[ \t\r]*\n|\n|[ \t\r]+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word == "\n":
            yield word
        elif word[0].isspace() or word.startswith("/*") or word[0] == "\\":
            continue
        else:
            yield word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word in (";", "\n"):
            position += 1
            continue
        following = stream[position + 1]
        if following == ":":
            end = position + 2
            while stream[end] not in (";", "\n"):
                end += 1
            stack[-1].attributes[word] = " ".join(stream[position + 2:end])
            position = end + 1
        elif following == "(":
            end = stream.index(")", position)
            args = [token for token in stream[position + 2:end] if token not in (",", "\n")]
            position = end + 1
            while position < len(stream) and stream[position] == "\n":
                position += 1
            if position < len(stream) and stream[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(word, args)
        else:
            raise ValueError(f"liberty: unexpected '{word}' before '{following}'")
    return root


def verilog_expression(function):
    if "'" in function:
        raise ValueError(f"liberty: postfix negation in '{function}' is not handled")
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("&&", "&").replace("||", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def python_value(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(text, {}, dict(values)))


class Cell:
    def __init__(self, group, types):
        self.name = group.args[0]
        self.group = group
        self.ports = []
        self.directions = {}
        self.functions = {}
        self.three_state = {}
        for pin in group.children("pin"):
            self.add_pin(pin.args[0], pin, None, None)
        for bus in group.children("bus"):
            kind = types[bus.get("bus_type")]
            self.add_pin(bus.args[0], bus, int(kind.get("bit_from")), int(kind.get("bit_to")))
        self.ff = group.child("ff")
        self.latch = group.child("latch")
        self.gating = group.get("clock_gating_integrated_cell")
        self.scan_in = self.scan_enable = self.scan_out = None
        test = group.child("test_cell")
        if test is not None:
            for pin in test.children("pin"):
                kind = pin.get("signal_type")
                if kind == "test_scan_in":
                    self.scan_in = pin.args[0]
                elif kind == "test_scan_enable":
                    self.scan_enable = pin.args[0]
                elif kind == "test_scan_out":
                    self.scan_out = pin.args[0]

    def add_pin(self, name, group, high, low):
        direction = group.get("direction")
        if direction not in ("input", "output", "inout") or "[" in name:
            return
        self.ports.append((name, direction, high, low))
        self.directions[name] = direction
        if group.get("function"):
            self.functions[name] = group.get("function")
        if group.get("three_state"):
            self.three_state[name] = group.get("three_state")

    def pins_with(self, attribute):
        return [pin.args[0] for pin in self.group.children("pin") if pin.get(attribute)]

    def inputs(self):
        return [name for name, direction, _, _ in self.ports if direction == "input"]

    def outputs(self):
        return [name for name, direction, _, _ in self.ports if direction == "output"]

    # input and inversion of a buffer or inverter
    def follower(self):
        if self.ff or self.latch or self.gating or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        pin = self.inputs()[0]
        function = self.functions.get(self.outputs()[0])
        if function is None or self.three_state:
            return None
        if python_value(function, {pin: True}) and not python_value(function, {pin: False}):
            return pin, False
        if not python_value(function, {pin: True}) and python_value(function, {pin: False}):
            return pin, True
        return None


def load(paths):
    cells = {}
    for path in paths:
        library = parse(open(path).read()).child("library")
        types = {group.args[0]: group for group in library.children("type")}
        for group in library.children("cell"):
            cells[group.args[0]] = Cell(group, types)
    return cells


def edge(expression):
    expression = expression.strip()
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", expression)
    if not match:
        raise ValueError(f"liberty: edge or level '{expression}' is not one pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), ("!" if match.group(1) else "") + match.group(2)


def port_declaration(name, direction, high, low):
    width = "" if high is None else f"[{high}:{low}] "
    return f"  {direction} {width}{name}"


def sequential_body(cell, lines):
    state, state_negated = cell.ff.args if cell.ff else cell.latch.args
    group = cell.ff or cell.latch
    clear = group.get("clear")
    preset = group.get("preset")
    lines.append(f"  reg {state};")
    lines.append(f"  wire {state_negated} = ~{state};")
    conditions = []
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx", "T": f"~{state}"}
        conditions.append((f"({verilog_expression(clear)}) && ({verilog_expression(preset)})",
                           both[group.get("clear_preset_var1", "X")]))
    if clear:
        conditions.append((verilog_expression(clear), "1'b0"))
    if preset:
        conditions.append((verilog_expression(preset), "1'b1"))
    if cell.ff:
        sensitivity = [edge(group.get("clocked_on"))[0]]
        for level in (clear, preset):
            if level:
                sensitivity.append(edge(level)[0])
        lines.append(f"  always @({' or '.join(sensitivity)})")
        final = verilog_expression(group.get("next_state"))
    else:
        lines.append("  always @*")
        conditions.append((verilog_expression(group.get("enable")), verilog_expression(group.get("data_in"))))
        final = None
    keyword = "if"
    for condition, value in conditions:
        lines.append(f"    {keyword} ({condition}) {state} <= {value};")
        keyword = "else if"
    if final is not None:
        lines.append(f"    {'else ' if conditions else ''}{state} <= {final};")


def model(cell, delay):
    if not cell.ports:
        return f"module {cell.name};\nendmodule\n"
    lines = [f"module {cell.name} ("]
    lines.append(",\n".join(port_declaration(*port) for port in cell.ports))
    lines.append(");")
    if cell.gating:
        clock = cell.pins_with("clock_gate_clock_pin")
        enables = cell.pins_with("clock_gate_enable_pin") + cell.pins_with("clock_gate_test_pin")
        output = cell.outputs()[0]
        if not cell.gating.startswith("latch_posedge") or len(clock) != 1:
            raise ValueError(f"liberty: clock gate {cell.name} of kind {cell.gating} is not handled")
        lines.append("  reg enable_latched;")
        lines.append(f"  always @* if (!{clock[0]}) enable_latched <= {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock[0]} & enable_latched;")
    elif cell.ff or cell.latch:
        sequential_body(cell, lines)
        for output in cell.outputs():
            lines.append(f"  assign #{delay} {output} = {verilog_expression(cell.functions[output])};")
    else:
        for output in cell.outputs():
            if output not in cell.functions:
                # an SRAM, whose data the shift does not read
                lines.append(f"  assign {output} = 'x;")
                continue
            value = verilog_expression(cell.functions[output])
            if output in cell.three_state:
                value = f"({verilog_expression(cell.three_state[output])}) ? 1'bz : {value}"
            lines.append(f"  assign {output} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, path, delay):
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in cells.values():
            out.write(model(cell, delay))
