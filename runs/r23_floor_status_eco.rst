========================================
r23 STATUS.FLOOR as a metal-only change
========================================

1 Runs
======

The change is made on the routed base top of r22 by ``make
spare-eco-views`` (``mk/spare_eco.mk``), into
``build/gomphrena_rbf_floor_status``. The patched sources
(``eco/floor_status``) are synthesized by ``make spare-eco-synth`` for the
equivalence check. The figures below are from the working build of the
commit that this record lands with. A map, an edit session, a route and a
finish each take under half a minute.

2 Mapping
=========

The first mapping formed the whole raised term from registers: a 7-bit
ripple compare of the upper quotient bits U with F[7:1], with the last
quotient bit at its start, about 50 gates. The last bit is the end of a
47-bit compare and arrives about 9.3 ns after the clock edge, so the path
through the ripple missed setup by 3.9 ns, and the gates spread over 12
islands. The netlist has no net that carries the last bit alone; a random
simulation of the gain unit's cone found one that equals it wherever the
stage is neither zero nor saturated, the only place where it is read, and
also the select's own compares (U above F[7:1] on every pattern, U not
below F[7:1] off zero and saturation). The compare gates were dropped, and
the last bit now meets only the last AOI and NOR ahead of the sticky flop,
which sits beside the gain unit. Each of these nets can come in either
polarity after a rebuild of the base, and the mapping takes both.

The final change uses the spare cells below, 2 flops and 31 gates in 8 of
the top's 26 islands. Four islands beside the gain register hold the
raised term and the sticky flop, one beside the sequencer the clear term,
one beside the clear mask the mask flop, and one beside the read data the
read path.

==============================  =====  ===================================
Part                            Cells  Cells used
==============================  =====  ===================================
F != 0                          8      NORs (two as AOIs), NANDs,
                                       inverter
Raised without the last bit     4      NOR (as OAI), mux, NAND, inverter
Raised by the last bit          6      inverter, NORs (as OAIs and AOI),
                                       NANDs
Sticky bit 5 and its clear      8      NAND, buffer, AOI with the last
                                       bit, AOI, inverter, NOR, flop,
                                       buffer to the read path
Mask bit 5                      3      two muxes, flop
Read data bit 5                 3      NAND, NOR, NAND
Polarity                        1      inverter (U not below F[7:1])
==============================  =====  ===================================

Both flops are stitched into scan links of their own clock (top chain 8
now has 1,359 flops), the sticky flop on a leaf of the sticky bits' ungated
core clock and the mask flop on a leaf of the register file's gated cfg
clock. Read data bit 5 is cut in at its flop's D pin, the first net of its
hold chain without a held shape.

3 Routing with the held layers
==============================

The incremental router moves neighbours and trunks, so the change's nets
are routed in a scratch session from the patched DEF. The first attempt
held every other net as special wiring, and the router found no access to
22 pins. Held are now the 2,224 nets with a shape on Metal5, Via4 or
above. A net that only gains pins keeps its old wiring on a special net
with its other old pins and is routed from its nearest old pin. Three
faults were found and fixed on the way.

- A net that loses a pin is routed anew, and the read path's first cut
  removed a Via4 of ``u_regfile/_262_``. The cut now goes where no held
  shape is, and the route stops where a net that loses a pin has one.
- Branches first cleared the old shapes over their start pin. Other nets
  were then routed there, and the splice gave a short on Metal4 with a
  clock leaf and ten Via1 cut shorts. The old wiring is now held whole, at
  another net's spacing, and a start pin that it shuts in is left for the
  next nearest (four attempts in the final run).
- A via drawn exactly on an old one stood twice, which the checker counts
  as a cut short. The splice drops it.

=================================  ==================  ==================
Figure                             Goal                Measured
=================================  ==================  ==================
Cells added / removed              0 / 0               0 / 0
Cells moved / resized              0 / 0               0 / 0
Nets rerouted                      150 at most         86 (77 of the
                                                       change, 8 moved)
Held layers (Metal5, Via4, top)    unchanged           unchanged
Pins, pin order, outline           unchanged           unchanged
=================================  ==================  ==================

4 Timing
========

The change's paths at the slow corner are below. The top's worst paths are
those of the base (+0.904 ns setup, +0.106 ns hold), and flat timing,
insertion (3.287 ns slow) and skew (0.523 ns slow) equal the base's.

