==================
Release 1.0 record
==================

1 Run
=====

Release 1.0 was made from a clean checkout of commit ``a3d943d`` in a new
folder, with its build folder a link to an empty folder. One command built
both levels from synthesis to GDS and ran both whole sign-off runs with the
release bars and every own check::

    make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release

The partition and the top were rebuilt in about four minutes. Their DEF
files and synthesized netlists are byte-identical to those of runs ``r17``
and ``r18``; the GDS files differ only in their header. The whole make
took 24 minutes on eight threads. ``make handoff`` then built the views
from the same build folder.

2 Sign-off
==========

Both levels passed. The partition's run passed 30 groups and the top's 31,
``record`` among them (every main figure within 2% of ``runs/signoff.csv``)
and ``levels`` (the top accepts the partition's run). The lines below are
the runs' own summaries.

::

    PASS  drc          3 of 3 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 324 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbf_partition: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    figures: synth_cells=29410 die_area_um2=1.7392e+06 power_mw=43.444
    setup_slack_ns=0.45128 hold_slack_ns=0.11906

    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gomphrena_rbf: 31 passed; not applicable: frozen, rebuilt,
    faults
    figures: synth_cells=12697 die_area_um2=7.6754e+06 power_mw=180.61
    setup_slack_ns=0.63035 hold_slack_ns=0.1422

The worst slacks of both levels (the sign-off runs) and of the flat block
(the project's flat timing on the sign-off runs' netlists and SPEF) are
listed below by mode and corner, in ns. The total negative slack is 0 in
every session. The flat shift mode is timed at slow and fast only.

=======  ======  ==================  ==================  ==================
Mode     Corner  Partition           Top                 Flat block
                 setup / hold        setup / hold        setup / hold
=======  ======  ==================  ==================  ==================
func     slow    +0.451 / +0.391     +0.630 / +0.422     +0.451 / +0.321
func     typ     +1.603 / +0.242     +2.619 / +0.242     +2.182 / +0.242
func     fast    +1.910 / +0.139     +3.009 / +0.142     +2.729 / +0.135
shift    slow    +17.926 / +0.391    +17.159 / +0.422    +17.159 / +0.321
shift    typ     +18.621 / +0.242    +18.296 / +0.242    --
shift    fast    +19.022 / +0.119    +18.753 / +0.142    +18.753 / +0.135
=======  ======  ==================  ==================  ==================

3 Own checks
============

Every check of ``make signoff`` passed on the outputs of the two runs.

::

    sign-off rbf_partition             PASS
    sign-off gomphrena_rbf             PASS
    flat timing and clock tree         PASS
    worst hold endpoints               PASS
    utilization rbf_partition          PASS
    utilization gomphrena_rbf          PASS
    IR drop of both levels             PASS
    rule report rbf_partition          PASS
    rule report gomphrena_rbf          PASS
    floorplan rbf_partition            PASS
    floorplan gomphrena_rbf            PASS
    scan shift rbf_partition           PASS
    scan shift gomphrena_rbf           PASS
    four-state reset check             PASS

    func_slow   insertion 3.418 ns  skew 0.453 ns  PASS
    func_fast   insertion 1.692 ns  skew 0.324 ns  PASS
    VDD   0.186% + 0.149% = 0.335%   VSS   0.172% + 0.253% = 0.425%   (3%)

4 Hand-off
==========

``make handoff`` built every view: both GDS (the top merged with its four
partitions), the top's abstract, Liberty models at slow, typical and fast,
netlists with and without supplies, SPEF of both levels per corner, the
constraints of both modes, the rule reports of both levels with their
abstracts (0 / 0 / 0, no abstract shape in a keep-out) and the pin map.
One part failed its check:

::

    Compared 1208 figures: 1 beyond the tolerance, 0 with no arc in the model.
      beyond: scan_out[9] clock_to_output_max clk model 5.6258 routed 5.6155
    MODEL CHECK FAIL

The slow model's latest clock to output of ``scan_out[9]`` is 10.3 ps
later than the routed top's, against the check's tolerance of 10 ps. The
earliest figure of that pin agrees within 4 ps, and the typical and fast
models pass (largest differences 2.9 and 2.1 ps). The miss is listed in
``signoff/pending`` and in the integration notes. The check was not
changed.

5 Not run
=========

The release bars apply to the sign-off command's groups. No ``[[fault]]``
is listed, so ``faults`` did not apply; ``frozen`` and ``rebuilt`` do not
apply to this project. The extra bench runs count for the mutants outside
a release only, and the top's own bench alone caught 27 of 30 (bar 85%).
