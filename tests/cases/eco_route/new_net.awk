# ==============================================================================
# new_net.awk
# Bad ECO DEF case: a held net under a new name
# ==============================================================================

# Read after the rerouted nets: the first net outside them is renamed, so
# that its name is gone and a net the start lacks appears.
FNR == NR { rerouted[$1] = 1; next }

/^NETS [0-9]+ ;$/ { inside = 1 }

inside && !renamed && $1 == "-" && !($2 in rerouted) {
    sub(/^    - [^ ]+/, "    - eco_stray_net")
    renamed++
}

{ print }

END { exit renamed == 1 ? 0 : 1 }
