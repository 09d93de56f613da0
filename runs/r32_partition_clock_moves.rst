===========================================================
r32 The two-lane partition's clock moves and the 1.0 top
===========================================================

1 Runs
======

The two-lane partition's rule report counted 5 shapes of Metal2 and
Metal3 beyond pin access on ``clknet_2_2__f_u_accumulator__0001_``
(``r28``, ``r30``), because the partition was held out of the repair
stage's clock access moves. Moving its buffers changes its timing views,
and the 1.0 top drawn anew from them had failed the IR drop limit
(``r29``). This record covers the cause of that IR drop, the grid's fix,
the partition, the 1.0 top and the 1.1 ECO built again in the working
build, a repair of the top's output hold that the first release run showed
to be needed, and the sign-off runs with ``--record`` that
``runs/signoff.csv`` holds.

2 Cause of the IR drop
======================

The redrawn top of ``r29`` dropped 12 mV (1.002% of VDD) at ``hold4913``
(3902.85, 1950.65 um), where the hold repair had set a row of buffers on
``smp3_data[92..94]``. Their own current is small (91 uW over the north
margin's east end), but they sit on the north margin's lower VDD rail at
y = 1950.48 um, which had no via stack east of the last channel pair. The
grid stage's log showed it:

.. code-block:: text

   pdn: VDD longest rail stretch without a stack 981.00 um
   pdn: VDD 188 rail crossings leave no landing within the jog limit inside the strap

The margin's TopMetal1 stubs start 1.64 um above the partitions, at
y = 1950.44 um, 0.04 um below the rail's centre. A stack lands on Metal5 at
a window edge, here 1951.13 or 1949.83 um, and its TopVia1 pad reaches
0.75 um either side of the landing, so both candidates left the pad outside
the stub, by 0.06 um at best. Every stack of that rail was dropped, and the
rail was fed only through the channel pairs, about 980 um apart. The grids
of the other tops and of the partitions had no missed crossing.

3 Fix
=====

``flow/common/pdn.tcl`` keeps its choice of landing where one fits. Where
none does, the stack lands at the point of a free window nearest the rail
that keeps the pad inside the strap and the jog within 0.84 um, here
1951.19 um. A crossing without a landing now stops the grid stage. Seen on
the 1.0 top's scan database:

==========================  ==========================  ========================
Grid script                 VDD stacks                  Longest VDD rail stretch
==========================  ==========================  ========================
``ae82796``                 1,006, 188 crossings missed 981.00 um
``b26ab38``                 1,194                       83.84 um
``ae82796``, miss an error  stage stops (FLOW: VDD 188  --
                            rail crossings ...)
==========================  ==========================  ========================

The four-lane, derivative and revision tops' grid databases came out
byte-identical with the new script, from the scan databases of the release
run of ``f2a182c``.

The partition's settings no longer keep it out of the moves. Its repair
stage moved ``clkbuf_leaf_15_u_accumulator__0001_`` and
``clkbuf_leaf_2_clk_band_tap0`` 6 um along their rows, as in ``r29``:

.. code-block:: text

   non-leaf clock nets with wire beyond pin access: 2
   crowded clock loads moved: clkbuf_leaf_15_u_accumulator__0001_ clkbuf_leaf_2_clk_band_tap0
   non-leaf clock nets with wire beyond pin access after 0 reroutes: 0

4 Output hold
=============

A release run of ``c05f831`` from a clean checkout (stopped after these
results) rebuilt every level, gave the partition SIGNOFF PASS, and
reproduced the working build's final DEFs at the three changed levels and
``r30``'s at the seven others. The 1.0 top passed every group but the
record (its wire length had grown 2.7%, beyond the 2% that the record
allows), and the project's flat timing and hold endpoint checks failed at
the fast corner:

.. code-block:: text

   flat func fast              -0.0026  FAIL    out_i[3]
   flat shift fast             -0.0026  FAIL    out_i[3]

The output budgets count from the mean clock arrival of the block's
registers (``at_mean_arrival``). In the sign-off run the partitions are
timing views, so the mean is that of the top's own registers, and
``out_i[3]`` held +0.226 ns. Flat, the partitions' leaves join the mean,
and the reference pin became a leaf of ``u_part2`` at 1.613 ns at fast,
0.228 ns later. The top of ``r30`` had +0.067 ns there; the redrawn top's
hold repair had left every core output within 0.01 ns of that difference.

The repair stage on the routed database now sets the min output delay of
the ports that the level's settings name (``out_*`` and ``desc_ready``)
0.16 ns tighter against the same reference pin before its hold repair, so
that they keep 0.28 ns by the views. Only the 1.0 top names them. On the
working build:

==============================  ====================  ===================
Figure                          Before                After
==============================  ====================  ===================
flat hold at fast               -0.003 ns out_i[3]    +0.119 ns out_valid
flat setup at slow              +0.460 ns             +0.460 ns
sign-off setup slow / fast      +0.791 / +2.980 ns    +0.791 / +2.902 ns
sign-off hold slow / fast       +0.409 / +0.125 ns    +0.409 / +0.126 ns
cells changed by the repair     726                   704
==============================  ====================  ===================

5 Results
=========

Sign-off runs with ``--record`` on the working build wrote the three
levels' figures to ``runs/signoff.csv`` (the 1.0 top and the 1.1 ECO with
the output hold repair of ``5ae177d``). Figures of ``r30`` for comparison:

