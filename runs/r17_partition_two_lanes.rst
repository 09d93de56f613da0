=================================================
r17 Partition at two lanes, overflow and sign-off
=================================================

1 Runs
======

The build default became ``LANES`` = 2, the lane count nearest the
planned partition size, and the partition was synthesized again
(29,410 cells at sign-off against 36,651 at four lanes in ``r06``). Every
run below took the partition from synthesis to GDS with ``make gds
LEVEL=rbf_partition``; each took under a minute on eight threads, so the
floorplan was judged at global route and at the end of the flow. The
overflow is the global route's gcell edges over capacity and the tracks
that they lack. The last run got a whole sign-off run, recorded.

The RTL freeze is declared again at commit ``696a525``, which set the
default of two lanes, because the sizing rule sets the lane count within
its accepted range to come nearest the planned size (Specification,
section 1.1). The same commit holds the output window of review finding
R3-1; a later RTL change needs a reason from a report, a review or a
failing test.

The cell counts of the synthesis at two lanes are listed below by unit,
as for ``r06``, with scan not yet in and each SRAM counted as one cell.

=========================  =========  =============  ============
Unit                       Instances  Cells (all)    Area (um2)
=========================  =========  =============  ============
``delay_phase_gen``        4          19,937         319,597
``rotator_lane``           2          7,383          90,801
``partial_accumulator``    1          858            18,374
``sample_writer``          1          355            8,032
``sample_bank``            4          292            616,056
``param_bank``             1          163            63,112
``clock_gate``             13         13             401
``rbf_partition`` own      1          414            6,667
Partition                             29,415         1,123,040
``wiener_gain``            1          7,004          126,509
``output_scaler``          1          1,668          19,419
``axial_smoother``         1          1,299          28,630
``partial_combiner``       1          1,223          25,390
``line_sequencer``         1          1,095          20,830
``axi_regfile``            1          363            6,716
``reset_sync``             2          9              250
``clock_gate``             18         18             555
``gomphrena_rbf`` own      1          18             --
Top, without partitions               12,697         --
=========================  =========  =============  ============

Two lanes take half of the rotator cells of four (14,662), and the
generators grew by 2% (19,510 cells at four lanes). The top grew by the
output window of review finding R3-1 (``output_scaler`` 1,507 to 1,668
cells).

2 Global-route overflow
=======================

Run ``r15`` entered detailed routing with 930 gcell edges over capacity
(1,316 tracks), which the detailed router cleared. ``make congestion``
now lists the worst 50 um squares of a placed level, and the route stage
writes the overflow of the global route that the detailed router starts
from into its figures. The causes were found one at a time.

- The north strip carried 1,473 tracks too few. The writer's 355 cells
  were spread along the whole strip, and every one of its outputs ran east
  to the column and down to the banks, through a strip of five rows. The
  ``smp_`` pins now span the column's east part at a 2.88 um pitch, and the
  writer is held in a region at the column's head (20 rows). That left 800
  tracks, all at the east mouths of bands 2 and 3.
- At two lanes each lane reads two banks. The placer packed both lanes
  into the western halves of bands 2 and 3, far from banks 0 and 1, and
  pushed three of the four generators into the column, so every wire of
  those bands came out of their east ends. The west margin beside the
  banks (four tracks) also carried the write data from band to band.
  Closing that margin to routing moved the load onto the bands (971
  tracks), so it was left open. Fencing the lanes, in the column or in a
  band, made it far worse (up to 21,021 tracks), because the placer keeps
  every other cell out of a region.
- The bank order was then changed, which is the fix. Bank 2l faces south
  and bank 2l+1 is mirrored to face north, across one band that holds both
  read rows, both generators and the lane. Placement starts from seeds,
  each generator over its half of the band and each lane over its middle.
  Global routing of the placed design then lacked 24 tracks.
- The parameter bank's pins face the die edge. With the ``seq_`` pins
  under it the first paired floorplan failed global routing at the south
  edge (124 nets across 59 tracks). The ``seq_`` pins now enter east of
  the parameter bank, and the south strip keeps at least five rows.

The table below gives the figures of each step.

===========================================  ==========  ============  ==========
Floorplan                                    Placed      Before        Skew, slow
                                             (tracks)    detailed      (routed)
===========================================  ==========  ============  ==========
``r15``, four lanes, four bands                 --       930 / 1,316   0.37 ns
two lanes, four bands, writer in the strip     1,473         --           --
writer at the column head, pins over it          800         --           --
seeds over bands and column                        5     49 / 87       0.75 ns
same, no buf_2 in the tree, 40 um clusters        --     59 / 102      0.52 ns
paired banks on two bands (final)                 24     13 / 17       0.28 ns
===========================================  ==========  ============  ==========

The last 17 tracks lie where a band meets an SRAM slot beside the column
(for example (691, 1202) um, capacity 12, use 16). A cap of 30% on the
cell density in those corners gave 21 tracks and 0.41 ns of skew, and an
east halo of 12 um gave 23 tracks, so neither was kept. The partition
still enters detailed routing with 17 tracks short, which the detailed
router clears; this stays open.

3 Clock tree and repair
=======================

With the lanes spread over the western halves of the bands, the lane
trees had four levels of long wires, and a buf_2 leaf arrived up to 0.3 ns
later than the tree builder's estimate. The tree now uses buf_4 and up.
The paired floorplan keeps each lane beside its read rows, and the
routed skew fell to 0.28 ns at slow (0.13 ns at fast), within the
partition's share of 0.45 ns. The trunk builds its taps from the bands
that the floorplan records, two at two lanes.

A new stage (``7_eco``) repairs setup and hold on the routed, extracted
database with the clock tree held, and routes the touched nets again.
In this run it found hold at fast 0.055 ns, below its margin of 0.12 ns,
added or moved 398 cells, and ended with +0.151 ns and no router
violation.

4 Sign-off
==========

The rule report of the routed database is 0 / 0 / 0 after the SRAM
grids of the mirrored banks were counted from their lower edge (their
Metal5 straps had landed on the reserved tracks, 2,596 shapes). The whole
sign-off run passed; its figures are recorded in ``runs/signoff.csv``.

::

    SIGNOFF PASS rbf_partition: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    figures: bench_output_interval_cycles=8 bench_latency_cycles=32
    synth_cells=29410 die_area_um2=1.7392e+06 power_mw=43.444
    setup_slack_ns=0.45128 hold_slack_ns=0.11906

===================================  ===============  ===============
Figure                               ``r15``          ``r17``
===================================  ===============  ===============
Lanes                                4                2
Setup, slow (func)                   +0.744 ns        +0.451 ns
Hold, fast (func / shift)            +0.034 ns        +0.139 / +0.119 ns
Static IR drop, VDD / VSS            0.119%           0.186% / 0.172%
Power, workload (typ)                59.5 mW          43.4 mW
Die area (goal 1.84 mm2)             1.930 mm2        1.739 mm2
Cells at synthesis                   36,651           29,410
Mutants, all / control               30 / 30, 20/20   30 / 30, 20 / 20
Coverage, lines / branches           100% / 99.0%     100% / 99.1%
DRC, LVS, antennas                   pass             pass
Overflow before detailed routing     1,316 tracks     17 tracks
===================================  ===============  ===============

The first whole run of this database failed only ``record``, because its
figures had moved from ``r15``; the run above renewed them.
