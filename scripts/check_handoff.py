#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
BIT_RANGE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")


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
def read_lef(path, cell):
    tokens = Path(path).read_text().replace(";", " ; ").split()
    try:
        start = tokens.index("MACRO", 0)
        while tokens[start + 1] != cell:
            start = tokens.index("MACRO", start + 1)
    except (ValueError, IndexError):
        raise Unreadable(f"{path} has no MACRO {cell}")
    pins = {}
    supplies = {}
    position = start + 2
    while position < len(tokens) - 1:
        token = tokens[position]
        if token == "END" and tokens[position + 1] == cell:
            return pins, supplies
        if token != "PIN":
            position += 1
            continue
        name = tokens[position + 1]
        direction = None
        use = "SIGNAL"
        position += 2
        while position < len(tokens) - 1 and not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "DIRECTION":
                direction = LEF_DIRECTIONS.get(tokens[position + 1])
            elif tokens[position] == "USE":
                use = tokens[position + 1]
            position += 1
        if use in SUPPLY_TYPES:
            supplies[name] = SUPPLY_TYPES[use]
        else:
            pins[name] = direction
        position += 2
    raise Unreadable(f"{path}: MACRO {cell} has no END")


# LIBERTY
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.DOTALL).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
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
                group = {"kind": token, "name": arguments[0] if arguments else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            continue
        raise Unreadable(f"{path}: unexpected '{token}' at token {position - 1}")
    if len(stack) != 1:
        raise Unreadable(f"{path} ends inside a group")
    return root


def walk(group):
    for child in group["groups"]:
        yield child
        yield from walk(child)


def read_liberty(path, cell):
    root = parse_liberty(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries, expected one")
    library = libraries[0]
    cells = [group for group in walk(library) if group["kind"] == "cell" and group["name"] == cell]
    if len(cells) != 1:
        raise Unreadable(f"{path} has {len(cells)} cells named {cell}, expected one")
    types = {group["name"]: group["attributes"] for group in walk(library) if group["kind"] == "type"}
    pins = {}
    supplies = {}
    for group in walk(cells[0]):
        if group["kind"] == "pg_pin":
            supplies[group["name"]] = group["attributes"].get("pg_type")
        elif group["kind"] == "pin":
            for name in expand(group["name"]):
                pins[name] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path}: bus {group['name']} has no known bus_type")
            for name in bits(group["name"], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                pins.setdefault(name, group["attributes"].get("direction"))
    return library["name"], pins, supplies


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    try:
        lef_pins, supplies = read_lef(arguments.lef, arguments.cell)
        libraries = [read_liberty(path, arguments.cell) for path in arguments.liberty]
        netlist_ports = read_netlist(arguments.netlist, arguments.cell)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL views: {error}")
        print("CHECK HANDOFF FAILED: views not read")
        return 2

    print(f"NOTE lef: {len(lef_pins)} signal pins, supplies {' '.join(sorted(supplies)) or 'none'}")
    for (library, pins, pg_pins), path in zip(libraries, arguments.liberty):
        print(f"NOTE liberty {library}: {len(pins)} pins, pg_pins {' '.join(sorted(pg_pins)) or 'none'} ({Path(path).name})")
    print(f"NOTE netlist: {len(netlist_ports)} ports")

    failures = []
    if not lef_pins or not supplies or not netlist_ports or any(not pins for _, pins, _ in libraries):
        failures.append("views: a view without signal ports, or a LEF without supply pins")
    undirected = sorted(name for name, direction in lef_pins.items() if direction is None)
    if undirected:
        failures.append(f"lef: {len(undirected)} pins without a direction ({' '.join(undirected[:5])})")
    for library, pins, pg_pins in libraries:
        compare(failures, "LEF", lef_pins, library, pins)
        compare(failures, library, pins, "LEF", lef_pins, directions=False)
        compare(failures, "netlist", netlist_ports, library, pins)
        for name in sorted(set(supplies) | set(pg_pins)):
            if supplies.get(name) != pg_pins.get(name):
                failures.append(f"supplies: {name} is {supplies.get(name, 'not a supply')} in LEF "
                                f"and {pg_pins.get(name, 'no pg_pin')} in {library}")
    compare(failures, "netlist", netlist_ports, "LEF", lef_pins)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"CHECK HANDOFF FAILED: {len(failures)} faults")
        return 1
    print("PASS views: the LEF and every Liberty view have the same pins, directions and supplies, "
          "and every netlist port is in both")
    print("CHECK HANDOFF PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
