#!/usr/bin/env python3
# ============================================================================
# design_json.py: design description of the patched copy
# ============================================================================
"""Usage: design_json.py COPY > DESIGN.json

Prints COPY/design.json with its source, bench, case and model paths taken
from the project's root, where sign-off reads them, and with every bench run
pointed at the copy's cases. The specification and the flow stay those of
the checkout.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    copy = sys.argv[1]
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    bench["plusargs"] = [f"{arguments} +cases={moved('tests/cases')}/" for arguments in bench["plusargs"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
