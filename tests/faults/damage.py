import argparse
import os
import re
import sys
from pathlib import Path


class DamageError(Exception):
    pass


# FILES
# Damage is written to a new file that then takes the old one's name, so that a file sharing its data with
# another copy of the build is never written into. A path through a symbolic link is refused, because such a
# link leads to a build that is not the fault's own copy.
def own_copy(path):
    if path.is_absolute():
        raise DamageError(f"{path} is absolute; a fault takes paths inside its copy of the project")
    for part in [path, *path.parents]:
        if part.is_symlink():
            raise DamageError(f"{part} is a symbolic link; a fault damages only its own copy of the build")
    return path


def read(path):
    return own_copy(path).read_text()


def replace(path, text):
    temporary = own_copy(path).with_name(path.name + ".damaged")
    temporary.write_text(text)
    os.replace(temporary, path)


def def_units(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if match is None:
        raise DamageError(f"no UNITS in {path}")
    return int(match.group(1))


def install(arguments):
    if not own_copy(arguments.damaged).is_file():
        raise DamageError(f"no file {arguments.damaged}")
    os.replace(arguments.damaged, own_copy(arguments.file))
    print(f"fault: {arguments.damaged} now stands as {arguments.file}")


# DEF PIN
def move_pin(arguments):
    text = read(arguments.file)
    units = def_units(text, arguments.file)
    pattern = re.compile(r"(^\s*- " + re.escape(arguments.pin) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )"
                         r"(-?\d+) (-?\d+)( \))", re.MULTILINE)
    match = pattern.search(text)
    if match is None:
        raise DamageError(f"no placed pin {arguments.pin} in {arguments.file}")
    x = int(match.group(2)) + round(arguments.dx * units)
    y = int(match.group(3)) + round(arguments.dy * units)
    print(f"fault: pin {arguments.pin} moved from ({match.group(2)}, {match.group(3)}) to ({x}, {y})")
    replace(arguments.file, text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])


# DEF NOTCH
# The notch's placement blockage is the one on the die's southeast corner.
def notch_blockage(text, path):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if die is None:
        raise DamageError(f"no rectangular die area in {path}")
    die_south, die_east = int(die.group(2)), int(die.group(3))
    corner = None
    blockages = re.finditer(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    for match in blockages:
        if int(match.group(2)) == die_south and int(match.group(3)) == die_east:
            corner = match
    if corner is None:
        raise DamageError(f"no placement blockage on the southeast corner of {path}")
    return corner


def move_notch_edge(arguments):
    text = read(arguments.file)
    units = def_units(text, arguments.file)
    corner = notch_blockage(text, arguments.file)
    north = int(corner.group(4)) + round(arguments.north * units)
    print(f"fault: notch blockage north edge moved from {corner.group(4)} to {north}")
    replace(arguments.file, text[:corner.start(4)] + str(north) + text[corner.end(4):])


# DEF WIRE
# A straight segment of a regular net is slid along its own axis until its end point stands --gap short of the
# notch's west-facing or north-facing edge. The segment is the one nearest that edge that still ends farther
# away, of the named net if one is given, on a layer that holds no pins there (M2 runs across the west-facing
# edge, M3 across the other).
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)(\s*;?\s*)$")


def move_wire(arguments):
    text = read(arguments.file)
    units = def_units(text, arguments.file)
    corner = notch_blockage(text, arguments.file)
    west, south, east, north = (int(corner.group(index)) for index in range(1, 5))
    layer = arguments.layer or {"west": "M2", "north": "M3"}[arguments.edge]
    gap = round(arguments.gap * units)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise DamageError(f"no NETS section in {arguments.file}")

    best = None
    net = None
    offset = start + 1
    for line in text[start + 1:end].splitlines(keepends=True):
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            net = header.group(1).replace("\\", "")
        match = SEGMENT.match(line)
        if match and match.group(2) == layer and (arguments.net is None or net == arguments.net):
            x, y = int(match.group(3)), int(match.group(4))
            if arguments.edge == "west" and match.group(6) == "*" and match.group(5) != "*":
                reach = max(x, int(match.group(5)))
                if south < y < north and reach < west - gap and (best is None or reach > best[0]):
                    best = (reach, net, offset, match)
            elif arguments.edge == "north" and match.group(5) == "*" and match.group(6) != "*":
                reach = min(y, int(match.group(6)))
                if west < x < east and reach > north + gap and (best is None or reach < best[0]):
                    best = (reach, net, offset, match)
        offset += len(line)
    if best is None:
        wanted = f"of net {arguments.net} " if arguments.net else ""
        raise DamageError(f"no straight {layer} segment {wanted}facing the notch's {arguments.edge}-facing edge "
                          f"in {arguments.file}")

    reach, net, offset, match = best
    x, y, far_x, far_y = match.group(3), match.group(4), match.group(5), match.group(6)
    if arguments.edge == "west":
        shift = west - gap - reach
        x, far_x = str(int(x) + shift), str(int(far_x) + shift)
    else:
        shift = north + gap - reach
        y, far_y = str(int(y) + shift), str(int(far_y) + shift)
    moved = f"{match.group(1)}( {x} {y} ) ( {far_x} {far_y} ){match.group(7)}"
    print(f"fault: {layer} segment of net {net} moved by {shift} units, now {moved.strip()}, "
          f"its end {gap} units from the notch's {arguments.edge}-facing edge")
    replace(arguments.file, text[:offset] + moved + text[offset + len(match.group(0)):])


