#!/usr/bin/env python3
# ============================================================================
# eco_cell_kinds.py: window ECO cells counted by kind
# ============================================================================
"""Usage: eco_cell_kinds.py REPORTS_DIR

Reads the cell logs of the window ECO's stages in REPORTS_DIR and prints the
cells added by kind, with the removed, resized and reverted counts. Cells that
a later stage removes again are left out of the added counts.
"""

import os
import re
import sys

LOGS = [
    ("patch", "eco_window_cells.txt"),
    ("patch repair", "eco_window_repair.txt"),
    ("round 1", "6_3_eco_first.txt"),
    ("round 2", "6_3_eco_second.txt"),
    ("sizing", "6_3_eco_size.txt"),
]

KINDS = [
    ("scan input, reset and shift-enable buffers", r"^eco_window_(shift|reset|sce)_buffer_\d+$"),
    ("ties", r"^eco_window_tie_\d+$"),
    ("logic", r"^eco_window_gate_\d+$"),
    ("clock cells", r"^clkleaf_eco_|_driver\d*$|_part\d+$"),
    ("hold cells", r"^hold\d+$"),
    ("repair buffers", r"^(rebuffer|split|wire|place|fanout|load_slew|max_cap|max_length|buffer|clone|gate_clone|input|output)\w*\d+$|_drive$"),
]


def kind_of(name, master):
    if re.match(r"sg13g2_(s?df|dl[lh])", master):
        return "registers"
    if "lgcp" in master:
        return "clock cells"
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    return "other"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    added = {}
    counts = {}
    for stage, file_name in LOGS:
        path = os.path.join(sys.argv[1], file_name)
        if not os.path.exists(path):
            raise SystemExit(f"no cell log {path}")
        with open(path) as handle:
            next(handle)
            for line in handle:
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"unread line in {path}: {line.rstrip()}")
                action, master, name = fields[:3]
                if action == "added":
                    added[name] = (master, stage)
                elif action == "removed":
                    if name in added:
                        del added[name]
                    else:
                        counts["removed"] = counts.get("removed", 0) + 1
                elif action in ("resized", "reverted", "moved"):
                    counts[action] = counts.get(action, 0) + 1
                elif action != "clock_net":
                    raise SystemExit(f"unknown action in {path}: {line.rstrip()}")

    table = {}
    for name, (master, stage) in added.items():
        key = (kind_of(name, master), stage)
        table[key] = table.get(key, 0) + 1
    stages = [stage for stage, _ in LOGS]
    kinds = ["logic", "registers", "clock cells", "scan input, reset and shift-enable buffers", "ties",
             "repair buffers", "hold cells", "other"]
    print(f"{'Added cells':44s}" + "".join(f"{stage:>14s}" for stage in stages) + f"{'total':>8s}")
    for kind in kinds:
        row = [table.get((kind, stage), 0) for stage in stages]
        if sum(row):
            print(f"{kind:44s}" + "".join(f"{value:14d}" for value in row) + f"{sum(row):8d}")
    print(f"{'all added':44s}" + "".join(
        f"{sum(table.get((kind, stage), 0) for kind in kinds):14d}" for stage in stages) + f"{len(added):8d}")
    for action in ("removed", "resized", "reverted", "moved"):
        print(f"{action:44s}{counts.get(action, 0):8d}")


if __name__ == "__main__":
    main()
