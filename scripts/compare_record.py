#!/usr/bin/env python3
# ============================================================================
# compare_record.py: one design's rows of two sign-off records
# ============================================================================
"""Usage: compare_record.py NAME WRITTEN.csv COMMITTED.csv

Passes when the rows of NAME are the same in both files, value for value as
written. Rows are compared as text, so the test is exact.
"""

import sys
from collections import Counter


def rows(path, name):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return Counter(line for line in lines if line.split(",")[0] == name)


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    name, written_path, committed_path = sys.argv[1:]

    try:
        written = rows(written_path, name)
        committed = rows(committed_path, name)
    except OSError as error:
        print("RECORD COMPARISON FAIL (%s)" % error)
        return 1
    if not committed:
        print("RECORD COMPARISON FAIL (no %s rows in %s)" % (name, committed_path))
        return 1

    # Rows of one figure side by side
    missing = committed - written
    added = written - committed
    for line in sorted(set(missing) | set(added), key=lambda line: (line.split(",")[1:2], line in added)):
        source = "written  " if line in added else "committed"
        print("differs %s %s" % (source, line))

    changed = len({line.split(",")[1] for line in set(missing) | set(added)})
    print("%s figures differing: %d of %d" % (name, changed, sum(committed.values())))
    print("RECORD COMPARISON %s" % ("FAIL" if changed else "PASS"))
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