# SPEF LOAD
# The net is given by name, or by a pin on it as INSTANCE:PIN, which outlasts the numbering of synthesis.
def scale_load(arguments):
    lines = read(arguments.file).splitlines(keepends=True)
    names = {}
    mapped = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            mapped = True
        elif line.startswith(("*PORTS", "*D_NET")):
            break
        elif mapped:
            fields = line.split()
            if len(fields) == 2:
                names[re.sub(r"\\(.)", r"\1", fields[1])] = fields[0]

    if arguments.pin:
        instance, pin = arguments.pin.rsplit(":", 1)
        connection = f"{names.get(instance, instance)}:{pin}"
        wanted = None
        current = None
        for line in lines:
            fields = line.split()
            if line.startswith("*D_NET"):
                current = fields[1]
            elif line.startswith("*I ") and fields[1] == connection:
                wanted = current
                break
        if wanted is None:
            raise DamageError(f"no net reaches {arguments.pin} in {arguments.file}")
    else:
        wanted = names.get(arguments.net, arguments.net)

    inside = False
    in_caps = False
    scaled = 0
    before = 0.0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == wanted
            if inside:
                before = float(fields[2])
                lines[number] = f"*D_NET {fields[1]} {before * arguments.factor:g}\n"
            continue
        if not inside:
            continue
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith(("*RES", "*END")):
            in_caps = False
            inside = not line.startswith("*END")
        elif in_caps and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
            lines[number] = " ".join(fields) + "\n"
            scaled += 1
    label = arguments.net or f"the net at {arguments.pin}"
    if not scaled:
        raise DamageError(f"no capacitance of {label} in {arguments.file}")
    print(f"fault: {scaled} capacitances of {label} ({wanted}) scaled by {arguments.factor:g}, "
          f"total {before:g} to {before * arguments.factor:g} pF")
    replace(arguments.file, "".join(lines))


# LIBERTY ARC
# Every delay table of the pin's timing groups towards the related pin is shifted by the same amount.
def shift_arc(arguments):
    text = read(arguments.file)
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0 or text.find("{", start) < 0:
        raise DamageError(f"no pin {arguments.pin} in {arguments.file}")
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    body = text[start:end]
    shifted = 0

    def shift_values(match):
        nonlocal shifted
        shifted += 1
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + arguments.shift:g}", match.group(2))
        return match.group(1) + numbers

    groups = []
    for group in re.split(r"(?=\btiming\s*\(\s*\)\s*\{)", body):
        if re.search(r'related_pin\s*:\s*"' + re.escape(arguments.related) + '"', group):
            group = re.sub(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)", shift_values, group)
        groups.append(group)
    if not shifted:
        raise DamageError(f"no delay table from {arguments.related} to {arguments.pin} in {arguments.file}")
    print(f"fault: {shifted} delay tables from {arguments.related} to {arguments.pin} shifted by {arguments.shift:g}")
    replace(arguments.file, text[:start] + "".join(groups) + text[end:])


# NETLIST SCAN LINK
def cut_scan(arguments):
    text = read(arguments.file)
    pattern = re.compile(r"(\s\\?" + re.escape(arguments.instance) + r"\s+\(.*?\.SI\()([^)]*)(\))", re.DOTALL)
    match = pattern.search(text)
    if match is None or ";" in text[match.start():match.start(2)]:
        raise DamageError(f"no scan input of {arguments.instance} in {arguments.file}")
    print(f"fault: scan input of {arguments.instance} taken off net {match.group(2)}")
    replace(arguments.file, text[:match.start(2)] + text[match.end(2):])


# MAIN
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("move-pin")
    command.add_argument("file", type=Path)
    command.add_argument("pin")
    command.add_argument("--dx", type=float, default=0.0, help="um")
    command.add_argument("--dy", type=float, default=0.0, help="um")
    command.set_defaults(run=move_pin)

    command = commands.add_parser("move-notch-edge")
    command.add_argument("file", type=Path)
    command.add_argument("--north", type=float, required=True, help="um")
    command.set_defaults(run=move_notch_edge)

    command = commands.add_parser("move-wire")
    command.add_argument("file", type=Path)
    command.add_argument("--edge", choices=("west", "north"), required=True, help="notch edge")
    command.add_argument("--net")
    command.add_argument("--layer", help="M2 for the west-facing edge and M3 for the north-facing one by default")
    command.add_argument("--gap", type=float, default=0.012, help="um from the edge to the segment's end point")
    command.set_defaults(run=move_wire)

    command = commands.add_parser("scale-load")
    command.add_argument("file", type=Path)
    target = command.add_mutually_exclusive_group(required=True)
    target.add_argument("--net")
    target.add_argument("--pin", help="INSTANCE:PIN")
    command.add_argument("--factor", type=float, required=True)
    command.set_defaults(run=scale_load)

    command = commands.add_parser("shift-arc")
    command.add_argument("file", type=Path)
    command.add_argument("pin")
    command.add_argument("--related", required=True)
    command.add_argument("--shift", type=float, required=True, help="in the library's time unit")
    command.set_defaults(run=shift_arc)

    command = commands.add_parser("install")
    command.add_argument("damaged", type=Path)
    command.add_argument("file", type=Path)
    command.set_defaults(run=install)

    command = commands.add_parser("cut-scan")
    command.add_argument("file", type=Path)
    command.add_argument("instance")
    command.set_defaults(run=cut_scan)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (DamageError, OSError) as error:
        print(f"fault not planted: {error}")
        sys.exit(1)


main()
