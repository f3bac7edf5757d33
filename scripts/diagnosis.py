#!/usr/bin/env python3
"""Buffers, inverters and delay cells that the layout flow added after synthesis, by stage, cause, net and place."""

import argparse
import collections
import json
import os
import re
import sys

STAGES = ["3_global_place", "4_place", "5_cts", "6_route", "6_repair", "6_final"]
LOGGED_STAGES = ["4_place", "5_cts", "6_route", "6_repair"]
STAGE_NAMES = {
    "global placement": "global placement (timing-driven, with its own repair)",
    "placement repair": "placement repair (repair_design -buffer_gain 4)",
    "placement setup repair": "placement setup repair (repair_timing -setup)",
    "scan-enable tree": "scan-enable tree (placement, by location)",
    "control trees": "designed control trees (placement)",
    "port buffers": "port buffers (clock tree stage)",
    "clock-tree stage repair": "clock-tree stage repair and hold",
    "global-route repair": "repair on global routes",
    "routed repair": "repair after routing (extracted)",
    "finishing": "finishing",
}
STAGE_ORDER = list(STAGE_NAMES)
CAUSES = ["fan-out or gain", "slew", "capacitance", "wire length", "setup", "hold", "designed tree", "port buffer",
          "unclassified"]
PATH_CLASSES = ["SRAM inputs", "scan hops", "port inputs", "port outputs", "crossings", "other"]
NETWORKS = ["core reset", "test_mode", "scan_en", "m_axis_tready"]
POWER_CLASSES = ["registers", "logic", "added buffers", "hold cells", "clock tree", "spare cells", "spare ties",
                 "shared SRAM ties", "other ties", "antenna diodes"]

# Prefixes that the repairs give the cells they insert. A prefix that is not here leaves its cells unclassified
# in the report, and still counted.
REPAIR_PREFIXES = {"fanout": "fan-out or gain", "load_slew": "slew", "max_cap": "capacitance", "wire": "wire length"}
SETUP_PREFIXES = {"rebuffer", "remap"}
HOLD_PREFIXES = {"hold", "sram_hold"}
PORT_PREFIXES = {"input", "output", "port_buffer"}
DESIGNED_TREE = re.compile(r"_tree_(root|\d+_\d+)$")
CLOCK_PREFIXES = ("clock_", "clkbuf")

REGISTER_MASTER = re.compile(r"^sg13g2_(s?df\w*|dl[lh]\w*)$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate\w*_\d+$")
TIE_MASTER = re.compile(r"^sg13g2_tie(lo|hi)$")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
MUX_MASTER = re.compile(r"^sg13g2_mux2_\d+$")
LANE = re.compile(r"^u_lane\[(\d+)\]")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*_sync\.")
DRIVE = re.compile(r"_(\d+)$")
APART_CLASSES = ("clock tree", "spare cells", "spare ties")
TIE_CLASSES = ["spare ties", "shared SRAM ties", "other ties"]
SRAM_PIN_CLASSES = ["address", "data", "control"]
COUNT_LINES = {"added": ("ADDED CELLS", "added cells", "exceed"), "function": ("FUNCTION COUNT", "function count", "exceeds")}


def fail(message):
    sys.exit(f"diagnosis: {message}")


def plain(name):
    return name.replace("\\", "")


def prefix_of(name):
    return re.match(r"[A-Za-z_]*", name).group(0).rstrip("_")


