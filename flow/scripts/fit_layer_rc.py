# ============================================================================
# fit_layer_rc.py  Wire values per layer, fitted to an extracted layout
# ============================================================================
# Usage: fit_layer_rc.py LENGTHS SPEF OUTPUT SOURCE
#
# LENGTHS comes from layer_rc_lengths.py and SPEF is the unscaled OpenRCX
# extraction of the same routed database. Each net's total capacitance is
# fitted by least squares as a sum over routing layers of length times a
# value per layer, with the vias' share folded into the layers, since the
# estimates of the flow give a via resistance but no capacitance. Each
# net's summed resistance is fitted as a value per layer and one per cut
# layer. OUTPUT gets set_layer_rc and set_wire_rc lines in the kit's units
# (kohm and pF per micron, kohm per via), unscaled; the flow scales the
# capacitance per corner as sign-off scales its SPEF. SOURCE names the run
# in the file's header. A layer or cut layer without routed wire keeps the
# kit's value and is not written. Needs numpy.

import sys

import numpy

MIN_SHARE = 0.005       # a layer with less of the routed length is not fitted
MIN_MATCHED = 0.99      # share of the SPEF's nets that must have lengths


def fail(message):
    sys.exit("fit_layer_rc: " + message)


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names, nets = {}, {}
    section, net, total, resistance = None, None, 0.0, 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                fail(f"{path} is scaled ({line.strip()}); the fit needs the unscaled extraction")
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                fail(f"{path}: unexpected {line.strip()}")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split(None, 1)
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, name, value = line.split()
                net, total, resistance, section = names.get(name, name), float(value), 0.0, None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                nets[net.replace("\\.", ".").replace("\\/", "/")] = (total, resistance)
                net, section = None, None
            elif section == "res" and line.strip():
                words = line.split()
                if len(words) != 4:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
                resistance += float(words[3])
    if not nets:
        fail(f"no net in {path}")
    return nets


def read_lengths(path):
    with open(path) as lengths:
        header = lengths.readline().split()
        if len(header) < 3 or header[0] != "net":
            fail(f"{path} has no header line")
        dbu = float(header[1])
        columns = header[2:]
        rows = {}
        for line in lengths:
            words = line.split()
            if len(words) != len(columns) + 2:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows[words[0]] = [float(word) for word in words[2:]]
    return dbu, columns, rows


def main():
    if len(sys.argv) != 5:
        fail("usage: fit_layer_rc.py LENGTHS SPEF OUTPUT SOURCE")
    lengths_path, spef_path, output_path, source = sys.argv[1:]
    dbu, columns, rows = read_lengths(lengths_path)
    nets = read_spef(spef_path)

    matched = [name for name in nets if name in rows]
    if len(matched) < MIN_MATCHED * len(nets):
        fail(f"only {len(matched)} of {len(nets)} SPEF nets have routed lengths")

    table = numpy.array([rows[name] for name in matched])
    capacitance = numpy.array([nets[name][0] for name in matched])
    resistance = numpy.array([nets[name][1] for name in matched])
    wires = [i for i, c in enumerate(columns) if "Via" not in c and c != "Cont"]
    vias = [i for i, c in enumerate(columns) if "Via" in c]
    table[:, wires] /= dbu
    total = table[:, wires].sum()
    layers = [i for i in wires if table[:, i].sum() >= MIN_SHARE * total]
    cut_layers = [i for i in vias if table[:, i].sum() > 0]
    if not layers:
        fail("no routed wire")

    c_fit = numpy.linalg.lstsq(table[:, layers], capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(table[:, layers + cut_layers], resistance, rcond=None)[0]
    for index, value in list(zip(layers, c_fit)) + list(zip(layers + cut_layers, r_fit)):
        if value <= 0:
            fail(f"non-positive value for {columns[index]}: {value}")

    predicted = table[:, layers] @ c_fit
    large = capacitance > 0.02
    ratio = predicted[large] / capacitance[large]
    shares = {columns[i]: table[:, i].sum() / total for i in layers}
    signal_c = sum(shares[columns[i]] * c for i, c in zip(layers, c_fit)) / sum(shares.values())
    signal_r = sum(shares[columns[i]] * r for i, r in zip(layers, r_fit)) / sum(shares.values())

    with open(output_path, "w") as out:
        out.write("# Generated by flow/scripts/fit_layer_rc.py; do not edit.\n")
        out.write(f"# Fitted to {source}: {len(matched)} nets, {total / 1e3:.1f} mm of wire.\n")
        out.write("# Fitted over extracted capacitance of the nets above 20 fF: "
                  f"median {numpy.median(ratio):.3f}, 10th percentile {numpy.percentile(ratio, 10):.3f}, "
                  f"90th {numpy.percentile(ratio, 90):.3f} ({large.sum()} nets).\n")
        out.write("# Unscaled (kohm and pF per micron, kohm per via); layers without fitted\n"
                  "# wire keep the kit's values.\n")
        for index, (c, r) in zip(layers, zip(c_fit, r_fit[: len(layers)])):
            out.write(f"set_layer_rc -layer {columns[index]} -resistance {r / 1e3:.5E} "
                      f"-capacitance {c:.5E}\n")
        out.write(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -capacitance {signal_c:.5E}\n")
        for index, r in zip(cut_layers, r_fit[len(layers):]):
            out.write(f"set_layer_rc -via {columns[index]} -resistance {r / 1e3:.5E}\n")
    print(f"fit_layer_rc: {output_path} written from {len(matched)} nets")


main()
