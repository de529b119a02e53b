#!/usr/bin/env python3
# ============================================================================
# stamp.py: content key of a stage's inputs
# ============================================================================

"""Write a hash of the named files and words to KEY, only when it changed.

make then reruns a stage when its inputs differ in content, whatever their
dates. Words that are no file (tool versions, settings) count as text, and
FILE@A,B counts only the sections of FILE whose ruled titles are A and B.
"""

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
