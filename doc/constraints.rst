==================================
Gomphrena-RBF Timing Constraints
==================================

1 Clocks
========

Both clocks are created on their own ports, with the periods listed below.
The functional figures and the uncertainties are the specification's limits.

===========  ============  ==========  ===========  ===========  ==========
Clock        Port          func        shift        Setup        Hold
                                                    uncertainty  uncertainty
===========  ============  ==========  ===========  ===========  ==========
``clk``      ``clk``       8.5106 ns   40 ns        0.26 ns      0.05 ns
``cfg_clk``  ``cfg_clk``   17.0212 ns  40 ns        0.26 ns      0.05 ns
===========  ============  ==========  ===========  ===========  ==========

Both waveforms start with a rising edge at 0 ns, so the rising edges of
``cfg_clk`` fall on every second ``clk`` edge in functional mode, and the two
clocks are in phase in shift. The clocks come from one clock generator with a
fixed phase, so they are timed together as synchronous clocks. The
constraints hold no clock group and no false path between them, and every
path between the two domains is checked for setup and hold like any other.

On-chip variation is covered by derates of 5% early and late on cell and net
delays, for clock and data paths alike. A macro or block with a typical
timing view alone would be derated 10% each way. All present views (the two
SRAMs and the partition's timing models) have slow, typical and fast
corners, so none is.

Port delays count from the mean clock arrival at the registers of the level
being timed. Before the clock tree is built they count from the ideal clock.
Timed flat, the partitions' registers join that mean, which at the 1.0 top
lies 0.23 ns later at the fast corner than the top's own. The repair on
that top's routed database therefore holds its core outputs 0.16 ns beyond
its usual hold margin.
No slew limit is set beyond those of the libraries, and no clock latency is
assumed.

2 Modes and files
=================

Each level has one flow file, read by synthesis and layout, and one file for
each sign-off mode. The flow file leaves ``scan_en`` and ``test_mode`` free at
the functional periods, so that both functional and shift paths get their
repair during layout. Because both pins change only at the shift clock, the
paths from them get three core cycles there (setup 3 and hold 2, counted at
the launching ``clk`` edge). The mode files hold those pins by case analysis
and then read the flow file with the mode's periods and budgets.

The multicycle holds for a tester that changes each of the two pins within
the port's input delay after a rising clock edge (0 to 3.4 ns at the top, 0
to 4.95 ns at the partition), at most once between two rising edges, and
gives neither clock a rising edge within three core periods (25.53 ns) of
that edge. The 40 ns shift period meets this for every change, including
those around a capture edge. The scan shift simulation asserts this protocol
at each change of either pin, from entering test mode through a capture to
leaving it, and fails on a tester program that drops ``scan_en`` one core
period late.

In shift the simulation drives ``scan_in`` 2 ns after each rising edge and
reads ``scan_out`` where the shift output delay ends, 30 ns after the edge at
the top and 28.45 ns at the partition (sections 3 and 4). It fails on any
change of ``scan_in`` outside the shift input delay, and on a tester program
that drives ``scan_in`` at the falling edge.

The files are listed below.

================================  ==================================================
File                              Use
================================  ==================================================
``rbf_partition.sdc``             partition, synthesis and layout
``rbf_partition_func.sdc``        partition, functional sign-off
``rbf_partition_shift.sdc``       partition, shift sign-off
``rbf_partition_views.sdc``       partition, timing views for the top (no port drivers)
``gomphrena_rbf.sdc``             top, synthesis and layout
``gomphrena_rbf_func.sdc``        top, functional sign-off
``gomphrena_rbf_shift.sdc``       top, shift sign-off
``variation.sdc``                 uncertainty and derates, read by every file above
================================  ==================================================

The partition's timing views must be written from ``rbf_partition_views.sdc``,
one corner a session. A driving cell on the clock port would otherwise be
counted into every arc of the view, and the top would read hold at the
partition's pins too optimistically.

3 Top-level port budgets
========================

The top's budgets are the specification's limits, listed below. Every
input is driven by ``sg13g2_buf_4``, every output is loaded with 20 fF, and
every minimum delay is 0 ns.

==================  ==============================================  ===========  ========  =========
Interface           Ports                                           Clock        Input     Output
==================  ==============================================  ===========  ========  =========
Sample streams      ``smp0_*`` to ``smp3_*``                        ``clk``      3.4 ns
Descriptor          ``desc_valid``, ``desc_data``, ``desc_ready``   ``clk``      3.8 ns    4.3 ns
AXI4-Lite           ``axi_*``                                       ``cfg_clk``  8.5 ns    8.5 ns
Output              ``out_*``                                       ``clk``                4.3 ns
Test                ``scan_en``, ``test_mode``, ``scan_*``          ``clk``      3.4 ns    4.3 ns
Every port, shift   all but the clocks and resets                   its own      10 ns     10 ns
==================  ==============================================  ===========  ========  =========

The reset pins are bounded as asynchronous inputs (section 5).

4 Partition port budgets
========================

The partition's budgets are the project's own. They are derived from the
top's budgets and from what stands between the partition's pins and the top's
ports or registers. The figures used are listed below. Cell delays were
measured on the kit's libraries for ``sg13g2_buf_4`` and ``sg13g2_dfrbpq_1``.

