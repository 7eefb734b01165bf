"""Spare cells of the D0 ECO: names, kinds, and which of them drive nothing."""
import re

from verdict import CheckError

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{3,})_([a-z0-9]+)$")
KINDS = {
    "flop": "SDFHx1_ASAP7_75t_L",
    "nand2a": "NAND2x1_ASAP7_75t_L",
    "nand2b": "NAND2x1_ASAP7_75t_L",
    "nor2a": "NOR2x1_ASAP7_75t_L",
    "nor2b": "NOR2x1_ASAP7_75t_L",
    "inva": "INVx1_ASAP7_75t_L",
    "invb": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "delay": "HB1xp67_ASAP7_75t_L",
}
TIES = {"tielo": ("TIELOx1_ASAP7_75t_L", "lo"), "tiehi": ("TIEHIx1_ASAP7_75t_L", "hi")}
UNUSED_RULE = "a spare_* cell that drives nothing but unused spares is not logic yet"

NET = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)\s*\)")


def is_spare(name):
    return name.replace("\\", "").startswith(SPARE_PREFIX)


def group_name(number):
    return f"spare_g{number:03d}"


def read_pins(paths):
    """{master: {pin: direction}} of every MACRO in the LEF files, supply pins left out."""
    masters = {}
    for path in paths:
        master, pin, direction, use = None, None, None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    master, pin = words[1], None
                    masters[master] = {}
                elif master and words[:1] == ["PIN"] and len(words) >= 2:
                    pin, direction, use = words[1], None, None
                elif pin and words[:1] == ["DIRECTION"]:
                    direction = words[1]
                elif pin and words[:1] == ["USE"]:
                    use = words[1]
                elif pin and words == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        if direction is None:
                            raise CheckError(f"{path}: pin {pin} of {master} has no DIRECTION")
                        masters[master][pin] = direction
                    pin = None
                elif master and words == ["END", master]:
                    master = None
    return masters


def read_nets(content, path):
    """{net: [(instance, pin), ...]} of the NETS section of a DEF text; a port is instance PIN."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", content, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    nets = {}
    for match in NET.finditer(section.group(2)):
        nets[match.group(1)] = CONNECTION.findall(match.group(2))
    if len(nets) != int(section.group(1)):
        raise CheckError(f"{path}: NETS gives {section.group(1)}, {len(nets)} were read")
    return nets


def pin_nets(nets, wanted):
    """{instance: {pin: net}} for the instances in wanted."""
    found = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in wanted:
                found.setdefault(instance, {})[pin] = net
    return found


def settle(loads):
    """Unused spares from {spare: loads of its outputs}; a load is an instance name or a port.

    A spare is used when it drives anything but a spare, or a spare that is used, so a tie cell whose net
    reaches only unused spares is unused too.
    """
    used = {name for name, targets in loads.items() if any(target not in loads for target in targets)}
    while True:
        more = {name for name, targets in loads.items() if name not in used and targets & used}
        if not more:
            return set(loads) - used
        used |= more


def def_loads(spares, nets, directions):
    """{spare: instances and ports on its output nets} from the DEF nets; spares are {name: master}."""
    connected = pin_nets(nets, spares)
    loads = {}
    for name, master in spares.items():
        if master not in directions:
            raise CheckError(f"no LEF pins for {master} ({name})")
        targets = set()
        for pin, direction in directions[master].items():
            net = connected.get(name, {}).get(pin)
            if direction in ("OUTPUT", "INOUT") and net:
                targets |= {f"port {other}" if instance == "PIN" else instance
                            for instance, other in nets[net] if instance != name}
        loads[name] = targets
    return loads


def unused_spares(path, components, lef_paths):
    """Names of the spare cells of a DEF that drive nothing in use; components are (name, master, ...)."""
    spares = {name: master for name, master, *_ in components if is_spare(name)}
    if not spares:
        return set()
    with open(path) as text:
        nets = read_nets(text.read(), path)
    return settle(def_loads(spares, nets, read_pins(lef_paths)))


# Netlists

SPARE_OUTPUTS = {"Y", "QN", "L", "H"}
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PORT = re.compile(r"^\s*(?:output|inout)\s+(?:\[\d+:\d+\]\s*)?([^;\s]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1"}


def unused_in_module(instances, ports=(), assigned=()):
    """Unused spare instances of one module; instances are {name: (cell, {pin: net})}.

    An output port, or a net that appears in an assign, counts as a load in use.
    """
    spares = {name: pins for name, (cell, pins) in instances.items() if is_spare(name)}
    if not spares:
        return set()
    on_net = {}
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            on_net.setdefault(net, set()).add(name)
    loads = {}
    for name, pins in spares.items():
        targets = set()
        for pin, net in pins.items():
            if pin in SPARE_OUTPUTS and net:
                targets |= on_net[net] - {name}
                if re.sub(r"\[\d+\]$", "", net) in ports or net in assigned:
                    targets.add(f"port {net}")
        loads[name] = targets
    return settle(loads)


def unused_netlist_spares(text):
    """{module: unused spare instance names} of a Verilog netlist text, for modules that hold spares."""
    found = {}
    for module, body in MODULE.findall(text):
        if SPARE_PREFIX not in body:
            continue
        instances = {}
        for cell, name, pins in INSTANCE.findall(body[body.find(");") + 2:]):
            if cell not in KEYWORDS:
                instances[name] = (cell, dict(PIN.findall(pins)))
        ports = set(OUTPUT_PORT.findall(body))
        assigned = {token for statement in ASSIGN.findall(body) for token in TOKEN.findall(statement)}
        found[module] = unused_in_module(instances, ports, assigned)
    return found
