=========================================
r27 Low-power top, power and sign-off
=========================================

1 Runs
======

Release 1.5 builds the top from the revision's copy of the sources (``make
LEVEL=gomphrena_rbf GRADE=low_power``) over the revision's partition views,
on the 1.3 base floorplan: the outline of 4,108.80 x 2,081.52 um, the
35-row strip, the partition places, the pins and the spare islands. The
revision's settings fix the strip at 1.3's 35 rows, because the top's own
cells differ. A build from synthesis to GDS took under a minute on eight
threads.

2 Power
=======

The sign-off's power check counts each partition at its own run's figure
and adds the top's own cells. Release 1.3's change drew 283.898 mW, of
which 273.97 mW were the four partitions at 68.49 mW and 9.93 mW the top's
own logic (``make power-profile`` on its sign-off run). The top's own
changes are the sequencer's enables (Specification, section 23.4), leaves
within 100 um in place of 60 um, and the sizing stage.

==================================  ==============  ==============
Figure                              1.3 change      1.5
==================================  ==============  ==============
Partitions, four at their own run   273.97 mW       233.28 mW
Top's own scan flops                5.07 mW         4.64 mW
Top's own clock buffers and gates   2.44 mW         2.34 mW
Top's own other cells               2.43 mW         2.36 mW
Top's own logic in all              9.93 mW         9.34 mW
Block                               283.90 mW       242.62 mW
==================================  ==============  ==============

The line sequencer, where the gated counters and strobes are, went from
1.89 to 1.51 mW. The block draws 14.5% less than release 1.3's change,
against the goal of 12%.

3 Clock tree
============

The top's tree keeps its trunk to one tap at the partitions' clock pins and
its tolerance for the partitions' insertion delay.

==================================  ================  ================
Figure                              1.3 change        1.5
==================================  ================  ================
Tree buffers                        797               649
Leaf buffers                        638               509
Sinks                               2,765             2,778
Sinks a leaf, mean                  4.3               5.5
==================================  ================  ================

4 Routing and sizing
====================

The global route that the detailed router started from lacked 1 track, on
one horizontal gcell edge, against 10 for the 1.3 base top. The sizing
stage sized down 492 cells and routed 1,095 nets again, and setup at slow
went from +0.852 to +0.295 ns. Hold stayed above the repair stage's
margin, so no hold repair followed.

5 Result
========

The top was signed off on the databases of commit ``37fd7f0`` with its figures recorded
(``signoff run signoff/gomphrena_rbf_low_power.toml --record``), over the
partition's run of r26. The own checks passed on the flat revision: flat
timing in both modes at every corner (worst setup +0.387 ns at slow, worst
hold +0.130 ns at fast, at ``axi_rdata[29]`` in shift mode), insertion
3.507 and 1.673 ns and skew 0.584 and 0.278 ns at slow and fast, the worst
clock slew at the register clock pins 85 ps at slow against 88 ps for 1.3
(140 ps against 169 ps over all pins of the tree), the IR sum of 0.178% on
VDD and 0.183% on VSS, the top's utilization (51.1% placed, 57.6% routed),
the rule reports, the floorplan checks, the scan shift through all ten
chains and the four-state check. ``make handoff GRADE=low_power`` passed
every part, with the model check's largest difference +5.7 ps (slow) and
both levels' pins equal to the 1.3 base's in name, layer and position
(221 and 636 pins).

The lines of the sign-off run read::

    PASS  power        4 of 4 items passed, 390 s
    PASS  faults       14 of 14 items passed, 105 s
    SIGNOFF PASS gomphrena_rbf_low_power: 31 passed; not applicable: frozen, rebuilt, record

The top's survivors of the mutants are the gain unit's ``saturate`` term
and an inverted clock in the gate wrapper, the same classes as in releases
1.2 to 1.4, and the lane gate's ``in_valid`` term, with which the gate
opens in more cycles and no output changes.

The release run of a clean checkout of ``fe6deef`` (``make signoff
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release``) rebuilt the level to a final
DEF equal to the working build's and gave SIGNOFF PASS with the release
bars, with the revision's faults in its sign-off file.
