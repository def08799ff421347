#!/usr/bin/env python3
# Usage: scripts/scan_shift.py --netlist NETLIST.v --chains CHAINS [--out DIR] [--threads N]

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "axi_aclk"}
EXTRA_BITS = 16
SHIFT_PERIOD_NS = 40
TOP = "mpcp"
SEED = 2025

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd")
LIBERTY = os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")
CELL_MODELS = [os.path.join(KIT, "verilog", "primitives.v"), os.path.join(KIT, "verilog", "sky130_fd_sc_hd.v")]
OWN_MODELS = [os.path.join(ROOT, "sim", name) for name in
              ["sky130_fd_sc_hd__sdlclkp.v",
               "sky130_sram_1kbyte_1rw1r_32x256_8.v",
               "sky130_sram_2kbyte_1rw1r_32x512_8.v"]]


class CheckError(Exception):
    pass


def read_library(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    test_depth = None
    with open(path) as handle:
        for line in handle:
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group and test_depth is None:
                kind, name = group.groups()
                if kind == "cell":
                    cell = {"pins": {}, "functions": {}, "clock": None, "gate": {}}
                    cells[name] = cell
                    cell_depth = depth
                elif kind == "pin" and cell is not None:
                    pin = name
                elif kind == "test_cell":
                    test_depth = depth
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and cell is not None and test_depth is None:
                key, value = attribute.groups()
                if key == "direction" and pin:
                    cell["pins"][pin] = value
                elif key == "function" and pin:
                    cell["functions"][pin] = value.replace(" ", "")
                elif key == "clocked_on":
                    cell["clock"] = value.replace(" ", "")
                elif key == "clock_gating_integrated_cell":
                    cell["gate"]["type"] = value
                elif key.startswith("clock_gate_") and value == "true" and pin:
                    cell["gate"][key[len("clock_gate_"):-len("_pin")]] = pin
            depth += line.count("{") - line.count("}")
            if test_depth is not None and depth <= test_depth:
                test_depth = None
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
    if not any(cell["clock"] for cell in cells.values()):
        raise CheckError(f"no flip-flop cell found in {path}")
    return cells


def buffer_input(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and cell["functions"].get(outputs[0], "").strip("()") == inputs[0]:
        return inputs[0]
    return None


# OpenROAD writes a bracket or other special character in a name with a
# backslash before it (word\[3\]), so a backslash is dropped and the
# character after it kept as it stands.
def odb_name(text):
    return re.sub(r"\\(.)", r"\1", text)


# A Verilog escaped identifier runs from its backslash to the next white
# space and names the same object as the text between them.
def verilog_name(text):
    return text[1:] if text.startswith("\\") else text


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise CheckError(f"{path}:{number}: expected 'chain <index> <clock port> <length>'")
                index = int(words[1])
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} given twice")
                current = {"clock": words[2], "length": int(words[3]), "flops": [], "line": number}
                chains[index] = current
            elif len(words) == 1 and current is not None:
                current["flops"].append(odb_name(words[0]))
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
NOT_INSTANCES = ("module", "assign", "input", "output", "inout", "wire", "reg", "supply0", "supply1")


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        return verilog_name(name) + re.sub(r"\s+", "", rest)
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {verilog_name(name): body for name, body in
               re.findall(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, flags=re.S)}
    if top not in modules:
        raise CheckError(f"module {top} not found in {path}")
    body = modules[top]

    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
            body, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append((direction, name, int(msb) if msb else None, int(lsb) if lsb else None))
    if not ports:
        raise CheckError(f"no port declarations found in module {top} of {path}")

    # The clock trace follows nets inside one module, so a netlist with
    # hierarchy is refused rather than traced in part.
    cells = {}
    connections = {}
    spans = {}
    for match in re.finditer(rf"(?:(?<=;)|^)\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", body, flags=re.S | re.M):
        cell, instance = verilog_name(match.group(1)), verilog_name(match.group(2))
        if cell in NOT_INSTANCES:
            continue
        if cell in modules:
            raise CheckError(f"{path} is hierarchical ({instance} of module {cell}); the check reads a flat netlist")
        if instance in cells:
            raise CheckError(f"two instances of {path} are both named {instance}")
        cells[instance] = cell
        connections[instance] = {pin: net_key(net) for pin, net in
                                 re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[[^]]*\])?|[^()]*?)\s*\)", match.group(3))}
        spans[instance] = match.span(3)
    aliases = {net_key(left): net_key(right) for left, right in
               re.findall(rf"\bassign\s+((?:{IDENTIFIER})\s*(?:\[[^]]*\])?)\s*=\s*([^;]+?)\s*;", body)}
    return {"top": top, "body": body, "ports": ports, "cells": cells, "connections": connections,
            "spans": spans, "aliases": aliases}


