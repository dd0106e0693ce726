#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Chain list and netlist checks for scan shift
# -----------------------------------------------------------------------------
import argparse
import re
import sys

CHAIN_COUNT = 9
CLOCKS = ("core_clk", "ring_clk")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Chain list
# =============================================================================
def read_chains(path):
    chains = {}
    current = None
    seen = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path}:1: no comment line at the top")

    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if line.startswith("#") and not chains:
            continue
        if header:
            if current is not None and len(current["flops"]) != current["length"]:
                fail(f"{path}:{number}: chain {current['index']} lists "
                     f"{len(current['flops'])} flops, header says {current['length']}")
            index, clock, length = int(header[1]), header[2], int(header[3])
            if index >= CHAIN_COUNT:
                fail(f"{path}:{number}: chain index {index} outside 0..{CHAIN_COUNT - 1}")
            if index in chains:
                fail(f"{path}:{number}: chain {index} listed twice")
            if clock not in CLOCKS:
                fail(f"{path}:{number}: chain {index} on unknown clock {clock}")
            if length < 1:
                fail(f"{path}:{number}: chain {index} is empty")
            current = {"index": index, "clock": clock, "length": length, "flops": []}
            chains[index] = current
        elif member and current is not None:
            name = member[1]
            if len(current["flops"]) >= current["length"]:
                fail(f"{path}:{number}: chain {current['index']} lists more than "
                     f"{current['length']} flops")
            if name in seen:
                fail(f"{path}:{number}: {name} is already in chain {seen[name]}")
            seen[name] = current["index"]
            current["flops"].append(name)
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")

    if current is not None and len(current["flops"]) != current["length"]:
        fail(f"{path}: chain {current['index']} lists {len(current['flops'])} flops, "
             f"header says {current['length']}")
    missing = [k for k in range(CHAIN_COUNT) if k not in chains]
    if missing:
        fail(f"{path}: chains missing: {' '.join(map(str, missing))}")
    return [chains[k] for k in range(CHAIN_COUNT)]


def plain_name(listed):
    """Chain list names escape brackets (a\\[3\\]), the netlist does not."""
    return re.sub(r"\\(.)", r"\1", listed)


# =============================================================================
# Netlist
# =============================================================================
def statements(text):
    """Yields (start, end, body) for every ';'-terminated statement."""
    start = 0
    for match in re.finditer(";", text):
        yield start, match.end(), text[start:match.start()]
        start = match.end()


INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*",
                      re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s][^()]*)?\)")
COMMENT = re.compile(r"^\s*//[^\n]*", re.MULTILINE)


def read_instances(text):
    """Returns {name: (master, pins, start, end)} for the top module."""
    instances = {}
    for start, end, body in statements(text):
        body = COMMENT.sub("", body)
        word = body.split(None, 1)[0] if body.strip() else ""
        if word.startswith("endmodule"):
            fail("more than one module in the netlist")
        if word in KEYWORDS or word.startswith("`"):
            continue
        match = INSTANCE.fullmatch(body)
        if not match:
            if body.strip():
                fail(f"cannot parse netlist statement '{body.strip()[:80]}'")
            continue
        master, name = match[1], match[2]
        name = name[1:] if name.startswith("\\") else name
        pins = {pin for pin, net in PIN.findall(match[3]) if net}
        instances[name] = (master, pins, start, end)
    return instances


def scan_masters(library):
    """Cell masters whose Verilog model has an SCD port."""
    masters = set()
    text = open(library).read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", text):
        ports = re.findall(r"\w+", match[2])
        if "SCD" in ports:
            masters.add(match[1])
    if not masters:
        fail(f"no scan cells found in {library}")
    return masters


