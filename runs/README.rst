.. ============================================================================
.. README.rst
.. Table of the runs of mannar_dif
.. ============================================================================

====
Runs
====

Every run that decided something has a record in this folder. The table gives the stage each run reached and its main
figures. Setup and hold are the worst slack in the cellular mode at the slow and fast corner, from the flow's own
timing with estimated parasitics unless a row says otherwise.

=====  =========================  ==============  ========  =========  ============  ==========  ======  ==========  =================================
Run    Commit                     Stage reached   WNS (ns)  TNS (ns)   Hold (ns)     Overflow    DRC     Area (um2)  Record
=====  =========================  ==============  ========  =========  ============  ==========  ======  ==========  =================================
001    648751a (working tree)     synthesis       n/a       n/a        n/a           n/a         n/a     1,327,974   ``001-first-synthesis.rst``
002    648751a (working tree)     placement       -0.95     -17.44     not repaired  n/a         n/a     1,589,397   ``002-first-placement.rst``
003    648751a (working tree)     trial tree      n/a       n/a        -2.09         n/a         n/a     n/a         ``002-first-placement.rst``
004    d0c4351                    placement       -0.18     -1.17      not repaired  n/a         n/a     n/a         ``004-retime.rst``
005    d0c4351 + bench            bench           n/a       n/a        n/a           n/a         n/a     n/a         ``005-verification.rst``
006    d0c4351                    global route    -1.03     -100.6     +0.030        0           n/a     1,020,972   ``006-clock-tree-global-route.rst``
007    ee94a32                    placement       +0.13     0          not repaired  n/a         n/a     1,613,000   ``007-retime-2.rst``
008    d0c4351                    routed          +0.046    0          -0.152        0           0       1,021,092   ``008-route-trial.rst``
009    ee94a32                    sign-off        -0.029    -0.048     -0.006        0           0       1,042,409   ``009-first-signoff.rst``
010    60c4b82                    sign-off        -0.109    -0.168     met           0           0       1,045,866   ``010-signoff-margins.rst``
011    e6f6626                    sign-off        +0.503    0          +0.043        0           0       1,111,679   ``011-transition-limit.rst``
012    caf972c                    sign-off        +0.416    0          +0.043        0           0       1,112,960   ``013-clean-rebuild.rst``
013    e4b38f7                    sign-off        +0.416    0          +0.043        0           0       1,112,960   ``013-clean-rebuild.rst``
014    663dc9b                    sign-off pass   +0.484    0          +0.032        0           0       1,114,380   ``014-signoff-pass.rst``
015    10cbdb1 (clean clone)      sign-off pass   +0.484    0          +0.032        0           0       1,114,380   ``014-signoff-pass.rst``
016    92cb80d (run 014 layout)   sign-off pass   +0.484    0          +0.032        0           0       1,114,380   ``016-closure-signoff.rst``
017    946d944 (v1.0, clean)      release         +0.484    0          +0.032        0           0       1,114,380   ``017-release.rst``
018    226b983                    sign-off        +0.235    0          +0.092        0           0       1,136,820   ``018-spares-first-build.rst``
019    86d1a85                    sign-off        +0.254    0          +0.094        0           0       1,135,265   ``019-distortion-determinism.rst``
020    d84d57f (1.1, clean)       release         +0.254    0          +0.094        0           0       1,135,265   ``020-release.rst``
021    d84d57f, trial ECO         ECO sign-off    +0.254    0          +0.094        0           0       1,135,265   ``021-trial-eco.rst``
022    run 020's layout           extra DRC       n/a       n/a        n/a           n/a         n/a     n/a         ``022-extra-rules.rst``
023    d84d57f (1.1, clean)       GDS, rebuild    n/a       n/a        n/a           n/a         0       n/a         ``023-base-rebuild.rst``
024    23d80b6 (1.2, clean)       release, ECO    +0.254    0          +0.093        0           0       1,135,265   ``024-release.rst``
025    run 024's layout           extra DRC       n/a       n/a        n/a           n/a         0       n/a         ``025-extra-rules.rst``
026    run 024's layout           density         n/a       n/a        n/a           n/a         TM2.c   n/a         ``026-density.rst``
027    run 024's ECO, a copy      diode case      n/a       n/a        n/a           n/a         0       n/a         ``027-spare-diode.rst``
028    run 024's layout, 1.3 ECO  ECO sign-off    +0.254    0          +0.093        0           0       1,135,265   ``028-host-port-eco.rst``
029    RTL, mutants               bench           n/a       n/a        n/a           n/a         n/a     n/a         ``029-surviving-mutants.rst``
030    0cdb301 (1.3, clean)       release, ECO    +0.254    0          +0.093        0           0       1,135,265   ``030-release.rst``
031    run 030's layout           extra DRC       n/a       n/a        n/a           n/a         0       n/a         ``031-extra-rules.rst``
032    run 030's layout           density         n/a       n/a        n/a           n/a         TM2.c   n/a         ``032-density.rst``
033    run 030's layout           power, window   n/a       n/a        n/a           n/a         n/a     n/a         ``033-power-baseline.rst``
034    069fa2a, trial copies      trial tree      +0.05     0          +0.12         n/a         n/a     n/a         ``034-trial-tree-hold.rst``
035    65146be                    sign-off        -0.013    -0.013     met           0           0       1,038,691   ``035-gated-layout.rst``
036    65146be (1.4, clean)       5_4_eco, stop   n/a       n/a        n/a           0           n/a     n/a         ``035-gated-layout.rst``
037    04d7b34                    sign-off        +0.386    0          +0.074        0           0       1,036,683   ``037-fixed-layout.rst``
038    e31abff (1.4, clean)       release         +0.373    0          +0.073        0           0       1,036,708   ``038-release.rst``
039    run 037's layout, copies   pin routes      n/a       n/a        n/a           n/a         0       n/a         ``039-antenna-trials.rst``
040    0cdb301 (1.3, rebuilt)     routed, record  n/a       n/a        n/a           n/a         n/a     n/a         ``040-release-13-pin-nets.rst``
041    run 038's layout, copies   branch sizes    n/a       n/a        n/a           n/a         n/a     n/a         ``041-branch-sizing.rst``
042    72b1ceb (working tree)     detailed route  -0.12     n/a        +0.11         0           76      n/a         ``042-pin-net-trial.rst``
043    3c1e5c2 (clean)            detailed route  -0.06     -0.14      +0.10         0           0       n/a         ``043-release-stop.rst``
044    254dad2 (clean)            sign-off fail   +0.314    0          +0.046        0           0       n/a         ``044-release-grid.rst``
045    31bfc06 (1.4, clean)       release         +0.386    0          +0.045        0           0       1,035,503   ``045-release.rst``
046    03cec56 (working tree)     detailed route  -0.05     n/a        +0.12         0           n/a     n/a         ``046-repair-trial.rst``
047    1be97c3 to 4d53c50         sign-off fail   +0.443    0          +0.073        0           0       1,135,200   ``047-repair-layout.rst``
048    181e77a (1.5, clean)       release         +0.443    0          +0.073        0           0       1,135,196   ``048-release.rst``
049    61119ee + testbench        bench, mutants  n/a       n/a        n/a           n/a         n/a     n/a         ``049-surviving-mutants.rst``
050    61119ee (1.6, clean)       release         +0.443    0          +0.073        0           0       1,135,196   ``050-release.rst``
051    484f417 (1.7, clean)       release         +0.443    0          +0.073        0           0       1,135,196   ``051-release.rst``
=====  =========================  ==============  ========  =========  ============  ==========  ======  ==========  =================================

Area is the standard-cell area with buffers for synthesis, the design area with the SRAMs for placement, and the
standard-cell area for the sign-off runs. From run 009 on, the figures are the sign-off command's, over every mode and
corner. Run 009 counts its 37 minimum-area markers under DRC of the router's checker, while the KLayout deck found none.

From run 018 on, each record names the machine that ran it and gives the figures of each stage from
``make stage-figures``, so that a rebuild elsewhere can be compared stage by stage. Runs 018 to 033 ran on an AMD EPYC
with 15 cores.
