"""Copy of a SPEF without the parasitics of one clock leaf net.

usage: python3 drop_clock_net.py IN.spef OUT.spef

The first *D_NET whose name (through the name map) starts with clknet_ is
left out, with everything up to its *END. The clock report must then fail
on that net. Fails when no such net is found.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
names = {}
dropped = None
skipping = False
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if line.startswith("*") and line[1:2].isdigit() and not line.startswith("*D_NET"):
            parts = line.split(None, 1)
            if len(parts) == 2:
                names[parts[0]] = parts[1].strip()
        if dropped is None and line.startswith("*D_NET"):
            key = line.split()[1]
            if names.get(key, key).startswith("clknet_"):
                dropped = names.get(key, key)
                skipping = True
                continue
        out.write(line)
if dropped is None:
    sys.exit("drop_clock_net: no clock leaf net in " + source)
print("drop_clock_net: left out " + dropped)
