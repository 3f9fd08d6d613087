import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.S,
)

# output pins of the kit's cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        msb, lsb = self.width.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]


def reference(net):
    """Verilog text of a net bit, escaped names ending in a space."""
    name, bit = net
    text = name + " " if name.startswith("\\") else name
    return text if bit is None else "%s[%d]" % (text, bit)


class Parser:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError("expected %s, found %s near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def statement(self, module):
        head = self.take()
        if head in ("input", "output", "inout", "wire"):
            span = (None, None)
            if self.peek() == "[":
                self.take("[")
                msb = int(self.take())
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                span = (msb, lsb)
            while True:
                name = self.take()
                if head != "wire":
                    module.direction[name] = head
                if span[0] is not None:
                    module.width[name] = span
                if self.take() == ";":
                    break
        elif head == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            module.assigns.extend(zip(left, right))
        else:
            instance = Instance(head, self.take())
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append(instance)

    def expression(self, module):
        """Bits of an expression, most significant first; constants as ('const', text)."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return [("const", token)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(token, bit) for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [(token, msb)]
        return module.bits(token)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    for module in modules.values():
        connect(module, modules)
    return modules


def pin_bits(instance, pin, modules):
    """(pin bit, net) pairs of one connection, pin bits numbered as in the lower module."""
    nets = instance.pins[pin]
    lower = modules.get(instance.cell)
    if lower is None or pin not in lower.width:
        return [((pin, None), net) for net in nets]
    return list(zip(lower.bits(pin), nets))


def is_output(instance, pin, modules):
    lower = modules.get(instance.cell)
    if lower is not None:
        return lower.direction.get(pin) == "output"
    return pin in CELL_OUTPUTS


def connect(module, modules):
    for instance in module.instances:
        for pin in instance.pins:
            output = is_output(instance, pin, modules)
            for pin_bit, net in pin_bits(instance, pin, modules):
                if net[0] == "const":
                    continue
                if output:
                    module.drivers[net] = (instance, pin_bit)
                else:
                    module.loads.setdefault(net, []).append((instance, pin_bit))
