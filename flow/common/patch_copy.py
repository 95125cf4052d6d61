#!/usr/bin/env python3
# Patched source copy

import argparse
import filecmp
import hashlib
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"patched copy: FAIL, {message}", flush=True)
    sys.exit(1)


def patched_folders(patches):
    folders = {"rtl", "tb"}
    for patch in patches:
        with open(patch) as handle:
            for line in handle:
                found = re.match(r"^\+\+\+ [ab]/([^/\s]+)/", line)
                if found:
                    folders.add(found.group(1))
    unknown = folders - {"rtl", "tb", "model"}
    if unknown:
        fail(f"the patches change {', '.join(sorted(unknown))}, outside rtl/, tb/ and model/")
    return sorted(folders)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def files_under(root):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Copy the sources and apply patches to the copy.")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--stamp", required=True, help="list of the patched files with their digests")
    parser.add_argument("patches", nargs="*", help="patches, applied in the order given")
    args = parser.parse_args()

    if not args.patches:
        fail("no patch given, nothing to apply")
    for patch in args.patches:
        if not os.path.isfile(patch):
            fail(f"patch {patch} not found")

    # Copy the source folders to a fresh work folder
    work = args.out.rstrip("/") + ".work"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    folders = patched_folders(args.patches)
    for folder in folders:
        shutil.copytree(folder, os.path.join(work, folder), ignore=shutil.ignore_patterns("__pycache__"))
    print(f"patched copy: copied {' '.join(folders)} to {work}", flush=True)

    # Apply each patch, every hunk exactly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--batch", "--no-backup-if-mismatch",
                                 "-d", work, "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout.rstrip(), flush=True)
        if result.returncode:
            print(result.stderr.rstrip(), flush=True)
            fail(f"{patch} does not apply")
        if re.search(r"\boffset\b|\bfuzz\b", result.stdout, re.I):
            fail(f"{patch} applies only with an offset or fuzz")
        print(f"patched copy: applied {patch}", flush=True)
    left = [name for name in files_under(work) if name.endswith((".rej", ".orig"))]
    if left:
        fail(f"patch left {left[0]}")

    # Move changed files into the copy, so that unchanged ones keep their dates
    os.makedirs(args.out, exist_ok=True)
    new_files = files_under(work)
    changed = 0
    for name in new_files:
        source = os.path.join(work, name)
        target = os.path.join(args.out, name)
        if os.path.isfile(target) and filecmp.cmp(source, target, shallow=False):
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        os.utime(target)
        changed += 1
    stamp_name = os.path.relpath(os.path.abspath(args.stamp), os.path.abspath(args.out))
    removed = 0
    for name in files_under(args.out):
        if name not in new_files and name != stamp_name and name.split(os.sep)[0] in ("rtl", "tb", "model"):
            os.remove(os.path.join(args.out, name))
            removed += 1
    shutil.rmtree(work)

    # Write the stamp only when a file changed
    lines = [f"{digest(patch)} patch {patch}\n" for patch in args.patches]
    lines += [f"{digest(os.path.join(args.out, name))} file {name}\n" for name in new_files]
    text = "".join(lines)
    old = open(args.stamp).read() if os.path.isfile(args.stamp) else None
    if text != old:
        with open(args.stamp, "w") as handle:
            handle.write(text)
    print(f"patched copy: {len(args.patches)} patches, {len(new_files)} files in {args.out}, "
          f"{changed} written, {removed} removed, stamp {'rewritten' if text != old else 'unchanged'}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
