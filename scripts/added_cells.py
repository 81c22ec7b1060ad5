#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# added_cells.py : cells added beyond synthesis, by cause and stage
# ----------------------------------------------------------------------------
"""Count the cells that each layout stage added to a synthesized netlist.

usage: added_cells.py --synth SYNTH.v --stage NAME=NETLIST.v ... [--report FILE]

Cells are matched by instance name. Each added cell is given a cause from the
name that the flow's step gave it, and a cell whose name fits no cause fails
the script. Hold cells are then grouped by the endpoints that they delay:
each chain of hold cells is followed forward to the pins it drives.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# ============================================================================
# Causes
# ============================================================================

# Name patterns of the cells that the flow adds, first match wins
CAUSES = [
    ("port buffers",   r"^(input|output)\d+$"),
    ("hold repair",    r"^hold\d+$"),
    ("setup repair",   r"^(rebuffer|split|remap|clone|gate_clone)\d+$"),
    ("design repair",  r"^(load_slew|max_cap|max_fanout|fanout|wire)\d+$"),
    ("repeaters",      r"^max_length\d+$"),
    ("clock cells",    r"^(clkbuf_|clkload|cts_|delaybuf_)|_clock$|_clock_delay\d+$|_clock_gate$"),
    ("scan",           r"^scan_"),
    ("antenna diodes", r"^ANTENNA_"),
    ("ties",           r"^$"),
]

REPEATER = re.compile(r"^(BUF|INV|HB)")
LOGIC_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
BIT_INDEX = re.compile(r"\[\d+\]$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# ============================================================================
# Netlist
# ============================================================================


def read_netlist(path):
    """Instances of the top module: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "inout", "wire",
                                                  "assign", "endmodule", "reg")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        raise SystemExit(f"added_cells: no instances read from {path}")
    return instances


def cause_of(name, master=""):
    if master.startswith("TIE"):
        return "ties"
    for cause, pattern in CAUSES:
        if re.search(pattern, name):
            return cause
    return None


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def is_output(master, pin):
    if master == "idr_tile":
        return pin.startswith(("res_", "scan_out", "error", "stall"))
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def endpoint_class(name, master, pin):
    """A short description of a pin that a hold chain ends on."""
    bus = BIT_INDEX.sub("", pin)
    if master.startswith("fakeram"):
        return f"SRAM {bus}"
    if master == "idr_tile":
        return f"tile {bus}"
    module = re.sub(r"\[\d+\]", "", name)
    parts = [part for part in re.split(r"[./]", module) if part.startswith("u_")]
    where = parts[-1] if parts else "top"
    if "stage1" in module:
        where = "u_stage1"
    elif "stage2" in module:
        where = "u_stage2"
    kind = "flip-flop" if re.match(r"^(S?DFF|SDF|DHL|DLL|ICG)", master) else "cell"
    if kind == "flip-flop" and pin in ("SI", "SE"):
        return f"scan input {pin} of {where}"
    return f"{kind} {pin} in {where}"


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def out(text=""):
        print(text)
        lines.append(text)

    synth = read_netlist(args.synth)
    synth_cells = {name for name, (master, _) in synth.items() if LOGIC_CELL.search(master)}
    previous = set(synth_cells)
    stages = []
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"added_cells: --stage {entry} is not NAME=NETLIST")
        stages.append((stage, read_netlist(path)))

    # Cells added and removed at each stage, by cause
    table = defaultdict(Counter)
    removed = Counter()
    unknown = []
    for stage, netlist in stages:
        cells = {name for name, (master, _) in netlist.items() if LOGIC_CELL.search(master)}
        for name in cells - previous:
            cause = cause_of(name, netlist[name][0])
            if cause is None:
                unknown.append(f"{stage}: {name} ({netlist[name][0]})")
                continue
            table[stage][cause] += 1
        for name in previous - cells:
            removed[stage] += 1
        previous = cells

    if unknown:
        for line in unknown[:20]:
            print(f"added_cells: no cause for {line}", file=sys.stderr)
        raise SystemExit(f"added_cells: {len(unknown)} added cells fit no cause")

    final_stage, final = stages[-1]
    final_cells = {name for name, (master, _) in final.items() if LOGIC_CELL.search(master)}
    causes = [cause for cause, _ in CAUSES]
    out(f"synthesized cells {len(synth_cells)}, final cells ({final_stage}) {len(final_cells)}, "
        f"added {len(final_cells) - len(synth_cells)}")
    out()
    header = f"{'cause':<16}" + "".join(f"{stage:>10}" for stage, _ in stages) + f"{'in final':>10}"
    out(header)
    in_final = Counter(cause_of(name, final[name][0]) for name in final_cells - synth_cells)
    for cause in causes:
        row = [table[stage][cause] for stage, _ in stages]
        if sum(row) == 0 and in_final[cause] == 0:
            continue
        out(f"{cause:<16}" + "".join(f"{count:>10}" for count in row) + f"{in_final[cause]:>10}")
    out(f"{'removed':<16}" + "".join(f"{removed[stage]:>10}" for stage, _ in stages))
    out(f"{'synthesized':<16}{'':>{10 * len(stages)}}{len(final_cells & synth_cells):>10}")

    # Hold cells by the endpoints they delay
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if not net:
                continue
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    holds = [name for name in final_cells if cause_of(name) == "hold repair"]
    chains = Counter()
    cells_by_path = Counter()
    for name in holds:
        master, pins = final[name]
        input_net = pins.get("A")
        driver = drivers.get(input_net, (None, None))[0]
        if driver is not None and cause_of(driver) == "hold repair":
            continue
        # Follow the chain from its first hold cell to the pins it reaches
        length = 0
        frontier = [name]
        passed = []
        ends = Counter()
        while frontier:
            cell = frontier.pop()
            length += 1
            cell_master, cell_pins = final[cell]
            net = cell_pins.get("Y")
            if not loads.get(net):
                ends["output port"] += 1
            for load, pin in loads.get(net, []):
                load_master = final[load][0]
                if cause_of(load) == "hold repair":
                    frontier.append(load)
                elif REPEATER.match(load_master):
                    passed.append(load)
                else:
                    ends[endpoint_class(load, load_master, pin)] += 1
        # Buffers and inverters behind the chain are passed to the pins beyond
        while passed:
            cell = passed.pop()
            net = final[cell][1].get("Y")
            if not loads.get(net):
                ends["output port"] += 1
            for load, pin in loads.get(net, []):
                load_master = final[load][0]
                if REPEATER.match(load_master) or cause_of(load) == "hold repair":
                    passed.append(load)
                else:
                    ends[endpoint_class(load, load_master, pin)] += 1
        for end, count in ends.items():
            chains[end] += 1
        if ends:
            main_end = ends.most_common(1)[0][0]
            cells_by_path[main_end] += length
    out()
    out(f"hold cells {len(holds)}, by the pins that their chains reach (chains, cells)")
    for end, cells in cells_by_path.most_common():
        out(f"  {end:<44} {chains[end]:>7} {cells:>7}")
    counted = sum(cells_by_path.values())
    if counted != len(holds):
        out(f"  {'not reached from a chain head':<44} {'':>7} {len(holds) - counted:>7}")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
