#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
BIT_RANGE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")
EDGES = ["west", "north", "east", "south"]
OFFSET_TOLERANCE = 0.001                  # um, one database unit
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class Unreadable(Exception):
    pass


def bits(name, first, last):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def expand(name):
    match = BIT_RANGE.match(name)
    if match:
        return bits(match.group(1), int(match.group(2)), int(match.group(3)))
    return [name]


# LEF
class Abstract:
    def __init__(self):
        self.size = None
        self.pins = {}
        self.supplies = {}
        self.shapes = {}
        self.obstructions = {}


def rectangle(tokens, position, path):
    if tokens[position] == "MASK":
        position += 2
    try:
        return tuple(float(token) for token in tokens[position:position + 4])
    except ValueError:
        raise Unreadable(f"{path}: a RECT without four coordinates near '{' '.join(tokens[position:position + 4])}'")


def read_lef(path, cell):
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    try:
        start = tokens.index("MACRO", 0)
        while tokens[start + 1] != cell:
            start = tokens.index("MACRO", start + 1)
    except (ValueError, IndexError):
        raise Unreadable(f"{path} has no MACRO {cell}")
    abstract = Abstract()
    position = start + 2
    while position < len(tokens) - 1:
        token = tokens[position]
        if token == "END" and tokens[position + 1] == cell:
            if abstract.size is None:
                raise Unreadable(f"{path}: MACRO {cell} has no SIZE")
            return abstract
        if token == "SIZE":
            try:
                abstract.size = (float(tokens[position + 1]), float(tokens[position + 3]))
            except ValueError:
                raise Unreadable(f"{path}: MACRO {cell} has an unreadable SIZE")
            position += 4
            continue
        if token == "OBS":
            position += 1
            layer = None
            while position < len(tokens) and tokens[position] != "END":
                if tokens[position] == "LAYER":
                    layer = tokens[position + 1]
                elif tokens[position] == "RECT":
                    abstract.obstructions.setdefault(layer, []).append(rectangle(tokens, position + 1, path))
                position += 1
            position += 1
            continue
        if token != "PIN":
            position += 1
            continue
        name = tokens[position + 1]
        direction = None
        use = "SIGNAL"
        layer = None
        shapes = []
        position += 2
        while position < len(tokens) - 1 and not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "DIRECTION":
                direction = LEF_DIRECTIONS.get(tokens[position + 1])
            elif tokens[position] == "USE":
                use = tokens[position + 1]
            elif tokens[position] == "LAYER":
                layer = tokens[position + 1]
            elif tokens[position] == "RECT":
                shapes.append((layer, *rectangle(tokens, position + 1, path)))
            position += 1
        if use in SUPPLY_TYPES:
            abstract.supplies[name] = SUPPLY_TYPES[use]
        else:
            abstract.pins[name] = direction
        abstract.shapes[name] = shapes
        position += 2
    raise Unreadable(f"{path}: MACRO {cell} has no END")


# The edge, layer and offset along the edge of a signal pin drawn as one shape on the
# outline, or None.
def lef_place(abstract, name):
    shapes = abstract.shapes.get(name, [])
    if len(shapes) != 1:
        return None
    layer, x0, y0, x1, y1 = shapes[0]
    width, height = abstract.size
    if abs(x0) <= OFFSET_TOLERANCE:
        return "west", layer, (y0 + y1) / 2
    if abs(y1 - height) <= OFFSET_TOLERANCE:
        return "north", layer, (x0 + x1) / 2
    if abs(x1 - width) <= OFFSET_TOLERANCE:
        return "east", layer, (y0 + y1) / 2
    if abs(y0) <= OFFSET_TOLERANCE:
        return "south", layer, (x0 + x1) / 2
    return None


