#!/usr/bin/env python3
"""Wire capacitance of the nets that cross a partition's edge, from the two levels' SPEF files.

Flat timing links the top's netlist and the partition's, and reads the top's SPEF and the partition's SPEF under
each copy's path. A net that crosses the partition's edge is split between the two files: the top's part ends on
the partition instance's pin, and the partition's part starts at its port. Neither part has a driver and its loads
in one file, so the timer annotates neither, and the flat net keeps only its pin capacitance (run 029: 0.36 fF on
``u_group0/rx_data[376]``, against 0.27 fF of top wire and 1.64 fF of partition wire in the two files). This
script writes, for each flat net at the edge, the total wire capacitance of both parts, which the flat sessions
add to the net as a lumped load.

Output: a TSV with one row per top net that reaches a copy: the copy and pin that name it in the flat netlist,
the top part's capacitance, the partition parts' capacitance (summed over every copy pin on the net) and the
count of copy pins. Capacitances are in fF.
"""

import argparse
import sys


def fail(text):
    print(f"boundary_caps: FAIL ({text})")
    sys.exit(1)


def read_spef(path):
    """Return (name map, cap unit in fF, list of (net name, total cap, connections), port names)."""
    names = {}
    ports = set()
    unit = None
    nets = []
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"PF": 1e3, "FF": 1.0}.get(fields[2].upper())
                if scale is None:
                    fail(f"{path}: unknown capacitance unit {fields[2]}")
                unit = float(fields[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = None
            elif section == "ports" and line.strip() and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    fail(f"{path}: unparsed port line {line.strip()}")
                ports.add(fields[0])
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}: unparsed line {line.strip()}")
                current = [fields[1], float(fields[2]), []]
                nets.append(current)
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = "net"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}: unparsed name map line {line.strip()}")
                names[fields[0]] = fields[1].replace("\\", "")
            elif section == "conn" and current is not None and line[:2] in ("*P", "*I"):
                fields = line.split()
                current[2].append((fields[0], fields[1]))
    if unit is None:
        fail(f"{path} has no *C_UNIT")
    if not nets:
        fail(f"{path} has no *D_NET")
    return names, unit, nets, ports


def resolve(names, token):
    return names.get(token, token).replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the partition's SPEF")
    parser.add_argument("--copies", required=True, help="instance names of the partition, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    copies = set(args.copies.split(","))

    # The partition's part of each port net, by port name
    names, unit, nets, ports = read_spef(args.block)
    ports = {resolve(names, port) for port in ports}
    port_cap = {}
    for _, cap, conns in nets:
        for kind, node in conns:
            if kind == "*P":
                port_cap[resolve(names, node)] = port_cap.get(resolve(names, node), 0.0) + cap * unit
    if not port_cap:
        fail(f"{args.block} has no port nets")

    # The top's nets that reach a copy's pin
    names, unit, nets, _ = read_spef(args.top)
    rows = []
    missing = []
    unwired = set()
    for net, cap, conns in nets:
        pins = []
        for kind, node in conns:
            if kind != "*I" or ":" not in node:
                continue
            instance, pin = node.rsplit(":", 1)
            instance = resolve(names, instance)
            if instance in copies:
                pins.append((instance, pin.replace("\\", "")))
        if not pins:
            continue
        block_total = 0.0
        for instance, pin in pins:
            if pin not in ports:
                missing.append(f"{instance}/{pin}")
            elif pin not in port_cap:
                # A port that the partition's SPEF lists with no net has no wire inside.
                unwired.add(pin)
            else:
                block_total += port_cap[pin]
        rows.append((pins[0][0], pins[0][1], cap * unit, block_total, len(pins)))
    if missing:
        fail(f"{len(missing)} copy pins are no port of the partition's SPEF, first {missing[0]}")
    if not rows:
        fail(f"no net of {args.top} reaches a copy of the partition")
    with open(args.out, "w") as handle:
        handle.write("copy\tpin\ttop_ff\tblock_ff\tcopy_pins\n")
        for row in rows:
            handle.write(f"{row[0]}\t{row[1]}\t{row[2]:.4f}\t{row[3]:.4f}\t{row[4]}\n")
    total = sum(row[2] + row[3] for row in rows)
    print(f"boundary_caps: {len(rows)} nets at the edge of {len(copies)} copies, {total:.1f} fF of wire in all; "
          f"{len(unwired)} ports have no wire inside the partition")


if __name__ == "__main__":
    main()
