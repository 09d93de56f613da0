====================================
r25 Deep-history top, strip and pins
====================================

1 Runs
======

The top of release 1.4 is the 1.3 function with ``STATUS.FLOOR`` in RTL,
built from the derivative's copy (``make LEVEL=gomphrena_rbf GRADE=deep``)
over the partition of run ``r24``. Synthesis gave 12,831 cells in the sign-off's
count, against 12,845 for the 1.3 base, whose ``STATUS.FLOOR`` was added in
metal. Each run took the top to GDS in about
four minutes on eight threads.

The outline follows from the partition: four partitions of 1,165.44 x
2,245.32 um in a row with 20.16 um channels and 10.08 um margins, and the
strip along the south edge. The strip's rows at 56% gave 30 rows (113.4
um), and a die of 4,742.40 x 2,380.14 um.

2 Strip and pins
================

At the first placement the top had no track short, but the last step of
the divider missed setup by 1.0 ns (``u_sequencer/status_sticky[5]``) and
the gain register by 0.4 ns. The divider's steps had placed their
registers near the gain register at x = 960 um and their logic from 2,500
to 5,000 um, east of the smoother, so the last step's output crossed 2 mm
of strip. Guide regions that held the gain unit to 2 mm of the strip met
setup (+0.45 to +0.91 ns placed), but pushed the scaler, the combiner and
the smoother out of their places, and the placement lacked 8,317 to 69,858
tracks. They were not kept. With the partition of ``r24`` the free
placement met setup (+0.34 ns after the tree), and the causes left were in
the strip's routing.

=====================================================  ==========  ============  ===========
Build                                                  Placed      Before        Setup, slow
                                                       (tracks)    detailed      (flow, ns)
=====================================================  ==========  ============  ===========
30-row strip (113 um), output pins as in 1.3               0         1,969          +0.410
35-row strip (8 routing rows)                              0            31          +0.541
same, output pins over 800 um                              0            87          +0.949
same, density 0.50                                        53           231          +0.554
output pins 1,700 to 900 um west of the middle             0             5          +0.782
output pins 1,400 to 900 um west, tree buffers apart       0             1          +0.702
same, u_part1's clock pin balanced (final)                 0             2          +0.799
=====================================================  ==========  ============  ===========

- The strip is 4,742 um long, and at 56% the rows leave it 113 um high,
  against 132 um in the four-lane top, while the divider's 47-bit buses
  run as far. Eight routing rows bring it to the four-lane top's 35 rows
  and 11.38 mm2 of die, inside the goal of 11.46 mm2.
- The remaining squares lay in the strip's south row beside the output
  pins, where the scaler packed 517 cells within 150 um across the
  divider's buses. A wider pin span moved the spot, and a lower density
  spread every unit and made it worse. The output pins now lie from 1,700
  to 900 um west of the strip's middle (671 to 1,471 um), past the
  divider's last step, where the scaler settles beside the gain register.
  The floorplan check's pin order then failed, because the output pins
  must lie east of the descriptor pins (600 to 960 um), so they now lie
  from 1,400 to 900 um west of the middle (971 to 1,471 um).
- In that build two leaf buffers of the sequencer's gated clock abutted,
  the router joined their inputs on Metal3 beyond the 1.0 um of pin
  access, and the route stage's clock access pass closed the jog on its
  layer until the net had no way in and no wire, which the pass took as
  clean (RCX-0577 at the repair). The tree's buffers now keep two sites
  apart as in the partitions, and the route stage stops on a clock net
  left without wire.

The last global route lacks 2 tracks on two single edges of the strip, over
the divider's step buses. The detailed route ends with no violation.

3 Clock tree
============

The trunk and the ``cfg_clk`` delay chain are those of 1.3. The clock pins
stay at the south-west corner, and the east partition's far SRAMs lie
about 900 um farther from them than in 1.3. The tree builder gave
``u_part1``'s clock pin one buffer level fewer than the other partitions'
(its leaf hangs directly under the strip tap), and it arrived 0.2 ns early
at the tree and 0.29 ns early in flat timing, where the skew read 0.714 ns
against the limit of 0.7 ns::

    top          2615 pins  3.299 to 3.430 ns
    u_part0      5283 pins  3.182 to 3.604 ns
    u_part1      5283 pins  2.891 to 3.312 ns

