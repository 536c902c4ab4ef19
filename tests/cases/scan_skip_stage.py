#!/usr/bin/env python3
import re
import sys

# Re-ties the third flop of the chain from scan_in[1] to the first flop's
# output, so the second flop drops out of that chain.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = text.split(";")
NET = r"(\\\S+ |[^()\s]+)"


def fed_by(net):
    found = [index for index, statement in enumerate(statements)
             if re.search(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", statement)]
    if len(found) != 1:
        sys.exit(f"scan_skip_stage: {len(found)} SI pins on {net}")
    return found[0]


def output_of(index):
    match = re.search(r"\.QN\(\s*" + NET + r"\s*\)", statements[index])
    if not match:
        sys.exit("scan_skip_stage: a chain flop has no QN net")
    return match.group(1)


first = fed_by("scan_in[1]")
second = fed_by(output_of(first))
third = fed_by(output_of(second))
statements[third] = re.sub(r"\.SI\(\s*" + re.escape(output_of(second)) + r"\s*\)",
                           lambda match: f".SI({output_of(first)})", statements[third])
open(target, "w").write(";".join(statements))
