.. ============================================================================
.. 025-extra-rules.rst
.. The kit's extra DRC rules on release 1.2
.. ============================================================================

==========================================
Run 025: extra DRC rules on release 1.2
==========================================

The release sign-off leaves out the kit's extra DRC rules at this size, and an ECO release is checked with them again.
Run 025 ran them once on release 1.2's layout, the ECO's filled GDS and database of run 024, in the release's own
checkout, with the configuration that sets them and its own output folder, on an AMD EPYC with 15 cores while the
ECO's sign-off and the density rules ran beside it::

   signoff run signoff/mannar_dif_extra.toml --only drc --out build/so_extra -j 6

The deck ran 862 KLayout rules and found no marker, so there is no marker to give by rule and cause, and nothing is
kept in ``signoff/pending`` for these rules::

   PASS  drc          3 of 3 items passed, 2388 s
           note: density was not checked

The GDS held every wire and cell of the database, fill included. Density ran in its own configuration on the same
GDS (run 026). What the run did not check: the inside of the SRAMs, which the kit's decks take as black boxes.
