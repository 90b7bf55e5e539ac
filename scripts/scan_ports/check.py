#!/usr/bin/env python3
import re
import sys


def fail(text):
    print(f"SCAN_PORTS FAIL: {text}")
    sys.exit(1)


# LIBERTY
def read_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)', body, re.M | re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).strip() if function else None)
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
            cells[match.group(1)] = {
                "pins": pins,
                "flop": re.search(r'^\s*ff\s*\(', body, re.M) is not None,
                "next_state": next_state.group(1) if next_state else None,
            }
    return cells


def role(cells, master):
    cell = cells.get(master)
    if cell is None:
        return "unknown"
    inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] == inputs[0]:
        return "buffer"
    if not outputs:
        return "load only"
    if cell["flop"] and {"SCD", "SCE", "D"} <= set(inputs) and cell["next_state"] \
            and re.sub(r"\s", "", cell["next_state"]) == "(SCE*SCD)+(SCE'*D)":
        return "scan flop"
    return "logic"


# NETLIST
def read_module(path, name):
    text = open(path).read()
    start = re.search(r'\bmodule\s+' + re.escape(name) + r'\b', text)
    if not start:
        fail(f"no module {name} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r'//[^\n]*', '', body)
    ports = set()
    for direction in re.finditer(r'\b(input|output|inout)\b([^;]*);', body):
        declaration = direction.group(2)
        bus = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', declaration, re.S)
        names = [item.strip() for item in (bus.group(3) if bus else declaration).split(",") if item.strip()]
        for port in names:
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{port}[{bit}]")
            else:
                ports.add(port)
    if re.search(r'\bassign\b', body):
        fail(f"{path}: assign statements are not read by this check")
    instances = {}
    identifier = r'(\\\S+\s|[A-Za-z_][\w$]*)'
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+' + identifier + r'\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        master, instance, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', connections):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[instance] = (master, pins)
    return ports, instances


def main():
    if len(sys.argv) < 4:
        fail("usage: check.py NETLIST MODULE LIBERTY...")
    netlist, module, liberty = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = read_cells(liberty)
    ports, instances = read_module(netlist, module)
    if not instances:
        fail(f"no instances read from {netlist}")

    loads = {}
    drivers = {}
    for instance, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if not net:
                continue
            direction = cell["pins"].get(pin, (None, None))[0] if cell else None
            if direction == "output":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def buffer_output(instance):
        master, pins = instances[instance]
        output = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "output"][0]
        return pins.get(output)

    # Whether a net comes from the scan_en port through buffers alone.
    def from_scan_enable(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == "scan_en":
                return True
            if net not in drivers:
                return False
            instance, output = drivers[net]
            master, pins = instances[instance]
            if role(cells, master) != "buffer":
                return False
            net = [value for pin, value in pins.items() if pin != output][0]
        return False

    scan_inputs = sorted((port for port in ports if re.fullmatch(r'scan_in\[\d+\]', port)),
                         key=lambda port: int(port[8:-1]))
    if not scan_inputs or "scan_en" not in ports:
        fail(f"{module} has no scan_in or scan_en port")

    failing = 0
    for port in scan_inputs:
        problems = []
        flops = 0
        buffers = 0
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                master = instances[instance][0]
                kind = role(cells, master)
                if kind == "buffer":
                    buffers += 1
                    nets.append(buffer_output(instance))
                elif kind == "scan flop" and pin == "SCD":
                    enable = instances[instance][1].get("SCE")
                    if from_scan_enable(enable):
                        flops += 1
                    else:
                        problems.append(f"{instance} SCE from {enable}, not scan_en")
                elif kind == "load only":
                    continue
                else:
                    problems.append(f"{instance}/{pin} ({master}, {kind})")
        if flops == 0 and not problems:
            problems.append("reaches no scan flop")
        if problems:
            failing += 1
            print(f"SCAN_PORTS {port}: " + "; ".join(problems))
        else:
            print(f"SCAN_PORTS {port}: {flops} scan data pin(s) through {buffers} buffer(s)")

    if failing:
        fail(f"{failing} of {len(scan_inputs)} scan inputs reach more than scan data pins under scan_en")
    print(f"SCAN_PORTS PASS: {len(scan_inputs)} of {len(scan_inputs)} scan inputs reach only scan data pins under scan_en")


main()
