#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone.py  Registers behind the pilot macro's write pins
# -----------------------------------------------------------------------------
"""First registers behind the input pins of one macro instance."""

import argparse
import json
import sys

# =============================================================================
# Cell kinds
# =============================================================================
SYNC_REGISTERS = {
    "$dff": "clocked",
    "$dffe": "clocked, enable",
    "$sdff": "clocked, synchronous reset",
    "$sdffe": "clocked, synchronous reset, enable",
    "$sdffce": "clocked, synchronous reset, enable",
    "$dlatch": "latch",
    "$ff": "global clock",
}

ASYNC_REGISTERS = {
    "$adff": ("asynchronous reset", "ARST"),
    "$adffe": ("asynchronous reset", "ARST"),
    "$aldff": ("asynchronous load", "AL"),
    "$aldffe": ("asynchronous load", "AL"),
    "$dffsr": ("asynchronous set and clear", "CLR"),
    "$dffsre": ("asynchronous set and clear", "CLR"),
    "$adlatch": ("asynchronous reset", "ARST"),
    "$dlatchsr": ("asynchronous set and clear", "CLR"),
    "$sr": ("set-reset latch", "CLR"),
}

# Output bit i depends only on bit i of these inputs (and on every select bit)
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux", "$pmux"}

# Cells without outputs
SINKS = {"$check", "$assert", "$assume", "$cover", "$print", "$live", "$fair"}


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def gate_register(cell_type):
    """Kind of a gate-level register, or None."""
    if cell_type.startswith(("$_DFFSR_", "$_DFFSRE_", "$_SR_", "$_DLATCHSR_")):
        return "asynchronous set and clear", True
    if cell_type.startswith(("$_ALDFF_", "$_ALDFFE_")):
        return "asynchronous load", True
    if cell_type.startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
        return "synchronous reset", False
    if cell_type.startswith(("$_DFF_", "$_DFFE_", "$_DLATCH_")):
        # $_DFF_P_ has no reset; $_DFF_PN0_ and longer forms do
        polarity = cell_type.split("_")[2]
        if cell_type.startswith("$_DFFE_"):
            return ("asynchronous reset", True) if len(polarity) == 4 else ("enable", False)
        return ("asynchronous reset", True) if len(polarity) == 3 else ("clocked", False)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the flattened design")
    parser.add_argument("--top", default="cce")
    parser.add_argument("--instance", required=True, help="flattened instance name, e.g. u_pilot.u_macro")
    parser.add_argument("--type", required=True, help="macro cell type")
    parser.add_argument("--pins", required=True, help="comma-separated input pins")
    args = parser.parse_args()

    failures = 0
    passes = 0

    def verdict(ok, text):
        nonlocal failures, passes
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passes += 1
        else:
            failures += 1

    def finish():
        print(f"{passes} passed, {failures} failed")
        sys.exit(1 if failures else 0)

    # =========================================================================
    # Netlist
    # =========================================================================
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        verdict(False, f"netlist {args.netlist} has no module {args.top}: {error}")
        finish()

    cells = module.get("cells", {})
    ports = module.get("ports", {})

    macro = cells.get(args.instance)
    if macro is None or macro.get("type") != args.type:
        found = [name for name, cell in cells.items() if cell.get("type") == args.type]
        verdict(False, f"instance {args.instance} of {args.type} not found (cells of that type: {found or 'none'})")
        finish()
    verdict(True, f"instance {args.instance} of {args.type} found")

    # Bit names from public nets
    bit_names = {}
    # Public names first, and the shortest hierarchical path among them
    order = sorted(module.get("netnames", {}).items(),
                   key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), item[0]))
    for name, net in order:
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_names:
                label = name if len(net["bits"]) == 1 else f"{name}[{net.get('offset', 0) + index}]"
                bit_names[bit] = (label, net.get("hide_name", 0))

    def bit_name(bit):
        return bit_names.get(bit, (f"bit {bit}", 1))[0]

    # Driver of every bit
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, port, index)
    for name, port in ports.items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = (None, name, 0)

    def source_name(bit):
        """Public name of a net, looked up through buffers towards its driver."""
        best = bit_name(bit)
        while isinstance(bit, int) and bit in drivers and drivers[bit][0] is not None:
            cell = cells[drivers[bit][0]]
            if cell["type"] not in ("$buf", "$pos"):
                break
            bit = cell["connections"]["A"][drivers[bit][2]]
            if bit_names.get(bit, ("", 1))[1] == 0:
                best = bit_name(bit)
        return best

    # =========================================================================
    # Fan-in of one output bit
    # =========================================================================
    def inputs_of(cell, port, index):
        """Bits that the given output bit of a combinational cell depends on."""
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in BITWISE and port == "Y":
            parameters = cell.get("parameters", {})
            width = int(parameters.get("WIDTH", parameters.get("Y_WIDTH", "0")), 2) or len(connections["Y"])
            bits = []
            for data_port in ("A", "B"):
                data = connections.get(data_port, [])
                if kind == "$pmux" and data_port == "B":
                    bits += data[index::width]
                elif index < len(data):
                    bits.append(data[index])
                elif data:
                    bits.append(data[-1])
            bits += connections.get("S", [])
            return bits
        bits = []
        for input_port, input_bits in connections.items():
            if directions.get(input_port) == "input":
                bits += input_bits
        return bits

    # =========================================================================
    # Walk
    # =========================================================================
    registers = {}
    pins = [pin.strip() for pin in args.pins.split(",") if pin.strip()]
    for pin in pins:
        start = macro["connections"].get(pin)
        if start is None:
            verdict(False, f"{pin}: no such pin on {args.instance}")
            continue
        seen = set()
        stack = list(start)
        found = {}
        constants = 0
        inputs = set()
        unjudged = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int):
                constants += 1
                continue
            if bit in seen:
                continue
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                unjudged.add(f"undriven {bit_name(bit)}")
                continue
            name, port, index = driver
            if name is None:
                inputs.add(port)
                continue
            cell = cells[name]
            kind = cell["type"]
            gate = gate_register(kind)
            if kind in SYNC_REGISTERS or kind in ASYNC_REGISTERS or gate:
                found.setdefault(name, set()).add(index)
                continue
            if kind.startswith("$") and kind not in SINKS and not kind.startswith("$mem"):
                stack.extend(inputs_of(cell, port, index))
                continue
            unjudged.add(f"{kind} {name} pin {port}")

        # Report of the pin
        bad = 0
        for name, indices in sorted(found.items()):
            cell = cells[name]
            kind = cell["type"]
            q_bits = cell["connections"].get("Q", [])
            labels = sorted({bit_name(q_bits[i]).split("[")[0] for i in indices if i < len(q_bits)})
            label = ", ".join(labels) or name
            if kind in ASYNC_REGISTERS:
                what, control = ASYNC_REGISTERS[kind]
                control_bits = cell["connections"].get(control, [])
                source = source_name(control_bits[0]) if control_bits else "?"
                description = f"{what} from {source}"
                asynchronous = True
            elif kind in SYNC_REGISTERS:
                description, asynchronous = SYNC_REGISTERS[kind], False
            else:
                description, asynchronous = gate_register(kind)
            if asynchronous:
                bad += 1
            registers.setdefault(label, (kind, description, asynchronous, set()))[3].add(pin)
            print(f"  {pin:<7} {'ASYNC' if asynchronous else 'ok':<6} {kind:<8} {label} ({count(len(indices), 'bit')}, {description})")
        for item in sorted(unjudged):
            print(f"  {pin:<7} path ends at {item}, which this check cannot judge")
        if inputs:
            print(f"  {pin:<7} also reached from ports {', '.join(sorted(inputs))}")
        summary = f"{pin}: {count(len(found), 'register')}, {bad} with an asynchronous set, clear or load"
        if constants:
            summary += f", {constants} constant bits"
        if unjudged:
            summary += f", {len(unjudged)} endpoints not judged"
        verdict(bad == 0 and not unjudged, summary)

    verdict(len(registers) > 0, f"cone of {', '.join(pins)}: {count(len(registers), 'register')} in all")
    finish()


if __name__ == "__main__":
    main()
