#==============================================================================
# layout_data.py
# Readers for DEF, LEF and the flow's Tcl settings
#==============================================================================

import re
import subprocess
from dataclasses import dataclass, field

#---- Tcl settings ----

DUMP_SETTINGS = r'''
set before [info globals]
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {$name in $before || [array exists ::$name]} continue
    puts "$name\t[string map {\n { }} [set ::$name]]"
}
'''


def read_settings(path):
    """Variables that a settings file sets, as Tcl strings."""
    result = subprocess.run(['tclsh', '/dev/stdin', path], input=DUMP_SETTINGS,
                            capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition('\t')
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list into its elements, one level deep."""
    items = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == '{':
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def tcl_dict(text):
    items = tcl_list(text)
    return dict(zip(items[0::2], items[1::2]))


#---- LEF ----

@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ''
    pins: dict = field(default_factory=dict)
    shapes: dict = field(default_factory=dict)


def read_lef(paths):
    """Sizes, classes and pin directions of the masters in LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    master.kind = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'SIZE':
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == 'PIN':
                    pin = words[1]
                    master.pins[pin] = ''
                elif words[0] == 'DIRECTION' and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == 'LAYER' and pin is not None:
                    layer = words[1]
                elif words[0] == 'RECT' and pin is not None:
                    rect = tuple(float(word) for word in words[1:5])
                    master.shapes.setdefault(pin, []).append((layer, rect))
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


#---- DEF ----

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    layers: list = field(default_factory=list)
    boxes: list = field(default_factory=list)
    placed: bool = False


@dataclass
class Design:
    dbu: int = 1000
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    """The parts of a DEF file that the checks read, in database units."""
    design = Design()
    with open(path) as stream:
        text = stream.read()

    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    design.dbu = int(match.group(1))
    match = re.search(r'DIEAREA((?: \( -?\d+ -?\d+ \))+) ;', text)
    design.die = [(int(x), int(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', match.group(1))]
    for row in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, orient, count, rows, step_x, step_y = row.groups()
        design.rows.append((int(x), int(y), int(count), int(step_x)))

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if section:
        for statement in section.group(1).split(';'):
            match = re.search(r'- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design.components[unescape(name)] = Component(unescape(name), master, status, int(x), int(y), orient)
            else:
                match = re.search(r'- (\S+) (\S+)', statement)
                if match:
                    name, master = match.groups()
                    design.components[unescape(name)] = Component(unescape(name), master, 'UNPLACED', 0, 0, 'N')

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    if section:
        for statement in section.group(1).split(';'):
            match = re.search(r'- (\S+) \+ NET \S+', statement)
            if not match:
                continue
            name = unescape(match.group(1))
            direction = re.search(r'DIRECTION (\w+)', statement)
            use = re.search(r'USE (\w+)', statement)
            pin = Pin(name, direction.group(1) if direction else '', use.group(1) if use else 'SIGNAL')
            for port in statement.split('+ PORT')[1:] or [statement]:
                place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
                if not place:
                    continue
                pin.placed = True
                px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                for layer, x1, y1, x2, y2 in re.findall(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                    box = oriented_box(int(x1), int(y1), int(x2), int(y2), orient)
                    pin.layers.append(layer)
                    pin.boxes.append((px + box[0], py + box[1], px + box[2], py + box[3]))
            design.pins[name] = pin

    section = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.M | re.S)
    if section:
        for kind, x1, y1, x2, y2 in re.findall(r'- (PLACEMENT|LAYER \S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', section.group(1)):
            design.blockages.append((kind, int(x1), int(y1), int(x2), int(y2)))

    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if section:
        for statement in section.group(1).split(';'):
            match = re.search(r'- (\S+)', statement)
            if not match:
                continue
            wires = []
            for layer, width, shape, x1, y1, rest in re.findall(
                    r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\( (?:-?\d+|\*) (?:-?\d+|\*) \)|\S+)', statement):
                end = re.match(r'\( (-?\d+|\*) (-?\d+|\*) \)', rest)
                if end:
                    x2 = int(x1) if end.group(1) == '*' else int(end.group(1))
                    y2 = int(y1) if end.group(2) == '*' else int(end.group(2))
                    wires.append((layer, int(width), shape, int(x1), int(y1), x2, y2))
                else:
                    wires.append((layer, int(width), shape, int(x1), int(y1), int(x1), int(y1)))
            design.special[match.group(1)] = wires

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if section:
        for statement in section.group(1).split(';'):
            match = re.search(r'- (\S+)', statement)
            if not match:
                continue
            name = unescape(match.group(1))
            design.nets[name] = [(unescape(a), b) for a, b in re.findall(r'\( (\S+) (\S+) \)', statement)]
    return design


def oriented_box(x1, y1, x2, y2, orient):
    """A pin shape given around its origin, turned by the pin's orientation."""
    turns = {
        'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
        'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
        'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
        'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
    }
    a = turns[orient](x1, y1)
    b = turns[orient](x2, y2)
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def component_box(component, master, dbu):
    """Placed bounding box of a component in database units."""
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
