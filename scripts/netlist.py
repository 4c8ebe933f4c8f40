import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
PHYSICAL_LINE = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_physical(text):
    return PHYSICAL_LINE.sub("", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip_physical(source.read())
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    high, low = int(tokens[position + 1]), int(tokens[position + 3])
    return (high, low), position + 5


def parse_expression(tokens, position):
    token = tokens[position]
    if token == "{":
        parts = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            parts.append(part)
            if tokens[position] == ",":
                position += 1
        return ("concat", parts), position + 1
    if "'" in token:
        return ("const", token), position + 1
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            return ("slice", token, int(tokens[position + 2]), int(tokens[position + 4])), position + 6
        return ("bit", token, int(tokens[position + 2])), position + 4
    return ("net", token), position + 1


def parse_module(tokens, position):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ")":
            if tokens[position] not in ("(", ","):
                module.ports.append(tokens[position])
            position += 1
    position += 2
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            span, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if token != "wire":
                        module.directions[tokens[position]] = token
                    if span:
                        module.ranges[tokens[position]] = span
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1)
            right, position = parse_expression(tokens, position + 1)
            module.assigns.append((left, right))
            position += 1
        else:
            cell, name = token, tokens[position + 1]
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        expression = None
                    else:
                        expression, position = parse_expression(tokens, position)
                    connections[pin] = expression
                position += 1
            module.instances.append((cell, name, connections))
            position += 2
    return module, position + 1


def bits(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(module, part)]
    if kind == "const":
        width, _, digits = expression[1].partition("'")
        value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
        width = int(width) if width else 32
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{index}]" for index in range(expression[2], expression[3] + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def port_bits(module, port):
    return bits(module, ("net", port))
