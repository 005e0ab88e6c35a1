.. ============================================================================
.. 046-repair-trial.rst
.. Trial layout of the first RTL repairs, stopped
.. ============================================================================

=========================================
Run 046: trial layout of the RTL repairs
=========================================

Run 046 built the layout of commit 03cec56, the first commit of the RTL repairs (overrun while a start waits,
``POINT_COUNT`` at completion, the control side's synchronized copy of the core reset, and the held request and
answer without reset), with ``make signoff FLOW_THREADS=8`` in the main checkout. It was stopped in the
detailed-routing stage, because the third result bank and the core side's wait after a core reset had been written
meanwhile, and run 047 builds them. No sign-off ran.

The flow took the changed RTL without a fault of its own. The pins and the recorded pin nets were placed as in run
045, and the stages up to the global route gave these figures.

=========================================  ==============================================================
Stage                                      Figure
=========================================  ==============================================================
pin stage                                  202 signal pins placed from release 1.3's record
repair stage                               660 hold buffers, setup +0.05 ns, hold +0.11 ns (flow timing)
global route                               197 more hold buffers, setup -0.05 ns, hold +0.12 ns
=========================================  ==============================================================

Nothing of this run is in a release.
