import gzip
import re
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# LEF PINS

def read_lef_pins(paths):
    """Signal pins of every macro, as {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        with open_text(path) as lef:
            master = None
            pin = None
            direction = None
            use = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            masters[master][pin] = direction
                        pin = None
                    elif master and words[1] == master:
                        master = None
    return masters


# DEF

class Def:
    def __init__(self):
        self.design = None
        self.pins = {}        # port: (net, direction)
        self.components = {}  # instance: master
        self.nets = {}        # net: [(instance or "PIN", pin)]


def def_tokens(path):
    with open_text(path) as text:
        for line in text:
            yield from line.split()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    design = Def()
    tokens = def_tokens(path)
    section = None
    statement = []
    for token in tokens:
        if section is None:
            if token == "DESIGN" and design.design is None:
                design.design = next(tokens)
            elif token in ("COMPONENTS", "PINS", "NETS"):
                section = token
                next(tokens)
                next(tokens)
            continue
        if token == "END" and not statement:
            next(tokens)
            section = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "-":
            store_statement(design, section, statement)
        statement = []
    return design


def store_statement(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        design.components[name] = words[2]
    elif section == "PINS":
        net = name
        direction = None
        use = "SIGNAL"
        for index, word in enumerate(words):
            if word == "NET":
                net = unescape(words[index + 1])
            elif word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
        if use == "SIGNAL":
            design.pins[name] = (net, direction)
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design.nets[name] = connections


# STRUCTURAL VERILOG

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port bit: direction
        self.ranges = {}     # vector name: (msb, lsb)
        self.instances = {}  # instance: (master, {pin bit: net bit})
        self.assigns = []    # (target bit, source bit)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


class VerilogReader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("the netlist ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        while self.peek() is not None:
            if self.take() == "module":
                yield self.module()

    def module(self):
        module = Module(self.name())
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                for bit in self.vector_bits(name, span):
                    module.ports[bit] = kind
            if self.take() == ";":
                return

    @staticmethod
    def vector_bits(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", token):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return self.vector_bits(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.vector_bits(name, module.ranges.get(name))

    def assign(self, module):
        self.take("assign")
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        for target, source in zip(targets, sources[-len(targets):]):
            module.assigns.append((target, source))

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_verilog(paths):
    """Modules of structural netlists; instance pins stay as bit lists, MSB first."""
    modules = {}
    for path in paths:
        with open_text(path) as text:
            for module in VerilogReader(verilog_tokens(text.read())).modules():
                modules[module.name] = module
    return modules


def pin_bits(pin, width, span=None):
    """Bit names of a pin of the given width, MSB first."""
    if width == 1 and span is None:
        return [pin]
    if span is None:
        span = (width - 1, 0)
    return VerilogReader.vector_bits(pin, span)


# CELL MODELS

def write_cell_models(kit_dir, out_dir, thresholds=("R", "L", "SL")):
    """Per-threshold copies of the kit's RVT behavioural models, renamed by suffix."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise NetlistError(f"no cell models in {kit_dir}")
    written = []
    for source in sources:
        text = source.read_text()
        for threshold in thresholds:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            target = out_dir / source.name.replace("_RVT_", f"_{threshold}VT_")
            if not target.exists() or target.read_text() != renamed:
                target.write_text(renamed)
            written.append(target)
    return written
