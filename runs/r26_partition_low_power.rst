===================================================
r26 Low-power partition, power recovery and routing
===================================================

1 Runs
======

Release 1.5 builds the partition from the revision's copy of the sources
(``make LEVEL=rbf_partition GRADE=low_power``) on the 1.3 base floorplan:
the outline of 1,007.04 x 1,927.80 um, the slot, band and strip rows, the
pins, the SRAM places and the spare islands of release 1.3. Each run below
went to GDS in about three minutes on eight threads, and its power was
measured by the sign-off's power check at the typical corner on release
1.3's workload run (``signoff run signoff/rbf_partition_low_power.toml
--only power`` with its own output folder). Overflow is given as tracks
short at the global route that the detailed router started from. Each
detailed route ended with no violation.

2 Profile
=========

``make power-profile`` on release 1.3's sign-off run divides its 68.49 mW
as Specification, section 23.1 gives: 29.99 mW of scan flops, of which
15.97 mW in the generators' rings and 5.18 mW in ``ring_b`` and
``ring_phase0``, 11.26 mW of clock buffers in 1,635 cells, 14.32 mW of
SRAMs and 12.92 mW of other cells. Run on the 1.3 change's sources, whose
workload differs from the four-lane grade's only in one expected ``STATUS``
read, the power check wrote the same activity file and instance table and
read 68.492 mW again, so that is the baseline.

3 Changes and their power
=========================

The changes went in one at a time. The table gives each run's power and
tracks short. Runs 1 to 5 placed at the 1.3 density of 0.62 with the
generators held to 90 um of the column, as in 1.3.

===  ==================================================  =========  ========
Run  Change                                              Power      Tracks
                                                         (mW)       short
===  ==================================================  =========  ========
--   release 1.3 (r22)                                   68.49      111
1    B and PHASE0 in a store, 1.3 tree (40 um leaves)    63.50      1,455
2    leaves within 100 um                                61.40      1,403
3    enables of the banks, writer and parameter bank     59.02      505
4    PHASE_STEP, pixel and clear enables, sizing stage   59.24      604
5    a load's fields held in the generator               58.77      586
6    run 5 with generators kept off the bands' west      --         3,589
     100 um
7    run 5 at a density of 0.56                          59.32      310
8    run 5 at 0.56, generators reaching 300 um           58.66      94
9    run 5 at 0.62, generators reaching 300 um           58.32      70
===  ==================================================  =========  ========

The store (run 1) took 4.26 mW off the generators' flops (15.97 to 11.71
mW) and 0.4 mW off the upper tree, while its 32 entry gates added 497 tree
buffers, because each gate's 29 flops got leaves of their own. Leaves of up
to eight sinks within 100 um (run 2) then took the tree from 2,131 to
1,272 buffers and its leaves from 6.40 to 5.21 mW. The enables of run 3
took the non-ring flops from 13.92 to 12.60 mW, and the writer's beat data
behind ``smp_valid`` also quietened the 96-bit write bus down the column
(other cells 13.32 to 12.52 mW). Run 4's tree came out with 1,026 leaves
against 977, which hid the gain of its enables and of the sizing.

Run 1 left the parameter bank's ``load_b`` and ``load_phase0`` with 32
loads a bit, one for each store entry of every generator, against four in
1.3. Run 5 holds a load's fields in each generator and writes the entry at
the next edge, which brought the bus back to four loads a bit and saved
0.47 mW, but not the tracks, so the bus was not their cause.

4 Routing
=========

From run 1 on, the global route lacked tracks in two places. The first was
the bands' west ends, where the generators' cells had crowded: 916 of
generator 1's cells lay within 100 um of the west core edge against 488 in
1.3. The second was a vertical line of gcells at x = 0 to 7 um through
every bank slot, one track short in each. The nets there were the
generators' shared inputs (``pixel_count``, ``phase_step_q`` and their
repeaters), whose loads sat at the west ends of neighbouring bands, so
their routes ran north through the 1.92 um die margin beside the banks.

Keeping the generators off the west 100 um of their bands (run 6) packed
them tighter and left 3,589 tracks short. A lower density (run 7) halved
the count for 0.55 mW, mostly in longer leaf nets. Letting the generators
reach 300 um into the column, against 90 um in 1.3, gave their cells room
east of the band's middle and emptied the die margin (runs 8 and 9). The
density then did not matter for the tracks, and run 9, at 1.3's density,
was kept.