def read_netlist(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# =============================================================================
# prepare
# =============================================================================
def prepare(arguments):
    chains = read_chains(arguments.chains)
    text = read_netlist(arguments.netlist)
    instances = read_instances(text)
    masters = scan_masters(arguments.library)

    # Chain members are scan cells
    for chain in chains:
        for listed in chain["flops"]:
            name = plain_name(listed)
            if name not in instances:
                fail(f"chain {chain['index']}: no instance {listed} in the netlist")
            if instances[name][0] not in masters:
                fail(f"chain {chain['index']}: {listed} is a {instances[name][0]}, "
                     "not a scan cell")

    # Every scan cell on a chain
    on_chains = {plain_name(listed) for chain in chains for listed in chain["flops"]}
    scan_cells = {name for name, cell in instances.items() if cell[0] in masters}
    with_scd = {name for name, cell in instances.items() if "SCD" in cell[1]}
    total = sum(chain["length"] for chain in chains)
    print(f"scan flops: {len(scan_cells)} in netlist, {len(with_scd)} with SCD "
          f"connected, {total} on chains")
    left_off = sorted(scan_cells - on_chains)
    if left_off:
        fail(f"{len(left_off)} scan flops on no chain, first {left_off[0]}")
    unconnected = sorted(scan_cells - with_scd)
    if unconnected:
        fail(f"{len(unconnected)} scan flops without SCD, first {unconnected[0]}")
    if not (len(scan_cells) == len(with_scd) == total):
        fail("scan flop count differs from the chain lengths")

    with open(arguments.include, "w") as out:
        write_include(out, chains)
    with open(arguments.summary, "w") as out:
        for chain in chains:
            out.write(f"{chain['index']} {chain['clock']} {chain['length']}\n")


def write_include(out, chains):
    longest = max(chain["length"] for chain in chains)
    out.write(f"localparam integer MAX_LENGTH = {longest};\n\n")

    out.write("function integer chain_length(input integer k);\n"
              "  case (k)\n")
    for chain in chains:
        out.write(f"    {chain['index']}: chain_length = {chain['length']};\n")
    out.write("    default: chain_length = 0;\n  endcase\nendfunction\n\n")

    out.write("function chain_on_ring(input integer k);\n  case (k)\n")
    for chain in chains:
        ring = 1 if chain["clock"] == "ring_clk" else 0
        out.write(f"    {chain['index']}: chain_on_ring = 1'b{ring};\n")
    out.write("    default: chain_on_ring = 1'b0;\n  endcase\nendfunction\n\n")

    # Bit j-1 holds the Q of flop j, counted from scan_in
    out.write("task sample_chain(input integer k, output reg [MAX_LENGTH-1:0] q);\n"
              "  begin\n    q = {MAX_LENGTH{1'b0}};\n    case (k)\n")
    for chain in chains:
        out.write(f"      {chain['index']}: begin\n")
        for position, listed in enumerate(chain["flops"]):
            out.write(f"        q[{position}] = dut.\\{plain_name(listed)} .Q;\n")
        out.write("      end\n")
    out.write("    endcase\n  end\nendtask\n")


# =============================================================================
# mutate
# =============================================================================
def mutate(arguments):
    chains = read_chains(arguments.chains)
    text = read_netlist(arguments.netlist)
    instances = read_instances(text)

    def scd_span(name):
        start, end = instances[plain_name(name)][2:]
        match = re.compile(r"\.SCD\s*\(([^()]*)\)").search(text, start, end)
        if not match:
            fail(f"no SCD pin on {name}")
        return match.start(1), match.end(1), match[1]

    swap_flops = chains[arguments.swap_chain]["flops"]
    cut_flops = chains[arguments.cut_chain]["flops"]
    order_flops = chains[arguments.order_chain]["flops"]
    if min(len(swap_flops), len(cut_flops), len(order_flops)) < 4:
        fail("chains too short to mutate")

    # Netlist: two SCD nets swapped in one chain, one link cut in another
    first_name = swap_flops[len(swap_flops) // 4]
    second_name = swap_flops[len(swap_flops) // 2]
    cut_name = cut_flops[3 * len(cut_flops) // 4]
    first = scd_span(first_name)
    second = scd_span(second_name)
    cut = scd_span(cut_name)
    edits = sorted([(first[0], first[1], second[2]),
                    (second[0], second[1], first[2]),
                    (cut[0], cut[1], "1'b0")])
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    with open(arguments.output, "w") as out:
        out.write("".join(pieces))
    print(f"mutant: chain {arguments.swap_chain} SCD swapped between {first_name} "
          f"and {second_name}")
    print(f"mutant: chain {arguments.cut_chain} SCD of {cut_name} tied low")

    # Chain list: up to 32 neighbours of a third chain listed in reverse
    count = min(32, len(order_flops))
    low = (len(order_flops) - count) // 2
    reordered = dict(chains[arguments.order_chain])
    reordered["flops"] = (order_flops[:low] + order_flops[low:low + count][::-1]
                          + order_flops[low + count:])
    with open(arguments.chains_output, "w") as out:
        out.write("# chain clock length: flops from scan_in to scan_out\n")
        for chain in chains:
            chain = reordered if chain["index"] == arguments.order_chain else chain
            out.write(f"chain {chain['index']} {chain['clock']} {chain['length']}\n")
            out.writelines(f"  {name}\n" for name in chain["flops"])
    print(f"mutant: chain {arguments.order_chain} lists flops {low + 1} to "
          f"{low + count} in reverse")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("chains")
    step.add_argument("--library", required=True)
    step.add_argument("--include", required=True)
    step.add_argument("--summary", required=True)
    step.set_defaults(run=prepare)

    step = commands.add_parser("mutate")
    step.add_argument("netlist")
    step.add_argument("chains")
    step.add_argument("--output", required=True)
    step.add_argument("--chains-output", required=True)
    step.add_argument("--swap-chain", type=int, default=2)
    step.add_argument("--cut-chain", type=int, default=8)
    step.add_argument("--order-chain", type=int, default=5)
    step.set_defaults(run=mutate)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
