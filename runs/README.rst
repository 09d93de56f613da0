==================
Gomphrena-RBF Runs
==================

1 Runs
======

Each run below took both levels, or the level named, through global and
detailed placement at the slow corner (1.08 V, 125 C) with scan flops,
lockup latches, clock gates, 5% OCV derates and the clock uncertainty of
the specification in. Clocks are ideal and parasitics are estimated from
the placement. Setup is the worst slack in the functional mode (its own
SDC, ``scan_en`` and ``test_mode`` held low), and the figure in brackets is
the flow's SDC, where both are free. Hold is read before the clock tree and
before any hold repair. Overflow is the global route of the placed design,
as gcell edges over capacity and the tracks they lack. No run was routed,
so no DRC count exists yet. Area is the standard-cell area after
placement. The power grid was left out of every run up to ``r06`` (see
``r05``) and is in from ``r07`` on.

Runs that reached GDS (``r11`` on) give other figures. Setup and hold are
the sign-off command's worst slacks in the functional mode at slow and at
fast (setup in brackets: the flow's last figure at slow). Overflow is the
global route that the detailed router started from, DRC the count after
the last detailed route, and area the standard-cell area of the final
database. Runs ``r17`` and ``r18`` are at two lanes, ``r20`` to ``r23``
(4L) at four lanes, ``r24`` and ``r25`` (DH) the deep-history derivative
and ``r26`` and ``r27`` (LP) the low-power revision, whose placed overflow
was not kept. The ``r28`` rows are the mended build of every level, whose
placed overflow was not kept either; the 1.1 ECO routes only its touched
nets, so it has no overflow figure. The ``r30`` rows are the release run of
``a479399`` from a clean checkout, and the ``r31`` row that of the 1.1 ECO
with cone taps (``f2a182c``). The ``r32`` rows are the two-lane partition
with its clock moves, the 1.0 top drawn anew with its grid and output hold
mends, and the 1.1 ECO on it, from the working build's sign-off runs. The
``r34`` rows are both low-power levels with the diodes at their block pins,
from the working build's sign-off runs.

The runs are listed below, with the record that each decision rests on.

====================  ===========  ================  =========  =======  ============  =====  ==========
Run                   Stage        Setup WNS (ns)    TNS (ns)   Hold     Overflow      DRC    Area (um2)
====================  ===========  ================  =========  =======  ============  =====  ==========
``r01`` partition     placement    -0.167 (-0.727)   -0.182     -0.667   447 / 701     --     661,661
``r02`` top           placement    not timed         --         --       --            --     --
``r03`` top           placement    -0.594 (-0.594)   -4.265     +0.284   436 / 479     --     283,319
``r04`` partition     placement    +0.573 (+0.396)   0          -0.636   299 / 443     --     not kept
``r04`` top           placement    +0.546 (+0.546)   0          +0.285   280 / 295     --     283,173
``r06`` partition     placement    +0.502 (+0.357)   0          -0.669   213 / 563     --     665,217
``r06`` top           placement    +0.546 (+0.546)   0          +0.285   280 / 295     --     283,173
``r07`` partition     placement    +0.520 (+0.520)   0          -0.653   429 / 649     --     661,492
``r07`` top           placement    +0.560 (+0.560)   0          +0.283   6637 / 15357  --     285,149
``r08`` partition     placement    not timed         --         --       --            --     --
``r09`` partition     placement    +0.520 (+0.520)   0          -0.653   429 / 649     --     661,492
``r09`` top           placement    +0.602 (+0.602)   0          +0.283   6664 / 14968  --     284,605
``r10`` top           placement    -- (+0.598)       0          +0.283   8427 / 18601  --     not kept
``r11`` partition     route        -- (+0.433)       0          +0.030   543 / 817     16721  685,299
``r12`` top           placement    +0.921 (+0.921)   0          +0.288   2 / 2         --     286,140
``r13`` top           route        -- (+0.359)       0          +0.096   2477 / 3145   4214   not kept
``r14`` top           GDS          -- (+0.466)       0          +0.073   1605 / 1884   0      301,174
``r15`` partition     GDS          +0.744 (+0.616)   0          +0.034   930 / 1316    0      688,561
``r16`` top           GDS          +0.451 (+0.542)   0          +0.010   1237 / 1447   0      299,365
``r17`` partition     GDS          +0.451 (+0.600)   0          +0.139   13 / 17       0      593,151
``r18`` top           GDS          +0.630 (+0.719)   0          +0.142   233 / 363     0      309,558
``r19`` top ECO       GDS          +0.324 (+0.473)   0          +0.142   --            0      313,630
``r20`` partition 4L  GDS          +0.488 (+0.489)   0          +0.140   21 / 24       0      700,754
``r21`` top 4L        GDS          +0.858 (+0.942)   0          +0.135   8 / 8         0      310,331
``r22`` partition 4L  GDS          +0.619 (+0.274)   0          +0.107   11 / 111      0      712,219
``r22`` top 4L        GDS          +0.904 (+0.942)   0          +0.106   0 / 10        0      319,534
``r23`` top change    GDS          +0.904 (+0.942)   0          +0.106   --            0      319,534
``r24`` partition DH  GDS          +0.538 (+0.291)   0          +0.106   1 / 1         0      731,513
``r25`` top DH        GDS          +0.764 (+0.799)   0          +0.139   0 / 2         0      317,161
``r26`` partition LP  GDS          +0.387 (+0.409)   0          +0.136   -- / 70       0      734,899
``r27`` top LP        GDS          +0.407 (+0.467)   0          +0.135   -- / 1        0      315,804
``r28`` partition     GDS          +0.549 (+0.475)   0          +0.126   -- / 10       0      592,739
``r28`` top           GDS          +0.931 (+0.951)   0          +0.134   -- / 55       0      311,970
``r28`` top ECO       GDS          +0.055 (+0.197)   0          +0.139   -- / --       0      317,105
``r28`` partition 4L  GDS          +0.558 (+0.546)   0          +0.137   -- / 12       0      718,860
``r28`` top 4L        GDS          +0.529 (+0.573)   0          +0.136   -- / 484      0      322,116
``r28`` top change    GDS          +0.125 (+0.343)   0          +0.128   -- / --       0      322,116
``r28`` partition DH  GDS          +0.537 (+0.431)   0          +0.128   -- / 2        0      733,816
``r28`` top DH        GDS          +0.481 (+0.688)   0          +0.125   -- / 1        0      321,138
``r28`` partition LP  GDS          +0.333 (+0.382)   0          +0.130   -- / 1066     0      737,563
``r28`` top LP        GDS          +0.246 (+0.482)   0          +0.137   -- / 5        0      316,531
``r30`` partition     GDS          +0.549 (+0.475)   0          +0.126   -- / 10       0      592,739
``r30`` top           GDS          +0.931 (+0.951)   0          +0.134   -- / 55       0      311,970
``r30`` top ECO       GDS          +0.055 (+0.197)   0          +0.139   -- / --       0      317,105
``r30`` partition 4L  GDS          +0.558 (+0.546)   0          +0.137   -- / 12       0      718,860
``r30`` top 4L        GDS          +0.529 (+0.573)   0          +0.136   -- / 484      0      322,165
``r30`` top change    GDS          +0.150 (+0.365)   0          +0.132   -- / --       0      322,165
``r30`` partition DH  GDS          +0.537 (+0.431)   0          +0.128   -- / 2        0      733,816
``r30`` top DH        GDS          +0.481 (+0.688)   0          +0.125   -- / 1        0      321,138
``r30`` partition LP  GDS          +0.333 (+0.382)   0          +0.130   -- / 1066     0      737,563
``r30`` top LP        GDS          +0.246 (+0.482)   0          +0.137   -- / 5        0      316,531
``r31`` top ECO       GDS          +0.367 (+0.490)   0          +0.139   -- / --       0      315,809
``r32`` partition     GDS          +0.459 (+0.475)   0          +0.127   -- / 10       0      592,748
``r32`` top           GDS          +0.791 (+0.933)   0          +0.126   -- / 511      0      309,861
``r32`` top ECO       GDS          +0.368 (+0.493)   0          +0.153   -- / --       0      313,993
``r34`` partition LP  GDS          +0.370 (+0.421)   0          +0.138   -- / 950      0      739,402
``r34`` top LP        GDS          +0.375 (+0.404)   0          +0.139   -- / 1        0      320,632
====================  ===========  ================  =========  =======  ============  =====  ==========

The records are:

- ``r01_partition_first_place.rst``: first placement of the partition,
  and the mode-merged paths of the flow's SDC.
- ``r02_top_north_rows.rst``: the top's north rows lost to row cutting.
- ``r03_top_first_place.rst``: the top's first timed placement.
- ``r04_placement_repair.rst``: setup repair at placement on both levels.
- ``r05_flow_checks.rst``: the CI checks and the equivalence check, seen
  failing on broken inputs, and the missing power grid.
- ``r06_trial_netlist.rst``: cell counts, floorplan figures and worst paths
  of the trial netlist.
- ``r07_wide_partition.rst``: the partition widened for a 2:1 outline, and
  the first runs with the power grid.
- ``r08_ci_flow.rst``: ``make ci-flow`` from an empty build folder, and the
  endpoint check that accepts a max-delay bound.
- ``r09_top_grid.rst``: the top's grid connected in the north margin, the
  partition's abstract with the reserved tracks free, the floorplan check
  read from the settings, and ``make ci-flow`` again.
- ``r10_top_congestion.rst``: the top's overflow split between the grid
  and the strip, and the pitch of the top's rail stacks.
- ``r11_partition_route.rst``: the partition's clock trunk, routing and
  GDS, and the clock layers held on each non-leaf clock net.
- ``r12_top_routability.rst``: the top's layer adjustments, the grid's
  landings and the pins that brought the strip's global route to 2 edges.
- ``r13_top_clock_tree.rst``: the top's clock trunk, the ``cfg_clk``
  delay chain and the first route of the top.
- ``r14_top_skew_and_gds.rst``: the strip's leaves brought to the middle
  of the partitions' spread, the top's grid width, fill and the GDS merged
  with the partition's.
- ``r15_partition_signoff.rst``: the grid's violations near the SRAMs and
  under the stacks' pads, repair after routing, clock wires beyond pin
  access, views from the routed partition, and the first whole sign-off.
- ``r16_top_signoff.rst``: the top on the signed-off partition, its first
  whole sign-off run, and the partition's abstract closed on Metal1 to
  Metal3 after the top's LVS and DRC faults at the partition edges.
- ``r17_partition_two_lanes.rst``: the partition at two lanes, the causes
  of its global-route overflow, the paired banks, the repair on the routed
  database, and its passing sign-off run.
- ``r18_top_two_lanes.rst``: the top at two lanes, its overflow, the
  faults that the sign-off groups showed before the whole run (a pin
  window, a scan input, hold between the clock domains, cut-off rails),
  the whole run and the project's own checks on its outputs.
- ``r19_gain_floor_eco.rst``: release 1.1, the gain-floor ECO on the
  routed 1.0 top, its release run at all three levels, and a before-and-after
  table. Overflow is not given, because the ECO routes only its touched
  nets incrementally.
- ``r20_partition_four_lanes.rst``: release 1.2, the four-lane
  partition, the causes of its global-route overflow with each attempt,
  the clock stubs between abutting tree buffers, and its sign-off.
- ``r21_top_four_lanes.rst``: release 1.2, the four-lane top, its
  overflow in the north rows and the divider's region, its sign-off and
  own checks beside the two-lane figures, and its hand-off.
- ``r22_spare_cells.rst``: release 1.3's base, the four-lane levels with
  islands of spare cells: the keepout over the band mouths, the tie cells'
  names and nets, the counts and reach, congestion and timing against 1.2,
  and the sign-off.
- ``r23_floor_status_eco.rst``: release 1.3's ``STATUS.FLOOR`` in metal
  only on the base top: the taps found by simulation, the spare cells
  used, the route with the held layers and its three faults, the change's
  paths and the sign-off.
- ``release_1_0.rst``: release 1.0, ``make signoff`` from a clean
  checkout with the release bars, its sign-off summaries, the own checks
  and the hand-off.
- ``r24_partition_deep.rst``: release 1.4, the deep-history partition: the
  outline chosen from two placed shapes, the bank logic held to its band
  and the lane to the column, the lockup latches put back beside their
  flops, the SRAM read path and the sign-off.
- ``r25_top_deep.rst``: release 1.4, the deep-history top: the divider's
  steps, the strip's routing rows and output pins, the clock access pass,
  the partition clock pins balanced after the tree, the sign-off and the
  own checks of the flat derivative.
- ``r26_partition_low_power.rst``: release 1.5, the low-power partition:
  the power profile of 1.3, the store, the leaves, the enables, the load
  staging and the sizing with the power of each step, the generators'
  reach into the column against the bands' west ends, and sign-off.
- ``r27_top_low_power.rst``: release 1.5, the low-power top: its power
  against 1.3's change, the tree, the sizing, sign-off, the own checks and
  the hand-off.
- ``r28_mended_rtl.rst``: the mended lag, load half and phase step, the
  runs that fail on the earlier RTL, the clock nets into the partition
  pins, what the new layouts of the ECOs and the fixed outlines needed,
  and the sign-off of all ten levels.
- ``r29_clock_access.rst``: a trial without sign-off: the crowded clock
  buffers moved on the routed database, the rule reports it cleared, the
  1.1 ECO's setup miss on a 1.0 top drawn anew, why the two-lane partition
  is left out, and the derivative partition's floorplan start.
- ``r30_release_a479399.rst``: the release run of the mended build from a
  clean checkout, its sign-off verdicts, mutant margins, own checks and
  hand-offs.
- ``r31_eco_cone_taps.rst``: the 1.1 ECO's cones ended at start nets of
  the same function, the false tap that the equivalence check caught, the
  trials on two 1.0 tops, and the release runs of the 1.1 top with them.
- ``r32_partition_clock_moves.rst``: the 1.0 top's unfed north-margin
  rail and the grid's landing, the two-lane partition's clock moves, the
  1.0 top drawn anew, its output hold against the flat reference, and the
  1.1 ECO on it.
- ``r33_release_fc7cef8.rst``: the release run of ``fc7cef8`` from a clean
  checkout, with every level signed off and every summary step passing.
- ``r34_block_diodes.rst``: the strict antenna check of every top, the four
  nets over the limit in the 1.5 top, the diodes at the block pins of both
  1.5 levels, and their sign-off runs with ``--record``.
- ``r35_release_8a078df.rst``: the release run of ``8a078df`` from a clean
  checkout, with every level signed off, every summary step passing and no
  net over the antenna limit at any top.

2 Pictures
==========

The pictures below are drawn from the final DEF files of run ``r32`` and
kept in ``doc/images``. The first shows the routed partition at 1.25 um to
the pixel, with its SRAMs in yellow, the bands between them, the east
column and the clock trunk in green. It is drawn by ``make picture
LEVEL=rbf_partition PICTURE_DIR=doc/images``.

.. image:: ../doc/images/rbf_partition_routed.png
   :width: 420

The second shows the middle 800 um of the top's strip at 0.5 um to the
pixel, with the partitions' south edges above it and the top's clock trunk
in green. It is drawn by ``make picture LEVEL=gomphrena_rbf
PICTURE_DIR=doc/images``, which also draws the whole top shown in the
README.

.. image:: ../doc/images/gomphrena_rbf_strip.png
   :width: 640
