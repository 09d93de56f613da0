==============================================================
r34 Antenna diodes at the low-power levels' block pins
==============================================================

1 Runs
======

This record covers the strict antenna check of every top's GDS, the
antenna faults that it found in release 1.5's top, the diodes that the
revision's levels now put at the blocks' pins, and the sign-off runs with
``--record`` of both low-power levels that ``runs/signoff.csv`` holds. All
runs are in the working build of this session. The other eight levels
were built from the same commits; their final DEFs equal those of a build
of ``f467180`` made beside it, so the diodes, which only the low-power
settings enable, changed none of them.

2 Faults
========

The strict antenna check (``make antenna-strict``, Specification, section
16.1) of the low-power top built from ``f467180`` listed four nets, each
over the limit of 200 from Metal4 up:

.. code-block:: text

   antenna_strict: keep_lp/final.gds
   gate shapes over a limit: 32, nets: 4
     Ant.b_Metal4        289.4  at (701.08, 155.22)  2 gate shapes, 4 rules  u_part0/input6095 (sg13g2_dlygate4sd3_1)
     Ant.b_Metal4        248.4  at (2525.23, 134.94)  2 gate shapes, 4 rules  rebuffer691 (sg13g2_buf_2)
     Ant.b_Metal4        234.2  at (850.20, 108.59)  2 gate shapes, 4 rules  rebuffer568 (sg13g2_buf_1)
     Ant.b_Metal4        230.5  at (2746.51, 134.94)  2 gate shapes, 4 rules  rebuffer705 (sg13g2_buf_2)
   verdict: FAIL

=========================  ==========================================================
Gate                       Net at the top
=========================  ==========================================================
``u_part0/input6095``      ``net1960``, ``input1960`` to ``u_part0/scan_in[0]``
``rebuffer691``            ``net690``, ``rebuffer690`` to ``rebuffer691`` and
                           ``u_part2/seq_phase_step[3]``
``rebuffer568``            ``_0422_``, ``u_part0/psum_q[1]`` to ``rebuffer568``
``rebuffer705``            ``net2632``, ``load_slew2634`` to ``rebuffer705`` and
                           ``u_part2/seq_phase_step[8]``
=========================  ==========================================================

The router's check counted ``rebuffer568/A`` at 130 on Metal4: the Metal4
of the top's route, with the partition pin's side as seen from the
abstract, which carries no antenna values. The strict deck adds the
partition's own wire from the pin to its driver, about 110 more, and
counts no diffusion, because that wire reaches the driver only through
Metal5. The other three are alike, with the partition's wire from its pin
to its input gates. The same check passed the 1.0, 1.1, 1.2, 1.3 and 1.4
tops with no gate over a limit.

3 Fix
=====

``flow/common/block_diodes.tcl`` puts an ``sg13g2_antennanp`` beside each
signal input of a partition or an SRAM that logic drives (tie nets and
clock inputs aside), just outside the block's edge nearest the pin, and
beside each top cell that a partition's output drives. The route stage
places them before its antenna repair, the repair on the routed database
and the sizing stage place any that a new buffer needs, and each stage
stops where such a pin has no diode within ``block_diode_reach`` (20 um,
set only in the low-power settings). The check of a missing diode, run on
the final databases of ``f467180``:

==========================  ===========  =======================
Database                    Pins         Without a diode in reach
==========================  ===========  =======================
Partition, ``f467180``      220          220
Partition, with diodes      220          0
Top, ``f467180``            866          789
Top, with diodes            866          0
==========================  ===========  =======================

The first sign-off run of the partition with diodes failed its electrical
group: two SRAM outputs of ``g_bank[3]`` (``B_DOUT[2]`` and ``[3]``) were
routed about 400 um to their first buffer, 69.7 and 69.4 fF by sign-off's
extraction against the macro's limit of 64 fF. The repair on the routed
database had counted both under the limit from the plain extraction. The
low-power partition's repair now reads the scaled extraction that the top's
repair reads (``eco_signoff_parasitics``); it found both and buffered them
(6 cells), and the second run passed.

============================================  ==============  ==============
Figure                                        ``f467180``     With diodes
============================================  ==============  ==============
Diodes placed at block pins, partition        --              212
Antenna diodes in all, partition              2               312
Diodes placed at block pins, top              --              866
Antenna diodes in all, top                    77              867
Partition tracks short before detailed route  1,066           950
Top tracks short before detailed route        5               1
Strict check, nets over a limit, top          4               0
============================================  ==============  ==============

In the partition the route stage's second antenna repair, after the
detailed route, added 98 of its own diodes and 67 jumpers, against none in
``f467180``.

4 Strict check
==============

Each top's GDS was read by the strict copy of the deck; each took 13 to 20
minutes on two to four threads, with other runs beside it.

==================================  ===============================  ============
Top                                 Build                            Nets over
==================================  ===============================  ============
``gomphrena_rbf`` (1.0)             as ``f467180``                   0
``gomphrena_rbf_gain_floor`` (1.1)  as ``f467180``                   0
``gomphrena_rbf_lanes4`` (1.2)      as ``f467180``                   0
``gomphrena_rbf_floor_status``      as ``f467180``                   0
(1.3)
``gomphrena_rbf_deep`` (1.4)        as ``f467180``                   0
``gomphrena_rbf_low_power`` (1.5)   ``f467180``                      4
``gomphrena_rbf_low_power`` (1.5)   diodes, ``f2cc943``              0
==================================  ===============================  ============

The check fails on a report that lacks one of the deck's rule categories
(seen on a copy with ``Ant.b_Metal3`` taken out) or cannot be read (a
truncated copy), and the deck copy is refused when one of its changes is
not found once (seen on a kit deck with the diode test altered).

5 Sign-off
==========

``make signoff-level SIGNOFF_ARGS=--record`` on the working build:

.. code-block:: text

   SIGNOFF PASS rbf_partition_low_power: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS gomphrena_rbf_low_power: 31 passed; not applicable: frozen, rebuilt, record

===========================  =======  ==================  ==================  =======  =======  ========
Level                        Verdict  Setup slow / fast   Hold slow / fast    Power    IR drop  Die area
                                      (ns)                (ns)                (mW)     (%)      (mm2)
===========================  =======  ==================  ==================  =======  =======  ========
1.5 partition, ``f467180``   PASS     +0.333 / +1.663     +0.339 / +0.130     58.86    0.102    1.941
1.5 partition, diodes        PASS     +0.370 / +1.674     +0.385 / +0.138     58.89    0.102    1.941
1.5 top, ``f467180``         PASS     +0.246 / +2.701     +0.421 / +0.137     244.98   0.087    8.553
1.5 top, diodes              PASS     +0.375 / +3.048     +0.396 / +0.139     244.84   0.078    8.553
===========================  =======  ==================  ==================  =======  =======  ========

The ``f467180`` rows are run ``r33``'s. Setup and hold are those of the
functional mode; power is at the typical corner on the workload run, within
the goals of 60.0 and 249.8 mW. On the same databases the rule reports of
both levels count 0 for each rule, the floorplan checks and the scan shift
simulations of both levels pass, and ``make handoff GRADE=low_power``
passed every step, the pins of both levels equal to release 1.3's (221
and 636).
