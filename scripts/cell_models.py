import gzip
import re

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
OPERATOR = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = False


# the standard cell Liberty is read line by line: groups open on a line that ends in a brace and
# every attribute that matters here sits on one line
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as source:
        for line in source:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP.match(line)
                if not match:
                    raise LibertyError(f"{path}: cannot read group '{line.strip()}'")
                kind, name = match.group(1), match.group(2).replace('"', "").strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells[name] = Cell(name)
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell.state = {"kind": kind, "variables": [part.strip() for part in name.split(",")]}
                elif kind == "statetable" and len(stack) == 3:
                    cell.state = {"kind": "statetable"}
            elif ":" in line and stack:
                match = ATTRIBUTE.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    kind = stack[-1][0]
                    if kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif kind == "pin" and len(stack) == 3 and key == "direction":
                        cell.pins[stack[-1][1]] = value
                    elif kind == "pin" and len(stack) == 3 and key == "function":
                        cell.functions[stack[-1][1]] = value
                    elif kind in ("ff", "latch") and len(stack) == 3:
                        cell.state[key] = value
            for _ in range(closes):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
    return cells


def expression(function):
    out = []
    operand = False
    for token in OPERATOR.findall(function):
        if token == "!":
            if operand:
                out.append("&")
            out.append("~")
            operand = False
        elif token in ("*", "&"):
            out.append("&")
            operand = False
        elif token in ("+", "|"):
            out.append("|")
            operand = False
        elif token == "^":
            out.append("^")
            operand = False
        elif token == "(":
            if operand:
                out.append("&")
            out.append("(")
            operand = False
        elif token == ")":
            out.append(")")
            operand = True
        elif token in ("0", "1"):
            if operand:
                out.append("&")
            out.append("1'b" + token)
            operand = True
        elif re.match(r"[A-Za-z_]", token):
            if operand:
                out.append("&")
            out.append(token)
            operand = True
        else:
            raise LibertyError(f"cannot turn '{function}' into Verilog")
    return " ".join(out)


def edge(expr):
    match = re.fullmatch(r"\s*!\s*(\w+)\s*", expr)
    if match:
        return "negedge " + match.group(1)
    match = re.fullmatch(r"\s*(\w+)\s*", expr)
    if match:
        return "posedge " + match.group(1)
    raise LibertyError(f"cannot take an edge of '{expr}'")


def model(cell):
    inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.pins.items() if direction == "output")
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin};")

    state = cell.state
    if state and state["kind"] == "ff":
        variable, complement = state["variables"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        events = [edge(state["clocked_on"])]
        actions = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in state:
                lines.append(f"  wire {key}_active = {expression(state[key])};")
                events.append(f"posedge {key}_active")
                actions.append(f"if ({key}_active) {variable} <= {value};\n    else ")
        if "clear" in state and "preset" in state and state.get("clear_preset_var1") != "L":
            raise LibertyError(f"{cell.name}: clear and preset together give {state.get('clear_preset_var1')}")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append(f"    {''.join(actions)}{variable} <= {expression(state['next_state'])};")
    elif state and state["kind"] == "latch":
        variable, complement = state["variables"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        lines.append(f"  always @*")
        lines.append(f"    if ({expression(state['enable'])}) {variable} <= {expression(state['data_in'])};")
    elif state:
        raise LibertyError(f"{cell.name}: no model for a {state['kind']}")

    for pin in outputs:
        if pin not in cell.functions:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
