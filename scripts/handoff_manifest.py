#!/usr/bin/env python3
"""Write the hand-off manifest: size and sha256 of every built file.

Every file under the hand-off folder is listed, sorted by path, except the
manifest itself and the scratch folder work/. The header names the source
layout, the sign-off output and the project's commit.

Usage: handoff_manifest.py --dir build/handoff --source TEXT --signoff DIR
                           --root ROOT [--skip work]
"""

import argparse
import hashlib
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
        return head + (" with uncommitted changes" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--skip", action="append", default=["work"])
    args = parser.parse_args()

    rows = []
    for folder, subfolders, files in os.walk(args.dir):
        relative = os.path.relpath(folder, args.dir)
        if relative.split(os.sep)[0] in args.skip:
            subfolders[:] = []
            continue
        subfolders.sort()
        for name in files:
            path = os.path.join(folder, name)
            key = os.path.normpath(os.path.join(relative, name))
            if key == "MANIFEST":
                continue
            rows.append((key, os.path.getsize(path), sha256(path)))
    rows.sort()
    out = os.path.join(args.dir, "MANIFEST")
    with open(out + ".new", "w") as handle:
        handle.write("# Lumbini-FGU hand-off, written by scripts/handoff_manifest.py (make handoff)\n")
        handle.write(f"# source layout: {args.source}\n")
        handle.write(f"# sign-off output: {args.signoff}\n")
        handle.write(f"# project commit: {commit(args.root)}\n")
        handle.write("# sha256 bytes path\n")
        for key, size, digest in rows:
            handle.write(f"{digest} {size:>12} {key}\n")
    os.replace(out + ".new", out)
    total = sum(size for _key, size, _digest in rows)
    print(f"handoff: MANIFEST lists {len(rows)} files, {total / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
