.. ============================================================================
.. 013-clean-rebuild.rst
.. Clean rebuild by make signoff, SRAM enable slew
.. ============================================================================

===================================================
Run 013: clean rebuild by make signoff
===================================================

Run 011 left one miss, the slew at four data inputs of ``u_coef``, and the flow of commit caf972c buffers those inputs
at their pins. Run 012 took that flow to GDS and wrote ``runs/signoff.csv`` with ``signoff run --record``, but its
logs were lost with the machine. Run 013 is ``make signoff`` from an empty build folder at commit e4b38f7, whose flow is
that of caf972c, and whose sign-off configuration feeds the grid at the chip's TopMetal2 crossings (section 11.3 of
the specification) instead of along every TopMetal1 strap.

The rebuild is exact. The routed design has the same figures as run 012 (setup 0.642 / 2.601 ns and hold 0.185 /
0.085 ns at the slow and fast corners in the flow's extraction, 73,122 cells, 58.4%), and the sign-off command's
``record`` check found all 18 of its figures equal to those that run 012 recorded.

Sign-off
========

::

   FAIL  electrical   25 of 28 items passed, 115 s
        fail slew/cellular/slow_1p08V_125C: 1 pins over; worst u_trace.u_trace_e1.u_macro/A_REN 0.6055 ns (at most 0.5952)
   ...
   SIGNOFF FAIL mannar_dif (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The 33 buffers at the inputs of ``u_coef`` cleared the misses of run 011. The new miss is the read enable of
``u_trace_e1``, driven by an ``sg13g2_buf_2`` 450 um away (121 fF of wire). On global routes its slew stayed below the
flow's limit of 0.476 ns (the Liberty limit less 20%), so no repair touched it. The detailed route lengthened it, and
the flow's extraction of the routed design read 0.544 ns. Sign-off scales resistance and capacitance by 1.12 at the
slow corner, which a wire-dominated slew takes about squared, and read 0.6055 ns. ``repair_design`` at the flow's
margins found 14 such pins on the extracted routed design, all unseen at global route.

ECO trial
=========

The ECO stage started only on missed slack. It was changed to count slew and capacitance violations at the flow's
margins on the extracted routed design too (a ``repair_design`` session whose result is discarded), and to run a round
for any. On run 013's routed database the first round found 14 violations, added 9 cells and routed the whole design
again, which with three antenna rounds took 70 minutes. It made the two worst SRAM pins worse. ``repair_design``
judged the new wire on global-route estimates and put an ``sg13g2_buf_1`` 24 um from the old driver, so the read
enable read 0.690 ns in the flow's extraction, and ``u_hist0``'s ``A_ADDR[0]`` 0.870 ns. The second round was stopped.

::

   ECO 5_3_route: 14 slew violations at the flow's margins
   ECO cells: 9 added, 9 resized, 0 moved, 0 removed
   REPORT 5_4_eco slow cellular build/flow/5_4_eco.spef setup_wns 0.682 setup_tns 0.000 hold_wns 0.287 hold_tns 0.000
   ECO 5_4_eco: 6 slew violations at the flow's margins

Ten of the 14 came from the flow's own transition limit of 1.0 ns, which guards setup and which sign-off does not
judge. Two changes follow for run 014. The placement step buffers every SRAM input whose driver lies more than 200 um
away, as it already buffered pins whose net lies beyond the macro's far edge, so the long wire ends on a cell input
and not on the macro. The ECO's electrical count lifts the flow's transition limit, so that it counts only the Liberty
limits that sign-off judges (4 of the 14 on run 013).

Every other check passed. The static drop with the 262 feed points was 0.038% (VSS) and 0.036% (VDD), against 0.031%
when every strap was fed (run 011). The project's own checks were not run, because ``make signoff`` stops at the
command's failure; they ran on run 014.

============================  ==========================  ==========================
Check                         Run 011                     Run 013
============================  ==========================  ==========================
setup, worst mode and corner  +0.503 ns                   +0.416 ns
hold, worst mode and corner   +0.043 ns                   +0.043 ns
electrical                    4 ``u_coef`` inputs over    1 ``u_trace_e1`` input over
static drop, worst rail       0.031% (every strap fed)    0.038% (262 feed points)
everything else               pass                        pass
============================  ==========================  ==========================
