#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unreset_output.py : netlist copy with one output flip-flop never reset
# ----------------------------------------------------------------------------

import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
import netlist_edit
import netlist_reader

# The flip-flop that drives PORT, through buffers and inverters, takes its own
# output as its data input. It then toggles from its start value and keeps
# an unknown one unknown.
if len(sys.argv) != 4:
    sys.exit("usage: unreset_output.py PORT NETLIST OUTPUT")
port, input_path, output_path = sys.argv[1:]

netlist = netlist_reader.read(input_path)
with open(input_path) as source:
    text = source.read()

net = netlist.net(port)
flop = None
for step in range(16):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1 or drivers[0][0] is None:
        break
    instance, pin = drivers[0]
    cell = netlist.instances[instance][0]
    if re.match(r"^SDF[HL]x", cell):
        flop = instance
        break
    if not re.match(r"^(BUF|HB|INV)x", cell):
        break
    net = netlist.pin_net(instance, "A")
if flop is None:
    sys.exit(f"no flip-flop found behind {port}")

_, _, output = netlist_edit.connection(text, flop, "QN")
text = netlist_edit.reconnect(text, [(flop, "D", output)])
print(f"{flop} drives {port} and now loads its own output")

with open(output_path, "w") as out:
    out.write(text)
