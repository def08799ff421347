import argparse
import re
import sys

MODULE = re.compile(r"^module (\S+)\s*\(", re.M)
CELL = re.compile(r"^  (\S+) (\S+) \($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
WIRE = re.compile(r"^\s+(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s+)?(\S+)\s*;$")
NUMBERED = re.compile(r"^_\d+_$")


def split_modules(text):
    """Module name to (start, end) offsets of its text."""
    spans = {}
    for match in MODULE.finditer(text):
        end = text.index("\nendmodule", match.start())
        spans[match.group(1)] = (match.start(), end)
    return spans


def registers(body):
    """Numbered register cells of one module: name to output net."""
    found = {}
    lines = body.split("\n")
    index = 0
    while index < len(lines):
        cell = CELL.match(lines[index])
        index += 1
        if not cell:
            continue
        pins = {}
        while index < len(lines) and not lines[index].strip().startswith(");"):
            pin = PIN.match(lines[index])
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
            index += 1
        if "CLK" in pins and "Q" in pins and NUMBERED.match(cell.group(2)):
            found[cell.group(2)] = pins["Q"]
    return found


def names(body):
    """Every cell and wire name declared in one module."""
    cells = {m.group(2) for m in map(CELL.match, body.split("\n")) if m}
    wires = {m.group(1) for m in map(WIRE.match, body.split("\n")) if m}
    return cells, wires


def replace_token(body, old, new):
    return re.sub(r"(?<![\w$\\.\[/])" + re.escape(old) + r"(?![\w$])", new, body)


def rename_cell(body, old, new):
    return re.sub(r"^(  \S+ )" + re.escape(old) + r"( \()$", r"\g<1>" + new + r"\g<2>", body, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="revision A's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="revision B's synthesized netlist, rewritten")
    parser.add_argument("--changed", nargs="+", required=True, help="modules whose RTL revision B changes")
    args = parser.parse_args()

    frozen = open(args.frozen).read()
    text = open(args.netlist).read()
    frozen_spans = split_modules(frozen)
    spans = split_modules(text)
    numbers = [int(n) for n in re.findall(r"\b_(\d+)_\b", frozen + text)]
    fresh = max(numbers, default=0) + 1

    renamed = 0
    unpaired = 0
    pieces = []
    last = 0
    kept = 0
    for module, (start, end) in sorted(spans.items(), key=lambda item: item[1][0]):
        body = text[start:end]
        if module not in frozen_spans:
            pieces.append(text[last:end])
            last = end
            continue
        frozen_body = frozen[frozen_spans[module][0]:frozen_spans[module][1]]

        # Modules of unchanged RTL keep revision A's netlist
        if module.lstrip("\\").split("$")[0] not in args.changed:
            pieces.append(text[last:start])
            pieces.append(frozen_body)
            last = end
            kept += 1
            continue
        frozen_by_net = {}
        for name, net in registers(frozen_body).items():
            frozen_by_net.setdefault(net, []).append(name)

        # Yosys names some registers only by number, and the numbers change
        # from one synthesis to the next. Sign-off's equivalence check pairs
        # such registers by name, so each takes the name of revision A's
        # register that drives the same output net.
        plan = {}
        for name, net in registers(body).items():
            partners = frozen_by_net.get(net, [])
            if len(partners) == 1 and not NUMBERED.match(net):
                if partners[0] != name:
                    plan[name] = partners[0]
            else:
                unpaired += 1

        # Renamed registers first take temporary names, then any other cell
        # or wire that holds a wanted name moves aside, then the registers
        # take their names.
        temporary = {}
        for name in plan:
            temporary[name] = "_%d_" % fresh
            fresh += 1
            body = rename_cell(body, name, temporary[name])
        cells, wires = names(body)
        wanted = set(plan.values())
        for name in sorted(cells & wanted):
            body = rename_cell(body, name, "_%d_" % fresh)
            fresh += 1
        for name in sorted(wires & wanted):
            body = replace_token(body, name, "_%d_" % fresh)
            fresh += 1
        for name, target in plan.items():
            body = rename_cell(body, temporary[name], target)
        renamed += len(plan)

        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    result = "".join(pieces)

    missing = [name for name in args.changed if not any(m.lstrip("\\").split("$")[0] == name for m in spans)]
    if missing:
        sys.exit("frozen_netlist: FAIL, no module of %s in %s" % (", ".join(missing), args.netlist))
    open(args.netlist, "w").write(result)
    print("frozen_netlist: %d modules kept from revision A, %d registers renamed, %d numbered registers without one partner"
          % (kept, renamed, unpaired))


if __name__ == "__main__":
    main()
