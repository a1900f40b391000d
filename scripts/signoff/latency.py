#!/usr/bin/env python3
# Port-to-port register count

import argparse
import collections
import gzip
import json
import pathlib
import re
import shutil
import subprocess
import sys


class CheckError(Exception):
    pass


# Read each Liberty cell's clock pins and whether it stores state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}") from None
        chunks = re.split(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
        if len(chunks) < 3:
            raise CheckError(f"{path} has no cell")
        for name, body in zip(chunks[1::2], chunks[2::2]):
            clocks = set()
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                if re.search(r"\bclock\s*:\s*true\b", pin_body):
                    clocks.add(pin)
            state = re.search(r"\b(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(", body) is not None
            cells[name] = {"clocks": clocks, "state": state}
    return cells


# Write the linked netlists as JSON with Yosys
def netlist_json(netlists, libraries, top, folder):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not installed")
    for path in netlists + libraries:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing {path}")
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / "latency_netlist.json"
    script = [f"read_liberty -lib -ignore_miss_func {path}" for path in libraries]
    script += [f"read_verilog {path}" for path in netlists]
    script += [f"hierarchy -check -top {top}", f"write_json {output}"]
    (folder / "latency_netlist.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-s", str(folder / "latency_netlist.ys")],
                         capture_output=True, text=True, timeout=1800)
    if run.returncode != 0:
        raise CheckError(f"yosys failed: {run.stderr.strip()[-400:]}")
    return json.loads(output.read_text())


