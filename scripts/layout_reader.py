import collections
import gzip
import re

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")
PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER", "UNPLACED")

Cell = collections.namedtuple("Cell", "width height uses")
Place = collections.namedtuple("Place", "status x y orientation")


class ReadError(Exception):
    pass


class Design:
    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.placed = {}
        self.pins = {}
        self.ports = {}

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net


def threshold(master):
    found = STANDARD_CELL.match(master)
    return found[2] if found else None


def open_text(path):
    path = str(path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and len(words) > 1:
                    directions[master][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not directions:
        raise ReadError(f"no cells in {' '.join(map(str, paths))}")
    return directions


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        master = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master, pin = words[1], None
                    cells[master] = Cell(None, None, {})
                elif words[0] == "SIZE" and master and not pin and len(words) > 3 and words[2] == "BY":
                    cells[master] = cells[master]._replace(width=float(words[1]), height=float(words[3]))
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                    cells[master].uses[pin] = "SIGNAL"
                elif words[0] == "USE" and master and pin and len(words) > 1:
                    cells[master].uses[pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not cells:
        raise ReadError(f"no cells in {' '.join(map(str, paths))}")
    return cells


def def_statements(lines, section, expected):
    text = []
    count = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            break
        text.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(text)
            text = []
            if not statement.startswith("- "):
                raise ReadError(f"{section}: unparsed statement '{statement[:80]}'")
            count += 1
            yield statement
    else:
        raise ReadError(f"{section}: no END")
    if text or count != expected:
        raise ReadError(f"{section}: {count} statements, the header gives {expected}")


def read_def(path):
    design = Design(path)
    seen = set()
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 2 or words[0] not in ("COMPONENTS", "NETS", "PINS"):
                continue
            section = words[0]
            seen.add(section)
            for statement in def_statements(lines, section, int(words[1])):
                tokens = statement.split()
                if section == "COMPONENTS":
                    name, master = tokens[1], tokens[2]
                    design.masters[name] = master
                    design.placed[name] = "PLACED" in tokens or "FIXED" in tokens or "COVER" in tokens
                elif section == "PINS":
                    if "+ NET" in statement:
                        design.ports[tokens[1]] = tokens[tokens.index("NET") + 1]
                else:
                    net = tokens[1]
                    connections = statement.split(" + ")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        if instance != "PIN":
                            design.connect(instance, pin, net)
    if seen != {"COMPONENTS", "NETS", "PINS"}:
        raise ReadError(f"{path}: sections {sorted(seen)} found, COMPONENTS, PINS and NETS needed")
    return design


def read_def_places(path):
    units = None
    places = {}
    seen = False
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = int(words[3])
            if len(words) < 2 or words[0] != "COMPONENTS":
                continue
            seen = True
            for statement in def_statements(lines, "COMPONENTS", int(words[1])):
                tokens = statement.rstrip(";").split()
                found = [index for index in range(3, len(tokens))
                         if tokens[index] in PLACEMENT_STATUS and tokens[index - 1] == "+"]
                if not found or tokens[found[0]] == "UNPLACED":
                    places[tokens[1]] = Place("UNPLACED", None, None, None)
                    continue
                index = found[0]
                if len(tokens) < index + 6 or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ReadError(f"COMPONENTS: unparsed placement '{statement[:80]}'")
                places[tokens[1]] = Place(tokens[index], int(tokens[index + 2]), int(tokens[index + 3]),
                                          tokens[index + 5])
    if units is None or not seen:
        raise ReadError(f"{path}: no {'UNITS DISTANCE MICRONS' if units is None else 'COMPONENTS'}")
    return units, places


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ReadError(f"expected {expected or 'more text'}, found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            token = token[1:]
        if self.peek() == "[":
            self.take("[")
            token += "[" + self.take() + "]"
            self.take("]")
        return token

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return parts
        if self.peek() and self.peek()[0].isdigit():
            return self.take()
        return self.name()


def read_verilog(path, top=None):
    with open_text(path) as source:
        tokens = Tokens(source.read())
    design = None
    aliases = []
    while tokens.peek() is not None:
        tokens.take("module")
        module = tokens.name()
        reading = design is None and (top is None or module == top)
        current = Design(path)
        while tokens.take() != ";":
            pass
        while True:
            keyword = tokens.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                declared = []
                width = None
                while tokens.peek() != ";":
                    if tokens.peek() == "[":
                        tokens.take("[")
                        high = int(tokens.take())
                        tokens.take(":")
                        low = int(tokens.take())
                        tokens.take("]")
                        width = range(min(low, high), max(low, high) + 1)
                    elif tokens.peek() == ",":
                        tokens.take(",")
                    else:
                        declared.append(tokens.name())
                tokens.take(";")
                if keyword != "wire":
                    for name in declared:
                        for bit in ([f"{name}[{index}]" for index in width] if width else [name]):
                            current.ports[bit] = bit
            elif keyword == "assign":
                left = tokens.expression()
                tokens.take("=")
                right = tokens.expression()
                tokens.take(";")
                aliases.append((left, right))
            else:
                master = keyword[1:] if keyword.startswith("\\") else keyword
                instance = tokens.name()
                tokens.take("(")
                current.masters[instance] = master
                current.placed[instance] = True
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take()
                    tokens.take("(")
                    net = tokens.expression() if tokens.peek() != ")" else None
                    tokens.take(")")
                    if net is not None:
                        current.connect(instance, pin, net)
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
        if reading:
            design = current
            break
        aliases = []
    if design is None:
        raise ReadError(f"{path}: no module {top or ''}")

    # nets joined by assign statements take one name
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if isinstance(left, list) or isinstance(right, list):
            raise ReadError(f"{path}: assign of a concatenation")
        parent[root(left)] = root(right)
    for pins in design.pins.values():
        for pin, net in pins.items():
            if isinstance(net, str):
                pins[pin] = root(net)
    design.ports = {port: root(port) for port in design.ports}
    return design


def read_design(path, top=None):
    text = str(path)
    if text.endswith(".def") or text.endswith(".def.gz"):
        return read_def(path)
    if text.endswith(".v") or text.endswith(".v.gz"):
        return read_verilog(path, top)
    raise ReadError(f"{path}: neither a DEF nor a Verilog netlist")