The tree stage now measures each partition's clock pin at the slow corner
and puts a buffer in front of a pin more than 0.08 ns earlier than the
latest (``partition_clock_balance``). One buffer brought ``u_part1`` from
1.076 to 1.188 ns against 1.265 ns, and the flat skew to 0.575 ns::

    top          2615 pins  3.223 to 3.379 ns
    u_part0      5283 pins  3.106 to 3.528 ns
    u_part1      5283 pins  2.961 to 3.383 ns

A tolerance of 0.05 ns, less than half of the buffer's 0.11 ns, made the
pins overtake each other and left 0.10 ns between them after four rounds.

The east partition's clock pins, its nine SRAMs' among them, arrive at
3.108 to 3.530 ns in flat timing at the slow corner, within 0.01 ns of
the west partition's (3.106 to 3.528 ns) and 1.57 ns inside the insertion
limit of 5.1 ns, so the 900 um of extra trunk to them costs nothing that
the tree does not balance.

4 Result
========

The top was signed off at commit ``eac6017`` with its figures recorded
(``signoff run signoff/gomphrena_rbf_deep.toml --record``) over the
partition of run ``r24``, and the own checks of the flat derivative were
run on both sign-off runs' outputs (``make signoff``'s steps for the
derivative, by hand).

=================================  ====================  ====================
Figure                             1.3 base top (r22)    Deep history
=================================  ====================  ====================
Cells (synthesis)                  12,845                12,831
Die                                4,108.80 x            4,742.40 x
                                   2,081.52 um           2,399.04 um
Die area (goal 11.46 mm2)          8.553 mm2             11.377 mm2
Routed utilization (own check)     58.2%                 50.1%
Tracks short before detailed       10                    2
Setup / hold, slow, func           +0.904 / +0.423       +0.764 / +0.445
Setup / hold, fast, func           +2.989 / +0.106       +3.146 / +0.139
Flat setup / hold, worst           +0.605 / +0.040       +0.537 / +0.072
Flat insertion, slow / fast        3.287 / 1.540 ns      3.713 / 1.721 ns
Flat skew, slow / fast             0.523 / 0.280 ns      0.575 / 0.245 ns
Static IR drop, sum VDD / VSS      0.228% (worst)        0.200% / 0.235%
Power, workload (typical)          283.9 mW              260.6 mW
Spare cells                        416 in 26 (2.85%)     432 in 27 (2.94%)
Coverage, lines / branches         99.1% / 97.8%         99.1% / 97.8%
Mutants caught                     27 of 30              28 of 30
Faults                             13 of 13 (change)     22 of 22
Sign-off                           SIGNOFF PASS          SIGNOFF PASS
=================================  ====================  ====================

The lines of the sign-off run read::

    PASS  slack        36 of 36 items passed, 89 s
    PASS  drc          3 of 3 items passed, 1967 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gomphrena_rbf_deep: 31 passed; not applicable: frozen, rebuilt, record

The worst setup path of the top is the combiner's power sum, and the
divider's last step keeps +1.0 ns or more. The flat hold is +0.072 ns at
``out_q[3]`` at the fast corner, as in 1.3 the output register of the
scaler. The hand-off of the derivative (``make handoff GRADE=deep``)
passed every part, with the model's largest difference +5.9 ps at the fast
corner (``desc_ready``). The scan shift through all ten chains and the
four-state check passed. The routed utilization is the utilization
check's figure of the strip, lower than in 1.3 because of its eight
routing rows.

5 Release run
=============

A clean checkout of ``736e503`` ran ``make signoff SIGNOFF_THREADS=10
SIGNOFF_ARGS=--release`` and then ``make handoff`` in 116 minutes. Every
level was rebuilt and signed off with the release bars, and all 62 steps of
the summary passed, the derivative's own checks with the figures above.
Every final DEF equals the working build's, and the six released levels'
equal release 1.3's. The hand-offs of 1.1, 1.3 and 1.4 passed, with the
model's largest difference +6.1, +5.8 and +5.9 ps. ::

    SIGNOFF PASS rbf_partition_deep: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gomphrena_rbf_deep: 32 passed; not applicable: frozen, rebuilt
    four-state reset check, deep       PASS

