#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release_sums.sh : rebuilt layout files against committed checksums
# ---------------------------------------------------------------------------
# Usage: release_sums.sh SUMS FOLDER
set -uo pipefail

sums=${1:?usage: release_sums.sh SUMS FOLDER}
folder=${2:?usage: release_sums.sh SUMS FOLDER}

fail() {
    echo "CHECKSUMS FAIL: $*"
    exit 1
}

[ -f "$sums" ] || fail "no checksum file $sums"
[ -d "$folder" ] || fail "no folder $folder"
entries=$(grep -v '^#' "$sums")
[ -n "$entries" ] || fail "$sums lists no file"

# Every line is a sum and a path, and every listed file must match
if ! result=$(cd "$folder" && sha256sum --strict -c - <<< "$entries" 2>&1); then
    echo "$result" | grep -v ': OK$'
    fail "$folder differs from $sums"
fi
echo "CHECKSUMS PASS: $(wc -l <<< "$entries") files of $folder match $sums"
