# ==============================================================================
# unparsed.sed
# Puts a stray word after a timing type of vid_valid
# ==============================================================================
/^    pin("vid_valid") {/,/^    }/s/timing_type : rising_edge;/timing_type : rising_edge edge;/
