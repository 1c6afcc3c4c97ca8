# Stop on constraints that matched nothing

import re
import sys

# Timer messages for SDC objects that were not found or commands left empty
UNMATCHED = re.compile(r"\[WARNING STA-(0363|0364|0365|0366|0367|0473)\]")


def main():
    faults = []
    for path in sys.argv[1:]:
        with open(path, errors="replace") as stream:
            faults.extend(line.rstrip() for line in stream if UNMATCHED.search(line))
    for line in faults[:20]:
        print(line)
    if faults:
        sys.exit(f"check_log: {len(faults)} constraints match nothing")


if __name__ == "__main__":
    main()
