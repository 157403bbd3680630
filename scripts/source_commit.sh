#!/usr/bin/env bash
# Last commit that changed the sources, with -modified while the checkout's sources differ from it
cd "$(dirname "$0")/.."

# Documents, run records and the README are not sources of any build.
paths=(. ':(exclude)doc' ':(exclude)runs' ':(exclude)README.rst')
commit=$(git log -1 --format=%H -- "${paths[@]}" 2>/dev/null | cut -c1-7)
if [ -z "$commit" ]; then
    echo unknown
    exit 0
fi
if [ -n "$(git status --porcelain -- "${paths[@]}" 2>/dev/null)" ]; then
    commit="$commit-modified"
fi
echo "$commit"
