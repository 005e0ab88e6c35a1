.. ============================================================================
.. 032-density.rst
.. The kit's density rules on release 1.3
.. ============================================================================

=====================================
Run 032: density rules on release 1.3
=====================================

A metal-only ECO fills Metal1 to Metal5 again, so the kit's density rules ran once on release 1.3's filled GDS, the
ECO's ``build/eco13/layout/eco.gds`` of run 030, in the release's own checkout, with the density configuration and
its own output folder, on an AMD EPYC with 15 cores, while the release's sign-off ran::

   signoff run signoff/mannar_dif_density.toml --only drc --out build/so_density -j 2

Every rule passed but TM2.c, which stays the one item in ``signoff/pending`` for this configuration::

   OPEN  drc          3 of 4 items passed, 1002 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1232.28, 616.14)

The deck's own figures are given in this table beside those of release 1.2 (run 026).

==========  ============  ============  =====================
Layer       Release 1.3   Release 1.2   Rule (min, max)
==========  ============  ============  =====================
Activ       35.19%        35.19%        35%, 55%
GatPoly     21.83%        21.83%        15%
Metal1      39.81%        39.81%        35%, 60%
Metal2      35.87%        35.88%        35%, 60%
Metal3      37.49%        37.49%        35%, 60%
Metal4      40.46%        40.48%        35%, 60%
Metal5      39.12%        39.12%        35%, 60%
TopMetal1   39.73%        39.73%        25%, 70%
TopMetal2   0.00%         0.00%         25%, 70%
==========  ============  ============  =====================

Metal2 lost 0.01 points to the new wiring and stands 0.87 points above its minimum, so a later ECO must run these
rules again. The TopMetal2 density that the chip must bring over the block is unchanged (integration notes, section
2.1).
