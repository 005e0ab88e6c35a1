.. ============================================================================
.. specification.rst
.. Mannar-DIF block specification
.. ============================================================================

==============================
Mannar-DIF block specification
==============================

1. Design
=========

Mannar-DIF is the digital IF back end of the spectrum analyzer ASIC. It takes complex samples from the downconverter on
its west edge, filters them with a time-shared resolution-bandwidth (RBW) FIR, forms log video, detects and stores
traces, measures channel power against ACLR and mask limits, and sends each video sample with a sweep-rate correction
to its east neighbor on a forwarded clock. A host programs it over AXI4-Lite from the north. The block is one flat
hardened level, ``mannar_dif``, on IHP SG13G2, timed at 122.88 MHz in the cellular mode and 100 MHz in the general mode.

The block contains these units. Module names are those of the RTL.

============================  ==========  ====================================================================
Unit                          Domain      Function
============================  ==========  ====================================================================
``clock_switch``              A, B, scan  glitch-free source multiplexer and test multiplexers of both clocks
``axil_slave``                control     AXI4-Lite slave, ``CLK_SEL`` and ``CLK_STATUS``
``host_bridge``               both        request and acknowledge handshake with held data into the core
``core_regs``                 core        settings (shadow and two banks), status, counters, interrupt
``sweep_sequencer``           core        arming, sweep start and end, bank use, sweep-active level
``input_stage``               core        west register, overrun detection, marker merge
``rbw_fir``, ``mac_lane``     core        time-shared complex FIR, ``LANES`` lanes
``mag_squared``               core        I^2 + Q^2
``log_convert``               core        10 log10 to Q8.8 dB (48-bit video instance, 64-bit shared instance)
``video_filter``              core        one-pole video filter
``settling_monitor``          core        settling error to signed rate correction
``trace_detect``              core        peak, sample and RMS per bucket, bucket mean power
``trace_store``               core        max-hold and averaging read-modify-write, clearing, host reads
``channel_power``             core        segment integration, 64 x 16 result file (three banks), verdicts
``output_stage``              core        east register and forwarded clock
============================  ==========  ====================================================================

The sizing parameter ``LANES`` is the number of complex MAC lanes. Its value is 2. The number of taps is
``LANES`` x C, where C is the number of core cycles a sample (``CPS``), so 8 to 256 taps at C = 4 to 128.

1.1 Planned size
----------------

The size of the frozen design is given by unit in the table below. The unit figures come from a synthesis of the
frozen RTL in which each unit is kept as a module of its own (``scripts/size/unit_size.py``, target ``unit-size``),
with the flow's settings at the slow corner, and the flat figures from the sign-off of run 014. Logic cells include the
flops and leave out buffers and tie cells, and the area is that of the counted cells. A row holds the unit's own logic,
without the instances listed in rows of their own.

=====================================================  ===========  ======  ==========
Unit                                                   Logic cells  Flops   Area (um2)
=====================================================  ===========  ======  ==========
``clock_switch``                                       31           8       630
``axil_slave``                                         413          104     7,914
``host_bridge``                                        888          177     14,686
``core_regs``                                          1,092        251     19,519
``sweep_sequencer``                                    49           9       791
``input_stage``                                        203          51      4,086
``rbw_fir``                                            2,127        276     31,254
``mac_lane``, two lanes                                11,956       592     130,903
``mag_squared``                                        7,233        316     79,497
``log_convert``, 48-bit video instance                 3,683        346     46,710
``video_filter``                                       4,681        384     57,443
``settling_monitor``                                   680          34      7,627
``trace_detect``                                       7,010        651     88,327
``log_convert``, 64-bit instance in ``trace_detect``   3,097        142     33,496
``trace_store``                                        3,825        387     49,452
``channel_power``                                      13,819       3,743   273,231
``output_stage``                                       61           27      1,854
glue in ``mannar_dif``                                 23           10      597
sum of the units                                       60,871       7,508   848,016
flat synthesis, run 014                                57,300       7,488
SRAM 1P 256x32, 1 in ``rbw_fir``                                            49,488
SRAM 2P 256x32, 2 in ``rbw_fir``                                            192,533
SRAM 1P 512x32, 4 in ``trace_store``                                        318,880
SRAM 1P 64x64, 1 in ``channel_power``                                       50,489
cells and SRAMs                                                             1,459,407
=====================================================  ===========  ======  ==========

The planned size of the block is that of the flat synthesis, 57,300 logic cells with 7,488 flops, and the eight SRAMs.
The SRAM areas are the macro outlines of the PDK's LEF views (section 9). The sum of the units is 6.2% above the flat
synthesis in logic cells, because ABC maps each unit as a network of its own. The same netlist mapped as one network
gives 57,636 logic cells. Flat optimization also removes 20 flops across unit boundaries (16 in ``settling_monitor`` and
4 in lane 1).

Release 1.5 adds a third bank to the result file (section 7.2). A unit synthesis of its RTL, with the same script and
settings (run 047), gives ``channel_power`` 15,717 logic cells with 4,914 flops and 341,426 um2, the sum of the units
57,688 logic cells with 8,711 flops, and the flat synthesis of its sign-off 54,608 logic cells with 8,697 flops.

The first plan estimated about 32,000 logic cells. ``LANES`` = 2 gives the eight taps at C = 4, and the two MAC lanes
with ``rbw_fir`` take 14,083 cells, nearly a quarter of the logic. ``channel_power`` is as large again, mainly because
its 64 x 16 result file of two banks is held in 2,048 flops with a read multiplexer. The arithmetic of the video path
(``mag_squared``, both ``log_convert`` instances and ``video_filter``) and ``trace_detect`` take most of the remainder.

2. Clocks and modes
===================

2.1 Clocks
----------

The block has four clock pins and two generated clocks. The constraint files use the names of this table in every mode.

==============  ================================  =====  ===========  ============  ==========================================
SDC name        Pin or point                      Edge   MHz          Period (ns)   Relation
==============  ================================  =====  ===========  ============  ==========================================
``clk_a``       ``clk_a``                         west   122.88       8.138         asynchronous to ``clk_b`` and ``clk_ctrl``
``clk_b``       ``clk_b``                         west   100          10.000        asynchronous to ``clk_a`` and ``clk_ctrl``
``clk_ctrl``    ``clk_ctrl``                      north  61.44        16.276        asynchronous to the core
``scan_clk``    ``scan_clk``                      south  25           40.000        shift only
``clk_core``    ``u_clock_switch/u_core_nand/Y``         as selected                generated, combinational, master per mode
``clk_fwd``     port ``clk_fwd``                  east   as core                    generated at the port from ``clk_core``
==============  ================================  =====  ===========  ============  ==========================================

2.2 Clock switch
----------------

Each source has a two-stage synchronizer, clocked on its falling edge, of the other side's enable, and a clock gate
(``sg13g2_lgcp_1``, instances ``u_clock_switch/u_gate_a/u_cell`` and ``u_clock_switch/u_gate_b/u_cell``). Source A is
requested when ``CLK_SEL`` is 0. The request for A, qualified by the synchronized enable of B being low, passes the
synchronizer of A and drives the GATE pin of A's clock gate, and the same holds for B. A switch therefore turns the
running source off at its own falling edge, and the new source starts after two of its own falling edges once the
other side is seen off.

The two gated clocks are combined by an OR built from inverting stages, and the result passes a test multiplexer that
selects ``scan_clk`` when ``test_mode`` is high. The core clock path from each pin is

``clk_x`` -> clock gate -> ``u_inv_x`` -> ``u_func_nand`` -> ``u_func_mask_nand`` -> ``u_core_nand`` -> ``clk_core``

where the inverters are ``sg13g2_inv_2`` and the NAND gates ``sg13g2_nand2_2``. ``u_func_mask_nand`` qualifies the
functional clock with ``~test_mode``, and ``u_scan_nand`` qualifies ``scan_clk`` with ``test_mode``. Every stage after
the clock gate inverts, and the number of stages is even, so the rise and fall errors of successive stages cancel. A single OR2 or MUX2 cell would
distort the duty cycle by up to 80 ps at the slow corner, against 69 ps of margin between the 4.069 ns half period of
``clk_a`` and the 4.0 ns pulse limit. The distortion from each pin to every core sink and to ``clk_fwd`` is budgeted at
40 ps at every corner.

The control clock has its own test multiplexer of the same structure (output ``u_clock_switch/u_ctrl_nand/Y``), so that
the control domain runs on ``scan_clk`` in test mode.

Both sources must run during a switch. ``CLK_SEL`` is a register of the control domain, so that a core reset does not
move the clock and the host can always switch. A write to ``CLK_SEL`` is refused with SLVERR while a sweep is active or
armed (section 6.1), as checked by the core (interface description, section 6).

The two-stage enables are glitch-free only while the select does not reverse with the new source's enable in flight. If
the select returns to the old source while the new source's first enable stage already holds 1, the old source's request
still sees the new enable low, and both gates are open for one period of the new source. With both sources running, a
switch settles before the host can reverse it, so the case arises when a stopped source restarts at that moment. From
release 1.3 on, a ``CLK_SEL`` write out of core reset is therefore refused while the switch has not settled, and a
reversal is made only in core reset (interface description, section 4.2). The switch keeps the limits of its base
layers: ``clk_a`` must run when both reset pins are released, and a source that stops while its enable is on cannot be
left (integration notes, section 4.2).

2.3 Modes
---------

