#!/bin/bash
# ============================================================================
# versions.sh
# Versions of the flow's tools and kit
# ============================================================================

set -o pipefail

fail() {
    echo "FAIL release-versions: $1"
    exit 1
}

# Git description of a tree, or a digest of its files where it is no git checkout
tree_version() {
    local root=$1
    [ -d "$root" ] || fail "missing folder $root"
    if git -C "$root" rev-parse --git-dir > /dev/null 2>&1; then
        git -C "$root" describe --tags --always --dirty || fail "git describe failed in $root"
        return
    fi
    # Python byte code is left out, because running a script of the tree can write it there.
    local count digest
    count=$(cd "$root" && find . -type f ! -path '*/__pycache__/*' | wc -l) || fail "cannot list $root"
    digest=$(cd "$root" && find . -type f ! -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z \
        | xargs -0 sha256sum | sha256sum) || fail "cannot read the files of $root"
    echo "no version recorded in $root; tree SHA-256 ${digest%% *} over $count files"
}

# Tools
for tool in openroad yosys klayout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"

openroad_version=$(openroad -version 2>&1 | head -n 1 | xargs) || fail "openroad -version failed"
yosys_version=$(yosys -V 2>&1 | head -n 1) || fail "yosys -V failed"
klayout_version=$(klayout -v 2>&1 | head -n 1) || fail "klayout -v failed"
[ -n "$openroad_version" ] && [ -n "$yosys_version" ] && [ -n "$klayout_version" ] || fail "a tool printed no version"

# Flow scripts and kit
flow_version=$(tree_version "$FLOW_HOME") || { echo "$flow_version"; exit 1; }
kit_version=$(tree_version "$PDK_ROOT/ihp-sg13g2") || { echo "$kit_version"; exit 1; }

printf '%-22s %s\n' \
    "OpenROAD" "$openroad_version (openroad -version)" \
    "Yosys" "${yosys_version#Yosys } (yosys -V)" \
    "KLayout" "${klayout_version#KLayout } (klayout -v)" \
    "OpenROAD-flow-scripts" "$flow_version" \
    "IHP SG13G2" "$kit_version"
