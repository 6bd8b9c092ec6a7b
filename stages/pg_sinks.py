# Sinks and sources for pg_solve from a sign-off ir script and its voltage file
#   python3 stages/pg_sinks.py IR_SCRIPT NET.voltage.csv NET.sp VOLTS   (writes sinks.txt and sources.txt)
# write_pg_spice stops at its sinks (map::at), so each instance's current is put on its pin node here: the
# instance's power from the ir script over the supply, at the pin location that the voltage file gives.
import csv
import re
import sys

script, voltages, netlist, volts = sys.argv[1:5]
text = open(script).read()
found = re.search(r'set ::so::watts \[list (.*?)\]\n', text, re.S)
tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', found.group(1))
plain = lambda name: name.replace('\\', '')
watts = {plain(name): float(value) for name, value in zip(tokens[0::2], tokens[1::2])}

pins = {}
with open(voltages) as handle:
    rows = csv.reader(handle)
    next(rows)
    for row in rows:
        pins[plain(row[0])] = (row[2], round(float(row[3]) * 1000), round(float(row[4]) * 1000))

nodes = set(re.findall(r'ITermNode_\w+', open(netlist).read()))
missing = 0
total = 0.0
with open('sinks.txt', 'w') as out:
    for name, power in watts.items():
        if name not in pins:
            missing += 1
            continue
        layer, x, y = pins[name]
        node = f'ITermNode_{layer}_{x}_{y}'
        if node not in nodes:
            missing += 1
            continue
        out.write(f'{node} {power / float(volts)}\n')
        total += power / float(volts)
print(f'{missing} instances without a node, {total:.6f} A')
if missing:
    sys.exit(1)

found = re.search(r'set ::so::sources \[list (.*)\]\n', text)
boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found.group(1))
with open('sources.txt', 'w') as out:
    out.write(''.join(' '.join(box) + '\n' for box in boxes))