# CLOCK NETWORK IN SHIFT
# The simulation clocks every flip-flop straight from its clock port, as
# static timing does with ideal clocks. Run through the tree at zero delay
# under Verilator, a flip-flop that feeds a clock gate's enable hands its
# new value to the next flip-flop of its chain in the same edge, a race of
# the simulation's scheduling that silicon with met hold does not have.
# Moving the clock pins is valid only where each one reaches its port
# through non-inverting buffers and clock gates held open by scan_en, which
# is checked here. Skew and hold in shift are left to static timing.
def trace_clocks(netlist, library):
    cells = netlist["cells"]
    connections = netlist["connections"]
    inputs = set()
    for direction, name, msb, lsb in netlist["ports"]:
        if direction == "input":
            if msb is None:
                inputs.add(name)
            else:
                inputs.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    drivers = {}
    for instance, pins in connections.items():
        cell = library.get(cells[instance])
        if cell:
            for pin, net in pins.items():
                if cell["pins"].get(pin) == "output" and net:
                    drivers[net] = (instance, pin)

    known = {}

    def source(net, through_gates):
        # Port the net reaches, with the buffers and gates on the way
        key = (net, through_gates)
        if key in known:
            return known[key]
        path = []
        for _ in range(1000):
            if net in netlist["aliases"]:
                net = netlist["aliases"][net]
                continue
            if net in inputs:
                result = (net, path, None)
                break
            if net not in drivers:
                result = (None, path, f"net {net or '(none)'} has no driver among the kit's cells")
                break
            instance, pin = drivers[net]
            cell = library[cells[instance]]
            buffer = buffer_input(cell)
            gate = cell["gate"]
            if buffer:
                path.append(instance)
                net = connections[instance].get(buffer)
            elif through_gates and gate.get("out") == pin and gate.get("clock") in connections[instance]:
                enable = source(connections[instance].get(gate.get("test")), False)[0] if gate.get("test") else None
                if enable != "scan_en":
                    result = (None, path, f"clock gate {instance} ({cells[instance]}) is not held open by scan_en "
                                          f"(its test enable comes from {enable or 'no port'})")
                    break
                path.append(instance)
                net = connections[instance][gate["clock"]]
            else:
                result = (None, path, f"net {net} is driven by {instance} ({cells[instance]}), "
                                      f"neither a buffer nor a clock gate")
                break
        else:
            result = (None, path, f"net {net} runs in a loop")
        known[key] = result
        return result

    ports = {}
    depths = {}
    gated = {}
    problems = []
    faults = {}
    for instance, name in sorted(cells.items()):
        clock = library.get(name, {}).get("clock")
        if not clock:
            continue
        if not re.fullmatch(r"\w+", clock):
            problems.append(f"{instance} ({name}) is clocked on {clock}, not on a rising clock pin")
            continue
        port, path, fault = source(connections[instance].get(clock), True)
        if fault:
            faults.setdefault(fault, []).append(instance)
            continue
        ports[instance] = port
        depths[port] = max(depths.get(port, 0), len(path))
        if any(library[cells[cell]]["gate"] for cell in path):
            gated[port] = gated.get(port, 0) + 1
    for fault, instances in faults.items():
        problems.append(f"{fault}, above {len(instances)} flip-flops ({instances[0]} first)")
    return ports, depths, gated, problems


def write_shift_netlist(netlist, library, ports, path):
    body = netlist["body"]
    pieces = []
    done = 0
    for instance, port in sorted(ports.items(), key=lambda item: netlist["spans"][item[0]]):
        start, end = netlist["spans"][instance]
        clock = library[netlist["cells"][instance]]["clock"]
        text, count = re.subn(rf"\.{clock}\s*\(\s*(?:\\\S+\s*(?:\[[^]]*\])?|[^()]*?)\s*\)", f".{clock}({port})",
                              body[start:end])
        if count != 1:
            raise CheckError(f"cannot reconnect the clock pin of {instance}")
        pieces += [body[done:start], text]
        done = end
    pieces.append(body[done:])
    with open(path, "w") as handle:
        handle.write(f"module {netlist['top']}" + "".join(pieces) + "endmodule\n")


