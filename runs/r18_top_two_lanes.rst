===========================================
r18 Top at two lanes, hold margin, sign-off
===========================================

1 Runs
======

The top was built from synthesis to GDS with ``make gds
LEVEL=gomphrena_rbf`` on the views of the partition that passed sign-off
in ``r17``. Each build took about a minute on eight threads. Before the
whole run, the groups ``slack``, ``clocks``, ``grid`` and ``ir`` were run
alone with ``--only`` into a separate folder, which takes about a minute,
and each fault they showed was fixed at its cause. The whole run was then
made with ``--record``.

2 Placement density and overflow
================================

At the first placement (density 0.65) global routing lacked 143 tracks,
all in the divider and scaler region west of the centre, beside the output
pins. A density of 0.58 lies below the strip's utilization with padding
and repair, and the placer spilled cells into the channels between the
partitions (setup -13.6 ns); output pins at the centre moved the crowd
there (477 tracks). A density of 0.62 left 3 tracks at placement.

After the clock tree and its repair the same region is short again on
Metal3 and Metal5 before detailed routing, and the detailed router clears
it. This is open.

=============================================  ===========  =============
Top                                            Placed       Before
                                               (tracks)     detailed
=============================================  ===========  =============
``r16``                                           --        1,237 / 1,447
density 0.65                                      143         240 / 390
density 0.62                                        3         750 / 1,147
scan chains under their partitions                  3         576 / 826
strip straps to the partitions (final)              3         233 / 363
=============================================  ===========  =============

3 Faults found before the whole run
===================================

- **Metal4 spacing at a partition pin.** With the abstract's Metal4
  obstructed flush with the pins, the router left one wire end inside a
  pin of ``u_part2`` too close to the obstruction beside it, and the ECO's
  reroute could not clear it. The abstract now opens one minimum spacing
  (0.21 um) around each pin on its sides and inner end. A top wire that
  keeps its spacing to the obstruction then stays on the pin, so it also
  keeps it to the partition's own Metal4 (review finding R3-4).
- **Setup of a scan input.** Sign-off read ``scan_in[7]`` to
  ``u_part3/scan_in[1]`` 0.062 ns short at slow. The pin sat at the west
  end and the path crossed the strip through three buf_2 (slew 1.1 ns).
  The chains of ``u_part1`` to ``u_part3`` now enter beside their
  partition's clock pin. The floorplan check holds them under their
  partition, and was seen to fail with ``scan_in[4]`` moved to x = 500 um
  (``scan_in[4] is not under u_part2``).
- **Hold between the clock domains.** The flow read +0.148 ns at fast and
  sign-off +0.028 ns on ``u_regfile/cfg_clear_mask[1]`` to
  ``u_sequencer/status_sticky[1]``. The platform's via resistance is a
  tenth of the technology LEF's, and sign-off scales the capacitance by
  0.88 at fast, which moves the deep clk tree against the cfg_clk delay
  chain. The ECO stage now times the top on parasitics built as sign-off
  builds them and repairs to 0.12 ns: sign-off hold at fast is +0.142 ns
  (review finding R3-3).
- **Rails cut off.** The grid check found 2,000 pins cut off in the two
  top rows of the strip. At 33 rows pdngen ended each strip strap just
  above the last rail it joined, so the top rails had no landing inside a
  strap. Every strip strap now runs up to the spacing below the
  partitions, and the gap below the partitions is at least 5.04 um.

4 Sign-off
==========

The whole run passed every group but ``drc``, whose only item was the
pending row for Metal4 spacing, which no longer matched any fault::

    FAIL  drc  3 of 4 items passed, 1378 s
          fail pending/rule/M4.b: nothing fails under the pending row
          gomphrena_rbf:drc:rule/M4.b: remove the row
    SIGNOFF FAIL gomphrena_rbf (not signed off): 29 passed; failed: drc

Both pending rows were removed (the rule report's row too, since the
routed top reads 0 / 0 / 0). The top is therefore not yet signed off by
a run; the run of ``make signoff`` from a clean checkout is the one that
decides.

===================================  ================  ================
Figure                               ``r16``           ``r18``
===================================  ================  ================
Lanes                                4                 2
Setup, slow (func)                   +0.451 ns         +0.630 ns
Setup, typ / fast (func)             -- / +2.813 ns    +2.619 / +3.009 ns
Hold, slow (func)                    +0.290 ns         +0.422 ns
Hold, typ / fast (func)              -- / +0.010 ns    +0.242 / +0.142 ns
DRC                                  13 (M4.b)         0
LVS, antennas                        pass              pass
Rule report, clock / pad / track     1 / 0 / 0         0 / 0 / 0
Static IR drop, VDD / VSS            0.112%            0.149% / 0.253%
Power, workload (typ)                246.9 mW          180.6 mW
Die area (goal 8.1 mm2)              8.444 mm2         7.675 mm2
Cells at synthesis                   12,549            12,697
Mutants, all / control               27/30, 19/20      27/30, 19/20
Coverage, lines / branches           99.0% / 97.2%     99.1% / 97.4%
===================================  ================  ================

5 Own checks on the sign-off outputs
====================================

``make own-checks`` read the netlists and SPEF of both sign-off runs
(``r17`` and this one).

=========================  ===================  ===================  =========
Flat block, func           slow                 typ                  fast
=========================  ===================  ===================  =========
Insertion (limit 5.1 ns)   3.418 ns             2.320 ns             1.692 ns
Skew (limit 0.7 ns)        0.453 ns             0.372 ns             0.324 ns
Setup WNS                  +0.451 ns            +2.182 ns            +2.729 ns
Hold WNS                   +0.321 ns            +0.242 ns            +0.135 ns
=========================  ===================  ===================  =========

The worst hold endpoints at fast are an SRAM's ``B_MEN`` in the partition
(+0.139 ns), a lockup latch of the scaler in the top (+0.142 ns) and the
output ``out_q[10]`` flat (+0.135 ns). The IR drops add to 0.335% (VDD) and
0.425% (VSS) against 3%. Utilization after routing is 57.6% in the
partition and 62.9% in the strip.
