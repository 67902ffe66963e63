#!/usr/bin/env python3
"""Input sources of every cell: the synthesized netlist against a placed or routed one.

For each instance that both netlists hold, each input pin's source is found by walking back
through buffers and delay cells (BUF*, HB*) to the first other driver (an instance's output
pin, or a port or undriven net). The sources of an instance's inputs, taken as a multiset,
must be the same in both netlists: pin swaps between equivalent inputs pass, and a pin tied
high or low passes if it is tied in both. Clock, scan-enable and scan-input pins are left out,
since the flow stitches the chains again and builds the trees. Instances that only one netlist
holds (buffers, tie and fill cells) are not compared.

The top of the reset-fix run (flow files of e9e86cd) fails it: two inverters read a register
of another unit after the placement stage's repair. The connection ECO stage
(flow/eco_connect.tcl, 60195ed) puts them back, and the top of that stage passes.

Usage: connectivity_check.py SYNTH.v FINAL.v   (exit 0 only when every compared instance
matches; any unparsed instance or an empty netlist fails the check)
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SKIPPED_PINS = {"CLK", "SE", "SI", "VDD", "VSS"}
SKIPPED_PREFIXES = ("rdata", "clk", "wclk", "rclk", "scan", "core_clk", "fclk")
BLOCK_OUTPUT_PREFIXES = ("rdata_out", "out_", "scan_out", "cfg_ack", "prbs_ack", "prbs_count", "ovf_toggle")


def load(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        sys.exit(f"FAIL: {path} holds {len(modules)} modules, expected 1")
    instances = re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    if not instances:
        sys.exit(f"FAIL: no instance parsed in {path}")
    cells = {}
    drivers = {}
    for master, name, body in instances:
        if master == "module":
            continue
        pins = {}
        connections = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        if not connections and body.strip():
            sys.exit(f"FAIL: instance {name} in {path} not parsed")
        for pin, value in connections:
            value = value.strip()
            if value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            else:
                pins[pin] = value
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(BLOCK_OUTPUT_PREFIXES):
                drivers[net] = (name, pin)
    return cells, drivers


def source(cells, drivers, net):
    for _ in range(100):
        if net not in drivers:
            return ("net", net)
        name, pin = drivers[net]
        master, pins = cells[name]
        if master.startswith(("BUF", "HB")) and "A" in pins:
            net = pins["A"]
            continue
        return (name, pin)
    return ("loop", net)


def tied(cells, src):
    return src[0] in cells and cells[src[0]][0].startswith("TIE")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    synth_cells, synth_drivers = load(sys.argv[1])
    final_cells, final_drivers = load(sys.argv[2])
    compared = 0
    mismatches = []
    for name, (master, pins) in final_cells.items():
        if name not in synth_cells:
            continue
        compared += 1
        _, synth_pins = synth_cells[name]
        final_sources = []
        synth_sources = []
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in SKIPPED_PINS or pin not in synth_pins or pin.startswith(SKIPPED_PREFIXES):
                continue
            a = source(final_cells, final_drivers, net)
            b = source(synth_cells, synth_drivers, synth_pins[pin])
            if tied(final_cells, a) and (tied(synth_cells, b) or b[1] in ("H", "L")):
                continue
            final_sources.append(a)
            synth_sources.append(b)
        if sorted(final_sources) != sorted(synth_sources):
            mismatches.append((name, master, [s for s in final_sources if s not in synth_sources],
                               [s for s in synth_sources if s not in final_sources]))
    if compared == 0:
        sys.exit("FAIL: no instance is in both netlists")
    for name, master, final_only, synth_only in mismatches:
        print(f"MISMATCH {name} ({master}): final reads {final_only}, synthesized reads {synth_only}")
    verdict = "PASS" if not mismatches else "FAIL"
    print(f"{verdict}: {len(mismatches)} of {compared} instances in both netlists read other sources")
    sys.exit(0 if not mismatches else 1)


if __name__ == "__main__":
    main()
