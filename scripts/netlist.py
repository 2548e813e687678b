import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class ParseError(Exception):
    pass


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins  # pin name to a list of net bits, most significant first


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}  # name to (direction, bit names)
        self.instances = {}
        self.aliases = {}  # assign target bit to source bit

    def port_bits(self, direction):
        return [bit for kind, bits in self.ports.values() if kind == direction for bit in bits]


def read_lef_directions(paths):
    """Pin directions of every cell and macro in the LEF files, as {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(), line


def bit_names(name, range_):
    if range_ is None:
        return [name]
    msb, lsb = range_
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = Path(path).read_text() if not str(path).endswith(".gz") else gzip.open(path, "rt").read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"(?m)(?<!\\)//.*$", "", text)
    stream = list(tokens(text))
    netlist = Netlist()
    widths = {}
    index = 0

    def peek():
        return stream[index][0] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: unexpected end of file")
        token, line = stream[index]
        if expected is not None and token != expected:
            raise ParseError(f"{path}:{line}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def line_here():
        return stream[min(index, len(stream) - 1)][1]

    def take_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def take_expression():
        token = take()
        if token == "{":
            bits = take_expression()
            while peek() == ",":
                take(",")
                bits += take_expression()
            take("}")
            return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise ParseError(f"{path}:{line_here()}: unparsed expression at '{token}'")
        net = name(token)
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                return bit_names(net, (msb, lsb))
            take("]")
            return [f"{net}[{msb}]"]
        return bit_names(net, widths.get(net))

    take("module")
    netlist.top = name(take())
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")
    while True:
        token = peek()
        if token is None:
            raise ParseError(f"{path}: no endmodule")
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            kind = take()
            range_ = take_range()
            while True:
                net = name(take())
                widths[net] = range_
                if kind != "wire":
                    netlist.ports[net] = (kind, bit_names(net, range_))
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif token == "assign":
            take("assign")
            targets = take_expression()
            take("=")
            sources = take_expression()
            take(";")
            if len(targets) != len(sources):
                raise ParseError(f"{path}:{line_here()}: assign of unequal widths")
            netlist.aliases.update(zip(targets, sources))
        elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            line = line_here()
            master = take()
            instance = name(take())
            pins = {}
            take("(")
            while peek() == ".":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else take_expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            if peek() != ";":
                raise ParseError(f"{path}:{line}: unparsed instance '{instance}'")
            take(";")
            netlist.instances[instance] = Instance(instance, master, pins)
        else:
            raise ParseError(f"{path}:{line_here()}: unparsed statement at '{token}'")
    return netlist


class Connectivity:
    """Drivers and loads of every net bit, with pin directions from the LEF."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        unknown = set()
        for instance in netlist.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise ParseError(f"{instance.name}: pin {pin} is not in the LEF of {instance.master}")
                for position, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (instance, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, position))
        if unknown:
            raise ParseError(f"masters not found in the LEF: {', '.join(sorted(unknown))}")
        for bit in netlist.port_bits("input"):
            self.driver[bit] = ("port", bit, 0)

    def source(self, bit):
        while bit in self.netlist.aliases:
            bit = self.netlist.aliases[bit]
        return self.driver.get(bit)
