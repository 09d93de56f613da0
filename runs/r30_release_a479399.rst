===============================================
r30 Release run of the mended build at a479399
===============================================

1 Run
=====

A clean clone of ``a479399`` with an empty build folder ran ``make signoff
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` and then ``make handoff``, in
156 minutes and under 2, on the same machine as the working build. The layouts
of this commit are those of ``r28`` but for the four-lane top, where the
repair stage moved one crowded clock buffer (``r29``), and the 1.3 change
mapped on it. The trials of ``r29`` and ``r31`` ran beside it at four
threads.

2 Sign-off
==========

Every level gave SIGNOFF PASS with the release bars:

================================  ======  ===========================================
Level                             Groups  Not applicable
================================  ======  ===========================================
``rbf_partition``                 30      frozen, rebuilt, levels, faults
``gomphrena_rbf``                 31      frozen, rebuilt, faults
``gomphrena_rbf_gain_floor``      33      rebuilt
``rbf_partition_lanes4``          30      frozen, rebuilt, levels, faults
``gomphrena_rbf_lanes4``          32      frozen, rebuilt
``gomphrena_rbf_floor_status``    33      rebuilt
``rbf_partition_deep``            31      frozen, rebuilt, levels
``gomphrena_rbf_deep``            32      frozen, rebuilt
``rbf_partition_low_power``       31      frozen, rebuilt, levels
``gomphrena_rbf_low_power``       32      frozen, rebuilt
================================  ======  ===========================================

The table below gives each level's figures. Every figure equals run
``r28``'s but at the four-lane top, whose hold at slow went from +0.432 to
+0.427 ns, and the 1.3 change, whose setup at slow went from +0.125 to
+0.150 ns.

======================  ==========  ==================  ==================  ==========  ========  ==========
Level                   Verdict     Setup slow / fast   Hold slow / fast    Power       IR drop   Die area
                                    (ns)                (ns)                (mW)        (%)       (mm2)
======================  ==========  ==================  ==================  ==========  ========  ==========
1.0 partition           PASS        +0.549 / +1.851     +0.405 / +0.126     43.13       0.178     1.739
1.0 top                 PASS        +0.931 / +2.891     +0.410 / +0.134     179.47      0.372     7.675
1.1 top (ECO)           PASS        +0.055 / +2.891     +0.410 / +0.139     179.63      0.372     7.675
1.2, 1.3 partition      PASS        +0.558 / +1.823     +0.385 / +0.137     69.26       0.151     1.941
1.2, 1.3 base top       PASS        +0.529 / +2.705     +0.427 / +0.136     287.09      0.089     8.553
1.3 top (change)        PASS        +0.150 / +2.704     +0.426 / +0.132     287.12      0.089     8.553
1.4 partition           PASS        +0.537 / +1.918     +0.374 / +0.128     63.01       0.125     2.617
1.4 top                 PASS        +0.481 / +2.864     +0.406 / +0.125     262.00      0.100     11.377
1.5 partition           PASS        +0.333 / +1.663     +0.339 / +0.130     58.86       0.102     1.941
1.5 top                 PASS        +0.246 / +2.701     +0.421 / +0.137     244.98      0.087     8.553
======================  ==========  ==================  ==================  ==========  ========  ==========

3 Mutants at the release
========================

At a release the command counts the design's own bench alone.
``flow/check/mutant_margin.py`` on the ten reports, with every mutant that a
proof replaced at half of its CPU limit or more counted as a survivor, gave
the counts below (bar 26 of 30).

==========================  ================  ===================================  ========
Level                       Own bench         Near-limit proofs                    Margin
==========================  ================  ===================================  ========
1.0 partition               30 of 30          none                                 +4
1.0 top                     27 of 30          none                                 +1
1.1 top (ECO)               27 of 30          none                                 +1
1.2 and 1.3 partition       30 of 30          none                                 +4
1.2 and 1.3 base top        27 of 30          18 (17.8 of 27 s)                    +0
1.3 top (change)            27 of 30          2 (21.7 of 27 s); control 91 (22.1)  +0
1.4 partition               30 of 30          none                                 +4
1.4 top                     27 of 30          none                                 +1
1.5 partition               29 of 30          none                                 +3
1.5 top                     26 of 30          none                                 +0
==========================  ================  ===================================  ========

The 1.5 top's survivors are 2, 4, 13 and 17, so 26 of 30 by its own bench
with 17 standing.

4 Own checks and hand-offs
==========================

76 of the 77 summary steps passed. The one miss is the two-lane
partition's rule report, 5 shapes on ``clknet_2_2__f_u_accumulator__0001_``
(``r29``). The four-lane top's and the 1.3 change's rule reports pass, and
the derivative partition's floorplan check passes against its own start of
52.2%. The unit proofs of the revision, the proofs of the 1.0 survivors on
the 1.1 and four-lane sources, and the four-state checks passed.

The hand-offs of 1.3, 1.4 and 1.5 passed every step. That of 1.1 failed
only its rule report with both abstracts, on the same 5 shapes. The model
check passed at every corner of every hand-off.
