# ============================================================================
# netlist.py : structural Verilog reader for scan and X checks
# ============================================================================

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "supply0", "supply1"}


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = []


class Instance:

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Reader:

    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
        sys.exit(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.fail(f"expected a name, found '{token}'")
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, module):
        """One connection expression as a list of bit names, MSB first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if re.match(r"\d+'", token):
            self.take()
            size, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            if base != "b":
                if re.search(r"[xz]", digits):
                    self.fail(f"unsupported constant {token}")
                digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
            digits = digits.rjust(int(size), "0")[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.width:
            high, low = module.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        reader = Reader(open(path).read(), path)
        while reader.peek() is not None:
            reader.take("module")
            module = Module(reader.name())
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(token)
            reader.take(")")
            reader.take(";")
            parse_body(reader, module)
            modules[module.name] = module
    return modules


def parse_body(reader, module):
    while True:
        token = reader.peek()
        if token == "endmodule":
            reader.take()
            return
        if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            reader.take()
            span = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.name()
                if span is not None:
                    module.width[name] = span
                if token in ("input", "output", "inout"):
                    module.direction[name] = token
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        if token == "assign":
            reader.take()
            left = reader.bits(module)
            reader.take("=")
            right = reader.bits(module)
            reader.take(";")
            if len(left) != len(right):
                reader.fail("assign of unequal widths")
            module.aliases += list(zip(left, right))
            continue
        master = reader.name()
        if master in KEYWORDS:
            reader.fail(f"unsupported statement '{master}'")
        instance = Instance(reader.name(), master)
        reader.take("(")
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.name()
            reader.take("(")
            connection = [] if reader.peek() == ")" else reader.bits(module)
            reader.take(")")
            instance.pins[pin] = connection
            if reader.peek() != ")":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        module.instances[instance.name] = instance


def port_bits(module, name):
    """Bit names of a port, MSB first."""
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def plain(name):
    """Hierarchical-path form of a netlist name (escaped names keep their space)."""
    return f"{name} " if name.startswith("\\") else name
