==============================================
r20 Four-lane partition, floorplan and routing
==============================================

1 Runs
======

Release 1.2 builds the partition at ``LANES`` = 4 from the grade's copy of
the sources (``make LEVEL=rbf_partition GRADE=lanes4``). Synthesis gave
36,656 cells (36,651 in the sign-off's count), against 29,415 at two lanes
and the ceiling of 38,000. Every run below took the partition to global
route with ``make congestion`` in under a minute on eight threads, and the
runs named in the last column went on to GDS with ``make gds``. The
overflow is given as tracks short, at the placed design (``make
congestion``) and at the global route that the detailed router started
from.

2 Global-route overflow
=======================

The floorplan of release 1.0 at four lanes, with the column widened to
307.20 um for the outline of about 1,007 um by 1,916 um, lacked 1,281
tracks, most of them at the east mouth of band 1 ((600, 1,050) to (650,
1,200) um, up to 90 tracks in a 50 um square). The nets there were the
generators of banks 0, 2 and 3 and the write data of banks 1 to 3. The
placer had drawn all four lanes south to the parameter bank and the
accumulator, and had scattered the generators over other bands, because a
generator's own ties (10 nets to its bank, 8 to its lane, 58 shared with
the parameter bank) are few against its 5,000 cells. Every bank's reads
and every generator's wires then crossed other bands.

The causes were taken in turn.

- Each band's generator and bank logic, and its lane, were held to the
  band by placement regions. With the lanes held in the column beside
  their banks, the lanes' 50 nets each to the accumulator filled the
  column (63,287 tracks), so the lanes were left free. The generators and
  bank logic alone in their bands gave 981 tracks.
- The rest lay in the strip under the parameter bank, which has no way
  north but past the bank's east side. The strip was filled with cells of
  other units. Nine rows in place of five made it worse (1,307 tracks),
  because more cells went there. The parameter bank's logic was then held
  to that strip and to a block 100 um wide east of the bank (554 tracks).
- The regions were fences to the end of the flow, so the port buffers and
  the repair, which join no region, were pushed out of the units they
  serve (the ``prm_`` input buffers sat 130 um east of their pins). The
  regions now guide the first placement only and are removed before the
  port buffers (379 tracks).
- The remaining overflow was vertical, along the column's west edge beside
  the bank slots, where the SRAM's obstruction leaves part of each gcell
  without vertical tracks. An east halo of 20 um in place of 10 um, with
  the column 9.6 um narrower so that the die kept its width, gave 98
  tracks (124 before detailed routing).
- The generators still spread over the column's part of their band rows,
  where the lanes and the vertical traffic are. The band regions now end
  90 um into the column (9 tracks placed, 29 before detailed routing).
  Ends of 30, 60, 120 and 150 um gave 40, 26, 28 and 44 tracks, which is
  within the placer's noise of about 15 tracks, so the figure was not
  pressed further.

A pin-side halo of 10 um in place of 6 um gave 24 tracks placed and 19
before detailed routing, within the same noise and at 20 um more height,
so it was not kept.

===========================================  ==========  ============
Floorplan                                    Placed      Before
                                             (tracks)    detailed
===========================================  ==========  ============
release 1.0 plan at four lanes                  1,281       --
lanes, generators and bank logic fenced        63,287       --
generators and bank logic fenced                  981       --
same, south strip of nine rows                  1,307       --
parameter bank's logic fenced to its strip        554       --
regions guide the first placement only            379       --
east halo 20 um, column 297.6 um                   98       124
band regions end 90 um into the column              9       29
same, tree buffers two sites apart (final)          9       24
===========================================  ==========  ============

The partition enters detailed routing with 24 tracks short, in gcells of
12 horizontal and 9 vertical edges at the band mouths beside the column
(the worst at (650, 800) um, 5 tracks, where band 2 meets bank 2's
slot). The detailed route ends with no violation. Zero overflow was not
reached; the cause is the traffic of four bands into the column through
the gcells beside the SRAMs' east edges.

3 Clock tree
============

The trunk has four band taps, one a band. In the first routed run the
route stage's clock pass left 7 non-leaf clock nets with wire on Metal2
and Metal3 after three reroutes, and the rule report of the final database
counted 10 such shapes on two nets. In both cases a tree buffer abutted
the next level's buffer, and the router ran a stub from one buffer's
output to the other's input below Metal4. The tree's buffers now keep two
sites apart in every legalization, and the pass ends with none after the
first route. Skew at the routed partition is 0.41 ns slow and 0.17 ns
fast, insertion 1.83 and 0.80 ns.

4 Result
========

The last build, at commit ``001f217``, was signed off with the release bars (``make
signoff-level SIGNOFF_LEVEL=rbf_partition_lanes4 SIGNOFF_ARGS=--release``).

===============================  ================  ================
Figure                           Two lanes (r17)   Four lanes
===============================  ================  ================
Cells (synthesis)                29,410            36,651
Die                              958.56 x          1,007.04 x
                                 1,814.40 um       1,927.80 um
Starting utilization             51.9%             52.0%
Routed utilization               57.6%             57.9%
Tracks short before detailed     17                24
Setup / hold, slow, func         +0.451 / +0.391   +0.488 / +0.404
Setup / hold, fast, func         +1.910 / +0.139   +1.888 / +0.145
Worst hold, both modes           --                +0.140 (shift)
Power, workload                  43.4 mW           68.3 mW
Sign-off                         SIGNOFF PASS      SIGNOFF PASS
===============================  ================  ================

The lines of the sign-off run read::

    PASS  slack        30 of 30 items passed, 65 s
    PASS  drc          3 of 3 items passed, 390 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbf_partition_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The power figure is the workload of the grade, which runs pairs at the
full rate, where the two-lane workload idles between pairs.
