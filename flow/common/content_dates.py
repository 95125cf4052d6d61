#!/usr/bin/env python3
# Flow input dates by content

import argparse
import hashlib
import json
import os
import sys
import time


def level_inputs(level):
    design_path = os.path.join("designs", level + ".json")
    with open(design_path) as file:
        design = json.load(file)
    paths = [design_path]

    # Take the RTL and include folders that the flow reads
    for entry in design["files"] + design.get("inc", []):
        if os.path.isdir(entry):
            paths += [os.path.join(entry, name) for name in sorted(os.listdir(entry))]
        else:
            paths.append(entry)

    # Take the level's settings, hooks and constraints, and the shared hooks
    for folder in (os.path.join("flow", level), os.path.join("flow", "common")):
        paths += [os.path.join(folder, name) for name in sorted(os.listdir(folder))]
    return [path for path in paths if os.path.isfile(path)]


def read_stamp(path):
    stamp = {}
    if os.path.exists(path):
        with open(path) as file:
            for line in file:
                digest, date, name = line.rstrip("\n").split(" ", 2)
                stamp[name] = (digest, int(date))
    return stamp


def main():
    parser = argparse.ArgumentParser(description="Give each flow input of a level the date of its content.")
    parser.add_argument("level", help="np_tile or dugong_np")
    parser.add_argument("--stamp", required=True, help="stamp file under the level's build folder")
    args = parser.parse_args()

    stamp = read_stamp(args.stamp)
    kept = {}
    restored = []
    changed = []
    for path in level_inputs(args.level):
        with open(path, "rb") as file:
            digest = hashlib.sha256(file.read()).hexdigest()
        status = os.stat(path)
        date = status.st_mtime_ns
        if path in stamp and stamp[path][0] == digest:
            # Set an unchanged file back to the date of its content
            date = stamp[path][1]
            if status.st_mtime_ns != date:
                os.utime(path, ns=(status.st_atime_ns, date))
                restored.append(path)
        elif path in stamp:
            # A copy can carry an old date, so changed content is dated now
            # unless its own date is already newer than the last one.
            if date <= stamp[path][1]:
                date = time.time_ns()
                os.utime(path, ns=(status.st_atime_ns, date))
            changed.append(path)
        kept[path] = (digest, date)

    # Replace the stamp in one step, since two flow calls of a level may overlap
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = f"{args.stamp}.{os.getpid()}"
    with open(temporary, "w") as file:
        for path in sorted(kept):
            digest, date = kept[path]
            file.write(f"{digest} {date} {path}\n")
    os.replace(temporary, args.stamp)

    print(f"content dates {args.level}: {len(kept)} inputs, {len(restored)} dates restored, "
          f"{len(changed)} changed" + (": " + " ".join(changed) if changed else ""))
    for path in restored:
        print(f"content dates {args.level}: unchanged, date restored: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
