import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.DOTALL)


def tokenize(text):
    text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        value = match.group()
        yield value[1:] if match.lastgroup == "escaped" else value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    """Structural Verilog as written by synthesis and place and route: declarations,
    instances with named connections, and plain assigns."""

    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration(module, token, ansi=True)
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind, ansi=False):
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if ansi:
                module.ports.append(name)
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if width is not None:
                module.ranges[name] = width
            if self.peek() == "=":
                self.take()
                module.assigns.append(([name], self.expression_tokens()))
            if self.peek() != ",":
                break
            self.take(",")
            if ansi and self.peek() in ("input", "output", "inout"):
                return
        if not ansi:
            self.take(";")

    def assign(self, module):
        while True:
            target = self.expression_tokens()
            self.take("=")
            source = self.expression_tokens()
            module.assigns.append((target, source))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression_tokens() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression_tokens(self):
        tokens = []
        depth = 0
        while True:
            token = self.peek()
            if depth == 0 and token in (",", ")", ";", "="):
                return tokens
            if token in ("{", "[", "("):
                depth += 1
            elif token in ("}", "]"):
                depth -= 1
            tokens.append(self.take())


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def bits_of(module, tokens):
    """Bits of a connection, most significant first, as net names."""
    bits = []
    index = 0

    def one():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "{":
            inner = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] == "{":
                    raise ValueError("replication in a connection is not handled")
                inner.extend(one())
            index += 1
            return inner
        if "'" in token:
            return constant_bits(token)
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                index += 5
            else:
                lsb = msb
                index += 3
                return [f"{token}[{msb}]"]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        bits.extend(one())
    return bits


def read_modules(path):
    return Parser(Path(path).read_text()).modules()


def port_bits(module, port):
    return bits_of(module, [port])
