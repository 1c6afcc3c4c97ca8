# Content stamp of a stage's inputs

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="file that make compares by date")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--word", action="append", default=[],
                        help="a setting that counts like a file's content")
    args = parser.parse_args()

    # List the content of every input
    lines = [f"word {word}" for word in args.word]
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    # Touch the stamp only when the content changed
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as stream:
            old = stream.read()
    if old != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as stream:
            stream.write(text)
        print(f"stamp: inputs of {args.stamp} changed")


if __name__ == "__main__":
    main()
