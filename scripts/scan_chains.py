#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain lengths traced through a gate netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"function\s*:\s*\"([^\"]*)\"")


def net_name(text):
    return text.strip()


def stop(message):
    print("FAIL " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------------

def read_cells(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        pin_starts = [(match.start(), match.group(1)) for match in PIN.finditer(body)]
        for pin_index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = DIRECTION.search(pin_body)
            function = FUNCTION.search(pin_body)
            pins[pin] = (direction.group(1) if direction else "", function.group(1).strip() if function else "")
        cells[name] = pins
    return cells


# A cell with one input and one output whose function is that input, or its
# inverse, passes the chain on.
def pass_through(pins):
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]][1].replace(" ", "")
    if function == inputs[0]:
        return inputs[0], outputs[0], False
    if function in ("!" + inputs[0], inputs[0] + "'", "!(" + inputs[0] + ")"):
        return inputs[0], outputs[0], True
    return None


# Scan inputs and scan ports that a net reaches through buffers and
# inverters. Branches into functional logic end without a result.
def chain_steps(net, loads, cells, inverted=False):
    steps = []
    if net.startswith("scan_out["):
        steps.append(("port", net, None, inverted))
    for name, master, pin, connections in loads.get(net, []):
        if master == "assign":
            if name.startswith("scan_out["):
                steps.append(("port", name, None, inverted))
            continue
        if pin == "SCD":
            steps.append(("register", name, connections.get("Q"), inverted))
            continue
        through = pass_through(cells[master])
        if through and through[0] == pin and connections.get(through[1]):
            steps.extend(chain_steps(connections[through[1]], loads, cells, inverted ^ through[2]))
    return steps


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    cells = read_cells(options.liberty)
    text = open(options.netlist).read()
    top = text.find("endmodule")
    if text.count("endmodule") != 1:
        stop("the netlist must hold exactly one module")
    text = text[:top]

    loads = {}
    scan_registers = []
    unknown = set()
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), net_name(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = cells.get(master)
        if pins is None:
            if not master.startswith("RM_IHPSG13"):
                unknown.add(master)
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        if "SCD" in pins and "SCE" in pins:
            scan_registers.append(name)
        for pin, net in connections.items():
            direction = pins.get(pin, ("", ""))[0]
            if direction == "input":
                loads.setdefault(net, []).append((name, master, pin, connections))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(net_name(source), []).append((net_name(target), "assign", "", {}))
    if unknown:
        stop("cells without a Liberty view: " + " ".join(sorted(unknown)))

    ports = re.search(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", text, re.M)
    if not ports:
        stop("the netlist has no scan_in bus")
    chains = int(ports.group(1)) - int(ports.group(2)) + 1

    # ------------------------------------------------------------------------
    # Trace
    # ------------------------------------------------------------------------

    lengths = []
    inversions = []
    rows = []
    seen = set()
    failed = False
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        length = 0
        inverted = False
        first = last = ""
        end = ""
        while True:
            steps = chain_steps(net, loads, cells)
            if len(steps) != 1:
                print("FAIL chain %d branches or breaks after %d registers at net %s (%d loads)" % (chain, length, net, len(steps)))
                failed = True
                break
            kind, name, following, flip = steps[0]
            inverted ^= flip
            if kind == "port":
                end = name
                break
            if name in seen:
                print("FAIL chain %d meets register %s twice" % (chain, name))
                failed = True
                break
            seen.add(name)
            length += 1
            first = first or name
            last = name
            net = following
            if net is None:
                print("FAIL register %s has no Q net" % name)
                failed = True
                break
        if end and end != "scan_out[%d]" % chain:
            print("FAIL chain %d from scan_in[%d] ends at %s" % (chain, chain, end))
            failed = True
        lengths.append(length)
        inversions.append(int(inverted))
        rows.append("%-6d %8d %9s  %s  %s" % (chain, length, "yes" if inverted else "no", first, last))

    if len(seen) != len(scan_registers):
        print("FAIL chains hold %d of %d scan registers" % (len(seen), len(scan_registers)))
        failed = True

    with open(options.table, "w") as table:
        table.write("%-6s %8s %9s  %s\n" % ("chain", "length", "inverted", "first and last register"))
        table.write("\n".join(rows) + "\n")
    with open(options.include, "w") as include:
        include.write("// Generated by scripts/scan_chains.py from %s\n" % options.netlist)
        include.write("localparam int CHAINS = %d;\n" % chains)
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in inversions))
    print("%d chains, %d of %d scan registers, lengths %s" % (chains, len(seen), len(scan_registers), " ".join(map(str, lengths))))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
