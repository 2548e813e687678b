from pathlib import Path


class VcdError(Exception):
    pass


class Variable:
    def __init__(self, code, name, width):
        self.code = code
        self.name = name
        self.width = width


def read_header(stream):
    """Variables by full dotted name, and the time unit in picoseconds."""
    variables = {}
    scope = []
    unit_ps = None
    text = []
    for line in stream:
        text.extend(line.split())
        if "$end" not in text:
            continue
        words, text = text, []
        keyword = words[0]
        if keyword == "$scope":
            scope.append(words[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            full = ".".join(scope + [name])
            variables[full] = Variable(code, full, width)
        elif keyword == "$timescale":
            amount = "".join(words[1:-1])
            number = int("".join(character for character in amount if character.isdigit()))
            unit = amount.lstrip("0123456789")
            scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}.get(unit)
            if scale is None:
                raise VcdError(f"time unit '{amount}' not understood")
            unit_ps = number * scale
        elif keyword == "$enddefinitions":
            if unit_ps is None:
                raise VcdError("no $timescale")
            return variables, unit_ps
    raise VcdError("no $enddefinitions")


def value_changes(stream):
    """Yields (time, [(code, value), ...]) for each time step after the header."""
    time = None
    batch = []
    for line in stream:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        first = line[0]
        if first == "#":
            if time is not None:
                yield time, batch
            time = int(line[1:])
            batch = []
        elif first in "01xzXZ":
            batch.append((line[1:], first.lower()))
        elif first in "bBrR":
            value, code = line.split()
            batch.append((code, value.lower()))
        else:
            raise VcdError(f"unparsed line '{line}'")
    if time is not None:
        yield time, batch


class Sampler:
    """Values of chosen variables just before each rising edge of a clock."""

    def __init__(self, path, clock, names):
        self.path = Path(path)
        self.stream = open(self.path)
        variables, self.unit_ps = read_header(self.stream)
        missing = [name for name in [clock] + list(names) if name not in variables]
        if missing:
            raise VcdError(f"{path}: no variable {', '.join(missing[:5])}")
        self.clock = variables[clock].code
        self.codes = {name: variables[name].code for name in names}
        self.wanted = set(self.codes.values()) | {self.clock}

    def __iter__(self):
        values = {}
        for time, batch in value_changes(self.stream):
            rising = any(code == self.clock and value == "1" for code, value in batch) and values.get(self.clock) == "0"
            if rising:
                yield time * self.unit_ps, {name: values.get(code, "x") for name, code in self.codes.items()}
            for code, value in batch:
                if code in self.wanted:
                    values[code] = value


def number(value):
    """A sampled value as an integer, or None if any bit is unknown."""
    bits = value[1:] if value[0] == "b" else value
    if any(bit not in "01" for bit in bits):
        return None
    return int(bits, 2)


def trim(source, target, start_ps, end_ps, header=None):
    """Copies a window of a dump, starting it at time 0 with every value as it stood at the window's start. A
    header given as text replaces the dump's own."""
    with open(source) as stream, open(target, "w") as out:
        original = []
        for line in stream:
            original.append(line)
            if "$enddefinitions" in line:
                break
        out.writelines(header if header is not None else original)
        variables, unit_ps = read_header(iter(original))
        start = round(start_ps / unit_ps)
        end = round(end_ps / unit_ps)
        values = {}
        opened = False
        for time, batch in value_changes(stream):
            if time > end:
                break
            if not opened:
                if time <= start:
                    values.update(batch)
                    if time == start:
                        dump_values(out, values)
                        opened = True
                    continue
                dump_values(out, values)
                opened = True
            out.write(f"#{time - start}\n")
            out.writelines(change(code, value) for code, value in batch)
        if not opened:
            raise VcdError(f"{source}: nothing at or after {start_ps} ps")
        out.write(f"#{end - start}\n")


def dump_values(out, values):
    out.write("#0\n$dumpvars\n")
    out.writelines(change(code, value) for code, value in values.items())
    out.write("$end\n")


def change(code, value):
    if value[0] in "br":
        return f"{value} {code}\n"
    return f"{value}{code}\n"