def check_chains(chains, instances, library):
    flops = {name for name, cell in library.items() if cell["clock"]}
    problems = []
    expected = sorted(CHAIN_CLOCKS)
    if sorted(chains) != expected:
        problems.append(f"chains {sorted(chains)} found, {expected} expected")
    for index, chain in sorted(chains.items()):
        want = CHAIN_CLOCKS.get(index)
        if want and chain["clock"] != want:
            problems.append(f"chain {index} is on {chain['clock']}, the specification puts it on {want}")
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {index} lists {len(chain['flops'])} flip-flops under a length of {chain['length']}")
        if chain["length"] == 0:
            problems.append(f"chain {index} is empty")

    place = {}
    for index, chain in sorted(chains.items()):
        for name in chain["flops"]:
            if name in place:
                problems.append(f"{name} is in chain {place[name]} and in chain {index}")
                continue
            place[name] = index
            if name not in instances:
                problems.append(f"{name} of chain {index} is not in the netlist")
            elif instances[name] not in flops:
                problems.append(f"{name} of chain {index} is a {instances[name]}, not a flip-flop")
    netlist_flops = sorted(name for name, cell in instances.items() if cell in flops)
    unchained = [name for name in netlist_flops if name not in place]
    for name in unchained[:10]:
        problems.append(f"{name} ({instances[name]}) is in no chain")
    if len(unchained) > 10:
        problems.append(f"... {len(unchained) - 10} more flip-flops in no chain")
    return netlist_flops, problems