Sign-off times three modes. Each mode creates ``clk_a``, ``clk_b`` and ``clk_ctrl`` (both sample clocks run on the
board, and the switch's synchronizers use them), and holds the switch by case analysis on the GATE pins of the two clock
gates, so that exactly one source reaches ``clk_core``.

=============  ============  ======================================================  ===========  ==========
Mode           Core source   Case analysis                                           Setup (ns)   Hold (ns)
=============  ============  ======================================================  ===========  ==========
``cellular``   ``clk_a``     ``test_mode`` 0, ``scan_en`` 0, gate A 1, gate B 0      0.25         0.05
``general``    ``clk_b``     ``test_mode`` 0, ``scan_en`` 0, gate A 0, gate B 1      0.30         0.05
``shift``      ``scan_clk``  ``test_mode`` 1, ``scan_en`` 1, resets inactive         0.30         0.05
=============  ============  ======================================================  ===========  ==========

The flow uses one constraint file with ``test_mode`` and ``scan_en`` free, so that the tree and the hold repair see all
three sources. Sign-off uses the three mode files.

2.4 Clock gating
----------------

Registers that load in fewer than about one core cycle in four during a sustained sweep are clocked through a clock
gate, so that their clock pins and the tree's inverters among them are still between loads. The gate is the
``clock_gate`` wrapper (``sg13g2_slgcp_1``), whose test enable is ``scan_en``, so every gated register shifts in scan
mode. The rules of the gating are given in this table.

=========================================  ==========================================================================
Rule                                       Value
=========================================  ==========================================================================
registers behind one gate                  8 to 16 flops; a wider register is cut into slices, one gate a slice, and
                                           one enable may drive several gates
smaller groups                             below 8 flops, a group keeps its enable and is not gated
enable                                     a register or a cone of at most about six cells from registers or ports,
                                           because the gate's latch takes it while the core clock is low
load condition                             every register loads in exactly the cycles in which it loaded before;
                                           where the exact condition is deep, the gate opens on a wider one and the
                                           register keeps its hold inside
ungated                                    the east output registers (beside the ``clk_fwd`` leaf), synchronizers,
                                           the clock switch, the control domain, the MAC lanes and the coefficient
                                           register, which load every cycle of a sweep
=========================================  ==========================================================================

The gated groups are given in this table, by unit. Loads are counted over the sweep of the workload run (2,048
samples and 1,024 buckets in about 8,200 core cycles).

=======================  ========================================================  ======  =====  ====================  ===================
Unit                     Register groups                                           Flops   Gates  Enables               Loads per sweep
=======================  ========================================================  ======  =====  ====================  ===================
``u_input``              west beat data                                            32      2      ``if_tvalid``         2,048
``u_fir``                sample context, history write address and data, tag       180     14     sample valid and      2,048, and per host
                         slots, output sample and tag, coefficient write data                     registered delays     write
``u_mag``                three per-sample stages                                   317     22     stage valids          2,048
``u_log_video``          four per-request stages                                   342     24     stage valids          2,048
``u_video``              stages A and B, state and output                          381     27     stage valids          2,048
``u_settle``             output video, rate and tag                                33      3      ``in_valid``          2,048
``u_detect``             per-sample accumulation, bucket end, per-bucket stages    646     46     ``in_valid`` and the  2,048 and 1,024
                         and its converter                                                        stage shift register
``u_trace``              read data by pair, update context, write data, pair       322     22     read taken, update    512 to 1,024 a group
                         addresses, clearing address, held word                                   valid, access terms
``u_cpower``             held bin, accumulators, corrections, entry spans, flags,  1,463   100    bin valid, decisions  0 to 1,028 a group
                         read port, verdict pass, segment read, table flags                       and new change flags
``u_cpower``             result rows (three banks from release 1.5)                3,072   192    row write             7
``u_regs``               shadow settings, both setting banks, counters, read data  224     17     host write, bank      0 to 1 in a sweep
                                                                                                  load, events
``u_bridge``             taken access and answer data, core side                   82      6      idle state, answer    0 in a sweep
=======================  ========================================================  ======  =====  ====================  ===================

Release 1.4 adds 283 gates over 4,018 flops to the 128 of the result rows, so 411 gates clock 6,066 of the core's
flops. Release 1.5 adds the third bank's 64 row gates and eight gates of its measured flags and read port. Eight of the
new enables of release 1.4 come from flops added for that purpose, each a registered form of a condition that
was deeper: in ``channel_power`` the change flags of the correction delay line, the read-port refresh, the returned
segment read, the checked table and the last pass step; in ``input_stage`` the spacing check, a cycle ahead; in
``core_regs`` the saturation of the overrun counter; in ``host_bridge`` the window decode, which the control side
decodes and holds with the request (``held_window``), so that the core side takes it across the crossing as it takes
the address, and no decode stands on the crossing's 8.0 ns path.
The trace store's read-data registers rely on the SRAM holding its output between reads, which the kit's model
does, so each pair's registers load only in the edge after that pair's read.

3. Resets
=========

There are two reset pins, each active low, asserted asynchronously and released through a two-stage reset synchronizer
of its own domain. A domain leaves reset at the second rising edge of its clock after its pin rises. In test mode the
synchronizers are bypassed, so the pins control the flops directly.

=====================  ==========  ===========================================================================
Pin                    Domain      What it resets
=====================  ==========  ===========================================================================
``rst_core_n``         core        sequencer, datapath, core registers and settings, core side of the bridge
``rst_ctrl_n``         control     AXI4-Lite slave, control side of the bridge, ``irq`` register
both pins low          A, B, ctrl  ``CLK_SEL`` (to A) and the clock switch, through its own synchronizers
=====================  ==========  ===========================================================================

3.1 Core reset alone
--------------------

While the core is in reset, west samples are ignored, ``vid_valid`` is low, and every host access to a core address is
answered with SLVERR. ``CLK_SEL`` and ``CLK_STATUS`` stay accessible, and the core clock keeps its source. A sweep in
progress is abandoned: its remaining video samples are not sent, its trace points are not written, and no verdict is
formed. Every setting returns to its reset value (interface description, section 6), so the host must program the
settings again. The coefficient and segment SRAMs keep their contents. After the reset ends, ``trace_store`` runs its
clearing pass (section 6.4), which marks every trace point empty, and no sweep starts until the pass is complete.

A host access that is in flight in the bridge when ``rst_core_n`` falls is answered with SLVERR, unless the control side
takes its answer before it sees the reset. A write answered with SLVERR may or may not have taken effect, and a setting
it changed is reset anyway. The control side sees the core reset through a reset synchronizer of its own clock followed
by a two-stage synchronizer, so that every control flop takes its assertion at the same edge, and a pulse shorter than a
``clk_ctrl`` period is held until it is seen. The two stages are reset by the control reset to show the core in reset,
and pass the core's state by the time the slave decodes its first access after a control reset. Counted at the edge at
which the slave decodes an access, core-side accesses are answered with SLVERR from the third ``clk_ctrl`` edge after
``rst_core_n`` falls until the fourth ``clk_ctrl`` edge after it rises (one edge later at either end when the pin
changes within an edge's setup or recovery time). An access in the first cycle after that is served normally. In test
mode, where the reset synchronizers pass the pin, the window ends at the second edge after the rise. An access waiting
in the bridge is ended with SLVERR at the first of those edges, and one that reaches the bridge while the control side
sees the reset is ended with SLVERR at once, without a request to the core. An access whose answer the control side
takes before it sees the reset ends with that answer, so a write answered with OKAY has taken effect, and its setting is
reset.

After its own reset the core side takes no request for 32 core cycles. A request that the control side raised before
it saw the reset has then been ended with SLVERR, so it is never performed after the reset. A request raised after
the control side has seen the reset end waits and is then served. The wait covers four ``clk_ctrl`` periods for a
``clk_ctrl`` down to 16 MHz. The request and acknowledge levels keep their resets, while the answer data that the core
side holds for the control side has none, so a core reset never changes it while the control side takes it.

Every flop that drives an SRAM input (enable, write enable, address, data and bit mask) has no asynchronous reset. Its
enable and write enable are cleared by a reset whose assertion and release are both synchronized to the core clock, and
address and data hold their value. A reset edge therefore never changes an SRAM input inside the hold window of a write,
and a write that was in progress is completed, at most once more, with the same address and data.

3.2 Control reset alone
-----------------------

While the control domain is in reset, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low and
``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low. A transaction in progress is dropped without a response. The
core keeps running: a sweep in progress continues, a core access already taken by the core side completes there, and
its acknowledge is discarded: the core side sees the request level fall and takes no answer of that access for the next
request. The request data that the bridge holds for the core side has no reset, so the core side takes
either the whole access that the host made or none. ``CLK_SEL`` keeps its value, so the core clock does not move under
a stream that the downconverter launches on the selected clock. The ready signals are registered, so the slave accepts
an address at the second rising edge of ``clk_ctrl`` after its reset synchronizer has released.

3.3 Both resets
---------------

With both pins low, ``CLK_SEL`` returns to 0 and the clock switch selects ``clk_a``. Assertion clears the enable of
``clk_b`` asynchronously, which can cut a short pulse on ``clk_core``. That is harmless because every core and control
flop is in reset at the same time.

4. Interfaces
=============

The ports, the register map and the host-access rules are given in the interface description. The east interface
carries one video sample per filtered input sample, with its rate correction and markers, on ``clk_fwd``.

5. Datapath
===========

The datapath is defined here bit for bit. The reference model in ``model/`` implements exactly these rules. All
arithmetic is two's complement, ``>>>`` is an arithmetic shift (floor), and ``sat_n(x)`` clamps ``x`` to the range of an
n-bit signed number.

5.1 West input and overrun
--------------------------

A beat (``if_tvalid`` high at a rising edge of ``clk_core``) is taken by the west register. ``if_tdata[15:0]`` is I
and ``if_tdata[31:16]`` is Q, each a 16-bit signed number. ``if_tuser[0]`` is ``bucket_last`` and ``if_tuser[1]`` is
``sweep_last``.

A beat is ignored while the core is in reset or while no sweep is in progress or about to start (section 6.1). A beat
that arrives sooner than C cycles after the previous accepted sample, where C is the setting of that sample's sweep, is
an overrun. Its data is dropped, ``OVERRUN_COUNT`` is incremented (saturating at 65,535) and ``IRQ_STATUS.OVERRUN`` is
set. Its markers are merged into the output in progress, which is the output of the previous accepted sample:
``sweep_last`` is ORed into it, and ``bucket_last`` adds one to its bucket-end count, which saturates at 255. An output
carries this count down the pipeline, so that no bucket end is lost (section 6.3). The first beat of a sweep that starts
after the sequencer was idle is never an overrun. Such a beat is ignored and sets ``IRQ_STATUS.LATE`` when it comes
sooner than C cycles after the previous sample, with C of that sample's sweep, because it would meet that sample in
the filter. Sweeps run back to back while a further sweep stays armed from the previous sweep's last sample, also
while its start waits for a settings bank or for the clearing pass (section 6.1). A beat that then arrives sooner than
C cycles after the previous sweep's last sample is an overrun of that sample, and its markers are merged into the
previous sweep's last output. A ``CTRL`` write that clears ``ENABLE`` after that sample ends the back-to-back run,
also when the same write sets ``SINGLE``, unless a single sweep was already pending, and the next sweep then starts as
after idle. When no further sweep is armed,
beats after a sweep's last sample are ignored and not counted.

Accepted samples of a sweep are numbered n = 0, 1, 2, ... from the sweep's first sample.

5.2 RBW filter
--------------

The coefficient SRAM word j (0 to 255) holds lane L's 16-bit signed coefficient h[L][j] (Q1.15) in bits
[16L+15:16L]. The filter reads words ``COEF_SET`` x 128 + j for j = 0 to C - 1. For each accepted sample n and each
component (I and Q), with x[m] = 0 for m < 0:

    acc_L = sum over j = 0 .. C-1 of  h[L][j] x x[n - L*C - j]          (40 bits, never overflows at C <= 128)

    y = sat_24((acc_0 + acc_1 + ... + 64) >>> 7)

Samples older than the sweep's first sample are taken as zero, so the first outputs of a sweep never contain samples of
the previous sweep, of another clock, or the random contents of the history SRAMs after power-up. Overrun beats are not
samples and never enter the history. ``CPS`` values below 4 are taken as 4 and values above 128 as 128.

Both tap-history SRAMs take every accepted sample at the same address, and lane L reads x[n - L*C - j] from its own copy.
The newest sample bypasses the SRAM.

5.3 Magnitude
-------------

    P = y_I^2 + y_Q^2                                                   (48 bits unsigned)

5.4 Log conversion
------------------

``log_convert`` turns an unsigned W-bit power P (W = 48 or 64) into D = 10 log10(P) as an unsigned Q8.8 number
(1/256 dB). For P = 0, D = 0. Otherwise:

=========  ===========================================================================================
Step       Definition
=========  ===========================================================================================
leading    e = position of the most significant one of P (0 to W - 1)
normalize  m = bits [e-1 : e-16] of P as a 16-bit number, bits below bit 0 taken as 0
table      k = m >> 10 (6 bits), t = m & 1023 (10 bits), T[k] = floor(65536 log2(1 + k/64) + 0.5), T[64] = 65536
interp     f = T[k] + (((T[k+1] - T[k]) x t) >> 10)
log2       L2 = e x 65536 + f                                                   (log2 of P in Q6.16)
scale      D = (L2 x 197283 + 2^23) >> 24                                       (197283 = round(65536 x 10 log10 2))
=========  ===========================================================================================

The table T is a constant of the RTL and of the model, generated by the same formula.

5.5 Video filter
----------------

The filter keeps v, a 24-bit unsigned number in Q8.16 dB. ``ALPHA`` is an unsigned 16-bit setting (Q0.16). For the first
sample of a sweep, v = D << 8 and the error is 0. For every later sample:

    err  = (D << 8) - v                                                 (25 bits signed)
    v    = v + ((err x ALPHA) >>> 16)
    V    = v >> 8                                                       (16-bit video, Q8.8 dB)

Because ``ALPHA`` is below 1, v never passes D, and the filter cannot overflow. The update is a three-edge loop that
relies on the spacing of at least four cycles between samples.

5.6 Settling monitor
--------------------

The settling error is ``e_abs = min(|err >>> 8|, 65535)`` in Q8.8 dB. With the settings ``THRESH`` (16 bits, Q8.8 dB) and
``RATE_SHIFT`` (4 bits):

    if e_abs > THRESH :  r = -min((e_abs - THRESH) >> RATE_SHIFT, 128)
    else              :  r =  min((THRESH - e_abs) >> RATE_SHIFT, 127)

r is sent as the 8-bit signed ``vid_rate``. A negative value asks the sweep controller to slow down.

5.7 East output
---------------

Each accepted sample gives one east beat: ``vid_valid`` high for one ``clk_fwd`` cycle with ``vid_data`` = V,
``vid_rate`` = r, ``vid_user[0]`` = 1 when the output's bucket-end count is not zero, and ``vid_user[1]`` = sweep_last.
Beats leave in the order of their samples.

6. Sweeps, settings and traces
==============================

6.1 Sweeps
----------

A sweep starts with the first accepted beat after it is armed, and ends with the sample that carries ``sweep_last``
(also a merged one). ``CTRL.ENABLE`` arms sweeps continuously: while it is 1, each sweep is followed by the next, which
starts with the next beat. Writing 1 to ``CTRL.SINGLE`` arms exactly one sweep. A sweep does not start while the trace
clearing pass runs, or while the settings bank that it would use still serves the sweep before last (section 6.2). Beats
are then ignored and ``IRQ_STATUS.LATE`` is set, except for a beat that is an overrun of the previous sweep's last
sample (section 5.1).

A sweep is active from its first sample until its last result is complete: the last trace point written, and the
channel-power verdict pass finished when channel power is enabled. ``IRQ_STATUS.SWEEP_DONE`` is then set,
``SWEEP_COUNT`` is incremented and ``POINT_COUNT`` takes the sweep's count. Sweeps complete in the order in which they
started, because trace points are written and verdict passes run in sweep order, and a sweep without channel power
waits for the pass of the sweep before it. ``STATUS.ACTIVE`` is high while any sweep is active, and ``STATUS.ARMED`` while
``CTRL.ENABLE`` or a single sweep is pending.

6.2 Settings
------------

The host writes the sweep settings (``RBW``, ``VBW``, ``SETTLE``, ``DETECT``, ``CPOWER``) into shadow registers. At the
start of each sweep the shadow registers are copied into one of two banks, alternately, and a bank bit travels with
every sample and result, so that every stage uses the settings of the sweep that its sample belongs to. A setting that
is written once therefore holds for all later sweeps, and a write during a sweep takes effect at the next sweep start.
A bank is free again when the sweep that used it is no longer active.

6.3 Buckets and points
----------------------

A bucket is the run of samples that ends with an output whose bucket-end count k is 1 or more, or with the sweep's last
sample. The point index p starts at 0 with each sweep. A bucket that ends with count k is stored at point p, and the
next bucket goes to point p + k. The k - 1 points in between are skipped: they are not written in this sweep, keep their
earlier contents, and contribute nothing to channel power. Points from 1024 on are not stored and set
``IRQ_STATUS.POINTS_LOST``.

For each bucket ``trace_detect`` forms:

=========  ======================================================================================
Value      Definition
=========  ======================================================================================
peak       the largest V of the bucket
sample     V of the bucket's last sample
count      the number of samples, saturating at 65,535 (samples beyond that are not summed)
sum        the sum of P over the counted samples (64 bits)
mean       the bucket's mean power, from sum and count as below
rms        D of the mean, from the 64-bit ``log_convert``
=========  ======================================================================================

The mean uses a reciprocal from a table with interpolation, so that no division is needed:

    c = count, e = position of the most significant one of c, n = c << (15 - e)       (n in 32768 .. 65535)
    k = (n >> 9) & 63, t = n & 511, R[k] = floor(65536 x 64 / (64 + k) + 0.5)         (R[0] = 65536, R[64] = 32768)
    r = R[k] - (((R[k] - R[k+1]) x t) >> 9)
    mean = (sum x r) >> (16 + e)

The mean is exact when the count is a power of two, and within 0.01% otherwise. It is below 2^48.

6.4 Trace store
---------------

A point holds 64 bits in two 32-bit words. Even points are kept in ``u_trace_e0`` (low word) and ``u_trace_e1`` (high
word), odd points in ``u_trace_o0`` and ``u_trace_o1``, at address p >> 1.

======  ============  ==========================================
Word    Bits          Field
======  ============  ==========================================
low     [15:0]        peak (Q8.8 dB)
low     [31:16]       sample (Q8.8 dB)
high    [15:0]        rms (Q8.8 dB)
high    [31:16]       n, the number of sweeps in the point (0 = empty)
======  ============  ==========================================

Each point is updated by a read-modify-write over four edges (read, data register, update, write). The update depends
on the sweep's ``DETECT.MODE``. Let the old point be empty when its n is 0.

==================  ===============================================================================
Mode                Update of each of peak, sample and rms
==================  ===============================================================================
0 clear and write   new value, n = 1
1 max hold          new value if the point is empty, else max(old, new); n = min(n + 1, 65535)
2 average           new value if the point is empty, else old + ((new - old) >>> AVG_SHIFT); n as above
3                   as mode 0
==================  ===============================================================================

The clearing pass writes zero to every word of the four banks, 512 cycles in all. It runs after every core reset and
when the host writes ``CTRL.CLEAR``. A ``CLEAR`` written while a sweep is active waits until no sweep is active and then
clears every point, that sweep's too. ``STATUS.CLEARING`` reads 1 from the write, and no sweep starts until the pass
ends. A ``CLEAR`` written while the pass runs does not restart it and adds no pass. Only a ``CLEAR`` that the core
takes in the pass's last cycle starts a new pass of 512 cycles.

7. Channel power
================

7.1 Segment table
-----------------

The segment SRAM holds 64 entries of 64 bits. Entries 0 to 31 form the ACLR list and entries 32 to 63 the mask list.

======  ============  =================================================================================
Word    Bits          Field
======  ============  =================================================================================
low     [9:0]         START, first bin
low     [19:10]       STOP, last bin (inclusive)
low     [25:20]       REF, reference entry of a relative limit
low     [26]          RELATIVE
low     [28]          ENABLE
high    [15:0]        BWCORR, bandwidth correction (signed Q8.8 dB)
high    [31:16]       LIMIT (unsigned Q8.8 dB when absolute, signed Q8.8 dB when relative)
======  ============  =================================================================================

Each list is walked in index order and ends at its first entry with ENABLE at 0, or after its last entry. Entries
after the end of a list are not evaluated. Within a list, every entry must have START <= STOP and START above the STOP
of the entry just before it in index order (the first entry of a list has no such bound). An entry that breaks this rule is
skipped and fails, and sets ``IRQ_STATUS.TABLE_ERR`` when the sweep's walk of its list reaches it. The two lists are walked side by side, so an ACLR channel and the mask
segments that overlap it are all measured in the same sweep.

7.2 Integration
---------------

Bins are trace points, and each bucket contributes its mean. When channel power is enabled (``CPOWER.ENABLE``), each
list has one current entry and a 64-bit accumulator. A bin b with START <= b <= STOP is added to the accumulator. When
b >= STOP the entry is complete:

    result = min(max(D(acc) + BWCORR, 0), 65535)                        (D from the 64-bit log_convert)

and the next entry of the list is loaded before the next bin arrives. The next entry is also loaded when the sweep's
last bin completes an entry (b >= STOP), so a broken entry right after it sets ``IRQ_STATUS.TABLE_ERR``. A bin that
passes STOP because points were skipped completes the entry without being added to it or to the next entry. At the end
of the sweep, an entry that has begun completes with what it has, and an entry that never began is not measured.

Results are kept in a result file of three banks, each of 64 entries of 16 bits with a measured flag. At its first
bin, a sweep with channel power takes a bank that is neither the one ``RESULT`` shows nor the one of the other settings
bank's sweep, and clears its measured flags. Its results are written there, its verdict pass reads them, and ``RESULT``
shows that bank from the end of the pass. Three banks are needed because the shown results, those of a sweep whose
verdicts are still being formed and those of the next sweep can all be held at once. A sweep with channel power
disabled takes no bank.

7.3 Verdicts
------------

After the last bin of a sweep, a pass over the 64 entries forms each enabled entry's verdict. An entry fails when it was
not measured, broke the ordering rule, or

=========  ===============================================================
Limit      Fails when
=========  ===============================================================
absolute   result > LIMIT
relative   result - result[REF] > LIMIT, or REF was not measured
=========  ===============================================================

The result of an entry that was not measured, broke the ordering rule or lies after the end of its list is 0, and
only an entry of the list can fail. The verdicts go to ``ACLR_FAIL`` (entries 0 to 31) and ``MASK_FAIL`` (entries 32 to 63), which the pass replaces as a
whole when it ends. ``IRQ_STATUS.ACLR_FAIL`` or ``MASK_FAIL`` is set when any entry of that list fails. The results of
the last completed sweep with channel power enabled are read at ``RESULT``. A sweep with channel power disabled leaves
``RESULT``, ``ACLR_FAIL`` and ``MASK_FAIL`` as they were.

8. Latency and throughput
=========================

The latency is counted in core clock edges from the edge at which the west register takes a sample to the edge at
which the east register carries that sample's video and rate correction. The limit is 22 edges at the widest RBW
(C = 4) without contention. This is the budget.

=========  ================================================================
Edges      Step
=========  ================================================================
1 to 4     four tap reads a lane (coefficient and history SRAMs sample addresses)
2          history write of the sample
2 to 5     SRAM read data registered with no logic in front
3 to 7     two multiplier stages
5 to 8     accumulate, last tap at edge 8
9          lane sum, rounding and saturation to 24 bits
10 to 12   magnitude squared
13 to 16   log conversion
17 to 19   video filter
20         settling monitor and rate correction
21         east register
=========  ================================================================

One edge is in reserve, and no multicycle path is used. The block takes one sample every four core cycles without loss
at C = 4.

9. Memories
===========

The block has eight SRAMs of the PDK. Each sits behind a wrapper that ties the BIST inputs inactive and the delay input
to 1, and uses only the listed ports.

=========================================  ======================================  ================  ===================
Instance (wrapper)                         Macro                                   Size (um)         Use
=========================================  ======================================  ================  ===================
``u_coef``                                 RM_IHPSG13_1P_256x32_c2_bm_bist         416.6 x 118.8     coefficients
``u_hist0``, ``u_hist1``                   RM_IHPSG13_2P_256x32_c2_bm_bist         702.8 x 137.0     tap history, {Q, I}
``u_trace_e0``, ``_e1``, ``_o0``, ``_o1``  RM_IHPSG13_1P_512x32_c2_bm_bist         416.6 x 191.3     trace points
``u_segments``                             RM_IHPSG13_1P_64x64_c2_bm_bist          784.5 x 64.4      segment table
=========================================  ======================================  ================  ===================

The 512x32 read takes 6.4 ns from the clock at the slow corner, so its read data goes straight into a register. The
SRAM inputs need up to 1.05 ns of hold at the slow corner (1.03 ns on the two-port data inputs, 1.05 ns on the 64x64)
and about 1.2 ns at a slow clock edge. The SRAM clock pins are taken from the tree about 0.3 ns ahead of the registers,
and about 0.5 ns of hold delay is budgeted on their address and data inputs. The SRAMs' fast models are characterized
at -55 C and the cells' at -40 C, so the fast corner mixes the two temperatures.

10. Unit interfaces
===================

The units are joined in ``mannar_dif`` as shown in the RTL. This section states the timing of the signals between them.
Every signal named ``*_valid``, ``*_req``, ``*_ack``, ``*_done`` and ``ev_*`` is high for one core cycle per event.

10.1 Stream between datapath units
----------------------------------

Each stage passes one sample per ``*_valid`` pulse, with its tag (``tag_t``: bank, first sample of the sweep, bucket-end
count, sweep_last). Samples are at least four cycles apart at the input of ``rbw_fir`` and stay in order. Each unit
selects its settings from ``bank0`` or ``bank1`` by the tag's bank bit.

``input_stage`` registers every beat at the west register. In the same edge it decides whether the beat is a sample, an
overrun, or is ignored. When a beat starts a sweep, ``bank_load`` is high in the cycle before that edge (a combinational
decision on the beat), with ``bank_load_sel`` = ``next_bank``, so that ``core_regs`` copies the shadow settings into
that bank at the same edge as the west register takes the sample. ``sweep_start`` and ``out_valid`` are registered
pulses in the cycle after that edge. ``input_end`` pulses once when the sweep's last sample (or a merged sweep_last)
has been taken. For an overrun beat, ``merge_valid`` pulses with the beat's markers, at most C - 1 cycles after the
previous ``out_valid``. ``rbw_fir`` holds the context of the sample in progress until its last tap read, so every merge
reaches it. ``ev_late`` pulses for a beat ignored while armed because ``start_ok`` was low.

``log_convert`` has a latency of four edges and carries ``in_side`` unchanged beside the result. ``video_filter`` gives
``out_power`` aligned with ``out_video``, and ``out_error`` is err of section 5.5. ``trace_detect`` takes the stream at
the output of ``video_filter``.

10.2 Trace, bins and logarithms
-------------------------------

``trace_detect`` gives one ``update_valid`` per bucket end in point order, with ``update_write`` low for a point above
1023 and ``update_last`` high for the sweep's last bucket. It gives one ``bin_valid`` per stored point with the
bucket's mean, at least four cycles apart, and ``bin_last`` with the sweep's last bucket (``bin_valid`` then pulses even
for a point above 1023, with ``bin_index`` above 1023, so that ``channel_power`` always sees the end of the sweep).

The 64-bit ``log_convert`` sits in ``trace_detect``. ``channel_power`` offers one value at a time on ``cp_log_*``
(valid and ready handshake, ``id`` = entry index) and gets the result with the same id on ``cp_res_*``. RMS requests
take precedence. Since a bucket gives one RMS request and each list at most one completion per bin, the converter is
free at least once in every four cycles for ``channel_power``.

``trace_store`` pulses ``trace_done`` (with the bank) once for each sweep, when the update with ``update_last`` has been
written, or dropped for a point above 1023. ``channel_power`` pulses ``cp_done`` once for each sweep, after its verdict
pass, or at ``bin_last`` when channel power is disabled for that sweep. ``sweep_sequencer`` ends a sweep when both have
pulsed for its bank.

10.3 Host port
--------------

The core side of ``host_bridge`` presents one request at a time to one target on ``*_req`` with ``*_write``,
``*_addr`` (byte address bits [15:2]) and ``*_wdata``. The target answers exactly once with ``*_ack``, ``*_rdata`` and
``*_err``, one or more cycles later. The bridge decodes the windows of the address map, answers an unmapped address and
a coefficient or segment access during ``sweep_active`` itself with SLVERR, and sends the ``CLK_SEL`` check (a write to
0x14) to ``core_regs``, which answers SLVERR while a sweep is active or armed. ``core_regs`` serves 0x0000 to 0x007F,
``channel_power`` serves 0x0080 to 0x00FF and the segment window, ``rbw_fir`` the coefficient window, and
``trace_store`` the trace window. A coefficient or segment request is performed at the first edge after the request
cycle, so it never meets the first SRAM access of a sweep that starts at the same edge.

On the control side, ``axil_slave`` serves ``CLK_SEL`` reads and ``CLK_STATUS`` itself and passes every other access to
``host_bridge`` as a one-cycle ``ctl_req``, which ends with one ``ctl_done``. The bridge holds its request to the core
as a level with held data, and the core returns an acknowledge level with held read data, in a four-phase handshake
across two-stage synchronizers. When the control side sees the core in reset it ends the access with SLVERR, drops its
request, and waits for the acknowledge to fall before it passes the next one. From release 1.3 on, the slave issues
``ctl_req`` only while the clock switch has settled. Otherwise it answers the access with SLVERR from its DECODE step,
and the core sees nothing of it (section 14.4).

11. Floorplan and clock tree
============================

11.1 Outline
------------

The die is twice as wide as tall, for the row of IF blocks. It was derived from the synthesized netlist of the frozen
RTL: the core holds the standard cells after scan insertion and the eight SRAMs at the starting utilization of 53%, and
the die adds a margin of 24 sites (11.52 um) east and west and three rows (11.34 um) north and south. With A the core
area, mx and my the margins, and H the die height, (2H - 2 mx)(H - 2 my) = A gives H = (b + sqrt(b^2 - 8 (4 mx my -
A))) / 4 with b = 4 my + 2 mx, and the core height is rounded up to whole rows of 3.78 um.

``LANES`` stays at 2, because eight taps at C = 4 need two lanes, and one lane would give only four. The RTL is frozen
at commit ee94a32, and the outline below, derived from its synthesis, is frozen with it. ``flow/floorplan.tcl`` takes
the die as this fixed figure. The spare cells of section 11.5 are added later and must fit inside it, so the outline
is no longer computed from the cell area. Utilization is reported twice, for the logic cells alone (the 53% start)
and with the spares.

==================================  ==========================
Quantity                            Value
==================================  ==========================
logic cells after synthesis         57,300
standard cells after scan           58,837 (947,498 um2)
SRAM area                           611,390 um2
core                                2441.28 x 1209.60 um
die                                 2464.56 x 1232.28 um
starting utilization                53%
==================================  ==========================

11.2 Placement
--------------

Pins lie on the edges given in the interface description, and every SRAM has its signal pins on its bottom edge in Metal2, so each macro faces
its logic (R0 on the north side of its logic, MX on the south side). No macro is rotated by 90 degrees. The macros are
placed from west to east along the data flow.

================  ===========================================================================  ===========
Macro             Place                                                                        Orientation
================  ===========================================================================  ===========
``u_hist0``       south-west corner, flush with both edges                                     MX
``u_coef``        west edge above ``u_hist0``, pins facing it across the channel of lane 0     R0
``u_hist1``       north-west corner, flush with both edges                                     R0
``u_segments``    north edge, east of ``u_hist1``                                              R0
``u_trace_e*``    south edge, east part, flush with the east edge                              MX
``u_trace_o*``    above the even pair, flush with the east edge, with ``trace_store`` between  R0
================  ===========================================================================  ===========

Channels between macros are at least 40 um wide and carry a soft placement blockage. The FIR and its lanes lie between
the two history SRAMs, the log-video path and the channel-power engine take the centre, and the host interface the
north-east. The output stage and the east pins lie on the east edge above the odd trace pair. The scan pins use the gap
in the south row between ``u_hist0`` and the even trace pair.

Lane 1 lies north of ``u_coef``, whose pins face lane 0 in the south channel, so lane 1's coefficients pass round the
end of the macro. Every SRAM pin whose net reaches beyond the macro's far edge, and every SRAM input whose driver lies
more than 200 um away, gets a buffer 4 um outside its pin edge during placement. On an output it keeps the long route
off the macro's 64 fF output limit, and on an input it keeps the slew at the pin within the macro's characterized
range.

Release 1.4 replaces release 1.3 in place, so its pins and the nets that join them are taken from release 1.3's
layout. Every signal pin keeps release 1.3's layer and rectangle (``doc/releases/1.3.pins``), and every pin net keeps
release 1.3's cells and wiring (``doc/releases/1.3.pinnets``), so that the LEF's antenna figures stay within release
1.3's. The pin stage holds the recorded port-cell sites with hard blockages. The tree stage gives the clock inputs'
port buffers, and the repair stage every other port cell, the recorded master, origin and orientation, and adds the
recorded diodes and ``scan_en``'s two further buffers, which take the port cell's loads nearer to them. The pin nets
are left alone by every repair, and a repair that resizes a port cell is undone before legalization. Detailed routing
starts with each pin net's recorded wiring laid as fixed, which the router keeps and routes around, once every
recorded cell is checked to stand as recorded.

11.3 Power grid
---------------

The grid uses Metal1 rails, horizontal Metal5 straps that also cross each SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 straps that are the block's supply pins. TopMetal2 is left to the chip.
Signals route on Metal2 to Metal5. The static drop limit is 2% per rail at the activity of a sustained sweep.

The chip's horizontal TopMetal2 straps feed the block where they cross its TopMetal1 pins. Their pitch belongs to the
chip, so the block is analyzed with rows of crossings every 300 um, the first 150 um above the core's lower edge, which
gives four rows and 262 feed points. ``scripts/power/feed_points.tcl`` writes these points from the power grid into the
sign-off configuration. A chip grid with a coarser pitch must repeat the analysis at the top, where the block's share
adds to the chip's own drop.

11.4 Clock tree
---------------

The core tree starts at the clock switch, which is placed at the west edge beside the two clock pins, and runs as a
buffered trunk with a double-width rule to the tree at the centre of the core. The insertion delay is the latest
arrival at any core sink at the slow corner, from each pin, with the 5% late derate. The limit is 2.7 ns, with the two
pins within 0.3 ns of each other and a skew of at most 0.6 ns. The planned split is given in this table.

==================================================  ============
Segment                                             Budget (ns)
==================================================  ============
pin to switch output                                0.65
trunk, about 1 mm, three ``sg13g2_buf_16`` stages   0.45
tree below the centre, five levels and wire         1.25
late derate, 5%                                     0.12
reserve                                             0.23
==================================================  ============

``clk_fwd`` leaves the tree through its own buffer beside the east registers, so that data and clock track. The SRAM
clock pins are taken from the tree about 0.3 ns ahead of the registers.

The tree is built of inverters, so that the rise and fall errors of successive stages cancel, and the 40 ps budget of
duty-cycle distortion (section 2.2) is kept at its causes, which are given in this table.

=======================================  ==================================================================
Stage                                    Rule
=======================================  ==================================================================
switch's last NAND (``u_core_nand``)     drives only a light load, an ``sg13g2_inv_4`` beside it, then an
                                         ``sg13g2_inv_8``, then the ``sg13g2_inv_16`` trunk
scan input of ``u_core_nand``            a buffer of its own beside the NAND, because ``u_scan_nand`` also
                                         drives the control multiplexer 1.6 mm away, and its slow edge is
                                         taken as the core clock's late slew even with ``test_mode`` low
clock gates of the core                  an ``sg13g2_inv_2`` beside the gate (an ``sg13g2_inv_4`` where the
                                         tree builder's load estimate exceeds 0.120 pF), then an
                                         ``sg13g2_inv_8`` among every eight of its registers
=======================================  ==================================================================

The clock gate's rise lags its fall by more the more it drives, and a weak first inverter rises slowly, which
delays the gate's early falling edge. Behind an ``sg13g2_inv_4`` the gates added 34.6 ps on average and the worst sink
read 42.8 ps (run 038); the ``sg13g2_inv_2`` halves the gate's load and gives back about 19 ps in the branch, which
took the worst sink of the same layout to 26.0 ps (run 041). An ``sg13g2_inv_2`` on a branch of more than about
0.12 pF overshoots and arrives late, so those few branches keep the ``sg13g2_inv_4``.

A heavy trunk stage on the switch's last NAND made that NAND's fall lag its rise by 50 ps at the slow corner, which
every register outside the clock gates took in full, and gave release 1.0 a shortest phase of 4.006 ns.
``scripts/clock/distortion.tcl`` gives the distortion stage by stage from each pin to the sinks with the shortest high
and low phase and to ``clk_fwd``, at every corner.

Every clock gate joins its region's tree six levels above the leaves, and the SRAM clock pins two, because a load
can join only after an even number of inverting levels. A gate and the two inverters behind it take longer than four
inverter stages, so with the gates after four levels, as in release 1.3, the gated registers arrived 0.15 to 0.3 ns
after the ungated ones (trial trees of run 037). Before the tree is built, each gate is moved to the middle of its
registers, because the placer puts it by its enable logic. A gate drives at most sixteen registers, the size that the
trial trees of run 034 measured with no loss of phase. A larger gate is not used. A region whose gates would leave its
tap more than eight loads gets a wider fanout at its lower levels, and the regions all get the levels of the fullest
one, eight in release 1.4. ``scripts/clock/branches.tcl`` reports the latest and earliest arrival and the shortest
phase of every class of sink (ungated, behind a gate of each size, SRAM) from both sources at every corner.

The scan chains are stitched by location before the tree exists, and again by clock leaf once it is built (stage
``4_1_scan``). Each chain keeps its flops and takes those of one leaf in a row, so that a shift path seldom runs
between leaves whose arrivals differ. ``build/flow/scan_chains.txt`` and the hand-off's chain list hold the second
order, which the shift simulation checks.

11.5 Spare cells
----------------

Spare cells let a later change of a few registers and a few tens of gates, in any unit, be made on Metal1 to Metal5
and their vias alone. ``flow/spares.tcl`` adds them after scan insertion and global placement and before the clock
tree. They are not part of the RTL, are counted apart from the logic cells, and are fixed, so that every later stage
keeps them. A group holds the cells in this table.

====================  =====================================  =====  =================================================================================
Kind                  Cell                                   Count  Use
====================  =====================================  =====  =================================================================================
``flop0``, ``flop1``  ``sg13g2_dfrbp_1``                     2      a new register, with asynchronous reset and both outputs
``nand``, ``nor``     ``sg13g2_nand2_1``, ``sg13g2_nor2_1``  1 + 1  any gate, with the inverters
``inv0``, ``inv1``    ``sg13g2_inv_2``                       2      inversion, or a buffer pair on a long net
``mux``               ``sg13g2_mux2_1``                      1      a select or a hold-enable on a new register
``ao``                ``sg13g2_a21oi_1``                     1      an AND-OR term of a next-state function
``xor``               ``sg13g2_xor2_1``                      1      comparisons, parity and counter bits
``buf``               ``sg13g2_buf_2``                       1      a driver for a new load
``dly0``, ``dly1``    ``sg13g2_dlygate4sd3_1``               2      hold delay at an SRAM input or a short path
``dly2`` to ``dly5``  ``sg13g2_dlygate4sd3_1``               4      only in groups within 80 um of an SRAM pin edge
``diode``             ``sg13g2_antennanp``                   1      antenna protection of a changed net, since a metal-only change cannot add a diode
``tielo0`` ...        ``sg13g2_tielo``                       3      the group's own constants, at most 8 inputs each
``tiehi0``            ``sg13g2_tiehi``                       1      the flops' reset, held inactive
====================  =====================================  =====  =================================================================================

Every input is tied to the group's own tie cells and every output is left open. A tie cell drives at most eight
inputs, the kit's fanout limit, and the flow's tie repair runs before the spares exist, so it never splits them.
Spares other than the flops carry ``dont_touch``, which keeps every repair away from them. A spare flop has its data
tied low and its reset tied inactive, and its clock pin is joined to its domain's clock net before the tree is built:
the core clock in general, and the control clock in the groups among the host registers (at least 16 control
registers in the tile). The tree then gives each spare flop a balanced leaf like any register, and a later change
moves data nets only. Spare flops are plain ``sg13g2_dfrbp_1``, never scan flops, and stay out of the chains.

The groups lie on a grid of tiles of 200 um over the core, so that every point of a tile is within 141 um of its
middle. Each tile that holds logic gets one group, placed at the centre of area of its logic, and the densest tiles get
a second or third until the spares reach 2% of the logic cell area after scan. A group takes two rows (three with the
extra delay cells), on the nearest legal sites within 60 um of its target that are clear of the SRAMs and their 12 um
halo, the soft channel blockages, the clock switch with a 30 um margin, and the east output registers around the
``clk_fwd`` driver with a 20 um margin. The floorplan check in CI holds the result to 1.5% to 2.5% of the logic cell
area, every logic cell within 150 um of a group, the keep-outs, and spares fixed and out of the chains. The hand-off
lists each spare by instance, cell, place and, for a flop, clock domain (``mannar_dif.spares.txt``).

11.6 Fill and density
---------------------

The hand-off LEF obstructs Metal1 to Metal5 over the whole block and TopMetal1 outside its supply pins, so the chip's
fill cannot reach inside, and the block carries the kit's fill on the layers whose density rules it must meet itself.
``scripts/fill/fill.py`` adds it to the streamed GDS, in the top cell and on the kit's filler datatype, and the filled
GDS is the one signed off and handed off. The fill on each layer is given in this table.

==============  =====================================================================================================  ============================================================
Layer           Fill                                                                                                   Distance to drawn shapes
==============  =====================================================================================================  ============================================================
Metal1-Metal3   the kit's 5 x 2 um box, then narrower boxes down to 1 um                                               0.42 um, the kit's smallest, which Metal2 needs to reach 35%
Metal4, Metal5  as Metal1                                                                                              1 um
TopMetal1       the kit's 5 x 10 um box                                                                                3 um from the supply straps
Activ           the kit's 3.4 um square, then 2 and 1 um squares, outside the rows and never over a cell               the kit's fill rules
==============  =====================================================================================================  ============================================================

No fill goes on GatPoly, which meets its rule without it, or inside an SRAM's outline on Metal1 to Metal4, which the
SRAM's LEF obstructs. TopMetal2 is the chip's layer and stays empty, so the kit's global TopMetal2 minimum of 25%
(TM2.c) cannot be met by the block. The chip's straps and fill over the block must meet it, so it stays open only in
the density configuration of section 14, which the block's own sign-off leaves out. Release 1.4's cells draw Activ
over 33.04% of the die, and the 3.4 um squares alone left 34.91% against the kit's global 35% (AFil.g), so the smaller
squares follow them (35.10%, run 037). The fill itself passes the kit's filler rules (``make fill-rules``).

Sign-off extracts parasitics from the database, which holds no fill, so the signed-off timing leaves the fill out. Its
effect is measured by ``make fill-rc``: the fill is loaded into a copy of the final database as the wires of a
grounded net, extracted with the flow's rules and timed in the cellular mode with sign-off's corner scaling. Grounded
fill is the pessimistic bound, because real fill floats and couples in series. On release 1.1's layout (run 020) net
capacitance rose by 14.1% in total (10.9% on the median net), the worst setup slack of the cellular mode at the slow
corner fell from +0.254 to +0.077 ns, and hold slack rose at both corners (+0.116 to +0.136 ns at the fast corner). On
release 1.0's layout (run 017) the same measurement took setup from +0.484 to +0.193 ns, the largest SRAM output load
from 55.4 to 60.9 fF (limit 64 fF), and the insertion delay from ``clk_a`` from 2.324 to 2.457 ns.

12. Test
========

The block has eight scan chains on ``scan_clk``, inserted after synthesis. Chains 0 to 6 hold the core domain's flops
and are balanced to within 10% of their mean length. Chain 7 holds the control domain's flops and is shorter, because
the control domain holds only a few hundred flops. No chain crosses between the two domains, and no chain holds a flop
of ``clock_switch`` or of a synchronizer. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. With ``test_mode`` high,
both domains run on ``scan_clk`` and the reset synchronizers are bypassed. ``scan_en`` selects shift and is also the
test enable of every clock gate, so that gated registers shift.

13. Verification
================

The reference model (``model/``) implements sections 5 to 7 bit for bit at the transaction level. It generates the
test cases in ``tests/cases/`` (stimulus, settings and expected results), which the self-checking testbench
(``tb/mannar_dif_tb.sv``) reads. The testbench drives the west stream and the AXI4-Lite port, and compares every east
beat, every trace point after each sweep, and the result and verdict registers with the model. From release 1.2 the
testbench is the frozen one with ``eco/switch_done/tb.patch`` applied to a copy, and from release 1.3
``eco/host_port/tb.patch`` is applied after it. Its runs are listed below. Each one passes only when every comparison
matches and no assertion fires.

====================  ==========================================================================================
Run                   Content
====================  ==========================================================================================
``test=workload``     sustained sweep at C = 4, one sample every four cycles, 1,024 points, channel power;
                      prints the figures ``cycles_per_sample`` and ``latency_cycles``, and gives the activity for power
``test=switch``       twenty ``CLK_SEL`` switches between short sweeps in under 50,000 cycles, every phase of
                      ``clk_fwd`` measured (``core_pulse_min_ns``), traces compared after each switch; from
                      release 1.2 SWITCH_DONE and ``irq`` after each switch with SWITCH_IE set on every second,
                      a switch with SWITCH_IE at 0 then one at 1, writes naming the running source, refused writes,
                      and write-one clears at offsets around the set
``test=rbw256``       256 taps (C = 128) from the second coefficient set
``test=traces``       max hold and averaging over several sweeps
``test=cpower``       three-segment ACLR that passes and fails on each side, overlapping mask segments, an ordering error
``test=overrun``      overrun beats with each marker at point 0, mid-sweep and point 1,023, and two merged bucket ends
``test=backtoback``   back-to-back sweeps that change settings, a setting written once, no leakage across sweeps
``test=fullscale``    a full-scale bucket of 30,000 samples and a full-scale segment of 1,024 bins
``test=general``      a sweep on ``clk_b``, and the control reset alone in mid-sweep
``test=resets``       the core reset alone in mid-sweep, accesses in the first cycle after each reset and around the
                      end of the SLVERR window, and the core reset at several offsets around a coefficient write;
                      from release 1.2 switches and clears in core reset and a second write while a stopped
                      source holds the switch
``test=hostread``     host trace reads at every offset of the read-modify-write, and SRAM window accesses in a sweep
``test=events``       every interrupt and its enable, LATE, POINTS_LOST, varied bucket lengths, full segment lists,
                      writes to read-only registers, control resets in mid-access, and test mode at the ports; from
                      release 1.2 control resets alone and both resets with SWITCH_DONE and SWITCH_IE set
====================  ==========================================================================================

Release 1.3's testbench patch adds the cases below to the existing runs, so the bench keeps the twelve runs that the
sign-off allows.

* With the core running, a switch to a stopped ``clk_b``. A core read, a core write and a ``CLK_SEL`` write naming
  ``clk_a`` then each end with SLVERR within a few ``clk_ctrl`` cycles and have no effect, while ``CLK_STATUS`` reads
  answer OKAY. The host procedure of the interface description (section 4.3) recovers, and a short sweep is checked
  against the model.
* The settle window, reached by stopping ``clk_b`` and restarting it at set offsets around the next access, with the
  core-clock phase monitor on.
* A ``CLK_SEL`` write naming the running source, followed by the host procedure, with no switch.
* In core reset, ``clk_b`` selected and stopped, then ``rst_core_n`` released.
* A selected source stopped while it runs alone, with a check that the other source does not start.
* A ``CLK_SEL`` write refused during an armed and during an active sweep, with the switch settled.
* The twenty-switch test, each switch made by the host procedure.

With the same patch, ``test=backtoback`` also runs the case ``handover`` after a core reset (three back-to-back sweeps
that check the video filter's carry at VBW 0x4F6F and the hand-over of a bank to a new sweep in the first cycle it is
free), as recorded in Run 029.

14. Sign-off
============

The level ``mannar_dif`` is signed off by the ``signoff`` command with the configuration ``signoff/mannar_dif.toml``,
which includes the specification's locked limits. The modes are ``cellular``, ``general`` and ``shift``, in that order,
each at the slow, typical and fast corners of the PDK. The static drop is analyzed with the feed points of section
11.3, which the configuration includes from ``signoff/mannar_dif.feeds.toml``. The block is judged as a block, so the
kit's density rules, whose TopMetal2 rule only the chip can meet, run once on each release's filled GDS in
``signoff/mannar_dif_density.toml``, and the kit's extra DRC rules in ``signoff/mannar_dif_extra.toml``. Release 1.2's
layout is the ECO of section 14.3 on release 1.1, signed off with ``signoff/mannar_dif_eco.toml``, and release 1.3's
layout is the ECO of section 14.4 on release 1.2, signed off with ``signoff/mannar_dif_eco13.toml``. Release 1.4 is a
new layout with both ECOs folded into the sources, so ``make signoff`` builds the flow's layout and runs the command on
it with ``signoff/mannar_dif.toml``, and the ECO configurations serve only the commits of releases 1.2 and 1.3. The
project's own scripts cover what the command does not measure, and run on the final layout.

=======================================  =================================================================
Target                                   Script
=======================================  =================================================================
insertion delay and skew                 ``scripts/clock/insertion.tcl``
high and low phase of ``clk_core``       ``scripts/clock/pulse.tcl``
duty-cycle distortion by stage           ``scripts/clock/distortion.tcl`` (report)
arrivals and phase by clock-gate size    ``scripts/clock/branches.tcl`` (report)
pins and outline against release 1.3     ``scripts/pins/check_pins.tcl`` and ``scripts/pins/lef_pins.py``
power window over the sweep              ``scripts/power/sweep_window.py``
setup with grounded fill, both modes     ``scripts/fill/fill_rc.tcl`` and ``scripts/fill/fill_bound.py``
floorplan, pins, macros, chains, spares  ``scripts/flow_check/check_floorplan.tcl``
scan shift through every chain           ``scripts/scan/scan_sim.py``
control outputs after reset (4-state)    ``scripts/xcheck/xcheck.py``
hold at each east output                 ``scripts/timing/east_hold.py`` (report of the sign-off's timing)
hand-off timing views                    ``scripts/handoff/check_model.tcl``
hand-off abstract and antenna figures    ``scripts/handoff/check_lef.tcl``
hand-off constraints, read back          ``scripts/handoff/check_sdc.tcl``
east window of the hand-off views        ``scripts/handoff/east_window.py``
spare map and utilization                ``scripts/handoff/spare_map.tcl``
fill against the kit's filler rules      ``scripts/fill/fill_rules.py``
base layers against a release            ``scripts/release/base_check.py``
every layer against a release's record   ``scripts/release/layer_digest.py`` and ``base_check.py``
every mask layer of an ECO against base  ``scripts/release/mask_diff.py``
wiring of an ECO's unchanged nets        ``eco/held_wires.py``
stage figures and machine of a build     ``scripts/runs/stage_figures.py`` (report)
=======================================  =================================================================

14.1 Flow margins
-----------------

The flow repairs to margins beyond the limits, because sign-off scales the extraction by 1.12 at the slow corner and
0.88 at the fast one, and detailed routes differ from the global routes that the last repair sees. The margins are
given in this table with the run that set each one.

=========================================  =============  ========================================================
Margin                                     Value          Reason
=========================================  =============  ========================================================
setup, after the tree and at global route  0.15 ns        sign-off read setup 0.19 ns worse than the flow, run 009
hold, after the tree and at global route   0.12 ns        SRAM inputs read 0.1 ns worse at sign-off, run 009
hold at the SRAM clock pins, global route  0.20 ns        detailed routes took 0.11 ns from SRAM inputs, run 010;
                                                          elsewhere it added hold cells without cause, run 034
transition, every net                      1.0 ns         a size-1 gate on a long route missed setup, run 010
ECO start, setup and hold                  0.15, 0.05 ns  a routed design below these gets an ECO round
ECO start, slew and capacitance            20% of limit   an SRAM enable at 0.544 ns in the flow signed off at
                                                          0.606 ns against 0.595 ns, run 013
=========================================  =============  ========================================================

An ECO round of the flow repairs on the extracted routes and then routes every net again from its guides, because an
incremental detailed route rewrote the clock tree's nets and left some of them open (run 010). It runs only before a
release, when the routed design misses these margins. A wire-dominated slew grows with
the square of sign-off's RC scaling, so the routed design is also held to every Liberty slew and capacitance limit
less 20%, as ``repair_design`` counts it on the extracted routes.

14.2 ECO of a release
---------------------

A change after a release is made on the release's own layout, rebuilt by make, and is signed off with a configuration of
its own (``signoff/mannar_dif_eco.toml`` for release 1.2, ``signoff/mannar_dif_eco13.toml`` for release 1.3). It holds
the same limits and modes, the patched copy's design file and testbench, and a ``[frozen]`` table whose start is the
final database of the release that it changes. It keeps the clock tree, the placement, the base layers, the pins and
their order, and the outline, and holds TopMetal1 and TopMetal2 with their vias unchanged. The frozen RTL and testbench
stay as they are. Each change is a set of patches in ``eco/NAME/``. ``make eco-source ECO=X`` copies every file that the
release's patches touch into its own folder (``build/eco/src`` for 1.2, ``build/eco13/src`` for 1.3), applies the
patches of ``eco/switch_done`` and, for release 1.3, then those of ``eco/host_port``, and writes a design file that
takes the patched files from there. The patched RTL, synthesized alone (``make eco-synth``), is the reference of the
equivalence check and the guide of the netlist change.

=====  =====================================================================================================
Step   Action
=====  =====================================================================================================
1      ``make base-check RELEASE=1.1`` compares the digests of the start's base layers with release 1.1's
       (``doc/releases``) and stops the ECO on any difference, so that new metal fits the masks already made.
       When release X is itself an ECO release, ``make layer-check RELEASE=X`` also compares every layer of the
       start, metal and fill included, with the record of the GDS that release X handed off
2      the ECO script changes the netlist on spare cells only, taking their inputs off the group's ties, and
       writes the list of changed nets
3      ``flow/eco_route.tcl`` reads the patched DEF in a scratch session, makes every other net a special net
       with its exact shapes, and routes the changed nets alone on Metal2 to Metal5, repairing antennas by
       a layer change or a group's spare diode
4      a held net that a routing violation names is released, and a new session routes it with the changed
       nets; a spare diode is joined in the same way, and its tie net is routed too
5      ``eco/splice_def.py`` joins the new wiring into the patched DEF, and ``eco/held_wires.py`` fails on
       any other net whose wiring differs from the start
6      the database, netlist, SPEF and GDS are built from that DEF, the GDS is filled as in section 11.6, and
       ``make base-check`` runs again on the ECO's own filled GDS, so that its Activ fill is the release's
=====  =====================================================================================================

The router alone rewrites its neighbours and the clock trunks, and fixed wires or ``dont_touch`` do not stop it, hence
the separate session. A net released or reconnected inside a session is not seen by that session's global router,
hence a new session for each repair. ``nets_rerouted`` of the ECO's sign-off must equal the nets that the route lists
(``rerouted_nets.txt``): the script's nets, the held nets released and the tie nets of the spare diodes used.
``make mask-diff`` compares every GDS layer of the ECO with its base and fails unless only Metal1 to Metal5 and Via1 to
Via4, fill included, differ. The base is the start for release 1.2. Release 1.3 is compared with release 1.2's record
of every layer and with the rebuilt release 1.1.

14.3 Switch-done ECO of release 1.2
-----------------------------------

Release 1.2 adds ``CLK_STATUS`` bit 2 (SWITCH_DONE), ``CLK_SEL`` bit 1 (SWITCH_IE) and the switch term of ``irq``
(interface description, section 4.1) to release 1.1's layout as a metal-only ECO. The RTL change is
``eco/switch_done/rtl.patch`` on ``axil_slave``: three registers of the control domain (a pending switch, SWITCH_DONE
and SWITCH_IE) with the reset of ``CLK_SEL``, their next-state logic, the two read words and the ``irq`` register's
input. The pending register tells a switch that a taken write started from reset release, which must never set
SWITCH_DONE. The testbench change is ``eco/switch_done/tb.patch``.

``eco/switch_done/netlist.tcl`` maps the change onto spares. It taps 17 nets of release 1.1's netlist that carry terms
of the patched RTL as its synthesis forms them (the next value of ``CLK_SEL`` and the write that takes it, the
settled terms of each source, the decode of the write data, the state and the addresses, the read data terms of bits 1
and 2, and the delayed ``irq`` input), and checks each tap's driver before it is used. The three registers take the
control-clock spare flops nearest the host registers, so their clock leaves are those that the tree built for them,
and their reset is the net that resets ``CLK_SEL``. Each of the 22 gates takes the free spare of its kind nearest the
cells that it connects to. Three existing pins move to new nets: the read data inputs of bits 1 and 2, and the input
of the ``irq`` register, whose hold delay cell stays in front of the new gates.

The gates are chosen from the group's kinds, and the spare flop's inverted output saves an inverter on every
register. A multiplexer with its select on one of its data inputs serves as an AND or an OR, so no tie cell is taken.

=============================  ======  ======================================================================
Spare kind                     Used    Function
=============================  ======  ======================================================================
``sg13g2_dfrbp_1`` (control)   3       pending switch, SWITCH_DONE, SWITCH_IE
``sg13g2_nand2_1``             4       settled, pending next state, write-one-clear decode (two)
``sg13g2_nor2_1``              5       write with full strobes, clear decode, SWITCH_DONE next state, read
                                       terms of bits 1 and 2
``sg13g2_mux2_1``              4       pending hold, set, SWITCH_IE next state, read term of bit 2
``sg13g2_a21oi_1``             4       SWITCH_DONE hold, ``irq`` next state, read data of bits 1 and 2
``sg13g2_xor2_1``              1       switch start, from the next and present ``CLK_SEL``
``sg13g2_inv_2``               4       switch start, ``irq`` next state, read data terms of bits 1 and 2
``sg13g2_buf_2``               1       the DECODE state's register, which would drive 9 pins, one over the
                                       kit's limit: it takes the new gate and the scan input of the next flop
=============================  ======  ======================================================================

The three control-clock flops that the change does not use and every other spare stay free. The 26 spares come from
six groups around the host registers, 29 to 321 um from the middle of the taps, because each group holds one gate of a
kind. The change touches 60 nets: the 17 taps, the reset of ``CLK_SEL``, 29 new nets and 13 tie nets that the spares
leave. Release 1.2's route also released three held nets from routing violations, so it lists 63 (run 024).

14.4 Host-port ECO of release 1.3
---------------------------------

From release 1.1 on, a ``CLK_SEL`` write with the core out of reset is checked by the core over the bridge, and every
core-register access waits for the bridge's answer without a time-out. A write that selected a stopped source
therefore stopped the core clock, and the next core access, a second ``CLK_SEL`` write included, held the host port
until that source ran. Release 1.3 removes this hold by answering every core access with SLVERR while the switch has
not settled (interface description, section 4.2). It is a second metal-only ECO, made on release 1.2's layout with the
spares that release 1.2 left. The base layers stay those of release 1.1, and only Metal1 to Metal5 and Via1 to Via4
change.

The RTL change is ``eco/host_port/rtl.patch`` on ``axil_slave``, applied after ``eco/switch_done/rtl.patch``. In the
DECODE step, the branch that issued the bridge request for a core access now issues it only while ``switch_settled`` is
true. Otherwise it sets ``response_err``, and the state goes to the write or read response as for every local access.
``select_check`` is still loaded with ``local_select`` in that branch, so its register is unchanged. The testbench
change is ``eco/host_port/tb.patch``, applied after ``eco/switch_done/tb.patch`` (section 13).

``eco/host_port/netlist.tcl`` maps the change onto spares with the procedures of ``eco/spares.tcl`` and
``eco/map_change.tcl``, which release 1.2's script ``eco/switch_done/netlist.tcl`` now sources as well. It checks the
taps of release 1.2's netlist given in this table by name and driver before it uses them.

================  ======================  =======================  ========================================================
Tap               Net                     Driver                   Term
================  ======================  =======================  ========================================================
``request_next``  ``_077784_``            ``sg13g2_nor2_1``        a core request is issued (D of ``u_axil.ctl_req``)
``core_next``     ``_077790_``            ``sg13g2_o21ai_1``       next state is CORE_ACCESS (D of ``u_axil.state[1]``)
``write_next``    ``_077819_``            ``sg13g2_o21ai_1``       next state is WRITE_RESPONSE (D of ``u_axil.state[5]``)
``read_next``     ``_077813_``            ``sg13g2_o21ai_1``       next state is READ_RESPONSE (D of ``u_axil.state[3]``)
``error_next``    ``_007412_``            ``sg13g2_o21ai_1``       next response error (D of ``u_axil.response_err``)
``core_hold_n``   ``_077788_``            ``sg13g2_nand2b_1``      not (CORE_ACCESS and no answer from the bridge yet)
``core_n``        ``_007379_``            ``sg13g2_inv_1``         not CORE_ACCESS
``settled``       ``eco_switch_settled``  ``sg13g2_nand2_1``       the selected source runs alone, formed by a spare of
                                                                   release 1.2's ECO from the two select-and-running terms
``write``         ``ctl_write``           ``sg13g2_sdfrbpq_1``, Q  the access is a write
``write_n``       ``_077775_``            ``sg13g2_inv_1``         the access is a read
================  ======================  =======================  ========================================================

The change takes twelve gates and no flop. Each gate is given in this table with the spare that the script took on
release 1.2's final database and its distance from the middle of the taps. ``unsettled`` below is the buffered
``unsettled_drive``. No cell is added, moved or resized.

=====================  ===================  ====================  =============  ============================================
Gate                   Cell                 Spare                 Distance (um)  Function
=====================  ===================  ====================  =============  ============================================
``request_n``          ``sg13g2_inv_2``     ``spare_g076_inv1``   232            NOT ``request_next``
``unsettled_access``   ``sg13g2_nor2_1``    ``spare_g075_nor``    395            ``request_next`` AND NOT ``settled``
``unsettled_drive``    ``sg13g2_buf_2``     ``spare_g075_buf``    387            buffer of ``unsettled_access``
``request_gated``      ``sg13g2_nor2_1``    ``spare_g069_nor``    421            ``request_next`` AND NOT ``unsettled``, to D
                                                                                 of ``ctl_req``
``request_settled_n``  ``sg13g2_nand2_1``   ``spare_g070_nand``   293            NOT (``request_next`` AND ``settled``)
``core_gated``         ``sg13g2_nand2_1``   ``spare_g069_nand``   424            (``request_next`` AND ``settled``) OR NOT
                                                                                 ``core_hold_n``, to D of ``state[1]``
``write_gated_n``      ``sg13g2_a21oi_1``   ``spare_g070_ao``     285            NOT (``unsettled`` AND ``write`` OR
                                                                                 ``write_next``)
``write_gated``        ``sg13g2_inv_2``     ``spare_g070_inv1``   284            to D of ``state[5]``
``read_gated_n``       ``sg13g2_a21oi_1``   ``spare_g075_ao``     389            NOT (``unsettled`` AND ``write_n`` OR
                                                                                 ``read_next``)
``read_gated``         ``sg13g2_inv_2``     ``spare_g076_inv0``   236            to D of ``state[3]``
``error_gated_n``      ``sg13g2_a21oi_1``   ``spare_g069_ao``     415            NOT (``unsettled`` AND ``core_n`` OR
                                                                                 ``error_next``)
``error_gated``        ``sg13g2_inv_2``     ``spare_g070_inv0``   287            to D of ``response_err``
=====================  ===================  ====================  =============  ============================================

Each register's next state is its old one with the unsettled term added or removed, in exactly the form that synthesis
of the patched RTL gives for every register value, the unreachable codes of the one-hot state included, because the
equivalence check compares next states register by register and ignores reachability. A first mapping with
multiplexers was right in every reachable state and failed that check on four registers (run 028). The D pins of the
five registers move to the new nets, and ``core_next`` is left without a load. The synchronized core reset
(``u_ctrl_core_reset``) keeps every load it has in the bridge and the slave, because the gated terms are taken at the
registers' D pins. The unsettled term reaches gates up to 500 um apart, and from a ``sg13g2_nor2_1`` it broke the slew
limit (run 028), so a spare buffer drives it. The taps' fanouts stay within the kit's limit of 8, which ``ctl_write``
reaches.

Spare gates that a clock net crosses on Metal1 or Metal2 are left out, because the held-net route never releases a
clock net and such a spare can be left without pin access. On release 1.2's database this leaves out 111 spares, among
them ``spare_g070_mux``, whose input a clock wire shorted in run 028.

The three control-clock groups that release 1.2 used (g076, g077 and g082) have no free NAND, NOR, multiplexer or
AND-OR gate left. On run 024's database their free gates are two inverters, two XORs and two buffers, so the gates
come from the nearest groups, as release 1.2's did. The change lists 30 nets: the ten taps, twelve new nets and the
eight tie nets that the spares leave. Its cost to scan test is given in the integration notes (section 6).

The start is release 1.2's layout, rebuilt by make from release 1.2's chain, release 1.1's flow followed by release
1.2's ECO. It must have release 1.1's base-layer digests and equal release 1.2 on every layer. The record of release 1.2
(``doc/releases/1.2.layers``) holds the digests of all 42 layers of the GDS that run 024 handed off, identified by its
file SHA-256 (``e581da1b…``), and ``make layer-check RELEASE=1.2`` compares a GDS with it. ``make layer-check-fault``
moves one Metal3 shape in a copy of the start and passes only when that check fails on Metal3 alone. The ECO stage runs
the base check and the layer check on the start, and the base check on the ECO's own filled GDS. ``make mask-diff`` then
compares release 1.3 with release 1.2's record and with the rebuilt release 1.1, and the hand-off's spare map marks each
used spare with the release whose ECO used it (1.2 or 1.3).

``signoff/mannar_dif_eco13.toml`` names the design file and testbench with both patches, takes their synthesis as the
reference of the equivalence check, and starts ``[frozen]`` from release 1.2's final database
(``build/eco/layout/eco.odb``). It keeps the clock tree, the placement, the base layers, the pins, their order and the
outline, with TopVia1 to TopMetal2 unchanged, and its goal ``nets_rerouted`` equals the route's list. In the release run (run 030) the route listed 32 nets: the script's 30, the held net
``u_cpower.delay_bwcorr[30]`` released from four Metal2 shorts, and the tie net of ``spare_g076_diode``, which repaired
the antenna of ``eco_read_gated``. It took three sessions, 24 s of routing in the last, and left the worst slack of
release 1.2 unchanged (setup +0.254 ns, hold +0.093 ns).

14.5 Power window and target
----------------------------

The sign-off's power check and its static drop use the activity of the workload run over the sweep alone, from
116,190 to 184,690 ns (``[power]`` of ``signoff/mannar_dif.common.toml``). The run holds one sweep of 2,048 beats at
the widest RBW, from its first west beat at 116,562 ns to its SWEEP_DONE interrupt at 184,329 ns, between host writes
before it and the read-back of all 1,024 trace points after it, which take about nine tenths of the 695 us. An
average over the whole run is therefore not the power of a sustained sweep. The window ends at the interrupt rather
than at the last east beat, because the sweep stays active until its channel-power verdict pass ends, 958 ns later.
Its margin of 300 to 800 ns at each end covers the 21-cycle pipeline and keeps the idle time near 1% of the window.
``make power-window`` runs the testbench's workload on the RTL under a top that watches the ports, and fails
when the configured window misses either margin.

Release 1.3's power, measured again over the window on its own layout (run 033), is 63.42 mW at the typical corner,
against the 43.69 mW of the whole run. The target of release 1.4 is at most 85% of it, 53.907 mW, a goal on
``power_mw`` in ``signoff/mannar_dif.toml``. ``make power-estimate`` gives the windowed figure of a placed or
globally routed database before a full run, from a zero-delay simulation of its netlist priced by ``report_power``;
on release 1.3's placed database it came within 0.3% of the signed-off figure.

Release 1.4's clock gates (section 2.4) take the power over the window to 41.04 mW, 64.7% of release 1.3's. The
sign-off's parts of both releases over the window are given in this table, in mW at the typical corner.

==============  ======================  ======================
Part            Release 1.3 (run 033)   Release 1.4 (run 045)
==============  ======================  ======================
clock           14.518                  10.339
sequential      30.026                  13.476
combinational   8.824                   7.179
macro           10.052                  10.048
internal        45.594                  28.273
switching       17.810                  12.755
leakage         0.016                   0.015
total           63.420                  41.042
==============  ======================  ======================

Release 1.5, with its third result bank and the buffers at the SRAM outputs, draws 41.70 mW over the window (run 048).

The flops' internal power at their clock pins, nearly all of release 1.3's sequential part, falls to less than half,
since 6,066 of the core's flops see a clock edge only when they load. The tree's own part falls with the load that
the gates take off it. The SRAMs' part is unchanged, because their enables were not worked on.
