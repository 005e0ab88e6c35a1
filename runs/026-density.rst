.. ============================================================================
.. 026-density.rst
.. The kit's density rules on release 1.2
.. ============================================================================

==========================================
Run 026: density rules on release 1.2
==========================================

From release 1.2 on the block is signed off as a block, without the kit's density deck, because its TopMetal2 rule
is global and TopMetal2 is the chip's layer. Run 026 ran the density rules once on release 1.2's filled GDS, the ECO's
``build/eco/layout/eco.gds`` of run 024, in the release's own checkout, with the configuration that sets them and its
own output folder, on an AMD EPYC with 15 cores::

   signoff run signoff/mannar_dif_density.toml --only drc --out build/so_density -j 3

The deck ran 590 KLayout rules. Every rule passed but TM2.c, which is the one item in ``signoff/pending`` for this
configuration::

   OPEN  drc          3 of 4 items passed, 894 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1232.28, 616.14)

The single marker is the whole layout: TopMetal2 holds no shape of the block. The deck's own figures are given in this
table, read from its log.

==========  =========  =====================
Layer       Density    Rule (min, max)
==========  =========  =====================
Activ       35.19%     35%, 55%
GatPoly     21.83%     15%
Metal1      39.81%     35%, 60%
Metal2      35.88%     35%, 60%
Metal3      37.49%     35%, 60%
Metal4      40.48%     35%, 60%
Metal5      39.12%     35%, 60%
TopMetal1   39.73%     25%, 70%
TopMetal2   0.00%      25%, 70%
==========  =========  =====================

Metal2 stands 0.88 points above its minimum, and a metal-only ECO refills Metal1 to Metal5, so a later ECO must run
these rules again. The TopMetal2 density that the chip must bring over the block is given in the integration
notes, section 2.1.
