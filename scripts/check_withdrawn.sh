#!/bin/bash
# Withdrawn macros named in any source, netlist, library or layout file
set -euo pipefail

withdrawn=(fakeram_256x64)

# the set-up of the platform copy takes its list from here
if [ "${1:-}" = "--names" ]; then
    printf '%s\n' "${withdrawn[@]}"
    exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
self="$root/scripts/check_withdrawn.sh"
own_case="$root/tests/cases/withdrawn"

# source, netlist, library and layout files by name
kinds='.*\.(v|sv|vh|svh|vg|tcl|sdc|mk|sh|py|json|toml|cfg|f|yaml|yml|lef|tlef|def|lib|gds|gds2|oas|odb|spef|sp|spice|cdl|lyt)(\.gz)?$|.*/(Makefile|GNUmakefile)$'

# folders named on the command line are checked whole
if [ $# -gt 0 ]; then
    roots=("$@")
    excluded=()
else
    roots=("$root")
    excluded=("$self" "$own_case")
    # build/ is a link out of the tree
    [ -e "$root/build/" ] && roots+=("$(readlink -f "$root/build")")
fi

for path in "${roots[@]}"; do
    [ -e "$path" ] || { echo "check_withdrawn: $path does not exist" >&2; exit 2; }
done

pattern=$(printf '%s\n' "${withdrawn[@]}")
found=0
checked=0
while IFS= read -r -d '' file; do
    skip=0
    for ex in "${excluded[@]+"${excluded[@]}"}"; do
        case "$file" in "$ex"|"$ex"/*) skip=1 ;; esac
    done
    [ $skip = 1 ] && continue
    checked=$((checked + 1))
    case "$file" in
        *.gz) hit=$(zcat -f -- "$file" | grep -a -c -F -e "$pattern" || true) ;;
        *)    hit=$(grep -a -c -F -e "$pattern" -- "$file" || true) ;;
    esac
    if [ "${hit:-0}" != 0 ]; then
        name=$( { case "$file" in *.gz) zcat -f -- "$file" ;; *) cat -- "$file" ;; esac; } | grep -a -o -F -e "$pattern" | head -1)
        echo "WITHDRAWN: $file names $name"
        found=$((found + 1))
    fi
    # a file named after the macro counts even when empty
    for name in "${withdrawn[@]}"; do
        case "$(basename "$file")" in *"$name"*) echo "WITHDRAWN: $file is named after $name"; found=$((found + 1)) ;; esac
    done
done < <(find "${roots[@]}" -path '*/.git' -prune -o -type f -regextype posix-extended -regex "$kinds" -print0)

if [ $checked = 0 ]; then
    echo "check_withdrawn: no file to check under ${roots[*]}" >&2
    exit 2
fi
if [ $found -gt 0 ]; then
    echo "check_withdrawn: FAIL, $found file(s) name a withdrawn macro ($checked checked)"
    exit 1
fi
echo "check_withdrawn: PASS, $checked files checked"
