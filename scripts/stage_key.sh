#!/bin/bash
# Content key of one flow stage
set -euo pipefail

# stage_key.sh [-k earlier_key]... [-v NAME=VALUE]... KEY_FILE INPUT...
earlier=()
settings=()
while getopts k:v: option; do
    case $option in
        k) earlier+=("$OPTARG") ;;
        v) settings+=("$OPTARG") ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
key=$1
shift
stage=$(basename "$key" .key)
record=${key%.key}.done

digest() {
    sha256sum | cut -d ' ' -f 1
}

for input in "${earlier[@]}" "$@"; do
    [ -e "$input" ] || { echo "$stage: no input $input" >&2; exit 1; }
done

# Key
# Each call writes a temporary key of its own, because makes that run side by
# side may check the same stage.
mkdir -p "$(dirname "$key")"
{
    for file in "${earlier[@]}"; do
        hash=$(digest < "$file")
        echo "$hash  keys/$(basename "$file")"
    done
    for setting in "${settings[@]}"; do
        echo "setting  $setting"
    done
    for input in "$@"; do
        if [ -d "$input" ]; then
            hash=$(cd "$input" && find . -type f -print0 | sort -z | xargs -0 sha256sum | digest)
            echo "$hash  ${input%/}/"
        else
            sha256sum -- "$input"
        fi
    done
} > "$key.new.$$"

# Verdict
# The stage recipe copies its key to the .done record once it has finished.
# A key equal to that record is dated 1970, so the outputs count as newer
# whatever their own dates. Any other key is dated now, so the stage also
# runs over outputs that a failed run left behind.
if cmp -s "$key.new.$$" "$record"; then
    mv "$key.new.$$" "$key"
    touch -d @0 "$key"
elif [ -f "$record" ]; then
    changed=$(diff "$record" "$key.new.$$" || true)
    echo "$stage: changed" $(awk '/^[<>]/ { if ($2 == "setting") sub(/=.*/, "", $3); print $3 }' <<< "$changed" | sort -u)
    mv "$key.new.$$" "$key"
else
    echo "$stage: no finished run"
    mv "$key.new.$$" "$key"
fi
