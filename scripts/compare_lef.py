#!/usr/bin/env python3
# ============================================================================
# compare_lef.py: abstract of one release against another
# ============================================================================
"""Usage: compare_lef.py BEFORE.lef AFTER.lef

Passes when both abstracts have the same macro, size, class and pins (name,
direction, use, layer and shapes), and prints how the obstructions differ.
An ECO must leave the block's footprint as the chip placed it.
"""

import re
import sys


def read(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise SystemExit(f"FAIL {path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    header = {key: value.strip() for key, value in re.findall(r"^  (SIZE|CLASS|FOREIGN) (.*?) ;", body, re.M)}
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        pins[pin] = " ".join(pin_body.split())
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    obstruction = obstruction.group(1).split("\n") if obstruction else []
    return name, header, pins, [" ".join(line.split()) for line in obstruction if line.strip()]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    failures = []
    if before[0] != after[0]:
        failures.append(f"macro {before[0]} is {after[0]}")
    for key in sorted(set(before[1]) | set(after[1])):
        if before[1].get(key) != after[1].get(key):
            failures.append(f"{key} {before[1].get(key)} is {after[1].get(key)}")
    for pin in sorted(set(before[2]) | set(after[2])):
        if pin not in after[2]:
            failures.append(f"pin {pin} is gone")
        elif pin not in before[2]:
            failures.append(f"pin {pin} is new")
        elif before[2][pin] != after[2][pin]:
            failures.append(f"pin {pin} differs")
    print(f"{len(after[2])} pins compared, size {after[1].get('SIZE')}")
    removed = len(set(before[3]) - set(after[3]))
    added = len(set(after[3]) - set(before[3]))
    print(f"obstruction lines: {len(before[3])} and {len(after[3])}, {removed} gone and {added} new")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"LEF COMPARISON FAIL ({len(failures)} differences)")
        return 1
    print("LEF COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
