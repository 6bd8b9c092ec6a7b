#!/bin/sh
# Checks a frozen block's inputs against blocks/BLOCK/MANIFEST.sha256.
#
#   tests/check_manifest.sh [BLOCK]           fails on any changed, missing or added file (BLOCK: pktbuf)
#   tests/check_manifest.sh [BLOCK] --write   rewrites the manifest (only when the block is frozen again)

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
block=pktbuf
case "${1:-}" in
    ""|--write) ;;
    *) block=$1; shift ;;
esac
if [ ! -d "blocks/$block" ]; then
    echo "FAIL no block $block"
    exit 1
fi
manifest=blocks/$block/MANIFEST.sha256

# Frozen files: sources, bench and workload, flow settings, owner's script, sign-off settings and feed points,
# and the judges that turn sign-off's files into the bars' figures
# A block version made from another (blocks/BLOCK/base names it) holds that block's files too. Sign-off settings
# of another block with a folder of its own belong to that block.
frozen() {
    find "blocks/$block" -type f ! -name MANIFEST.sha256 ! -name '*~' -print
    if [ -f "blocks/$block/base" ]; then
        find "blocks/$(cat "blocks/$block/base")" -type f ! -name MANIFEST.sha256 ! -name '*~' -print
    fi
    # Files of another block that this one runs as they are (blocks/BLOCK/uses, one path a line)
    if [ -f "blocks/$block/uses" ]; then
        grep -v '^ *$' "blocks/$block/uses"
    fi
    find signoff -maxdepth 1 -type f \( -name "$block.*" -o -name "${block}_*.*" \) -print | while read -r file; do
        name=$(basename "$file")
        name=${name%%.*}
        if [ "$name" != "$block" ] && [ -d "blocks/$name" ]; then continue; fi
        echo "$file"
    done
    for judge in stages/drop.tcl stages/em.tcl stages/views.tcl stages/views_typical.tcl stages/cap_scale.tcl \
        stages/stages.mk stages/hdrparse.mk; do
        echo "$judge"
    done
    if [ -f "stages/$block.mk" ] && [ "$block" != hdrparse ]; then
        echo "stages/$block.mk"
    fi
}

if [ "${1:-}" = "--write" ]; then
    frozen | LC_ALL=C sort | xargs sha256sum > "$manifest"
    echo "wrote $manifest ($(wc -l < "$manifest") files)"
    exit 0
fi

if [ ! -f "$manifest" ]; then
    echo "FAIL no $manifest"
    exit 1
fi

status=0
if ! sha256sum --check --strict --quiet "$manifest"; then
    status=1
fi

listed=$(mktemp)
present=$(mktemp)
trap 'rm -f "$listed" "$present"' EXIT
sed 's/^[0-9a-f]*  //' "$manifest" | LC_ALL=C sort > "$listed"
frozen | LC_ALL=C sort > "$present"
added=$(comm -13 "$listed" "$present")
if [ -n "$added" ]; then
    echo "$added" | sed 's/^/not in the manifest: /'
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "PASS manifest $block: $(wc -l < "$listed") files unchanged"
else
    echo "FAIL manifest $block differs from the frozen block"
fi
exit "$status"
