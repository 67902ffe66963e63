import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import scan_trace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                  "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib"]
THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PARTITIONS = ["u_rxpart0", "u_rxpart1", "u_rxpart2", "u_rxpart3"]
PARTITION_CHAINS = 9
SHIFT_MARGIN = 256

# clock order of each testbench's clock vector
LEVELS = {
    "partition": {"module": "lmx_rxpart", "bench": "lmx_rxpart_scan_tb", "chains": 9,
                  "clocks": ["fclk", "core_clk"]},
    "top": {"module": "lmx_top", "bench": "lmx_top_scan_tb", "chains": 44,
            "clocks": ["fclk0", "fclk1", "fclk2", "fclk3", "core_clk", "serdes_tx_clk", "hclk"]},
}


def fail(message):
    print(f"FAIL: scan shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# cell models
# logic cells and flops are written from their Liberty functions; the clock gates' Liberty describes
# them by a state table, so they get the hand-written latch model
def write_models(work):
    libraries = [os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt))
                 for vt in THRESHOLDS for group in LIBERTY_GROUPS]
    cells = {}
    for library in libraries:
        if not os.path.exists(library):
            fail(f"missing Liberty {library}")
        try:
            cells.update(cell_models.read_liberty(library))
        except cell_models.LibertyError as error:
            fail(str(error))

    physical = []
    for vt in THRESHOLDS.values():
        with open(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) as source:
            text = source.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, flags=re.M | re.S):
            uses = re.findall(r"^\s*PIN \S+.*?^\s*USE (\w+)", body, flags=re.M | re.S)
            pins = re.findall(r"^\s*PIN ", body, flags=re.M)
            if name not in cells and len(uses) == len(pins) and all(use in ("POWER", "GROUND") for use in uses):
                physical.append(name)

    library = {}
    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        for name in sorted(cells):
            cell = cells[name]
            if cell.clock_gate:
                pins = sorted(pin for pin, direction in cell.pins.items() if direction != "internal")
                if pins != ["CLK", "ENA", "GCLK", "SE"]:
                    fail(f"clock gate {name} has pins {pins}")
                out.write(f"module {name} (CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
                          f"  asap7_icg u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
            else:
                try:
                    out.write(cell_models.model(cell))
                except cell_models.LibertyError as error:
                    fail(str(error))
            library[name] = scan_trace.Module(name)
            library[name].ports = {pin: direction for pin, direction in cell.pins.items() if direction in ("input", "output")}
        for name in sorted(set(physical)):
            out.write(f"module {name};\nendmodule\n")
            library[name] = scan_trace.Module(name)
    return [path, os.path.join(ROOT, "sim", "asap7_icg.v")], library


# chains from the netlists, held against the flow's chain reports
def expected_chains(args, level, library):
    library = dict(library)
    library.update(scan_trace.load_library([os.path.join(ROOT, "models", "fakeregfile_64x64.v")]))
    modules = scan_trace.load_netlist(args.partition_netlist)
    if "lmx_rxpart" not in modules:
        fail(f"{args.partition_netlist} holds no lmx_rxpart")
    part_report = scan_trace.read_report(args.partition_chains)
    if sorted(part_report) != list(range(PARTITION_CHAINS)):
        fail(f"{args.partition_chains} lists chains {sorted(part_report)}")
    top_report = {}
    if level == "top":
        top = scan_trace.load_netlist(args.top_netlist)
        if "lmx_top" not in top:
            fail(f"{args.top_netlist} holds no lmx_top")
        modules.update(top)
        top_report = scan_trace.read_report(args.top_chains)
    design = scan_trace.Design(library, modules)
    module = modules[LEVELS[level]["module"]]

    chains = []
    for k in range(LEVELS[level]["chains"]):
        flops, inversions, source = design.chain(module, f"scan_out[{k}]")
        if source != f"scan_in[{k}]":
            raise scan_trace.TraceError(f"scan_out[{k}] is fed from {source}")
        roots = sorted({root for _, root, _ in flops})
        if len(roots) != 1:
            raise scan_trace.TraceError(f"chain {k} has flops on clocks {roots}")
        names = [(".".join(path + (scan_trace.plain(name),))) for name, _, path in flops]

        # chain c of partition m comes out on top port 9m + c
        if level == "partition" or k < len(PARTITIONS) * PARTITION_CHAINS:
            clock, _, listed = part_report[k % PARTITION_CHAINS]
            prefix = "" if level == "partition" else PARTITIONS[k // PARTITION_CHAINS] + "."
            listed = [prefix + name for name in listed]
            if level == "top":
                _, pins = module.instances[PARTITIONS[k // PARTITION_CHAINS]]
                clock = design.clock_port(module, pins[clock][0])
        else:
            if k not in top_report:
                raise scan_trace.TraceError(f"{args.top_chains} has no chain {k}")
            clock, _, listed = top_report[k]
        if roots[0] != clock:
            raise scan_trace.TraceError(f"chain {k} is clocked by {roots[0]}, its report says {clock}")
        if names != listed:
            first = next(i for i in range(min(len(names), len(listed)) + 1)
                         if i >= min(len(names), len(listed)) or names[i] != listed[i])
            raise scan_trace.TraceError(f"chain {k} has {len(names)} flops, its report {len(listed)}; "
                                        f"they part at position {first}")
        chains.append((k, LEVELS[level]["clocks"].index(clock), clock, len(flops), inversions % 2))
    if level == "top" and sorted(top_report) != list(range(len(PARTITIONS) * PARTITION_CHAINS, LEVELS["top"]["chains"])):
        raise scan_trace.TraceError(f"{args.top_chains} lists chains {sorted(top_report)}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    level = "top" if args.top_netlist else "partition"
    if level == "top" and not args.top_chains:
        fail("--top-netlist needs --top-chains")
    start = time.time()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    inputs = [args.partition_netlist, args.partition_chains] + ([args.top_netlist, args.top_chains] if level == "top" else [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    models, library = write_models(args.work)
    try:
        chains = expected_chains(args, level, library)
    except scan_trace.TraceError as error:
        fail(str(error))
    table = os.path.join(args.work, "chains.txt")
    with open(table, "w") as out:
        for chain in chains:
            out.write("{} {} {} {} {}\n".format(*chain))
    traced = time.time()

    bench = LEVELS[level]["bench"]
    sources = [os.path.join(ROOT, "sim", "scan_shift.sv"), os.path.join(ROOT, "sim", bench + ".sv")] + models
    if level == "top":
        sources += [os.path.join(ROOT, "models", "fakeregfile_64x64.v"), args.top_netlist]
    sources.append(args.partition_netlist)
    image = os.path.join(args.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", bench] + sources, os.path.join(args.work, "iverilog.log"), 600)

    # two simulations share the clocks, heaviest first, each to the less loaded run
    clocks = LEVELS[level]["clocks"]
    load = {index: 0 for index in range(len(clocks))}
    for _, index, _, length, _ in chains:
        load[index] += length * (max(other[3] for other in chains if other[1] == index) + SHIFT_MARGIN)
    shares = [[], []]
    for index in sorted(load, key=lambda i: -load[i]):
        min(shares, key=lambda share: sum(load[i] for i in share)).append(index)
    runs = []
    for number, share in enumerate(shares):
        if not share:
            continue
        selection = "".join("1" if index in share else "0" for index in range(len(clocks)))
        log = os.path.join(args.work, f"vvp_{number}.log")
        with open(log, "w") as output:
            process = subprocess.Popen(["vvp", "-n", image, f"+chains={table}", f"+clocks={selection}"],
                                       stdout=output, stderr=subprocess.STDOUT)
        runs.append((process, log, [clocks[index] for index in share]))

    verdicts = []
    checked = 0
    for process, log, names in runs:
        try:
            process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"vvp ran past 1800 s, see {log}")
        with open(log) as result:
            lines = result.read().splitlines()
        found = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
        for line in lines:
            if line.startswith("chain "):
                print(line)
        if process.returncode != 0 or len(found) != 1:
            verdicts.append(f"FAIL: no verdict from the run of {' '.join(names)}, see {log}")
            continue
        verdicts.append(f"{found[0]} ({' '.join(names)})")
        match = re.match(r"PASS: (\d+) chains", found[0])
        if match:
            checked += int(match.group(1))

    flops = sum(chain[3] for chain in chains)
    inverting = sum(chain[4] for chain in chains)
    summary = (f"{LEVELS[level]['module']}, {len(chains)} chains, {flops} flops, {inverting} chains inverting, "
               f"trace {traced - start:.0f} s, total {time.time() - start:.0f} s")
    failed = [verdict.replace("FAIL: ", "", 1) for verdict in verdicts if not verdict.startswith("PASS:")]
    if failed or checked != len(chains):
        fail(f"{'; '.join(failed) or f'{checked} of {len(chains)} chains checked'} ({summary})")
    print(f"PASS: scan shift {summary}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
