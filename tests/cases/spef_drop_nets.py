#!/usr/bin/env python3
import sys

# Drops every other *D_NET section of a SPEF file, header and name map kept.
source, target = sys.argv[1], sys.argv[2]
kept = []
net = 0
keep = True
with open(source) as stream:
    for line in stream:
        if line.startswith("*D_NET"):
            keep = net % 2 == 1
            net += 1
        if keep:
            kept.append(line)
        if line.startswith("*END"):
            keep = True
if net < 2:
    sys.exit(f"spef_drop_nets: {source} holds {net} nets")
with open(target, "w") as stream:
    stream.writelines(kept)
print(f"spef_drop_nets: {net // 2 + net % 2} of {net} nets dropped")
