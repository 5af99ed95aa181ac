#!/usr/bin/env bash
# Genkwa-ITP A1 sources: a fresh copy of rtl/ and tb/ in DIR with the eco patches applied in order
# Arguments: DIR PATCH...; a reject, fuzz or offset stops it.
set -uo pipefail
dir=$1
shift
[ $# -gt 0 ] || { echo "a1-source: no patch given" >&2; exit 1; }
rm -rf "$dir"
mkdir -p "$dir"
cp -R rtl tb "$dir/" || exit 1
for patch_file in "$@"; do
    echo "a1-source: $patch_file"
    if ! log=$(patch -p1 -d "$dir" --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < "$patch_file"); then
        echo "$log"
        echo "a1-source: $patch_file does not apply" >&2
        exit 1
    fi
    echo "$log"
    if echo "$log" | grep -qiE "fuzz|offset"; then
        echo "a1-source: $patch_file applies only with fuzz or offset" >&2
        exit 1
    fi
done
