.. ============================================================================
.. 031-extra-rules.rst
.. The kit's extra DRC rules on release 1.3
.. ============================================================================

=======================================
Run 031: extra DRC rules on release 1.3
=======================================

The release sign-off leaves out the kit's extra DRC rules at this size, and an ECO release is checked with them again.
Run 031 ran them once on release 1.3's layout, the ECO's filled GDS and database of run 030, in the release's own
checkout, with the configuration that sets them and its own output folder, on an AMD EPYC with 15 cores while the
release's sign-off, hand-off and density rules ran beside it::

   signoff run signoff/mannar_dif_extra.toml --only drc --out build/so_extra -j 5

The deck ran 862 KLayout rules, the same count as on release 1.2 (run 025), and found no marker, so nothing is kept in
``signoff/pending`` for these rules::

   PASS  drc          3 of 3 items passed, 2192 s
           note: density was not checked

The GDS held every wire and cell of the database, fill included. Density ran in its own configuration on the same
GDS (run 032). What the run did not check: the inside of the SRAMs, which the kit's decks take as black boxes.
