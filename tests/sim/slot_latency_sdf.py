#!/usr/bin/env python3
# ==============================================================================
# slot_latency_sdf.py : SDF delays written into the netlist
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", choices=("slow", "fast"), required=True)
parser.add_argument("--sdf", required=True, help="write_sdf output of the corner")
parser.add_argument("--netlist", required=True, help="write_verilog output of the same session")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The slow corner takes the larger of the min and max figures, the fast corner
# the smaller, and a cell output its slowest or fastest arc and state.
pick = max if args.corner == "slow" else min


def value(triple):
    if triple is None:
        return None
    numbers = [float(field) for field in triple.split(":") if field.strip()]
    return pick(numbers) if numbers else None


def merge(kept, rise, fall):
    rise = fall if rise is None else rise
    fall = rise if fall is None else fall
    if rise is None:
        return kept
    if kept is None:
        return [rise, fall]
    return [pick(kept[0], rise), pick(kept[1], fall)]


# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?")
interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?")
cell_delays = {}
arc_delays = {}
wire_delays = {}
instance = None

with open(args.sdf) as stream:
    for line in stream:
        text = line.strip()
        if text.startswith("(INSTANCE"):
            instance = text[len("(INSTANCE"):].rstrip(")").strip()
        elif text.startswith("(INTERCONNECT"):
            match = interconnect.match(text)
            if not match:
                sys.exit(f"unparsed SDF line: {text}")
            delays = merge(None, value(match.group(3)), value(match.group(4)))
            wire_delays.setdefault(match.group(1), []).append((match.group(2), delays or [0.0, 0.0]))
        elif "(IOPATH" in text:
            match = iopath.search(text)
            if not match or not instance:
                sys.exit(f"unparsed SDF line: {text}")
            key = f"{instance}.{match.group(2)}"
            cell_delays[key] = merge(cell_delays.get(key), value(match.group(3)), value(match.group(4)))
            key = (instance, match.group(1).split(")")[-1].strip(), match.group(2))
            arc_delays[key] = merge(arc_delays.get(key), value(match.group(3)), value(match.group(4)))

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# write_verilog ends every statement with ";", and the module with endmodule
statements = []
with open(args.netlist) as stream:
    current = ""
    for line in stream:
        current += line
        if line.rstrip().endswith(";") or line.strip() == "endmodule":
            statements.append(current)
            current = ""
if current.strip() or not statements or statements[-1].strip() != "endmodule":
    sys.exit("the netlist does not end with endmodule")

# Each pin, and each bit of a macro's bus pin, maps to its net
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
head = re.compile(r"\s*(\S+)\s+(\S+)\s*\(")
single = re.compile(r"\.(\w+)\(((?:\\\S+ )|[^(){}]*?)\)")
bus = re.compile(r"\.(\w+)\(\{([^{}]*)\}\)")
nets = {}
places = {}
buses = {}
instance_types = {}
first_instance = None
for index, statement in enumerate(statements):
    match = head.match(statement)
    if not match or match.group(1) in keywords:
        continue
    if first_instance is None:
        first_instance = index
    name = match.group(2)
    instance_types[name] = match.group(1)
    for pin in single.finditer(statement):
        nets[f"{name}.{pin.group(1)}"] = pin.group(2).strip()
        places[f"{name}.{pin.group(1)}"] = (index, pin.group(1), None)
    for pin in bus.finditer(statement):
        elements = [element.strip() for element in pin.group(2).split(",")]
        buses[index, pin.group(1)] = (pin.group(0), elements)
        for position, element in enumerate(elements):
            key = f"{name}.{pin.group(1)}[{len(elements) - 1 - position}]"
            nets[key] = element
            places[key] = (index, pin.group(1), position)

if first_instance is None:
    sys.exit("no instance in the netlist")


def expression(net):
    return net + " " if net.startswith("\\") else net


bus_changes = {}


def reconnect(key, net):
    index, pin, position = places[key]
    if position is None:
        old = f".{pin}({expression(nets[key])})"
        if statements[index].count(old) != 1:
            sys.exit(f"cannot reconnect {key}")
        statements[index] = statements[index].replace(old, f".{pin}({net})")
    else:
        bus_changes.setdefault((index, pin), {})[position] = net


def ns(picoseconds):
    return f"{picoseconds / 1000.0:.4f}"


# ------------------------------------------------------------------------------
# Mean clock arrival at the registers
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of each clock at its
# registers, so the testbench drives and samples the ports from there. The
# trees hold buffers, inverters and clock gates only.
loads_of = {}
for key, net in nets.items():
    if key not in cell_delays:
        loads_of.setdefault(net, []).append(key)
wire_of = {(driver, load): delays for driver, loads in wire_delays.items() for load, delays in loads}


