# Copy of a Liberty view with its first max_clock_tree_path value 2 ps late
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    lines = file.read().split("\n")
kind = ""
for number, line in enumerate(lines):
    match = re.search(r"timing_type\s*:\s*(\w+)\s*;", line)
    if match:
        kind = match.group(1)
    values = re.match(r'(\s*values\s*\(")([^",]+)(.*)$', line)
    if kind == "max_clock_tree_path" and values and "cell_rise" in lines[number - 2]:
        lines[number] = f"{values.group(1)}{float(values.group(2)) + 2.0:.5f}{values.group(3)}"
        break
else:
    sys.exit(f"shift_arc.py: {source} has no max_clock_tree_path table")
with open(target, "w") as file:
    file.write("\n".join(lines))
