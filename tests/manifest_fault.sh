#!/bin/sh
# The freeze check must fail on a copy of a frozen block with one file changed, removed or added
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
block=${1:-pktbuf}
status=0

try() {
    what=$1
    copy=$(mktemp -d)
    mkdir -p "$copy/tests" "$copy/blocks" "$copy/signoff"
    cp "$root/tests/check_manifest.sh" "$copy/tests/"
    cp -r "$root/blocks/$block" "$copy/blocks/"
    find "$root/signoff" -maxdepth 1 -type f \( -name "$block.*" -o -name "${block}_*.*" \) -exec cp {} "$copy/signoff/" \;
    target=$(sed -n '2s/^[0-9a-f]*  //p' "$root/blocks/$block/MANIFEST.sha256")
    case $what in
        changed) echo "# changed" >> "$copy/$target" ;;
        removed) rm "$copy/$target" ;;
        added) echo "extra" > "$copy/blocks/$block/extra.txt" ;;
    esac
    if sh "$copy/tests/check_manifest.sh" "$block" > "$copy/out.txt" 2>&1; then
        echo "FAIL manifest check passed with a file $what ($target)"
        status=1
    elif grep -q "^FAIL manifest $block" "$copy/out.txt"; then
        echo "PASS manifest check caught a file $what"
    else
        echo "FAIL manifest check failed without its verdict line, file $what"
        status=1
    fi
    rm -rf "$copy"
}

try changed
try removed
try added
exit "$status"
