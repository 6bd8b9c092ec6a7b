# Path of steepest current from a node to the feed, with each step's drop and the drop summed by layer
#   python3 stages/pg_trace.py NET.sp OUT_OF_PG_SOLVE START_NODE
import collections
import sys

netlist, solved, node = sys.argv[1:4]
volts = {}
for line in open(solved):
    name, value = line.split()
    volts[name] = float(value)
neighbours = collections.defaultdict(list)
for line in open(netlist):
    if not line.startswith('R'):
        continue
    _, first, second, value = line.split()
    ohms = float(value[2:])
    neighbours[first].append((second, ohms))
    neighbours[second].append((first, ohms))

layer = lambda name: name.split('_')[1]
by_layer = collections.Counter()
while volts[node] > 1e-9:
    after, ohms = max(neighbours[node], key=lambda edge: (volts[node] - volts[edge[0]]) / edge[1])
    amps = (volts[node] - volts[after]) / ohms
    key = layer(node) if layer(node) == layer(after) else f'{layer(node)}-{layer(after)}'
    by_layer[key] += volts[node] - volts[after]
    print(f'{node:32s} {volts[node] * 1e3:7.3f} mV -> {after:32s} {volts[after] * 1e3:7.3f} mV  {amps * 1e3:6.3f} mA  {ohms:.4f} ohm')
    node = after
for key, drop in by_layer.most_common():
    print(f'{key}\t{drop * 1e3:.3f} mV')
