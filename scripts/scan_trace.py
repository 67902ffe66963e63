import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")


class TraceError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, constant, number, other in TOKEN.findall(text):
        if escaped:
            yield ("name", "\\" + escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("punct", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# cell models and netlists
# statements are split at semicolons, which is enough for the structural netlists that the flow
# writes and for the port declarations of cell models; behavioural bodies are skipped
def parse(text, structural=True):
    modules = {}
    stream = list(tokens(text))
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        position += 1
        if value != "module":
            continue
        module = Module(stream[position][1])
        position += 1
        end = position
        while stream[end][1] != "endmodule":
            end += 1
        body = stream[position:end]
        position = end + 1
        header_end = 0
        depth = 0
        for index, (kind, value) in enumerate(body):
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == ";" and depth == 0:
                header_end = index
                break
        header = body[:header_end]
        if any(value in DIRECTIONS for _, value in header):
            declare_ansi(module, header)
        statement = []
        for token in body[header_end + 1:]:
            if token[1] == ";":
                statement_of(module, statement, structural)
                statement = []
            else:
                statement.append(token)
        modules[module.name] = module
    return modules


def read_range(items, index):
    if index < len(items) and items[index][1] == "[":
        msb = int(items[index + 1][1])
        lsb = int(items[index + 3][1])
        return (msb, lsb), index + 5
    return None, index


def declare_ansi(module, header):
    direction = None
    span = None
    index = 0
    while index < len(header):
        kind, value = header[index]
        if value in DIRECTIONS:
            direction = value
            span = None
            index += 1
            if header[index][1] in ("wire", "reg", "logic"):
                index += 1
            span, index = read_range(header, index)
            continue
        if kind == "name" and direction:
            module.ports[value] = direction
            if span:
                module.ranges[value] = span
        index += 1


def statement_of(module, items, structural):
    if not items:
        return
    head = items[0][1]
    if head in DIRECTIONS or head in ("wire", "reg", "logic"):
        index = 1
        if index < len(items) and items[index][1] in ("wire", "reg", "logic"):
            index += 1
        span, index = read_range(items, index)
        for kind, value in items[index:]:
            if kind == "name":
                if head in DIRECTIONS:
                    module.ports[value] = head
                if span:
                    module.ranges[value] = span
        return
    if not structural:
        return
    if head == "assign":
        equal = [value for _, value in items].index("=")
        left = expression(module, items[1:equal])
        right = expression(module, items[equal + 1:])
        if len(left) != len(right):
            raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            module.aliases[target] = source
        return
    if items[0][0] == "name" and len(items) > 2 and items[1][0] == "name" and items[2][1] == "(":
        instance_of(module, items)
        return
    raise TraceError(f"{module.name}: cannot read statement starting '{' '.join(v for _, v in items[:6])}'")


def instance_of(module, items):
    cell = items[0][1]
    name = items[1][1]
    pins = {}
    index = 3
    while index < len(items) and items[index][1] == ".":
        pin = items[index + 1][1]
        depth = 0
        start = index + 3
        end = start
        while True:
            value = items[end][1]
            if value == "(":
                depth += 1
            elif value == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = expression(module, items[start:end])
        index = end + 1
        if index < len(items) and items[index][1] == ",":
            index += 1
    module.instances[name] = (cell, pins)


def expression(module, items):
    if not items:
        return []
    if items[0][1] == "{":
        bits = []
        part = []
        for token in items[1:-1]:
            if token[1] == ",":
                bits += expression(module, part)
                part = []
            else:
                part.append(token)
        return bits + expression(module, part)
    kind, value = items[0]
    if kind == "const":
        return ["const"] * int(value.split("'")[0])
    if len(items) > 1 and items[1][1] == "[":
        if items[3][1] == ":":
            msb, lsb = int(items[2][1]), int(items[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [f"{value}[{items[2][1]}]"]
    return module.bits(value)


# connectivity
def build_loads(module):
    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            for offset, net in enumerate(nets):
                loads.setdefault(net, []).append((name, pin, offset))
    module.loads = loads


def direction_of(library, cell, pin):
    model = library.get(cell)
    if model is None:
        raise TraceError(f"no model for cell {cell}")
    if pin not in model.ports:
        raise TraceError(f"cell {cell} has no pin {pin}")
    return model.ports[pin]


def driver(module, library, net):
    seen = set()
    while True:
        found = []
        for name, pin, offset in module.loads.get(net, []):
            cell = module.instances[name][0]
            if direction_of(library, cell, pin) == "output":
                found.append((name, pin, offset))
        port = net.split("[")[0]
        if module.ports.get(port) == "input" and net in module.bits(port):
            found.append(("port", net, 0))
        if net in module.aliases:
            found.append(("assign", module.aliases[net], 0))
        if len(found) != 1:
            names = ", ".join(f"{name}/{pin}" if name not in ("port", "assign") else f"{name} {pin}" for name, pin, _ in found)
            raise TraceError(f"{module.name}: net {net} has {len(found)} drivers ({names or 'none'})")
        if found[0][0] != "assign":
            return net, found[0]
        if net in seen:
            raise TraceError(f"{module.name}: assign loop at {net}")
        seen.add(net)
        net = found[0][1]


BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUFx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx")
CLOCK_GATE = re.compile(r"^ICGx")


class Design:
    def __init__(self, library, modules):
        self.library = dict(library)
        self.library.update(modules)
        self.modules = modules
        for module in modules.values():
            build_loads(module)
        self.clock_cache = {}

    # clock root of a net, as a port of the module
    def clock_port(self, module, net):
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        start = net
        for _ in range(200):
            net, (name, pin, offset) = driver(module, self.library, net)
            if name == "port":
                self.clock_cache[key] = pin
                return pin
            cell = module.instances[name][0]
            pins = module.instances[name][1]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                raise TraceError(f"{module.name}: clock of {start} reaches {cell} {name}")
        raise TraceError(f"{module.name}: clock of {start} does not reach a port")

    # walks a chain backwards from an output port bit to the input port bit that feeds it
    def chain(self, module, out_bit):
        flops = []
        inversions = 0
        net = out_bit
        visited = set()
        while True:
            net, (name, pin, offset) = driver(module, self.library, net)
            if name == "port":
                return list(reversed(flops)), inversions, pin
            if name in visited:
                raise TraceError(f"{module.name}: chain of {out_bit} loops at {name}")
            visited.add(name)
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell):
                flops.append((name, self.clock_port(module, pins["CLK"][0]), ()))
                inversions += 1
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            elif cell in self.modules:
                child = self.modules[cell]
                child_flops, child_inversions, child_in = self.chain(child, child.bits(pin)[offset])
                port = child_in.split("[")[0]
                child_index = child.bits(port).index(child_in)
                for flop, clock, path in reversed(child_flops):
                    flops.append((flop, self.clock_port(module, pins[clock][0]), (name,) + path))
                inversions += child_inversions
                net = pins[port][child_index]
            else:
                raise TraceError(f"{module.name}: chain of {out_bit} reaches {cell} {name}")


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+) (\S+) (\d+) flops$", line)
            if match:
                current = int(match.group(1))
                chains[current] = (match.group(2), int(match.group(3)), [])
            elif line.startswith("  ") and current is not None:
                chains[current][2].append(plain(line.strip()))
            else:
                raise TraceError(f"{path}: cannot read line '{line.rstrip()}'")
    for chain, (_, count, flops) in chains.items():
        if count != len(flops):
            raise TraceError(f"{path}: chain {chain} lists {len(flops)} flops, header says {count}")
    return chains


def load_library(paths):
    library = {}
    for path in paths:
        with open(path) as source:
            library.update(parse(source.read(), structural=False))
    return library


def load_netlist(path):
    with open(path) as source:
        return parse(source.read())
