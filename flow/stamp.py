#!/usr/bin/env python3
# ----------------------------------------------------------------
# stamp.py
# Content hash of a stage's inputs, rewritten only on change
# ----------------------------------------------------------------

import hashlib
import os
import sys


def main():
    target, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    # Paths count relative to the working folder, so that a make called
    # with absolute folders stamps alike.
    for path in sorted({os.path.relpath(os.path.abspath(name)) for name in inputs}):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    if os.path.exists(target) and open(target).read() == text:
        return
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
