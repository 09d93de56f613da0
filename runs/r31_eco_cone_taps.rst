=======================================
r31 The 1.1 ECO keeps the 1.0 compare
=======================================

1 Runs
======

The 1.1 ECO copies the fan-in cone of each register whose next state
changes from the patched synthesis into the routed 1.0 top. In ``r29`` a
1.0 top drawn anew left the gain register ``u_gain/out_gain[0]`` 0.36 ns
short at slow after four repair rounds, because the copied cone held a new
draw of the 47-bit compare of the last quotient bit, which the change
leaves alone. This record covers the change that keeps the start's compare,
its trials in the working build and its release runs.

2 Cause
=======

The worst path of the trial ran from ``u_gain/g_step[6].divisor[0]``
through about 55 gates of the copied cone (``gf_cell_798`` to
``gf_cell_69``), 8.24 ns of logic at slow. The 1.0 top's own copy of the
same compare had been rebuilt by the placement and tree stages' repairs,
and its path to the same register reads about 40 gates. The ECO's repair
rounds only size and buffer the new cells (no row of the repair table
rebuilds logic, with ``-remap`` either), so the copied ripple stayed.

3 Fix
=====

``flow/eco/cone_taps.py`` reads the start's final netlist and a flat copy
of the patched synthesis, gives each register output, clock gate output,
partition output and port the same random values on both sides (8,192
patterns, keyed by instance and pin), and lists each new net that reads
exactly the same sources as a start net and carries its value on every
pattern. ``flow/common/eco_cones.tcl`` ends a cone at such a net and takes
the start's net, as it already did at nets that carry a name from the RTL.
Equal values are no proof, so the sign-off's ``equiv`` and ``rtl`` groups
are what decide.

A first version compared values alone, on 4,096 patterns. On the redrawn
top it tapped a net that differed from its match only in a condition that
the random patterns never met, and both groups failed:

.. code-block:: text

   fail registers: 8 of 2729 registers' next states differ from the RTL:
     u_sequencer.start_floor[0], u_sequencer.start_floor[1], ...

With the test of equal sources and 8,192 patterns, the patched netlists of
both trial tops passed ``equiv`` and ``rtl``.

4 Trials
========

Each trial ran the ECO's stages at four threads and a sign-off run of the
ECO level with ``--only``, without DRC, LVS, the bench, coverage and the
mutants, and with its frozen exceptions written again by ``make
eco-except``.

==============================  ==================  ====================  =====================
Start                           Patched cone        Setup at slow         ECO cells
                                (cells, taps)       (ns)                  (added / removed)
==============================  ==================  ====================  =====================
r28 1.0 top, whole cones        --                  +0.055 (sign-off)     621 / 192
r28 1.0 top, with taps          204 cells, 30       +0.367 (sign-off)     344 / 50
r29 redrawn top, whole cones    --                  -0.116 (flow, final)  578 / 223
r29 redrawn top, with taps      210 cells, 31       +0.503 (flow, final)  392 / 76
==============================  ==================  ====================  =====================

On the r28 top the fanout repair after the patch resized and moved one
start cell, ``u_regfile/_284_`` (``sg13g2_nor2_2`` to ``sg13g2_nor2_1``),
which the frozen exceptions list. The trial on the r28 top passed every
group that it ran (``equiv``, ``rtl``, ``frozen``, ``slack``, ``ir`` and
the rest), with hold +0.139 ns.

5 Release runs
==============

A clean clone of ``abdf452``, which carried the taps, ran ``make signoff
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release``. The two-lane partition and
the 1.0 top gave SIGNOFF PASS and the same final DEFs as ``r30``. The 1.1
top passed 32 of its 33 groups (``equiv``, ``rtl``, ``frozen``, ``drc``,
``lvs`` and ``mutants`` among them) and failed the record group, because
``runs/signoff.csv`` still held the figures of the ECO without taps:

.. code-block:: text

   fail excepted_endpoints: 8, recorded as 10 (within 0.02)
   fail setup_slack_ns: 0.36668, recorded as 0.055071 (within 0.17)

That run was stopped. A sign-off run of the level with ``--record`` on the
same build (SIGNOFF PASS, 32 groups, 23 minutes with the kit's extra DRC
rules) wrote the new figures, ``f2a182c`` commits them, and a clean clone
of ``f2a182c`` ran the release command again. Its final DEFs equal those of
``r30`` at the nine other levels, and the 1.1 top gave SIGNOFF PASS with
the release bars (33 groups):

====================  ==================  ==================  ===========================
Level                 Setup slow / fast   Hold slow / fast    ECO cells (added / removed
                      (ns)                (ns)                / moved / resized)
====================  ==================  ==================  ===========================
1.1 top, ``r30``      +0.055 / +2.891     +0.410 / +0.139     621 / 192 / 0 / 0
1.1 top, taps         +0.367 / +2.889     +0.410 / +0.139     344 / 50 / 1 / 1
====================  ==================  ==================  ===========================

Its own bench caught 27 of 30 mutants with no proof near its limit (+1 over
the bar). The flat timing, hold endpoints, utilization, IR sum, rule
report, floorplan, scan shift and four-state reset checks of the ECO passed
in the same run. The run
went on to the other levels and had not ended when this record was
written; those levels' verdicts are those of ``r30``.

6 Open
======

- The taps rest on random patterns; only the sign-off's equivalence check
  proves a tapped netlist. A net that reads the same sources and differs
  only where a wide condition holds would still be tapped and then caught
  there, not in the flow.
- The fanout repair after the patch may resize and move a start cell
  (one on the r28 top), which the frozen exceptions then list.
