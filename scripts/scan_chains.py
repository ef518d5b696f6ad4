import argparse
import re
import sys
from collections import defaultdict

# Traces every scan chain of a netlist from scan_in[i] to scan_out[i], through the buffers, inverters and hold
# cells that repair put on the shift path, and writes the chain table that the scan flush reads.
SCAN_FLOP = "sg13g2_sdfrbp_1"
PASSING = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")


def read_netlist(path):
    text = open(path).read()
    cells = re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S)
    if not cells:
        sys.exit(f"scan_chains: no cells in {path}")
    loads = defaultdict(list)
    outputs = {}

    # The netlist ties an output port to a net of another name by an assign, which passes the shift data too
    for port, net in re.findall(r"\n\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", text):
        loads[net.strip().lstrip("\\")].append((port.strip().lstrip("\\"), "assign", "A"))
    for master, name, body in cells:
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        outputs[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name, master, pin))
    return outputs, loads


TIES = {}


def output_of(pins):
    return pins.get("X", pins.get("Y"))


def port_of(net, loads):
    assigned = [name for name, master, _ in loads.get(net, []) if master == "assign"]
    return assigned[0] if len(assigned) == 1 else net


def passes(name, master, pin, cells):
    # Buffers, inverters and hold cells pass the shift data, and so does a multiplexer whose select sits on a
    # tie-low cell's net, through A0.
    if PASSING.fullmatch(master):
        return pin == "A"
    if master.startswith("sg13g2_mux2") and pin == "A0":
        select = cells[name][1].get("S", "")
        return any(cells[other][0] == "sg13g2_tielo" and cells[other][1].get("L_LO") == select for other in TIES.get(select, []))
    return False


def reaches_chain(net, index, cells, loads, depth=8):
    if port_of(net, loads) == f"scan_out[{index}]":
        return True
    for name, master, pin in loads.get(net, []):
        if master == SCAN_FLOP and pin == "SCD":
            return True
        if depth and passes(name, master, pin, cells) and reaches_chain(output_of(cells[name][1]), index, cells,
                                                                                 loads, depth - 1):
            return True
    return False


def trace(index, cells, loads, limit):
    net = f"scan_in[{index}]"
    flops = []
    while len(flops) <= limit:
        if port_of(net, loads) == f"scan_out[{index}]":
            return flops
        followers = [(name, master, pin) for name, master, pin in loads.get(net, [])
                     if (master == SCAN_FLOP and pin == "SCD")
                     or (passes(name, master, pin, cells) and reaches_chain(output_of(cells[name][1]), index, cells, loads))]
        if len(followers) != 1:
            sys.exit(f"scan_chains: chain {index} branches or ends at net {net} ({len(followers)} followers)")
        name, master, pin = followers[0]
        pins = cells[name][1]
        if master == SCAN_FLOP:
            flops.append(name)
            net = pins["Q"]
        else:
            net = output_of(pins)
    sys.exit(f"scan_chains: chain {index} runs past {limit} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--core-chains", type=int, default=7)
    parser.add_argument("--compare", help="chain table to print the length changes against")
    args = parser.parse_args()
    cells, loads = read_netlist(args.netlist)
    for name, (master, pins) in cells.items():
        if master == "sg13g2_tielo":
            TIES.setdefault(pins.get("L_LO"), []).append(name)
    rows = []
    for index in range(args.chains):
        flops = trace(index, cells, loads, 100000)
        if not flops:
            sys.exit(f"scan_chains: chain {index} holds no flop")
        clock = "clk" if index < args.core_chains else "pclk"
        rows.append((index, clock, len(flops), flops[0], flops[-1]))
    print("chain\tclock\tflops\tfirst\tlast")
    for index, clock, count, first, last in rows:
        escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
        print(f"{index}\t{clock}\t{count}\t{escape(first)}\t{escape(last)}")
    if args.compare:
        old = {}
        for line in open(args.compare).read().splitlines()[1:]:
            fields = line.split("\t")
            old[int(fields[0])] = int(fields[2])
        for index, clock, count, first, last in rows:
            if count != old.get(index):
                print(f"scan_chains: chain {index} ({clock}) {old.get(index)} -> {count} flops", file=sys.stderr)


if __name__ == "__main__":
    main()
