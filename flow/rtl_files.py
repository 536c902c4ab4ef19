#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
WORD = re.compile(r"\b\w+\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    # MODULE AND PACKAGE DEFINITIONS
    defined = {}
    packages = []
    words = {}
    for path in sorted(pathlib.Path(args.rtl).glob("*.sv")):
        text = COMMENT.sub(" ", path.read_text())
        for kind, name in MODULE.findall(text):
            if name in defined:
                sys.exit(f"rtl_files: {name} is defined in {defined[name]} and {path}")
            defined[name] = path
            if kind == "package":
                packages.append(path)
        words[path] = set(WORD.findall(text))

    if args.top not in defined:
        sys.exit(f"rtl_files: no file under {args.rtl} defines {args.top}")

    # CLOSURE FROM THE TOP
    wanted = [defined[args.top]]
    pending = [defined[args.top]]
    while pending:
        path = pending.pop()
        for name in sorted(words[path] & defined.keys()):
            used = defined[name]
            if used in wanted:
                continue
            wanted.append(used)
            pending.append(used)

    ordered = [path for path in packages if path in wanted]
    ordered += sorted(path for path in wanted if path not in packages)
    print(" ".join(str(path) for path in ordered))


if __name__ == "__main__":
    main()
