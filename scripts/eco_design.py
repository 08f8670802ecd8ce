#!/usr/bin/env python3
"""Design file of the patched copy, with its files named from the project's root."""

import json
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
