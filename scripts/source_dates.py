#!/usr/bin/env python3
"""Date each tracked file by its content, so that the flow redoes a stage when its inputs'
content changes, not when a checkout gives them new dates.

The flow's stages (OpenROAD-flow-scripts and this project's make rules) compare dates. A new
checkout dates every file at the moment of checkout, which is later than every saved stage in
the build folder, so without this step a make in a new checkout would redo every stage.

For each file that git tracks, the build folder keeps the file's SHA-256 and the time at which
that content was first seen there (build/source_dates.json). The file's modification time is
set to that time. A file whose content is new to the build folder, or changed since, is dated
now, and the stages that read it are then older than it and are redone, also in a later make
if this one stops before reaching them. An empty build folder dates every file now.

Usage: source_dates.py BUILD_DIR (run from the repository's top folder)
"""
import hashlib
import json
import os
import subprocess
import sys
import time

RECORD = "source_dates.json"


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    return [name.decode() for name in listing.split(b"\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    if os.path.islink(path):
        digest.update(b"link:" + os.readlink(path).encode())
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    build = argv[1]
    os.makedirs(build, exist_ok=True)
    record_path = os.path.join(build, RECORD)
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    now = time.time()
    dated = {}
    new = []
    for path in tracked_files():
        if not os.path.lexists(path):
            # deleted in the work tree and not yet committed: nothing to date
            continue
        digest = content_hash(path)
        entry = record.get(path)
        if entry is not None and entry["sha256"] == digest:
            seen = entry["seen"]
        else:
            seen = now
            new.append(path)
        os.utime(path, (seen, seen), follow_symlinks=False)
        dated[path] = {"sha256": digest, "seen": seen}
    temporary = record_path + ".tmp"
    with open(temporary, "w") as handle:
        json.dump(dated, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    print(f"source dates: {len(dated)} tracked files, {len(new)} with content new to {build}")
    for path in new[:20]:
        print(f"  new content: {path}")
    if len(new) > 20:
        print(f"  ... and {len(new) - 20} more")


if __name__ == "__main__":
    main(sys.argv)
