"""Structural Verilog netlists as the layout writes them, and the kit's cell models."""

import re
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[|\]|\{|\}|\(|\)|,|;|:|\.|=|\d+")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.order = []
        self.vectors = {}    # every declared vector, ports included: name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin bit: net bit})
        self.assigns = []    # (left bit, right bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return bits_of(name, msb, lsb)


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    text = COMMENT.sub(" ", Path(path).read_text())
    modules = {}
    for body in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        module = parse_module(body.group(1))
        modules[module.name] = module
    return modules


def parse_module(text):
    statements = text.split(";")
    header = TOKEN.findall(statements[0])
    module = Module(strip_escape(header[0]))
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if keyword != "wire":
                    module.ports[name] = (keyword, msb, lsb)
                    module.order.append(name)
        elif keyword == "assign":
            equals = tokens.index("=")
            left = expand(tokens[1:equals], module)
            right = expand(tokens[equals + 1:], module)
            if len(left) != len(right):
                raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            module.instances.append(parse_instance(tokens, module))
    return module


def parse_instance(tokens, module):
    cell, name = strip_escape(tokens[0]), strip_escape(tokens[1])
    if tokens[2] != "(":
        raise ValueError(f"{module.name}: cannot read instance {name} of {cell}")
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] == ".":
        pin = strip_escape(tokens[position + 1])
        depth, start = 0, position + 2
        end = start
        while True:
            token = tokens[end]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expand(tokens[start + 1:end], module)
        position = end + 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return cell, name, pins


def expand(tokens, module):
    """Net bits of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, item = [], []
        for token in tokens[1:-1]:
            if token == ",":
                bits.extend(expand(item, module))
                item = []
            else:
                item.append(token)
        bits.extend(expand(item, module))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base == "b":
            text = digits.zfill(int(width))
        else:
            text = format(int(digits, 16 if base == "h" else 10), f"0{width}b")
        return [f"1'b{bit}" for bit in text[-int(width):]]
    name = tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            return bits_of(name, int(tokens[2]), int(tokens[4]))
        return [f"{name}[{tokens[2]}]"]
    if name in module.vectors:
        return bits_of(name, *module.vectors[name])
    return [name]


def pin_bits(pins, pin, width):
    """{pin[i]: net} for a vector pin, least significant index 0."""
    nets = pins.get(pin, [])
    if width is None:
        return {pin: nets[0]} if nets else {}
    return {f"{pin}[{width - 1 - index}]": net for index, net in enumerate(nets)}


# cell models

MODEL_NAMES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def model_files(platform):
    return [Path(platform) / "verilog" / "stdcell" / name for name in MODEL_NAMES]


def read_models(files):
    """{cell: [(pin, direction)]} in header order."""
    cells = {}
    for path in files:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            order = [pin.strip() for pin in (header or "").split(",") if pin.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]*);", body):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            cells.setdefault(name, [(pin, directions[pin]) for pin in order])
    return cells


def threshold_twin(cell, models):
    """The RVT model that stands for a cell of another threshold voltage."""
    match = re.match(r"(.*_ASAP7_75t_)(L|SL|R)$", cell)
    if match and match.group(1) + "R" in models:
        return match.group(1) + "R"
    return None


def write_twins(cells, models, path):
    """Modules for the LVT and SLVT cells that a netlist uses, each built on its RVT model, which has the
    same function. Returns the cells that have no model at all."""
    missing = []
    lines = ["`timescale 1ns/10ps", ""]
    for cell in sorted(cells):
        if cell in models:
            continue
        twin = threshold_twin(cell, models)
        if twin is None:
            missing.append(cell)
            continue
        pins = models[twin]
        lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return missing
