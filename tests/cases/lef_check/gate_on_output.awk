# ==============================================================================
# gate_on_output.awk
# Bad LEF case: gate area on output vid_valid
# ==============================================================================

$1 == "PIN" && $2 == "vid_valid" { inside = 1 }
$1 == "END" && $2 == "vid_valid" { inside = 0 }

# The value is that of the output buffer's input pin
inside && $1 == "PORT" && !added {
    print "    ANTENNAMODEL OXIDE1 ;"
    print "      ANTENNAGATEAREA 0.1807 ;"
    added = 1
}

{ print }

END { exit added ? 0 : 1 }
