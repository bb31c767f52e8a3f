# Copy of a netlist with its first plain internal wire renamed, so that its SPEF names a missing net
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
match = re.search(r"^\s*wire\s+([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.MULTILINE)
if not match:
    sys.exit(f"rename_net.py: {source} declares no plain wire")
name = match.group(1)
text = re.sub(rf"\b{name}\b", f"{name}_renamed", text)
with open(target, "w") as file:
    file.write(text)
print(name)
