#!/usr/bin/env python3
"""Project check against the pending list"""

import argparse
import re
import subprocess
import sys

# A failure line is "FAIL: text" or "NAME FAIL text" in capitals
FAILURE = re.compile(r"^(?:FAIL:|[A-Z][A-Z ]* FAIL)\s+(.*\S)\s*$")
NUMBER = re.compile(r"^[+-]?\d+(?:\.\d+)?%?$")


def pending_items(path, key):
    """Return the bracketed items of the key's rows, or None if no row has the key."""
    items = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if not fields or fields[0] != key:
            continue
        items = items or []
        text = fields[1] if len(fields) > 1 else ""
        for match in re.finditer(r"\[([^\]]+)\]", text):
            items.append(match.group(1).strip())
    return items


def figure(token):
    return float(token.rstrip("%"))


def matches(item, text):
    """Match a failure against an item: equal words, but the item's first figure is an upper bound."""
    expected = item.split()
    found = text.split()
    if len(expected) != len(found):
        return False
    bound_taken = False
    for want, got in zip(expected, found):
        if not bound_taken and NUMBER.match(want):
            bound_taken = True
            if not NUMBER.match(got) or figure(got) > figure(want):
                return False
        elif want != got:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Run one of the project's checks and judge it against signoff/pending")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("key")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error("no check command given")
    if ":" in args.key:
        parser.error("a project check's key has no colon")
    print(f"own_check: {args.key}: {' '.join(args.command)}", flush=True)

    # Run the check and keep its output
    output = []
    try:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"own_check: FAIL {args.key} (cannot start: {error})")
        return 1
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        output.append(line.rstrip("\n"))
    status = process.wait()
    items = pending_items(args.pending, args.key)

    # Pass only with no row left
    if status == 0:
        if items is not None:
            print(f"own_check: FAIL {args.key} passes but {args.pending} still lists it, so remove its row")
            return 1
        print(f"own_check: PASS {args.key}")
        return 0

    # Only a missed target may be open
    if status != 1:
        print(f"own_check: FAIL {args.key} (exit {status})")
        return 1
    if any(line.startswith("Traceback (most recent call last)") for line in output):
        print(f"own_check: FAIL {args.key} (the check crashed)")
        return 1
    failures = sorted({match.group(1) for match in map(FAILURE.match, output) if match})
    if not failures:
        print(f"own_check: FAIL {args.key} (exit 1 without a failure line)")
        return 1
    if items is None:
        print(f"own_check: FAIL {args.key} ({len(failures)} failures, none listed in {args.pending})")
        return 1

    # Each failure must be a listed item, and each item must still fail
    unlisted = [text for text in failures if not any(matches(item, text) for item in items)]
    stale = [item for item in items if not any(matches(item, text) for text in failures)]
    for text in unlisted:
        print(f"own_check: not listed: {text}")
    for item in stale:
        print(f"own_check: listed but not failing: {item}")
    if unlisted or stale or not items:
        print(f"own_check: FAIL {args.key} ({len(unlisted)} failures not listed, {len(stale)} listed items not failing)")
        return 1
    for item in items:
        print(f"own_check: open: {item}")
    print(f"own_check: OPEN {args.key}, {len(items)} items listed in {args.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
