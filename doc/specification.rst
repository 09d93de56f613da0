===========================
Gomphrena-RBF Specification
===========================

1 Design
========

Gomphrena-RBF is the 64-channel receive beamformer of the ultrasound
front-end ASIC. It takes 12-bit I/Q baseband from the chip's demodulators,
forms two receive lines for each transmit by delay-and-sum with a phase
rotation per channel and pixel, and scales each output sample by a Wiener
gain computed from the aperture statistics. It is built in IHP SG13G2 for a
core clock of 117.5 MHz.

This document specifies releases 1.0 to 1.5. Release 1.1 adds a
programmable floor under the gain (section 19), release 1.2 builds it with
four lanes (section 20), release 1.3 adds spare cells to that grade and
the ``FLOOR`` status bit in metal only (section 21), release 1.4 is a
derivative of release 1.3 with 256 samples of history a channel (section
22), and release 1.5 is a low-power revision of release 1.3 with the same
function at every port (section 23). A rule without a release named
applies to all, except that section 22 replaces the history, lag range,
descriptor and ``ID`` of release 1.3 for the derivative.

The design has two levels, listed below. Partition ``u_partN`` handles
channels 16N to 16N+15. The four partitions share one abstract, one GDS and
one set of timing models, and all are placed in orientation R0.

=======================  =================  ==================================
Level                    Module             Instances
=======================  =================  ==================================
Top                      ``gomphrena_rbf``  one
Channel-group partition  ``rbf_partition``  ``u_part0`` to ``u_part3``, west
                                            to east
=======================  =================  ==================================

The block contains 20 two-port SRAMs, listed below. Port A of each macro
writes and port B reads, both on the core clock, with ``A_DLY`` and
``B_DLY`` tied to 1 and the BIST inputs tied to 0.

==================  ==================================  =====  ==============================
Wrapper             Macro                               Count  Contents
==================  ==================================  =====  ==============================
``sample_bank``     RM_IHPSG13_2P_512x32_c2_bm_bist     16     four channels of 128-sample
                                                               history each
``param_bank``      RM_IHPSG13_2P_256x16_c2_bm_bist     4      delay parameters of 32
                                                               channel-lines, two halves
==================  ==================================  =====  ==============================

1.1 Lanes
---------

The one design parameter is ``LANES``, the number of rotator lanes in a
partition. It is set for the whole build by the package ``rbf_pkg`` (define
``RBF_LANES``, default 2), so that no level overrides a parameter of the
hardened partition. A pixel slot takes 16/``LANES`` cycles, so the built
value gives one output every eight cycles, and 2 to 4 lanes are accepted at
that interval of 16/``LANES`` cycles. The RTL also elaborates at 4, with
one output every four cycles, and is simulated there by a second
testbench. A value of 3 is rejected at elaboration, because it would need 16/3 cycles a slot and an
uneven map of four banks onto three lanes.

The first synthesis measured the partition at 36,651 cells at ``LANES`` = 4,
against the estimate of 19,000. The exact path tracking (seven decision
stages for each of eight channel-lines in each bank) and the rotator lanes
hold most of it. ``LANES`` = 2 comes nearest the planned size and is
therefore the built value, at half the planned output rate: the partition
measured 29,410 cells and the top 12,697 against 13,000 (run r17).

1.2 Size estimates
------------------

The size figures in this document are estimates until synthesis and
placement measure them: 19,000 cells in each partition and 13,000 in the
top, which is 89,000 placed and 32,000 unique cells. The measured cell
counts, utilizations, die size and timing are kept in the run records
(``runs/``) and in the README. Figures below that rest on these estimates
are marked as estimates.

2 Clocks and modes
==================

The block has two clocks, listed below. Both enter at the south-west corner
beside the chip's clock generator.

=============  ===========  ======================  =============  ==========================
Clock          Port         Functional period       Shift period   Domain
=============  ===========  ======================  =============  ==========================
Core           ``clk``      8.5106 ns (117.5 MHz)   40 ns          everything except the
                                                                   register file
Configuration  ``cfg_clk``  17.0212 ns (58.75 MHz)  40 ns          AXI4-Lite slave and
                                                                   register file
=============  ===========  ======================  =============  ==========================

``cfg_clk`` is a synchronous half-rate copy of ``clk`` from the chip's clock
generator. Its rising edges coincide at the pins with the even-numbered
rising edges of ``clk``. No clock is asynchronous. All paths between the two
domains are ordinary timed paths and carry no synchronizer.

The two modes are listed below. Both are held by case analysis in the
constraints (Timing constraints).

=========  ===========  =============  =========================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  =========================================
func       0            0              operation at 117.5 MHz and 58.75 MHz
shift      1            1              scan shift, both clocks at 25 MHz in phase
=========  ===========  =============  =========================================

3 Resets
========

Each clock domain has one active-low reset, ``rst_n`` for the core and
``cfg_rst_n`` for the register file. Each is synchronized to its own clock by
``reset_sync``, a chain of two plain flops through which assertion and
release both pass. No flop in the design uses an asynchronous clear or set.
Every flop that needs a reset takes it through its D input from the
synchronized reset of its own domain, and datapath registers that need none
have none. A reset of one domain therefore changes that domain's flops only
at its own clock edges, and the paths between the domains stay valid timed
paths while either domain is in reset. With ``test_mode`` high the
synchronizer output is replaced by the pin.

The synchronized core reset ``rst_core_n`` drives the top's core logic and
each partition's ``rst_n`` port. The partition registers it once more, with
the same test bypass, before use. The cfg domain also registers
``rst_core_n`` at each ``cfg_clk`` edge into ``core_in_reset``, which is
read as ``STATUS.CORE_RESET``.

The edges at which each reset acts are given below for a pin that changes
synchronously with its clock, as the testbench drives it. An asynchronous
change of a pin may take effect one edge later. For the core, ``a`` is the
first cycle with ``rst_n`` low at the pin and ``r`` the first cycle with it
high again. For the cfg domain, ``A`` and ``R`` are the same in ``cfg_clk``
cycles.

======================  ===============================================
Logic                   In reset at the rising edges
======================  ===============================================
Top, core domain        ``clk`` edges a+3 to r+2
Partitions              ``clk`` edges a+4 to r+3
``core_in_reset`` = 1   the ``cfg_clk`` edges among ``clk`` edges a+3 to r+2
Top, cfg domain         ``cfg_clk`` edges A+3 to R+2
======================  ===============================================

Both clocks must run while either reset is asserted, because all resets act
through the flops' D inputs.

3.1 Minimum lengths
-------------------

The minimum length of each reset is given below. The resets can be asserted
together at these lengths in any order and overlap.

=============  ===================================  =================================
Reset          Minimum length at the pin            Reason
=============  ===================================  =================================
``rst_n``      2 ``clk`` cycles when driven from    two clean samples of the pin, so
               ``clk``, 3 when asynchronous to it   that ``rst_core_n`` spans a
                                                    ``cfg_clk`` edge
``cfg_rst_n``  2 ``cfg_clk`` cycles (4 ``clk``)     one clean sample of the pin at a
                                                    ``cfg_clk`` edge
=============  ===================================  =================================

No pipeline or handshake needs a longer reset. The sample banks are cleared
after the core reset ends (section 5), and pixels in flight are discarded
because the reset clears the valid bits of the pipeline.

3.2 What each reset clears
--------------------------

The table below lists the state that each reset clears and the state that
it leaves.

=============  ==============================================  ==================================
Reset          Clears                                          Leaves
=============  ==============================================  ==================================
Core alone     sample writer framing and sample count (the     ``PIXELS``, ``TX_PERIOD``,
               bank clear follows), generator state, lane      ``PHASE_STEP``, ``OUT_SHIFT``,
               and accumulator pipelines, the line sequencer   ``GAIN_FLOOR`` (release 1.1), the
               (frame lock, descriptor count, sets, loading    AXI read path, parameter bank
               half, transmit and pair indices), ``STATUS``    contents (the sets in them are
               sticky bits, ``desc_ready`` and ``out_valid``.  dropped)
               Through ``core_in_reset`` it clears
               ``CTRL.ENABLE`` and holds off AXI writes.
Cfg alone      ``CTRL``, ``PIXELS``, ``TX_PERIOD``,            all core-domain state,
               ``PHASE_STEP``, ``OUT_SHIFT``, ``GAIN_FLOOR``   ``STATUS`` sticky bits,
               (release 1.1) and the AXI4-Lite slave,          ``DESC_COUNT``, ``PAIR_COUNT``,
               including a response still pending after its    the pixels whose pixel frames
               first reset edge (Interface, section 9). The    precede the stop frame, which are
               sequencer then stops at its next frame          output with the K, the shift and
               decision, as for a write of ``ENABLE`` = 0.     the floor of their pair
Both           everything above. The block then behaves as     SRAM contents other than the
               after power-up.                                 sample banks
=============  ==============================================  ==================================

After a core reset alone, ``desc_ready`` stays low until the host writes
``ENABLE`` = 1 again, and the sequencer then starts from set 0 with
``DESC_COUNT`` at 0. A sender that was part-way through a set must then
restart at descriptor 0 of set 0. Because the stream is ignored for 512
cycles after the release, no frame decision can occur before the cfg domain
has cleared ``ENABLE``, even at the minimum reset length. After a cfg reset
alone the host must program ``PIXELS``, ``TX_PERIOD``, ``PHASE_STEP``,
``OUT_SHIFT`` and, in release 1.1, ``GAIN_FLOOR`` again and then enable the
sequencer. The sequencer's copies of the shift and the floor have no reset,
and a pair that starts after either reset takes both from the registers.
The port-level outcome of each reset is given in Interface, section 9.

4 Data flow and units
=====================

Each partition takes its 96-bit sample stream on the north edge. The sample
writer frames the beats and writes each one into all four sample banks. For
each pixel, a delay-and-phase generator per bank steps the focusing delay of
each of its eight channel-lines and reads the sample at that delay. The
rotator lanes rotate each sample by its residual phase and form its squared
magnitude, and the accumulator sums them over the 16 channels into the
partition's partial sum and partial power. The top adds the four partial
results, smooths them along each line, forms the Wiener gain, scales the
current pixel's sum by it and drives the output. The line sequencer in the
top loads each line pair's delay parameters from the descriptor port into
the parameter banks while the previous pair runs.

The partition contains the units listed below, one module per file.

===========================  ==========  ===============================================
Unit                         Count       Function
===========================  ==========  ===============================================
``sample_writer``            1           frames the stream and writes the sample banks
``sample_bank``              4           512x32 wrapper. Bank b holds channels b, b+4,
                                         b+8 and b+12
``delay_phase_gen``          4           one per bank, eight channel-lines each. Steps
                                         the exact path, forms the read address and the
                                         residual phase
``param_bank``               1           256x16 wrapper. Delay parameters of 32
                                         channel-lines for two line pairs
``rotator_lane``             ``LANES``   phase table, complex multiply, squared magnitude
``partial_accumulator``      1           partial sum and partial power for each pixel
===========================  ==========  ===============================================

The top contains the units listed below.

=======================  ================================================================
Unit                     Function
=======================  ================================================================
``axi_regfile``          AXI4-Lite slave and register file, on ``cfg_clk``
``line_sequencer``       frame lock, transmit schedule, descriptor loading, pixel schedule
``partial_combiner``     sum of the four partial sums and of the four partial powers
``axial_smoother``       sum over the current and two previous pixels of each line
``wiener_gain``          two squarers, a pipelined divider, the floor in release 1.1
``output_scaler``        scaling, rounding, saturation and the output register
``reset_sync``           reset synchronizer wrapper, used at both levels
``clock_gate``           wrapper of sg13g2_slgcp_1, used at both levels
=======================  ================================================================

Distances are counted in samples of path. One sample of path is the distance
sound travels in one sample period, 104.85 um at 1540 m/s and a sample rate
of 14.6875 MHz (117.5 MHz over 8). A frame is one sample period of 8 core
cycles. The pixel spacing along a line is h = 2/``LANES`` samples of path,
which is 0.5 (52.4 um of depth) at ``LANES`` = 4 with one pixel a frame, and
1.0 (104.85 um) at ``LANES`` = 2 with one pixel every two frames. A pixel
takes 4/``LANES`` frames.

5 Sample framing and history
============================

A sample period arrives on each stream as a burst of four consecutive valid
beats followed by idle cycles, normally one burst every 8 cycles. The
spacing that the port requires is given in Interface, section 3. Beat k
carries channels 4k to 4k+3 of the partition, and channel 4k+j lies in bits
[24j+23:24j] as {Q[11:0], I[11:0]}, both two's complement.

The writer takes the first valid beat after an idle cycle as beat 0. Beats
after the fourth of a burst are dropped. A burst that ends with other than
four beats pulses ``stat_burst`` once, at its end, which sets
``STATUS.BURST``. A missing beat leaves its words unwritten, and those
channels then read a sample 128 periods old for that slot. Framing on the idle
cycle recovers from a lost beat or a reset in mid-burst at the next burst.