# LIBERTY
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.DOTALL).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"kind": "root", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    while position < len(tokens):
        token = take()
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            continue
        if token == ";":
            continue
        following = tokens[position] if position < len(tokens) else None

        # An attribute ends with its value, because write_timing_model leaves the
        # semicolon off the area of the cell.
        if following == ":":
            take(":")
            value = take()
            stack[-1]["attributes"][token] = value.strip('"')
            continue

        if following == "(":
            take("(")
            arguments = []
            while position < len(tokens) and tokens[position] != ")":
                argument = take()
                if argument != ",":
                    arguments.append(argument.strip('"'))
            take(")")
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                group = {"kind": token, "name": arguments[0] if arguments else "", "attributes": {}, "complex": {},
                         "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["complex"].setdefault(token, []).append(arguments)
            continue
        raise Unreadable(f"{path}: unexpected '{token}' at token {position - 1}")
    if len(stack) != 1:
        raise Unreadable(f"{path} ends inside a group")
    return root


def walk(group):
    for child in group["groups"]:
        yield child
        yield from walk(child)


class Liberty:
    def __init__(self, path, cell):
        root = parse_liberty(path)
        libraries = [group for group in root["groups"] if group["kind"] == "library"]
        if len(libraries) != 1:
            raise Unreadable(f"{path} holds {len(libraries)} libraries, expected one")
        self.path = path
        self.library = libraries[0]
        self.name = self.library["name"]
        cells = [group for group in walk(self.library) if group["kind"] == "cell" and group["name"] == cell]
        if len(cells) != 1:
            raise Unreadable(f"{path} has {len(cells)} cells named {cell}, expected one")
        types = {group["name"]: group["attributes"] for group in walk(self.library) if group["kind"] == "type"}
        self.templates = {group["name"]: group for group in self.library["groups"]
                          if group["kind"] == "lu_table_template"}
        self.pins = {}
        self.pin_groups = {}
        self.supplies = {}
        for group in walk(cells[0]):
            if group["kind"] == "pg_pin":
                self.supplies[group["name"]] = group["attributes"].get("pg_type")
            elif group["kind"] == "pin":
                for name in expand(group["name"]):
                    self.pins[name] = group["attributes"].get("direction")
                    self.pin_groups[name] = group
            elif group["kind"] == "bus":
                bus_type = types.get(group["attributes"].get("bus_type"))
                if bus_type is None:
                    raise Unreadable(f"{path}: bus {group['name']} has no known bus_type")
                if any(child["kind"] == "timing" for child in group["groups"]):
                    raise Unreadable(f"{path}: bus {group['name']} has timing of its own, which the check does not read")
                for name in bits(group["name"], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                    self.pins.setdefault(name, group["attributes"].get("direction"))

    def arcs(self, name):
        group = self.pin_groups.get(name)
        if group is None:
            return []
        return [(arc["attributes"].get("related_pin"), arc["attributes"].get("timing_type"), arc)
                for arc in group["groups"] if arc["kind"] == "timing"]

    def check_units(self):
        load_unit = self.library["complex"].get("capacitive_load_unit", [[]])[0]
        if self.library["attributes"].get("time_unit") != "1ps" or [value.lower() for value in load_unit] != ["1", "ff"]:
            raise Unreadable(f"{self.path}: the budget check reads ps and fF, the library has "
                             f"{self.library['attributes'].get('time_unit')} and {','.join(load_unit)}")

    # A scalar as it is, a table over the output load at the given load. Other tables
    # are not read.
    def value(self, arc, kind, load=None):
        tables = [group for group in arc["groups"] if group["kind"] == kind]
        if len(tables) != 1:
            raise Unreadable(f"{self.path}: a {arc['attributes'].get('timing_type')} arc has {len(tables)} {kind} tables")
        table = tables[0]
        values = numbers(table["complex"].get("values", [[]])[0], self.path)
        if table["name"] == "scalar" and len(values) == 1:
            return values[0]
        template = self.templates.get(table["name"])
        if template is None or load is None or "variable_2" in template["attributes"] \
                or template["attributes"].get("variable_1") != "total_output_net_capacitance":
            raise Unreadable(f"{self.path}: a {kind} table on template '{table['name']}', which the check does not read")
        index = numbers((table["complex"].get("index_1") or template["complex"].get("index_1", [[]]))[0], self.path)
        if len(index) != len(values) or len(index) < 2:
            raise Unreadable(f"{self.path}: a {kind} table whose index and values differ in length")
        return interpolate(index, values, load)


def numbers(arguments, path):
    try:
        return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{path}: unreadable numbers {arguments}")


def interpolate(index, values, point):
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


# NETLIST
def read_netlist(path, cell):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.DOTALL)
    match = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        raise Unreadable(f"{path} has no module {cell}")
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                   match.group(1)):
        direction, vector, first, last, names = declaration.groups()
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            for bit in bits(name, int(first), int(last)) if vector else [name]:
                ports[bit] = direction
    return ports


