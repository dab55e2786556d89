import re

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def name(token):
    return token[1:] if token.startswith("\\") else token


# one flat module of cell instances and assigns, each bit a net of its own
class Netlist:

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.constants = {}
        stream = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        self.parse(stream)
        self.drivers = {}
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_nets = {}
        for port, direction in self.ports.items():
            net = self.find(port)
            self.port_nets.setdefault(net, []).append(port)

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell not in self.cells:
            raise ValueError(f"netlist: cell {cell} is in no Liberty file")
        return self.cells[cell].directions.get(base, "input")

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    # bits of one connection, most significant first
    def bits(self, stream, position):
        token = stream[position]
        if token == "{":
            bits = []
            position += 1
            while stream[position] != "}":
                more, position = self.bits(stream, position)
                bits += more
                if stream[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:] if value[0] in "bBhH" else value[1:]
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]], position + 1
        net = name(token)
        position += 1
        if stream[position] == "[":
            high = int(stream[position + 1])
            if stream[position + 2] == ":":
                low = int(stream[position + 3])
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{net}[{high}]"], position + 3
        if net in self.widths:
            high, low = self.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)], position
        return [net], position

    def pin_bits(self, cell, pin):
        for port, _, high, low in self.cells[cell].ports:
            if port == pin and high is not None:
                step = -1 if high >= low else 1
                return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        return [pin]

    def parse(self, stream):
        position = stream.index(";") + 1
        while position < len(stream):
            token = stream[position]
            if token == "endmodule":
                break
            if token in KEYWORDS:
                direction = token
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        net = name(stream[position])
                        if width:
                            self.widths[net] = width
                        if direction in ("input", "output", "inout"):
                            if width:
                                step = -1 if width[0] >= width[1] else 1
                                for bit in range(width[0], width[1] + step, step):
                                    self.ports[f"{net}[{bit}]"] = direction
                            else:
                                self.ports[net] = direction
                    position += 1
                position += 1
            elif token == "assign":
                left, position = self.bits(stream, position + 1)
                right, position = self.bits(stream, position + 1)
                for target, source in zip(left, right):
                    if source.startswith("1'b"):
                        self.constants[target] = source
                    else:
                        self.aliases[self.find(target)] = self.find(source)
                position += 1
            else:
                cell = token
                instance = name(stream[position + 1])
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        if stream[position + 3] == ")":
                            position += 4
                        else:
                            bits, position = self.bits(stream, position + 3)
                            position += 1
                            for pin_bit, net in zip(reversed(self.pin_bits(cell, pin)), reversed(bits)):
                                pins[pin_bit] = net
                    else:
                        position += 1
                self.instances[instance] = (cell, pins)
                position += 2