Beat k writes one word into each bank. In bank b it writes channel 4k+b,
as {8'b0, Q[11:0], I[11:0]}, at address {k[1:0], s[6:0]}, where the sample
index s is the count of framed bursts since the bank clear, modulo 128. Each
bank therefore holds four channels (slots 0 to 3) with 128 samples of
history each. A beat at the partition's ``smp_`` port in cycle c is written
at edge c+3, and the partition reports the cycle in which it writes beat 0
on ``stat_frame``.

After a core reset the writer writes zero into all 512 words of all four banks
(512 cycles) and ignores the stream meanwhile, so that no output depends on
uninitialized memory. The window in which framing resumes is given in
Interface, section 11. Port B of a bank never reads the word that port A
writes in the same cycle, for any lag in range. An assertion in
``sample_bank`` checks this in all simulations.

6 Descriptors
=============

Each channel-line has one 64-bit descriptor with the fields below.
Fractional fields are fixed point with 6 fraction bits, in samples of path.

=======  ==========  ===================================  =========================================
Bits     Field       Format                               Meaning
=======  ==========  ===================================  =========================================
15:0     ``R0``      unsigned, 6 fraction bits            receive path at pixel 0, 0 to 1023.984
32:16    ``B``       two's complement, 6 fraction bits    u . (P0 - X), within the path rule below
45:33    ``LAG0``    unsigned, 6 fraction bits            lag at pixel 0, 0 to 127.984 samples
57:46    ``PHASE0``  unsigned, turns x 4096               phase offset of the channel-line
63:58    reserved                                         written 0, ignored
=======  ==========  ===================================  =========================================

Here X is the element position, P0 the position of pixel 0 of the line and
u the unit vector along the line, all in samples of path. Pixel p lies at
P0 + p h u, which gives the squared receive path R(p)^2 = R0^2 + 2 h B p +
h^2 p^2. ``LAG0`` is the age, in samples, of the sample that pixel 0 needs,
counted back from the sample index of pixel 0's frame.

Every channel-line must keep the path rule over the pixels of its pair:
R(p) >= 2 samples for every p, and \|R(p+1) - R(p)\| < 127/64 sample between
neighbouring pixels. The decision stages of section 7 then track R exactly,
and R stays positive through every stage. For a real array the rule holds
when every pixel of a line lies at least 2 samples of path (0.21 mm) from
every element, because then \|B\| <= R0 and R moves by at most h in one
pixel. Synthetic descriptors with \|B\| > R0 are legal as long as they keep
the rule for the ``PIXELS`` of the pair. With B > R0 the path grows faster
than hp, so the lag falls along the line and can become negative (sections
7 and 10). A descriptor that breaks the rule gives lags that the
specification does not define, and an assertion in the generator reports
R64 below 128 in simulation.

A set holds the 128 descriptors of one line pair, in order. Descriptor i is
channel i/2, line i mod 2, and goes to partition i/32. The sequencer writes
it there as four 16-bit words, word w being bits [16w+15:16w], at the
parameter address below.

========  ==================  ===========================================
Bits      Field               Values
========  ==================  ===========================================
7         half                half being loaded (0 or 1)
6:3       channel mod 16      channel within the partition
2         line                0 or 1
1:0       w                   word of the descriptor
========  ==================  ===========================================

7 Delay tracking and phase
==========================

The generator tracks the exact receive path of each channel-line, not a
polynomial fit of its delay. The arithmetic below is bit-exact, and the
reference model computes exactly the same integers. Paths are held in
1/64 sample (``R64``, ``T64``, ``LAG64``) and squared paths in 1/4096
sample^2. ``R0``, ``B`` and ``LAG0`` are the descriptor's integers in 1/64
sample. With H64 = 64h (32 or 64) and H2 = 4096h^2 (1024 or 4096), the state
of a channel-line is loaded at the start of a pair and stepped after each
pixel as follows::

    load:      R64 = R0    T64 = LAG0 + R0    E = 0
               DELTA = 2*H64*B + H2

    pixel p uses R64 and T64, then:
               E = E + DELTA
               DELTA = DELTA + 2*H2
               T64 = T64 + H64
               for D in 64, 32, 16, 8, 4, 2, 1:
                   if   E >= 2*R64*D + D*D:  E = E - (2*R64*D + D*D)   R64 = R64 + D
                   elif E < 0:               E = E + (2*R64*D - D*D)   R64 = R64 - D

Each stage uses the value of ``R64`` before that stage. The state keeps
E = S12(p) - R64^2 with S12(p) = R0^2 + 2 H64 B p + H2 p^2, which is
(64 R(p))^2, and R64 = isqrt(S12(p)) exactly. Seven stages suffice because
the path rule of section 6 keeps the change of R64 from one pixel to the
next within -127 to +127, which the stages reach. A stage steps down only
when every wider stage has stepped down before it, so stage D steps down
only when R64 falls by 129 - 2D or more. The narrow stages therefore step
down only on paths that fall by nearly 2 samples a pixel, which needs
\|B\| > R0 at either lane count. The generator may pipeline the stages
across the eight cycles between two updates of one channel-line.

The lag and the read address follow from the state::

    LAG64 = clamp(T64 - R64, 128, 64*LAGMAX)
    NLAG  = (LAG64 + 32) >> 6
    read address = {slot, (s - NLAG) mod 128}

LAGMAX is 125 at ``LANES`` = 2 and 126 at ``LANES`` = 4. The clamp compares
the signed difference, so a negative T64 - R64 gives ``LAG64`` = 128. A
clamp pulses ``stat_clamp``, which sets ``STATUS.CLAMP``. The lag is
T64 - R64 because the frame of pixel p reads a sample index 2hp newer than
pixel 0's, while the transmit path has grown by hp and the receive path by
R(p) - R0. The reference model holds the lag error against the exact
geometry under 1/16 sample over the whole depth, for the outermost elements
and for steered lines.

The residual phase and the table index follow from the clamped lag and K,
the ``PHASE_STEP`` (turns per sample x 65536) that the sequencer latched at
enabling. Every read of a pair uses the same K (section 11.2)::

    PK  = ((K * LAG64) >> 10) mod 4096
    PHI = (PHASE0 - PK) mod 4096
    IDX = ((PHI + 8) >> 4) mod 256
    COS[IDX] = round(511 * cos(2*pi*IDX/256))
    SIN[IDX] = round(511 * sin(2*pi*IDX/256))

Rounding of the tables is half away from zero, and both tables are signed
10-bit.

7.1 Lag range and margin
------------------------

The lag limits follow from the order of writes and reads within a frame.
With beat 0 of sample s at ``smp0`` in cycle c and a partition whose bursts
come d cycles later (-2 <= d <= 5), slot k of sample s is written at edge
c+d+3+k. At ``LANES`` = 2 lane j serves banks 2j and 2j+1 in turns of four
cycles, the even bank first, and bank b reads slot k of line l at edge
c+10+8l+4(b mod 2)+k. At ``LANES`` = 4 lane b serves bank b, and the pixel
frame reads slot k of line 0 at edge c+10+k and of line 1 at c+14+k. A lag
of L reads sample s-L, which is the same word as sample s+128-L.

The table below gives the margin at each limit, in cycles between a read
and the nearest write of the same word.

===========  ========  ========================================  ===========================
``LANES``    Lag       Nearest write of the word read            Margin
===========  ========  ========================================  ===========================
2            2         sample s-2, written at c+d-13+k           23+8l+4(b mod 2)-d >= 18
                                                                 cycles before
2            125       sample s+3, written at c+d+27+k           9+d-4(b mod 2) >= 3 cycles
                                                                 after the line 1 read
2            126       sample s+2, written at c+d+19+k           fails
4            2         sample s-2, written at c+d-13+k           23-d >= 18 cycles before
4            126       sample s+2, written at c+d+19+k           5+d >= 3 cycles after the
                                                                 line 1 read
4            127       sample s+1, written at c+d+11+k           between the line 0 and
                                                                 line 1 reads at d = 0, so
                                                                 it fails
===========  ========  ========================================  ===========================

The frame's reads run 8 cycles longer at two lanes than at four, so the
upper limit is one sample lower. The lower limit is a margin rather than a
need of the write order, since a lag of 0 would still read a word written 2
cycles earlier at d = 5.

8 Rotation and partial sums
===========================

At ``LANES`` = 4 lane b serves bank b and rotates one sample a cycle. For
the word (I, Q) read for a channel-line, the lane forms::

    IR  = (I*COS - Q*SIN + 256) >>> 9
    QR  = (I*SIN + Q*COS + 256) >>> 9
    POW = I*I + Q*Q

The shift is arithmetic (floor), and ``POW`` uses the raw sample. The
accumulator adds the 16 channels of one pixel and line into ``psum_i`` = sum
IR, ``psum_q`` = sum QR and ``psum_pow`` = sum POW.

9 Combination, smoothing, gain and scaling
==========================================

For each pixel p of line l the top forms S_I and S_Q, the sums of the four
``psum_i`` and ``psum_q``, and P, the sum of the four ``psum_pow``. The
smoother sums S and P over the current pixel and the two previous pixels of
the same line in the pair. The window is causal, because a centred window
would wait one more pixel and break the latency limit. The history is
cleared at the start of each pair, and the window holds n = min(p+1, 3)
pixels. The gain and the output are then::

    S3_I, S3_Q, P3 = sums of S_I, S_Q, P over the window
    A  = S3_I^2 + S3_Q^2
    D  = 63*A + 64*n*P3
    G  = 0                               if D = 0
         min(255, floor(16384*A / D))    otherwise
    G' = max(G, F)
    out_i    = sat16((S_I*G' + 2^(7+k)) >>> (8+k))
    out_q    = sat16((S_Q*G' + 2^(7+k)) >>> (8+k))
    out_gain = G'
    out_line = l

``sat16`` clamps to -32768 to 32767, and the output uses S of the current
pixel, not the smoothed sum. The shift k, 0 to 3, is ``OUT_SHIFT`` as the
sequencer takes it at the start of the pair, and every output of the pair
uses it (Interface, section 10). Each step of k halves the output scale:
k = 0 keeps the full resolution for weak echoes, and at k = 3 no sum in
range is clamped (section 10). An output whose I or Q is clamped sets
``STATUS.SATURATE``.

F is the gain floor, 0 to 255. In release 1.1 it is ``GAIN_FLOOR`` as the
sequencer takes it at the start of the pair, at the same edge as k, and
every output of the pair uses it. Release 1.0 has no floor, which is the
same as F = 0, and F = 0 in release 1.1 gives exactly the outputs of
release 1.0 in the same cycles. G is 0 for D = 0, so a pixel without
signal or noise gets G' = F, and no separate rule for D = 0 overrides the
maximum. A saturated quotient gives G' = 255 for every F. Neither the shift
nor the floor changes the output cycle.

With N = 64 channels, mean m = S/N and variance v = P/N - \|m\|^2, the
Wiener gain \|m\|^2/(\|m\|^2 + v/N) equals 64A/(63A + 64nP3) for a window
of n pixels, and G is that fraction times 256. The factor n keeps the gain
of a fully coherent target at 255 from pixel 0. Because the gain lies from
0 to 1, the unsaturated quotient is at most 16384/63 = 260, and G saturates
at 255. The Wiener gain drives weakly coherent regions to black, which
images show as holes in the speckle, and the floor lets the host hold a
minimum gain there.

10 Number formats and widths
============================

The table below gives the worst case of each stage and the width it needs.
Widths are two's complement where signed. The worst cases assume full-scale
samples on all channels and the largest descriptor values, with ``PIXELS``
up to 2047.

===================  ========================================  ========  ==========
Quantity             Worst case                                Signed    Bits
===================  ========================================  ========  ==========
I, Q                 -2048 to 2047                             yes       12
COS, SIN             -511 to 511                               yes       10
I*COS - Q*SIN        2048 x 722 = 1,478,656                    yes       22
IR, QR               -2888 to 2888                             yes       13
POW                  2 x 2048^2 = 2^23                         no        24
``psum_i``, ``_q``   16 x 2888 = 46,208                        yes       17 (port
                                                                         18)
``psum_pow``         16 x 2^23 = 2^27                          no        28
S_I, S_Q             4 x 46,208 = 184,832                      yes       19
P                    2^29                                      no        30
S3_I, S3_Q           3 x 184,832 = 554,496                     yes       21
P3                   3 x 2^29                                  no        31
A                    2 x 554,496^2 = 6.15e11                   no        40
D                    63 A + 192 P3 = 3.90e13                   no        46
16384 A              1.01e16                                   no        54
quotient             260 before saturation                     no        9
S_I x G' + 2^(7+k)   184,832 x 255 + 1,024 = 47,133,184        yes       27
rounded, unclamped   184,110 at k = 0, 23,014 at k = 3         yes       19
``out_i``, ``_q``    saturated                                 yes       16
``R64``              65,535 + 64 x 2047 = 196,543              no        18
``T64``              8,191 + 65,535 + 64 x 2047 = 204,734      no        18
DELTA                -8,384,384 to 25,161,600                  yes       26
E                    -8,384,384 to 25,161,600                  yes       26
T64 - R64            -32,698 to LAG0 + 2 R0 = 139,261          yes       19
``LAG64`` clamped    128 to 8,064                              no        13
K x ``LAG64``        65,535 x 8,064 = 528,474,240              no        30
PK, PHI              modulo 4096                               no        12
IDX                  modulo 256                                no        8
===================  ========================================  ========  ==========

The largest \|COS\| + \|SIN\| in the tables is 722. The bound on A uses the
two components separately. The magnitude of a
rotated sample is at most 2,893, which gives A <= 3.09e11 (39 bits), but the
widths above hold for the component bound. A port or register may be wider
than its width here. T64 - R64 is negative only for B > R0, where the path
grows faster than hp and the lag tends to LAG0 + R0 - B far along the line.
The path rule bounds B by about 2 R0 at two lanes and 4 R0 at four, so the
low end, with LAG0 = 0 and B = 65,535 after 2047 pixels, is -24,217 at two
lanes (R0 = 32,979) and -32,698 at four (R0 = 16,454). Without the rule the
least R0 of 128 would give -65,407, which 19 bits also hold. The high end
holds because R(p) >= hp - R0. The ranges of
DELTA and E are those of ``LANES`` = 2, which are the wider.

At G' = 255 the output is clamped for S_I above 32,895, 65,791 and 131,583
at k = 0, 1 and 2, or below -32,897, -65,794 and -131,588, and Q likewise.
A point target at one fifth of full scale on all 64 channels, in phase
after rotation (S_I near 37,000), is therefore clamped at k = 0 but not at
k = 1. At k = 3 the full-scale coherent sum gives 23,014,
so no output is clamped, at one eighth of the resolution of k = 0.

11 Line pairs and the transmit period
=====================================

11.1 Frames
-----------

The pixel frame is locked to ``u_part0``'s ``stat_frame``. For the burst
whose beat 0 is at ``smp0`` in cycle c, the sequencer's frame decision is
registered at edge c+5, ``seq_frame`` is at the partitions' ports in cycle
c+6, and the first bank read of the pixel frame is at edge c+10 (PHI_READ =
10). No decision is made for the frame when the partitions are in reset at
any of edges c+1 to c+3 or the top's core logic at edge c+4 or c+5.
``STATUS.ALIGN`` is set in any cycle in which the frame reports of the four
partitions differ, so a burst lost on one stream sets it as well as an
offset one. A partition whose bursts come d cycles after ``u_part0``'s,
with -2 <= d <= 5, still reads the same samples. The sequencer counts only
``u_part0``'s framed bursts and does not advance while that stream is
idle.

11.2 Enable and stop
--------------------

The sequencer samples ``CTRL.ENABLE`` at each frame decision. At the first
decision that sees it 1 (frame e, with beat 0 at ``smp0`` in cycle c), the
sequencer latches ``PIXELS``, ``TX_PERIOD`` and ``PHASE_STEP`` at edge c+5
from their values in cycle c+4, as ``OUT_SHIFT`` is taken at a pair start.
It sets its descriptor count, set index, transmit index and ``PAIR_COUNT``
to 0 and starts loading set 0. Settings written while it runs are used from
the next enabling. The latched K reaches the partitions with the first pair
start after the enabling, and every read of a pair's pixels uses the K that
came with its start (Interface, section 8). An assertion in
``rbf_partition`` checks in simulation that the partition's copy of K
changes only with a pair start. A reset and a scan shift also load it, so a
change in the cycle after a reset cycle or two cycles after a shift cycle
is exempt.

At the first decision that sees ``ENABLE`` at 0 the sequencer stops. It
issues no further pixel frames, every pixel whose pixel frame precedes the
stop frame is output on both lines, the sets loaded or being loaded are
dropped, and ``desc_ready`` goes low. ``DESC_COUNT`` and ``PAIR_COUNT`` keep
their values until the next enabling.

The half that the sequencer loads is kept through a stop, an enabling and
the stop that a cfg reset causes, and only a core reset sets it to half 0.
A run that starts again therefore loads set 0 into the half that no
partition reads, the one other than that of the last pair started, and
never into the half that a stopped pair's reads still use.

11.3 Transmit period and reload
-------------------------------

The effective transmit period, in frames, is::

    TP = max(TX_PERIOD, 66, 17 + 4*PIXELS/LANES)

Transmit n (n = 0, 1, ...) starts at frame n0 = e + (n+1) TP. The first
transmit starts one period after enabling, so that set 0 can be loaded
first. A pair that runs uses frames n0 to n0+16 to reload the generators and
computes pixel p of both lines in frame n0 + 17 + 4p/``LANES``, for p = 0 to
``PIXELS``-1. Line 0's output of a pixel comes first, then line 1's.

The reload takes 17 frames. Each partition reads its 128 parameter words in
128 consecutive cycles, starting at edge t+3 or later after ``seq_start`` in
cycle t, and the generators' state is loaded behind the reads, which passes
into a 17th frame. The reload lies in the transmit's dead time. Hiding it
would need a shadow copy of the generators' state, about 2,048 flops in each
partition, which is not built.

The floor of 66 frames follows from the descriptor load. Loading of set n+1
can start only at the start frame of pair n, because the loading half holds
set n until then. With beat 0 of that frame at ``smp0`` in cycle c, the first
handshake of the next set is in cycle c+5 at the earliest and its last in
cycle c+513 or later, 128 descriptors at one every four cycles. The set is
complete for the next start frame only when 8 TP - 8 >= 513, so a sender that
keeps up needs at least 66 frames, and the sequencer never runs a shorter
period.

11.4 Descriptor sets and underrun
---------------------------------

The sequencer counts sets 0, 1, 2 and so on, and set n belongs to transmit
n. At the start frame of transmit n, if the loading half holds the complete
set n, pair n runs with it. That half becomes current, loading moves to the
other half, ``PAIR_COUNT`` increments, and ``seq_start`` and ``seq_half``
are sent with the frame. Otherwise pair n is skipped with no output and
``STATUS.UNDERRUN`` is set. The window in which a set counts as complete is
given in Interface, section 11.

Descriptors of a set whose transmit has already started are accepted,
counted in ``DESC_COUNT`` and discarded, and loading of the next set then
continues into the same half. After an underrun of transmit n, transmit n+1
therefore uses set n+1, and the depth reference of later pairs never slips.

11.5 Descriptor flow control
----------------------------

``desc_ready`` is a register output. It is high when the core is not in
reset, the sequencer is enabled, the loading half does not hold a complete
set waiting for its start, and no handshake happened in the previous three
cycles. The port therefore accepts at most one descriptor every four cycles,
and a set takes at least 512 cycles. ``desc_ready`` rises in cycle c+5 of
the enabling frame and of a start frame that frees the loading half, and is
low from cycle c+5 of the stop frame, with beat 0 of each frame at ``smp0``
in cycle c.

12 Latency and throughput
=========================

The latency from a pixel's first bank read to its output is fixed. For the
pixel frame whose beat 0 is at ``smp0`` in cycle c, ``out_valid`` for line l
is high in exactly one cycle, given below.

===========  ================  ===================  =============================
``LANES``    First read edge   ``out_valid`` cycle  Latency (limit 32 cycles)
===========  ================  ===================  =============================
2            c+10+8l           c+42+8l              32 cycles, none spare
4            c+10+4l           c+38+4l              28 cycles, 4 spare
===========  ================  ===================  =============================

The budget is split at the partition boundary. The partition takes 16
cycles from the first read edge to ``psum_valid`` at its port (12 at
``LANES`` = 4), and the top takes 16 cycles from ``psum_valid`` at the
partition port to ``out_*`` at the top port. The stages are planned as
below. The RTL may move a stage within a level, but the two totals are
fixed.

===================================================  =========  ======
Stage                                                Level      Cycles
===================================================  =========  ======
bank read, sample captured at the macro edge         partition  2
phase table, two multiply stages, sum                partition  4
lane adder and accumulation over the slot            partition  9
partition output register                            partition  1
top input register                                   top        1
four-way add and three-sample smoothing              top        2
squarers and denominator                             top        3
divider (8 quotient bits), saturation and floor      top        7
scaling, rounding, output register                   top        3
total at ``LANES`` = 2                                          32
===================================================  =========  ======

At ``LANES`` = 4 the last read of a line comes 3 cycles after its first
instead of 7, which takes 4 cycles off the accumulation. Release 1.1 keeps
every figure of this section, because its floor is formed inside the last
divider stage (section 19.1).

Inside a pair the block outputs one sample every 8 cycles at ``LANES`` = 2
(4 at ``LANES`` = 4), alternating between the two lines. Over a whole run
the interval is 8 TP / (2 ``PIXELS``) cycles an output, because the reload
and the rest of the dead time produce no output. The table below gives
examples at ``LANES`` = 2, where TP is at least 17 + 2 ``PIXELS``.

============  ============  =====  =============================
``PIXELS``    TX_PERIOD     TP     Cycles an output over the run
============  ============  =====  =============================
256           529           529    8.27
256           640           640    10.00
48            113           113    9.42
============  ============  =====  =============================

13 Floorplan
============

The outline is 3,914.88 um by 1,960.56 um (7.68 mm2, 2.00 to 1), derived
below from the cell areas at two lanes (run r17). The four partitions sit
in a row along the north edge and the top's logic fills a strip along the
south edge. The main figures are listed below.

==============================  ===========================================
Item                            Figure
==============================  ===========================================
Outline                         3,914.88 x 1,960.56 um
Partition outline               958.56 x 1,814.40 um, 478 rows
Partition origins (x, y)        (10.08 + 978.72 N, 134.40) um
Channels between partitions     20.16 um (limit 30 um)
West and east margins           10.08 um
South strip                     33 rows, 124.74 um of cells
North margin                    11.76 um, two rows above the partitions
==============================  ===========================================

The partition origins are multiples of 0.48 um in x, so that partition pins
lie on the top's vertical tracks, and multiples of 1.68 um in y (134.40 um is
80 of them), so that the reserved Metal5 tracks run through both levels
without a break. The top's rows lie at multiples of 3.78 um from the die
origin. The north margin holds the top's input buffers for the sample
streams and the antenna diodes at the partitions' ``smp_`` pins, because no
other top-level cells can reach those pins.

The outline follows from the areas. The partition's cells after scan take
529,661 um2 and need 1,018,579 um2 at 52%. The five SRAM slots with their
halos take 704,848 um2. The partition's width is the bank (685.49 um), its
east halo (10 um) and the east column, and its height follows from the area.
The top's 267,597 um2 at 56% take a 33-row strip. The column width sets the
top's aspect, and 259.20 um gives 2.00 to 1. The partition's die area
(1.739 mm2) and the top's (7.675 mm2) are within the goals of 1.84 mm2 and
8.1 mm2.

13.1 Partition
--------------

Each lane reads two banks, so the banks are stacked in pairs that face one
band. Bank 0 is at the north end in R0 with its pins facing south, bank 1
below the band is mirrored (MX) with its pins facing north, and banks 2 and
3 repeat the pattern over the second band. All banks are flush with the
partition's west core edge. A band holds the write registers and read
capture rows of its two banks, their two generators and their lane, so
that every read path stays inside the band. A column along the east side
carries all vertical traffic, because the SRAMs block Metal1 to Metal4 and
no signal can cross a bank vertically. The writer sits at the head of the
column under the ``smp_`` pins, which span the column's east part, because
its outputs run down the column to all four banks. The parameter bank, in
R0 and flush west, sits at the south end with the accumulator beside it.
Only the ``prm_`` pins enter under the parameter bank; the ``seq_``,
``psum_`` and ``stat_`` pins enter east of it.

The width and height budgets of the partition are given below. The 512x32
macro is 685.49 um by 219.77 um and the 256x16 macro 419.95 um by 136.97 um.

===========================================  ==============
Width, west to east                          um
===========================================  ==============
core margin                                  1.92
sample bank                                  685.49
east halo                                    10.00
east column                                  259.23
core margin                                  1.92
total                                        958.56
===========================================  ==============

=============================================  ==============
Height, north to south, in 3.78 um rows        rows
=============================================  ==============
north strip                                    2
four bank slots of 61                          244
two bands of 94                                188
parameter bank slot                            39
south strip beside the south pins              5
total (1,806.84 um of core, 3.78 um margins)   478
=============================================  ==============

Each sample bank has a halo of 6 um on its pin side (pin access), 2 um on
its back and 10 um on its east side. Utilization is measured as
standard-cell area after scan insertion over the core area less the SRAMs
and their halos, and was 51.9% at the start (run r17). The writer is held
in a placement region at the column's head, sized at that utilization
(20 rows). Placement starts from seeds, with each generator spread over
its half of its band and each lane over the band's middle. The placer
still moves the units, but from the seeds it ends with every unit in one
piece. Placement padding is
not cell area. It adds 3.63 um2 (two sites) to every cell with five or more
signal pins, which is 5.7% of a scan flop (sg13g2_sdfrbpq_1, 63.5 um2).

The 512x32 bank's read access at the slow corner is 6.56 to 6.86 ns in the
kit's model, of the 8.51 ns period. After the setup uncertainty of 0.26 ns
and the flop's setup this leaves about 1.3 ns. Each SRAM output is
therefore registered at the macro edge with no logic in front of the
register. Every SRAM input is driven from a register in its bank's band.

The routed partition of run ``r28`` is shown below at 1.25 um to the
pixel. The four sample banks and the parameter bank are yellow, the signal
wires in the bands and the east column are grey, and the clock trunk up the
column with its taps into the bands is green. The ruler is 200 um long. The
picture is drawn by ``make picture LEVEL=rbf_partition
PICTURE_DIR=doc/images``.

.. image:: images/rbf_partition_routed.png
   :width: 420

13.2 Top strip
--------------

The strip is 33 rows (124.74 um) of cells above a 3.78 um margin, and the
partitions stand on the next multiple of 1.68 um above it, so that the first
and last rails can take a jogged stack. The top's cells after scan take
267,597 um2, which gives 54.9% over the strip (channels and margins
excluded); 32 rows would give 56.6%. The strip height follows from the
measured area at each synthesis.

The partial sums converge on the combiner, smoother and gain datapath at the
centre of the strip, with the line sequencer beside it. The register file
sits at the west end near the AXI4-Lite pins and the clock pins. The south
edge carries, from west to east, the clocks and resets, ``scan_en``,
``test_mode`` and the chains of ``u_part0`` and the top, the AXI4-Lite
port, the descriptor port, the output port west of the centre, and the
chains of ``u_part1`` to ``u_part3`` each beside its partition's clock pin.

Because no route can pass over the partitions, all signals between the
two halves of the strip cross its centre on Metal3 or on the free Metal5
tracks. The crossing count is estimated below.

=====================================================  =========
Signals crossing the centre eastward                   Wires
=====================================================  =========
``psum_*`` of ``u_part2`` and ``u_part3`` (66 each)    132
``stat_*`` of ``u_part2`` and ``u_part3`` (3 each)     6
shared ``seq_`` bus                                    20
shared ``prm_`` bus and two write enables              26
scan chains, ``scan_en``, ``test_mode``, ``rst_n``     11
datapath nets straddling the centre (estimate)         55
total (estimate)                                       250
=====================================================  =========

At a pitch of 0.42 um the strip holds 297 tracks on each horizontal layer,
and Metal5 loses one in four to the reserved tracks. The placed strip
routes globally with 3 tracks short at a placement density of 0.62. After
the clock tree and its repair the divider and scaler region west of the
centre runs short on Metal3 and Metal5 before detailed routing (363 tracks
in run r18), which the detailed router clears. This is open.

The middle 800 um of the routed strip of run ``r28`` is shown below at 0.5
um to the pixel, with the lowest 70 um of ``u_part1`` and ``u_part2`` and
the channel between them. The cells are blue, the signal wires faint white
and the top's clock trunk green, with its tap between the partitions' clock
pins. The ruler is 100 um long. The picture is drawn by ``make picture
LEVEL=gomphrena_rbf PICTURE_DIR=doc/images``, together with the whole top.

.. image:: images/gomphrena_rbf_strip.png
   :width: 640

13.3 Metal5 tracks
------------------

Metal5 is horizontal with a pitch of 0.42 um, and one track in four is
reserved, at y = 1.68 k um from the die origin (k = 0 to 1167 in the top and
0 to 1080 in the partition, whose origin lies on the same pattern). A row is
3.78 um, which is 9 Metal5 tracks, and the Metal1 rails therefore fall at
all four offsets from the reserved tracks (0, 0.42, 0.84 and 1.26 um) in turn. A
track is free when no Metal5 shape of the block lies within 0.31 um of its
centre line (0.10 um half width and 0.21 um spacing), or within 0.34 um for
a shape 0.39 um wide or more. Between two reserved tracks this leaves a
window of 1.68 - 2 x 0.34 = 1.00 um for wide shapes, centred at 1.68 k +
0.84 um.

A TopVia1 landing on Metal5 is 0.62 um square, and its centre must lie
between 1.68 k + 0.65 and 1.68 k + 1.03 um. Only the rails at offset 0.84 um
take a straight stack. Each stack therefore lands in the nearest window
and jogs on Metal4 to its rail, by at most 0.84 um. Where a strap ends
within that reach of a rail, as the top's north-margin stubs do, the
landing moves into the window only as far as the TopVia1 pad needs to lie
inside the strap. Every rail that a strap crosses must get its stack, and
the grid stage stops on a crossing without one.

14 Clock tree
=============

The core clock enters at the south-west corner. In the top it runs as a
balanced H-tree on Metal4 and Metal5 along the strip, first to the strip's
centre and then to the four partitions' clock pins and the strip's own
leaves. Each partition's clock pin is on its south edge below the east
column. Inside the partition a trunk runs up the east column with a branch
into each band. The path to the farthest leaf is about 3.5 mm of trunk to
``u_part3``'s pin and about 2 mm inside that partition (estimate).

The insertion delay limit of 5.1 ns at each corner is shared as below. Each
partition's insertion delay is fixed before the top's tree is built, and the
top's tree allows for it.

========================================================  ===========
Share                                                     Budget
========================================================  ===========
clock pins to the partitions' clock pins                  2.6 ns
partition clock pin to each leaf, clock gates included    2.3 ns
margin                                                    0.2 ns
limit                                                     5.1 ns
========================================================  ===========

The skew limit of 0.7 ns across every core-domain flop and SRAM clock pin is
shared as below. Leaves of two partitions differ by at most the partition
share plus the pin share, and the top's leaves lie within the partitions'
spread widened by the top share.

========================================================  ===========
Share                                                     Budget
========================================================  ===========
inside a partition, SRAM clock pins included              0.45 ns
between the four partition clock pins                     0.10 ns
between the top's leaves and the partitions' leaves       0.15 ns
limit                                                     0.70 ns
========================================================  ===========

The ``cfg_clk`` tree is built to the insertion delay of the core tree's
leaves in the top strip, within 0.2 ns, so that the paths between the
domains need neither large hold repair nor extra setup margin. The budgets
are design targets, and the measured insertion and skew are kept in the run
records.

Clock gating uses ``clock_gate`` (sg13g2_slgcp_1), whose test enable is
driven by ``scan_en``. Gates sit in front of the generators' state
registers, which change once a frame, the lane pipelines, and the top's
datapath and register file.

15 Power grid and IR drop
=========================

The partition's grid uses Metal5 and TopMetal1, with the partition's supply
pins on TopMetal1. Metal5 straps are horizontal, at most 1.00 um wide and
centred between two reserved tracks (section 13.3). They cross the SRAMs'
Metal4 supply pins, and the SRAMs' array supply is joined to VDD. The top's
grid uses TopMetal1 and TopMetal2, with TopMetal2 crossing the partitions
and joining their TopMetal1 pins. Each via stack from a grid to a rail
lands in the nearest free Metal5 window and jogs on Metal4, at both levels.

The static IR drop limit of 3% a rail is shared between the levels, because
their drops add. The shares are listed below.

=============  =========  ==========================
Level          Share      At 1.20 V nominal
=============  =========  ==========================
Partition      2.0%       24 mV
Top            1.0%       12 mV
Block          3.0%       36 mV
=============  =========  ==========================

The project's own check adds the two measured figures and fails when the sum
is over 3%.

16 Manufacturability rules
==========================

The three product rules are applied by script from the installed kit at
build time, at both levels. They only tighten the kit, so its decks stand.
The rules and their implementation are listed below. The rule report of
every routed database counts each violation and must show zero for each.

+------------------------------------------+----------------------------------------------+
| Rule                                     | Implementation                               |
+==========================================+==============================================+
| Clock nets from the pin down to the      | routing layers of non-leaf clock nets        |
| drivers of leaf nets use Metal4 and      | restricted to Metal4 and Metal5              |
| Metal5 only, apart from pin access       |                                              |
+------------------------------------------+----------------------------------------------+
| Every cell with five or more signal      | padding on the masters found by counting the |
| pins, scan flops included, gets one      | signal pins in the kit's LEF                 |
| placement site on each side              |                                              |
+------------------------------------------+----------------------------------------------+
| One Metal5 track in four is left free    | routing blockages on the tracks of section   |
| across the whole outline                 | 13.3, keep-outs of 0.31 um and 0.34 um, and  |
|                                          | no block shape (wire, strap, via landing,    |
|                                          | pin, fill or abstract obstruction) on them   |
+------------------------------------------+----------------------------------------------+

16.1 Antennas across block edges
--------------------------------

The kit's antenna rule limits a gate's cumulative metal area, over its
gate area, to 200 where no diode protects it. The router's check reads the
areas from the LEF views, which do not describe the blocks in full: the
partition's abstract carries no antenna values, and an SRAM's LEF gives
only part of the wire and gate behind each pin. A gate counts a driver's
diffusion or a diode only from the metal that joins it, and a route across
a block's edge may join them only on Metal5. A net across an edge can so
break the rule in the GDS while the router's check passes.

The strict antenna check (``make antenna-strict-all``, the last step of
``make signoff``) reads each top's whole GDS, partitions and SRAMs
included, with a run-time copy of the kit's antenna deck that counts a
diffusion at a layer only where metal up to that layer joins it to the
gate. It fails on any gate over a limit and names the cell that holds the
gate, from the top's and the partition's DEF.

Release 1.5's levels put a diode (``sg13g2_antennanp``) beside each signal
input of a partition or an SRAM that logic drives, and beside each gate of
the top that a partition's output drives (``flow/common/block_diodes.tcl``,
enabled by ``block_diode_reach`` in both levels' settings). They are placed
before the route stage's antenna repair, and again after any later repair
that adds cells, and a stage stops where such a pin has no diode within
20 um. Inputs held by a tie cell, whose tie stands beside the pin, and
clock inputs get none. The other releases have no such diodes. The strict
check's results are listed below (run r34).

==============================  ===========================  ===========================
Top                             Diodes at block pins         Nets over a limit
==============================  ===========================  ===========================
1.0, 1.1, 1.2, 1.3, 1.4         none                         0 at each
1.5 as released                 none                         4, on Metal4: 289.4, 248.4,
                                                             234.2 and 230.5
1.5                             212 a partition, 866 top     0
==============================  ===========================  ===========================

The four nets of release 1.5 as released run from a top cell into a
partition's input (``u_part0/scan_in[0]``), from a partition's output into
a top buffer (``u_part0/psum_q[1]``), and from a top buffer into both a top
buffer and a partition's input (``u_part2/seq_phase_step[3]`` and
``[8]``).

17 Scan and test
================

There are ten scan chains, shifted at 25 MHz with both clocks in phase.
Chains 2N and 2N+1 are in ``u_partN`` and chains 8 and 9 in the top. The RTL
ties the ``scan_out`` ports to 0, and scan insertion connects them. Chains
are stitched by location after the first global placement. A chain that
passes from one clock tree to another gets a lockup latch, and no chain ends
on the first stage of a synchronizer. The chain lengths are kept in the run
records.

The SRAMs are not scanned, and scan shift corrupts their contents. A core
reset after scan clears the sample banks, and the parameter banks are
written again by the next set before any pair uses them. Scan shift also
leaves pattern data in the configuration registers, ``GAIN_FLOOR`` of
release 1.1 among them, so a cfg reset must follow a test as well, or the
host must write every configuration register again. In shift mode the
clock gates pass the clock. The tester holds both reset pins high in shift,
because with ``test_mode`` high they would drive the reset trees directly.
Capture uses the shift clock, and the tester changes ``scan_en`` and
``test_mode`` only just after a rising clock edge, as the timing
constraints assume (Timing constraints, section 2).

18 Verification
===============

The reference model (``model/``) implements this specification and writes
the expected outputs of each bench run as a vector file in
``tests/cases/``. The self-checking top-level testbench, written from this
specification, checks each output against it at the cycle given in section
12. Each run is selected by name. The sign-off runs are built at the
default of ``LANES`` = 2 and are listed below.

===============  ==============================================================
Run              Content
===============  ==============================================================
``smoke``        coherent target, on-axis descriptors, two pairs of 8 pixels,
                 gain 255 at pixels 0, 1 and 2, reads of ``ID``, ``STATUS``
                 and ``PAIR_COUNT``
``workload``     noise, wide-aperture steered geometry, ``PIXELS`` 48,
                 ``TX_PERIOD`` 113 (the shortest period of 48 pixels), 16
                 pairs, descriptors always offered. Prints the figures below
                 and gives the activity for power analysis
``reset_core``   ``rst_n`` alone in mid-pair and mid-load, starting two cycles
                 before an output, which is the last to leave, accesses in the
                 first cycle after, an ``ENABLE`` write during the reset held
                 off and then taking effect, a full pair after
``reset_cfg``    ``cfg_rst_n`` alone in mid-pair, clearing ``ENABLE`` at the
                 beat 0 of a pixel frame, an AXI access in the first cycle
                 after, the sequencer stopping, reset values read back,
                 reprogramming and a full pair after. Then, with
                 ``test_mode`` high, a 4-cycle ``cfg_rst_n`` pulse with the
                 registers read back and a 4-cycle ``rst_n`` pulse with
                 ``DESC_COUNT`` and ``STATUS`` read back
``reset_min``    both resets at their minimum lengths, alone and together, as
                 the first reset from the power-up state and later at each
                 phase of the other clock, a full pair after each
``underrun``     four transmits with distinct sets, set 2 one descriptor short
                 at its start, sender always valid so that ``desc_ready``
                 throttles it
``reset70``      ``rst_n`` after 70 descriptors, starting three cycles before
                 an output, which is lost, then re-enable and the next pair
                 correct
``lag_limits``   constant lags of 1.984375, 2, 125, 125.984375 and 126 at
                 each of the 8 stream phases, with the same-address assertion.
                 The streams of ``u_part1``, ``u_part2`` and ``u_part3`` come
                 -2, 5 and 3 cycles after ``u_part0``'s, the ends of the
                 range of section 7.1, and ``ALIGN`` is set, cleared and set
                 again
``burst_reset``  core reset released in each beat of a burst, and a
                 three-beat burst
``gain_range``   on-axis sets with no phase on line 0 and 45 degrees on line
                 1, the ``unit`` pattern and then the ``mixed`` pattern, so
                 that D = 0 occurs, the quotient reaches 256 to 258 and the
                 gain takes values across 0 to 255. Then 20 pairs with the
                 ``sparse`` pattern on ``u_part0`` in blocks of 64 bursts
                 between zero blocks, so that the divider sees D below 8192.
                 ``PIXELS`` is 48 and ``TX_PERIOD`` 72, which the sequencer
                 raises to 113 frames
``near_field``   lines steered 20 to 30 degrees with pixel 0 at 2 to 3 mm, so
                 that the path to the elements on the steered side falls and
                 then rises, lines that pass 3 to 6 samples from each
                 element, so that R falls and then rises by nearly a whole
                 sample a pixel, and two synthetic sets with \|B\| > R0
                 whose paths fall by up to 126.9/64 sample a pixel or rise by
                 1.2 to 1.9 samples a pixel, so that every decision stage
                 steps both up and down
``out_shift``    the ``constant`` pattern with ``PIXELS`` 4 at the shortest
                 period: a point target at a fifth of the full-scale coherent
                 sum (S_I = 36,992), in phase on all 64 channels after
                 rotation, which clips every pixel at k = 0 and sets
                 ``SATURATE``. Then six pairs at G = 255 whose rounded I or Q
                 is 32,767, 32,768, -32,768 or -32,769, so that each clamp
                 direction sets ``SATURATE`` alone and the limits themselves
                 do not, and the point target at k = 1 without a clamp. Then
                 24 pixels at the shortest period with k = 0, 1, 2 and 3 on
                 the ``mixed`` pattern, each written while the pair before
                 runs or reloads, so that outputs that leave after the next
                 pair's start keep their own k. Last, ``SATURATE`` kept
                 through a cfg reset and cleared by a core reset, and
                 ``OUT_SHIFT`` read after power-up, after a cfg reset and
                 after a core reset
===============  ==============================================================

Release 1.1 folds the floor into three of these runs, because the sign-off
bench holds its limit of twelve runs and the extra bench does not count at
a release. ``gain_range`` sweeps F, with pixels at D = 0 included,
``out_shift`` also writes ``GAIN_FLOOR`` in the take window of a pair
(Interface, section 10), and ``reset_cfg`` resets it in mid-pair. The
other runs keep F = 0, and their vectors, the four-lane and extra runs
included, must equal those of release 1.0 but for the value that their
reads of ``ID`` expect, which ``make eco-vectors-check`` compares. Five
faults planted in the patched RTL must each fail the bench (section 19.3). The
model of release 1.1 forms G' = max(G, F) with G = 0 at D = 0, as in
section 9, and writes the vectors of release 1.1 from the patched sources.

Two more runs, ``lanes4_smoke`` and ``lanes4_near``, keep the build at
``LANES`` = 4 in use. Their testbench is built with ``RBF_LANES`` set to 4,
and the second carries one near-field set and the two synthetic sets, so
that every decision stage steps both ways at four lanes. The workload run
prints ``FIGURE output_interval_cycles`` (cycles an output from the first to
the last output of each pair, 8, goal at most 8), ``FIGURE
transmit_interval_cycles`` (over the whole run, reload included, 8 x 113 / 96
= 9.42) and ``FIGURE latency_cycles`` (first bank read to output, 32, limit
32). Every output is checked in its own cycle, so an output one cycle late
fails the run. A short four-state simulation checks that no control output
is unknown after reset, and a scan shift simulation passes a pattern through
each chain before and after one capture, with the test pins' protocol
asserted.

18.1 Stream data
----------------

Each run drives the streams with one of the patterns below. The sample of
global channel ch in burst n of a stream, counted from 0 at cycle 0 with the
bursts of every on and off segment included, is formed from the hash::

    v(c) = fmix32((seed x 0x9E3779B9 + c x 0x85EBCA6B + n x 0xC2B2AE35) mod 2^32)

where fmix32 applies ``h ^= h >> 16``, ``h *= 0x85EBCA6B``, ``h ^= h >> 13``,
``h *= 0xC2B2AE35`` and ``h ^= h >> 16``, all modulo 2^32. Fields of v are read as
12-bit two's complement, and >>> is an arithmetic shift.

============  ====================================================================
Pattern       I and Q
============  ====================================================================
``zero``      0 and 0
``noise``     I = v(ch)[11:0], Q = v(ch)[23:12]
``coherent``  I = v(0)[11:0], Q = v(0)[23:12], the same on every channel
``unit``      I = v(0)[0] - v(0)[1], Q = v(0)[12] - v(0)[13], each -1, 0 or 1
``sparse``    I = v(ch)[0] - v(ch)[1], Q = v(ch)[12] - v(ch)[13], each -1, 0 or 1
``mixed``     I = (v(0)[11:0] >>> k) + (v(ch)[11:0] >>> 1) and Q likewise from
              bits [23:12], with k = ((n >> 3) mod 8) + 1
``constant``  I = seed[11:0], Q = seed[23:12], on every channel and in every
              burst
============  ====================================================================

The ``unit`` pattern passes a rotation by table index 0 unchanged, so a
window whose pixels read the same sample gives A = 64 n P3 and a quotient of
exactly 256, and a zero sample gives D = 0. The coherent part of ``mixed``
falls by 6 dB every 8 bursts against noise of constant level, which moves
the gain from about 250 down to 0. The ``sparse`` pattern differs from
channel to channel, and with few channels carrying it the window sums stay
small, so that the low bits of the divider's remainder decide quotient bits.
The ``constant`` pattern holds one sample on a stream, with the seed's fields
read as 12-bit two's complement, so that the descriptors' phases alone set
the sums and an output can be placed exactly at a limit of sat16.


18.2 Mutants
------------

The sign-off mutant check runs the bench on mutants of the RTL, 30 drawn
over all modules and 20 more in control logic at each level. Two runs of the
same testbench, beyond the twelve that the sign-off bench may hold, form its
extra bench. They are listed below. The mutant check counts them, while a
release counts the sign-off bench alone.

=================  ============================================================
Run                Content
=================  ============================================================
``narrow_fall``    two pairs of 40 pixels on synthetic paths with \|B\| > R0,
                   about 450 samples from the element, that fall by 126.93 to
                   126.99/64 sample a pixel at the last pixel. Every
                   channel-line's R64 falls by 127 before its last pixel, which
                   is the only case in which the D = 1 stage steps down
``release_phase``  eight 2-cycle core resets released at each phase of the
                   burst, with the streams running through free window 1 of
                   Interface, section 11, and ``STATUS`` read after each.
                   All partitions frame the same first burst, so ``ALIGN``
                   stays 0. Then a ninth reset with the streams paused over
                   the window, and one pair of 8 pixels
=================  ============================================================

The survivors of the sign-off runs at ``LANES`` = 4 were the same four at
``LANES`` = 2, all at the top. Each is listed below with what covers it now.
With the extra bench the top's runs catch 28 of 30 mutants and 20 of 20 in
control logic, the two left being the proved ones, and the partition's runs
catch 30 of 30 and 20 of 20, as before.
Two of them change no output that a partition can produce and are proved
equivalent by ``make proofs``, whose self-test (``make proofs-selftest``)
drops the condition that each proof rests on and must then find a
counterexample.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - Why no run caught it
     - Covered by
   * - ``wiener_gain.sv``, line 225: ``g_step[6].saturate`` stuck at 0
     - For window sums within the bounds of section 10 the divider's own
       quotient bits are all 1 whenever A >= 64 n P3, so the flag never
       changes the gain. Only sums beyond those bounds overflow the last
       remainder.
     - Proof with the window sums bounded by 554,496: the gain of the
       design and of the mutant agree, by k-induction over the divider
       stages with their gates open. Without the bound the mutant gives 225
       where the design gives 255.
   * - ``clock_gate.sv``, line 12: clock inverted at the ``CLK`` pin of
       ``u_part2.u_accumulator.u_out_gate``
     - The partial sums load half a cycle early with the same value, and the
       combiner reads them only at the edge after ``psum_valid`` rises. No
       port of the top changes in a zero-delay simulation.
     - Proof at half-cycle steps: the partial sums of the design and of the
       mutant agree at every edge with ``psum_valid`` high, given that a
       pixel's last slot comes at most once in two cycles. Compared in every
       cycle they differ.
   * - ``delay_phase_gen.sv``, line 119: bit 25 of ``ring_err[6]`` stuck at 0
       in ``g_decision[7].trial``
     - The D = 1 stage steps down only when R64 falls by 127 in one pixel.
       ``near_field`` reaches that at the last pixel of a line alone, after
       which the stored error is not used.
     - Run ``narrow_fall``.
   * - ``rbf_partition.sv``, line 58: ``test_mode`` stuck at 1 in
       ``u_part0``'s reset select
     - ``u_part0`` leaves reset one cycle before the other partitions, and
       its bank clear ends one cycle early, inside free window 1, which the
       runs avoid.
     - Run ``release_phase``: at one release phase ``u_part0`` frames a
       burst that the others ignore, which sets ``ALIGN``.

19 Release 1.1: gain floor
==========================

Release 1.1 adds a floor F under the gain, set by the host in the register
``GAIN_FLOOR``, so that weakly coherent regions are not driven to black.
Every output of a pair uses G' = max(G, F) in place of G, in the scaling of
``out_i`` and ``out_q`` and on ``out_gain`` (section 9). The sequencer
takes F at the start of each pair as it takes ``OUT_SHIFT``, and hands it to
the gain unit with the pair's first pixel frame, as the shift is handed to
the scaler. ``ID`` reads 0x47520110 + ``LANES`` (0x47520112 as built),
where release 1.0 reads 0x47520100 + ``LANES`` (Interface, section 7). The latency stays 32 cycles and the output interval
8 cycles, and every output leaves in the cycle of section 12, because no
pipeline stage is added.

19.1 Place of the select
------------------------

G' is formed in the last stage of ``wiener_gain``, ahead of the gain
register. Bits 7:1 of the quotient are registered, and their compare with
F[7:1] runs beside the compare that resolves the last quotient bit. Bits
7:1 of G' then select between the quotient bits and F[7:1], and never
depend on the last bit. When the upper bits are equal, bit 0 of G' is the
last quotient bit ORed with F[0], so the last bit reaches only bit 0,
through an AND-OR term after its compare. The cases D = 0 (G' = F) and a
saturated quotient (G' = 255) are selected first, as in release 1.0.
Synthesis may merge these terms with the compare, so the measured slack at
the gain register's bit 0 at the slow corner, on sign-off parasitics, is
the acceptance figure of the select.

The select cannot go in front of the scaler. There the gain goes straight
from the gain register into two 20 x 9 multipliers, whose endpoint
(``product_i``) was among the top's worst paths at about +0.6 ns of slack
in release 1.0. An 8-bit compare and select takes 1.3 to 1.7 ns at the slow
corner, and the latency at two lanes has no spare cycle for a stage of its
own. The scaler is therefore unchanged.

19.2 Registers added
--------------------

The release adds the registers below, 24 flops in all.

==================  ==================  =====  ===========================================
Unit                Register            Flops  Clock and load
==================  ==================  =====  ===========================================
``axi_regfile``     ``GAIN_FLOOR``      8      gated ``cfg_clk`` of the writable
                                               registers, cfg reset to 0
``line_sequencer``  start floor         8      ``clk``, loaded at the pair's start beside
                                               the start shift, no reset
``line_sequencer``  pair floor          8      ``clk``, loaded with the first pixel frame
                                               beside the pair shift, no reset
==================  ==================  =====  ===========================================

19.3 ECO on the routed top
--------------------------

Release 1.1 is an ECO on the routed top database of release 1.0. The
partitions and their views (abstract, GDS and timing models) are reused
unchanged. The RTL of release 1.0 is held as released, so that release 1.0
stays buildable. The change is a set of patches that make applies to a copy
of the sources, and the patched top is synthesized from that copy. The
fan-in cones of the registers whose next state changes (``GAIN_FLOOR``, the
start and pair floor, the gain register and bits 7:0 of the read data) are
taken from that synthesis into the database, and cells of the old cones
left without a load are swept. A cone ends where a net of the synthesis
reads the same registers and ports as a net of the 1.0 database and
carries the same value on 8,192 random patterns of them, and takes that
net, so that logic which the change leaves alone (the last quotient bit's
compare under the gain select) keeps its placed and repaired 1.0 cells.
Equal values on random patterns are no proof: the sign-off's equivalence
check proves the patched netlist against the patched RTL.

The ECO follows the rules below.

- Cells of the 1.0 database that the ECO removes or moves are listed by
  name, each group with its reason, under the frozen exceptions of the
  sign-off configuration. The 1.0 cells are locked while the new cells are
  placed and legalized, so that only new and resized cells move.
- Each new flop takes the clock net that the patched synthesis gives it.
  ``GAIN_FLOOR`` sits behind the register file's gated ``cfg_clk``, whose
  enable is the write hit. Its data logic decodes only address bits 5:2 and
  byte strobe 0, so on an ungated clock F would load at every ``cfg_clk``
  edge with those address bits at 9, with or without a write. The leaf
  buffers of the 1.0 top are at their fanout limit of 8, so a new flop is
  served from a leaf of its own subtree with free fanout within 50 um, or
  else from a new leaf buffer beside the buffer of the nearest leaf whose
  parent has a free fanout. Insertion and skew are measured again (section
  14).
- Each group of new flops enters its chain after a flop of the same clock
  subtree (``GAIN_FLOOR`` after ``OUT_SHIFT`` bit 1, the start and pair
  floor after the start and pair shift bit 1), so that no chain changes
  clock tree at the new flops and no lockup latch is added. Chains 8 and 9
  grow by 24 flops in all.
- The timing sign-off of the ECO reports the paths that the change creates
  or rebuilds, at the slow and fast corners in both modes: ``GAIN_FLOOR``
  to the start floor (``cfg_clk`` to ``clk``), the start floor to the pair
  floor, the pair floor to the gain register, the last-bit compare into
  the gain register, and the read multiplexer into bits 7:0 of the read
  data.
- Five faults of the select, the take and the strobe are planted in the
  patched RTL by the sign-off run, and each must fail the bench.

20 Release 1.2: four-lane grade
===============================

Release 1.2 adds a second grade of the same block at ``LANES`` = 4. It has
the function of release 1.1, gain floor included, and gives one output
every 4 cycles inside a pair, which is two receive lines for each transmit
at the full pixel rate. The latency is 28 cycles, 4 of 32 spare (section
12). ``ID`` reads 0x47520114. The clocks, modes, ports, port budgets and
the ten scan chains are those of release 1.0. The two-lane grade of
releases 1.0 and 1.1 stays as released, and ``make signoff`` rebuilds both
grades.

20.1 Levels and sources
-----------------------

The grade has two levels of its own, ``rbf_partition_lanes4`` and
``gomphrena_rbf_lanes4``. The modules stay ``rbf_partition`` (instances
``u_part0`` to ``u_part3``) and ``gomphrena_rbf``. Each level has its own
sign-off configuration, design file, build folder and flow settings, and
the flow builds it when make is given ``GRADE=lanes4``.

The sources are a copy of the 1.0 sources with the 1.1 patches and then the
grade's own patches applied, built with ``RBF_LANES`` = 4. The grade's
patch holds only what its runs need in the model and the vector writer
(section 20.3). It changes no RTL, so ``ID`` keeps the minor field 1. A
later patch of the grade that changes the RTL sets that field to 2.

20.2 Floorplan
--------------

The partition follows section 13.1 with one bank for each lane. Every
bank is in R0 with its pins facing south onto the band of its lane, and the
parameter bank and the south strip stay at the south end. The width and
height budgets are given below.

===========================================  ==============
Width, west to east                          um
===========================================  ==============
core margin                                  1.92
sample bank                                  685.49
east halo                                    20.00
east column                                  297.71
core margin                                  1.92
total                                        1,007.04
===========================================  ==============

=============================================  ==============
Height, north to south, in 3.78 um rows        rows
=============================================  ==============
north strip                                    2
four bank slots of 61                          244
four bands of 54                               216
parameter bank slot                            39
south strip                                    7
total (1,920.24 um of core, 3.78 um margins)   508
=============================================  ==============

The standard cells take 629,190 um2 after scan, which gives 52.0% over
the core less the SRAM slots. The die is 1,007.04 um by 1,927.80 um (1.941
mm2). The east halo is 20 um where the two-lane partition has 10 um,
because the band mouths beside the column carry the vertical traffic of
four bands, and a halo free of cells leaves those tracks to the router.

At four lanes the placer, left to the seeds alone, drew all four lanes
south to the parameter bank and the accumulator and scattered the
generators over other bands, whose wires then crowded the band mouths.
Each band's generator and bank logic are therefore held to a region of
the band's rows that ends 90 um into the column, and the parameter bank's
logic to the strip under that bank and a block 100 um wide east of it.
These regions guide the first placement only. They are removed before the
port buffers and the repair, which would otherwise be pushed out of the
units that they serve. The lanes are left free, and the placer puts each
one in the column beside its band. The tree's buffers keep two sites
apart, because two abutting buffers left the router a stub on Metal2 and
Metal3 from one buffer's output to the next one's input, which breaks the
clock layer rule of section 16.

The routed partition of run ``r28`` is shown below at 1.25 um to the
pixel, in the colours of section 13.1, with its four bands and the clock
trunk's four taps. The picture is drawn by ``make picture
LEVEL=rbf_partition GRADE=lanes4 PICTURE_DIR=doc/images``.

.. image:: images/rbf_partition_lanes4_routed.png
   :width: 420

The top follows section 13.2 with the wider partitions. The partitions
stand in a row with 20.16 um channels and 10.08 um side margins, for a die
4,108.80 um wide. The strip is 35 rows (132.30 um). Of these, 32 rows
follow from the 270,019 um2 of the top's cells after scan at 56%, and three
more are kept for routing over the divider and the scaler (section 20.4).
The die is 4,108.80 um by 2,081.52 um (8.553 mm2, 1.97 to 1). The north
rows are blocked during the first placement, which had spread strip
registers into them with wires down a channel across the whole die, and
opened again for the buffers of the ``smp`` ports.

===============================  ==========================================
Item                             Figure
===============================  ==========================================
Partition outline                1,007.04 x 1,927.80 um, 508 rows
Top outline                      4,108.80 x 2,081.52 um
Partition origins (x, y)         (10.08 + 1,027.20 N, 141.12) um
Channels between partitions      20.16 um (limit 30 um)
Strip                            35 rows, of which 3 for routing
===============================  ==========================================

20.3 Verification
-----------------

The grade runs the twelve counted runs of release 1.1 at ``LANES`` = 4,
under the same names, with the released testbench files. The model writes
their vectors at four lanes into the grade's copy (``make
lanes4-vectors``), and the grade's patch changes only the model and the
vector writer. At four lanes pixel p of a pair is in frame n0 + 17 + p, so
a pair of 24 pixels at a period of 66 frames ends long before the next
pair's take edge. Two runs are therefore sized again for the grade, as
listed below.

============  ==========================================================
Run           At four lanes
============  ==========================================================
workload      16 abutting pairs of 64 pixels at a transmit period of 81
              frames (17 + ``PIXELS``), the full rate: 4 cycles an output
              inside a pair and 5.06 over the run
out_shift     the sweep of k and F in pairs of 50 pixels at the shortest
              period (67 frames), with k and F changed at every pair
narrow_fall   paths near 240 samples, the farthest that B allows at four
              lanes, whose fall reaches 127/64 sample one pixel before the
              last
============  ==========================================================

A run that is meant to cross a take edge must leave, at every pair
boundary, at least two outputs of the earlier pair one frame or more
after the later pair's take edge (edge c+5 of its start frame) that the
later pair's ``OUT_SHIFT`` would change, and two that its ``GAIN_FLOOR``
would change. The vector writer fails the run otherwise. ``narrow_fall``
and ``release_phase`` at four lanes form the grade's extra bench.

The grade's second test patch runs every model test at four lanes, and
two more runs change there so that their own checks hold. ``reset70``
resets the core at the line 1 output of pixel 20 in place of 14, so that
``DESC_COUNT`` is read as 198 before the reset, and ``gain_range`` takes
seed 40 for its unit stream, so that outputs with D = 0 at F = 0 and
saturating quotients under a floor above 0 occur as at two lanes.

The sign-off run of the grade's top plants the five faults of release 1.1
and ``take_at_run``, which loads the pair's k and F at the take edge in
place of the first pixel frame. Each must fail the bench. With the runs of
release 1.1 at four lanes ``take_at_run`` passes the bench, which is the
case that the re-sized runs close. Coverage and the mutants meet the bars
of section 18 with the grade's runs alone.

20.4 Routing
------------

Zero overflow before detailed routing is the aim, reached by cause from the
congestion map. The attempts, each with its cause, are recorded in runs
r20 and r21. The detailed route must be clean in any case.

The partition enters detailed routing 24 tracks short (1,281 with the
floorplan of release 1.0 at four lanes), at the band mouths beside the
column, where the traffic of four bands meets the gcells beside the SRAMs'
east edges. The top routes its placed design with no overflow and enters
detailed routing 8 tracks short (146 before the strip's routing rows), in
the divider's region, where the tree and the repair add wires. Both
detailed routes end with no violation.

21 Release 1.3: STATUS.FLOOR
============================

Release 1.3 is a change of the four-lane grade. It adds the sticky bit
``FLOOR`` (``STATUS`` bit 5), which tells the host that the gain floor of
section 9 raised the gain of at least one output since the bit was last
cleared. ``ID`` reads 0x47520134 (minor release field 3). The outputs,
their cycles, the latency and every other register are those of release
1.2.

21.1 Spare cells and the metal change
-------------------------------------

Both levels of the four-lane grade carry islands of spare cells in their
base layers, so that a late change can be made in metal only. The grade's
RTL, function, outlines, floorplans and limits are those of release 1.2.
An island holds the 16 cells below. The islands are placed after global
placement, before the port buffers and the repair, and the detailed
placement that follows legalizes them with the padding rule.

==================  ==========================  ===================================
Cells               Master                      Inputs
==================  ==========================  ===================================
2 scan flops        ``sg13g2_sdfrbpq_1``        ``RESET_B`` high, the others low
2 NAND, 1 NOR       ``nand2_1``, ``nor2_1``     tied
2 inverters         ``inv_1``                   tied
2:1 mux             ``mux2_1``                  tied
XOR, XNOR           ``xor2_1``, ``xnor2_1``     tied
AOI, OAI            ``a21oi_1``, ``o21ai_1``    tied
hold delay          ``dlygate4sd3_1``           tied
strong buffer       ``buf_8``                   tied
tie-high, tie-low   ``tiehi``, ``tielo``        none
==================  ==========================  ===================================

Every input is tied through the island's own tie cells (nets
``spare_NN_hi`` and ``spare_NN_lo``), and every output is open. Gates, tie
cells and tie nets are dont_touch, so that no repair buffers or resizes
them. The flops stay free, because a dont_touch flop stops the tree
builder, and they keep ``RESET_B`` high, because the design resets through
D (section 3). The route stage frees the tie nets ahead of its detailed
route. The islands are placed by a cover of the placed cells on a 25 um
grid: every grid square of three or more cells lies within 150 um of an
island. None stands in the partition's band mouths (x = 540 to 760 um) or
in the top's divider region (x = 1,600 to 1,800 um), and the top has
extras beside the gain register (four), the sticky bits, the clear mask,
the read data and the scaler.

==========================  ============  ============
Figure                      Partition     Top
==========================  ============  ============
Islands                     38            26
Spare cells                 608           416
Share of placed cells       1.51%         2.85%
==========================  ============  ============

The shares exceed the plan's 1% and 2%, because a 150 um reach over the
partition's bands and column and over the top's 132 um strip needs these
counts. Grid squares of one or two stray cells can lie farther off (up to
226 um in the partition).

The change is mapped onto the spares of the routed base top by a script.
Its inputs are found in the base netlist by name (registers), by structure
(the clear of sticky bit 4 and of mask bit 4 give the resets and the write
select) and by random simulation against their functions: the gain
select's compares of the upper quotient bits U with F[7:1], the last
quotient bit (or its inverse) wherever the stage is neither zero nor
saturated, the clear pulse, and the read selects of ``ID`` and
``STATUS``. The raised flag is then

    raised = valid & (zero ? F != 0 : !saturate & (U < F[7:1] | U = F[7:1] & F[0] & !last))

with the last bit in the last three gates ahead of the sticky flop, which
sits beside the gain unit on a leaf of the sticky bits' ungated core clock.
Bit 5 of the clear mask sits beside the register file on a leaf of its
gated cfg clock. Both flops are stitched into a scan link of their own
clock. Read data bit 5 becomes its old value or the ``ID`` select or the
``STATUS`` select with ``FLOOR``, cut in at the first net of its hold
chain that has no shape on a held layer.

The change's wires run on Metal2 to Metal4, with Metal1 and Via1 to Via3
at the pins. Metal5, Via4 and everything above are held: in a scratch
session every net with a shape there becomes special wiring, a net that
only gains pins is routed from its nearest old pin, and the result is
spliced into the patched DEF. Metal fill below Metal5 is removed ahead of
the route and filled again after it. On the working build the change uses
33 spare cells (2 flops and 31 gates) in 8 islands and reroutes 86 nets as
the sign-off command counts them (77 of its own and 8 neighbours that the
router moved), with no cell added, removed, moved or resized (run r23).

21.2 Function
-------------

An output is raised when the floor changed its gain, so that G' = F > G.
With G and D as in section 9 the rule is given below.

=================================  ===========================================
Case                               Output raised
=================================  ===========================================
D = 0                              F != 0 (G is 0)
D != 0, quotient 256 or more       never (G is 255)
D != 0, quotient below 256         G < F. F = G is not raised, also when the
                                   upper seven bits of G and F are equal and
                                   only the last quotient bit tells them apart
=================================  ===========================================

The bit follows the rule of the other sticky bits. It is held in the core
domain, is cleared by a core reset (``clk`` edges a+3 to r+2) and is kept
through a cfg reset. A write of 1 to bit 5 of ``STATUS`` with byte strobe 0
clears it, and a write of 0 there leaves it, whatever the other bits of the
write do.

The bit is set at its own edge, the one at which the gain register takes
the raised gain, two edges before the output's. An output in cycle o sets
it at edge o-2, and a read whose handshake is at edge o-1 or later returns
it. A W1C handshake at edge e clears the bit at edge e+1, and a raised gain
taken at that same edge wins. The bit therefore stays set for an output
with o >= e+3 and is cleared for one with o <= e+2 (Interface, section
10). A pixel
whose gain is taken at edge a+1 or a+2 of a core reset sets the bit until
the reset clears it at a+3, although its output is lost.

The raised flag is formed in ``wiener_gain`` beside the select of section
19.1, from the same registered upper quotient bits and compares with F, the
zero and saturate flags and the valid of the last divider stage. The last
quotient bit enters it through one AND-OR term (upper bits equal, F[0] set
and the last bit clear), and its path to bit 0 of the gain register stays as
in release 1.1. The change adds the flops below.

==================  ===========================  =====  ==============================
Unit                Register                     Flops  Clock and reset
==================  ===========================  =====  ==============================
``line_sequencer``  ``status_sticky[5]``         1      ``clk``, core reset
``axi_regfile``     ``cfg_clear_mask[5]``        1      gated ``cfg_clk`` of the
                                                        writable registers, cfg reset
==================  ===========================  =====  ==============================

The mask bit is loaded from write data bit 5 at a ``STATUS`` write with byte
strobe 0 and cleared by the cfg reset at the same edge as the clear toggle,
so that the toggle's return to 0 in a cfg reset clears no sticky bit.

The change is the patches in ``eco/floor_status``, of the RTL and then of
the tests, applied in name order to a copy of the sources after the 1.1
patches and the grade's patches, and built with ``RBF_LANES`` = 4 as the
level ``gomphrena_rbf_floor_status`` (module ``gomphrena_rbf``). ``make
floor-status-src`` makes the copy.

21.3 Verification
-----------------

The bench of the change runs the grade's twelve counted runs and its extra
bench under the same names at four lanes, with the vectors that the copy's
model writes (``make floor-status-vectors``). The model sets the bit at the
exact edge of section 21.2 and clears it at e+1 for the W1C handshake edge
of each timing corner. Every ``STATUS`` read of every run checks bit 5, and
the runs at F = 0 expect it clear throughout. The reads of the bit are
folded into three runs, as listed below.

==============  ==============================================================
Run             Reads of ``FLOOR``
==============  ==============================================================
``gain_range``  after every pair but the last, each followed by a W1C of bit
                5 and a read of the cleared bit. The bit is clear after pair 0
                (F = 0, with 54 quiet windows, D = 0, from zero samples at
                the run's start), pair 3 (F = 169, its lowest G) and pair 17
                (F = 2, its lowest G), and
                set after pair 11 (F = 3 over G = 2, decided by the last
                quotient bit alone) and the other pairs with F above a gain.
                After pair 2 a W1C of bits 0 to 4 leaves it set. In pairs 1
                and 20 a W1C meets a raised gain (below)
``reset_cfg``   set by the first pair (F = 100), kept through the cfg reset in
                mid-pair, and clear after the test-mode core reset
``out_shift``   set by the sweep of k and F, kept through the cfg reset and
                clear after the core reset
==============  ==============================================================

``gain_range`` starts its streams one cycle later than the other runs, so
that every gain edge falls on an odd cycle, where the clear edge of a W1C
can meet it. The design's slave takes a W1C issued in cycle k at edge k+4
and clears the bit at edge k+5. Two W1Cs of bit 5 are issued five cycles
before a raised gain's edge, so that they clear the bit at the edge at
which that gain sets it.

In pair 1 the W1C meets a line 1 gain of 252 under F = 255. Later outputs
of the pair set the bit again at every handshake cycle that the interface
allows, and the reads around it pass with either outcome at the meeting
edge.

In pair 20 (F = 82) the W1C meets the gain of the line 1 output of pixel
47, which is the pair's last raised output (line 0 of that pixel is not
raised). The read after the pair is exact. The model takes ``FLOOR`` for
it at the slave's own timing, and not over the timing corners, which give
1 or 0 there because the interface leaves the handshake's cycle free. The
read expects 1, and a design in which the clear wins returns 0.

``make floor-status-vectors-check`` compares the copy's vectors with a fresh
write of its model and checks that every named run is written at four
lanes. It then compares the thirteen runs that keep F = 0 with the grade's
vectors: they may differ only in their ``ID`` reads, which must expect the
grade's value plus 0x20, and in bit 5 of their ``STATUS`` read masks, with
the bit expected clear. The model's tests of the bit (``make
floor-status-model-test``) check the rule of section 21.2 against the gain
unit's compare for every quotient and F, the edges of the bit, the reads
of the runs and the comparison, which must fail on a changed output, a read
that expects ``FLOOR`` set at F = 0, the grade's ``ID`` or a missing line.

The sign-off configuration ``signoff/gomphrena_rbf_floor_status.toml``
plants the six faults of the grade (section 20.3) and the eight faults of
the change below, and each must fail the bench. Coverage and the mutants
meet the bars of section 18 with the change's runs alone, as the grade's
do (lines 99.1%, branches 97.8%, 27 of 30 mutants and 19 of 20 in control
logic by the counted runs, 28 and 20 with the extra bench, the survivors
being the two proved ones).

====================  ========================================================
Fault                 Change to the RTL
====================  ========================================================
``set_at_equal``      an output with G = F sets the bit
``set_when_quiet``    every output at D = 0 sets the bit, also at F = 0
``never_set``         the gain unit never reports a raised gain
``w1c_ignored``       a W1C of bit 5 leaves the bit set
``clear_wins``        a W1C of bit 5 clears the bit at the edge at which a
                      raised gain sets it
``other_bit_clears``  a W1C of any ``STATUS`` bit clears ``FLOOR``
``cfg_reset_clears``  the cfg reset sends a clear of bit 5 to the core domain
``id_unchanged``      ``ID`` keeps the grade's minor field 1
====================  ========================================================

``make floor-status-proofs`` runs the proofs of section 18.2 on the copy,
where the gain-saturate proof also compares the raised flag of the design
and of the mutant, and their weakened tasks, which must fail. ``make
floor-status-xcheck`` runs the four-state check of section 18 on the
copy's RTL.

22 Release 1.4: deep-history derivative
=======================================

Release 1.4 is a derivative of the four-lane grade for phased-array probes
steered far off axis, whose outer elements need lags beyond the 126
samples that a history of 128 samples allows. Each channel keeps 256
samples of history, and lags run from 2 to 254 samples (26.6 mm of path).
Its function is that of release 1.3, ``STATUS.FLOOR`` included, except
for the history, the lag limit, the descriptor and ``ID``. The output
rate (one output every 4 cycles inside a pair), the latency (28 cycles),
the clocks, modes, ports, port budgets, the ten scan chains and the
islands of spare cells in both levels are those of release 1.3.

The derivative has the two levels below, which the flow builds when make
is given ``GRADE=deep``. Each has its own design file and sign-off
configuration.

========================  =================  ======================  ==============================
Level                     Module             Instances               Build folder
========================  =================  ======================  ==============================
``rbf_partition_deep``    ``rbf_partition``  ``u_part0`` to          ``build/rbf_partition_deep``
                                             ``u_part3``
``gomphrena_rbf_deep``    ``gomphrena_rbf``  one                     ``build/gomphrena_rbf_deep``
========================  =================  ======================  ==============================

The sources are a copy of the 1.0 sources with the patches of release 1.1,
of the four-lane grade, of release 1.3 and then of the derivative
(``grade/deep``) applied in that order, built with ``RBF_LANES`` = 4
(``make deep-src``). The derivative's RTL patch changes the writer, the
sample banks, the generators and the parameter bank and widens the sample
index in the partition, and in the top it changes only the value of
``ID``.

22.1 Memories
-------------

Each sample bank holds its four channels in two
RM_IHPSG13_2P_512x32_c2_bm_bist macros, its halves. A partition therefore
contains eight 512x32 macros and the parameter bank, and the block 36
two-port SRAMs, listed below. Their ports, delay pins and BIST inputs are
tied as in section 1.

==================  ==================================  =====  ===================================
Wrapper             Macro                               Count  Contents
==================  ==================================  =====  ===================================
``sample_bank``     RM_IHPSG13_2P_512x32_c2_bm_bist     32     two a bank: half 0 holds the
                                                               samples with s[7] = 0 and half 1
                                                               those with s[7] = 1, 128 of each
                                                               of four channels
``param_bank``      RM_IHPSG13_2P_256x16_c2_bm_bist     4      delay parameters of 32
                                                               channel-lines, two halves, in the
                                                               words of section 22.4
==================  ==================================  =====  ===================================

The kit's 1024x32 two-port macro would hold a bank in one piece, but its
read is too slow. The read data is captured at the next edge by a register
at the macro's pins (section 13.1), and at four lanes a bank is read in
every cycle, so a read cannot take a second cycle. The table below gives
the B_DOUT access of both macros at the slow corner, from the kit's tables
at their sharpest clock edge over loads of 0.8 to 64 fF.

====================================  ==================  ==================
Macro                                 Access              With the 5% late
                                                          derate
====================================  ==================  ==================
RM_IHPSG13_2P_512x32_c2_bm_bist       6.56 to 6.70 ns     6.89 to 7.03 ns
RM_IHPSG13_2P_1024x32_c2_bm_bist      7.41 to 7.55 ns     7.78 to 7.93 ns
====================================  ==================  ==================

The read path of run r06, from a 512x32 through its wire to the capture
register, met with +0.50 ns (required 7.81 ns, arrival 7.31 ns), the
required time being the 8.51 ns period less the uncertainty of 0.26 ns and
a scan flop's setup. The 1024x32's access is 0.85 ns longer, 0.89 ns with
the derate, so the same path would miss by about 0.4 ns, and a capture
register at the pin with no wire would leave at most 0.03 ns. Clocking the SRAMs early would take that
time from the skew limit of section 14, of which the block of release 1.3
already uses 0.523 ns of 0.7 ns.

22.2 History and addressing
---------------------------

The writer counts framed bursts from the bank clear modulo 256, and beat k
of sample s writes one word into each bank at {k[1:0], s[7:0]}, in the
format of section 5. Bit 7 of the sample index selects the half, and the
half is written at {k[1:0], s[6:0]}, so each half holds slots 0 to 3 with
128 samples each. The generator reads slot k of a channel-line at
{k, (s - NLAG) mod 256}, with NLAG as in section 7 and the limit of section
22.3, and the half is selected by bit 7 of the sample read.

Only the addressed half is enabled on each port. Each half has its own
capture row at its macro's edge, with no logic in front of it, and the
bank's read data is selected from the two rows after the capture edge. The
half bit of each read follows it in two registers, through the macro's
edge and the capture edge, to that select. The macro's access path is
therefore as short as with one macro, and the select adds one 2:1
multiplexer in front of the lane, so the read data reaches the lane in the
cycle of section 12 and the latency stays 28 cycles.

After a core reset the writer writes zero into both halves at once, 512
words each in 512 cycles, so the bank clear and the framing window of
Interface, section 11, keep their lengths. A missing beat leaves its words
unwritten, and those channels then read a sample 256 periods old for that
slot. The same-address assertion of ``sample_bank`` checks in each half
that port B never reads the word that port A writes in the same cycle.

22.3 Lag range and margin
-------------------------

The order of writes and reads within a frame is that of section 7.1, and
only the depth changes. A lag of L reads sample s-L, which is the same word
as sample s+256-L. The table below gives the margin at each limit for the
depth of 256, in cycles between a read and the nearest write of the same
word, with c, d, k, l and b as in section 7.1. The derivative is built at
four lanes, and the two-lane rows give the limit that its RTL takes at
``LANES`` = 2, which is not built.

===========  ========  ========================================  ===========================
``LANES``    Lag       Nearest write of the word read            Margin
===========  ========  ========================================  ===========================
2            2         sample s-2, written at c+d-13+k           23+8l+4(b mod 2)-d >= 18
                                                                 cycles before
2            253       sample s+3, written at c+d+27+k           9+d-4(b mod 2) >= 3 cycles
                                                                 after the line 1 read
2            254       sample s+2, written at c+d+19+k           fails
4            2         sample s-2, written at c+d-13+k           23-d >= 18 cycles before
4            254       sample s+2, written at c+d+19+k           5+d >= 3 cycles after the
                                                                 line 1 read
4            255       sample s+1, written at c+d+11+k           between the line 0 and
                                                                 line 1 reads at d = 0, so
                                                                 it fails
===========  ========  ========================================  ===========================

The lower limit keeps its margin, and each upper limit has the margin of
section 7.1 at a lag 128 samples shorter, because a word is written again
256 samples after it was written instead of 128. LAGMAX is therefore 254 at
four lanes and 253 at two, and the clamp of section 7 holds ``LAG64`` to
128 to 16,256. A clamped lag pulses ``stat_clamp`` and sets
``STATUS.CLAMP`` as before.

22.4 Descriptor and widths
--------------------------

``LAG0`` takes one more bit, for 0 to 255.984 samples, and ``PHASE0`` and
the reserved bits move up by one. The fields are listed below. The path
rule and the meaning of each field are those of section 6.

=======  ==========  ===================================  =========================================
Bits     Field       Format                               Meaning
=======  ==========  ===================================  =========================================
15:0     ``R0``      unsigned, 6 fraction bits            receive path at pixel 0, 0 to 1023.984
32:16    ``B``       two's complement, 6 fraction bits    u . (P0 - X), within the path rule
46:33    ``LAG0``    unsigned, 6 fraction bits            lag at pixel 0, 0 to 255.984 samples
58:47    ``PHASE0``  unsigned, turns x 4096               phase offset of the channel-line
63:59    reserved                                         written 0, ignored
=======  ==========  ===================================  =========================================

The sequencer writes each descriptor as four 16-bit words, word w being
bits [16w+15:16w], at the parameter addresses of section 6. The 256x16
parameter bank is unchanged, and the words carry the fields below, from
bit 15 of the word down to bit 0.

======  ===========================================================
Word    Contents, bit 15 to bit 0
======  ===========================================================
0       ``R0[15:0]``
1       ``B[15:0]``
2       ``PHASE0[0]``, ``LAG0[13:0]``, ``B[16]``
3       reserved (5 bits), ``PHASE0[11:1]``
======  ===========================================================

The widths of section 10 that change are listed below. As there, ``T64``
is taken at the wider pixel step of two lanes.

===================  ========================================  ========  ==========
Quantity             Worst case                                Signed    Bits
===================  ========================================  ========  ==========
``LAG0``             16,383                                    no        14
``T64``              16,383 + 65,535 + 64 x 2047 = 212,926     no        18
T64 - R64            -32,698 to LAG0 + 2 R0 = 147,453          yes       19
``LAG64`` clamped    128 to 16,256                             no        14
NLAG                 2 to 254                                  no        8
K x ``LAG64``        65,535 x 16,256 = 1,065,336,960           no        30
sample index s       modulo 256                                no        8
bank read address    {slot, sample}                            no        10
===================  ========================================  ========  ==========

22.5 Identification
-------------------

``ID`` reads 0x47520234. Bits 15:8, which read 0x01 in releases 1.0 to
1.3, mark the derivative, and the minor release field keeps 3, because the
derivative has the function of release 1.3. The fields are listed below.

=======  ======================  ========================================
Bits     Field                   Value
=======  ======================  ========================================
31:16    block                   0x4752
15:8     derivative              0x02 (0x01 in releases 1.0 to 1.3)
7:4      minor release           3
3:0      ``LANES``               4
=======  ======================  ========================================

22.6 Floorplan
--------------

The partition follows section 13.1 with one band for each bank. The two
halves of a bank face each other across that bank's band, the upper one in
R0 with its pins facing south and the lower one mirrored (MX) with its pins
facing north, so that every write and read of the bank goes through that
band. The eight halves are stacked along the west core edge, the east
column carries all vertical traffic, the writer sits at the column's head
under the ``smp_`` pins, and the parameter bank and the accumulator sit at
the south end. Each bank's port registers, capture rows and half select
are held to its band, and its generator and lane to the column beside its
two halves. A lane left free spread about half of its cells into the band,
and its outputs then crowded the band's mouth at the column.

The outline follows from the row budget of the four-lane partition
(section 20.2) with eight bank slots in place of four. The height in rows
is given below, where n is the height of a band.

=============================================  ==============
Height, north to south, in 3.78 um rows        rows
=============================================  ==============
north strip                                    2
eight bank slots of 61                         488
four bands of n                                4n
parameter bank slot                            39
south strip                                    7
total                                          536 + 4n
=============================================  ==============

A slot counts as blocked over its rows and the macro's width with its
20 um east halo, which gives 8 x 705.49 x 230.58 = 1,301,375 um2 for the
halves and 439.95 x 147.42 = 64,857 um2 for the parameter bank, 1,366,232
um2 in all. The four-lane partition's 629,190 um2 of cells after scan need
1,209,981 um2 at 52%, so the core needs 2,576,213 um2 (2.58 mm2). The
width is the bank (685.49 um), its east halo (20 um), the column and the
core margins of 1.92 um, as in section 20.2, and the height follows from
the area. The column's width therefore sets the bands' height and the
top's aspect. The table below gives the two outlines that the plan
considers, with the top built as in section 20.2: the partitions in a row
with 20.16 um channels and 10.08 um side margins, and a strip at 56% for
the four-lane top's 270,019 um2 of cells after scan with the grade's three
rows for routing over the divider and the scaler.

==============================  =========================  =========================
Item                            Bands of 13 rows           Bands of 21 rows
==============================  =========================  =========================
Column                          455.15 um                  394.67 um
Core width                      1,160.64 um                1,100.16 um
Core height                     588 rows, 2,222.64 um      620 rows, 2,343.60 um
Partition die                   1,164.48 x 2,230.20 um     1,104.00 x 2,351.16 um
Partition die area              2.597 mm2                  2.596 mm2
Starting utilization            51.85%                     51.91%
Strip                           27 + 3 rows (113.40 um)    29 + 3 rows (120.96 um)
Top die, about                  4,739 x 2,365 um           4,497 x 2,495 um
Top die area, aspect            11.21 mm2, 2.00 to 1       11.22 mm2, 1.80 to 1
==============================  =========================  =========================

The partitions stand on the first multiple of 1.68 um above the strip, its
3.78 um margin and a 5.04 um gap, and the top reaches 12.60 um above them,
as the four-lane top does. The sign-off
goals of 2.65 mm2 for the partition and 11.46 mm2 for the top lie about 2%
above these outlines. A band of 13 rows (49.14 um) holds about 34,700 um2
west of the column, a quarter of a four-lane band of 54 rows. That is
room for the bank's own registers, about a hundred flops, while its
generator and lane stand in the column beside its halves. Bands of 21 rows give a narrower column and a top
of 1.8 to 1. The outline is chosen from the first placed design, and its
measured figures are entered below.

==================================  ================================  ============================
Item                                Plan                              Measured (runs r24, r25)
==================================  ================================  ============================
Partition cells after scan          629,190 um2 (four-lane)           640,507 um2
Column and band height              455.15 um and 13 rows, or         456.11 um and 14 rows
                                    394.67 um and 21 rows
Partition outline and die area      table above                       1,165.44 x 2,245.32 um,
                                                                      2.617 mm2
Starting utilization, partition     52%                               51.9%
Top cells after scan                270,019 um2 (four-lane)           270,104 um2
Strip rows and utilization          30 or 32 rows, 56% before the     27 + 8 rows (132.30 um),
                                    routing rows                      43.1% with the routing rows
Top outline and die area            table above                       4,742.40 x 2,399.04 um,
                                                                      11.377 mm2, 1.98 to 1
Partition origins (x, y)            (10.08 + (W + 20.16) N, y0) um    x = 10.08, 1,195.68,
                                                                      2,381.28 and 3,566.88 um,
                                                                      y0 = 141.12 um
==================================  ================================  ============================

Here W is the partition's die width and y0 its height above the die
origin, a multiple of 1.68 um. The 2:1 outline was taken, because with the
bank's logic in its band and the lane in the column it placed with 2
tracks short against 21 for bands of 21 rows (run r24). The strip has
eight rows for routing in place of three: at 30 rows it is 113 um high
against the four-lane top's 132 um while the divider's buses run 4.7 mm,
and it lacked 1,969 tracks at the route stage (run r25).

23 Release 1.5: low-power revision
==================================

Release 1.5 is a revision of the four-lane grade that draws at least 12%
less power than release 1.3 on the released workload, at both levels. Its
function is that of release 1.3 cycle for cycle at every port,
``STATUS.FLOOR`` included. The ports, the outlines (1,007.04 x 1,927.80 um
for the partition and 4,108.80 x 2,081.52 um for the top), the pin
positions and the port timing are also those of release 1.3, so the
revision replaces release 1.3 in the chip with no change to the
integration (Integration, section 16). ``ID`` reads 0x47520134, as in
release 1.3. The revision changes the RTL but keeps the minor release
field of section 20.1 at 3, because that field marks a change of function
and the host must see none.

The power comes down in four ways. B and PHASE0 of the delay and phase
generator stay in a store written only by a load, in place of moving
through the ring (section 23.3). Registers that hold their value for many
cycles take their clock behind enables (section 23.4). The clock tree's
leaves take more sinks (section 23.5), and cells with setup slack to spare
are sized down after routing (section 23.6).

The revision has the two levels below, which the flow builds when make is
given ``GRADE=low_power``. Each has its own design file, sign-off
configuration and locked limits file, and the released levels' files are
unchanged.

==============================  =================  ======================  ====================================
Level                           Module             Instances               Build folder
==============================  =================  ======================  ====================================
``rbf_partition_low_power``     ``rbf_partition``  ``u_part0`` to          ``build/rbf_partition_low_power``
                                                   ``u_part3``
``gomphrena_rbf_low_power``     ``gomphrena_rbf``  one                     ``build/gomphrena_rbf_low_power``
==============================  =================  ======================  ====================================

The sources are a copy of the 1.0 sources with the patches of release 1.1,
of the four-lane grade, of release 1.3 and then of the revision
(``grade/low_power``) applied in that order, built with ``RBF_LANES`` = 4
(``make low-power-src``). The revision's RTL patch changes the generators,
the sample banks, the writer, the parameter bank and the partition's own
logic, and in the top only the line sequencer. The bench and its vectors
are those of release 1.3, unchanged.

The power goals are the ``power_mw`` limits of the two levels' sign-off, on
release 1.3's workload run at the typical corner. They are listed below
beside release 1.3's figures, which the sign-off's power check measured on
the same run. The top counts each partition at its own run's figure. The
goals lie 12.4% and 12.0% below release 1.3.

=================  =====================  ==========  ====================
Level              Release 1.3            Goal        Release 1.5
=================  =====================  ==========  ====================
Partition          68.49 mW (run r22)     60.0 mW     58.32 mW (run r26)
Top, whole block   283.9 mW (run r23)     249.8 mW    242.62 mW (run r27)
=================  =====================  ==========  ====================

23.1 Power of release 1.3
-------------------------

Every saving of the revision is costed from a profile of release 1.3's
sign-off runs of ``rbf_partition_lanes4`` (run r22) and
``gomphrena_rbf_floor_status`` (run r23), written by ``make
power-profile`` (``flow/report/power_profile.py``). The profile reads a
run's instance power, activity file, final netlist and Liberty files,
traces the clock tree from the clock ports, and fails when its total
differs from the run's ``power_mw`` by more than 0.1%. Both totals agree
within 0.0001%, and the traced trees draw the runs' ``clock_power_mw``
(11.637 mW in the partition and 2.434 mW in the top). The run is
``workload`` at 1.20 V and 25 C, 99.6 us with ``clk`` at 117.5 MHz. Glitch
power is not counted, because the activity comes from a simulation without
cell delays.

The partition was signed off with the four-lane grade's bench, whose
workload vectors differ from those of release 1.3's change in one expected
``STATUS`` read. A power run of the partition on the change's sources and
workload gave the same activity file, the same instance table and
68.492 mW, so the partition's figure stands for release 1.3's change.

The partition's power by class is listed below. A leaf clock buffer drives
the clock pins of flops, gates or SRAMs, and an upper one drives only
other buffers. Leakage (0.011 mW) is left out, and the cell count includes
61,236 fill cells, which draw no power.

=======================================  =======  ========  =========  ======  =====
Class                                    Cells    Internal  Switching  Total   Share
                                                  mW        mW         mW      %
=======================================  =======  ========  =========  ======  =====
Scan flops                               5,219    26.603    3.381      29.988  43.8
of which generator rings                 2,944    14.409    1.554      15.965  23.3
of which ``ring_b`` and ``ring_phase0``  928      4.751     0.431      5.182   7.6
Clock gates                              15       0.046     0.037      0.083   0.1
Leaf clock buffers                       1,381    4.798     2.773      7.572   11.1
Upper clock buffers                      262      2.043     1.939      3.983   5.8
SRAMs                                    5        14.268    0.050      14.319  20.9
Other cells                              98,595   4.296     8.247      12.548  18.3
Total                                    105,477  52.055    16.426     68.492  100.0
=======================================  =======  ========  =========  ======  =====

The partition's power by unit is listed below, with the clock tree's part
in each. A clock buffer belongs to the unit whose clock pins lie below it,
and the buffers that feed more than one unit form the shared tree. The
sample banks include their four SRAMs (14.160 mW).

=================  =======================  ======  =======  ======  ======
Unit               Module                   Copies  Cells    Total   Clock
                                                             mW      mW
=================  =======================  ======  =======  ======  ======
Generator          ``delay_phase_gen``      4       22,516   28.435  6.468
Sample bank        ``sample_bank``          4       1,836    17.486  0.733
Lane               ``rotator_lane``         4       14,904   13.750  2.082
Accumulator        ``partial_accumulator``  1       1,654    3.023   0.692
Writer             ``sample_writer``        1       452      2.010   0.253
Parameter bank     ``param_bank``           1       589      1.115   0.286
Partition logic    ``rbf_partition``        1       63,480   1.708   0.158
Shared clock tree                                   46       0.965   0.965
Total                                               105,477  68.492  11.637
=================  =======================  ======  =======  ======  ======

The top draws 283.898 mW, of which the four partitions take 273.968 mW and
its own logic 9.93 mW. Most of the latter is in the Wiener gain
(4.095 mW) and the line sequencer (1.890 mW), and the top's clock tree
draws 2.434 mW.

A register group is one register of a unit over all its copies, with bit
and generate indices removed. Its clocked fraction is the share of cycles
in which its clock pins see an edge, and its changed fraction the share in
which any of its bits changes, counted in an RTL run of release 1.3's
change on the same workload (``make power-trace``). Fitted over the run's
flops, a flop's clock power is 4.95 uW at one edge a cycle, and a group
wastes its flops x 4.95 uW x (clocked - changed) on edges that change
nothing. The partition wastes 1.27 mW in all, and its 15 groups that waste
most are listed below.

===============  =================  =====  =======  =======  =====
Unit             Group              Flops  Clocked  Changed  Waste
                                                             mW
===============  =================  =====  =======  =======  =====
Parameter bank   ``words_low``      48     1.000    0.178    0.196
Sample bank      ``read_data``      96     1.000    0.700    0.143
Partition logic  ``phase_step_q``   16     1.000    0.000    0.079
Sample bank      ``write_addr_q``   36     1.000    0.632    0.066
Parameter bank   ``word``           16     1.000    0.175    0.065
Sample bank      ``read_addr_q``    36     1.000    0.711    0.051
Partition logic  ``pixel_count``    11     1.000    0.087    0.050
Writer           ``clear_addr``     9      1.000    0.044    0.043
Partition logic  ``tag_valid``      7      1.000    0.019    0.034
Partition logic  ``frame_sample``   7      1.000    0.087    0.032
Writer           ``sample_count``   7      1.000    0.118    0.031
Parameter bank   ``read_count``     7      1.000    0.175    0.029
Parameter bank   ``write_data_q``   16     1.000    0.696    0.024
Sample bank      ``write_data_q``   96     1.000    0.955    0.022
Generator        ``clamp``          4      1.000    0.000    0.020
===============  =================  =====  =======  =======  =====

The generators' rings are clocked in 0.711 of the cycles (an advance or a
load) and change as a whole at each of those edges, so an enable saves
nothing there. Each ring bit changes in about 0.40 of the cycles, and only
a store that holds the fields in place removes that. The top's groups
waste 0.91 mW, of which 0.79 mW is in the line sequencer, most of it in
``deficit`` (0.075 mW), ``pair_count`` (0.074 mW), ``period_count``
(0.066 mW), ``desc_count`` (0.062 mW), ``start_floor`` and ``pair_floor``
(0.037 mW each).

23.2 Power budget
-----------------

The partition must save 68.49 - 60.0 = 8.49 mW. The budget, costed from
release 1.3's instance report, is listed below beside the profile's figure
for each item. Savings are positive and costs negative, and the last two
rows are totals.

=====================================  ==========  =========================
Item                                   Budget      Profile
                                       mW          mW
=====================================  ==========  =========================
Ring flops of B and PHASE0 removed     5.18        5.182 (928 flops)
Their share of the leaf buffers        about 1.4   1.14
Staging flops (116)                    -0.66       -0.66
Leaf share of the staging flops        none        -0.16
Store entries clocked at loads         none        -0.07
Read selects of the store              -0.3        not measurable in 1.3
Store, net                             about 5.6   5.13
Leaves of up to 8 sinks                about 3.5   2.1 to 4.1
Store leaves counted in both items     none        -0.34
Partition before enables               59.4        60.2 (59.6 to 61.6)
Top before enables                     247         250.7 (248.3 to 256.3)
=====================================  ==========  =========================

A flop's share of a leaf buffer is the buffer's power divided by its
sinks. The staging flops are costed at the ring's rates, clocked in 0.711
of the cycles with a bit changing in 0.40 of them. A store clocked only at
loads still sees 1.09% of the cycles, the loads. The store's net figure
takes the read selects at the budget's 0.3 mW. Leaves of twice the size
at the same drive save about 2.4 mW of the leaves' 4.80 mW internal power,
longer leaf wires cost up to 0.3 mW of their 2.77 mW switching power, and
the upper tree loses 0 to 2.0 mW of its 3.98 mW with the halved leaves.
The store's leaves halve with the rest, so 0.34 mW of them is in both the
store and the tree.

With the budget's tree figure the partition comes to 68.49 - 5.13 - 3.5 +
0.34 = 60.2 mW before enables, 0.2 mW above its goal, and the top to
4 x 60.2 + 9.93 = 250.7 mW, 0.9 mW above its goal. With the partitions at
60.0 mW the top's own logic must also come down from 9.93 to 9.8 mW. The
register enables of section 23.4, the sizing of section 23.6 and the top's
tree of section 23.5 are therefore part of the revision. The profile's
enable candidates add up to 1.13 mW in the partition and 0.83 mW in the
top, which would bring the partition to about 59.1 mW and the top to about
245.4 mW. These are upper estimates, because they leave out the enable
logic.

The budget stages B and PHASE0 at the ring's rate, 29 flops a generator.
The RTL of section 23.3 stages B alone at that rate (17 flops a generator,
68 in all), reads PHASE0 in place, and holds a load's fields in 32 flops a
generator that are clocked only at loads.

23.3 Descriptor store
---------------------

In release 1.3 each generator holds its eight channel-lines in the ring of
section 7, and every ring step (an advance or a load) moves R, the lag, E,
B and PHASE0 one position on. B and PHASE0 change only at a load. The
revision keeps them in a store of eight entries and moves only R, the lag
and E through the ring.

Each entry sits behind its own clock gate (``u_store_gate``) and is
written only by a load. The counter ``ring_head`` counts ring steps, and
entry ``ring_head`` - n (modulo 8) holds the fields of ring position n.
Position 7, which holds the next channel-line to read, is therefore entry
``ring_head`` + 1, and that is the entry that a load writes, since a load
replaces the channel-line that leaves position 7.

Each field is read at the index of the stage that uses it. The update
stage forms its step from B of position 7, and ``update_b`` takes that B
one step ahead, from entry ``ring_head`` + 2 at each ring step, so that no
select lies in the update adder's path. PHASE0 of position 7 (entry
``ring_head`` + 1) goes straight into ``phase0_1``, the first register of
the phase pipeline, because the channel-line whose phase is formed is the
one that enters the update stage at the same step. In release 1.3 both
read position 7.

A load's B, PHASE0 and entry index are held in ``load_b_q``,
``load_phase0_q`` and ``load_entry`` behind their own gate
(``u_load_gate``), and written into the store at the next edge. The
parameter bank's bus then drives one register in each generator, as in
release 1.3, and not the 32 entries of the four stores. An entry is read
six ring steps after its write at the earliest.

The core reset clears ``ring_head`` with the rest of the generator's state
(section 3.2). The store has no reset, because the eight loads of a pair
come before its first pixel frame, and every entry that a stage reads has
therefore been written since the reset.

The registers that the revision adds to each generator and those that it
removes are listed below.

=====================================  ======  ===========================================
Register                               Flops   Clock
=====================================  ======  ===========================================
``store_b``, ``store_phase0``          232     8 x 29, each entry on its own gate, at
                                               the edge after its load
``load_b_q``, ``load_phase0_q``,       32      ``u_load_gate``, at a load
``load_entry``
``load_q``, ``ring_head``              4       ``clk``, core reset
``update_b``                           17      the ring's gate, at a ring step
``ring_b``, ``ring_phase0`` (removed)  -232    the ring's gate, at a ring step
=====================================  ======  ===========================================

23.4 Register enables
---------------------

Registers that hold their value for many cycles take their clock from a
``clock_gate`` of their own (section 14). Each gate opens in every cycle
in which the register of release 1.3 takes a value that a later stage
uses, so every value that reaches a port is that of release 1.3. The gates
are listed below. The sample banks, the writer and the parameter bank take
``scan_en`` for them, and they pass the clock in shift (section 17).

==================  ======================  ====================================  ==============================
Unit                Gate                    Opens for                             Registers
==================  ======================  ====================================  ==============================
``sample_bank``     ``u_write_gate``        ``write_en``                          ``write_addr_q``,
                                                                                  ``write_data_q``
``sample_bank``     ``u_read_gate``         ``read_en``                           ``read_addr_q``
``sample_bank``     ``u_capture_gate``      ``read_done``, the macro's read       ``read_data``
                                            enable one cycle later
``sample_writer``   ``u_data_gate``         ``smp_valid``                         ``data_q``
``sample_writer``   ``u_clear_gate``        core reset or the bank clear          ``clear_addr``
``param_bank``      ``u_write_gate``        ``prm_we``                            ``write_addr_q``,
                                                                                  ``write_data_q``
``param_bank``      ``u_word_gate``         ``read_valid`` or ``word_valid``      ``word``, ``words_low``
``rbf_partition``   ``u_phase_step_gate``   a new ``seq_phase_step``              ``phase_step_q``
``rbf_partition``   ``u_pixel_gate``        core reset, ``load_start`` or the     ``pixel_count``
                                            end of a pixel frame
``line_sequencer``  ``u_period_gate``       core reset or a change of either      ``period_count``,
                                            register                              ``desc_count``
``line_sequencer``  ``u_count_gate``        core reset or a change of either      ``deficit``, ``pair_count``
                                            register
``line_sequencer``  ``u_start_gate``        ``pair_run``                          ``start_shift``,
                                                                                  ``start_floor``
``line_sequencer``  ``u_pair_gate``         ``decision_first``                    ``pair_shift``,
                                                                                  ``pair_floor``
==================  ======================  ====================================  ==============================

The capture row of a sample bank takes the macro's output only after a
read, which is exact because the macro holds its output between reads.
The parameter bank's words shift only while a read's words arrive, and a
load takes its fields in a cycle of ``word_valid``.

Groups whose enable would save about 0.05 mW or less by the profile keep
the free clock, among them ``tag_valid``, ``frame_sample``,
``sample_count`` and ``read_count`` in the partition and ``pixel_count``,
``set_count``, ``status_sticky``, ``prm_data`` and ``reload_count`` in the
line sequencer. Those figures are upper estimates that leave out the
enable logic.

The revision drops no sample-bank read. At four lanes every read feeds a
lane. On the workload the banks read in 0.70 of the cycles, the same share
in which the lanes' input valid is high.

23.5 Clock tree
---------------

Release 1.3's partition tree has 1,635 buffers for 5,168 clock sinks. Its
1,374 leaf buffers average 3.8 sinks, because the cluster diameter of
40 um and the padding bind before the cluster size of 8, and they draw
4.72 mW of internal power. These buffers are counted by name. The trace
of section 23.1 also takes in the eight trunk and tap buffers placed by
name, and counts as leaves three buffers that drive a clock gate, which
gives its 1,381 leaves and 262 upper buffers.

The sign-off's electrical check applies Liberty's fanout limit to clock
nets too, and the kit's default of 8 allows no leaf of 12 to 16 sinks.
The revision therefore keeps clusters of at most 8 sinks and widens their
diameter to 100 um at both levels, from 40 um in the partition and 60 um
in the top, so that the leaves fill toward 8 sinks. With the wider
clusters and before the enables, the partition's tree had 1,272 buffers
(run r26).

The saving is estimated from the leaf buffers' own power (section 23.2).
The tree keeps the budgets of section 14, an insertion delay of 5.1 ns and
a skew of 0.7 ns across the flat block at each corner. The constraints set
no clock slew limit, so the sign-off's bar of 150 ps on clock-pin slew at
the typical corner applies. Longer leaf wires raise the slew, and the
slow corner's clock slew is reported beside release 1.3's. The tree's
figures are listed below, release 1.3's from section 23.1 and run r23.

=========================================  ====================  ====================
Figure                                     Release 1.3           Release 1.5
=========================================  ====================  ====================
Partition leaf buffers                     1,374                 1,055 (run r26)
Sinks a leaf, partition                    3.8                   5.2
Partition tree buffers                     1,635                 1,354
Top tree buffers                           797                   649 (run r27)
Partition tree power                       11.637 mW             8.100 mW
Top tree power                             2.434 mW              2.343 mW
Clock slew at slow, register clock pins    88 ps                 85 ps
Clock slew at slow, all pins of the tree   169 ps                140 ps
Flat insertion delay, slow                 3.287 ns (run r23)    3.507 ns (run r27)
Flat skew, slow                            0.523 ns (run r23)    0.584 ns (run r27)
=========================================  ====================  ====================

The slews are the worst over the flat block, read by the flat timing check
at the slow corner on both releases' sign-off parasitics.

23.6 Sizing
-----------

The revision's levels take one more stage after the repair on the routed
database, ``7_size`` (``flow/common/size_down.tcl``), and the finish starts
from it. Cells off the clock tree on paths with more than 0.3 ns of setup
slack at both the slow and the fast corner are sized down. No buffer is
removed and no cell is added, and the clock tree's cells are held in
place. The nets that the sizing touches are routed again, and where hold
then falls below the repair stage's margin it is repaired to that margin.
The sizing fails the stage when it adds a cell or touches a clock net
above the leaves, and the hold repair after it adds buffers where needed
(239 in the partition). Its figures are listed below.

====================================  ================  ================
Figure                                Partition         Top
====================================  ================  ================
Cells sized down                      681               492
Nets routed again                     1,038 + 464       1,095
Power saved, workload (typical)       not measured      not measured
Setup / hold after sizing, slow       +0.312 / +0.411   +0.295 / +0.402
Setup / hold after sizing, fast       +1.599 / +0.142   +2.848 / +0.136
====================================  ================  ================

The sizing went in with other changes in one run (run r26), and no run
was made without it, so its own saving was not measured.

23.7 Floorplan and routing
--------------------------

Both levels are laid out on release 1.3's base floorplans (sections 20.2
and 21.1), with the same outlines, pins, macro places and islands of spare
cells. The revision's cell area differs from release 1.3's, so its
settings fix the row counts of the 1.3 outline (508 core rows in the
partition and a strip of 35 rows in the top) in place of deriving them
from the area.