# PIN ORDER
def read_pin_order(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by make "):
        raise Unreadable(f"{path}: the first line does not name the make target that generates it")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 4 or fields[1] not in EDGES:
                raise ValueError
            rows.append((fields[0], fields[1], fields[2], float(fields[3])))
        except ValueError:
            raise Unreadable(f"{path}:{number}: expected 'name edge layer offset_um', found '{line.strip()}'")
    if not rows:
        raise Unreadable(f"{path} lists no pins")
    return rows


# CONSTRAINTS
class Constraints:
    def __init__(self):
        self.clocks = {}
        self.inputs = {}
        self.outputs = {}
        self.loads = {}
        self.cased = set()


def sdc_ports(text):
    return [name for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\]\s]+))", text)
            for name in (braced or bare).split()]


def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    sdc = Constraints()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        where = f"{path}:{number}"
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            ports = sdc_ports(line)
            if not name or not period or len(ports) != 1:
                raise Unreadable(f"{where}: a clock without a name, a period and one port")
            sdc.clocks[name.group(1)] = (float(period.group(1)), ports[0])
        elif command in ("set_input_delay", "set_output_delay"):
            if "-min" in words and "-max" not in words:
                continue
            if "-clock_fall" in words:
                raise Unreadable(f"{where}: a port delay from the falling edge, which the check does not read")
            clock = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\]", line)
            ports = sdc_ports(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", line))
            try:
                delay = float(words[1])
            except (IndexError, ValueError):
                raise Unreadable(f"{where}: a port delay whose value does not come first")
            if not clock or not ports:
                raise Unreadable(f"{where}: a port delay without a clock or a port")
            table = sdc.inputs if command == "set_input_delay" else sdc.outputs
            for port in ports:
                delays = table.setdefault(port, {})
                delays[clock.group(1)] = max(delays.get(clock.group(1), delay), delay)
        elif command == "set_load":
            if "-min" in words:
                continue
            values = [word for word in words[1:] if not word.startswith("-")]
            try:
                load = float(values[0])
            except (IndexError, ValueError):
                raise Unreadable(f"{where}: a load whose value does not come first")
            for port in sdc_ports(line):
                sdc.loads[port] = sdc.loads.get(port, 0.0) + load
        elif command == "set_case_analysis":
            sdc.cased.update(sdc_ports(line))
    if not sdc.clocks or not sdc.inputs or not sdc.outputs:
        raise Unreadable(f"{path} has no clock, no input delay or no output delay")
    return sdc


# Ports that the sign-off configuration allows to be unread inputs or constant outputs,
# and that have no timing for that reason.
def read_allowances(path):
    patterns = {"input": [], "output": []}
    for entry in tomllib.loads(Path(path).read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            patterns["input"] += entry.get("names", [])
        elif entry.get("what") == "constant_output":
            patterns["output"] += entry.get("names", [])
    return patterns


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# CHECKS
def compare(failures, reference_name, reference, other_name, other, directions=True):
    missing = sorted(name for name in reference if name not in other)
    if missing:
        noun = "port" if len(missing) == 1 else "ports"
        failures.append(f"ports: {len(missing)} {reference_name} {noun} not in {other_name} ({' '.join(missing[:5])})")
    if not directions:
        return
    crossed = sorted(name for name in reference if name in other and other[name] != reference[name])
    for name in crossed[:5]:
        failures.append(f"direction: {name} is {reference[name]} in {reference_name} and {other[name]} in {other_name}")
    if len(crossed) > 5:
        failures.append(f"direction: {len(crossed)} ports differ between {reference_name} and {other_name}")


def listed(failures, what, names, limit=5):
    if names:
        failures.append(f"{what}: {len(names)} ({' '.join(names[:limit])})")


def check_abstract(failures, abstract, blocked_layers):
    width, height = abstract.size
    print(f"NOTE lef: outline {width:g} x {height:g} um")
    for name in sorted(abstract.supplies):
        layers = sorted({shape[0] for shape in abstract.shapes[name]})
        print(f"NOTE lef: {name} has {len(abstract.shapes[name])} shapes on {' '.join(layers) or 'no layer'}")
        if not abstract.shapes[name]:
            failures.append(f"lef: supply {name} has no shapes")
    open_layers = [layer for layer in blocked_layers
                   if not any(x0 <= OFFSET_TOLERANCE and y0 <= OFFSET_TOLERANCE and x1 >= width - OFFSET_TOLERANCE
                              and y1 >= height - OFFSET_TOLERANCE
                              for x0, y0, x1, y1 in abstract.obstructions.get(layer, []))]
    if open_layers:
        failures.append(f"lef: no obstruction over the whole outline on {' '.join(open_layers)}")


def check_pin_order(failures, rows, abstract):
    places = {name: lef_place(abstract, name) for name in abstract.pins}
    listed(failures, "lef: signal pins not drawn as one shape on the outline",
           sorted(name for name, place in places.items() if place is None))
    seen = set()
    duplicates = []
    unknown = []
    moved = []
    unordered = []
    previous = None
    for name, edge, layer, offset in rows:
        if name in seen:
            duplicates.append(name)
            continue
        seen.add(name)
        key = (EDGES.index(edge), offset)
        if previous is not None and key < previous[0]:
            unordered.append(f"{name} after {previous[1]}")
        previous = (key, name)
        if name not in abstract.pins:
            unknown.append(name)
            continue
        place = places[name]
        if place is not None and (place[0] != edge or place[1] != layer or abs(place[2] - offset) > OFFSET_TOLERANCE):
            moved.append(f"{name} is {edge} {layer} {offset:.3f} in the pin order and "
                         f"{place[0]} {place[1]} {place[2]:.3f} in LEF")
    listed(failures, "pin order: rows out of edge and offset order", unordered, 3)
    listed(failures, "pin order: pins listed twice", duplicates)
    listed(failures, "pin order: pins not in LEF", unknown)
    listed(failures, "pin order: LEF signal pins not listed", sorted(set(abstract.pins) - seen))
    for text in moved[:5]:
        failures.append(f"pin order: {text}")
    if len(moved) > 5:
        failures.append(f"pin order: {len(moved)} pins differ from LEF")
    counts = " ".join(f"{edge} {sum(1 for row in rows if row[1] == edge)}" for edge in EDGES)
    print(f"NOTE pin order: {len(rows)} pins ({counts})")


# Liberty arcs count from the clock pin, and the budgets from the clock at the port
# registers. An input's setup is therefore judged with the tree's longest insertion delay
# added, and an output's clock-to-output with its shortest taken off, so that neither
# side of the spread favours the macro.
def check_budgets(failures, view, sdc, untimed):
    view.check_units()
    clock_ports = {port for _, port in sdc.clocks.values()}
    insertion = {}
    for clock, (period, port) in sorted(sdc.clocks.items()):
        trees = {kind: arc for related, kind, arc in view.arcs(port) if kind in CLOCK_TREE_TYPES}
        if set(trees) != CLOCK_TREE_TYPES:
            failures.append(f"budget: clock pin {port} has no minimum and maximum clock tree path in {view.name}")
            continue
        insertion[clock] = (view.value(trees["min_clock_tree_path"], "cell_rise"),
                            view.value(trees["max_clock_tree_path"], "cell_rise"))
        print(f"NOTE budget: {clock} period {period:g} ps, insertion {insertion[clock][0]:.1f} to "
              f"{insertion[clock][1]:.1f} ps in {view.name}")

    counts = {}
    least = {}
    over = []
    cased = 0
    untimed_ports = 0
    other_clocks = 0
    for name in sorted(view.pins):
        direction = view.pins[name]
        if name in clock_ports:
            continue
        if name in sdc.cased:
            cased += 1
            continue
        arcs = view.arcs(name)
        judged = SETUP_TYPES if direction == "input" else OUTPUT_TYPES
        known = judged | HOLD_TYPES if direction == "input" else judged
        for related, kind, _ in arcs:
            if kind not in known:
                failures.append(f"budget: {name} has a {kind} arc from {related}, which the check does not judge")
        delays = (sdc.inputs if direction == "input" else sdc.outputs).get(name)
        if not delays:
            failures.append(f"budget: {direction} {name} has no {direction} delay in the SDC")
            continue
        delay_ports = {sdc.clocks[clock][1] for clock in delays if clock in sdc.clocks}
        other_clocks += sum(1 for related, kind, _ in arcs if kind in judged and related not in delay_ports)

        for clock, delay in sorted(delays.items()):
            if clock not in sdc.clocks:
                failures.append(f"budget: {name} has a delay on {clock}, which the SDC does not create")
                continue
            if clock not in insertion:
                continue
            period, port = sdc.clocks[clock]
            clocked = [arc for related, kind, arc in arcs if related == port and kind in judged]
            if not clocked:
                if any(matches(name, pattern) for pattern in untimed.get(direction, [])):
                    untimed_ports += 1
                else:
                    failures.append(f"budget: {name} has an {direction} delay on {clock} and no arc to {port} "
                                    f"in {view.name}")
                continue
            if direction == "input":
                setup = max(view.value(arc, kind) for arc in clocked for kind in ("rise_constraint", "fall_constraint"))
                need = setup + insertion[clock][1]
                detail = f"setup {setup:.1f} + insertion {insertion[clock][1]:.1f}"
            else:
                load = sdc.loads.get(name)
                if load is None:
                    failures.append(f"budget: output {name} has no load in the SDC")
                    continue
                launch = max(view.value(arc, kind, load) for arc in clocked for kind in ("cell_rise", "cell_fall"))
                need = launch - insertion[clock][0]
                detail = f"clock-to-output {launch:.1f} at {load:g} fF - insertion {insertion[clock][0]:.1f}"
            budget = period - delay
            if need > budget:
                over.append(f"budget: {name} needs {need:.1f} ps of {clock} ({detail}), its budget is "
                            f"{budget:.1f} ({period:g} - {direction} delay {delay:g})")
            key = (direction, clock)
            counts[key] = counts.get(key, 0) + 1
            if key not in least or budget - need < least[key][0]:
                least[key] = (budget - need, f"{name}: {detail} against {budget:.1f}")

    for key in sorted(least):
        print(f"NOTE budget: {counts[key]} {key[0]}s on {key[1]}, least margin {least[key][0]:.1f} ps ({least[key][1]})")
    print(f"NOTE budget: left out {cased} ports under case analysis, {untimed_ports} ports that the sign-off "
          f"configuration allows to be unread or constant, and {other_clocks} arcs to another clock than the "
          f"port's, which the SDC bounds by maximum delays")
    failures.extend(over[:10])
    if len(over) > 10:
        failures.append(f"budget: {len(over) - 10} more ports over their budget")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin-order")
    parser.add_argument("--blocked-layers", nargs="+", default=[])
    parser.add_argument("--budget-liberty")
    parser.add_argument("--sdc")
    parser.add_argument("--allowances")
    arguments = parser.parse_args()
    if bool(arguments.budget_liberty) != bool(arguments.sdc):
        parser.error("--budget-liberty and --sdc go together")

    try:
        abstract = read_lef(arguments.lef, arguments.cell)
        libraries = [Liberty(path, arguments.cell) for path in arguments.liberty]
        netlist_ports = read_netlist(arguments.netlist, arguments.cell)
        pin_order = read_pin_order(arguments.pin_order) if arguments.pin_order else None
        budget_view = None
        if arguments.budget_liberty:
            parsed = {view.path: view for view in libraries}
            budget_view = parsed.get(arguments.budget_liberty) or Liberty(arguments.budget_liberty, arguments.cell)
            sdc = read_sdc(arguments.sdc)
            untimed = read_allowances(arguments.allowances) if arguments.allowances else {}
    except (OSError, Unreadable, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL views: {error}")
        print("CHECK HANDOFF FAILED: views not read")
        return 2

    lef_pins, supplies = abstract.pins, abstract.supplies
    print(f"NOTE lef: {len(lef_pins)} signal pins, supplies {' '.join(sorted(supplies)) or 'none'}")
    for view, path in zip(libraries, arguments.liberty):
        print(f"NOTE liberty {view.name}: {len(view.pins)} pins, pg_pins {' '.join(sorted(view.supplies)) or 'none'} "
              f"({Path(path).name})")
    print(f"NOTE netlist: {len(netlist_ports)} ports")

    failures = []
    if not lef_pins or not supplies or not netlist_ports or any(not view.pins for view in libraries):
        failures.append("views: a view without signal ports, or a LEF without supply pins")
    undirected = sorted(name for name, direction in lef_pins.items() if direction is None)
    if undirected:
        failures.append(f"lef: {len(undirected)} pins without a direction ({' '.join(undirected[:5])})")
    for view in libraries:
        compare(failures, "LEF", lef_pins, view.name, view.pins)
        compare(failures, view.name, view.pins, "LEF", lef_pins, directions=False)
        compare(failures, "netlist", netlist_ports, view.name, view.pins)
        for name in sorted(set(supplies) | set(view.supplies)):
            if supplies.get(name) != view.supplies.get(name):
                failures.append(f"supplies: {name} is {supplies.get(name, 'not a supply')} in LEF "
                                f"and {view.supplies.get(name, 'no pg_pin')} in {view.name}")
    compare(failures, "netlist", netlist_ports, "LEF", lef_pins)

    if arguments.blocked_layers or pin_order:
        check_abstract(failures, abstract, arguments.blocked_layers)
    if pin_order:
        check_pin_order(failures, pin_order, abstract)

    if budget_view:
        try:
            check_budgets(failures, budget_view, sdc, untimed)
        except Unreadable as error:
            failures.append(f"budget: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"CHECK HANDOFF FAILED: {len(failures)} faults")
        return 1
    print("PASS views: the LEF and every Liberty view have the same pins, directions and supplies, "
          "and every netlist port is in both")
    if arguments.blocked_layers:
        print(f"PASS abstract: every supply pin has shapes, and {' '.join(arguments.blocked_layers)} are "
              f"obstructed over the whole outline")
    if pin_order:
        print("PASS pin order: every LEF signal pin is listed once, in edge and offset order, on its LEF edge, "
              "layer and offset")
    if budget_view:
        print(f"PASS budget: every timed port of {budget_view.name} is within the period less its SDC delay")
    print("CHECK HANDOFF PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
