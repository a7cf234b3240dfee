import re

TOKEN = re.compile(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def tokens(text):
    return TOKEN.findall(strip_comments(text))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]


class Reader:
    """Parses every module of a netlist file."""

    def __init__(self, path):
        with open(path) as handle:
            self.words = tokens(handle.read())
        self.position = 0
        self.modules = {}
        while self.position < len(self.words):
            if self.words[self.position] == "module":
                module = self.read_module()
                self.modules[module.name] = module
            else:
                self.position += 1

    def next(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position]

    def expect(self, word):
        found = self.next()
        if found != word:
            raise ValueError("expected %r, found %r near word %d" % (word, found, self.position))

    def read_range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def read_module(self):
        self.expect("module")
        module = Module(unescape(self.next()))
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                word = self.next()
                if word != ",":
                    module.ports.append(unescape(word))
            self.next()
        self.expect(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.read_range() if self.peek() == "[" else None
                while True:
                    name = unescape(self.next())
                    if word != "wire":
                        module.directions[name] = word
                    if span:
                        module.widths[name] = span
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                module.assigns.append((left, right))
            else:
                self.read_instance(module, unescape(word))

    def read_instance(self, module, cell):
        name = unescape(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            word = self.next()
            if word == ",":
                continue
            if word != ".":
                raise ValueError("positional connection in %s %s" % (cell, name))
            pin = unescape(self.next())
            self.expect("(")
            pins[pin] = self.read_expression() if self.peek() != ")" else []
            self.expect(")")
        self.next()
        self.expect(";")
        module.instances[name] = (cell, pins)

    def read_expression(self):
        word = self.next()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.next() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        name = unescape(word)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
            self.expect("]")
            return ["%s[%d]" % (name, msb)]
        return [name]


def model_outputs(paths):
    """Output pins of every module in cell or macro model files, read by pattern only."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(?:\s*(?:reg|wire))?\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def whole_net_bits(module, name):
    """A bare vector name in a connection stands for all of its bits."""
    if name in module.widths and not name.endswith("]"):
        return module.port_bits(name)
    return [name]


def connections(module):
    """Yield (instance, cell, pin, bit index, net bit) for every connected pin bit."""
    for instance, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            expanded = []
            for bit in bits:
                expanded.extend(whole_net_bits(module, bit))
            count = len(expanded)
            for index, bit in enumerate(expanded):
                yield instance, cell, pin, count - 1 - index, bit
