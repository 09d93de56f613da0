======================================================
r29 Clock access moves on the routed database, a trial
======================================================

1 Runs
======

The rule reports of the mended build (``r28``) counted clock wire off
Metal4 and Metal5 beyond pin access on one net of the two-lane partition
(5 shapes on ``clknet_2_2__f_u_accumulator__0001_``) and one of the
four-lane top (1 shape on ``clknet_7_0_0_clk_strip_tap``, which the 1.3
change carries), and the derivative partition's floorplan check judged its
placed 55.15% against a start of 52%. This trial took the working build of
``227c3c3`` with the changes below through every stage that they touch, at
five threads a layout step, and ran the rule reports and floorplan checks
on the results. No sign-off run was made of the trial.

2 Cause
=======

In both nets the tree builder had set a load buffer in the site beside its
driver, about 1 um from the driver's output pin:

==============================  ==========================  ===========================
Level                           Driver output pin (um)      Load input pin (um)
==============================  ==========================  ===========================
two-lane partition              616.16 - 617.87, 412.62     614.70 - 615.15, 413.50
four-lane top                   1095.55 - 1096.12, 64.87    1094.23 - 1094.62, 65.75
==============================  ==========================  ===========================

The two via stacks then leave the router no way between the pins on
Metal4 and Metal5, and it joined them on Metal2 and Metal3 a few tenths of
a micron outside the 1 um of pin access. The route stage's three rounds of
closures did not change that: its log shows 2 such nets in the partition
and 1 in the top after the third round. The partition's second net
(``clknet_4_0__f_clk_band_tap0``) is one that the flow's own test counts,
with a via's pads as wire, and the rule report does not.

3 The moves
===========

The repair stage on the routed database (``flow/common/eco.tcl``) now
finds each non-leaf clock net with wire beyond pin access, moves each load
whose pin lies within 3 um of the driver's pin 6 um away within its row,
legalizes with the rest of the tree held, routes the touched nets again
with the trunks held to Metal4-Metal5, and closes what jogs remain in up to
three rounds. A level without such a net is left as it was; the derivative
top's repair database came out the same as before.

=========================  =====================  ==========================  ===========
Level                      Buffers moved          Jogs after the first route  Rule report
=========================  =====================  ==========================  ===========
two-lane partition         2                      0                           5 -> 0
four-lane top              1                      1, 0 after one round        1 -> 0
1.3 change (on that top)   --                     --                          1 -> 0
=========================  =====================  ==========================  ===========

Setup on the repair stage's parasitics stayed +0.490 ns (partition) and
+0.418 ns (four-lane top) at slow. The 1.3 change was mapped again on the
moved top, with 39 spare cells in 9 islands as before and +0.365 ns of
setup at slow by the flow's final figure.

4 What the partition's moves did to 1.0 and 1.1
===============================================

The partition's moves changed its timing views, and the 1.0 top, whose
synthesis reads them, was built again from synthesis with a new draw of
cells. Its own figures were sound (+0.696 ns of setup at slow on the repair
stage's parasitics, rule report 0, utilization 56.1%). The 1.1 ECO on it
then showed two faults:

- The patch stopped: the nearest clock leaf's parent already drove eight
  sinks. ``6b80644`` lets it take the nearest leaf whose parent has a free
  fanout; where the nearest one has room the choice is the same as before.
- The copied cone of ``u_gain/out_gain[0]`` (the 47-bit compare of the
  last quotient bit, from ``u_gain/g_step[6].divisor``) came out of the new
  synthesis as a ripple of about 55 gates, 8.24 ns of logic at slow.
  Setup at slow was -1.709 ns after the patch, and the four repair rounds
  reached -0.421, -0.368, -0.345 and -0.360 ns; the final database read
  -0.116 ns by the flow's figure. The repair only sized and buffered: its
  table has no row that rebuilds logic, and ``repair_timing -remap`` in
  ``tools/eco_hook.tcl`` gave the same figures. On the 1.0 top the same
  compare had been rebuilt by the placement and tree stages' repairs and
  is about 40 gates.

So the 1.1 ECO's setup rested on the draw of the 1.0 top's synthesis, and
a change to the two-lane partition's layout, however small, redraws it.
``r31`` makes the ECO keep the start's compare, and the 1.1 ECO on this
redrawn top then held +0.503 ns at slow by the flow's figure. The redrawn
1.0 top itself failed the sign-off's IR drop check in a run without DRC,
LVS and the bench groups: 1.002% on VDD (limit 1%), 12 mV at ``hold4913``
(3902.85, 1950.65 um), at the east end of the north margin's rows, where
the hold repair had set a row of buffers (``hold4377`` to ``hold4913``)
that the 1.0 top of ``r28`` does not have there (0.372% in all). Its setup
read +0.791 ns and hold +0.125 ns.

The partition is therefore left out of the moves (``clock_access_moves 0``
in its settings), its five shapes stay in its rule report, and the 1.0 top
is that of ``r28``. A clean build of ``a479399`` gave the partition's and
the 1.0 top's databases, stage by stage, the same as a clean build of
``6b80644``, which has no moves.

5 The derivative partition's start
==================================

With its rows fixed to release 1.4's outline the derivative's cells after
scan fill 52.2% of the free core (the floorplan report). The floorplan
check now takes that as the start, as it does for the low-power
partition's 53.8%, and the placed 55.15% lies inside its band of -1 to +3
points. The setting sizes nothing: the floorplan, placed and final
databases were the same before and after.

6 Open
======

- The two-lane partition's 5 shapes, and with them the 1.0 partition's
  rule report and the 1.1 hand-off's, until a 1.0 top drawn anew meets the
  IR drop limit in the north margin's east rows.
- The derivative partition keeps 0.05 points of its band.