# Build a module's arcs between net bits
# Combinational cells join every input to every output at no cost, state-holding cells (registers, SRAMs, clock
# gates) at a cost of one. Clock pins and the scan pins start no arc, and neither does a cell with no pin
# connected, such as a spare tie cell whose output is open.
def module_arcs(name, modules, cells, summaries, scan_pins):
    free = collections.defaultdict(set)
    costly = collections.defaultdict(list)
    for instance, cell in modules[name]["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in summaries:
            ports = summaries[kind]["ports"]
            for (port, index), arcs in summaries[kind]["arcs"].items():
                source = connections[port][index]
                if isinstance(source, str):
                    continue
                for cost, targets in arcs.items():
                    bits = [connections[target][bit] for target, bit in targets]
                    bits = [bit for bit in bits if not isinstance(bit, str)]
                    if cost == 0:
                        free[source].update(bits)
                    else:
                        costly[source].append((cost, bits))
            continue
        if not connections:
            continue
        if kind not in cells:
            raise CheckError(f"{name}/{instance}: cell {kind} is in no Liberty file and no netlist")
        directions = cell.get("port_directions")
        if not directions:
            raise CheckError(f"{name}/{instance}: no port directions for {kind}")
        info = cells[kind]
        outputs = [bit for port, bits in connections.items() if directions[port] == "output"
                   for bit in bits if not isinstance(bit, str)]
        for port, bits in connections.items():
            if directions[port] != "input" or port in info["clocks"] or (info["state"] and port in scan_pins):
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if info["state"]:
                    costly[bit].append((1, outputs))
                else:
                    free[bit].update(outputs)
    return free, costly


# Find the fewest registers from each source bit to each sink bit
# The sources travel together as bit sets, level by level in register count, so each pair is found at its
# least count once.
def shortest(free, costly, sources, sinks, deepest):
    best = {}
    pending = collections.defaultdict(dict)
    for index, bit in enumerate(sources):
        pending[0][bit] = pending[0].get(bit, 0) | (1 << index)
    found = collections.defaultdict(dict)
    while pending:
        level = min(pending)
        if level > deepest:
            break
        work = []
        for bit, bits in pending.pop(level).items():
            new = bits & ~best.get(bit, 0)
            if new:
                best[bit] = best.get(bit, 0) | new
                work.append((bit, new))
        while work:
            bit, bits = work.pop()
            if bit in sinks:
                found[bit][level] = found[bit].get(level, 0) | bits
            for target in free.get(bit, ()):
                new = bits & ~best.get(target, 0)
                if new:
                    best[target] = best.get(target, 0) | new
                    work.append((target, new))
            for cost, targets in costly.get(bit, ()):
                later = pending[level + cost]
                for target in targets:
                    later[target] = later.get(target, 0) | bits
    return found


# Name the stream of a port (the group number at the top, empty in a partition)
def stream(port, pattern):
    match = re.match(pattern, port)
    return re.sub(r"\D", "", match.group(0)) if match else None


def general(port, letter):
    return re.sub(r"^([a-z]+)\d+_", rf"\1{letter}_", port)


def port_bits(module, direction):
    bits = []
    for port, info in module["ports"].items():
        if info["direction"] == direction:
            for index, bit in enumerate(info["bits"]):
                bits.append((port, index, bit))
    return bits


# Summarize a hardened block as arcs from its input bits to its output bits
def summarize(name, modules, cells, summaries, scan_pins, deepest):
    free, costly = module_arcs(name, modules, cells, summaries, scan_pins)
    inputs = [entry for entry in port_bits(modules[name], "input") if not isinstance(entry[2], str)]
    outputs = port_bits(modules[name], "output")
    sinks = {bit: (port, index) for port, index, bit in outputs if not isinstance(bit, str)}
    found = shortest(free, costly, [bit for _, _, bit in inputs], set(sinks), deepest)
    arcs = collections.defaultdict(lambda: collections.defaultdict(list))
    for sink, levels in found.items():
        for level, bits in levels.items():
            index = 0
            while bits:
                if bits & 1:
                    port, bit = inputs[index][0], inputs[index][1]
                    arcs[(port, bit)][level].append(sinks[sink])
                bits >>= 1
                index += 1
    return {"ports": modules[name]["ports"], "arcs": arcs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", default=r"rx\d*_")
    parser.add_argument("--sinks", default=r"tx\d*_")
    parser.add_argument("--cycles", type=int, default=8)
    parser.add_argument("--scan-pins", nargs="*", default=["SI", "SE"])
    args = parser.parse_args()

    failures = []
    try:
        print(f"latency: reading {len(args.liberty)} Liberty files")
        cells = read_liberty(args.liberty)
        print(f"latency: linking {args.top} from {len(args.netlists)} netlists with Yosys")
        design = netlist_json(args.netlists, args.liberty, args.top, pathlib.Path(args.out))
        modules = {name: module for name, module in design["modules"].items()
                   if not module.get("attributes", {}).get("blackbox")}
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")

        # Summarize the hardened blocks first
        summaries = {}
        deepest = 4 * args.cycles
        for name in modules:
            if name != args.top:
                print(f"latency: summarizing {name}")
                summaries[name] = summarize(name, modules, cells, summaries, args.scan_pins, deepest)

        print(f"latency: tracing {args.top}")
        free, costly = module_arcs(args.top, modules, cells, summaries, args.scan_pins)
        top = modules[args.top]
        sources = [entry for entry in port_bits(top, "input") if re.match(args.sources, entry[0])]
        sinks = {entry[2]: entry for entry in port_bits(top, "output") if re.match(args.sinks, entry[0])}
        if not sources or not sinks:
            raise CheckError(f"{args.top} has {len(sources)} source and {len(sinks)} sink pins")
        found = shortest(free, costly, [bit for _, _, bit in sources], set(sinks), deepest)

        # Tally the pairs by port and least register count
        # A word stays in its own stream (rxG to txG), where every pair must take exactly the stated count. A pair
        # across streams runs through control state (reports, the register bus) and may only take more.
        table = collections.defaultdict(collections.Counter)
        own_sources = set()
        own_sinks = set()
        for sink, levels in found.items():
            sink_port, sink_index, _ = sinks[sink]
            sink_stream = stream(sink_port, args.sinks)
            for level, bits in levels.items():
                index = 0
                while bits:
                    if bits & 1:
                        source_port = sources[index][0]
                        own = stream(source_port, args.sources) == sink_stream
                        if own:
                            own_sources.add(index)
                            own_sinks.add(sink)
                        table[(general(source_port, "G"), general(sink_port, "G" if own else "H"), own)][level] += 1
                    bits >>= 1
                    index += 1
        unreached_sinks = [f"{port}[{index}]" for bit, (port, index, _) in sinks.items() if bit not in own_sinks]
        silent_sources = [f"{port}[{index}]" for number, (port, index, _) in enumerate(sources)
                          if number not in own_sources]

        print()
        print(f"Registers on the shortest path from each source pin bit to each sink pin bit it reaches")
        header = ["from", "to", "stream", "pairs", "fewest", "most"]
        rows = []
        for (source, sink, own), counts in sorted(table.items(), key=lambda item: (not item[0][2], item[0])):
            rows.append([source, sink, "own" if own else "other", str(sum(counts.values())), str(min(counts)),
                         str(max(counts))])
            wrong = {level: pairs for level, pairs in counts.items()
                     if level != args.cycles and (own or level < args.cycles)}
            if wrong:
                failures.append(f"{source} to {sink}: " + ", ".join(f"{pairs} pairs at {level}"
                                                                    for level, pairs in sorted(wrong.items())))
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
        print()
        print(f"Sink bits that their own stream does not reach: {len(unreached_sinks)}", *unreached_sinks[:8])
        print(f"Source bits that reach no sink of their stream: {len(silent_sources)}", *silent_sources[:8])
        if unreached_sinks:
            failures.append(f"{len(unreached_sinks)} sink bits not reached from their own stream")
        if silent_sources:
            failures.append(f"{len(silent_sources)} source bits reach no sink of their own stream")
        if not table:
            raise CheckError("no source reaches a sink")
    except CheckError as error:
        failures.append(str(error))
    except (subprocess.TimeoutExpired, json.JSONDecodeError, KeyError) as error:
        failures.append(f"could not run: {error!r}")

    print()
    print("The count is structural: it shows the register depth of every data path with the scan pins held off,")
    print("not the cycle in which a value arrives. Clock gating, enables, SRAM read timing, history and carry")
    print("registers that hold older words, and reset are for the testbench, which checks every word's latency.")
    if failures:
        print(f"latency: FAIL ({'; '.join(failures[:6])})")
        return 1
    print("latency: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
