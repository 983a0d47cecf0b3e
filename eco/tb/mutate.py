#!/usr/bin/env python3
import sys

# Usage: mutate.py FILE "file ::: original ::: replacement ::: what"
path, entry = sys.argv[1], sys.argv[2]
_, original, replacement, _ = entry.split(" ::: ")
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
with open(path) as handle:
    text = handle.read()
count = text.count(original)
if count != 1:
    sys.exit(f"{path}: '{original}' occurs {count} times, not once")
with open(path, "w") as handle:
    handle.write(text.replace(original, replacement))
print(f"{path}: '{original}' -> '{replacement}'")
