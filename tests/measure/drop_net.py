"""Copies a folder of SPEF files with the parasitics of one loaded net left out, and prints its driver."""

import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
driver = None
for name in sorted(os.listdir(source)):
    if not name.endswith(".spef"):
        continue
    with open(os.path.join(source, name)) as handle:
        text = handle.read()

    # Names under the file's name map
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))

    # The first net that a cell drives and another cell reads
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
        block = match.group(0)
        outputs = re.findall(r"^\*I (\S+) O ", block, re.M)
        if outputs and re.search(r"^\*I \S+ I ", block, re.M):
            instance, _, terminal = outputs[0].rpartition(":")
            # SPEF escapes the dots of flattened names, which OpenSTA prints bare.
            pin = f"{names.get(instance, instance)}/{terminal}".replace("\\.", ".")
            if driver not in (None, pin):
                sys.exit(f"{name} leaves out {pin}, the other files {driver}")
            driver = pin
            text = text[:match.start()] + text[match.end():]
            break
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)
if driver is None:
    sys.exit(f"{source} holds no SPEF with a loaded net")
print(driver)
