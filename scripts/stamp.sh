#!/bin/bash
# Content stamp of a stage's sources: stamp.sh STAMP FILE...
set -euo pipefail

stamp=$(realpath -m -- "$1")
shift
test $# -gt 0 || { echo "stamp.sh: no files for $stamp" >&2; exit 1; }
cd "$(dirname "$0")/.."

# names relative to the checkout, so that every clone hashes alike
# A folder stands for the files under it.
paths=$(realpath -e --relative-to=. -- "$@")
files=$(find $paths -type f | LC_ALL=C sort -u)
hash=$(sha256sum -- $files | sha256sum)
hash=${hash%% *}

if test -f "$stamp" && test "$(< "$stamp")" = "$hash"; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
temporary=$(mktemp "$stamp.XXXXXX")
echo "$hash" > "$temporary"

# A first stamp is dated to the last commit that changed its files, when
# every one of them is as committed, so that databases restored with a build
# folder and made after that commit stay current. A changed hash, or a file
# outside the commit, dates it now.
as_committed() {
  local committed
  committed=$(git ls-tree -r --format='%(objectname)' HEAD -- $files 2> /dev/null) || return 1
  test -n "$committed" && test "$committed" = "$(git hash-object -- $files)"
}
if ! test -f "$stamp" && as_committed; then
  touch -d "@$(git log -1 --format=%ct HEAD -- $files)" "$temporary"
fi

chmod 644 "$temporary"
mv "$temporary" "$stamp"
