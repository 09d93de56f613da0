=====================================================
r33 Release run of the two-lane mends at fc7cef8
=====================================================

1 Run
=====

A clean clone of ``fc7cef8`` with an empty build folder ran ``make signoff
SIGNOFF_THREADS=14 SIGNOFF_ARGS=--release`` and then ``make handoff``, in
191 and 2 minutes, on the same machine as the working build. The commit
carries the mended assertion ``a_step_at_start``, the two-lane partition's
clock moves, the 1.0 top's grid landing and output hold repair, and the
records of ``r32``. The final DEFs of the two-lane partition, the 1.0 top
and the 1.1 top equal the working build's of ``r32``, and those of the
seven other levels equal ``r30``'s.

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

The table below gives each level's figures.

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
1.5 partition           PASS        +0.333 / +1.663     +0.339 / +0.130     58.86       0.102     1.941
1.5 top                 PASS        +0.246 / +2.701     +0.421 / +0.137     244.98      0.087     8.553
======================  ==========  ==================  ==================  ==========  ========  ==========

3 Mutants at the release
========================

Counted by each level's own bench with ``flow/check/mutant_margin.py``, a
proof at half its CPU limit or more counting as a survivor:

.. code-block:: text

   rbf_partition  (/var/cache/gomphrena/rel38_build/signoff/rbf_partition/report.json)
   draw     caught   own  near   release   bar needed margin
   all          30    30     0   30 of 30   85%     26     +4
   control      20    20     0   20 of 20   70%     14     +6
   replaced   proof                  cpu s  limit   used  verdict
   0          spread0                 2.18     11    20%  set aside
   4          spread4                 0.50     11     5%  set aside
   25         spread25                0.03     11     0%  set aside
   92         spread92                0.01     11     0%  equivalent
   94         spread94                1.95     11    18%  set aside
   gomphrena_rbf  (/var/cache/gomphrena/rel38_build/signoff/gomphrena_rbf/report.json)
   draw     caught   own  near   release   bar needed margin
   all          27    27     0   27 of 30   85%     26     +1
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   91         spread91                7.26     25    29%  set aside
   103        spread103               0.51     25     2%  equivalent
   106        spread106               0.01     25     0%  equivalent
   109        spread109               0.01     25     0%  set aside
   gomphrena_rbf_gain_floor  (/var/cache/gomphrena/rel38_build/signoff/gomphrena_rbf_gain_floor/report.json)
   draw     caught   own  near   release   bar needed margin
   all          27    27     0   27 of 30   85%     26     +1
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   91         spread91                6.49     25    26%  set aside
   104        spread104               1.11     25     4%  equivalent
   107        spread107               0.01     25     0%  equivalent
   110        spread110               0.02     25     0%  set aside
   rbf_partition_lanes4  (/var/cache/gomphrena/rel38_build/signoff/rbf_partition_lanes4/report.json)
   draw     caught   own  near   release   bar needed margin
   all          30    30     0   30 of 30   85%     26     +4
   control      20    20     0   20 of 20   70%     14     +6
   replaced   proof                  cpu s  limit   used  verdict
   0          spread0                 1.09     12     9%  set aside
   3          spread3                 0.61     12     5%  set aside
   18         spread18                0.67     12     6%  set aside
   27         spread27                0.06     12     0%  set aside
   93         spread93                0.01     12     0%  equivalent
   95         spread95                0.55     12     5%  set aside
   gomphrena_rbf_lanes4  (/var/cache/gomphrena/rel38_build/signoff/gomphrena_rbf_lanes4/report.json)
   draw     caught   own  near   release   bar needed margin
   all          27    27     0   27 of 30   85%     26     +1
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   2          spread2                 1.69     27     6%  set aside
   18         spread18                0.32     27     1%  set aside
   91         spread91                1.42     27     5%  set aside
   103        spread103_strict        0.13     27     0%  equivalent
   106        spread106               0.01     27     0%  equivalent
   109        spread109               0.02     27     0%  set aside
   gomphrena_rbf_floor_status  (/var/cache/gomphrena/rel38_build/signoff/gomphrena_rbf_floor_status/report.json)
   draw     caught   own  near   release   bar needed margin
   all          27    27     0   27 of 30   85%     26     +1
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   2          spread2                 0.29     27     1%  set aside
   18         spread18                6.56     27    24%  set aside
   91         spread91                0.26     27     1%  set aside
   103        spread103_strict        0.08     27     0%  equivalent
   106        spread106               0.01     27     0%  equivalent
   109        spread109               0.01     27     0%  set aside
   rbf_partition_deep  (/var/cache/gomphrena/rel38_build/signoff/rbf_partition_deep/report.json)
   draw     caught   own  near   release   bar needed margin
   all          30    30     0   30 of 30   85%     26     +4
   control      20    20     0   20 of 20   70%     14     +6
   replaced   proof                  cpu s  limit   used  verdict
   0          spread0                 1.44     12    12%  set aside
   3          spread3                 0.64     12     5%  set aside
   18         spread18                0.63     12     5%  set aside
   27         spread27                0.04     12     0%  set aside
   93         spread93                0.01     12     0%  equivalent
   95         spread95                0.51     12     4%  set aside
   gomphrena_rbf_deep  (/var/cache/gomphrena/rel38_build/signoff/gomphrena_rbf_deep/report.json)
   draw     caught   own  near   release   bar needed margin
   all          27    27     0   27 of 30   85%     26     +1
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   2          spread2                 0.53     28     2%  set aside
   18         spread18                0.39     28     1%  set aside
   92         spread92                0.33     28     1%  set aside
   104        spread104_strict        0.10     28     0%  equivalent
   108        spread108               0.01     28     0%  equivalent
   111        spread111               0.01     28     0%  set aside
   rbf_partition_low_power  (/var/cache/gomphrena/rel38_build/signoff/rbf_partition_low_power/report.json)
   draw     caught   own  near   release   bar needed margin
   all          29    29     0   29 of 30   85%     26     +3
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   0          spread0                 1.11     12     9%  set aside
   16         spread16                0.44     12     4%  set aside
   26         spread26                0.56     12     5%  set aside
   93         spread93                0.01     12     0%  equivalent
   95         spread95                0.54     12     4%  set aside
   gomphrena_rbf_low_power  (/var/cache/gomphrena/rel38_build/signoff/gomphrena_rbf_low_power/report.json)
   draw     caught   own  near   release   bar needed margin
   all          26    26     0   26 of 30   85%     26     +0
   control      19    19     0   19 of 20   70%     14     +5
   replaced   proof                  cpu s  limit   used  verdict
   101        spread101_strict        0.09     28     0%  equivalent
   104        spread104               0.01     28     0%  equivalent
   107        spread107               0.01     28     0%  set aside

4 Own checks and hand-offs
==========================

77 of the 77 summary steps of ``make signoff`` passed. The rule reports of all ten levels count 0, the two-lane partition included.

``make handoff`` passed every step of the 1.1, 1.3, 1.4 and 1.5 views (40 of 40), the 1.1 rule report with both abstracts at 0 among them, and its model check passed at every corner.

5 Not checked
=============

- The runs ``test_reset`` and ``scan_reset`` are played by ``make
  bench-mend`` (CI passed on ``4d3d88a``), not by the sign-off runs.
- The later commits hold records and documents only.
