#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(root, paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        name = os.path.relpath(os.path.abspath(path), root)
        with open(path, "rb") as source:
            content = source.read()
        hasher.update(f"file {name} {len(content)}\n".encode())
        hasher.update(content)
    for setting in settings:
        hasher.update(f"setting {setting}\n".encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="stamp file, rewritten only when the digest changes")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--root", default=os.getcwd(), help="paths are hashed relative to this folder")
    parser.add_argument("--setting", action="append", default=[], help="a value that the stage depends on")
    args = parser.parse_args()

    # A missing input must stop make: an empty answer would drop the dependency unseen.
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"stamp: missing inputs for {args.stamp}: {' '.join(missing)}", file=sys.stderr)
        sys.exit(1)

    # Paths are sorted so that a reordered list is the same content.
    value = digest(args.root, sorted(set(args.inputs)), args.setting)
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as stamp:
            old = stamp.read().strip()
    if old != value:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        temporary = args.stamp + ".new"
        with open(temporary, "w") as stamp:
            stamp.write(value + "\n")
        os.replace(temporary, args.stamp)
    print(args.stamp)


if __name__ == "__main__":
    main()