def kind_of(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def is_buffer(master):
    return bool(BUFFER_MASTER.match(master))


def function_of(master):
    """A buffer, inverter or delay cell's function as the count by function takes it."""
    return "delay" if DELAY_MASTER.match(master) else kind_of(master)


def drive_of(master):
    match = DRIVE.search(master)
    return int(match.group(1)) if match else 0


def sram_pin_class(pin):
    if re.search(r"ADDR\[", pin):
        return "address"
    if re.search(r"DIN\[", pin):
        return "data"
    return "control"


def endpoint_class(pin):
    """An endpoint with its bit and lane indices taken out and a register's cell suffix dropped."""
    return re.sub(r"\[[0-9]+\]", "[*]", re.sub(r"\$[^/]*", "", pin))


# LIBRARY VIEWS
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        master = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    masters[master] = {"size": None, "pins": {}, "class": ""}
                elif master and pin is None and fields[0] == "CLASS":
                    masters[master]["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif master and pin is None and fields[0] == "SIZE":
                    masters[master]["size"] = (float(fields[1]), float(fields[3]))
                elif master and fields[0] == "PIN":
                    pin = fields[1]
                elif master and pin and fields[0] == "DIRECTION":
                    masters[master]["pins"][pin] = fields[1]
                elif master and pin and fields[1:] == [pin]:
                    pin = None
                elif master and fields[1:] == [master]:
                    master = None
    for master, view in masters.items():
        if view["size"] is None:
            fail(f"the LEF macro {master} has no SIZE")
    return masters


def bus_bits(masters):
    """The bits of each bus pin, highest first, as a concatenation lists them."""
    buses = {}
    for master, view in masters.items():
        bits = collections.defaultdict(list)
        for pin in view["pins"]:
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                bits[match.group(1)].append(int(match.group(2)))
        buses[master] = {bus: [f"{bus}[{i}]" for i in sorted(indices, reverse=True)] for bus, indices in bits.items()}
    return buses


# NETLISTS AND LAYOUTS
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_verilog(path, buses):
    """Instances of a flat netlist as name: (master, {pin: net}), and the direction of each port bit."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                nets = [plain(item.strip()) for item in net[1:-1].split(",")]
                bits = buses.get(master, {}).get(pin)
                if bits is None or len(bits) != len(nets):
                    fail(f"{path}: cannot spread .{pin} of {plain(name)} over the bits of {master}")
                pins.update(zip(bits, nets))
            elif net:
                pins[pin] = plain(net.strip())
        instances[plain(name.strip())] = (master, pins)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name.strip())
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update({f"{name}[{bit}]": direction for bit in range(min(high, low), max(high, low) + 1)})
            else:
                ports[name] = direction
    if not instances or not ports:
        fail(f"no instance or no port found in {path}")
    return instances, ports


def read_components(path):
    """Instances of a DEF as name: (master, x, y, orientation), and its distance units."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    components = {}
    units = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place is None:
                    fail(f"{path}: {plain(fields[1])} is not placed")
                components[plain(fields[1])] = (fields[2], int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or not components:
        fail(f"{path} has no units or no components")
    return components, units


class Netlist:
    def __init__(self, instances, ports, masters):
        self.instances = instances
        self.ports = ports
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            if master not in masters:
                fail(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                direction = masters[master]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def outputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.masters[master]["pins"].get(pin) == "OUTPUT"]

    def output(self, name):
        """The output pin and net of a buffer, inverter or delay cell."""
        pins = self.instances[name][1]
        return next(((pin, net) for pin, net in pins.items() if pin in ("X", "Y")), (None, None))


# STAGE AND CAUSE
def stage_group(stage, name):
    prefix = prefix_of(name)
    if stage == "3_global_place":
        return "global placement"
    if stage == "4_place":
        if prefix == "scan_enable":
            return "scan-enable tree"
        if DESIGNED_TREE.search(name):
            return "control trees"
        return "placement repair" if prefix in REPAIR_PREFIXES else "placement setup repair"
    if stage == "5_cts":
        return "port buffers" if prefix in PORT_PREFIXES else "clock-tree stage repair"
    return {"6_route": "global-route repair", "6_repair": "routed repair"}.get(stage, "finishing")


def cause_of(stage, name, master):
    prefix = prefix_of(name)
    if prefix in HOLD_PREFIXES or DELAY_MASTER.match(master):
        return "hold"
    if prefix == "scan_enable" or DESIGNED_TREE.search(name):
        return "designed tree"
    if prefix in PORT_PREFIXES:
        return "port buffer"
    if prefix in REPAIR_PREFIXES:
        return REPAIR_PREFIXES[prefix]
    # Timing-driven global placement repairs design rules, and names what it inserts as rebuffering does
    if prefix == "rebuffer" and stage == "3_global_place":
        return "fan-out or gain"
    if prefix in SETUP_PREFIXES:
        return "setup"
    return "unclassified"


# FLOORPLAN REGIONS
def macro_columns(components, masters, units):
    """The x extent of each SRAM column and the boxes of its macros, named by the macros' parent instance."""
    columns = {}
    for name, (master, x, y, orientation) in components.items():
        if masters[master]["class"] != "BLOCK":
            continue
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        column = re.sub(r"^u_", "", name.split(".")[-2] if "." in name else name)
        lane = LANE.match(name)
        entry = columns.setdefault(column, {"x0": box[0], "x1": box[2], "macros": []})
        entry["x0"] = min(entry["x0"], box[0])
        entry["x1"] = max(entry["x1"], box[2])
        entry["macros"].append((box, lane.group(1) if lane else "?"))
    if not columns:
        fail("the final DEF holds no SRAM")
    return sorted(columns.items(), key=lambda item: item[1]["x0"])


def region_of(x, y, columns):
    if x < columns[0][1]["x0"]:
        return "west strip"
    if x >= columns[-1][1]["x1"]:
        return "east strip"
    for index, (column, extent) in enumerate(columns):
        if extent["x0"] <= x < extent["x1"]:
            macros = sorted(extent["macros"], key=lambda item: item[0][1])
            for box, lane in macros:
                if box[1] <= y < box[3]:
                    return f"{column} column, beside lane {lane}'s SRAM"
            if y < macros[0][0][1]:
                return f"{column} column, below lane {macros[0][1]}"
            for (lower, lower_lane), (upper, upper_lane) in zip(macros, macros[1:]):
                if lower[3] <= y < upper[1]:
                    if lower_lane == upper_lane:
                        return f"{column} column, lane {lower_lane} channel"
                    return f"{column} column, between lanes {lower_lane} and {upper_lane}"
            return f"{column} column, above lane {macros[-1][1]}"
        following = columns[index + 1][1]["x0"] if index + 1 < len(columns) else None
        if following is not None and extent["x1"] <= x < following:
            return "center strip" if len(columns) == 2 else f"between the {column} and {columns[index + 1][0]} columns"
    return "outside the columns"


# STAGE LOGS
# Repair messages of each stage, quoted beside the counts taken from the stage DEFs
LOG_MESSAGES = re.compile(
    r"(GPL-0107|GPL-1013|RSZ-002[78]|RSZ-003[2-68]|RSZ-0040|RSZ-0059)\]"
    r"|^\s*(PORT REGISTERS|SCAN|SHARED TIES|SPARE GROUPS|REPAIR):"
    r"|^\s*(\d+ port buffers|setup repair added|repair added |scan_en tree:|hold repair: )")


def read_log(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, errors="replace") as log:
        lines = [" ".join(line.split()) for line in log if LOG_MESSAGES.search(line)]
    if not lines:
        fail(f"{path} holds no repair message")
    return lines


# CELL CLASSES
class Design:
    def __init__(self, args):
        self.masters = read_lefs(args.lef)
        buses = bus_bits(self.masters)
        layout = os.path.join(args.build, "layout")
        self.stage_components = {}
        for stage in STAGES:
            self.stage_components[stage], self.units = read_components(os.path.join(layout, f"{stage}.def"))
        self.final = self.stage_components["6_final"]
        self.synthesis = read_verilog(args.synthesis, buses)[0]
        self.netlist = Netlist(*read_verilog(os.path.join(layout, "6_final.v"), buses), self.masters)
        self.logs = {stage: read_log(os.path.join(layout, "logs", f"{stage}.log")) for stage in LOGGED_STAGES}
        self.columns = macro_columns(self.final, self.masters, self.units)
        self.reset_sync = args.reset_sync

        missing = [name for name in self.netlist.instances if name not in self.final]
        if missing:
            fail(f"{len(missing)} instances of 6_final.v are not in 6_final.def, first {missing[0]}")
        self.first_stage = {}
        for name in self.final:
            if name in self.synthesis:
                self.first_stage[name] = "synthesis"
            else:
                self.first_stage[name] = next(stage for stage in STAGES if name in self.stage_components[stage])

        self.owners = {}
        self.clock_tree = self.walk_clock_tree(args.clock_port)
        self.classify()

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def center(self, name):
        master, x, y, orientation = self.final[name]
        width, height = self.masters[master]["size"]
        return x / self.units + width / 2, y / self.units + height / 2

    def walk_clock_tree(self, ports):
        """Buffers, inverters and clock gates reached from the clock ports through their clock inputs."""
        tree = set()
        for port in ports:
            if port not in self.netlist.ports:
                fail(f"no clock port {port} in the final netlist")
        pending = list(ports)
        while pending:
            for name, pin in self.netlist.loads.get(pending.pop(), []):
                if name is None or name in tree:
                    continue
                master = self.netlist.master(name)
                if (is_buffer(master) and pin == "A") or (GATE_MASTER.match(master) and pin == "CLK"):
                    tree.add(name)
                    pending.extend(self.netlist.outputs(name))
        if not tree:
            fail("no clock tree behind the clock ports")
        return tree

    def classify(self):
        self.cell_class = {}
        self.added = {}
        for name, (master, x, y, orientation) in self.final.items():
            view = self.masters.get(master)
            if view is None:
                fail(f"no LEF view of {master} ({name})")
            if view["class"].endswith("SPACER"):
                continue
            if view["class"] == "BLOCK":
                cell_class = "SRAMs"
            elif name in self.clock_tree:
                cell_class = "clock tree"
            elif name.startswith("spare_"):
                cell_class = "spare ties" if TIE_MASTER.match(master) else "spare cells"
            elif TIE_MASTER.match(master):
                cell_class = "shared SRAM ties" if name.startswith("shared_tie") else "other ties"
            elif view["class"].endswith("ANTENNACELL"):
                cell_class = "antenna diodes"
            elif REGISTER_MASTER.match(master):
                cell_class = "registers"
            elif is_buffer(master) and self.first_stage[name] != "synthesis":
                stage = self.first_stage[name]
                prefix = prefix_of(name)
                cause = cause_of(stage, name, master)
                cell_class = "hold cells" if cause == "hold" else "added buffers"
                self.added[name] = {"stage": stage, "group": stage_group(stage, name), "cause": cause,
                                    "prefix": prefix, "master": master, "kind": kind_of(master),
                                    "made_delay": self.made_delay(name, prefix, master)}
            else:
                cell_class = "logic"
            self.cell_class[name] = cell_class

    def made_delay(self, name, prefix, master):
        """The stage that made a buffer inserted for another cause into a delay cell."""
        if prefix in HOLD_PREFIXES or not DELAY_MASTER.match(master):
            return None
        return next(stage for stage in STAGES if DELAY_MASTER.match(self.stage_components[stage].get(name, ("",))[0]))

    # TREES OF ADDED CELLS
    def original_net(self, driver, net):
        """A net by its name in synthesis, with its driver where synthesis left the name anonymous."""
        if driver is None:
            return f"{net} (undriven)"
        instance, pin = driver
        if instance is None:
            return f"{pin} (port)"
        master = kind_of(self.netlist.master(instance))
        synthesis_net = self.synthesis.get(instance, ("", {}))[1].get(pin)
        if synthesis_net is None:
            return f"{instance}/{pin} ({master}, added after synthesis)"
        if "." in synthesis_net:
            return synthesis_net
        return f"{synthesis_net} ({instance}/{pin}, {master})"

    def roots(self):
        """The original net of each added cell: the first driver above it that is no added cell."""
        roots = {}
        for name in self.added:
            chain = []
            current = name
            while current not in roots:
                chain.append(current)
                net = self.netlist.net(current, "A")
                driver = self.netlist.driver.get(net)
                if driver is None or driver[0] not in self.added or driver[0] in chain:
                    roots[current] = self.original_net(driver, net)
                    break
                current = driver[0]
            for cell in chain:
                roots[cell] = roots[current]
        return roots

    def sinks(self):
        """The first loads below each added cell that are no added cells themselves."""
        sinks = {}

        def collect(name, seen):
            if name not in sinks:
                seen.add(name)
                found = []
                for load, pin in self.netlist.loads.get(self.netlist.output(name)[1], []):
                    if load in self.added and load not in seen:
                        found.extend(collect(load, seen))
                    else:
                        found.append((load, pin))
                sinks[name] = found
            return sinks[name]

        for name in self.added:
            collect(name, set())
        return sinks

    def owner(self, instance, depth=0):
        """The lane or unit of a cell by its name. An anonymous cell takes those of the named cells that it
        drives, up to three cells deep."""
        if instance is None:
            return collections.Counter({"ports": 1})
        match = LANE.match(instance)
        if match:
            return collections.Counter({f"lane {match.group(1)}": 1})
        if "." in instance:
            return collections.Counter({instance.split(".")[0]: 1})
        if depth == 3 or instance not in self.netlist.instances:
            return collections.Counter()
        if instance not in self.owners:
            found = collections.Counter()
            for net in self.netlist.outputs(instance):
                for load, pin in self.netlist.loads.get(net, []):
                    found.update(self.owner(load, depth + 1))
            self.owners[instance] = found
        return self.owners[instance]

    def lane_of(self, loads):
        owners = collections.Counter()
        for instance, pin in loads:
            found = self.owner(instance)
            for name, count in found.items():
                owners[name] += count / sum(found.values())
        if not owners:
            return "no lane (anonymous logic)"
        total = sum(owners.values())
        lanes = {name: count for name, count in owners.items() if name.startswith("lane ")}
        if lanes:
            lane = max(lanes, key=lanes.get)
            if lanes[lane] * 2 > total:
                return lane
            return "several lanes" if len(lanes) > 1 else "no lane (mixed)"
        return f"no lane ({owners.most_common(1)[0][0]})"

    # CONTROL NETWORKS
    def network_root(self, network):
        """The instance, pin and net that head a control network: a port, or the core reset's test-mode
        multiplexer, which the synchronizer's last stage reaches through buffers."""
        if network in self.netlist.ports:
            return None, network, network
        last = [name for name in self.netlist.instances
                if name.startswith(self.reset_sync + ".stage2") and REGISTER_MASTER.match(self.netlist.master(name))]
        if len(last) != 1:
            fail(f"no single last stage of {self.reset_sync}")
        pending = [self.netlist.net(last[0], "Q")]
        found = set()
        seen = set()
        while pending:
            for load, pin in self.netlist.loads.get(pending.pop(), []):
                if load is None or load in seen:
                    continue
                seen.add(load)
                if is_buffer(self.netlist.master(load)):
                    pending.append(self.netlist.output(load)[1])
                elif MUX_MASTER.match(self.netlist.master(load)):
                    found.add(load)
        if len(found) != 1:
            fail(f"the last stage of {self.reset_sync} reaches {len(found)} multiplexers, one expected")
        mux = found.pop()
        return mux, "X", self.netlist.net(mux, "X")

    def network(self, network):
        """Every sink below a network's root through buffers and inverters with its stage count, the load
        count of each net, and where its buffers come from."""
        instance, pin, net = self.network_root(network)
        sinks = []
        fanouts = []
        buffers = collections.Counter()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, depth = pending.pop()
            loads = self.netlist.loads.get(current, [])
            fanouts.append(len(loads))
            for load, load_pin in loads:
                if load is not None and is_buffer(self.netlist.master(load)) and load not in self.clock_tree:
                    if load not in seen:
                        seen.add(load)
                        buffers[self.added[load]["group"] if load in self.added else "synthesis"] += 1
                        pending.append((self.netlist.output(load)[1], depth + 1))
                else:
                    sinks.append((f"{load}/{load_pin}" if load else load_pin, depth))
        # Nets that the sinks drive, each named as the trees of added cells are
        beyond = set()
        for sink, depth in sinks:
            load = sink.rsplit("/", 1)[0] if "/" in sink else None
            if load in self.netlist.instances and self.cell_class.get(load) not in ("registers", "SRAMs"):
                beyond.update(self.original_net((load, output), net) for output, net in
                              self.netlist.instances[load][1].items()
                              if self.masters[self.netlist.master(load)]["pins"].get(output) == "OUTPUT")
        return {"root": f"{instance}/{pin}" if instance else pin, "net": self.original_net((instance, pin), net),
                "sinks": sinks, "fanouts": fanouts, "buffers": buffers, "beyond": sorted(beyond)}


# REPORT HELPERS
NUMERIC = re.compile(r"^([-+]?[\d,]*\.?\d+%?|-|)$")


def table(header, rows):
    """Rows under a header, numbers to the right and text to the left."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    numeric = [i > 0 and all(NUMERIC.match(str(row[i])) for row in rows) for i in range(len(header))]
    return ["  " + "  ".join(str(value).rjust(widths[i]) if numeric[i] else str(value).ljust(widths[i])
                             for i, value in enumerate(row)).rstrip() for row in [header] + rows]


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}"


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as rows:
        return [line.rstrip("\n").split("\t") for line in rows if line.strip()]


# CELLS
def cells_command(args):
    design = Design(args)
    out = args.out
    os.makedirs(out, exist_ok=True)

    roots = design.roots()
    sinks = design.sinks()
    records = {}
    for name, entry in design.added.items():
        records[name] = dict(entry, area=design.area(entry["master"]),
                             region=region_of(*design.center(name), design.columns), lane=design.lane_of(sinks[name]),
                             root=roots[name], sinks=[f"{load}/{pin}" if load else pin for load, pin in sinks[name]])

    # Inputs of the timing and power parts
    with open(os.path.join(out, "classes.tsv"), "w") as classes:
        for name, cell_class in sorted(design.cell_class.items()):
            classes.write(f"{name}\t{cell_class}\n")
    with open(os.path.join(out, "through.tsv"), "w") as through:
        for name, record in sorted(records.items()):
            if record["cause"] in ("setup", "hold"):
                pin, net = design.netlist.output(name)
                through.write(f"{record['cause']}\t{name}\t{pin}\t{' '.join(record['sinks'])}\n")
    networks = {}
    with open(os.path.join(out, "networks.tsv"), "w") as network_file:
        for network in NETWORKS:
            networks[network] = design.network(network)
            network_file.write(f"root\t{network}\t{networks[network]['root']}\n")
            for pin, depth in networks[network]["sinks"]:
                network_file.write(f"sink\t{network}\t{pin}\t{depth}\n")

    # Buffers and inverters of synthesis that the flow removed, and added ones that it removed again
    removed = collections.Counter()
    for name, (master, pins) in design.synthesis.items():
        if is_buffer(master) and name not in design.final:
            gone = next(stage for stage in STAGES if name not in design.stage_components[stage])
            removed[f"{gone} {kind_of(master)}"] += 1
    churn = collections.Counter()
    for index, stage in enumerate(STAGES):
        for name, (master, x, y, orientation) in design.stage_components[stage].items():
            if (name in design.synthesis or name in design.final or not is_buffer(master)
                    or name.startswith(("spare_",) + CLOCK_PREFIXES)
                    or any(name in design.stage_components[earlier] for earlier in STAGES[:index])):
                continue
            gone = next(later for later in STAGES[index + 1:] if name not in design.stage_components[later])
            churn[f"{stage_group(stage, name)}|{gone}"] += 1
    survivors = collections.Counter(kind_of(design.final[name][0]) for name, cell_class in design.cell_class.items()
                                    if cell_class == "logic" and name in design.synthesis
                                    and is_buffer(design.final[name][0]))

    class_cells = collections.Counter(design.cell_class.values())
    class_area = collections.Counter()
    apart = collections.Counter()
    apart_area = collections.Counter()
    for name, cell_class in design.cell_class.items():
        master = design.final[name][0]
        class_area[cell_class] += design.area(master)
        if cell_class in ("clock tree", "spare cells") and is_buffer(master):
            apart[f"{cell_class}|{'delay' if DELAY_MASTER.match(master) else kind_of(master)}"] += 1
            apart_area[cell_class] += design.area(master)

    summary = {
        "build": os.path.abspath(args.build),
        "synthesis_cells": len(design.synthesis),
        "stage_cells": {stage: sum(1 for master, *place in design.stage_components[stage].values()
                                   if not design.masters[master]["class"].endswith("SPACER")) for stage in STAGES},
        "records": records,
        "added_logic": sum(1 for name, cell_class in design.cell_class.items()
                           if cell_class == "logic" and name not in design.synthesis),
        "class_cells": class_cells,
        "class_area": class_area,
        "removed": removed,
        "survivors": survivors,
        "churn": churn,
        "apart": apart,
        "apart_area": apart_area,
        "clock_named_off_tree": sorted(name for name in design.cell_class if name.startswith(CLOCK_PREFIXES)
                                       and name not in design.clock_tree),
        "clock_tree_unnamed": sorted(name for name in design.clock_tree if not name.startswith(CLOCK_PREFIXES)
                                     and not GATE_MASTER.match(design.netlist.master(name))),
        "logs": design.logs,
        "networks": {network: {"root": found["root"], "net": found["net"], "fanouts": found["fanouts"],
                               "buffers": found["buffers"], "sinks": len(found["sinks"]),
                               "beyond": {net: count for net, count in collections.Counter(
                                   record["root"] for record in records.values()
                                   if record["root"] in found["beyond"]).most_common(3)}}
                     for network, found in networks.items()},
    }
    summary.update(function_summary(design))
    summary["ties"] = tie_summary(design)
    with open(os.path.join(out, "sram_pins.tsv"), "w") as sram_file:
        for macro, pin, pin_class in sram_inputs(design):
            sram_file.write(f"{macro}\t{pin}\t{pin_class}\n")
    with open(os.path.join(out, "cells.json"), "w") as summary_file:
        json.dump(summary, summary_file)

    lines = ([f"COUNT OF THE ADDED CELLS OF {summary['build']}", ""] + added_cells_section(summary) + ["", ""]
             + places_section(summary) + ["", ""] + logic_section(summary) + ["", ""] + function_section(summary)
             + ["", ""] + tie_section(summary) + ["", f"ADDED CELLS {len(records)}",
                                                  f"FUNCTION COUNT {summary['function_count']}"])
    with open(os.path.join(out, "added_cells.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# CELL FUNCTIONS, TIES AND SRAM INPUTS
def function_summary(design):
    """Logic cells of the synthesis and routed netlists by function and drive, and every buffer, inverter and
    delay cell of the routed netlist outside the clock tree and the spare groups, with the stage that made it."""
    logic = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, pins) in design.synthesis.items():
        if master not in design.masters:
            fail(f"no LEF view of {master} ({name}) of the synthesis netlist")
        view = design.masters[master]
        if name in design.cell_class:
            cell_class = design.cell_class[name]
        elif view["class"] == "BLOCK":
            cell_class = "SRAMs"
        elif REGISTER_MASTER.match(master):
            cell_class = "registers"
        elif TIE_MASTER.match(master):
            cell_class = "other ties"
        elif GATE_MASTER.match(master):
            cell_class = "clock tree"
        elif name.startswith("spare_"):
            cell_class = "spare cells"
        else:
            cell_class = "logic"
        if cell_class == "logic":
            split = "synthesis buffers and inverters" if is_buffer(master) else "other logic"
            key = f"synthesis|{split}|{kind_of(master)}|{drive_of(master)}"
            logic[key][0] += 1
            logic[key][1] += design.area(master)
    counted = collections.defaultdict(lambda: [0, 0.0])
    for name, cell_class in design.cell_class.items():
        master = design.final[name][0]
        if cell_class == "logic":
            split = "synthesis buffers and inverters" if is_buffer(master) else "other logic"
            key = f"routed|{split}|{kind_of(master)}|{drive_of(master)}"
            logic[key][0] += 1
            logic[key][1] += design.area(master)
        if is_buffer(master) and cell_class not in APART_CLASSES:
            maker = "synthesis" if design.first_stage[name] == "synthesis" else design.added[name]["group"]
            key = f"{maker}|{function_of(master)}|{master.replace('sg13g2_', '')}"
            counted[key][0] += 1
            counted[key][1] += design.area(master)
    return {"logic_functions": dict(logic), "function_cells": dict(counted),
            "function_count": sum(count for count, cell_area in counted.values())}


def tie_summary(design):
    """The inputs that each tie drives, by tie class."""
    ties = collections.defaultdict(list)
    for name, cell_class in design.cell_class.items():
        if cell_class in TIE_CLASSES:
            loads = sum(len(design.netlist.loads.get(net, [])) for net in design.netlist.outputs(name))
            ties[cell_class].append([name, kind_of(design.final[name][0]), loads, design.area(design.final[name][0])])
    if not ties:
        fail("the final netlist holds no tie")
    return ties


def sram_inputs(design):
    """Every SRAM input that logic drives (no tie and no clock), with its pin class."""
    found = []
    for name, cell_class in sorted(design.cell_class.items()):
        if cell_class != "SRAMs":
            continue
        master, pins = design.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if design.masters[master]["pins"].get(pin) != "INPUT" or pin.endswith("CLK"):
                continue
            driver = design.netlist.driver.get(net)
            if driver is None or (driver[0] is not None and TIE_MASTER.match(design.netlist.master(driver[0]))):
                continue
            found.append((name, pin, sram_pin_class(pin)))
    if not found:
        fail("no SRAM input is driven by logic")
    return found


def logic_section(summary):
    lines = ["6. LOGIC AREA BY CELL FUNCTION AND DRIVE STRENGTH", "",
             "Logic class only: registers, SRAMs, the clock tree, the spare groups, ties, antenna diodes and the",
             "flow's added buffers, inverters and delay cells are apart. A synthesis cell that the flow resized",
             "keeps its name, so it stays in its split. Areas are LEF areas in um2."]
    logic = summary["logic_functions"]
    entries = collections.defaultdict(lambda: [0, 0.0])
    for key, (count, cell_area) in logic.items():
        netlist, split, function, drive = key.split("|")
        entries[(netlist, split, function, int(drive))] = [count, cell_area]
    rows = []
    for split in ("synthesis buffers and inverters", "other logic", "total"):
        figures = []
        for netlist in ("synthesis", "routed"):
            chosen = [value for key, value in entries.items() if key[0] == netlist and split in ("total", key[1])]
            figures += [number(sum(value[0] for value in chosen)), area(sum(value[1] for value in chosen))]
        rows.append([split] + figures)
    lines += ["", "Logic by split"]
    lines += table(["split", "synthesis cells", "area um2", "routed cells", "area um2"], rows)

    drives = sorted({key[3] for key in entries})
    for split in ("synthesis buffers and inverters", "other logic"):
        lines += ["", f"{split[0].upper() + split[1:]} by function: cells of each drive strength, synthesis / routed"]
        functions = sorted({key[2] for key in entries if key[1] == split},
                           key=lambda function: -sum(value[1] for key, value in entries.items()
                                                     if key[1] == split and key[2] == function))
        rows = []
        for function in functions:
            row = [function]
            for drive in drives:
                before = entries.get(("synthesis", split, function, drive), [0, 0.0])[0]
                after = entries.get(("routed", split, function, drive), [0, 0.0])[0]
                row.append(f"{before}/{after}" if before or after else "")
            before_area = sum(value[1] for key, value in entries.items() if key[:3] == ("synthesis", split, function))
            after_area = sum(value[1] for key, value in entries.items() if key[:3] == ("routed", split, function))
            row += [area(before_area), area(after_area), f"{after_area - before_area:+,.0f}"]
            rows.append(row)
        lines += table(["function"] + [f"_{drive}" for drive in drives]
                       + ["synthesis um2", "routed um2", "change um2"], rows)
    return lines


def function_section(summary):
    cells = summary["function_cells"]
    lines = ["7. COUNT BY CELL FUNCTION", "",
             "Every buffer, inverter and delay cell (sg13g2_buf_*, sg13g2_inv_*, sg13g2_dlygate*) of the routed",
             "netlist outside the clock tree and the spare groups, whether synthesis or the flow made it. Ties are",
             "no buffers and are not counted. The maker is synthesis for a cell of the synthesis netlist, and",
             "otherwise the stage that first placed it."]
    entries = {tuple(key.split("|")): value for key, value in cells.items()}
    makers = ["synthesis"] + STAGE_ORDER
    functions = ["buf", "inv", "delay"]
    rows = []
    for maker in makers:
        chosen = {key: value for key, value in entries.items() if key[0] == maker}
        if not chosen:
            continue
        counts = [sum(value[0] for key, value in chosen.items() if key[1] == function) for function in functions]
        rows.append([STAGE_NAMES.get(maker, maker)] + [number(count) for count in counts]
                    + [number(sum(counts)), area(sum(value[1] for value in chosen.values()))])
    counts = [sum(value[0] for key, value in entries.items() if key[1] == function) for function in functions]
    rows.append(["total"] + [number(count) for count in counts] + [number(sum(counts)),
                                                                   area(sum(value[1] for value in entries.values()))])
    lines += ["", "By maker and function"] + table(["maker", "buf", "inv", "delay", "cells", "area um2"], rows)

    lines += ["", "By cell"]
    rows = []
    for master in sorted({key[2] for key in entries}, key=lambda master: (functions.index(entries_function(entries, master)),
                                                                         drive_of(master), master)):
        chosen = {key: value for key, value in entries.items() if key[2] == master}
        synthesis = sum(value[0] for key, value in chosen.items() if key[0] == "synthesis")
        total = sum(value[0] for value in chosen.values())
        rows.append([master, number(synthesis), number(total - synthesis), number(total),
                     area(sum(value[1] for value in chosen.values()))])
    lines += table(["cell", "synthesis", "flow", "cells", "area um2"], rows)
    return lines


def entries_function(entries, master):
    return next(key[1] for key in entries if key[2] == master)


def tie_section(summary):
    ties = summary["ties"]
    lines = ["9. TIES AND THE INPUTS THAT EACH DRIVES", "",
             "Every sg13g2_tielo and sg13g2_tiehi of the routed netlist, by class, with the input pins on its net."]
    rows = []
    for cell_class in TIE_CLASSES + ["total"]:
        chosen = [tie for name in TIE_CLASSES if cell_class in ("total", name) for tie in ties.get(name, [])]
        if not chosen:
            rows.append([cell_class, "0", "0", "0", "-", "-", "0"])
            continue
        loads = [tie[2] for tie in chosen]
        rows.append([cell_class, number(len(chosen)), number(sum(1 for tie in chosen if tie[1] == "tielo")),
                     number(sum(loads)), f"{sum(loads) / len(loads):.2f}", str(max(loads)),
                     area(sum(tie[3] for tie in chosen))])
    lines += table(["class", "ties", "tie-low", "inputs", "inputs a tie", "most", "area um2"], rows)
    most = max(tie[2] for chosen in ties.values() for tie in chosen)
    lines += ["", "Ties by the number of inputs they drive"]
    rows = []
    for loads in range(0, most + 1):
        counts = [sum(1 for tie in ties.get(name, []) if tie[2] == loads) for name in TIE_CLASSES]
        if sum(counts):
            rows.append([str(loads)] + [number(count) for count in counts] + [number(sum(counts))])
    lines += table(["inputs"] + TIE_CLASSES + ["ties"], rows)
    return lines


def causes_of(records):
    return [cause for cause in CAUSES if any(record["cause"] == cause for record in records.values())]


def added_cells_section(summary):
    records = summary["records"]
    causes = causes_of(records)
    lines = ["1. ADDED BUFFERS, INVERTERS AND DELAY CELLS", "",
             "The count takes every buffer, inverter and delay cell of the final layout that synthesis did not",
             "place, the scan-enable tree, designed trees and port buffers included. The clock network, found",
             "from the clock ports, and the spare groups are apart. A cell's stage is the first stage DEF that",
             "holds it; its cause comes from its name prefix and its master.", ""]

    lines.append("Cells of each netlist (fill left out)")
    rows = [["synthesis", number(summary["synthesis_cells"])]]
    rows += [[stage, number(count)] for stage, count in summary["stage_cells"].items()]
    lines += table(["netlist", "cells"], rows)

    lines += ["", "Placed cells of the final layout by class"]
    rows = [[name, number(summary["class_cells"][name]), area(summary["class_area"][name])]
            for name in sorted(summary["class_cells"], key=lambda name: -summary["class_area"][name])]
    rows.append(["total", number(sum(summary["class_cells"].values())), area(sum(summary["class_area"].values()))])
    lines += table(["class", "cells", "area um2"], rows)
    lines.append(f"  logic holds {number(summary['added_logic'])} gates that the flow rebuilt after synthesis")

    lines += ["", "Added cells by stage and cause"]
    rows = []
    for group in STAGE_ORDER:
        chosen = [record for record in records.values() if record["group"] == group]
        if chosen:
            counts = collections.Counter(record["cause"] for record in chosen)
            rows.append([STAGE_NAMES[group]] + [number(counts[cause]) if counts[cause] else "-" for cause in causes]
                        + [number(len(chosen))])
    counts = collections.Counter(record["cause"] for record in records.values())
    rows.append(["total"] + [number(counts[cause]) for cause in causes] + [number(len(records))])
    lines += table(["stage"] + causes + ["total"], rows)
    made_delay = collections.Counter(f"{record['prefix']}* of {STAGE_NAMES[record['group']]}, at {record['made_delay']}"
                                     for record in records.values() if record["made_delay"])
    if made_delay:
        lines.append(f"  {number(sum(made_delay.values()))} of the hold cells were inserted as buffers for another cause"
                     " and made delay cells by a later hold repair:")
        lines += [f"    {name}: {number(count)}" for name, count in sorted(made_delay.items())]

    lines += ["", "The same cells by name prefix and kind"]
    prefixes = collections.Counter((record["group"], record["prefix"], record["kind"]) for record in records.values())
    rows = [[STAGE_NAMES[group], prefix + "*", kind, number(count)] for (group, prefix, kind), count in
            sorted(prefixes.items(), key=lambda item: (STAGE_ORDER.index(item[0][0]), -item[1]))]
    lines += table(["stage", "prefix", "kind", "cells"], rows)
    unclassified = sorted(name for name, record in records.items() if record["cause"] == "unclassified")
    if unclassified:
        lines.append(f"  unclassified: {number(len(unclassified))}, such as {', '.join(unclassified[:10])}")

    lines += ["", "Added cells by cause and kind, with their area"]
    rows = []
    for cause in causes + ["total"]:
        chosen = [record for record in records.values() if cause in ("total", record["cause"])]
        kinds = collections.Counter("delay" if DELAY_MASTER.match(record["master"]) else record["kind"] for record in chosen)
        rows.append([cause, number(len(chosen)), number(kinds["buf"]), number(kinds["inv"]), number(kinds["delay"]),
                     area(sum(record["area"] for record in chosen))])
    lines += table(["cause", "cells", "buf", "inv", "delay", "area um2"], rows)

    lines += ["", "Apart, and not in the count"]
    apart = summary["apart"]
    for cell_class in ("clock tree", "spare cells"):
        kinds = {key.split("|")[1]: count for key, count in apart.items() if key.startswith(cell_class + "|")}
        lines.append(f"  {cell_class}: " + ", ".join(f"{kind} {number(count)}" for kind, count in sorted(kinds.items()))
                     + f" ({area(summary['apart_area'].get(cell_class, 0))} um2) of the class's"
                     + f" {number(summary['class_cells'].get(cell_class, 0))} cells")
    for cell_class in ("spare ties", "shared SRAM ties", "other ties"):
        lines.append(f"  {cell_class}: {number(summary['class_cells'].get(cell_class, 0))}"
                     f" ({area(summary['class_area'].get(cell_class, 0))} um2)")
    lines.append("  buffers and inverters of synthesis still placed, counted as logic: "
                 + ", ".join(f"{kind} {number(count)}" for kind, count in sorted(summary["survivors"].items())))
    for key, label in (("clock_named_off_tree", "cells named as clock tree cells but off the clock network"),
                       ("clock_tree_unnamed", "buffers of the clock network without a clock tree name")):
        if summary[key]:
            lines.append(f"  {label}: {number(len(summary[key]))}, such as {', '.join(summary[key][:5])}")

    removed = summary["removed"]
    lines += ["", "Gross and net"]
    rows = [["added after synthesis and still placed (gross)", number(len(records))],
            ["buffers and inverters of synthesis removed by the flow", number(sum(removed.values()))]]
    rows += [[f"  gone from {key.split()[0]}, {key.split()[1]}", number(count)] for key, count in sorted(removed.items())]
    rows.append(["net against synthesis", number(len(records) - sum(removed.values()))])
    lines += table(["", "cells"], rows)
    if summary["churn"]:
        lines += ["", "Added and removed again before the final layout (not counted)"]
        rows = [[STAGE_NAMES[group], gone, number(count)] for (group, gone), count in
                sorted(((tuple(key.split("|")), count) for key, count in summary["churn"].items()),
                       key=lambda item: (STAGE_ORDER.index(item[0][0]), item[0][1]))]
        lines += table(["added by", "gone from", "cells"], rows)

    lines += ["", "Repair messages of the stage logs"]
    for stage, log_lines in summary["logs"].items():
        lines.append(f"  {stage}:")
        lines += [f"    {line}" for line in log_lines]
    return lines


def places_section(summary):
    records = summary["records"]
    causes = causes_of(records)
    network_nets = {found["net"]: network for network, found in summary["networks"].items()}
    lines = ["2. NETS AND PLACES", "", "The twenty original nets with the most added cells in their trees"]
    trees = collections.defaultdict(list)
    for record in records.values():
        trees[record["root"]].append(record)
    rows = []
    for root, chosen in sorted(trees.items(), key=lambda item: (-len(item[1]), item[0]))[:20]:
        label = f"{root}, {network_nets[root]}" if root in network_nets else root
        causes_here = collections.Counter(record["cause"] for record in chosen).most_common()
        lanes = collections.Counter(record["lane"] for record in chosen).most_common(2)
        rows.append([label, number(len(chosen)), ", ".join(f"{cause} {count}" for cause, count in causes_here),
                     ", ".join(f"{lane} {count}" for lane, count in lanes)])
    lines += table(["net", "cells", "causes", "cells driving"], rows)
    lines.append(f"  {number(len(trees))} original nets carry added cells")

    lines += ["", "Added cells by region"]
    rows = []
    for region in sorted({record["region"] for record in records.values()}):
        chosen = [record for record in records.values() if record["region"] == region]
        counts = collections.Counter(record["cause"] for record in chosen)
        rows.append([region, number(len(chosen)), area(sum(record["area"] for record in chosen))]
                    + [number(counts[cause]) for cause in causes])
    lines += table(["region", "cells", "area um2"] + causes, rows)

    lines += ["", "Added cells by the lane of the cells they drive (a lane when it holds more than half of them;",
              "an anonymous cell counts for the named cells that it drives)"]
    rows = []
    for lane in sorted({record["lane"] for record in records.values()}):
        chosen = [record for record in records.values() if record["lane"] == lane]
        counts = collections.Counter(record["cause"] for record in chosen)
        rows.append([lane, number(len(chosen))] + [number(counts[cause]) for cause in causes])
    lines += table(["lane", "cells"] + causes, rows)
    return lines


# REPORT
def path_class(start, end, start_clock, end_clock, classes):
    instance = end.rsplit("/", 1)[0] if "/" in end else None
    if instance and classes.get(instance) == "SRAMs":
        return "SRAM inputs"
    if end.endswith("/SCD"):
        return "scan hops"
    if "/" not in start:
        return "port inputs"
    if "/" not in end:
        return "port outputs"
    if start_clock != end_clock or SYNCHRONIZER.search(start) or SYNCHRONIZER.search(end):
        return "crossings"
    return "other"


def spread(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{sum(values) / len(values):+.3f}", f"{min(values):+.3f}", f"{max(values):+.3f}"]


def endpoint_section(records, setup, hold):
    lines = ["", "Setup cells by the endpoint class with the worst setup slack among those they reach (slow corner)"]
    for title, found, field in (("setup", setup, 0), ("hold", hold, 1)):
        if title == "hold":
            lines += ["", "Hold cells by the endpoint class of their worst hold path (fast corner)"]
        counts = collections.Counter("no endpoint" if row[0] == "none" else endpoint_class(row[field])
                                     for row in found.values())
        rows = [[name, number(count)] for name, count in counts.most_common(15)]
        rows.append([f"all {number(len(counts))} classes", number(sum(counts.values()))])
        lines += table(["endpoint class", "cells"], rows)
    return lines


def budget_section(summary, hold, classes):
    """Every added cell in one class of the cell budget: hold cells by path class, the trees of the control
    networks, the remaining port buffers, and the remaining repair by cause."""
    records = summary["records"]
    networks = {found["net"]: network for network, found in summary["networks"].items()}
    counts = collections.Counter()
    for name, record in records.items():
        if record["cause"] == "hold":
            row = hold[name]
            key = "hold, no path" if row[0] == "none" else "hold, " + path_class(*row[:4], classes)
        elif record["root"] in networks:
            key = f"{networks[record['root']]} tree"
        elif record["cause"] == "port buffer":
            key = "port buffers"
        else:
            key = f"other repair, {record['cause']}"
        counts[key] += 1
    order = ([f"hold, {path}" for path in PATH_CLASSES] + ["hold, no path"] + [f"{network} tree" for network in NETWORKS]
             + ["port buffers"] + [f"other repair, {cause}" for cause in CAUSES])
    lines = ["", "Added cells by class of the cell budget (a network's tree holds every added cell below its root",
             "that is no hold cell, its port buffer included)"]
    rows = [[key, number(counts[key])] for key in order if counts[key]]
    rows.append(["total", number(sum(counts.values()))])
    return lines + table(["class", "cells"], rows)


def hold_section(records, hold, classes):
    lines = ["3. HOLD CELLS BY PATH CLASS", "",
             "Hold cells are those named hold* and every added delay cell. Each takes the class of its worst hold",
             "path at the fast corner; a path to an output port has a class of its own. The skew is the capturing",
             "clock pin's arrival less the launching one's, each midway between its early and late arrival at the",
             "fast corner, and a port launches at its own arrival. It is taken once an endpoint.", ""]
    by_class = collections.defaultdict(list)
    unresolved = sorted(name for name, row in hold.items() if row[0] == "none")
    for name, row in hold.items():
        if row[0] != "none":
            by_class[path_class(row[0], row[1], row[2], row[3], classes)].append((name, row))
    rows = []
    for path in PATH_CLASSES:
        chosen = by_class.get(path, [])
        skews = {row[1]: float(row[5]) - float(row[4]) for name, row in chosen if row[5]}
        rows.append([path, number(len(chosen)), area(sum(records[name]["area"] for name, row in chosen)),
                     number(len({row[1] for name, row in chosen}))] + spread(list(skews.values())))
    lines += table(["path class", "cells", "area um2", "endpoints", "skew mean ns", "min", "max"], rows)
    if unresolved:
        lines.append(f"  no hold path for {number(len(unresolved))} cells, such as {', '.join(unresolved[:5])}")
    sram = by_class.get("SRAM inputs", [])
    if sram:
        pins = {row[1] for name, row in sram}
        lines.append(f"  SRAM inputs: {number(len(sram))} cells on {number(len(pins))} pins, {len(sram) / len(pins):.2f} a pin")

    lines += ["", "Hold cells by stage and path class"]
    rows = []
    for group in STAGE_ORDER:
        counts = [sum(1 for name, row in by_class.get(path, []) if records[name]["group"] == group) for path in PATH_CLASSES]
        if sum(counts):
            rows.append([STAGE_NAMES[group]] + [number(count) for count in counts] + [number(sum(counts))])
    lines += table(["stage"] + PATH_CLASSES + ["total"], rows)

    lines += ["", "Endpoint classes of each path class"]
    for path in PATH_CLASSES:
        counts = collections.Counter(endpoint_class(row[1]) for name, row in by_class.get(path, []))
        for name, count in counts.most_common(6):
            lines.append(f"  {path:<13} {count:>6}  {name}")
    return lines


def network_section(summary, timing, out):
    lines = ["4. CONTROL NETWORKS AS BUILT", "",
             "Stages are the buffers and inverters between the root and a sink. Arrivals are late arrivals at the",
             "slow corner under the flow's constraints, and a delay is an arrival less the root's. The clock gates",
             "are reached through logic, so each is timed by its worst path through the root, and its delay is",
             "taken along that path."]
    roots = {row[1]: row[2:] for row in timing if row[0] == "root"}
    arrivals = collections.defaultdict(dict)
    for row in timing:
        if row[0] == "sink" and row[3] != "none":
            arrivals[row[1]][row[2]] = float(row[3])
    depths = collections.defaultdict(dict)
    for row in read_rows(os.path.join(out, "networks.tsv")):
        if row[0] == "sink":
            depths[row[1]][row[2]] = int(row[3])
    for network, found in summary["networks"].items():
        if network not in roots or roots[network][1] == "none":
            fail(f"timing.tsv has no arrival at the root of the {network} network")
        root_arrival = float(roots[network][1])
        sink_depths = depths[network]
        timed = arrivals[network]
        counts = collections.Counter(sink_depths.values())
        lines += ["", f"{network}: root {found['root']} (net {found['net']}), arrival {root_arrival:.3f} ns"]
        lines.append(f"  {number(found['sinks'])} sinks, {number(sum(found['buffers'].values()))} buffers and inverters: "
                     + ", ".join(f"{STAGE_NAMES.get(origin, origin)} {number(count)}"
                                 for origin, count in sorted(found["buffers"].items(), key=lambda item: -item[1])))
        lines.append(f"  at most {max(found['fanouts'])} loads on one of its {number(len(found['fanouts']))} nets;"
                     f" at most {max(counts)} stages to a sink")
        lines.append("  sinks by stages: " + ", ".join(f"{depth}: {counts[depth]}" for depth in sorted(counts)))
        if timed:
            latest = max(timed, key=timed.get)
            deepest = max(sink_depths, key=lambda pin: (sink_depths[pin], timed.get(pin, 0.0)))
            lines.append(f"  latest sink {latest}: {timed[latest]:.3f} ns, {timed[latest] - root_arrival:.3f} ns"
                         f" after the root, {sink_depths[latest]} stages")
            if deepest in timed:
                lines.append(f"  deepest sink {deepest}: {timed[deepest]:.3f} ns, {sink_depths[deepest]} stages")
        if found["beyond"]:
            lines.append("  nets driven by its logic sinks, with the most added cells: "
                         + ", ".join(f"{net} {count}" for net, count in found["beyond"].items()))
        if len(timed) < len(sink_depths):
            lines.append(f"  {number(len(sink_depths) - len(timed))} sinks have no arrival")
        rows = []
        for row in timing:
            if row[0] != "gate" or row[1] != network:
                continue
            if row[4] == "none":
                rows.append([row[2], row[3], "no path", "-", "-", "-"])
            else:
                arrival = float(row[5])
                after = f"{arrival - float(row[6]):.3f}" if row[6] else "-"
                rows.append([row[2], row[4], f"{arrival:.3f}", after, row[7], row[8]])
        lines += table(["lane", "clock gate pin", "arrival ns", "after root", "stages", "launched at"], rows)
    return lines


def power_section(power):
    lines = ["5. STANDARD-CELL POWER BY CLASS", ""]
    windows = collections.defaultdict(dict)
    for row in power:
        if row[0] == "window":
            windows[row[1]][row[2]] = row[3]
    lines.append("Typical corner, with the activity of the workload's windows: "
                 + ", ".join(f"{name} {bounds.get('start')} to {bounds.get('end')} ns" for name, bounds in windows.items()))
    design = {(row[1], row[2]): 1e3 * float(row[3]) for row in power if row[0] == "design"}
    figures = {(row[1], row[2]): [int(row[3])] + [1e3 * float(value) for value in row[4:8]]
               for row in power if row[0] == "class"}
    annotation = {row[1]: row[2:4] for row in power if row[0] == "annotation"}
    totals = {}
    for window in ("load", "idle"):
        if window not in annotation or (window, "Total") not in design:
            fail(f"power.tsv has no {window} window")
        cells_total = sum(figures[(window, name)][4] for name in POWER_CLASSES if (window, name) in figures)
        design_cells = sum(design[(window, group)] for group in ("Sequential", "Combinational", "Clock"))
        if abs(cells_total - design_cells) > 1e-3 * design_cells:
            fail(f"{window}: the classes sum to {cells_total:.3f} mW, the design's standard cells to {design_cells:.3f} mW")
        totals[window] = cells_total
        lines += ["", f"{window} window ({number(int(annotation[window][0]))} pins annotated,"
                      f" {number(int(annotation[window][1]))} not)"]
        rows = []
        for name in POWER_CLASSES + ["SRAMs"]:
            if (window, name) in figures:
                count, internal, switching, leakage, total = figures[(window, name)]
                share = "apart" if name == "SRAMs" else f"{100 * total / cells_total:.1f}%"
                rows.append([name, number(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}",
                             f"{total:.3f}", share])
        rows.append(["standard cells", "", "", "", "", f"{cells_total:.3f}", "100.0%"])
        lines += table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows)
    lines.append(f"  idle is {100 * totals['idle'] / totals['load']:.1f}% of full load"
                 f" ({totals['idle']:.3f} of {totals['load']:.3f} mW)")
    return lines


def sram_section(records, hold, timing):
    lines = ["8. SRAM INPUTS BY MACRO", "",
             "Hold cells are those of section 3 whose worst hold path ends at an SRAM input. Pins are the inputs",
             "that logic drives (ties and clock pins apart): address (ADDR), data (DIN), and control (the enables,",
             "the byte masks and the rest). The clock figure is the arrival at the port's clock pin less the mean",
             "arrival at the clock pins of the registers that drive the port's inputs through logic, each midway",
             "between its early and late arrival, so a negative figure is a lead of the SRAM. The slew is the",
             "larger of rise and fall at the clock pin. The hold window is the Liberty hold requirement of the",
             "worst hold path to each pin at the clock and data slews seen, its largest over the pins of a class."]
    pins = [row[1:] for row in timing if row[0] == "sram_pin"]
    clocks = [row[1:] for row in timing if row[0] == "sram_clock"]
    if not pins or not clocks:
        fail("timing.tsv has no SRAM pin or SRAM clock rows")
    macros = sorted({row[0] for row in pins})
    pin_class = {f"{row[0]}/{row[1]}": row[2] for row in pins}
    cells = collections.defaultdict(list)
    for name, row in hold.items():
        if row[0] != "none" and row[1] in pin_class:
            cells[row[1]].append(name)
    rows = []
    totals = collections.Counter()
    for macro in macros:
        row = [macro]
        for chosen_class in SRAM_PIN_CLASSES:
            class_pins = [f"{pin[0]}/{pin[1]}" for pin in pins if pin[0] == macro and pin[2] == chosen_class]
            with_cells = [pin for pin in class_pins if cells[pin]]
            count = sum(len(cells[pin]) for pin in class_pins)
            row += [number(len(class_pins)), number(len(with_cells)), number(count)]
            totals[f"{chosen_class} pins"] += len(class_pins)
            totals[f"{chosen_class} held"] += len(with_cells)
            totals[f"{chosen_class} cells"] += count
        macro_cells = [name for pin, names in cells.items() if pin.startswith(macro + "/") for name in names]
        row += [number(len(macro_cells)), area(sum(records[name]["area"] for name in macro_cells))]
        totals["cells"] += len(macro_cells)
        totals["area"] += sum(records[name]["area"] for name in macro_cells)
        rows.append(row)
    rows.append(["total"] + [number(totals[f"{chosen_class} {kind}"]) for chosen_class in SRAM_PIN_CLASSES
                             for kind in ("pins", "held", "cells")] + [number(totals["cells"]), area(totals["area"])])
    header = ["macro"] + [f"{chosen_class[:4]} {kind}" for chosen_class in SRAM_PIN_CLASSES
                          for kind in ("pins", "held", "cells")] + ["cells", "area um2"]
    lines += ["", "Hold cells by macro and pin class (pins, pins with a hold cell, hold cells)"] + table(header, rows)
    kinds = collections.Counter(records[name]["master"].replace("sg13g2_", "") for names in cells.values() for name in names)
    lines.append("  by cell: " + ", ".join(f"{master} {number(count)}" for master, count in sorted(kinds.items())))

    lines += ["", "Clock of each SRAM port against its registers (ns; slow / fast corner)"]
    rows = []
    offsets = collections.defaultdict(list)
    for macro, port, registers, *figures in sorted(clocks):
        slow_clock, slow_mean, slow_slew, fast_clock, fast_mean, fast_slew = (float(value) for value in figures)
        offsets["slow"].append(slow_clock - slow_mean)
        offsets["fast"].append(fast_clock - fast_mean)
        rows.append([macro, port, registers, f"{slow_clock:.3f}", f"{slow_mean:.3f}", f"{slow_clock - slow_mean:+.3f}",
                     f"{fast_clock - fast_mean:+.3f}", f"{slow_slew:.3f}", f"{fast_slew:.3f}"])
    lines += table(["macro", "port", "registers", "SRAM slow", "registers slow", "less mean slow", "less mean fast",
                    "slew slow", "slew fast"], rows)
    for corner in ("slow", "fast"):
        values = offsets[corner]
        lines.append(f"  {corner}: SRAM clock less register mean {sum(values) / len(values):+.3f} ns on average,"
                     f" {min(values):+.3f} to {max(values):+.3f} ns")

    lines += ["", "Hold window of each macro by pin class, largest over its pins (ns; slow / fast corner)"]
    rows = []
    missing = 0
    windows = collections.defaultdict(list)
    for macro in macros:
        row = [macro]
        for chosen_class in SRAM_PIN_CLASSES:
            for index, corner in ((3, "slow"), (4, "fast")):
                values = [float(pin[index]) for pin in pins if pin[0] == macro and pin[2] == chosen_class
                          and pin[index] != "none"]
                missing += sum(1 for pin in pins if pin[0] == macro and pin[2] == chosen_class and pin[index] == "none")
                windows[f"{chosen_class} {corner}"] += values
                row.append(f"{max(values):.3f}" if values else "-")
        rows.append(row)
    lines += table(["macro"] + [f"{chosen_class[:4]} {corner}" for chosen_class in SRAM_PIN_CLASSES
                                for corner in ("slow", "fast")], rows)
    for key, values in windows.items():
        if values:
            lines.append(f"  {key}: {min(values):.3f} to {max(values):.3f} ns over {number(len(values))} pins")
    if missing:
        lines.append(f"  {number(missing)} pin and corner pairs have no hold path, and no window")
    return lines


def read_congestion(path):
    """The overflowing gcell edges of a global route's congestion report."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as report:
        text = report.read()
    entries = []
    for block in re.split(r"^violation type: ", text, flags=re.M)[1:]:
        match = re.match(r"(\w+) congestion\n\s*srcs:(.*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                         r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if match is None:
            fail(f"{path}: cannot parse the entry {block.splitlines()[0]}")
        direction, sources, capacity, usage, overflow, *box, layer = match.groups()
        entries.append({"direction": direction.lower(), "nets": len(sources.split()), "capacity": int(capacity),
                        "usage": int(usage), "overflow": int(overflow), "box": [float(value) for value in box],
                        "layer": layer})
    if text.strip() and not entries:
        fail(f"{path} holds no entry that can be parsed")
    return entries


def gap(box, other):
    """The distance between two boxes, 0 where they touch or overlap."""
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return max(dx, dy)


def congestion_section(args, route):
    lines = ["10. GLOBAL-ROUTE OVERFLOW", "",
             f"Edges from the route stage's report after its repair ({args.congestion}), which gives each gcell",
             "and direction with capacity and usage summed over the layers of that direction, but no layer. The",
             "layers come from the stage's first global route, run again on 5_cts.odb with the stage's settings:",
             "a layer is given where the rerun finds it over its capacity in the same gcell and direction. A macro",
             "is named when its outline or its halo lies within one gcell of the edge's gcell. Cells are those of",
             "the final layout whose outline overlaps the gcell."]
    entries = read_congestion(args.congestion)
    halo = [float(row[1]) for row in route if row[0] == "halo"]
    edges = [row for row in route if row[0] == "edges"]
    if len(halo) != 1 or len(edges) != 1:
        fail("route.tsv has no halo or no edge count")
    halo = halo[0]
    macros = {plain(row[1]): [float(value) for value in row[2:6]] for row in route if row[0] == "macro"}
    if not macros:
        fail("route.tsv holds no macro")
    rerun = [{"layer": row[1], "direction": row[2].lower(), "box": [float(value) for value in row[3:7]],
              "capacity": float(row[7]), "usage": float(row[8])} for row in route if row[0] == "over"]
    if len(rerun) != int(edges[0][1]):
        fail(f"route.tsv lists {len(rerun)} edges and counts {edges[0][1]}")

    masters = read_lefs(args.lef)
    components, units = read_components(args.def_path)
    placed = []
    for name, (master, x, y, orientation) in components.items():
        view = masters.get(master)
        if view is None:
            fail(f"no LEF view of {master} ({name})")
        if view["class"].endswith("SPACER") or view["class"] == "BLOCK":
            continue
        width, height = view["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, master, (x / units, y / units, x / units + width, y / units + height)))

    def near_macros(box):
        size = box[2] - box[0]
        found = []
        for name, outline in sorted(macros.items()):
            halo_box = [outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo]
            if gap(box, outline) <= size:
                found.append(f"{name} (outline, {gap(box, outline):.1f} um)")
            elif gap(box, halo_box) <= size:
                found.append(f"{name} (halo, {gap(box, halo_box):.1f} um)")
        return found

    def same_gcell(box, other):
        return all(abs(first - second) < 0.01 for first, second in zip(box, other))

    lines += ["", f"Route stage's report: {len(entries)} entries, {sum(entry['overflow'] for entry in entries)} tracks over"]
    rows = []
    for index, entry in enumerate(entries, 1):
        box = entry["box"]
        layers = [f"{over['layer']} {over['usage']:.0f}/{over['capacity']:.0f}" for over in rerun
                  if same_gcell(over["box"], box) and over["direction"] == entry["direction"]]
        rows.append([str(index), f"({box[0]:.1f}, {box[1]:.1f})-({box[2]:.1f}, {box[3]:.1f})", entry["direction"],
                     str(entry["capacity"]), str(entry["usage"]), str(entry["overflow"]),
                     ", ".join(layers) if layers else "none over in the rerun", str(entry["nets"])])
    lines += table(["edge", "gcell um", "direction", "capacity", "usage", "over", "rerun layer usage/capacity", "nets"],
                   rows)
    for index, entry in enumerate(entries, 1):
        box = entry["box"]
        inside = [(name, master) for name, master, outline in placed if gap(box, outline) == 0.0
                  and outline[0] < box[2] and box[0] < outline[2] and outline[1] < box[3] and box[1] < outline[3]]
        kinds = collections.Counter(kind_of(master) for name, master in inside)
        found = near_macros(box)
        lines.append(f"  edge {index}: macros {', '.join(found) if found else 'none within one gcell'}")
        if inside:
            lines.append(f"    {number(len(inside))} cells: "
                         + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
            lines.append("    " + " ".join(sorted(name for name, master in inside)))
        else:
            lines.append("    no cell")

    lines += ["", f"First global route, run again: {len(rerun)} gcell layers over capacity, "
                  f"{sum(over['usage'] - over['capacity'] for over in rerun):.0f} tracks"]
    rows = []
    for over in sorted(rerun, key=lambda over: (over["box"][0], over["box"][1], over["layer"])):
        box = over["box"]
        found = near_macros(box)
        rows.append([f"({box[0]:.1f}, {box[1]:.1f})-({box[2]:.1f}, {box[3]:.1f})", over["layer"], over["direction"],
                     f"{over['capacity']:.0f}", f"{over['usage']:.0f}", "; ".join(found) if found else "none"])
    lines += table(["gcell um", "layer", "direction", "capacity", "usage", "macro within one gcell"], rows)
    return lines


def report_command(args):
    out = args.out
    with open(os.path.join(out, "cells.json")) as summary_file:
        summary = json.load(summary_file)
    records = summary["records"]
    classes = dict(read_rows(os.path.join(out, "classes.tsv")))
    timing = read_rows(os.path.join(out, "timing.tsv"))
    power = read_rows(os.path.join(out, "power.tsv"))
    setup = {row[1]: row[2:] for row in timing if row[0] == "setup"}
    hold = {row[1]: row[2:] for row in timing if row[0] == "hold"}
    for cause, found in (("setup", setup), ("hold", hold)):
        missing = [name for name, record in records.items() if record["cause"] == cause and name not in found]
        if missing:
            fail(f"timing.tsv has no {cause} row for {len(missing)} cells, such as {missing[0]}")

    lines = [f"DIAGNOSIS OF {summary['build']}", "",
             "Read: the synthesis netlist, the stage DEFs from 3_global_place to 6_final, 6_final.v and the stage",
             "logs of the build.",
             f"Timing: {args.def_path}",
             f"  with {args.spef} at the slow and fast corners and {args.sdc}.",
             f"Power: {args.spef} at the typical corner, {args.power_sdc}, the windows of {args.vcd_dir}.",
             f"Global route: {args.congestion}, and the route stage's first global route run again.", ""]
    lines += added_cells_section(summary) + endpoint_section(records, setup, hold)
    lines += budget_section(summary, hold, classes) + ["", ""]
    lines += places_section(summary) + ["", ""]
    lines += hold_section(records, hold, classes) + ["", ""]
    lines += network_section(summary, timing, out) + ["", ""]
    lines += power_section(power) + ["", ""]
    lines += logic_section(summary) + ["", ""] + function_section(summary) + ["", ""]
    lines += sram_section(records, hold, timing) + ["", ""] + tie_section(summary) + ["", ""]
    lines += congestion_section(args, read_rows(os.path.join(out, "route.tsv")))
    lines += ["", f"ADDED CELLS {len(records)}", f"FUNCTION COUNT {summary['function_count']}"]
    with open(os.path.join(out, "diagnosis.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# CHECK
def check_command(args):
    line, label, verb = COUNT_LINES[args.count]
    if not re.fullmatch(r"\d+", args.limit or ""):
        fail(f"the count limit '{args.limit or ''}' is not a whole number")
    if not os.path.isfile(args.report):
        fail(f"cannot read {args.report}")
    with open(args.report) as report:
        counts = re.findall(rf"^{line} (\d+)$", report.read(), re.M)
    if len(counts) != 1:
        fail(f"{args.report} holds {len(counts)} lines {line} with a count, one expected")
    count, limit = int(counts[0]), int(args.limit)
    if count > limit:
        print(f"FAIL {label} {count} {verb} the limit {limit}")
        sys.exit(1)
    print(f"PASS {label} {count} within the limit {limit}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--build", required=True)
    cells.add_argument("--synthesis", required=True)
    cells.add_argument("--lef", nargs="+", required=True)
    cells.add_argument("--clock-port", nargs="+", required=True)
    cells.add_argument("--reset-sync", required=True)
    cells.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--out", required=True)
    report.add_argument("--def", dest="def_path", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--sdc", required=True)
    report.add_argument("--power-sdc", required=True)
    report.add_argument("--vcd-dir", required=True)
    report.add_argument("--lef", nargs="+", required=True)
    report.add_argument("--congestion", required=True)
    check = commands.add_parser("check")
    check.add_argument("--report", required=True)
    check.add_argument("--limit")
    check.add_argument("--count", choices=sorted(COUNT_LINES), default="added")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    {"cells": cells_command, "report": report_command, "check": check_command}[args.command](args)


if __name__ == "__main__":
    main()
