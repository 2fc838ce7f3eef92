#!/usr/bin/env python3
"""Start points of the row queue's inputs in the flattened slice."""
import json
import sys

QUEUE = "u_rowq"
DATA_INPUTS = ["in_valid", "in_flag", "in_start", "in_len", "in_base", "in_beats", "dq_ready"]
SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe"}

# Only the core reset may change between edges, as the miter's reset does.
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe"}

# Instances, latches, memories and any other state stop the walk as a failure.
STATEFUL = ("ff", "latch", "mem", "$sr", "$_")


def fail(message):
    print(f"ROWQ INPUTS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: rowq_inputs.py SLICE_JSON")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    if "ege_slice" not in design["modules"]:
        fail("no module ege_slice in the netlist")
    module = design["modules"]["ege_slice"]
    nets = module["netnames"]
    cells = module["cells"]

    def bits(name):
        if name not in nets:
            fail(f"no net {name}")
        return [bit for bit in nets[name]["bits"] if isinstance(bit, int)]

    def net_of(bit_list):
        for name, net in nets.items():
            if net["bits"] == bit_list:
                return name
        return "?"

    input_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                input_bits[bit] = name

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    # clock, reset and test enable of the queue
    clock_bits = bits("clk")
    if bits(f"{QUEUE}.clk") != clock_bits:
        fail(f"{QUEUE}.clk is not the clk port")
    if bits(f"{QUEUE}.scan_en") != bits("scan_en"):
        fail(f"{QUEUE}.scan_en is not the scan_en port")
    reset_driver = driver.get(bits(f"{QUEUE}.rst_n")[0], "")
    if not reset_driver.endswith("u_core_reset.rst_n"):
        fail(f"{QUEUE}.rst_n comes from {reset_driver or 'no cell'}, not the core reset synchronizer")

    # backward walk through combinational cells
    start_points = {}
    pending = []
    for name in DATA_INPUTS:
        pending += bits(f"{QUEUE}.{name}")
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in input_bits:
            fail(f"slice input {input_bits[bit]} reaches the queue's inputs through logic")
        if bit not in driver:
            fail(f"bit {bit} of the queue's input cone has no driver")
        name = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        if kind in SEQUENTIAL:
            clock = cell["connections"]["CLK"]
            if clock != clock_bits or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{name} ({kind}) is clocked by {net_of(clock)}, not the rising edge of clk")
            if kind in ASYNCHRONOUS and not name.endswith("u_core_reset.rst_n"):
                fail(f"{name} ({kind}) changes outside the edges of clk")
            start_points[name] = kind
            continue
        if not kind.startswith("$") or any(word in kind for word in STATEFUL):
            fail(f"{name} ({kind}) is in the queue's input cone")
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                pending += [b for b in cell["connections"][port] if isinstance(b, int)]

    for name in sorted(start_points):
        print(f"{start_points[name]:8s} {name}")
    print(f"ROWQ INPUTS PASS: {len(start_points)} registers on clk, no slice input")


if __name__ == "__main__":
    main()