The 70 tracks left before the detailed route lie on 55 vertical and 2
horizontal gcell edges in the column beside bands 1 and 3, at (600 to 800,
300 to 500) and (600 to 800, 1,100 to 1,300) um, where the lanes' outputs
and the bank logic's vertical traffic meet the generators that now reach
into the column. Three attempts are recorded above, and zero was not
reached.

5 Clock tree
============

The tree keeps 1.3's trunk and band taps. Leaves of up to eight sinks
within 100 um replace 1.3's 40 um, because the sign-off's electrical check
holds clock nets to Liberty's fanout limit of 8, so leaves of 12 to 16 sinks
cannot be used.

==================================  ================  ================
Figure                              1.3 (r22)         1.5 (run 9)
==================================  ================  ================
Tree buffers                        1,635             1,354
Leaf buffers                        1,374             1,055
Sinks                               5,168             5,438
Sinks a leaf, mean                  3.8               5.2
Insertion, slow / fast              1.740 / 0.762 ns  1.883 / 0.837 ns
Skew, slow / fast                   0.372 / 0.160 ns  0.429 / 0.182 ns
==================================  ================  ================

Of the 1,055 leaves, 283 drive four sinks or fewer. Most of them serve the
store entries' gated clocks, which run only at a load, and the lockup
latches that the scan stitch adds where a chain changes gate.

6 Sizing
========

The sizing stage (``7_size``) sized down 681 cells on paths with more than
0.3 ns of setup slack at both corners and routed 1,038 nets again. Hold at
the fast corner then read 0.108 ns, under the repair stage's 0.12 ns, and
the hold repair added 239 hold buffers and routed 464 more nets. Setup at slow went from +0.301 to
+0.312 ns.

7 Result
========

The partition was signed off on the databases of commit ``37fd7f0`` with its figures
recorded (``signoff run signoff/rbf_partition_low_power.toml --record``);
the release run of a clean checkout of ``fe6deef`` then gave SIGNOFF PASS
with the release bars and the same final DEF. Its own checks (rule
report, floorplan check, scan shift, utilization) passed on the same
database. The floorplan check judges the placed utilization of 56.6%
against the revision's start of 53.8% on the fixed outline.

=================================  ====================  ====================
Figure                             1.3 base (r22)        1.5 (run 9)
=================================  ====================  ====================
Cells (synthesis)                  36,651                37,367
Die                                1,007.04 x            1,007.04 x
                                   1,927.80 um           1,927.80 um
Starting utilization               52.0%                 53.8%
Placed / routed utilization        54.2% / 58.4%         56.6% / 60.2%
Tracks short before detailed       111                   70
Setup / hold, slow, func           +0.619 / +0.340       +0.387 / +0.399
Setup / hold, fast, func           +1.894 / +0.111       +1.678 / +0.142
Power, workload (typical)          68.49 mW              58.32 mW
of which scan flops                29.99 mW              23.60 mW
of which clock buffers and gates   11.64 mW              8.10 mW
of which SRAMs                     14.32 mW              14.07 mW
Spare cells                        608 in 38 (1.51%)     656 in 41 (1.60%)
Coverage, lines / branches         --                    100% / 99.1%
Mutants caught                     --                    29 of 30
Sign-off                           SIGNOFF PASS          SIGNOFF PASS
=================================  ====================  ====================

The lines of the sign-off run read::

    PASS  slack        30 of 30 items passed, 81 s
    PASS  power        3 of 3 items passed, 275 s
    PASS  drc          3 of 3 items passed, 1009 s
    SIGNOFF PASS rbf_partition_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from ``phase_step_q[6]`` to the generator's phase
product (``product_low_2``), whose copy of ``PHASE_STEP`` now sits behind
its own gate. The SRAMs drew 0.25 mW less than in 1.3, from the quieter
write data, since no read was dropped. The survivor of the mutants
(``pixel_count``'s reset term in its gate's enable) and the control
survivor (``ring_head``'s reset) leave state that the next line pair's
start sets before it is used. The power figures use release 1.3's
workload run, so unlike the earlier releases' they compare the designs.
