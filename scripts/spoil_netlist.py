#!/usr/bin/env python3
# ============================================================================
# spoil_netlist.py  Bad netlist for the simulation checks
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.M | re.S)
CONNECTION = re.compile(r"(\.(\w+)\(\s*)(\\\S+\s|[^()\s]*)(\s*\))")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
OUTPUT_PINS = ("X", "Y", "Q", "Q_N")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--instance", help="instance name as in the netlist, without escape")
target.add_argument("--driver-of", help="output port whose register is spoiled, e.g. sch_free_cells[3]")
parser.add_argument("--pin", required=True)
parser.add_argument("--value", required=True, help="Verilog constant, e.g. 1'b0")
options = parser.parse_args()

text = open(options.netlist).read()
instances = {}
drivers = {}
for match in INSTANCE.finditer(text):
    if match.group(2) in ("module", "input", "output", "wire", "assign"):
        continue
    name = match.group(4).strip().lstrip("\\")
    instances[name] = match
    for _, pin, net, _ in CONNECTION.findall(match.group(6)):
        if pin in OUTPUT_PINS:
            drivers[net.strip()] = name

# The register behind an output port, through its port buffers
name = options.instance
if options.driver_of:
    net = options.driver_of
    aliases = {target.strip(): source.strip() for target, source in ASSIGN.findall(text)}
    name = None
    for _ in range(16):
        net = aliases.get(net, net)
        driver = drivers.get(net)
        if driver is None:
            sys.exit("no driver of %s in %s" % (net, options.netlist))
        master = instances[driver].group(2)
        if not master.startswith("sg13g2_buf_"):
            name = driver
            break
        net = dict((pin, net.strip()) for _, pin, net, _ in CONNECTION.findall(instances[driver].group(6)))["A"]
    if name is None:
        sys.exit("no register behind %s" % options.driver_of)

match = instances.get(name)
if match is None:
    sys.exit("instance %s not found in %s" % (name, options.netlist))

body, count = CONNECTION.subn(
    lambda found: found.group(1) + options.value + found.group(4) if found.group(2) == options.pin else found.group(0),
    match.group(6))
if count == 0 or body == match.group(6):
    sys.exit("instance %s has no pin %s" % (name, options.pin))

with open(options.output, "w") as output:
    output.write(text[:match.start(6)] + body + text[match.end(6):])
print("%s (%s) pin %s tied to %s in %s" % (name, match.group(2), options.pin, options.value, options.output))
