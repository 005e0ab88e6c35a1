.. ============================================================================
.. 029-surviving-mutants.rst
.. Surviving mutants of release 1.2's sign-off
.. ============================================================================

=========================================
Run 029: surviving mutants of release 1.2
=========================================

The sign-off's mutant run of release 1.2 (run 024, commit 23d80b6, default seed, ``mannar_dif_eco/mutants/mutants.csv``)
left six drawn mutants alive in the frozen modules ``video_filter``, ``channel_power``, ``trace_detect`` and
``log_convert``. Two of them are now caught by the case ``handover`` (``tests/cases/handover``, written by
``model/gen_cases.py``), which ``test=backtoback`` runs after the case ``backtoback``. The testbench change is part of
``eco/host_port/tb.patch``. The other four change no output of the block under any input that the ports allow, for the
reasons worked through the RTL below. No RTL was changed. The outcome of each mutant is given in this table.

=====  =======  ==============================================  ========  ==========================================
No.    Draw     Mutant                                          Run 024   Release 1.3 testbench
=====  =======  ==============================================  ========  ==========================================
5      all      ``u_video.product_sum_b[9]`` stuck at 1 in      survived  caught by ``handover``, sweep 0
                ``state_word ^ product_sum_b``
31     all      ``u_cpower.segment_host_write`` without reset   survived  equivalent for any reset waveform
90     control  ``u_detect.stage[10]`` stuck at 0 in            survived  unreachable, no request meets an RMS value
                ``~stage[10]`` (``cp_log_ready``)
101    control  ``u_detect.u_log.valid1`` without reset         survived  equivalent at the ports, any reset waveform
105    control  ``request_id[0][6] == b[0]`` stuck at 1 in      survived  caught by ``handover``, sweep 2
                ``u_cpower.bank_busy[0]``
113    control  ``u_cpower.bin_held`` without reset             survived  equivalent for any reset waveform
=====  =======  ==============================================  ========  ==========================================

Runs
====

Each run took release 1.3's patched RTL and testbench from the folder named by ``patched``, and a hand mutant is a
copy of one RTL file with the mutant's change, which that folder's design file names in place of the original. The
runs were started from the project folder::

   signoff run signoff/mannar_dif_eco13.toml -D patched=<folder> --only lock,design,bench --out <run> -j 4

The runs are listed in this table.

=============================  ===========  ================  ==============================================
Run                            Design       Testbench         Result
=============================  ===========  ================  ==============================================
``so_base``                    patched RTL  without the case  PASS, 18 of 18 items
``so_bench``                   patched RTL  with the case     PASS, 18 of 18 items
``so_m5``, ``so_m105``         hand mutant  with the case     FAIL, 17 of 18, only ``test=backtoback`` fails
``so_m31``, ``so_m90``,        hand mutant  with the case     PASS, 18 of 18 (survives)
``so_m101``, ``so_m113``
``so_cov_base``, ``so_cov``    patched RTL  without, with     PASS with ``--only lock,design,coverage``, 98.98%
                                                              lines (1,749 of 1,767) and 98.49% branches (849
                                                              of 862) in both, the same items uncovered
=============================  ===========  ================  ==============================================

The last ``so_bench`` run (load average 18) had the ``handover`` part of the testbench as committed, and the mutant
runs had it one comment earlier, with the same code. The rest was release 1.3's testbench as it then stood, before
``eco/host_port/tb.patch`` gained its later host-port cases. The case files are the ones in the repository.

As a cross-check with the sign-off's form of each mutant, run 024's mutant netlist (``mutated.v``, one mutant
chosen by ``+signoff_mutant=N``) was built with Verilator with the new testbench and run on ``test=backtoback`` alone,
with ``+verilator+rand+reset+1`` as in the sign-off's runs. Index 150, which selects no mutant, passes, 5 and 105 fail
with the hand mutants' first errors, and 31, 90, 101 and 113 pass. Release 1.2's ``axil_slave`` differs from release
1.3's, which no part of these cases uses.

Mutant 5: video filter carry
============================

