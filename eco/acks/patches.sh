#!/usr/bin/env bash
# Release 1.1.2 patch upkeep
#
# Usage: eco/acks/patches.sh edit|diff rtl|tb
#   edit  makes build/acks/edit/DIR, release 1.1's copy with eco/acks/DIR.patch applied
#   diff  writes eco/acks/DIR.patch again from build/acks/edit/DIR, keeping its header
#
# The edit step lets patch shift and fuzz hunks, so that it also carries the
# patch onto a changed release 1.1 copy. make acks_sources applies the result
# with no fuzz.

set -euo pipefail

action=${1:?usage: $0 edit|diff rtl|tb}
dir=${2:?usage: $0 edit|diff rtl|tb}
base=build/eco/$dir
edit=build/acks/edit/$dir
patch_file=eco/acks/$dir.patch

test -d "$base" || { echo "patches: $base is missing (make eco_sources)"; exit 1; }

case $action in
  edit)
    # Copy release 1.1's sources without make's stamp files
    if test -e "$edit"; then
      echo "patches: $edit exists; remove it to start again from $patch_file"
      exit 1
    fi
    mkdir -p "$edit"
    cp -r "$base/." "$edit/"
    rm -f "$edit/inputs.sha" "$edit/patched"

    # Apply the current patch, allowing offsets and fuzz
    if test -f "$patch_file"; then
      echo "patches: applying $patch_file to $edit"
      patch -d "$(dirname "$edit")" -p1 --no-backup-if-mismatch -i "$PWD/$patch_file" < /dev/null
    fi
    echo "patches: edit $edit, then run $0 diff $dir"
    ;;

  diff)
    test -d "$edit" || { echo "patches: $edit is missing (run $0 edit $dir)"; exit 1; }

    # Keep the header, the lines before the first file
    header=$(mktemp)
    pair=$(mktemp -d)
    trap 'rm -rf "$header" "$pair"' EXIT
    if test -f "$patch_file"; then
      sed '/^diff /,$d' "$patch_file" > "$header"
    fi

    # Diff the two trees under the a/ and b/ names that patch -p1 expects, without timestamps
    mkdir -p "$pair/a" "$pair/b"
    ln -s "$PWD/$base" "$pair/a/$dir"
    ln -s "$PWD/$edit" "$pair/b/$dir"
    status=0
    (cd "$pair" && diff -ruN -x inputs.sha -x patched "a/$dir" "b/$dir") > "$pair/body" || status=$?
    if test $status -gt 1; then
      echo "patches: diff failed on $base and $edit"
      exit 1
    fi
    sed -E -e 's#^diff -ruN -x inputs.sha -x patched #diff -ruN #' \
           -e 's#^(---|\+\+\+) ([^\t]*)\t.*#\1 \2#' "$pair/body" | cat "$header" - > "$patch_file"
    echo "patches: $patch_file has $(grep -c '^diff ' "$patch_file") files and $(grep -c '^@@' "$patch_file") hunks"
    ;;

  *)
    echo "patches: unknown action $action"
    exit 1
    ;;
esac
