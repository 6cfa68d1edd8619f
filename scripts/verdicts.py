#!/usr/bin/env python3
"""Print the verdict line of each sign-off log, and fail where one is missing or failed."""

import sys


def verdict(path):
    try:
        with open(path) as log:
            lines = [line.strip() for line in log if line.startswith("SIGNOFF ")]
    except OSError as error:
        return None, f"{path}: {error.strerror}"
    if not lines:
        return None, f"{path}: no verdict line"
    return lines[-1], lines[-1]


def main():
    failed = False
    for path in sys.argv[1:]:
        line, text = verdict(path)
        print(text)
        if line is None or line.split()[1] not in ("PASS", "OPEN"):
            failed = True
    if len(sys.argv) < 2:
        print("verdicts: no log given")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