The filter forms ``total_sum = state_word ^ product_sum_b ^ product_carry_b``, and bits 15 to 0 of ``state_word`` are
zero. The mutant forces bit 9 of the first XOR's B input, while ``total_carry`` still takes the true ``product_sum_b``.
It has an effect only when ``product_sum_b[9]`` is 0. ``total`` then moves by +512 if the carry word is 0 at bit 9, or
by -512 if it is 1, and ``state_next = total[39:16]`` changes only when that crosses a multiple of 2^16. The product's
fraction must therefore be at least 0xFE00 or below 0x200, and V = ``state_next[23:8]`` changes only when the low byte
of v is 0xFF (or 0x00).

The ``VBW`` of each earlier case is a multiple of 0x0800. The rows of the product are then ``error << j`` with j of
11 or more, both words are zero in bits 10 to 0, and 512 added to a fraction whose low eleven bits are zero gives no
carry. A bit-level copy of the carry-save tree, checked against the model's ``video_step`` on 20,000 random updates,
gave no changed beat in any of the eleven cases, nor after setting their ``VBW`` to 0x3001, 0x2F57, 0x1234, 0x0357,
0x6A5B or 0x0F0F. With random operands it changed the state in 6 of 200,000 updates, and in steady state only 41 pairs
of ALPHA and error fire it at all. A random case cannot be relied on, and a directed one was built.

The case ``handover`` has a single tap of 128, so each sample reaches the video filter at the level chosen for it.
With ``VBW`` 0x4F6F, the levels 20000, 16579 and 16581 (samples (8056, 104), (1729, 53) and (1731, 35)) leave v at
0x49FA81 after the second sample. The third update has an error of -603,521, both carry-save words are 0 at bit 9, the
fraction is 0xFE11, and v becomes 0x471EFF. The mutant makes it 0x471F00. ``test=backtoback`` passed in ``so_bench``
with the 152 video beats of ``handover`` compared, and ``so_m5`` fails on the third beat::

   FAIL  bench        17 of 18 items passed, 50 s
         fail run/test=backtoback: BENCH FAIL, after: 822611.085 ns  ERROR  video beat 2 (sweep 0): data 0x471f rate 0x80 user 01, expected data 0x471e rate 0x80 user 01

Mutant 105: bank 0 busy for a bank-1 request
============================================

``bank_busy[0]`` holds back the verdict pass of bank 0 while bank-0 work is in flight. The mutant adds ``request[0]``
of either bank, and because a request is taken in its first cycle (see mutant 90), it delays the start of the pass by
one cycle whenever list 0 presents a bank-1 request in the cycle in which the pass would begin. The verdicts stay the
same, because bank-1 work writes no bank-0 row, and bank 0 cannot start a sweep that clears its ``measured`` and
``order_error`` before its pass is done. What moves is the cycle of ``cp_done`` for bank 0, and with it the cycle in
which ``sweep_sequencer`` retires bank 0 and ``start_ok`` lets a new sweep take it. The testbench sees that only when
the beat that starts a sweep on bank 0 comes in the first cycle that the bank is free.

The case runs three sweeps back to back at C = 4 after a core reset, on banks 0, 1 and 0. Sweep 0's last result of
list 1 is written 8 cycles after its last bin, and the design begins bank 0's pass 9 cycles after that bin. The
first sample of sweep 1 comes 7 cycles after the last of sweep 0. Its first bin completes ACLR entry 0, the reference
of entry 1, and list 0 presents that bank-1 request in the cycle in which the design begins the pass. The pass walks
64 listed entries in 321 cycles. Entries 1 and 32 span bins 1 to 511 and 0 to 511, so sweep 1 fetches no entry during
the pass and the delay is kept, and bank 0 retires one cycle after its ``cp_done``. Sweep 1 has 88 samples, and sweep
2's first beat follows its last one 7 cycles later, in the first cycle after the design retires bank 0. With a gap one
cycle shorter the design itself marks the beat late and fails in the same way as the mutant.

