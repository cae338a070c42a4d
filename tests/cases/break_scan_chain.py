#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_scan_chain.py : netlist copy with one scan chain broken
# ----------------------------------------------------------------------------

import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
import netlist_edit
import netlist_reader

# swap:   the first flip-flops of chains 3 and 5 trade scan inputs
# enable: the flip-flop after the first of chain 3 has its scan enable tied low
if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "enable"):
    sys.exit("usage: break_scan_chain.py swap|enable NETLIST OUTPUT")
mode, input_path, output_path = sys.argv[1:]

netlist = netlist_reader.read(input_path)
with open(input_path) as source:
    text = source.read()


# Port, repair and hold buffers may stand between a net and the next scan
# input, so the search goes on through buffers.
def scan_loads(net):
    loads = []
    queue = [net]
    seen = set(queue)
    while queue:
        current = queue.pop()
        for instance, pin in netlist.loads.get(current, []):
            if pin == "SI":
                loads.append(instance)
            elif netlist.instances[instance][0].startswith("BUF"):
                output = netlist.pin_net(instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append(output)
    if len(loads) != 1:
        sys.exit(f"{len(loads)} scan inputs behind net {net}, one expected")
    return loads[0]


first_3 = scan_loads(netlist.net("scan_in[3]"))
if mode == "swap":
    first_5 = scan_loads(netlist.net("scan_in[5]"))
    _, _, si_3 = netlist_edit.connection(text, first_3, "SI")
    _, _, si_5 = netlist_edit.connection(text, first_5, "SI")
    text = netlist_edit.reconnect(text, [(first_3, "SI", si_5), (first_5, "SI", si_3)])
    print(f"{first_3} and {first_5} trade scan inputs")
else:
    second_3 = scan_loads(netlist.pin_net(first_3, "QN"))
    text = netlist_edit.reconnect(text, [(second_3, "SE", "1'b0")])
    print(f"{second_3} has its scan enable tied low")

with open(output_path, "w") as out:
    out.write(text)
