#!/usr/bin/env python3
"""A JSON file as a Tcl dict, for Tcl shells without a JSON package."""

import json
import sys


def element(value):
    if isinstance(value, dict):
        text = " ".join(f"{element(key)} {element(item)}" for key, item in value.items())
    elif isinstance(value, list):
        text = " ".join(element(item) for item in value)
    elif isinstance(value, bool):
        text = "1" if value else "0"
    else:
        text = str(value)
    if any(mark in text for mark in "{}\\") and not isinstance(value, (dict, list)):
        sys.exit(f"json_tcl: cannot quote {text!r}")
    return "{" + text + "}"


def main():
    with open(sys.argv[1]) as handle:
        data = json.load(handle)
    print(element(data)[1:-1])


if __name__ == "__main__":
    main()