The times in the table below come from copies of the RTL with ``$display`` probes, run on the case as the main case of
``test=backtoback``. A first trial (``t209``), with a single-bin ACLR entry for each of bins 0 to 31, did not catch the
mutant. Its pass began one cycle later but ended in the same cycle, because sweep 1's entry fetches, which take the
segment port ahead of the pass, fell differently on the two passes. The wide entries 1 and 32 were chosen for that
reason.

======================================  ============  ============  ============  ============
Event (us)                              ``t209``      ``t209``      Design        Mutant 105
                                        design        mutant
======================================  ============  ============  ============  ============
pass of bank 0 begins                   118.068       118.076       118.068       118.076
``cp_done`` of bank 0                   120.770       120.770       120.680       120.688
sweep 2's first beat                    on time       on time       on time       late
======================================  ============  ============  ============  ============

``test=backtoback`` passed in ``so_bench`` with sweep 2 started by its first beat, and ``so_m105`` fails on that beat::

   FAIL  bench        17 of 18 items passed, 53 s
         fail run/test=backtoback: BENCH FAIL, after: 827054.433 ns  ERROR  video beat 136 (sweep 2): data 0x439b rate 0x40 user 01, expected data 0x3fa6 rate 0x40 user 01

Mutant 90: ``cp_log_ready`` stuck at 1
======================================

``cp_log_ready`` is read only in ``channel_power``, as ``request_taken = log_valid & log_ready``. The mutant differs
from the design only in a cycle with ``stage[10]`` high and a channel-power request pending, in which the converter
takes the RMS value and the design holds the request. That cycle does not occur. A request is set only when a list
decides a bin. For a bin at cycle T (``stage[10]`` and ``bin_valid`` high), ``bin_held`` is high at T+1, list 0
decides there and presents its request at T+2, and list 1 decides at T+2 and presents at T+3. ``request_pick`` serves
list 0 first, so each request is presented in a cycle alone. ``stage[10]`` is high ten cycles after an edge that closed
a bucket. Buckets close at least four cycles apart, because samples are at least C >= 4 cycles apart at the filter's
input (specification, section 10.1) and the filter's latency is C plus a fixed count (section 8). At a back-to-back
boundary the input stage spaces the new sweep's first sample by the old C, so the outputs are still at least the new C
apart. ``stage[10]`` is therefore low at T+2 and T+3, both requests are taken in the cycle they appear, and
``log_ready`` is not sampled low with a request pending. The table walker's reset can only drop a request.

Run 005 grouped this mutant with 105 as one that changes only the cycle of a verdict pass. That holds for 105, and
the new case relies on it, but it is wrong for 90. The verdict pass reads the result file through its own port and does
not use the converter, so no relative-limit pass after the sweep's last bin can meet ``cp_log_ready``. The arbitration
of section 10.2 of the specification covers a meeting that the stream's timing excludes. A copy of ``trace_detect``
with the assertion ``!(stage[10] && cp_log_valid)`` ran all twelve runs and the ``handover`` case without a failure,
with no meeting in 13,975 bins, and ``so_m90`` passes the whole testbench.

Mutants 31, 113 and 101: flops without reset
============================================

Every reader of ``segment_host_write`` (mutant 31) is qualified by ``segment_pending``: the IDLE request
(``segment_pending && !check_needed``, which gives ``table_write`` and ``table_owner``), the grant branch
(``segment_pending && table_grant``) and the write-data flops (``segment_pending && segment_host_write``).
``segment_pending`` is reset and is set only by the host-request edge that loads ``segment_host_write`` with it. While
it is 1 both designs hold the value of the last segment request, and while it is 0 the value is not read. This holds
for any reset waveform, pulses without a clock edge included. The sign-off's proof of this mutant in run 024 ended
without a verdict, its log empty after the CPU limit, and ``so_m31`` passes.