def clock_arrivals(port):
    arrivals = []
    pending = [(port, port, 0.0, 0.0)]
    while pending:
        driver, net, rise, fall = pending.pop()
        for load in loads_of.get(net, []):
            wire = wire_of.get((driver, load), [0.0, 0.0])
            rise_in, fall_in = rise + wire[0], fall + wire[1]
            name, pin = load.rsplit(".", 1)
            kind = instance_types.get(name, "")
            if kind.startswith(("DFF", "SDF")) and pin == "CLK":
                arrivals.append(rise_in)
                continue
            output = f"{name}.{'GCLK' if pin == 'CLK' else 'Y'}"
            if not kind.startswith(("BUF", "HB", "INV", "ICG")) or output not in cell_delays:
                continue
            cell = cell_delays[output]
            if kind.startswith("INV"):
                rise_in, fall_in = fall_in, rise_in
            pending.append((output, nets[output], rise_in + cell[0], fall_in + cell[1]))
    return arrivals


for port in ("clk_core", "tx_clk", "hclk"):
    arrivals = clock_arrivals(port)
    if not arrivals:
        sys.exit(f"{port} reaches no register")
    print(f"clock {port} {sum(arrivals) / len(arrivals):.1f} {len(arrivals)}")

# ------------------------------------------------------------------------------
# Delays into the netlist
# ------------------------------------------------------------------------------

# A gate's delay goes on each of its inputs, as that input's arc plus the
# wire to it, so every path keeps its own arcs. A flop, clock gate or macro
# keeps its clock-to-output delay on its output instead, since a delay on its
# clock pin would move its sampling point. An inverting arc turns a rising
# input into a falling output, and an arc of either sense (XOR) takes the
# slower or faster of the two.
SEQUENTIAL = ("SDF", "DFF", "ICG", "fake")
INVERTING = ("INV", "NAND", "NOR", "AOI", "OAI", "MAJI")
EITHER = ("XOR", "XNOR")


def load_delay(load, wire):
    name, pin = load.rsplit(".", 1)
    kind = instance_types.get(name, "")
    if kind.startswith(SEQUENTIAL) or "[" in pin:
        return wire
    arcs = arcs_of.get((name, pin), [])
    if not arcs:
        return wire
    rise, fall = pick(a[0] for a in arcs), pick(a[1] for a in arcs)
    if kind.startswith(EITHER):
        rise = fall = pick(rise, fall)
    elif kind.startswith(INVERTING):
        rise, fall = fall, rise
    return [wire[0] + rise, wire[1] + fall]


arcs_of = {}
for (name, source, sink), delays in arc_delays.items():
    arcs_of.setdefault((name, source), []).append(delays)

declarations = []
assigns = []
counts = {"drivers": 0, "loads": 0, "unlisted": 0}
outputs = [key for key in cell_delays if key in nets and nets[key]]
ports = [port for port in wire_delays if "." not in port]
for driver in outputs + ports:
    loads = wire_delays.get(driver, [])
    sequential = False
    if driver in ports:
        net = source = driver
    else:
        net = nets[driver]
        name = driver.rsplit(".", 1)[0]
        sequential = instance_types.get(name, "").startswith(SEQUENTIAL)
        source = net
        if sequential or any("." not in load for load, delays in loads):
            source = f"sdf_cell_{counts['drivers']}"
            declarations.append(f"wire {source};\n")
            reconnect(driver, source)
            counts["drivers"] += 1
    cell = cell_delays[driver] if sequential else [0.0, 0.0]
    port_wire = None
    groups = {}
    for load, wire in loads:
        if "." not in load:
            port_wire = wire
            continue
        if load not in nets:
            counts["unlisted"] += 1
            continue
        delays = load_delay(load, wire)
        rise, fall = cell[0] + delays[0], cell[1] + delays[1]
        groups.setdefault((round(rise * 2) / 2, round(fall * 2) / 2), []).append(load)
    for (rise, fall), members in groups.items():
        name = f"sdf_wire_{counts['loads']}"
        declarations.append(f"wire {name};\n")
        assigns.append(f"assign #({ns(rise)}, {ns(fall)}) {name} = {expression(source)};\n")
        for load in members:
            reconnect(load, name)
        counts["loads"] += 1
    if source != net:
        wire = port_wire or [0.0, 0.0]
        assigns.append(f"assign #({ns(cell[0] + wire[0])}, {ns(cell[1] + wire[1])}) {expression(net)} = "
                       f"{expression(source)};\n")

for (index, pin), changes in bus_changes.items():
    old, elements = buses[index, pin]
    elements = [changes.get(position, expression(element)) for position, element in enumerate(elements)]
    statements[index] = statements[index].replace(old, f".{pin}({{{', '.join(elements)}}})")

with open(args.out, "w") as stream:
    stream.write("`timescale 1ns/100fs\n")
    stream.writelines(statements[:first_instance])
    stream.writelines(declarations)
    stream.writelines(statements[first_instance:-1])
    stream.writelines(assigns)
    stream.writelines(statements[-1:])

for name, count in counts.items():
    print(f"{name} {count}")
