#!/bin/bash
# Run-time copy of the ASAP7 platform without the withdrawn macros
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:?usage: setup_platform.sh TARGET_DIR}
staging="$target.new"

rm -rf "$staging"
mkdir -p "$(dirname "$target")"
cp -r "$source_dir" "$staging"
chmod -R u+w "$staging"

# The withdrawn names are kept in one place, the check that hunts for them.
for name in $("$root/scripts/check_withdrawn.sh" --names); do
    find "$staging" -name "*$name*" -print -delete
    # lists and configurations that name it lose those lines
    { grep -r -l -I -F "$name" "$staging" || true; } | while read -r file; do
        echo "dropping lines naming $name from $file"
        sed -i "/$name/d" "$file"
    done
done

"$root/scripts/check_withdrawn.sh" "$staging"

rm -rf "$target"
mv "$staging" "$target"
echo "platform copy in $target"
