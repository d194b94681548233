#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_log.py
# Fails a stage whose log shows a constraint matching nothing
# ----------------------------------------------------------------

import re
import sys

# Object lookups that found nothing, and exceptions left empty by them
PATTERNS = [
    r"\[WARNING STA-036[0-9]\].*not found",
    r"\[WARNING STA-0473\]",
    r"\[WARNING STA-04[0-9][0-9]\].*does nothing",
    r"\[ERROR ",
]


def main():
    faults = []
    for path in sys.argv[1:]:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if any(re.search(pattern, line) for pattern in PATTERNS):
                    faults.append(f"{path}:{number}: {line.rstrip()}")
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"check_log: {len(faults)} faults")


if __name__ == "__main__":
    main()
