#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_scan_chains.py : scan chain lengths and parities from a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader

BUFFER     = re.compile(r"^(BUF|HB)x")
INVERTER   = re.compile(r"^(INV|CKINVDC)x")
AND_GATE   = re.compile(r"^AND\d+x")
SCAN_FF    = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")


def base(cell):
    return cell.split("_ASAP7")[0]


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs")
parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
arguments = parser.parse_args()

if not os.path.isfile(arguments.netlist):
    print(f"FAIL: no netlist {arguments.netlist}")
    sys.exit(1)
netlist = netlist_reader.read(arguments.netlist)
clocks = arguments.clocks.split()
failures = []

scan_in = {}
scan_out = {}
for port, direction in netlist.ports.items():
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
    if match:
        table = scan_in if match.group(1) == "in" else scan_out
        table[int(match.group(2))] = netlist.net(port)
port_of_net = {net: index for index, net in scan_out.items()}

if len(scan_in) != len(clocks) or len(scan_out) != len(clocks):
    print(f"FAIL: {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, {len(clocks)} chains expected")
    sys.exit(1)

# ----------------------------------------------------------------------------
# test_mode and its buffered copies
# ----------------------------------------------------------------------------

# Buffers and pairs of inverters keep test_mode's value; the repair after
# routing inserts either.
test_mode_nets = set()
pending = [(netlist.net("test_mode"), 0)]
visited = set()
while pending:
    net, parity = pending.pop()
    if (net, parity) in visited:
        continue
    visited.add((net, parity))
    if parity == 0:
        test_mode_nets.add(net)
    for instance, pin in netlist.loads.get(net, []):
        cell = base(netlist.instances[instance][0])
        if BUFFER.match(cell) and pin == "A":
            pending.append((netlist.pin_net(instance, "Y"), parity))
        elif INVERTER.match(cell) and pin == "A":
            pending.append((netlist.pin_net(instance, "Y"), parity ^ 1))

# ----------------------------------------------------------------------------
# Clock port of a flip-flop
# ----------------------------------------------------------------------------

clock_cache = {}


def clock_port(net):
    seen = []
    while net not in clock_cache:
        seen.append(net)
        drivers = netlist.drivers.get(net, [])
        source = None
        if len(drivers) == 1:
            instance, pin = drivers[0]
            if instance is None:
                source = pin
            else:
                cell = base(netlist.instances[instance][0])
                if BUFFER.match(cell) or INVERTER.match(cell):
                    net = netlist.pin_net(instance, "A")
                    continue
                if CLOCK_GATE.match(cell):
                    net = netlist.pin_net(instance, "CLK")
                    continue
        clock_cache[net] = source
    for visited in seen:
        clock_cache[visited] = clock_cache[net]
    return clock_cache[net]

# ----------------------------------------------------------------------------
# Forward trace
# ----------------------------------------------------------------------------


def next_stops(net, parity):
    """Scan inputs and scan outputs that a net reaches through buffering."""
    stops = []
    pending = [(net, parity, 0)]
    seen = set()
    while pending:
        net, parity, depth = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_of_net:
            stops.append(("port", port_of_net[net], parity, depth))
        for instance, pin in netlist.loads.get(net, []):
            cell = base(netlist.instances[instance][0])
            output = netlist.pin_net(instance, "Y")
            if SCAN_FF.match(cell) and pin == "SI":
                stops.append(("flop", instance, parity, depth))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((output, parity, depth + 1))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((output, parity ^ 1, depth + 1))
            elif AND_GATE.match(cell):
                others = [netlist.pin_net(instance, other) for other in netlist.instances[instance][1]
                          if other not in (pin, "Y")]
                if others and all(other in test_mode_nets for other in others):
                    pending.append((output, parity, depth + 1))
    return stops


on_chain = {}
results = []
for index in range(len(clocks)):
    net = scan_in[index]
    parity = 0
    flops = []
    gates = 0
    error = None
    while True:
        stops = next_stops(net, parity)
        where = f"after {flops[-1]}" if flops else "from its scan input"
        if len(stops) != 1:
            names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            error = f"{len(stops)} ways on {where} ({names})"
            break
        kind, name, parity, depth = stops[0]
        gates += depth
        if kind == "port":
            if name != index:
                error = f"ends at scan_out[{name}]"
            break
        if name in on_chain:
            error = f"meets {name} a second time (chain {on_chain[name]})"
            break
        on_chain[name] = index
        flops.append(name)
        parity ^= 1
        net = netlist.pin_net(name, "QN")
        if net is None:
            error = f"{name} has no QN net"
            break

    sources = sorted({str(clock_port(netlist.pin_net(flop, "CLK"))) for flop in flops})
    if error is None and not flops:
        error = "holds no flip-flop"
    if error is None and sources != [clocks[index]]:
        error = f"clocked from {', '.join(sources)}, {clocks[index]} expected"
    results.append((index, len(flops), parity, gates, sources, error))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

scan_flops = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FF.match(base(cell))]
off_chain = [name for name in scan_flops if name not in on_chain]

print(f"{'chain':<6} {'length':>7} {'parity':>7} {'gates':>6}  {'clock':<8} result")
for index, length, parity, gates, sources, error in results:
    status = "PASS" if error is None else f"FAIL: chain {index} {error}"
    print(f"{index:<6} {length:>7} {parity:>7} {gates:>6}  {','.join(sources) or '-':<8} {status}")
    if error is not None:
        failures.append(index)
print(f"scan flip-flops: {len(scan_flops)}, on chains: {len(on_chain)}")
if off_chain:
    print(f"FAIL: {len(off_chain)} scan flip-flops on no chain, first {off_chain[0]}")
    failures.append("off")

if failures:
    print("TRACE FAIL")
    sys.exit(1)

with open(arguments.plusargs, "w") as out:
    for index, length, parity, gates, sources, error in results:
        out.write(f"+scan_length_{index}={length} +scan_parity_{index}={parity}\n")
print("TRACE PASS")
