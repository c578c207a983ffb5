#!/usr/bin/env python3
# ============================================================================
# frozen_except.py: frozen-check exceptions from the ECO's cell log
# ============================================================================
"""Usage: frozen_except.py CELL_LOG CONFIG

Rewrites the except list of CONFIG's [frozen] table from the window ECO's
cell log (reports/eco_window_cells.txt): every removed cell by name, then the
added registers and clock cells by the patterns below, each of which matches
only cells that the ECO adds.
"""

import re
import sys

ADDED = [
    "u_control.pending_window[*",
    "u_control.snapshot_window[*",
    "u_control.u_registers.g_setting[3].*",
    "u_pairing.column_first[*",
    "u_pairing.column_last[*",
    "u_pairing.window_group[*",
    "clkleaf_eco_*",
    "u_control_u_registers_g_setting_3__*",
]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    removed = []
    copies = set()
    with open(sys.argv[1]) as handle:
        next(handle)
        for line in handle:
            action, master, name = line.split()[:3]
            name = name.replace("\\", "")
            if action == "removed":
                removed.append(name)
            elif action == "added":
                match = re.match(r"(.*_part\d+)(_driver)?$", name)
                if match:
                    copies.add(match.group(1) + "*")

    entries = [f'  "{name}",' for name in sorted(removed)]
    entries += [f'  "{pattern}",' for pattern in ADDED + sorted(copies)]
    block = "except = [\n" + "\n".join(entries) + "\n]"

    with open(sys.argv[2]) as handle:
        config = handle.read()
    config, count = re.subn(r"except = \[(?:\]|\n.*?\n\])", lambda _: block, config, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"no except list in {sys.argv[2]}")
    with open(sys.argv[2], "w") as handle:
        handle.write(config)
    print(f"{len(removed)} removed cells, {len(ADDED) + len(copies)} patterns of added cells")


if __name__ == "__main__":
    main()
