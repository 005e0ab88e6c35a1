.. ============================================================================
.. 022-extra-rules.rst
.. The kit's extra DRC rules on release 1.1
.. ============================================================================

==========================================
Run 022: the kit's extra DRC rules
==========================================

The release sign-off leaves out the kit's extra DRC rules at this size (``[decks] extra_rules = false``), because
they run on one core each for over an hour. Run 022 ran them once on release 1.1's layout, the filled GDS and final
database of run 020, with the configuration that sets them and its own output folder, on this machine (AMD EPYC, 15
cores)::

   signoff run signoff/mannar_dif_extra.toml --only drc --out build/extra_release -j 10

The command split the deck into six parts of extra rules besides the main, front-end and well parts, and ran them
side by side. The longest part took the run to 2,753 s::

   PASS  drc          3 of 3 items passed, 2753 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist,
           RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules and found no marker, so there is no marker to give by rule and cause, and nothing is
kept in ``signoff/pending`` for these rules. The GDS held every wire and cell of the database, fill included. Density
was left to the release sign-off, which ran it on the same GDS (run 020).

Before the release, the same configuration ran on release 1.0's GDS (run 017), with three cores, and also found no
marker in 2,827 s. A run of the rules as one deck on run 019's identical layout, with two cores, had used 85 minutes of
one core without ending and was stopped once this run had passed. What the run did not check: the inside of the SRAMs,
which the kit's decks take as black boxes.
