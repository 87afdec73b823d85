import os
import re
import sys

path = sys.argv[1]
text = open(path).read()

# FAULT
# The ready register of fill_prev takes its D from its own QN, as a broken connection would
# leave it, so the register never leaves the unknown state that it powers up in. Cutting only
# its reset terms is not enough in the netlist, where the reset skid register settles them.
instance = re.compile(r"^\s*SDFH\w+\s+(\\fill_prev/in_ready\$\S*)\s*\((.*?)\);", re.S | re.M)
match = instance.search(text)
if match is None:
    sys.exit("the ready register of fill_prev is not in the netlist")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
body = match.group(2).replace(f".D({pins['D']})", f".D({pins['QN']})", 1)
print(f"{match.group(1)}: D moved from {pins['D'].strip()} to its own QN {pins['QN'].strip()}")

with open(path + ".fault", "w") as netlist:
    netlist.write(text[:match.start(2)] + body + text[match.end(2):])
os.replace(path + ".fault", path)
