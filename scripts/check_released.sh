#!/bin/sh
# usage: check_released.sh DIGESTS RELEASE/NAME FOLDER
set -u
digests=$1
label=$2
folder=$3
failed=0
for file in 6_final.def 6_final.gds; do
    expected=$(awk -v name="$label/$file" '$2 == name { print $1 }' "$digests")
    if [ -z "$expected" ]; then
        echo "released layout: no digest of $label/$file in $digests"
        exit 1
    fi
    if [ ! -f "$folder/$file" ]; then
        echo "released layout: $folder/$file is missing"
        exit 1
    fi
    actual=$(sha256sum < "$folder/$file" | cut -d' ' -f1)
    if [ "$actual" = "$expected" ]; then
        echo "released layout: $folder/$file equals $label/$file"
    else
        echo "released layout: $folder/$file differs from $label/$file"
        failed=1
    fi
done
exit $failed
