=========================================
r21 Four-lane top, floorplan and sign-off
=========================================

1 Runs
======

The four-lane top is built on the views of the four-lane partition of
``r20`` (``make LEVEL=gomphrena_rbf GRADE=lanes4``). Synthesis gave 12,810
cells (12,697 at two lanes, the difference being the gain floor of release
1.1). The partitions of 1,007.04 um by 1,927.80 um stand in a row with
20.16 um channels and 10.08 um side margins, for a die 4,108.80 um wide.
Each run took the top to global route in under half a minute on eight
threads, and to GDS in about two minutes.

2 Global-route overflow
=======================

The top of release 1.0 at four lanes (a strip of 32 rows at 56%) lacked
3,114 tracks at the placed design, nearly all vertical, along the channel
between ``u_part2`` and ``u_part3`` for the whole height of the die (70
tracks in each 50 um square at x = 3,050 um). The placer had put 29
registers of the combiner, 59 of the gain unit and others into the two
north rows, which are there for the buffers of the ``smp`` ports, and
their wires ran down the channel to the strip. The north rows are now
blocked during the first placement and opened again for the port buffers.
The placed design then routed with no overflow.

After the clock tree and the repair at global route, the route stage's
global route lacked 146 tracks, horizontal, in the strip at x = 1,650 to
1,750 um (37 tracks in the worst square). That is the gain unit's divider,
whose 148,565 um2 of cells after scan is 55% of the top's logic, between
the combiner and smoother in the east and the scaler and output pins in
the west. The nets were the divider's stage buses and the repair's
buffers.

- Moving the output pins east, next to the divider (400 um from the die's
  centre in place of 900 um), packed the scaler into the divider's region
  and gave 1,957 tracks. The pins stay where release 1.0 has them.
- Three rows of the strip for routing, which the die-area goal allows,
  lowered the strip's starting utilization from 56% to 51.2% and gave 1
  track before detailed routing. The floorplan check judges the placed
  utilization against the start with those rows counted.

===========================================  ==========  ============
Floorplan                                    Placed      Before
                                             (tracks)    detailed
===========================================  ==========  ============
release 1.0 plan at four lanes                  3,114       --
north rows blocked until the port buffers           0       146
same, output pins 500 um nearer the centre         --       1,957
three routing rows in the strip                     0       1
same, on the final partition (final)                0       8
===========================================  ==========  ============

The last build enters detailed routing with 8 tracks short, all
horizontal, in the divider's region ((1,700, 50) um, 3 tracks) and at the
die's south edge below the strip, and the detailed route ends with no
violation. Zero overflow was reached at the placed design but not before
detailed routing, where the tree and the repair add wires in the divider's
region.

3 Result
========

The die is 4,108.80 um by 2,081.52 um (8.553 mm2, 1.97 to 1), under the
goal of 8.62 mm2. The strip's 35 rows start at 49.7%, and the routed
utilization is 57.1%.

The grade was signed off with the release bars at both levels (``make
signoff-level SIGNOFF_LEVEL=... SIGNOFF_ARGS=--release``, partition first),
and its own checks were run on those two sign-off runs with the targets
that ``make signoff`` uses for the grade. The figures below come from
those runs, on the databases of commit ``001f217``.

==================================  ==================  ==================
Figure                              Two lanes, 1.1      Four lanes
                                    (r19)
==================================  ==================  ==================
Output interval inside a pair       8 cycles            4 cycles
Latency                             32 cycles           28 cycles
Cells (synthesis)                   12,863              12,810
Die                                 7.675 mm2           8.553 mm2
Setup / hold, slow, func            +0.324 / +0.422     +0.858 / +0.395
Setup / hold, fast, func            +2.829 / +0.142     +3.162 / +0.135
Flat timing, slow                   --                  +0.487 / +0.357
Flat hold, fast                     +0.138              +0.125
Flat insertion / skew, slow         3.554 / 0.581 ns    3.582 / 0.608 ns
Flat insertion / skew, fast         1.771 / 0.398 ns    1.690 / 0.292 ns
IR drop, partition + top            0.335 / 0.425%      0.233 / 0.232%
Power, workload (typical)           180.75 mW           283.2 mW
Coverage, lines / branches          99.1 / 98.2%        99.1 / 97.8%
Mutants (all / control)             27 / 30, 19 / 20    27 / 30, 19 / 20
Sign-off                            SIGNOFF PASS        SIGNOFF PASS
==================================  ==================  ==================

The top's worst setup path runs from the gain register into the scaler's
multiplier (``u_gain/out_gain[2]`` to ``u_scaler/product_i[20]``, +0.858
ns). The worst hold is ``desc_data[26]`` into the sequencer at fast
(+0.135 ns), and in the flat block ``axi_rdata[31]`` (+0.125 ns). The
scan shift passed through every chain (partition chains of 2,572 and
2,571 flops, top chains 8 and 9 of 1,357 and 1,356), the four-state check
passed for each first reset, ``GAIN_FLOOR`` reads as specified after scan
and the resets, and the rule reports are 0 / 0 / 0 at both levels.

The hand-off of the grade (``make handoff GRADE=lanes4``) passed every
part. Its model check compared 1,208 figures at each corner with none
beyond 10 ps; the largest difference is +9.1 ps at ``desc_ready`` at the
slow corner, close to the tolerance. Power is higher than at two lanes
because the grade's workload runs its pairs back to back at the full rate.

The lines of the sign-off run read::

    PASS  faults       6 of 6 items passed, 50 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gomphrena_rbf_lanes4: 32 passed; not applicable: frozen, rebuilt

4 Release run
=============

A clean checkout of commit ``97e32f8``, with an empty build folder, ran
``make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` and then ``make
handoff``, in 60 minutes in all. The five final DEF files equal those of the
working build above, and the three of the two-lane grade equal those of the
release 1.1 build. The sign-off lines and the summary's four-lane part
read::

    SIGNOFF PASS rbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gomphrena_rbf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS gomphrena_rbf_gain_floor: 33 passed; not applicable: rebuilt
    SIGNOFF PASS rbf_partition_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gomphrena_rbf_lanes4: 32 passed; not applicable: frozen, rebuilt
    flat timing, lanes4                PASS
    IR drop, lanes4                    PASS
    rule report gomphrena_rbf, lanes4  PASS
    floorplan gomphrena_rbf, lanes4    PASS
    scan shift gomphrena_rbf, lanes4   PASS
    four-state reset check, lanes4     PASS
    GAIN_FLOOR after scan and resets   PASS
    proofs of the 1.0 survivors, 1.1 and lanes4 PASS

Every one of the 39 steps of the summary passed. Both hand-offs passed
every part; the four-lane model check's largest differences are +9.1 ps
(slow), +3.9 ps (typical) and +2.3 ps (fast), and the two-lane ones +6.1,
+4.4 and +3.0 ps.

The release bars leave out the kit's extra DRC rules above 10,000 cells.
They were run on the grade's databases in runs of their own (``signoff run
... --only drc`` without ``--release``): the partition passed them in 846 s
and the top in 1,150 s, with density not checked in either run::

    PASS  drc          3 of 3 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1150 s
