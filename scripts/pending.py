"""Whether a failed own check is open: signoff/pending lists every item that it failed."""

import argparse
import re
import sys


def listed_items(path, key):
    rows = [line for line in open(path) if line.split(None, 1)[:1] == [key]]
    if len(rows) != 1:
        raise ValueError(f"{len(rows)} rows under {key} in {path}")
    match = re.match(r"\S+\s+\[([^\]]*)\]", rows[0])
    if not match:
        raise ValueError(f"the row {key} in {path} lists no items")
    return set(match.group(1).split())


# The verdict line is the check's last word, so a crash, a missing argument
# or an unparsed line leaves none and is never open.
def failed_items(path):
    verdicts = [line for line in open(path, errors="replace") if re.match(r"check_\w+: FAIL items ", line)]
    if len(verdicts) != 1:
        raise ValueError(f"{len(verdicts)} lines of failing items in {path}")
    items = verdicts[0].split(" items ", 1)[1].split()
    if not items:
        raise ValueError(f"no failing items in {path}")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="the row's key in the pending list")
    parser.add_argument("log", help="the check's output")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        listed = listed_items(args.pending, args.key)
        failed = failed_items(args.log)
    except (OSError, ValueError) as error:
        print(f"pending: not open: {error}")
        return 1
    unlisted = [item for item in failed if item not in listed]
    if unlisted:
        print(f"pending: not open: {' '.join(unlisted)} not listed under {args.key}")
        return 1
    print(f"pending: open under {args.key}: {' '.join(failed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