In the partition each generator's region reaches 300 um into the column
(90 um in release 1.3), at release 1.3's placement density of 0.62. Held to 90 um, the store's wiring crowded the bands' west ends, and
the nets that every generator takes ran between the bands' west ends
through the die margin beside the banks.

The aim is no tracks short before the detailed route, reached by cause
from the congestion map. Where it is missed, three well-founded attempts
with their causes are recorded in the run record (run r26 for the
partition), and the detailed route must be clean in any case. The figures
are listed below.

===========================================  =================  ============
Figure                                       Release 1.3        Release 1.5
                                             (run r22)
===========================================  =================  ============
Partition tracks short before detailed       111                70 (run r26)
routing
Top tracks short before detailed routing     10                 1 (run r27)
Detailed route violations, both levels       0                  0
===========================================  =================  ============

With the mended RTL (run r30) the partition enters detailed routing 1,066
tracks short and the top 5. With the diodes at the block pins (section
16.1, run r34) the partition is 950 tracks short and the top 1, and both
detailed routes are clean.

23.8 Verification
-----------------

The revision runs release 1.3's bench at both levels (section 21.3) with
the vectors that the revision's copy writes (``make low-power-vectors``).
The partition runs the grade's twelve counted runs and its extra bench. At
a release only the design's own bench counts for the mutants, so the top's
twelve runs also hold ``narrow_fall`` and ``release_phase``, each played
with a second released run in one run (``narrow_fall_reset_cfg`` and
``release_phase_underrun``, in place of ``reset_cfg`` and ``underrun``). The second run starts from its own power-up resets on the
next multiple of 64 cycles after the first run's end, and its stream seeds
are moved by the bursts sent before it, so that it sees its released
samples. The vector writer fails a paired run whose file departs from its
two released runs. ``make low-power-vectors-check`` requires every released
file to equal release 1.3's. On the revision's RTL the bench measures one output every 4 cycles inside a
pair and a latency of 28 cycles, as in release 1.3. The scan shift
simulation and the four-state reset check run on the revision as on
release 1.3.

