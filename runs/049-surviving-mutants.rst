.. ============================================================================
.. 049-surviving-mutants.rst
.. Surviving mutants of release 1.5's sign-off
.. ============================================================================

=========================================
Run 049: surviving mutants of release 1.5
=========================================

The sign-off's mutant run of release 1.5 (run 048, commit 181e77a, default seed, ``mannar_dif/mutants/mutants.csv``)
left three mutants in ``channel_power`` alive beside the two known survivors 90 (``cp_log_ready``) and 103 (``valid1`` without reset, 101 in run 029's draw). Two of them are now
caught by a new part of ``test=cpower``, the rule test "RESULT in all three result banks", which runs after "RESULT
hold". The third changes no output of the block under any input sequence that the ports allow in function, for the
reasons worked through the RTL below. No RTL was changed. The outcome of each mutant is given in this table.

=====  =======  ==============================================  ========  ==========================================
No.    Draw     Mutant                                          Run 048   This testbench
=====  =======  ==============================================  ========  ==========================================
3      all      clock of ``u_cpower.g_measured[1].g_slice[0]``  survived  survives, no reader can see it
                inverted at its gate's CLK pin
100    control  ``write_valid && write_result_bank[b]`` stuck   survived  caught by ``test=cpower``, sweep 3
                at 0 in the gate enable of
                ``u_cpower.g_bank[2].g_row[58]``
110    control  ``~in_sweep`` stuck at 0 in                     survived  caught by ``test=cpower``, sweep 4
                ``u_cpower.sweep_opening``
=====  =======  ==============================================  ========  ==========================================

Test
====

The test starts from a core reset, like the other rule tests, and uses quiet sweeps (I and Q at zero), in which every
bucket mean is zero and a measured entry's result is its BWCORR, clamped at 0. All 64 entries are enabled. Entry e
covers the single bin e mod 32 and has BWCORR = 0x0100 + 0x0103 e. Its absolute LIMIT is BWCORR - 1 when e mod 3 is
0, BWCORR when e mod 3 is 1 and 0xFFFF otherwise, so that both lists hold failing entries and entries exactly at their
limit. Every sweep has one-sample buckets, so bins and samples are the same. The sweeps are listed in this table.

=====  ==============  ======  ===============  ===========  ===============================================
Sweep  Settings bank   Bins    Channel power    Result bank  Checked after the sweep
=====  ==============  ======  ===============  ===========  ===============================================
0      0               32      on               0            32 ``RESULT`` words, ``ACLR_FAIL``, ``MASK_FAIL``
1      1               32      on               1            the same
2      0               2       off              none         nothing
3      1               32      on               2            the same as sweep 0
4      0               20      on               0            the same, with entries 20 to 31 of each list
                                                             unmeasured
=====  ==============  ======  ===============  ===========  ===============================================

The result banks follow from section 7.2 of the specification and the RTL's choice of the lowest free bank. Sweep 3
finds bank 1 shown and bank 0 still kept by settings bank 0, whose sweep 2 took no bank, and takes bank 2. Sweep 4 finds
bank 2 both shown and kept by settings bank 1 and takes bank 0 again.

The expected words come from the testbench's ``quiet_outcome``, which applies sections 7.2 and 7.3 of the
specification to a table of absolute limits in order. They were compared with the reference model's
``channel_power`` for the same table and bins (mean 0 for each bin) and are equal for both bin counts. The model gives
these words for the entries that the mutants reach:

======  ==================================  ==============================
Bins    ``RESULT[29]`` (entries 58 and 59)  ``ACLR_FAIL`` / ``MASK_FAIL``
======  ==================================  ==============================
32      0x3CB13BAE                          0x49249249 / 0x92492492
20      0x00000000                          0xFFF49249 / 0xFFF92492
======  ==================================  ==============================

Runs
====

A hand mutant is a copy of ``rtl/channel_power.sv`` with the mutant's change, kept outside the worktree. Each was built
with the sign-off's own Verilator command (``bench/build.log.cmd`` of a sign-off run, with its kit cell models), the
copy given in place of the original, and run with the sign-off's command line for the run::

   obj_m1/bench +verilator+seed+1 +test=cpower +period_ns=8.138

The builds ``obj_m1``, ``obj_m2`` and ``obj_m3`` hold mutants 100, 110 and 3, and ``obj_design`` the RTL as committed.

The hand mutants made these changes:

=====  ==========================================================================================================
No.    Change
=====  ==========================================================================================================
3      ``.clk ((b == 1 && s == 0) ? ~clk : clk)`` on the gate of each slice of ``g_measured``
100    ``.enable (((b == 2 && r == 58) ? 1'b0 : (write_valid && write_result_bank[b])) && write_row == r[5:0])``
110    ``assign sweep_opening = bin_valid & 1'b0;``
=====  ==========================================================================================================

The runs and their results are listed in this table.

=============================  ===========  ================  ==================================================
Run                            Design       Testbench         Result
=============================  ===========  ================  ==================================================
``bench_base``                 RTL          before the test   PASS, 18 of 18 items, runs 125 s in all
``bench``                      RTL          with the test     PASS, 18 of 18 items, runs 144 s in all
hand build, ``test=cpower``    RTL          with the test     BENCH PASS
hand build, ``test=cpower``    mutant 100   with the test     BENCH FAIL, 1 error
hand build, ``test=cpower``    mutant 110   with the test     BENCH FAIL, 14 errors
hand build, all twelve runs    mutant 3     with the test     BENCH PASS in every run
``mutants``                    RTL          with the test     PASS, 29 of 30 and 18 of 20 caught
=============================  ===========  ================  ==================================================

The two sign-off runs were made with ``signoff run signoff/mannar_dif.toml --only lock,design,bench -j 4`` and the
mutant run with ``--only lock,design,bench,coverage,mutants -j 4``. The mutant run drew the same mutants as run 048
and gave these results:

=========================================  ======================  ======================
Figure                                     Run 048                 This testbench
=========================================  ======================  ======================
mutants, all                               29 of 30                29 of 30
mutants, control                           16 of 20                18 of 20
survivors                                  3, 90, 100, 103, 110    3, 90, 103
coverage, lines / branches                 99.12% / 98.62%         99.12% / 98.62%
=========================================  ======================  ======================

The mutant run reports mutants 100 and 110 as caught by ``test=cpower``. Its notes for the survivors are::

   note: survivor 3 (all): rtl/clock_gate.sv:13: u_cpower.g_bank[0].g_row[0].u_gate.clk inverted at pin CLK of u_cpower.g_measured[1].g_slice[0].u_gate.u_cell
   note: survivor 90 (control): rtl/trace_detect.sv:736: u_detect.stage[10] stuck at 0 in '~stage[10]', in the logic of u_detect.cp_log_ready
   note: survivor 103 (control): rtl/log_convert.sv:150: u_detect.u_log.valid1 is never reset

Mutants 92 and 101 were set aside by the sign-off's rule and redrawn, and 93 and 102 proved equivalent.

Mutant 100: row 58 of the third bank
====================================

The mutant closes the clock gate of result row 58 of bank 2 for every write, while the row's measured flag is still
set. ``RESULT`` then reads the row's reset value. Before this test, bank 2 was taken only by sweep 2 of "RESULT in
back-to-back sweeps", whose table ends at entry 29, so no mask entry was measured in bank 2. In the new test sweep 3
measures all 64 entries in bank 2, and the mutant fails on the word that holds entry 58::

   1883203.004 ns  ERROR  RESULT in all three result banks, sweep 3 completed: RESULT[29] 0x3cb10000, expected 0x3cb13bae

Every row of every bank is now written and read once, so a mutant of the same kind in any other row is caught in the
same way.

Mutant 110: measured flags kept at a sweep start
================================================

``sweep_opening`` opens the measured-flag slices of all three banks, and the order-error slices of both settings
banks, at the first bin of every sweep, when ``measured_next`` clears the flags of the bank that the sweep takes. With
``~in_sweep`` stuck at 0 the slices open only for a result written to one of their rows, and the clear is lost. Each
earlier run took every result bank at most once after a core reset, so every flag was still zero when a bank was taken.
In the new test sweep 4 reuses bank 0 with 20 bins. Entries 20 to 31 of each list keep sweep 0's flags and rows, read
as sweep 0's results and pass their limits instead of failing as not measured. The run fails on every word that holds
such an entry and on both verdict words::

   1890901.552 ns  ERROR  RESULT in all three result banks, sweep 4 completed: RESULT[10] 0x163f153c, expected 0x00000000
   1896256.356 ns  ERROR  RESULT in all three result banks, sweep 4 completed: ACLR_FAIL 0x49249249, expected 0xfff49249
   1896484.220 ns  ERROR  RESULT in all three result banks, sweep 4 completed: MASK_FAIL 0x92492492, expected 0xfff92492

Mutant 3: measured-flag slice loaded at the falling edge
========================================================

The gate of slice 0 of bank 1 (flags of entries 0 to 15) is an ``sg13g2_slgcp_1``, whose latch is open while CLK is
low. With CLK inverted it is open while the core clock is high, and GCLK rises at the falling edge. The slice then
loads in the middle of each cycle in which ``slice_open`` is high, with the same enable and the same
``measured_next[1][15:0]`` as the design at the following rising edge, because both change only at rising edges. The
next value is stable under its own load: it either sets the written row's bit or clears the bank, and recomputed from
the loaded flags it gives the same word. From that rising edge on the mutant holds the design's value. The two differ
only in the second half of a cycle T in which a flag of the slice changes, and only a flop that samples
``measured[1][15:0]`` at the rising edge that ends T can see the difference.

Inside ``channel_power`` the flags of bank 1, rows 0 to 15, feed only their own ``measured_next`` and the read port,
where ``column[16]`` of group 4 is ``port_select[64 + r] & measured[1][r]`` and loads ``port_measured_value[4]`` at a
rising edge with ``port_refresh`` high. ``port_select[64 + r]`` needs ``port_bank[1]``. The port addresses
``shown_bank`` for the host, and ``pass_result_bank`` while ``port_on_entry`` or ``port_on_reference`` is high. Its
readers are ``entry_result_measured`` (PASS_WAIT), the relative limit's reference test in PASS_VERDICT and
``host_rdata`` after ``host_capture``. The mutant can therefore change an output only if the port addresses bank 1 in a
cycle in which a flag of that bank changes. That cycle does not occur, because a bank is never written or cleared while
it is shown or read by a pass:

- A flag bank is cleared at ``first_bin`` of a sweep on settings bank s, and only the bank in ``free_bank``, which
  excludes ``shown_bank`` and ``owned_bank[~s]``. A pass that runs at that time belongs to settings bank ~s, since no
  sweep starts on a settings bank whose sweep before last is still active (section 6.1), and that sweep is active until
  its pass ends. Its ``pass_result_bank`` is ``owned_bank[~s]`` as loaded at ``pass_begin``, which changes only at the
  first bin of the next sweep on ~s, after that pass.
- A flag is set by ``write_valid`` for the bank ``owned_bank[w]`` of settings bank w, the bank of the result's id. The
  pass of w cannot be running: ``pass_begin`` waits until ``bank_busy[w]`` is low, which covers both lists' requests,
  the four delay stages and ``write_valid`` of w, and no request of w follows the pass, because the sweep's bins have
  ended and the next sweep on w waits for the pass. A pass of ~w reads ``owned_bank[~w]``, which w's first bin excluded,
  and which ~w changes only to a bank that excludes ``owned_bank[w]``. ``shown_bank`` was excluded at w's first bin and
  changes only at the end of a pass, to ``owned_bank[~w]`` for a pass of ~w.

``port_measured_value`` therefore loads the same value in the mutant and the design at every edge. ``port_data`` comes
from the row flops, which the mutant does not touch. An asynchronous core reset clears the slice in both, and after
it ``write_valid`` and ``bin_valid`` are low, so the slice does not open before the first rising edge. At a clock
switch the core clock stops with no rising edge in the gap, and nothing samples the flags there.

No test can reach this mutant in zero-delay simulation, and it survives. Its only effect is a load half a cycle
early into flops whose value no reader samples in that half cycle. With the hand mutant all twelve runs passed.

Testbench time
==============

The test adds a core reset, 128 segment writes, five sweeps of 118 samples in all and five reads of the 34 result
words, about 101 us of simulated time. The figures of the two testbenches are compared in this table.

==================================  ============  ============  ==================================================
Figure                              Before        After         Source
==================================  ============  ============  ==================================================
``test=cpower``, core cycles        220,624       233,100       ``bench_base``, ``bench``
``test=cpower``, run time (s)       12.5          16.7          the same runs, load 14 to 17
``test=workload``, core cycles      85,384        85,384        the same runs, with the same beat times
twelve runs, sum of run times (s)   125           144           the same runs
==================================  ============  ============  ==================================================

The rise of the sum is mostly load. ``test=backtoback``, which did not change, took 7.3 s before and 9.2 s after. The
test adds 5.7% to the core cycles of ``test=cpower``, which is about 0.7 s of its 12.5 s. ``test=workload`` is not
changed, and ``make power-window`` printed::

   PASS power window: 116190 to 184690 ns covers the sweep 116562.274 to 184329.400 ns with 300 ns

The first west beat came at 116,562.274 ns and the interrupt at 184,329.400 ns, the same times as on release 1.5.

What was not checked
====================

- The argument for mutant 3 is worked by hand and holds with ``scan_en`` low, as in every functional mode. With
  ``scan_en`` high every gate of ``channel_power`` is open, the held bin loads in every cycle and the first bin of a
  sweep is no longer well defined, and that case was not worked through. No formal tool was run on it.
- A copy of ``channel_power`` with a probe that reports the port addressing bank 1 while its slice 0 changes was
  written but not built, because a Verilator build took over 30 minutes on the loaded machine. The twelve runs with
  the hand mutant are the only simulation evidence.
- Gate-level simulation of the new test was not run.
- The result banks in the table of sweeps are read from the RTL. The runs confirm them only through the mutants'
  failures (row 58 of bank 2 in sweep 3, and a reused bank in sweep 4).
