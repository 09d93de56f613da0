==========================================
r19 Release 1.1: gain-floor ECO on the top
==========================================

1 Change
========

Release 1.1 adds ``GAIN_FLOOR`` and G' = max(G, F) (Specification,
section 19) as an ECO on the routed 1.0 top. The RTL and test changes are
patches under ``eco/gain_floor``, applied by make to a copy of the sources
in ``build/gomphrena_rbf_gain_floor/src``. The patched top is synthesized
there, and the ECO stages then work on the 1.0 top's ``8_final.odb``:

- ``6_eco_cones`` takes the fan-in cones of the 40 registers whose next
  state changes (24 new, the gain register and read data bits 7:0) from
  the patched netlist: 384 cells, ending at 257 registers, ports or named
  nets of the 1.0 netlist.
- ``7_eco_patch`` takes fill off, adds the registers as scan flops and the
  cones as new cells, sweeps the old cones, hooks each group of new flops
  to a leaf of its synthesized clock subtree and into its chain after a
  flop of that subtree, places the new cells among the locked 1.0 cells,
  routes the touched nets incrementally and repairs on sign-off-like
  parasitics. The top's finish and GDS stages then run on it unchanged.

2 What decided it
=================

The first trial placed each new cell at the mean place of its pins. The
47-bit last-bit compare then ran its tail across 300 um, and the register
path into ``u_gain/out_gain[0]`` read -1.25 ns after the patch and -0.36 ns
after repair::

    3.680 ^ u_gain/g_step[6].divisor[0]$_DFF_P_/Q
    ...
    10.601 v gf_cell_271/X (sg13g2_or4_2)        cap 0.035 pF
    11.108 ^ gf_cell_173/Y (sg13g2_a22oi_1)      cap 0.036 pF
    11.311 v u_gain/out_gain[0]$_DFF_P_/D         slack -0.293 (VIOLATED)

The pair floor registers sat 700 um west of the gain register, pulled to
the sequencer by their data pins, and dragged the select with them. The
fix was to place new registers by their loads only and to let the placer
place the new cells among the locked 1.0 cells, from the mean places as a
seed. The patch then read -0.006 ns and the repair +0.173 ns (flow
extraction), +0.324 ns at sign-off.

The first sign-off trial also failed ``electrical``: two port buffers
driving 10 pins, and ``axi_wdata[7]`` meeting logic with no buffer,
because its input buffer had become a delay cell in the 1.0 hold repair.
The patch now runs the design repair after the edits and takes a delay
cell as a port's buffer. The hand-off's rule report then showed four
Metal3 jogs on ``clknet_7_7__f_clk_strip_tap``, a non-leaf net that had
gained a leaf buffer. The touched non-leaf clock nets are now held to
Metal4 and Metal5 by the router's hook and their jogs closed as in the
route stage (0 / 0 / 0 after).

3 Results
=========

The run below is the release 1.1 run: ``make signoff SIGNOFF_THREADS=8
SIGNOFF_ARGS=--release`` from a clean checkout of ``9d7ce24``, which gave
SIGNOFF PASS at all three levels, with every own check passing. The DEF
files of the 1.0 top and of the ECO top equal those of the working build
byte for byte. The ECO's own lines::

    PASS  frozen       4 of 4 items passed, 72 s
    PASS  drc          3 of 3 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 540 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 23 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gomphrena_rbf_gain_floor: 33 passed; not applicable: rebuilt

``make handoff`` in the same build folder then passed every part: both
GDS, the abstract, netlists and SPEF, the constraints of each mode, the
timing model with its check (0 of 1,208 figures beyond 10 ps at each
corner, largest +6.1 ps at slow), the rule reports (0 / 0 / 0) and the pin
map.

The change's figures against the goals set from the plan:

===============  =====  =====
Figure           Value  Goal
===============  =====  =====
cells_added      512    800
cells_removed    211    300
cells_moved      0      10
cells_resized    6      60
nets_rerouted    1,167  2,000
===============  =====  =====

Of the cells added, 24 are the new registers, 383 the cones, 3 new clock
leaf buffers (one on the register file's gated ``cfg_clk`` subtree, two on
``clk``) and 102 buffers of the design and timing repair. The removed cells
are 165 of the old gain select and 46 of the old read multiplexer, each
listed under the frozen exceptions.

The table compares release 1.0 and 1.1, both from the same release run
(slacks in ns, sign-off, functional mode unless named).

==============================  ====================  ====================
Figure                          1.0 top               1.1 top
==============================  ====================  ====================
Cells (synthesis)               12,697                12,863
Cell area                       309,558 um2           313,630 um2
Setup / hold, slow              +0.630 / +0.422       +0.324 / +0.422
Setup / hold, typ               +2.619 / +0.242       +2.261 / +0.242
Setup / hold, fast              +3.009 / +0.142       +2.829 / +0.142
Shift setup / hold, slow        +17.159 / +0.422      +17.102 / +0.422
Shift setup / hold, fast        +18.753 / +0.142      +18.746 / +0.142
Gain register bit 0, slow       +1.282                +0.324
Start floor, setup / hold       --                    +3.370 / +0.207
Pair floor, setup / hold        --                    +6.165 / +0.232
GAIN_FLOOR, setup / hold        --                    +5.414 / +0.155
Read data 7:0, setup / hold     +2.179 / +0.173       +2.133 / +0.196
Flat insertion slow / fast      3.418 / 1.692         3.554 / 1.771
Flat skew slow / fast           0.453 / 0.324         0.581 / 0.398
Flat hold, fast                 +0.135                +0.138
IR drop VDD / VSS (sum)         0.335% / 0.425%       0.335% / 0.425%
Power, workload                 180.6 mW              180.8 mW
Rule report                     0 / 0 / 0             0 / 0 / 0
DRC, LVS                        clean                 clean
Chains 8 / 9                    1,345 / 1,344 flops   1,353 / 1,360 flops
Bench, mutants, control         16/16, 27/30, 19/20   16/16, 27/30, 19/20
==============================  ====================  ====================

The start-floor figures are the worst setup at slow and hold at fast of
the paths into each register group, ``GAIN_FLOOR`` to the start floor
(``cfg_clk`` to ``clk``) among them.

4 Weak points
=============

- The new last-bit compare is placed by the placer among locked cells,
  and the gain register's bit 0 is now the top's worst setup path at
  +0.324 ns, where the 1.0 placement left it at +1.282 ns.
- Skew rose from 0.453 to 0.581 ns at slow (limit 0.7 ns); the new leaf
  buffers were not balanced against their neighbours.
- Placement legalization moved 13 new cells more than 12 rows (up to 78
  um) from the placer's places near the sequencer, where the strip is
  full. Their paths have several nanoseconds of slack.
- The hand-off's model check passes at every corner (largest +6.1 ps), but
  the model writer's late margin found on ``scan_out[9]`` remains
  (Integration notes, section 7.1).
- The proof of a 1.0 mutant survivor is not run on the patched gain unit,
  and no simulation reads ``GAIN_FLOOR`` after scan shift and the resets
  (Design review, S-5 and S-6).
