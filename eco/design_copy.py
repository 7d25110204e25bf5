#!/usr/bin/env python3

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        return copied if os.path.exists(copied) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit("design_copy: missing " + " ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
