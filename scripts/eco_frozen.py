#!/usr/bin/env python3
import argparse
import re
import sys

# The frozen table of an ECO's sign-off, from the patch stage's summary: the
# released layout is the start, and the only exceptions are the gates that
# the patch left dead and the registers that it adds to the clock tree.
parser = argparse.ArgumentParser()
parser.add_argument("summary", help="summary of the patch stage")
parser.add_argument("--start", required=True, help="final DEF of the released layout")
args = parser.parse_args()

swept = []
registers = []
with open(args.summary) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["swept"]:
            swept.append(words[1])
        elif words[:1] == ["added"] and re.match(r"^(DFF|SDF)", words[2]):
            registers.append(words[1])
if not swept or not registers:
    sys.exit(f"eco_frozen: {args.summary} lists {len(swept)} swept gates and {len(registers)} new registers")

print("# Written by scripts/eco_frozen.py from the summary of the ECO's patch stage;")
print("# make check-eco1-frozen fails when it no longer matches.")
print("[frozen]")
print(f'start = "{args.start}"')
print('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]')
print('reason = "release 1.1 is an all-layer ECO on the final layout of release 1.0: the patch\'s '
      'gates are placed in free sites and no released cell moves"')
print("except = [")
# The database escapes a register's brackets, and a report may print them
# either way, so a new register's entry matches both.
for name in sorted(registers):
    pattern = re.sub(r"\\?[\[\]]", "*", name)
    print(f'  "{pattern}",  # new register of the patch, clocked from its reference register\'s leaf net')
for name in sorted(swept, key=lambda name: (len(name), name)):
    print(f'  "{name}",  # gate left with no load by the patch and removed')
print("]")
