======================================
r22 Spare cells in the four-lane grade
======================================

1 Runs
======

Release 1.3 lays out both four-lane levels again with islands of spare
cells (Specification, section 21.1), from the RTL and floorplans of release
1.2 (``make LEVEL=rbf_partition GRADE=lanes4``, then ``LEVEL=gomphrena_rbf``,
eight threads). The islands are added in the place stage after global
placement by ``flow/common/spares.tcl`` and reported in
``reports/spares_placed.txt``. The figures below are from the working build
of the commit that this record lands with.

2 Spare placement
=================

The first cover put islands up to x = 610 um in the partition, at the east
end of the bands, and the partition then lacked 66 tracks before detailed
routing against 24 in release 1.2. The squares over capacity were those of
release 1.2 at the band mouths (x = 600 to 750 um), and the islands next to
them added cells there. The keepout over the band mouths was widened from
590-740 um to 540-760 um, and the figure came back to 24.

Two faults of the islands themselves showed in the first sign-off of the
partition. The tie cells shared their names with their nets, which the
sign-off command's gate-level readers refused (a cell and a signal of one
name), and the tie nets were unrouted, because the detailed router leaves a
dont_touch net alone. With the nets free, the repair buffered their fanout
of 15 and more, so that the flops hung on a buffer. The tie cells are now
``spare_NN_tiehi`` and ``spare_NN_tielo``, the tie nets stay dont_touch
through placement and repair, and the route stage frees them just before
its detailed route.

The counts of the final base are below. The shares exceed the plan's 1% and
2%, because a reach of 150 um over the partition's bands and 300 um column,
and over the top's 132 um strip, needs these many islands (a greedy cover
on a 25 um grid of the placed cells, with redundant islands dropped).

=============================  =============  =============
Figure                         Partition      Top
=============================  =============  =============
Islands                        38             26
Spare cells                    608            416
Share of placed cells          1.51%          2.85%
Farthest bin from an island    226 um         160 um
Cells in bins beyond 150 um    24             3
=============================  =============  =============

The bins beyond the reach hold one or two stray cells each. The floorplan
check now counts spare cells apart from the logic whose utilization it
judges (0.9% of the partition's free area, 1.3% of the strip's), and free
spare flops, whose clock is on their island's tie net, apart from scan
flops left off a chain. On a copy of the placed partition with one spare
flop's clock moved to another net, the check counted that flop as off a
chain and failed.

3 Congestion and timing against 1.2
===================================

=================================  ==================  ==================
Figure                             1.2 (r20, r21)      1.3 base
=================================  ==================  ==================
Partition tracks short, placed     9                   11
Partition tracks short before      24                  111
detailed routing
Top tracks short, placed           0                   0
Top tracks short before detailed   8                   10
routing
Partition setup / hold, slow       +0.488 / +0.404     +0.619 / +0.340
Partition setup / hold, fast       +1.888 / +0.145     +1.875 / +0.111
Top setup / hold, slow             +0.858 / +0.395     +0.904 / +0.423
Top setup / hold, fast             +3.162 / +0.135     +2.989 / +0.106
Flat insertion / skew, slow        3.582 / 0.608 ns    3.286 / 0.523 ns
Flat hold, worst                   +0.125              +0.040 (``out_q[3]``)
IR sum, VDD / VSS                  0.233 / 0.232%      0.228 / 0.212%
Power, partition / top (typical)   68.3 / 283.2 mW     68.5 / 283.9 mW
Placed cells, partition / top      --                  44,236 / 17,570
=================================  ==================  ==================

The partition's figure before detailed routing is not within the noise of
about 15 tracks recorded in r20. The placed design is as in release 1.2 (11
tracks against 9), and the growth comes at the route stage's last global
route after the tree and the repair: it stopped at its 14th extra
iteration with 111 tracks above the layers' adjusted capacity, still
falling (198, 163, 111), because every one of those 108 gcell edges still
had free tracks. The squares are the band mouths of release 1.2 (x = 650
to 750 um beside banks 2 and 3), with no spare net among their nets. The
build before the tie nets were held, identical but for 76 tie-net
buffers, entered detailed routing 24 tracks short. The detailed route is
clean at both levels. This target is listed open.

The flat hold of +0.040 ns at ``out_q[3]`` at the fast corner is lower than
release 1.2's +0.125 ns and passes.

4 Sign-off
==========

Both levels were signed off with the release bars (``make signoff-level
SIGNOFF_LEVEL=... SIGNOFF_ARGS=--release``, partition first), after their
run records in ``runs/signoff.csv`` were renewed with ``--only
timing,layout --record``. The own checks of the grade passed on those runs:
flat timing in every mode and corner, the hold endpoints, the IR sum,
utilization (58.4% partition, 58.2% strip, routed), the rule reports (0 / 0
/ 0), the floorplan checks, and the scan shift (partition chains of 2,572
and 2,571 flops, top chains 8 and 9 of 1,357 and 1,356). ::

    SIGNOFF PASS rbf_partition_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gomphrena_rbf_lanes4: 32 passed; not applicable: frozen, rebuilt

The spare-cell maps of the base (``make handoff-spares GRADE=lanes4
HANDOFF_ECO=``) list 608 and 416 spare cells, all free.