The top's sign-off configuration plants the fourteen faults of release
1.3 (section 21.3) in the revision's copy, and the revision's sign-off
configurations plant the faults below (``tests/cases/low_power_faults.sh``).
Each must fail the bench.

========================  ============================================================
Fault                     Change to the RTL
========================  ============================================================
``b_neighbour``           the update stage takes B from the neighbouring store entry
``phase0_neighbour``      the phase pipeline takes PHASE0 from the neighbouring entry
``load_keeps_pair``       a load leaves its store entry unwritten, so the entry keeps
                          the previous pair's fields
one for each new gate     the gate's enable closes one cycle early
========================  ============================================================

``make low-power-proofs`` compares each changed unit with its release 1.3
unit in a miter whose inputs are free under the interface's assumptions.
These are no advance together with a load, eight loads after a reset
before the first advance, ``scan_en`` low, the
``load_`` fields read only with a load, and write data read only with
``write_en``. The generator's proof is by induction, with the invariant
that each store entry equals the B and PHASE0 that its channel-line holds
in release 1.3's ring. Where induction is undecided, a bounded proof
states its depth, which must cover two complete loads of the ring and two
pixels of every entry. A load of the ring takes 128 cycles at the block's
cadence. An undecided proof fails the step.

The results are listed below.

===================================  ==============  ==============
Figure                               Partition       Top
===================================  ==============  ==============
Faults that fail the bench           12 of 12        28 of 28
Unit proofs passed, and how          5 of 5, k-ind.  1 of 1, k-ind.
Coverage, lines / branches           100% / 99.1%    99.1% / 97.8%
Mutants caught                       29 of 30        27 of 30
===================================  ==============  ==============

Every induction was decided, so no bounded proof was needed. The whole set
takes about 14 minutes on two solver processes, and runs in ``make
signoff``. CI runs its self-test, in which a planted fault in each miter makes
its proof fail. Three faults that close a new enable one cycle early (the
partition's ``PHASE_STEP`` copy and the sequencer's start and pair fields)
change nothing that a run of the released bench reads, so the proofs stand
for them and they are not in the sign-off files.

The sample bank's capture row is not equal to release 1.3's in every
cycle. Where a core reset begins in a cycle with a read in flight, the
reset clears ``read_done`` and the revision does not capture that read's
word, while release 1.3 does one edge later. The reset also clears the
tags that would qualify the word, so no output of the partition differs,
and the proof compares ``read_data`` three edges after a read with no reset
in between.
