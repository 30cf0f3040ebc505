#!/usr/bin/env bash
# =============================================================================
# stamp.sh : Content stamp of one flow stage
# =============================================================================
set -euo pipefail

build=$1
name=$2
inputs=$3
reads=$4
tool_reads=$5
settings=$6

stamp=$build/stamps/$name.hash
record=$build/stamps/$name.built
mkdir -p "$(dirname "$stamp")"

# A file of its own, so that two makes on one build folder do not collide
new=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$new"' EXIT

# Checksums and settings
{
    for input in $inputs; do
        echo "$(sha256sum < "$build/stamps/$input.hash" | cut -c1-64)  stamps/$input.hash"
    done
    if [ -n "$reads" ]; then
        sha256sum $reads
    fi
    if [ -n "$tool_reads" ]; then
        (cd "$FLOW_HOME" && sha256sum $tool_reads) | sed 's|  |  FLOW_HOME/|'
    fi
    for setting in $settings; do
        echo "$setting"
    done
} > "$new"

if cmp -s "$new" "$stamp"; then
    rm "$new"
    exit 0
fi

# Back to the list the stage was built from: dated like its input, so that
# make does not redo the stage.
if cmp -s "$new" "$record"; then
    mv "$new" "$stamp"
    set -- $inputs
    reference=$build/${1:-$name}
    if [ -e "$reference" ]; then
        touch -r "$reference" "$stamp"
    fi
    exit 0
fi

# Changed
if [ -f "$record" ]; then
    previous=$record
elif [ -f "$stamp" ]; then
    previous=$stamp
else
    previous=""
fi
if [ -n "$previous" ]; then
    changes=$( (diff "$previous" "$new" || true) | sed -n 's/^> \([0-9a-f]\{64\}  \)\{0,1\}//p' | xargs)
    echo "stamp $name: ${changes:-files dropped}"
else
    echo "stamp $name: new"
fi
mv "$new" "$stamp"
