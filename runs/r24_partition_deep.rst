===============================================
r24 Deep-history partition, outline and routing
===============================================

1 Runs
======

Release 1.4 builds the partition from the derivative's copy of the sources
(``make LEVEL=rbf_partition GRADE=deep``). Each bank holds its 256 samples
a channel in two 512x32 halves that face each other across the bank's
band, the upper one in R0 and the lower one in MX. The sign-off's size
check counted 37,092 synthesized cells against 36,651 at four lanes (the
capture rows of both halves, the half select and the wider lag and address
paths), and 640,507 um2 of cells after scan against 629,190 um2. The
synthesis log's own count, 37,101 and 36,656, also takes in the SRAMs, nine
in the derivative's partition and five at four lanes. Every run took the partition to global
route with ``make congestion`` in under a minute on eight threads, and the
last two went on to GDS. Overflow is given as tracks short at the placed
design and at the global route that the detailed router started from.

2 Outline
=========

The floorplan derives the height from the row budget: eight bank slots of
61 rows, a parameter slot of 39 rows, end strips of 2 and 7 rows, and the
bands from the rest at 52% of the free area. Two outlines from the plan's
range were placed side by side with the same regions.

=========================  ===================  ===================
Figure                     Column 456 um (2:1)  Column 396 um (1.8:1)
=========================  ===================  ===================
Die                        1,165.44 x           1,105.44 x
                           2,245.32 um          2,366.28 um
Die area                   2.617 mm2            2.616 mm2
Band height                14 rows, 52.9 um     22 rows, 83.2 um
Tracks short, placed (a)   2,350                844
Tracks short, placed (b)   2                    21
=========================  ===================  ===================

In (a) each bank's logic, generator and lane shared one region, the band
and the column beside both halves. The overflow was horizontal, in the
bands from x = 400 to 650 um, up to 125 tracks in a 50 um square at band
0. About 1,600 cells of each lane, 45% of it, sat in the band west of the
column, and the lane's 50 output nets and 8 phase nets then crossed the
band mouth beside the bank's own traffic. In (b) the bank's registers,
capture rows and half select are held to the band, and the generator and
lane to the column beside the two halves. The narrow bands then carry only
the bank's ports (24 write data, 9 write and 9 read address bits shared by
both halves, and 24 read bits after the select), and the 2:1 outline was
taken, because it also gives the top its 2:1 shape.

3 Lockup latches and antennas
=============================

The first routed build broke the antenna ratio on two clock nets
(``clknet_2_0__f_g_bank_1__u_gen__0001_`` at 360.5 and
``clknet_5_27__f_g_bank_2__u_gen__0002_`` at 205.4, limit 200), and the
route stage could not repair them (GRT-0243). Each net fed a single leaf
buffer 1.2 to 1.3 mm south of its branch, which clocked one lockup latch.
The scan stitch places a latch beside the flop whose clock it takes, but
the incremental placement that follows had pulled it toward the next flop
of the chain, in another bank's column. The settings now put every lockup
latch and its tie back beside that flop after the incremental placement
(``lockups_beside_flop``), and the routed partition has no antenna
violation. The same build placed at a density of 0.58 in place of 0.62,
because the lanes beside bank 2 had left 3 tracks short before the
detailed route in the column at (770 to 813, 814) um.

===========================================  ==========  ============
Build                                        Placed      Before
                                             (tracks)    detailed
===========================================  ==========  ============
2:1, one region a bank                          2,350       --
2:1, bank logic in band, lane in column             2        3
same, lockups beside their flops, 0.58              1        1
===========================================  ==========  ============

The last global route lacks one track on one vertical edge at (777, 281)
um, in lane 3's column west of its cells, where lane 3's outputs run south
to the accumulator beside ``frame_cycle`` and ``tag_valid``. The detailed
route ends with no violation.

4 SRAM read paths
=================

The half select follows the capture row (``half_data`` captured from each
half's ``B_DOUT``, ``read_data`` selected by ``read_half``), so the macro's
access path ends at a flop with no logic in front of it, as in release
1.3. Only the addressed half is read. The worst ``B_DOUT`` capture path
and the worst path of the partition are given in section 6.

5 Clock tree
============

The trunk has four band taps as at four lanes, each at the centre of a
14-row band, now with two SRAMs a tap. Insertion at the routed partition
is 1.934 ns slow and 0.866 ns fast, with a skew of 0.406 and 0.170 ns
(1.3: 1.83 ns and 0.41 ns slow).

6 Result
========

The partition was signed off at commit ``9730204`` with its figures
recorded (``signoff run signoff/rbf_partition_deep.toml --record``); the
release bars are applied by the release run. Its own checks (rule report,
floorplan check) passed on the same database.

=================================  ====================  ====================
Figure                             1.3 base (r22)        Deep history
=================================  ====================  ====================
Cells (synthesis)                  36,651                37,092
Die                                1,007.04 x            1,165.44 x
                                   1,927.80 um           2,245.32 um
Die area (goal 2.65 mm2)           1.941 mm2             2.617 mm2
Starting utilization               52.0%                 51.9%
Routed utilization (own check)     58.4%                 58.5%
Tracks short before detailed       111                   1
Setup / hold, slow, func           +0.619 / +0.340       +0.538 / +0.356
Setup / hold, fast, func           +1.875 / +0.111       +1.882 / +0.109
Worst hold, both modes             +0.107 (shift)        +0.106 (shift)
Worst SRAM read capture, slow      --                    +1.18 ns
Static IR drop, VDD / VSS          --                    0.121% / 0.126%
Power, workload (typical)          68.5 mW               62.7 mW
Spare cells                        608 in 38 (1.51%)     688 in 43 (1.68%)
Coverage, lines / branches         --                    100% / 99.0%
Mutants caught                     --                    30 of 30
Faults of the derivative           --                    7 of 7
Sign-off                           SIGNOFF PASS          SIGNOFF PASS
=================================  ====================  ====================

The lines of the sign-off run read::

    PASS  slack        30 of 30 items passed, 124 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  faults       7 of 7 items passed, 101 s
    SIGNOFF PASS rbf_partition_deep: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path is the accumulator's power sum (``acc_pow[0]`` to
``acc_pow[27]``), as at four lanes. The worst SRAM read capture was taken
in an own timing session on the sign-off run's netlist and slow SPEF
(``B_DOUT`` of ``g_bank[3]``'s lower half, access 6.96 ns, captured in
``half_data[0]``). The spare islands reach every placed cell within 150
um but 64 cells in bins of one or two, the farthest 305 um away; bins of
the SRAMs' tie cells under the parameter bank, added after the islands,
lie up to 250 um away. The power figures come from each release's own
workload run, whose vectors differ, so they are not a like-for-like
comparison of the designs.
