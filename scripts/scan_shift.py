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


def flip_flop_cells(path):
    cells = set()
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                cells.add(cell)
    if not cells:
        raise CheckError(f"no flip-flop cell found in {path}")
    return cells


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


def read_netlist(path, top):
    # Instances of a hierarchical netlist are named by their path, joined
    # with "/" as OpenROAD names them.
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for cell, instance in re.findall(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                         body, flags=re.M):
            if cell not in ("module", "assign", "input", "output", "inout", "wire", "reg"):
                instances.append((verilog_name(cell), verilog_name(instance)))
        modules[verilog_name(name)] = (body, instances)
    if top not in modules:
        raise CheckError(f"module {top} not found in {path}")

    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
            modules[top][0], flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append((direction, name, int(msb) if msb else None, int(lsb) if lsb else None))
    if not ports:
        raise CheckError(f"no port declarations found in module {top} of {path}")

    leaves = {}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for cell, instance in modules[module][1]:
            if cell in modules:
                pending.append((prefix + instance + "/", cell))
            elif prefix + instance in leaves:
                raise CheckError(f"two instances of {path} are both named {prefix + instance}")
            else:
                leaves[prefix + instance] = cell
    return ports, leaves


def check_chains(chains, instances, flops):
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
        "  always_comb axi_aclk = clk;",
        "",
        "  initial begin",
    ]
    for direction, name, _, _ in ports:
        if direction == "input" and name not in ("clk", "axi_aclk"):
            value = {"rst_n": "1'b1", "axi_aresetn": "1'b1", "scan_en": "1'b1"}.get(name, "'0")
            lines.append(f"    {name} = {value};")
    lines += [
        "    clk = 1'b0;",
        '    $readmemh("pattern.hex", pattern);',
        '    output_file = $fopen("scan_out.hex", "w");',
        "    for (int step = 0; step < STEPS; step++) begin",
        f"      #({SHIFT_PERIOD_NS / 2});",
        '      $fwrite(output_file, "%h\\n", scan_out);',
        "      scan_in = pattern[step];",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      clk = 1'b1;",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      clk = 1'b0;",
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

    flops = flip_flop_cells(LIBERTY)
    chains = read_chains(args.chains)
    ports, instances = read_netlist(args.netlist, TOP)
    print(f"scan_shift: netlist {args.netlist}, {len(instances)} instances")
    print(f"scan_shift: chains {args.chains}, {len(chains)} chains")

    netlist_flops, problems = check_chains(chains, instances, flops)
    print(f"scan_shift: {len(netlist_flops)} flip-flops in the netlist, "
          f"{sum(len(chain['flops']) for chain in chains.values())} in the chain file")
    for problem in problems:
        print(f"FAIL chain file: {problem}")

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
    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), ports)

    # BUILD AND RUN
    # The kit's model of the clock gate is skipped through its include guard,
    # so that the two-state model in sim/ stands in for it.
    guards = [f"-DSKY130_FD_SC_HD__SDLCLKP_{size}_V" for size in (1, 2, 4)]
    command = (["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DSTEPS={steps}"] + guards +
               ["--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.out, "obj"),
                "-o", "scan_shift_sim", "scan_shift_tb.sv", os.path.abspath(args.netlist)] + OWN_MODELS + CELL_MODELS)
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
