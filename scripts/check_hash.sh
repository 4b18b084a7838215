#!/usr/bin/env bash
# File hash against a record
set -u

record=$1
file=$2

# read the recorded hash
[ -f "$record" ] || { echo "FAIL: no record $record"; exit 1; }
[ -f "$file" ] || { echo "FAIL: no file $file"; exit 1; }
expected=$(grep -v '^#' "$record" | awk 'NF {print $1; exit}')
[ ${#expected} -eq 64 ] || { echo "FAIL: no sha256 in $record"; exit 1; }

# compare it with the file's
actual=$(sha256sum "$file" | awk '{print $1}')
echo "check_hash: $file $actual"
if [ "$actual" != "$expected" ]; then
  echo "FAIL: $file hashes $actual, the record $record gives $expected"
  exit 1
fi
echo "check_hash: pass, equal to $record"