=====  ==========================================================  ==========
Term   Meaning                                                     Value
=====  ==========================================================  ==========
T-U    period less setup uncertainty                               8.2506 ns
S      clock skew share between the top's and a partition's        0.15 ns
       leaves
B      the top's north-margin buffers from a ``smpN_`` port to     0.30 ns
       the ``smp_`` pin (two stages and 12 um of wire, slow)
R      the top's buffered route from the south-west test pins      1.40 ns
       to the east partition's pins (3.3 mm, about 0.13 ns a
       300 um repeater stage, slow)
P      the partition's side of a registered boundary               2.50 ns
Bf     one ``sg13g2_buf_4`` at the fast corner                     0.05 ns
Cf     clock to output of a top register at the fast corner        0.10 ns
=====  ==========================================================  ==========

B, R and P are allowances set ahead of layout. The top's sign-off, which
reads the partition's timing views, shows whether the top keeps within them.

The ``smp_`` inputs pass through the top's north-margin buffers with no
register, so the partition sees the top's budget plus the buffers and the
skew share: 3.4 + B + S = 3.85 ns. The earliest arrival is 0 + Bf - S, or
-0.10 ns.

The test ports also pass through the top with no register, over the longest
route of the strip: 3.4 + R + S = 4.95 ns in and 4.3 + R + S = 5.85 ns out.

Every other partition port is registered at both ends of its path, in the
partition at its boundary and in the top at the sequencer, the register file
or the combiner. The 8.2506 ns between the two registers is split. The
partition keeps P = 2.5 ns, over twice the 1.0 ns that a boundary register
needs at the slow corner (two buffers, the register's setup or clock to
output, and 0.5 ns for the register's offset from the mean arrival). The top
keeps T-U-P = 5.75 ns for its register, its route across half the strip
(about 1.8 mm) and the skew share. The earliest input is Cf - S = -0.05 ns.
The minimum output delay is 0 ns, because the partition's own clock to
output and at least one repeater stage of the top's route cover the skew
share.

In shift only the scan chains carry data, and they pass straight through the
top. Every partition port then takes the test ports' figure, the largest of
the top's shift budget (10 ns) plus R and S, which is 11.55 ns. The
resulting budgets are listed below. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF, as at the top.

===========================================  =====  ========  ========  =========  =========
Ports                                        Mode   Input     Input     Output     Output
                                                    max       min       max        min
===========================================  =====  ========  ========  =========  =========
``smp_valid``, ``smp_data``                  func   3.85 ns   -0.10 ns
``rst_n``, ``seq_*``, ``prm_*``              func   5.75 ns   -0.05 ns
``psum_*``, ``stat_*``                       func                       5.75 ns    0 ns
``scan_en``, ``test_mode``, ``scan_in``,     func   4.95 ns   -0.10 ns  5.85 ns    0 ns
``scan_out``
every port                                   shift  11.55 ns  -0.10 ns  11.55 ns   0 ns
===========================================  =====  ========  ========  =========  =========

5 Reset pins
============

At the top, ``rst_n`` and ``cfg_rst_n`` come from outside with no clock of
their own. In functional mode each reaches only the first stage of its own
two-stage synchronizer, so it is bounded as an asynchronous input. Its hold
check is cut, and its setup check is replaced by a maximum delay from the pin
to the first stage, with clock latency ignored, of one period of the pin's
own clock (8.5106 ns for ``rst_n``, 17.0212 ns for ``cfg_rst_n``). A reset of
the minimum length is then always sampled. In shift the tester holds both pins
high, and ``test_mode`` would otherwise let them drive the reset trees past
the synchronizers.

Inside the partition, ``rst_n`` is the top's synchronized core reset. It is a
timed synchronous input with the registered-boundary budget of section 4, and
it carries no exception.

6 Exceptions
============

Every exception in the constraints is listed below with its reason. There is
no clock group and no disabled arc. The only false path is the one on the
reset pins' hold, and the only multicycle paths are those of the flow on the
test pins, which the sign-off modes replace by case analysis.

=======================================================  ======  ==========  ============================================
Exception                                                Level   Mode        Reason
=======================================================  ======  ==========  ============================================
``set_case_analysis 0`` on ``scan_en``, ``test_mode``    both    func        scan shift and the reset bypass are off in
                                                                             operation
``set_case_analysis 1`` on ``scan_en``, ``test_mode``    both    shift       the tester holds both high while the chains
                                                                             shift
``set_case_analysis 1`` on ``rst_n``, ``cfg_rst_n``      top     shift       the tester holds both resets inactive, and
                                                                             the test bypass would pass them to the
                                                                             reset trees
``set_false_path -hold`` from ``rst_n``, ``cfg_rst_n``   top     func, flow  asynchronous pins into their synchronizers
                                                                             (section 5)
``set_max_delay -ignore_clock_latency`` from ``rst_n``   top     func, flow  bound that replaces setup on those pins
(8.5106 ns) and ``cfg_rst_n`` (17.0212 ns)                                   (section 5)
``set_multicycle_path`` setup 3, hold 2 (-start)         both    flow        both pins are constant in each mode and
from ``scan_en``, ``test_mode``                                              change only between patterns at the
                                                                             tester's 40 ns shift clock, longer than
                                                                             three core periods (25.5 ns). The scan
                                                                             shift simulation asserts this protocol
                                                                             (section 2)
=======================================================  ======  ==========  ============================================
