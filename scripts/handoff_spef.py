import os
import sys

source, target = sys.argv[1:]

# OpenRCX writes the date of the run into the header, so identical runs differ there alone
dates = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*DATE "):
            dates += 1
            line = '*DATE ""\n'
        writer.write(line)

if dates != 1:
    os.remove(target)
    sys.exit(f"handoff_spef: {source} has {dates} date lines, not one")
print(f"handoff_spef: {target}, date blanked")
