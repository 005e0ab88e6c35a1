# ==============================================================================
# moved_wire.awk
# Bad ECO DEF case: a held net's wire moved a track
# ==============================================================================

# Read after the rerouted nets: the first routed net outside them gets its
# first point 0.48 um further east.
FNR == NR { rerouted[$1] = 1; next }

/^NETS [0-9]+ ;$/ { inside = 1 }
inside && $1 == "-" { held = !($2 in rerouted) }

inside && held && !moved && $1 == "+" && $2 == "ROUTED" && $4 == "(" {
    $5 += 480
    $0 = "      " $0
    moved++
}

{ print }

END { exit moved == 1 ? 0 : 1 }
