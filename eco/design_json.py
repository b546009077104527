#!/usr/bin/env python3
import argparse
import json

COPIED = ("rtl/", "tb/", "tests/")


def moved(value, source):
    if isinstance(value, str):
        return source + "/" + value if value.startswith(COPIED) else value
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="design.json of the patched copy, with its paths into the copy.")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = json.load(open(args.source + "/design.json"))
    json.dump(moved(design, args.source.rstrip("/")), open(args.out, "w"), indent=2)
    open(args.out, "a").write("\n")


if __name__ == "__main__":
    main()
