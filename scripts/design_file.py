#!/usr/bin/env python3
import argparse
import json
import re
import sys

# the top's default when the design file sets no AISD_NUM_ENGINES, as in rtl/aisd.v
DEFAULT_ENGINES = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration, such as signoff/aisd_2e.toml")
    parser.add_argument("field", choices=["path", "files", "defines", "engines", "macros"])
    args = parser.parse_args()

    with open(args.config) as handle:
        match = re.search(r'^design\s*=\s*"([^"]+)"', handle.read(), re.M)
    if not match:
        sys.exit(f"{args.config} names no design file")
    path = match.group(1)
    if args.field == "path":
        print(path)
        return
    with open(path) as handle:
        design = json.load(handle)

    defines = design.get("defines") or {}
    if args.field == "files":
        print(" ".join(design["files"]))
    elif args.field == "macros":
        print(" ".join(design["macros"]))
    elif args.field == "defines":
        print(" ".join(f"{name}={value}" for name, value in sorted(defines.items())))
    else:
        engines = int(defines.get("AISD_NUM_ENGINES", DEFAULT_ENGINES))
        if engines not in (2, 3):
            sys.exit(f"{path} sets {engines} engines, not 2 or 3")
        print(engines)


if __name__ == "__main__":
    main()
