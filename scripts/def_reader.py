"""Reads the placement of a DEF file and the cell sizes of LEF files."""

import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Placement:
    """Units, die, rows, placement blockages and placed components of a DEF."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.blockages = []
        self.components = []
        section = None
        pending = ""
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(numbers[:4])
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if match:
                        x, y, count, step = (int(value) for value in match.groups())
                        self.rows.append((x, y, count, step))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    pending += line.strip() + " "
                    if line.rstrip().endswith(";"):
                        match = COMPONENT.match(pending)
                        if match:
                            name, master, x, y, orient = match.groups()
                            self.components.append((name, master, int(x), int(y), orient))
                        pending = ""
                elif section == "blockages":
                    match = BLOCKAGE.match(line)
                    if match:
                        self.blockages.append(tuple(int(value) for value in match.groups()))


def net_records(path):
    """Each net of a DEF's NETS section: its (instance, pin) pairs, sorted, and
    its routing statement."""
    nets = {}
    section = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            pending += line.strip() + " "
            if not line.rstrip().endswith(";"):
                continue
            words = pending.split()
            if len(words) > 1 and words[0] == "-":
                head, _, routing = pending.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
                nets[words[1]] = (pins, "ROUTED" + routing if routing else "")
            pending = ""
    return nets


def net_pins(path):
    """The pins of each net of a DEF's NETS section, as (instance, pin) pairs."""
    return {name: pins for name, (pins, _routing) in net_records(path).items()}


def lef_sizes(paths):
    """Width and height in microns of each macro of the LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def settings_value(path, name):
    """The value of a plain 'set NAME VALUE' line of a Tcl settings file."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+" + re.escape(name) + r"\s+(\{[^}]*\}|\S+)", text, re.MULTILINE)
    if not match:
        raise KeyError(f"{name} is not set in {path}")
    return match.group(1).strip("{}").split()