``bin_held`` (mutant 113) loads ``bin_valid`` in each cycle. It is read as ``decide[0] = bin_held & held_enable`` and,
one cycle later through ``bin_late``, as ``bin_late && held_last``. ``held_enable`` and ``held_last`` are reset and
reloaded only with a bin. After any reset ``stage`` is zero, so ``bin_valid`` stays low for at least ten cycles. A
reset that spans a clock edge makes the mutant load ``bin_valid`` = 0 like the design. A pulse without an edge can
leave the mutant's ``bin_held`` at 1, but it then meets ``held_enable`` = 0, and as ``bin_late`` it meets
``held_last`` = 0. ``so_m113`` passes.

``valid1`` (mutant 101) loads ``in_valid = stage[10] | cp_log_valid`` in each cycle, from flops that the core reset
clears, and is read as ``valid2 <= valid1`` and as the load enable of the second stage. In function, ``u_detect`` is
reset by ``core_rst_n`` from ``u_core_reset``, which falls with the pin and rises only after the second rising edge of
the core clock after the pin rises (specification, section 3). A core reset keeps the clock's source (section 3.1),
and a reset of both pins also needs those two edges. The mutant loads ``in_valid`` = 0 at the first of them and leaves
any reset in the design's state. With ``test_mode`` high the pin reaches the flops directly, and a pulse between two
``scan_clk`` edges can leave ``valid1`` at 1. The converter then sends one result of its cleared registers with side 0,
which is no channel-power result and reaches only the trace update path as a write of point 0 with ``update_last`` at
0. The same reset sets ``clear_pending`` in ``trace_store``. ``sram_reset`` stays low, because its synchronizer saw no
edge in the pulse, so the clearing pass starts at the first edge after it and takes the memory inputs and write data
ahead of any update for 512 cycles. The update's read and write, about four and nine cycles after the reset, are
dropped. ``point_count_valid`` and ``ev_points_lost`` need ``context_e.last`` and ``context_e.point[10]``, which the
reset cleared. No port shows the mutant, and ``so_m101`` passes.

Testbench time
==============

The new part of ``test=backtoback`` adds a core reset, the programming of both memories, three short sweeps and a
compare of trace points 0 to 89, since the clearing pass after the reset has emptied the others. A first version
compared all 1,024 points, which took about 510 us of the 632 us of simulated time that the case added. The times of
the two testbenches are compared in this table.

=================================  ============  ============  ==================================================
Figure                             Before        After         Source
=================================  ============  ============  ==================================================
``test=backtoback``, core cycles   86,848        109,052       ``so_base``, ``so_bench``
``test=backtoback``, run time (s)  1.59 to 1.70  2.01 to 2.13  both binaries in turn, three times each, load 7.8
twelve runs, sum of run times (s)  57.3          50.5          ``so_base2``, ``so_bench2``, in turn, load 14 to 17
twelve runs, sum of run times (s)  32.5                        ``so_base``, the first run of the day
=================================  ============  ============  ==================================================

The sums swing with the machine's load by more than the 0.4 s that the case adds. Both runs under load drew the
sign-off's note that the runs took over 40 s (``the runs took 56 s in all`` and ``50 s in all``). At the load of
``so_base`` the testbench should take about 33 s, its 32.5 s and the 0.4 s above, an estimate that no run measured.

What was not checked
====================

- Gate-level simulation of the new case was not run. The case is tuned to the cycle in which bank 0 is freed, which
  the synthesized netlist keeps, but it has not been seen on a netlist.
- The sign-off's mutant check was not run on the whole design. The survivors are shown with hand mutants and with run
  024's mutant netlist, on the RTL only. The whole-design mutant run of release 1.3's sign-off is recorded in the
  release run.
- The arguments for mutants 31, 101 and 113 are worked by hand. No formal tool was run on them.
- Mutant 101 is not observable at the ports, but in test mode a reset pulse without an edge changes internal flops for
  a few cycles, which a scan capture of the netlist could see. Capture is not a sign-off mode.
- The timing of ``handover`` at the hand-over is not in the model. A change of the verdict pass's length or of the
  sequencer's retire timing makes sweep 2's first beat late and fails the run, as the case's comment intends.
- The mutants were not run with the committed testbench, whose later host-port cases lie outside ``handover``.
