#!/usr/bin/env python3

import hashlib
import os
import sys


def main(arguments):
    if len(arguments) < 1:
        print("usage: stage_key.py KEY_FILE FILE... [-- WORD...]", file=sys.stderr)
        return 2
    key_file, rest = arguments[0], arguments[1:]
    if "--" in rest:
        split = rest.index("--")
        files, words = rest[:split], rest[split + 1:]
    else:
        files, words = rest, []

    # Words are settings that are no file, such as the thread count.
    digest = hashlib.sha256()
    for path in files:
        if not os.path.isfile(path):
            print(f"stage_key: input {path} is missing", file=sys.stderr)
            return 1
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    key = digest.hexdigest() + "\n"

    # Rewriting only a changed key keeps its date, so make reruns a stage
    # exactly when one of its inputs changed.
    try:
        with open(key_file) as handle:
            if handle.read() == key:
                return 0
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(key_file) or ".", exist_ok=True)
    with open(key_file + ".new", "w") as handle:
        handle.write(key)
    os.replace(key_file + ".new", key_file)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
