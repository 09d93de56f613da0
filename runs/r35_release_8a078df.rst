=====================================================
r35 Release run of the block diodes at 8a078df
=====================================================

1 Run
=====

A clean clone of ``8a078df`` with an empty build folder ran ``make signoff
SIGNOFF_THREADS=14 SIGNOFF_ARGS=--release`` and then ``make handoff``, in
200 and 2 minutes, on the same machine as the working
build, with CI's run of ``c86c048`` beside it for its first 49 minutes. The
commit carries the diodes at the low-power levels' block pins, the
low-power partition's repair on sign-off parasitics, the strict antenna
check as the last step of ``make signoff``, and the records of ``r34``. The
final DEFs of all ten levels equal the working build's: the two low-power
levels those of ``r34``, the eight others those of ``r33``.

2 Sign-off
==========

Every level gave SIGNOFF PASS with the release bars:

================================  ========  ============================================
Level                             Groups    Not applicable
================================  ========  ============================================
``rbf_partition``                 30        frozen, rebuilt, levels, faults
``gomphrena_rbf``                 31        frozen, rebuilt, faults
``gomphrena_rbf_gain_floor``      33        rebuilt
``rbf_partition_lanes4``          30        frozen, rebuilt, levels, faults
``gomphrena_rbf_lanes4``          32        frozen, rebuilt
``gomphrena_rbf_floor_status``    33        rebuilt
``rbf_partition_deep``            31        frozen, rebuilt, levels
``gomphrena_rbf_deep``            32        frozen, rebuilt
``rbf_partition_low_power``       31        frozen, rebuilt, levels
``gomphrena_rbf_low_power``       32        frozen, rebuilt
================================  ========  ============================================

``make signoff`` exited 0 after 12,023 s, with 78 of 78 summary steps
passing: the ten sign-off runs, every own check of each grade, the proofs,
and the strict antenna check of the six tops.

The table below gives each level's figures: setup and hold are the worst
of the functional mode's register and port checks, power is at the typical
corner on each release's workload run.

======================  ==========  ==================  ==================  ==========  ========  ==========
Level                   Verdict     Setup slow / fast   Hold slow / fast    Power       IR drop   Die area
                                    (ns)                (ns)                (mW)        (%)       (mm2)
======================  ==========  ==================  ==================  ==========  ========  ==========
1.0 partition           PASS        +0.459 / +1.850     +0.405 / +0.127     43.14       0.178     1.739
1.0 top                 PASS        +0.791 / +2.902     +0.409 / +0.126     179.44      0.423     7.675
1.1 top (ECO)           PASS        +0.368 / +2.880     +0.432 / +0.153     179.61      0.438     7.675
1.2, 1.3 partition      PASS        +0.558 / +1.823     +0.385 / +0.137     69.26       0.151     1.941
1.2, 1.3 base top       PASS        +0.529 / +2.705     +0.427 / +0.136     287.09      0.089     8.553
1.3 top (change)        PASS        +0.150 / +2.704     +0.426 / +0.132     287.12      0.089     8.553
1.4 partition           PASS        +0.537 / +1.918     +0.374 / +0.128     63.01       0.125     2.617
1.4 top                 PASS        +0.481 / +2.864     +0.406 / +0.125     262.00      0.100     11.377
1.5 partition           PASS        +0.370 / +1.674     +0.385 / +0.138     58.89       0.102     1.941
1.5 top                 PASS        +0.375 / +3.048     +0.396 / +0.139     244.84      0.078     8.553
======================  ==========  ==================  ==================  ==========  ========  ==========

3 Mutants at the release
========================

Counted by each level's own bench with ``flow/check/mutant_margin.py``, a
proof at half its CPU limit or more counting as a survivor: the partitions
30, 30, 30 and 29 of 30 (margins +4, +4, +4 and +3), the 1.0, 1.1, 1.2, 1.3
and 1.4 tops 27 (+1) and the 1.5 top 26 (+0), as in ``r33``. No proof came
near its limit.

4 Strict antenna check
======================

The last summary step ran the six tops' checks side by side (two
threads each, 26 to 32 minutes), and wrote:

.. code-block:: text

   gomphrena_rbf                  PASS  nets over a limit: 0
   gomphrena_rbf_gain_floor       PASS  nets over a limit: 0
   gomphrena_rbf_lanes4           PASS  nets over a limit: 0
   gomphrena_rbf_floor_status     PASS  nets over a limit: 0
   gomphrena_rbf_deep             PASS  nets over a limit: 0
   gomphrena_rbf_low_power        PASS  nets over a limit: 0

5 Hand-off
==========

``make handoff`` exited 0 after 99 s. The hand-offs of 1.1, 1.3, 1.4 and
1.5 (``handoff``, ``handoff_lanes4``, ``handoff_deep`` and
``handoff_low_power``) passed every step, the 1.5 levels' pins equal to
release 1.3's.