=======================================  ==========  ==========
Endpoint                                 Setup       Hold
=======================================  ==========  ==========
Sticky flop (from the last bit)          +1.268 ns   +0.747 ns
Mask flop                                +5.908 ns   +0.370 ns
Read data bit 5                          +4.063 ns   +0.428 ns
=======================================  ==========  ==========

5 Sign-off
==========

The change was signed off with the release bars, with the four-lane top's
limits, its goals and its frozen start (``make signoff-level
SIGNOFF_LEVEL=gomphrena_rbf_floor_status SIGNOFF_ARGS=--release``), after
its record was renewed. Equivalence with the patched synthesis passed, and
every own check passed on the changed top: flat timing, the hold
endpoints, utilization (58.2% routed), the IR sum (0.228% / 0.212%), the
rule report (0 / 0 / 0), the floorplan check, the scan shift through every
chain and the four-state check of the patched RTL. The hand-off's model
check passed at every corner (largest +5.8 ps at ``axi_arready``, slow),
and the spare maps list 33 of the top's 416 spare cells as used. ::

    PASS  frozen       11 of 11 items passed, 107 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       13 of 13 items passed, 108 s
    SIGNOFF PASS gomphrena_rbf_floor_status: 33 passed; not applicable: rebuilt

=================================  ==================  ==================
Figure                             Base top (r22)      Changed top
=================================  ==================  ==================
``ID``                             0x47520114          0x47520134
Setup / hold, slow                 +0.904 / +0.423     +0.904 / +0.423
Setup / hold, fast                 +2.989 / +0.106     +2.987 / +0.106
Wire length                        1,540,260 um        1,546,692 um
Power, workload (typical)          283.9 mW            283.9 mW
Coverage, lines / branches         99.1 / 97.8%        99.1 / 97.8%
Mutants (all / control)            27 / 30, 19 / 20    27 / 30, 19 / 20
=================================  ==================  ==================

6 Open
======

- The bench's ``STATUS`` reads cannot tell whether set or clear wins when a
  W1C meets a raised gain at one edge. The model's unit test and the W1C of
  ``gain_range``'s pair 1, which meets a raised gain in the RTL, cover the
  rule, and no fault plants a clear that wins.
- The change needs 33 cells, against the plan's estimate of about 22,
  because the floor's F != 0 term and the polarity of the found nets take
  gates of their own.
- The scratch route reports shorts between a branch and its own held
  wiring, which are one net once spliced; the changed top's own routing
  check and DRC are clean.

7 Release run
=============

A clean checkout of commit ``6c65806``, with an empty build folder, ran
``make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` and then ``make
handoff``, in 87 minutes in all. Its six final DEF files equal those of the
working build above, and the three of the two-lane grade equal those of the
release 1.2 build. Every sign-off passed with the release bars, and so did
every own check of the two-lane grade, of the 1.3 base and of the change's
scan shift and four-state check, ``GAIN_FLOOR`` after scan and the resets,
and the proofs. Both hand-offs passed, with the model check at every
corner (1.3 largest +5.8 ps at ``axi_arready``, 1.1 largest +6.1 ps at
``scan_out[9]``, slow). ::

    SIGNOFF PASS rbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gomphrena_rbf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS gomphrena_rbf_gain_floor: 33 passed; not applicable: rebuilt
    SIGNOFF PASS rbf_partition_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gomphrena_rbf_lanes4: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS gomphrena_rbf_floor_status: 33 passed; not applicable: rebuilt

Six own checks of the change failed in that run: flat timing, the hold
endpoints, utilization, the IR sum, the rule report and the floorplan
check. Their settings in ``mk/signoff.mk`` named the change's level through
a variable of ``mk/spare_eco.mk``, which make reads later, and so read an
empty level name (``build/signoff//layout/final.def``). Commit ``1f86411``
expands them late. The six checks were then run on the release build with
the arguments that ``make signoff`` now gives them, and all passed, with
the figures of section 5. The full ``make signoff`` was not run again. ::

    flat timing, 1.3                   PASS
    worst hold endpoints, 1.3          PASS
    utilization, 1.3                   PASS
    IR drop, 1.3                       PASS
    rule report, 1.3                   PASS
    floorplan, 1.3                     PASS

The full run was later repeated on another machine from a clean checkout
of ``8772cb4`` (``make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release``
and ``make handoff``). It gave SIGNOFF PASS at all six levels with the same
group counts as above, all 49 summary steps passing, the six own checks of
the change among them, the figures of section 5, and both hand-offs passing
with the model check at every corner (largest +5.8 ps for 1.3, +6.1 ps
for 1.1), in 166 minutes on that machine.
