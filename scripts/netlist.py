# Structural Verilog reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def bits(name, module):
    """Bit names of a port or wire, most significant first."""
    if name not in module.width:
        return [name]
    high, low = module.width[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def net_list(tokens, module):
    """Bit names of a connection: a name, a bit select, a constant or a concatenation."""
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0].lower()]))[2:]
            result += [f"1'b{digit}" for digit in digits.zfill(int(size))[-int(size):]]
            position += 1
            continue
        name = token.lstrip("\\")
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            select = tokens[position + 2:close]
            if ":" in select:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                result.append(f"{name}[{select[0]}]")
            position = close + 1
            continue
        result += bits(name, module)
        position += 1
    return result


def read(paths):
    """Modules of the given files by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                tokens = tokens[1:]
                module = None
                if not tokens:
                    continue
            keyword = tokens[0]
            if keyword == "module":
                module = Module(tokens[1].lstrip("\\"))
                modules[module.name] = module
                module.ports = [token.lstrip("\\") for token in tokens[2:] if token not in "(),"]
            elif keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                rest = [token for token in tokens[1:] if token not in ("wire", "logic", "reg", "signed")]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = token.lstrip("\\")
                    if span:
                        module.width[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
            elif keyword == "assign":
                equal = tokens.index("=")
                left = net_list(tokens[1:equal], module)
                right = net_list(tokens[equal + 1:], module)
                module.assigns += list(zip(left, right))
            elif module is not None and len(tokens) > 2 and tokens[2] == "(":
                pins = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == ".":
                        pin = tokens[position + 1].lstrip("\\")
                        depth = 0
                        start = position + 3
                        end = start
                        while end < len(tokens):
                            if tokens[end] == "(":
                                depth += 1
                            elif tokens[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        pins[pin] = net_list(tokens[start:end], module)
                        position = end + 1
                    else:
                        position += 1
                module.instances.append((tokens[0].lstrip("\\"), tokens[1].lstrip("\\"), pins))
    return modules


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.kind = "logic"


def kit_liberty():
    """The kit's slow Liberty files of every flavour, with the SRAM's."""
    import glob
    import os
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_*VT_SS_nldm_2*.lib*")))
    return paths + [os.path.join(platform, "lib", "NLDM", "fakeram_256x64.lib")]


def read_liberty(paths, cache_dir=None):
    """Cells of the given Liberty files: pin directions, functions and kind."""
    import gzip
    import os
    import pickle
    cache = os.path.join(cache_dir, "liberty.pickle") if cache_dir else None
    if cache and os.path.exists(cache):
        with open(cache, "rb") as handle:
            stored_paths, cells = pickle.load(handle)
        if stored_paths == paths:
            return cells
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell and re.match(r"pin\s*\(", stripped):
                pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped).group(1)
                pin_depth = depth
            elif cell and re.match(r"(ff|ff_bank)\s*\(", stripped):
                cell.kind = "flop"
            elif cell and re.match(r"latch\s*\(", stripped) and cell.kind == "logic":
                cell.kind = "latch"
            elif cell and stripped.startswith("clock_gating_integrated_cell"):
                cell.kind = "clock_gate"
            elif cell and pin and stripped.startswith("direction"):
                cell.direction[pin] = stripped.split(":")[1].strip(" ;\"")
            elif cell and pin and re.match(r"function\s*:", stripped):
                cell.function[pin] = stripped.split(":", 1)[1].strip(" ;\"")
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    if cache:
        # Write a file of this process's own and rename it, so that checks
        # that run side by side never read a cache half written
        os.makedirs(cache_dir, exist_ok=True)
        partial = f"{cache}.{os.getpid()}"
        with open(partial, "wb") as handle:
            pickle.dump((paths, cells), handle)
        os.replace(partial, cache)
    return cells


def scan_multiplexer(d_net, drivers, cells, ports, enable="scan_en"):
    """The scan input of a flop without a scan twin, when its data pin comes
    from an AO22 that selects one input with the scan enable and the other
    with its inverse; None otherwise. drivers maps a net to (cell, name,
    pin, pins) and ports maps an input port to itself."""

    def source(net):
        inversions = 0
        for _ in range(100):
            if net in ports:
                return net, inversions
            if net not in drivers:
                return None
            cell, _, pin, pins = drivers[net]
            function = cells[cell].function.get(pin, "")
            if function not in ("A", "!A", "(!A)"):
                return None
            inversions += function != "A"
            net = pins["A"][0]
        return None

    if d_net not in drivers:
        return None
    cell, _, pin, pins = drivers[d_net]
    if cells[cell].function.get(pin, "").replace(" ", "") != "(A1*A2)+(B1*B2)":
        return None
    for select, data, other in (("A1", "A2", "B1"), ("A2", "A1", "B2"), ("B1", "B2", "A1"), ("B2", "B1", "A2")):
        selected = source(pins[select][0])
        unselected = source(pins[other][0])
        if selected == (enable, 0) or (selected and selected[0] == enable and selected[1] % 2 == 0):
            if unselected and unselected[0] == enable and unselected[1] % 2 == 1:
                return pins[data][0]
    return None
