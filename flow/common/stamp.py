#!/usr/bin/env python3
# ============================================================================
# stamp.py: content key of a stage's inputs
# ============================================================================

"""KEY is rewritten only when its hash changes, because make compares its date."""

import hashlib
import os
import re
import sys


def sections(path, names):
    """Lines of the named '# ---- title ----' sections of a settings file."""
    kept, keep = [], False
    with open(path, "rb") as handle:
        for line in handle:
            title = re.match(rb"# ---- (.+?) -+$", line.strip())
            if title:
                keep = title.group(1).decode() in names
            if keep:
                kept.append(line)
    return b"".join(kept)


def main():
    key_path, *inputs = sys.argv[1:]
    digest = hashlib.sha256()
    for item in inputs:
        digest.update(item.encode() + b"\0")
        path, _, names = item.partition("@")
        if names and os.path.isfile(path):
            digest.update(sections(path, names.split(",")))
        elif os.path.isfile(item):
            with open(item, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        digest.update(b"\0")
    key = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(key_path):
        with open(key_path) as handle:
            old = handle.read()
    if old != key:
        os.makedirs(os.path.dirname(key_path) or ".", exist_ok=True)
        with open(key_path, "w") as handle:
            handle.write(key)
        print(f"{key_path}: inputs changed")


if __name__ == "__main__":
    main()