def write_bench(path, ports):
    names = {name for _, name, _, _ in ports}
    for needed in ["clk", "axi_aclk", "rst_n", "axi_aresetn", "scan_en", "scan_in", "scan_out"]:
        if needed not in names:
            raise CheckError(f"the netlist has no port {needed}")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for direction, name, msb, lsb in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {vector}{name};")
    lines += [
        "",
        "  localparam int STEPS = `STEPS;",
        "  logic [7:0] pattern [STEPS];",
        "  int output_file;",
        "",
        f"  {TOP} dut (",
        ",\n".join(f"    .{name}({name})" for _, name, _, _ in ports),
        "  );",
        "",
        "  // SHIFT MODE",
        "  // Both clock ports carry the same shift clock, resets stay inactive and",
        "  // every other input is held at 0.",
        "  initial begin",
    ]
    for direction, name, _, _ in ports:
        if direction == "input" and name not in ("clk", "axi_aclk"):
            value = {"rst_n": "1'b1", "axi_aresetn": "1'b1", "scan_en": "1'b1"}.get(name, "'0")
            lines.append(f"    {name} = {value};")
    lines += [
        "    clk = 1'b0;",
        "    axi_aclk = 1'b0;",
        '    $readmemh("pattern.hex", pattern);',
        '    output_file = $fopen("scan_out.hex", "w");',
        "    for (int step = 0; step < STEPS; step++) begin",
        f"      #({SHIFT_PERIOD_NS / 2});",
        '      $fwrite(output_file, "%h\\n", scan_out);',
        "      scan_in = pattern[step];",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      clk = 1'b1;",
        "      axi_aclk = 1'b1;",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      clk = 1'b0;",
        "      axi_aclk = 1'b0;",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "    end",
        "    $fclose(output_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def judge(index, chain, stimulus, observed):
    # Bit k of the pattern enters at edge k + 1 and is at scan_out after edge k + length.
    length = chain["length"]
    count = length + EXTRA_BITS
    wanted = [stimulus[k] for k in range(count)]
    seen = observed[length:length + count]
    if seen == wanted:
        return True, f"pattern of {count} bits out after {length} clocks"
    for delay in range(len(observed) - count + 1):
        window = observed[delay:delay + count]
        if window == wanted:
            return False, f"pattern out after {delay} clocks, not {length}"
        if window == [1 - bit for bit in wanted]:
            return False, f"pattern out inverted after {delay} clocks"
    errors = sum(1 for a, b in zip(seen, wanted) if a != b)
    return False, f"pattern never out; {errors} of {count} bits differ after {length} clocks"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    for path in [args.netlist, args.chains, LIBERTY] + CELL_MODELS + OWN_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    if not shutil.which("verilator"):
        raise CheckError("verilator is not installed")

    library = read_library(LIBERTY)
    chains = read_chains(args.chains)
    netlist = read_netlist(args.netlist, TOP)
    print(f"scan_shift: netlist {args.netlist}, {len(netlist['cells'])} instances")
    print(f"scan_shift: chains {args.chains}, {len(chains)} chains")

    netlist_flops, problems = check_chains(chains, netlist["cells"], library)
    print(f"scan_shift: {len(netlist_flops)} flip-flops in the netlist, "
          f"{sum(len(chain['flops']) for chain in chains.values())} in the chain file")
    for problem in problems:
        print(f"FAIL chain file: {problem}")

    # CLOCKS
    clock_of, depths, gated, clock_problems = trace_clocks(netlist, library)
    for port in sorted(depths):
        count = sum(1 for value in clock_of.values() if value == port)
        print(f"scan_shift: {count} flip-flops reach {port} through up to {depths[port]} buffers and gates, "
              f"{gated.get(port, 0)} of them behind clock gates held open by scan_en")
    for index, chain in sorted(chains.items()):
        wrong = [name for name in chain["flops"] if name in clock_of and clock_of[name] != chain["clock"]]
        for name in wrong[:10]:
            clock_problems.append(f"{name} of chain {index} is clocked from {clock_of[name]}, not {chain['clock']}")
        if len(wrong) > 10:
            clock_problems.append(f"... {len(wrong) - 10} more flip-flops of chain {index} on another clock")
    for problem in clock_problems[:20]:
        print(f"FAIL clock network: {problem}")
    if len(clock_problems) > 20:
        print(f"FAIL clock network: ... {len(clock_problems) - 20} more")
    problems += clock_problems

    # STIMULUS
    random.seed(SEED)
    steps = max(2 * chain["length"] + EXTRA_BITS for chain in chains.values()) + 1
    stimulus = {index: [random.getrandbits(1) if k < chain["length"] + EXTRA_BITS else 0 for k in range(steps)]
                for index, chain in chains.items()}
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pattern.hex"), "w") as handle:
        for k in range(steps):
            word = sum(stimulus[index][k] << index for index in stimulus if index < 8)
            handle.write(f"{word:02x}\n")
    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), netlist["ports"])
    shift_netlist = os.path.join(args.out, "shift_netlist.v")
    write_shift_netlist(netlist, library, clock_of, shift_netlist)

    # BUILD AND RUN
    # The kit's model of the clock gate is skipped through its include guard,
    # so that the two-state model in sim/ stands in for it.
    guards = [f"-DSKY130_FD_SC_HD__SDLCLKP_{size}_V" for size in (1, 2, 4)]
    command = (["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DSTEPS={steps}"] + guards +
               ["--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.out, "obj"),
                "-o", "scan_shift_sim", "scan_shift_tb.sv", shift_netlist] + OWN_MODELS + CELL_MODELS)
    start = time.time()
    with open(os.path.join(args.out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"Verilator could not build the simulation, see {args.out}/build.log")
    print(f"scan_shift: built in {time.time() - start:.0f} s")

    start = time.time()
    output_path = os.path.join(args.out, "scan_out.hex")
    if os.path.exists(output_path):
        os.remove(output_path)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(args.out, "obj", "scan_shift_sim")], cwd=args.out,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(output_path):
        raise CheckError(f"the simulation failed, see {args.out}/run.log")
    observed_words = []
    with open(output_path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.fullmatch(r"[0-9a-fA-F]{2}", line.strip()):
                raise CheckError(f"{output_path}:{number}: cannot read '{line.strip()}'")
            observed_words.append(int(line, 16))
    if len(observed_words) != steps:
        raise CheckError(f"{output_path} has {len(observed_words)} cycles, {steps} expected")
    print(f"scan_shift: {steps} shift clocks of {SHIFT_PERIOD_NS} ns simulated in {time.time() - start:.0f} s")

    # RESULTS
    print(f"scan_shift: {'chain':>5} {'clock':<9} {'length':>7}  result")
    for index, chain in sorted(chains.items()):
        observed = [(word >> index) & 1 for word in observed_words]
        passed, text = judge(index, chain, stimulus[index], observed)
        print(f"scan_shift: {index:>5} {chain['clock']:<9} {chain['length']:>7}  {'pass' if passed else 'FAIL'}, {text}")
        if not passed:
            problems.append(f"chain {index}: {text}")

    if problems:
        print(f"scan_shift: FAILED, {len(problems)} problems")
        return 1
    print("scan_shift: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"scan_shift: FAILED, {error}")
        sys.exit(1)
