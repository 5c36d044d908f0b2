# Structural netlist reader
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = 1 if high >= low else -1
        return [f"{port}[{index}]" for index in range(low, high + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    """Return the bits of a connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        base = value[-len(value.lstrip("sS")):][0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)], position + 5
        return [f"{name}[{index}]"], position + 3
    if name in module.ranges:
        return list(reversed(module.port_bits(name))), position
    return [name], position


def read(path, definitions=None):
    """Read every module of a structural netlist; definitions gives the port ranges of instantiated modules."""
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    tokens = TOKEN.findall(text)
    modules = {} if definitions is None else dict(definitions)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(name_of(tokens[position + 1]))
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(name_of(tokens[position]))
                position += 1
            position += 1
            continue
        if module is None:
            raise NetlistError(f"{path}: '{token}' outside a module")
        if token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        if token in ("input", "output", "inout", "wire"):
            statement = tokens[position + 1:end]
            span = None
            if statement and statement[0] == "[":
                span = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for item in statement:
                if item == ",":
                    continue
                item = name_of(item)
                if span:
                    module.ranges[item] = span
                if token != "wire":
                    module.directions[item] = token
            position = end + 1
            continue
        if token == "assign":
            left, after = parse_expression(tokens, position + 1, module)
            right, _ = parse_expression(tokens, after + 1, module)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                name = f"assign:{target}"
                module.instances[name] = {"A": source, "Y": target}
                module.cells[name] = "ASSIGN"
            position = end + 1
            continue
        cell = name_of(token)
        instance = name_of(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise NetlistError(f"{path}: cannot parse statement at '{cell} {instance}'")
        pins = {}
        cursor = position + 3
        while cursor < end:
            if tokens[cursor] == ".":
                pin = name_of(tokens[cursor + 1])
                bits, cursor = parse_expression(tokens, cursor + 3, module)
                if len(bits) == 1 and not (cell in modules and pin in modules[cell].ranges):
                    pins[pin] = bits[0]
                else:
                    low = 0
                    if cell in modules and pin in modules[cell].ranges:
                        high, low = modules[cell].ranges[pin]
                        low = min(high, low)
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{low + offset}]"] = bit
                cursor += 1
            else:
                cursor += 1
        module.instances[instance] = pins
        module.cells[instance] = cell
        position = end + 1
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no end")
    return modules


def is_output(module_map, cell, pin):
    definition = module_map.get(cell)
    if definition is not None:
        base = pin.split("[")[0]
        return definition.directions.get(base) == "output"
    if cell == "ASSIGN":
        return pin == "Y"
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def connect(module, module_map):
    """Index each net's loads and driver."""
    module.loads = {}
    module.drivers = {}
    for instance, pins in module.instances.items():
        cell = module.cells[instance]
        for pin, net in pins.items():
            if is_output(module_map, cell, pin):
                module.drivers[net] = (instance, pin)
            else:
                module.loads.setdefault(net, []).append((instance, pin))
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.port_bits(port):
                module.drivers[bit] = ("port", bit)


def vt_class(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def clock_root(module, net, limit=200):
    """Follow a clock net back through buffers, inverters and clock gates; return the source and the gates passed."""
    gates = []
    for _ in range(limit):
        driver = module.drivers.get(net)
        if driver is None:
            return None, gates
        instance, pin = driver
        if instance == "port":
            return pin, gates
        cell = module.cells[instance]
        pins = module.instances[instance]
        if cell.startswith("ICG"):
            gates.append(instance)
            net = pins["CLK"]
        elif re.match(r"(BUF|INV|HB|CKINV|ASSIGN)", cell):
            net = pins["A"]
        else:
            return f"{cell}:{instance}", gates
    return None, gates


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
