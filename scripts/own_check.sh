#!/bin/sh
# Project check against the pending list

# A missed target exits 1 and passes only while signoff/pending lists its
# key. Any other failure (a crash, a missing file) fails the target.
key=$1
shift
echo "own_check: $key: $*"
"$@"
status=$?
if [ $status -eq 0 ]; then
    echo "own_check: PASS $key"
    exit 0
fi
if [ $status -eq 1 ] && grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "own_check: OPEN $key, listed in signoff/pending"
    exit 0
fi
echo "own_check: FAIL $key (exit $status)"
exit 1