====================  ========  ==================  ==================  ========  ===========  ============
Level                 Verdict   Setup slow / fast   Hold slow / fast    IR drop   Wire         Rule report
                                (ns)                (ns)                (%)       (um)         (shapes)
====================  ========  ==================  ==================  ========  ===========  ============
partition, ``r30``    PASS      +0.549 / +1.851     +0.405 / +0.126     0.178     1.730e6      5
partition             PASS      +0.459 / +1.850     +0.405 / +0.127     0.178     1.730e6      0
1.0 top, ``r30``      PASS      +0.931 / +2.891     +0.410 / +0.134     0.372     1.423e6      0
1.0 top               FAIL      +0.791 / +2.902     +0.409 / +0.126     0.423     1.462e6      0
1.1 top, ``r31``      PASS      +0.367 / +2.889     +0.410 / +0.139     0.372     1.449e6      0
1.1 top               PASS      +0.368 / +2.880     +0.432 / +0.153     0.438     1.491e6      0
====================  ========  ==================  ==================  ========  ===========  ============

The 1.0 top's run failed only its ``levels`` group, which found the
working build's partition run older than the merged mend of
``rtl/rbf_partition.sv``:

.. code-block:: text

   fail rbf_partition: build/signoff/rbf_partition/report.json says PASS, but changed since: rtl/rbf_partition.sv

The mend changes only an assertion, and synthesis of the partition gives
the same netlist with and without it. The partition's setup at slow fell
by 0.09 ns with the moved leaf buffers, and stays above the flow's
margins. The 1.0 top of this run drew its cells anew from the partition's
views, as in ``r29``; global routing entered detailed routing 511 tracks
short (``r30``: 55), and the detailed route is clean. The IR drop of the
1.0 top is 0.423% on the worst rail, against 1.002% in ``r29``.

The 1.1 ECO on this top ended its cones at 31 start nets (210 new cells
for 40 registers), added 394 cells and removed 76, moved or resized no
start cell, and held +0.493 ns of setup at slow by the flow's last figure.
Its frozen exceptions were written again (``make eco-except``). Its own
bench caught 27 of 30 mutants with no near-limit proof (+1), as did the
1.0 top's (+1, control mutant 91 near at 17.0 of 25 s); the partition's
caught 30 of 30 (+4). The flat timing of the 1.1 top passed with
+0.130 ns of hold at fast. The rule reports of the partition, the 1.0
top and the 1.1 top count 0, as does the 1.1 hand-off's with both
abstracts (``make handoff`` on the working build before the output hold
repair, every 1.1 step passed).

6 Open
======

- The output hold repair carries a fixed 0.16 ns for the 1.0 top,
  derived from this layout's flat reference; a new draw of the top may
  move that reference again, and only the flat check would show it.
- The 1.0 top's sign-off run of this record failed ``levels`` for the
  order of the working build's runs; the release run of the final commit
  decides.
- Global routing of the 1.0 top is 511 tracks short before detailed
  routing.
