.. ============================================================================
.. 008-route-trial.rst
.. Detailed routing of the run 006 database
.. ============================================================================

======================================================
Run 008: detailed routing of the global-route database
======================================================

Setup at global route read -1.03 ns in run 006, 0.9 ns worse than at placement on the same paths. To learn whether
that figure is real, and how long the router takes, the antenna-repaired database of run 006 was routed, filled and
extracted in a folder of its own (8 threads). The RTL is that of commit d0c4351, before run 007.

The router finished in about 9 minutes with no violation, and its antenna rounds left none::

   ROUTE detailed routing violations: 0
   [INFO ANT-0002] Found 0 net violations.

Timed with the extracted parasitics (``flow/report.tcl``, cellular mode, one corner a session)::

   REPORT 6_final slow cellular ... setup_wns 0.046 setup_tns 0.000 hold_wns -0.152 hold_tns -1.406
   REPORT 6_final fast cellular ... setup_wns 2.807 setup_tns 0.000 hold_wns -0.041 hold_tns -0.437

=================  ==================  ==================
Figure             Global route        Routed, extracted
=================  ==================  ==================
setup, slow        -1.027 / -100.6     +0.046 / 0
hold, slow         +0.065              -0.152 / -1.41
hold, fast         +0.030              -0.041 / -0.44
=================  ==================  ==================

So the global-route estimate is about 1.07 ns pessimistic on this design, and the routed design of the older RTL
already meets setup. The small hold misses after routing are left for a scripted ECO on the routed database. A netlist
written from this database still gave clock-tree cells and nets one name, which the next run's flow no longer does.
