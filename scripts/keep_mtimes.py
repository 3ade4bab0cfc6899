#!/usr/bin/env python3
# =============================================================
# keep_mtimes.py    date tracked files by content, not checkout
# =============================================================
"""Give each tracked file the date it had when its content was last seen.

make compares dates, and a fresh checkout dates every file anew, so every stage
would run again although nothing changed. The manifest in the build folder maps
each file's content hash to the date it was first seen with that content; a file
whose content is unchanged gets that date back, and a changed one keeps its new
date and is recorded.
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in out.stdout.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    manifest_path = sys.argv[1] if len(sys.argv) > 1 else "build/mtimes.json"
    try:
        with open(manifest_path) as handle:
            manifest = json.load(handle)
    except (OSError, ValueError):
        manifest = {}

    restored = 0
    for name in tracked_files():
        if not os.path.isfile(name) or os.path.islink(name):
            continue
        key = content_hash(name)
        seen = manifest.get(name)
        mtime = os.stat(name).st_mtime
        if seen and seen["sha"] == key:
            if seen["mtime"] != mtime:
                os.utime(name, (seen["mtime"], seen["mtime"]))
                restored += 1
        else:
            manifest[name] = {"sha": key, "mtime": mtime}

    os.makedirs(os.path.dirname(manifest_path) or ".", exist_ok=True)
    with open(manifest_path + ".tmp", "w") as handle:
        json.dump(manifest, handle, indent=0, sort_keys=True)
    os.replace(manifest_path + ".tmp", manifest_path)
    print(f"mtimes: {restored} files dated by content")


if __name__ == "__main__":
    main()
