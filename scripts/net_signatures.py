#!/usr/bin/env python3
"""Net signatures of a gate-level netlist, and the nets of one netlist matched in another.

Every register output, SRAM output, clock-gate output and input port takes a random word keyed by its
instance and pin (or port) name, so that two netlists of the same RTL give equal words to the same register.
The combinational cells are then evaluated from their Liberty functions in functional mode (scan_en and
test_mode 0), and each net's word is its signature. Two nets with equal signatures compute the same function
of the registers, SRAM outputs and ports; a net equal to the inverse of another matches it inverted.

  net_signatures.py LIBERTY OLD.v NEW.v NAME...      for each NAME (a net of OLD.v, or INSTANCE/PIN for the
                                                     net on a pin of OLD.v), the nets of NEW.v with the same
                                                     function or its inverse, with their drivers

Exit status 1 when a name is missing from OLD.v, when a cell has no usable Liberty function, or when the
evaluation cannot order the combinational cells (a loop).
"""
import random
import re
import sys

# Words of 64-bit chunks. In most chunks every source shares one density of ones, so that wide ANDs and ORs of
# register bits take both values; the first six chunks are even.
DENSITIES = [0.5] * 6 + [0.05, 0.95, 0.02, 0.98, 0.1, 0.9, 0.01, 0.99, 0.2, 0.8, 0.3, 0.7, 0.004, 0.996]
# In the threshold chunks a bus bit below the threshold is mostly 1 and the others mostly 0 (or the reverse), so
# that compares of a magnitude against a constant take both values; a source without an index stays even.
THRESHOLDS = [(t, below) for t in (1, 2, 3, 4, 5, 6, 8, 12) for below in (True, False)]
CHUNK = 64
WIDTH = CHUNK * (len(DENSITIES) + len(THRESHOLDS))
MASK = (1 << WIDTH) - 1
ZERO_PORTS = {"scan_en", "test_mode"}


def liberty_cells(path):
    """Cell name -> (inputs, {output: function or None}, sequential)."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        pos = start
        while depth:
            nxt = re.search(r"[{}]", text[pos:])
            pos += nxt.end()
            depth += 1 if nxt.group(0) == "{" else -1
        body = text[start:pos]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        inputs, outputs = [], {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            pstart = pin.end()
            d, p = 1, pstart
            while d:
                nxt = re.search(r"[{}]", body[p:])
                p += nxt.end()
                d += 1 if nxt.group(0) == "{" else -1
            pbody = body[pstart:p]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
            function = re.search(r'function\s*:\s*"([^"]*)"', pbody)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over the dict v."""
    expr = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: 'v["%s"]' % m.group(1), expr)
    expr = expr.replace('v["0"]', "0").replace('v["1"]', "MASK")
    return compile(expr.strip(), function, "eval")


def read_netlist(path):
    """(ports {name: direction}, instances [(cell, name, {pin: net})], assigns [(lhs, rhs)])."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ident = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text):
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                hi, lo = int(match.group(3)), int(match.group(4))
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    ports["%s[%d]" % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = []
    for match in re.finditer(r"(?m)^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + ident + r")\s*\((.*?)\)\s*;", text, flags=re.S):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + ident + r"|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = normal(pin.group(2))
        instances.append((cell, normal(name), pins))
    assigns = [(normal(a), normal(b)) for a, b in re.findall(r"\bassign\s+(\S+(?:\s)?)\s*=\s*([^;]+);", text)]
    return ports, instances, assigns


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def word(key):
    generator = random.Random(key)
    value = 0
    for index, density in enumerate(DENSITIES):
        for bit in range(CHUNK):
            if generator.random() < density:
                value |= 1 << (index * CHUNK + bit)
    bus_bit = re.search(r"\[(\d+)\][^\[]*$", key)
    for index, (threshold, below) in enumerate(THRESHOLDS, start=len(DENSITIES)):
        if bus_bit is None:
            density = 0.5
        else:
            density = 0.97 if (int(bus_bit.group(1)) < threshold) == below else 0.03
        for bit in range(CHUNK):
            if generator.random() < density:
                value |= 1 << (index * CHUNK + bit)
    return value


def signatures(cells, netlist):
    """Net -> signature, and net -> driver description."""
    ports, instances, assigns = netlist
    value, driver = {}, {}
    for port, direction in ports.items():
        if direction == "input":
            base = port.split("[")[0]
            value[port] = 0 if base in ZERO_PORTS else word("port:" + port)
            driver[port] = "port"
    value["1'b0"], value["1'b1"] = 0, MASK
    pending = []
    for cell, name, pins in instances:
        if cell not in cells:
            # A macro: each output pin is a source of its own
            for pin, net in pins.items():
                if re.match(r"^[AB]_DOUT", pin):
                    value[net] = word("macro:%s/%s" % (name, pin))
                    driver[net] = "%s/%s (%s)" % (name, pin, cell)
            continue
        inputs, outputs, sequential = cells[cell]
        for pin, function in outputs.items():
            net = pins.get(pin)
            if not net:
                continue
            if sequential or function is None or "IQ" in function or "int_" in function:
                value[net] = word("seq:%s/%s" % (name, pin))
                driver[net] = "%s/%s (%s)" % (name, pin, cell)
            else:
                pending.append((net, compile_function(function), {p: pins.get(p) for p in inputs}, name, pin, cell))
    for lhs, rhs in assigns:
        pending.append((lhs, compile("v['X']", "assign", "eval"), {"X": rhs}, "assign", "", ""))
    # Evaluate in waves until nothing is left
    while pending:
        rest = []
        for net, code, inputs, name, pin, cell in pending:
            if all(n is None or n in value for n in inputs.values()):
                v = {p: (value[n] if n is not None else 0) for p, n in inputs.items()}
                value[net] = eval(code, {"MASK": MASK}, {"v": v}) & MASK
                driver[net] = "%s/%s (%s)" % (name, pin, cell)
            else:
                rest.append((net, code, inputs, name, pin, cell))
        if len(rest) == len(pending):
            missing = sorted({n for r in rest for n in r[2].values() if n is not None and n not in value})[:10]
            sys.exit("net_signatures: cannot order %d cells; undriven or looped nets such as %s" % (len(rest), missing))
        pending = rest
    return value, driver


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    cells = liberty_cells(sys.argv[1])
    old = read_netlist(sys.argv[2])
    new = read_netlist(sys.argv[3])
    old_value, old_driver = signatures(cells, old)
    new_value, new_driver = signatures(cells, new)
    old_pins = {"%s/%s" % (name, pin): net for _, name, pins in old[1] for pin, net in pins.items()}
    by_value = {}
    for net, val in new_value.items():
        by_value.setdefault(val, []).append(net)
    status = 0
    for name in sys.argv[4:]:
        net = old_pins.get(name, name)
        if net not in old_value:
            print("MISSING %s" % name)
            status = 1
            continue
        val = old_value[net]
        same = sorted(by_value.get(val, []))
        inverse = sorted(by_value.get(~val & MASK, []))
        constant = " (constant)" if val in (0, MASK) else ""
        print("NAME %s net %s driver %s%s" % (name, net, old_driver.get(net, "?"), constant))
        if constant:
            print("  CONSTANT in %d nets of the new netlist" % (len(same) + len(inverse)))
            continue
        for n in same:
            print("  SAME %s driver %s" % (n, new_driver.get(n, "?")))
        for n in inverse:
            print("  INVERSE %s driver %s" % (n, new_driver.get(n, "?")))
        if not same and not inverse:
            print("  NONE")
    return status


if __name__ == "__main__":
    sys.exit(main())
