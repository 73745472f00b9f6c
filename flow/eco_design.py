#!/usr/bin/env python3
"""Design description of a level's ECO: the level's own description with
every RTL, testbench and model file taken from the patched copy. Fails if a
listed file has no patched copy, so that the ECO's sign-off never reads a
file of the base by mistake."""
import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    if not path.startswith(COPIED):
        return path
    target = os.path.join(copy, path)
    if not os.path.isfile(target):
        sys.exit(f"eco design: {path} has no copy in {copy}")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's description (designs/LEVEL.json)")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the checkout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    changed = 0
    for key in ("files",):
        design[key] = [moved(path, args.copy) for path in design[key]]
    design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.copy)
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        changed += path.startswith(args.copy)
    if not changed:
        sys.exit(f"eco design: {args.design} lists no file of {', '.join(COPIED)}")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.out}: {changed} files from {args.copy}")


if __name__ == "__main__":
    main()
