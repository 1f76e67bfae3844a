#!/usr/bin/env python3
# ============================================================================
# digest.py : content digest of a flow stage's inputs
# ============================================================================
"""Write OUT only when the digest of the inputs changes, so that make
restarts a stage when its inputs change in content, not in date.

usage: digest.py OUT [-F LIST] [-s SETTING] FILE...
  -F LIST     the file list and every file that it names (relative to it)
  -s SETTING  a setting that the stage depends on, taken as text
"""

import hashlib
import os
import sys


def listed_files(path):
    base = os.path.dirname(path)
    files = [path]
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if line:
                files.append(os.path.join(base, line))
    return files


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    out, args = argv[1], argv[2:]
    entries = []
    while args:
        arg = args.pop(0)
        if arg == "-F":
            entries += [("file", name) for name in listed_files(args.pop(0))]
        elif arg == "-s":
            entries.append(("setting", args.pop(0)))
        else:
            entries.append(("file", arg))

    lines = []
    for kind, value in entries:
        if kind == "file":
            with open(value, "rb") as handle:
                value = value + " " + hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{kind} {value}\n")
    text = "".join(lines)

    if os.path.exists(out):
        with open(out) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out + ".new", "w") as handle:
        handle.write(text)
    os.replace(out + ".new", out)


if __name__ == "__main__":
    main(sys.argv)
