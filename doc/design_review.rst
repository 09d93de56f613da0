===========================
Gomphrena-RBF Design Review
===========================

1 Findings
==========

The plan of Gomphrena-RBF was reviewed against the requirements before
design work, by working concrete cases through it and recomputing its
budgets. Findings DR-1 to DR-13 come from that review, R2-1 to R2-3 from a
second set of cases worked through the plan later, and R3-1 to R3-9 from a
reading of the implementation at four lanes (runs r15 and r16). E-1 to E-5
come from a review of the plan of release 1.1, the gain floor of
Specification, section 19, made in the same way, and S-1 to S-12 from a
second reading of the change's specification (section 2). L-1 to L-4 come
from a review of the plan of release 1.2, the four-lane grade of
Specification, section 20, made in the same way, and M-1 to M-5 from a
review of the plan of release 1.3, the spare cells and the metal-only
``STATUS.FLOOR`` of Specification, section 21. D-1 to D-3 come from a
review of the plan of release 1.4, the deep-history derivative of
Specification, section 22, made in the same way. P-1 to P-8 come from a
review of the plan of release 1.5, the low-power revision of
Specification, section 23, made in the same way. All cases held for the
plan as it then stood. The table below gives each failing case, its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it. Bench runs are those of Specification, section
18, and their results are kept in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - Pairs started whenever the previous pair ended and the next set was
       ready. A 40-cycle descriptor stall then started a pair five frames
       late, every read was five samples too new and the image moved 0.26 mm
       in depth with no report. Streams arriving 3 cycles apart also read
       different sample indices for one pixel.
     - serious
     - Pairs start on a fixed transmit period counted in frames from
       enabling. A pair whose set is incomplete is skipped and sets
       ``UNDERRUN``. The pixel frame is locked to ``u_part0``'s beat-0
       report at a fixed phase, and a disagreeing partition sets ``ALIGN``
       (Specification, 11.1 and 11.3).
     - Bench runs ``underrun`` (skipped pair, bit, depth of the next pair
       against the model) and ``lag_limits`` (streams offset by -2 to +5
       cycles from ``u_part0``).
   * - DR-2
     - With the frame phase free, a lag of 127 addressed a word in the frame
       that rewrites it, giving a sample 128 periods off, or an undefined
       word where both SRAM ports met in one cycle.
     - serious
     - Lags are clamped to 2 to 126 with a sticky bit, and the frame phase is
       fixed so that each read of a slot follows its write. At ``LANES`` = 2
       the reads of a frame run 8 cycles longer and the upper limit there is
       125 (Specification, 7.1).
     - Bench run ``lag_limits`` at every stream phase, and the same-address
       assertion in ``sample_bank`` in all runs, the ``LANES`` = 2 smoke
       run included.
   * - DR-3
     - After a core reset alone in mid-traffic the writer could take the beat
       of channels 8 to 11 as beat 0, and each channel then used another
       channel's parameters until the next reset. A lost beat did the same.
     - serious
     - A burst is four consecutive beats followed by idle cycles. The writer
       frames on the first beat after an idle cycle and sets ``BURST`` for a
       burst of other than four beats.
     - Bench run ``burst_reset``.
   * - DR-4
     - An asynchronous assertion of ``cfg_rst_n`` 30 ps before a ``clk``
       edge cleared ``K`` and the enable inside the setup window of the core
       flops that capture them, and no check covers that crossing.
     - serious
     - Each reset is synchronized to its own clock on assertion and on
       release, and a domain's flops then change only at its own edges
       (Specification, section 3).
     - Bench runs ``reset_core`` and ``reset_cfg`` at each phase of the
       other clock, ``reset_min``, the four-state simulation after each
       reset, and the clock-domain crossing check at both levels.
   * - DR-5
     - With 70 of 128 descriptors taken, a pulse on ``rst_n`` restarted the
       count while the sender went on. Its descriptor 70 was then stored as
       descriptor 0, and all later pairs were offset.
     - serious
     - After a core reset the count restarts at 0 and ``desc_ready`` stays
       low until ``ENABLE`` is written 1 again. ``DESC_COUNT`` can be read.
     - Bench run ``reset70``.
   * - DR-6
     - A second-order lag recurrence cannot follow the focusing curve. For an
       element 9.45 mm off axis the best quadratic fit is 0.8 samples off
       over 20 to 60 mm and 13.5 samples over 5 to 80 mm, about 100 degrees
       at 5 MHz.
     - serious
     - The generator tracks the exact receive path, R^2 by additions and R
       by seven decision stages, with the lag error under 1/16 sample over
       the whole depth (Specification, section 7).
     - Model test over the full depth for the outermost elements and a
       steered line, and bench run ``workload`` on a wide-aperture steered
       geometry.
   * - DR-7
     - Each pair spends its first frames loading the generators. N pixels a
       line then give 2N outputs in 8N + 128 cycles, 4.25 cycles an
       output at N = 256, while a figure over the active part of a pair
       showed 4.00.
     - serious
     - The reload is part of the transmit dead time and the period is at
       least 17 + 4 ``PIXELS``/``LANES`` frames. The specification takes 17
       reload frames, not the plan's 16, because the 128 reads start 3
       cycles after ``seq_start`` and the generators are loaded behind them. A shadow copy
       of the generators' state (about 2,048 flops a partition) is not
       built.
     - Bench run ``workload`` prints ``FIGURE output_interval_cycles`` (goal
       at most 16/``LANES``, 8 as built) and ``FIGURE
       transmit_interval_cycles``, both shown in the README.
   * - DR-8
     - A row is 9 Metal5 tracks and rails fall at all four offsets from the
       reserved tracks, and a straight stack's 0.62 um landing fits at one
       offset in four. No VDD rail had a legal stack, and a report that
       counted only shapes on the track line passed a shape 0.42 um away.
     - serious
     - Stacks land in the nearest free window and jog on Metal4 by at most
       0.84 um. A track's keep-out is 0.31 um, or 0.34 um for shapes 0.39
       um wide or more, and straps are at most 1.00 um wide
       (Specification, 13.3).
     - Rule report on each routed database, checked once against a database
       with a strap over a reserved track, and the kit's DRC.
   * - DR-9
     - The 388 ``smpN_*`` inputs sit just above the partitions while all top
       logic was in the south strip. No buffer or antenna diode could serve
       them, and the 20 um channels have too few tracks for a detour.
     - serious
     - The north margin holds two rows of the top's cells for the input
       buffers and the antenna diodes at the partitions' ``smp_`` pins.
     - Slew, capacitance and fanout checks at the top, and the antenna
       check of the top's GDS.
   * - DR-10
     - A 117 um strip gave 18 um2 a cell at 56%, while the top's widths give
       about 2,200 scan flops, and the strip would start near 60%. About 330
       signals crossed its centre against about 490 tracks.
     - serious
     - The strip height is set from the first synthesis (31 rows, 117.18 um,
       55.2% in the measured outline), and the ``seq_`` and ``prm_`` buses
       are shared by the partitions, which brings the crossing to about 250
       (Specification, 13.2). The first placed runs with the grid still
       overflow along the strip, which is open.
     - Area table of the first synthesis, and global-route overflow at the
       strip's centre in the first placed run.
   * - DR-11
     - With the smoothing history cleared, pixel 0 of a fully coherent
       target got gain code 248 and pixel 1 code 254, because the formula
       kept the factor 3.
     - minor
     - The factor is the number of pixels in the window, 1, 2 or 3.
     - Bench run ``smoke`` checks 255 at pixels 0, 1 and 2.
   * - DR-12
     - Three lanes need 16/3 cycles a slot and 4/3 banks a lane.
     - minor
     - The RTL offers 2 and 4 lanes and rejects 3 at elaboration. The built
       value is 4, the only one that meets the output rate.
     - The ``LANES`` = 2 smoke run, and the other runs at 4.
   * - DR-13
     - A partition y offset of 120 um is not a multiple of 1.68 um, and a
       194.5 um column left no east halo for the banks.
     - minor
     - Offsets are multiples of 1.68 um (126.00 um), and the 10 um halo
       comes out of the column, which is 307.71 um in the measured outline.
     - The CI script that holds the placed design to the floorplan targets.
   * - R2-1
     - Set 2 was one descriptor short at its transmit's start and pair 2 was
       skipped. The last descriptor then completed the half with set 2.
       Nothing discarded it, and transmit 3 was focused with set 2, transmit
       4 with set 3 and so on, with normal-looking output.
     - serious
     - Each set is bound to its transmit number. Descriptors of a set whose
       transmit has started are taken and discarded, and the next set loads
       into the same half. The first transmit starts one period after
       enabling (Specification, 11.4).
     - Bench run ``underrun`` checks that pair 3 uses set 3.
   * - R2-2
     - The plan's table gave asynchronous reset assertion and its text
       synchronous, and even synchronous assertion drove asynchronous clear
       pins. A cfg reset reaching the register file 8.2 ns after its edge
       changed the enable and pixel-count bits near the next core edge,
       on paths that timing analysis does not report.
     - serious
     - No flop uses an asynchronous clear or set. Each reset acts through D
       from its own domain's synchronized reset, so the register bits change
       only at ``cfg_clk`` edges and every path into the core is an ordinary
       timed path.
     - Setup and hold of the paths between the domains in both modes at both
       corners, bench runs ``reset_cfg`` and ``reset_min``, and the first
       synthesized netlist, in which every flop's asynchronous reset pin is
       tied inactive.
   * - R2-3
     - With ``ENABLE`` at 1 and 40 descriptors taken, a core reset alone left
       the register untouched. A sequencer that used the level restarted by
       itself and stored descriptor 40 as 0, and one that waited for a new
       edge missed a write of 1 made during the reset, leaving
       ``desc_ready`` low for good.
     - serious
     - The cfg domain registers the synchronized core reset. While it is set
       ``ENABLE`` is held at 0 and AXI writes are held off, so the host
       writes ``ENABLE`` again after the reset and that write always takes
       effect (Specification, 3.2).
     - Bench runs ``reset_core`` (a write during the reset held off, then
       taking effect) and ``reset70``.
   * - R3-1
     - A point target at one fifth of full scale on all 64 channels, in
       phase after rotation, gives S_I near 37,000. Every pixel of it with
       G = 255 was clamped, because the output saturates for \|S_I\| above
       32,895, 2.5 bits below the full-scale coherent sum, and neither the
       output nor any status bit showed it.
     - serious
     - The host sets ``OUT_SHIFT``, a right shift k of 0 to 3 that the
       sequencer takes at the start of each pair and that the scaler applies
       to every output of that pair, in its existing rounding stage. A
       clamped output sets the sticky ``STATUS.SATURATE``. At k = 3 the
       full-scale sum is not clamped (Specification, sections 9 and 10, and
       Interface, sections 7 and 10).
     - The saturation and window runs of the top-level testbench.
   * - R3-2
     - Run r15 entered detailed routing with 930 gcell edges over capacity
       (1,316 tracks) and r16 with 1,237 (1,447). The detailed router
       cleared them, but overflow of that size hides real shortfalls and
       breaks the correlation between placed and routed timing.
     - serious
     - Partition: the writer spread along a five-row north strip sent every
       output east to the column (1,473 tracks); it is held at the column's
       head under the ``smp_`` pins. At two lanes the banks face each other
       in pairs across one band that holds both read rows, both generators
       and the lane, and placement starts from seeds. Top: placement density
       0.62, the eastern scan chains under their partitions. The route
       stage reports its overflow at every run. Left open: 17 tracks in the
       partition and 363 in the top after the clock tree and its repair
       (Specification, sections 13.1 and 13.2).
     - Runs r17 and r18, ``make congestion``.
   * - R3-3
     - The top's hold at fast was +0.010 ns at sign-off (r16), against
       +0.077 ns in the flow, so the next change of parasitics would break
       it.
     - serious
     - A repair stage on the routed database (``7_eco``) keeps 0.12 ns of
       hold at both corners, and at the top it times on parasitics built
       as sign-off builds them (the LEF's via resistance, capacitance
       scaled by corner), because the plain extraction read the
       cfg_clk-to-clk paths 0.12 ns better than sign-off. ``make signoff``
       reports the worst hold endpoints of both levels and the flat block.
     - Run r18: +0.142 ns at fast (sign-off), flat +0.135 ns.
   * - R3-4
     - The partition's abstract left a Metal4 band open along its edges for
       the pins, and 13 top wires came within 0.21 um of the partition's
       own Metal4 there (r16, DRC M4.b).
     - serious
     - The abstract obstructs Metal4 everywhere but a window one minimum
       spacing wider than each pin. A top wire that keeps its spacing to
       the obstruction stays on the pin, so it keeps it to the partition's
       Metal4 too.
     - Run r18: DRC clean.
   * - R3-5
     - The route stage's clock-wire pass read wires only, and left a Via3
       pad on Metal3 35 nm past the pin access of a non-leaf clock net,
       which the rule report counted (r16).
     - minor
     - The pass counts via pads as wire, as the rule report does, and
       closes the part beyond pin access on every side.
     - Rule reports of r17 and r18: 0 / 0 / 0.
   * - R3-6
     - Mutants that the bench did not catch: the divider's saturate flag,
       an inverted clock at a clock gate, a stored error bit of the last
       decision stage, and the partition's reset-bypass select held in test
       mode.
     - minor
     - Two runs of an extra bench catch the error bit and the bypass
       select. The flag and the inverted gate are proved equivalent for
       every input that the design can produce (Specification, section
       18.2). The design was not changed.
     - Bench runs ``narrow_fall`` and ``release_phase``, ``make proofs``.
   * - R3-7
     - The flow SDC's multicycle on ``scan_en`` and ``test_mode`` rested on
       a written argument alone.
     - minor
     - The scan shift simulation asserts the tester protocol that the
       exception assumes, and fails with ``scan_en`` dropped one core period
       late (Timing constraints, section 2).
     - ``make scan-sim``, ``make scan-selftest``.
   * - R3-8
     - Flat insertion, skew, the IR sum and utilization had been measured on
       a trial build (r14), not on the databases that sign-off judged.
     - minor
     - ``make signoff`` takes them from the sign-off runs' own netlists,
       parasitics and reports, and checks the clock-pin set of the skew
       (every core-domain flop and SRAM clock pin of the flat block).
     - Run r18: insertion 3.418 ns, skew 0.453 ns at slow.
   * - R3-9
     - The only picture showed the top at a scale where nothing inside the
       partitions could be seen.
     - minor
     - ``make picture`` draws the routed partition with its banks, bands,
       column and clock trunk, and a readable crop of the top's strip.
     - Specification, sections 13.1 and 13.2.
   * - E-1
     - A floor in front of the scaler does not fit. The gain goes there
       straight from the gain register into two 20 x 9 multipliers, whose
       endpoint (``product_i``) was among the top's worst paths at about
       +0.6 ns. An 8-bit compare and select adds 1.3 to 1.7 ns at the slow
       corner, and the latency at two lanes has no spare cycle for a stage.
     - serious
     - G' is formed in the gain unit's last stage, ahead of the gain
       register, from the registered quotient bits. Bits 7:1 are compared
       beside the last quotient bit's compare, and bit 0 adds one gate after
       the last bit (Specification, 19.1).
     - Sign-off timing of the ECO, at the slack of the gain register's last
       bit.
   * - E-2
     - The release's sign-off would never run the floor. The bench holds
       its limit of twelve runs and extra runs do not count at a release,
       so coverage and the mutants would see F = 0 alone, and a select
       stuck at G would survive.
     - serious
     - The floor is folded into ``gain_range`` (a sweep of F),
       ``out_shift`` (writes in the take window) and ``reset_cfg`` (a cfg
       reset in mid-pair). ``smoke`` and ``workload`` stay at F = 0 and must
       equal the 1.0 vectors (Specification, section 18).
     - Bench and mutant check of the ECO, ``make eco-vectors-check``.
   * - E-3
     - Clocking each new flop from the nearest leaf gives it the wrong
       clock. The register file's writable registers sit behind a gated
       ``cfg_clk`` whose enable is the write hit, and on a plain leaf a
       write to an unused address with the same low bits would load F. The
       leaves are also at their fanout limit of 8.
     - serious
     - Each new flop takes the clock net that the patched synthesis gives
       it, from a leaf of that subtree with free fanout or from a new leaf
       buffer, and skew and insertion are measured again (Specification,
       19.3).
     - Sign-off equivalence (clock source of each register) and the flat
       clock-tree check.
   * - E-4
     - The frozen exceptions did not cover the ECO. Synthesizing the gain's
       cone again replaces and sweeps cells of the 1.0 database, which
       fails the frozen placement check, and the repair's legalization
       moves 1.0 cells that are not locked.
     - serious
     - The removed and moved 1.0 cells are listed by name, with reasons,
       under the frozen exceptions of the sign-off configuration. The 1.0
       cells are locked around legalization, and the ECO's goals include
       the cells removed and moved (Specification, 19.3).
     - Sign-off ``frozen``.
   * - E-5
     - The plan gave two rules for the gain at D = 0. G = 0 for D = 0, and a
       select inside that branch would give G' = 0 where max(G, F) gives F.
     - serious
     - G' = max(G, F) with G = 0 at D = 0, so G' = F there, stated in the
       specification and the model (Specification, section 9).
     - Bench on quiet input with F > 0.
   * - L-1
     - The four-lane bench never reaches the boundary between pairs. At
       four lanes pixel p of a pair is in frame n0 + 17 + p, so a pair of
       24 pixels at a period of 66 frames ends about 21 frames before the
       next take edge. The pair's shift and floor could be loaded in the
       pair's run instead of at its first decision and pass all twelve
       runs, while in use (256 pixels, period 273, k stepped every pair)
       the last eight outputs of each pair would take the next pair's k and
       F. The workload also idled 18 of every 66 frames, so its activity was
       not that of the full rate.
     - serious
     - The grade's runs are re-sized: ``workload`` runs abutting pairs at
       the full rate (period 17 + ``PIXELS``), and ``out_shift`` runs pairs
       of at least 50 pixels at the shortest period with k and F changed
       every pair. The vector writer fails a run that is meant to cross a
       take edge and does not (Specification, section 20.3).
     - The grade's bench and mutants, and the failing case planted as a
       fault of the grade's configuration.
   * - L-2
     - The D = 1 decision stage loses its only test. Its step-down mutant
       is caught only by ``narrow_fall``, an extra run of the two-lane
       configurations.
     - minor
     - ``narrow_fall`` and ``release_phase`` are written at four lanes and
       run as the grade's extra bench.
     - Extra bench of both four-lane configurations.
   * - L-3
     - Zero overflow before detailed routing was a gate with nothing behind
       it. Release 1.0 never reached it (17 tracks short at the partition's
       band mouths, 363 in the strip's divider and scaler region), and four
       lanes give four band mouths and a strip of 32 rows.
     - minor
     - Zero overflow stays the aim, reached by cause from the congestion
       map, with strip rows for routing allowed within the die-area goal.
       After three well-founded attempts the best figure, its place and its
       cause are recorded, and the detailed route must be clean.
     - Runs r20 and r21.
   * - L-4
     - ``ID`` cannot mark a patch of the grade. 0x47520114 is already what
       the 1.1 sources read at four lanes.
     - minor
     - A patch of the grade that changes the RTL sets the minor field to 2.
       The grade has none, so ``ID`` reads 0x47520114.
     - The grade's ``smoke`` run, which reads ``ID``.
   * - M-1
     - The 1.1 gain unit's select does not mean "raised". Its zero branch
       loads F and bit 0 of its equal branch is ``last_bit | F[0]``, so a
       sticky bit taken from the select is set at F = 0 on quiet input
       (G' = G = 0), and at F = 0x81 over G = 0x80 it either misses the
       raise or sets at F = G, as synthesis shares the equal case.
     - serious
     - Raised is defined exactly: F != 0 at D = 0, G < F otherwise, never
       at saturation, qualified by the stage's valid. The patch forms it
       beside the select, and the metal change builds the same function
       from the select's own compares of U with F[7:1], F[0] and the last
       quotient bit, which meets only the last gates ahead of the flop
       (Specification, section 21).
     - ``STATUS`` reads in ``gain_range`` at F = G (pairs 3 and 17), where
       only the last quotient bit decides (pair 11) and at F = 0 over quiet
       windows (pair 0). Faults ``set_at_equal`` and ``set_when_quiet``.
       Equivalence of the changed top with the patched synthesis (run r23).
   * - M-2
     - One sticky flop cannot keep ``SATURATE``'s timing. G exists only
       ahead of the gain register, two edges before the output, so a flop
       fed from the compare sets ``FLOOR`` two edges early, and a W1C at
       the output's edge clears what ``SATURATE``'s rule would keep.
     - serious
     - ``FLOOR`` has its own exact edge, the gain register's, written in
       the interface and the model, with set winning over a W1C as for the
       other bits. The patch and the metal change have the same one-flop
       structure.
     - The model's unit tests of a W1C meeting a raised gain. In pair 20
       of ``gain_range`` a W1C clears the bit at the gain edge of the
       pair's last raised output, and the read after the pair, which takes
       ``FLOOR`` at the slave's own timing, returns 1 with set winning and
       0 with clear winning. Fault ``clear_wins`` (Specification, section
       21.3).
   * - M-3
     - A W1C of bit 5 needs a stored mask bit. The clear acts at the core
       edge after the cfg edge that loads the mask and flips the toggle,
       when the AXI data is gone. With gates only, a W1C of another bit
       clears ``FLOOR`` too, or bit 5 comes from ``axi_wdata[5]`` on a path
       with 0.01 ns before uncertainty.
     - serious
     - A spare flop holds ``cfg_clear_mask[5]``, loaded behind the
       ``STATUS`` write select, cleared by the cfg reset at the edge of the
       toggle, reset through D and stitched into a chain of its own clock.
     - Faults ``other_bit_clears`` and ``cfg_reset_clears``, equivalence of
       the changed top, and the change's scan shift (run r23).
   * - M-4
     - The strip's spares reach neither 150 um nor the change. At 1% of
       about 16,300 cells the strip holds about 10 islands 411 um apart,
       and the change's cells around the gain register and register file
       would drain the only island there.
     - serious
     - Islands cover every logic region within 150 um (a cover on a 25 um
       grid of the placed cells), with extras beside the gain register,
       the sticky bits, the register file and the scaler. The change's
       cells are listed in the plan.
     - The place stage's spare report and the spare-cell maps of the
       hand-off (runs r22 and r23).
   * - M-5
     - dont_touch islands stop the base at the clock tree, since a
       dont_touch flop stops the tree builder, and the incremental router
       moves neighbours and the Metal4 and Metal5 trunks, which would break
       a hold of Metal5.
     - serious
     - Gates, ties and tie nets are dont_touch, the flops free. The route
       stage frees the tie nets ahead of its detailed route, which leaves a
       dont_touch net unrouted. The change routes its nets in a scratch
       session where every net with a held shape is special wiring, and
       splices the result into the patched DEF.
     - The base builds and sign-off (run r22), and the change's
       ``[frozen]`` comparison of the held layers (run r23).
   * - D-1
     - A bank of one RM_IHPSG13_2P_1024x32 macro misses the period. Its
       B_DOUT access at the slow corner is 7.41 to 7.55 ns against 6.56 to
       6.70 ns for the 512x32, and the read is captured at the next edge.
       The 512x32's read path of run r06 met with +0.50 ns (required 7.81
       ns, arrival 7.31 ns), so the same path misses by about 0.4 ns, and
       a capture register at the pin leaves at most 0.03 ns. A bank is
       read in every cycle at four lanes, so the read has no second cycle,
       and early SRAM clocks would spend the skew limit (0.523 of 0.7 ns
       in release 1.3).
     - serious
     - Each bank is two RM_IHPSG13_2P_512x32 halves, selected by bit 7 of
       the sample index. Each half keeps its capture row at its pins, and
       the half is selected after the capture edge (Specification, 22.1
       and 22.2).
     - The partition's signed-off setup at the slow corner (+0.538 ns, the
       worst ``B_DOUT`` capture +1.18 ns, run r24), and the faults
       ``write_wrap_128``, ``read_wrap_128`` and ``wrong_half``, each of
       which fails the bench.
   * - D-2
     - The partition's cell setting was loosened. The first draft of the
       derivative's limits set ``cells`` to 76,000, twice the four-lane
       partition's, and the sign-off size check allows 1.5 times the
       setting, so a synthesis of up to 114,000 cells would have passed
       for a design that adds a second capture row and a half select to
       each bank.
     - serious
     - ``cells`` = 38,000, as in the four-lane partition, which allows up
       to 57,000 cells.
     - The derivative's sign-off size check (37,092 cells, run r24).
   * - D-3
     - The outline figures did not add up. Eight slots of 61 rows, the
       parameter slot of 39 and end strips of 2 and 7 rows take 536 rows,
       so a partition 2,150 um tall leaves 30 rows for its four bands,
       about 7 rows (28 um) a band where the plan gave about 105 um, and
       its starting utilization is about 56% against the 52% of the row
       budget.
     - minor
     - The outline is derived from the row budget with eight slots and
       the four-lane partition's measured cell area: about 2.60 mm2 a
       partition and 11.2 mm2 for the top, with bands of 13 rows and a top of 2:1 or bands of 21 rows
       and a top of 1.8:1. The die-area goals are set from that (2.65 mm2
       and 11.46 mm2), and the measured figures are entered from the first
       placed design (Specification, 22.6).
     - The floorplan check's utilization, and the die-area goals of both
       levels (2.617 and 11.377 mm2, runs r24 and r25).
   * - P-1
     - The savings did not reach the goal. The store was counted at about
       5 mW and the tree at 3 to 4 mW against the 8.49 mW needed, without
       the store's 116 staging flops (about 0.66 mW) and its read selects
       (about 0.3 mW), which left the partition at 60.0 to 61.0 mW.
     - serious
     - The budget is costed from release 1.3's instance report, with the
       store at about 5.6 mW net and the tree at about 3.5 mW, which gives
       about 59.4 mW before enables and sizing. Register enables, sizing
       after routing and the top's tree are part of the revision
       (Specification, 23.2).
     - The ``power_mw`` goals of both levels' sign-off (58.32 and 242.62 mW, runs r26 and r27), and the
       budget check of Specification, 23.2.
   * - P-2
     - The tree's saving rested on the cluster setting and not on the
       measured tree. Clusters of 8 were taken to give about 650 leaves,
       while release 1.3 had 1,374 leaf buffers of 3.8 sinks on average,
       as the cluster diameter and the padding bind first, drawing 4.72 mW
       of internal power. No clock budget was named.
     - serious
     - The saving is estimated from the leaf buffers' own power. The
       budgets are those of the clock tree section (insertion 5.1 ns, skew
       0.7 ns across the flat block), and the slow corner's clock slew is
       reported beside release 1.3's. The sign-off's 150 ps bar at the
       typical corner stands, as the constraints set no clock slew limit
       (Specification, 23.5).
     - Flat timing's clock figures, and the sign-off's ``clocks`` and
       ``electrical`` checks.
   * - P-3
     - One read index cannot serve PHASE0 when B and PHASE0 are used d
       cycles apart. A staging register read at the update stage's index
       holds entry k+d, which at d = 1 is the neighbouring entry.
     - serious
     - Each field is read at the index of the stage that uses it, B one
       step ahead into its staging register and PHASE0 in place into the
       phase pipeline (Specification, 23.3).
     - Faults ``b_neighbour`` and ``phase0_neighbour``, and the
       generator's unit proof.
   * - P-4
     - The bounded proof was too shallow. One load of the ring and two
       pixels never reach a second load, where a store that keeps the
       previous pair's fields first shows, and a load takes 128 cycles at
       the block's cadence.
     - serious
     - The changed generator is compared with the 1.3 unit in a miter,
       proved by induction with the invariant that each store entry
       equals its channel-line's fields in the 1.3 ring. Where induction
       is undecided, a bounded proof states a depth that covers two
       complete loads and two pixels of every entry (Specification,
       23.8).
     - ``make low-power-proofs`` and fault ``load_keeps_pair``.
   * - P-5
     - The top's goal of 250.0 mW lies only 11.94% below 283.9 mW.
     - minor
     - 249.8 mW.
     - The top's ``power_mw`` goal.
   * - P-6
     - The baseline was release 1.3's base top, while the revision carries
       ``STATUS.FLOOR`` and the change's bench.
     - minor
     - The workload run is that of the 1.3 change. The baselines are
       68.49 mW for the partition and 283.9 mW for the change's top
       (283.898 mW), and the partition is measured again on that run in
       case its figure differs.
     - Specification, 23.1, where the partition on the change's workload
       gave 68.492 mW, with the same activity file and instance table.
   * - P-7
     - Power goals written into the four-lane limits would fail the
       released 1.3 levels.
     - minor
     - The revision has locked limits files of its own, and the released
       ones are unchanged.
     - ``signoff lock`` and the released levels' sign-off.
   * - P-8
     - No routing aim was stated for a floorplan that entered detailed
       routing 111 tracks short.
     - minor
     - No tracks short before the detailed route is the aim, reached by
       cause. Where it is missed, three well-founded attempts are
       recorded, and the detailed route must be clean (Specification,
       23.7).
     - The partition's run record r26 (70 tracks short from 1,455, detailed route clean).

The same review found four minor points, each now settled in the
specification. The plan's latency table was at four lanes, where 4 cycles
are spare, and the built two lanes have none (Specification, section 12).
A ``cfg_clk`` flop stitched among core flops needs lockup latches
(Specification, 19.3). ``ID`` now marks the revision in bits 7:4, and the
lists of what a cfg reset clears include ``GAIN_FLOOR`` (Specification,
section 3.2, and Interface, sections 7 and 9).

2 Review of the change's specification
======================================

The specification of the change, its RTL patch and the ECO's scripts were
read once more, by a reader who had no part in writing them, and the patched
select was simulated for every input. The select gives max(G, F) in every
case, and the take follows Interface, section 10. The findings below were
made on the specification as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S-1
     - The planned runs would not catch the likely faults of the select. A
       compare that takes equal as above, or a dropped F[0] term, changes
       G' only where G = F - 1 with F odd, and a pair floor loaded straight
       from the register differs only for a write during the pair's reload.
       The sign-off's 30 mutants, drawn over the whole top, seldom land in
       the new lines.
     - serious
     - ``gain_range`` produces G = F, G = F + 1 and G = F - 1 at both
       parities of G, F = 1 over G = 0, and quiet lines at F = 0 and 255.
       ``out_shift`` writes ``GAIN_FLOOR`` in the cycles around a pair's
       take. Five faults of the select, the take and the strobe are planted
       by the sign-off run (Specification, 19.3).
     - ECO bench runs ``gain_range`` and ``out_shift``, sign-off ``faults``
       (5 of 5 caught).
   * - S-2
     - No run checked a core reset with F above 0, and the mid-pair cfg
       reset could pass without showing the F in flight.
     - serious
     - ``out_shift`` reads ``GAIN_FLOOR`` back after a cfg reset (0) and
       after a core reset (kept). ``reset_cfg`` runs F = 100 in flight and
       checks the outputs after the reset and the next pair at F = 0.
     - ECO bench runs ``out_shift`` and ``reset_cfg``.
   * - S-3
     - The ECO's timing sign-off named only the gain register's last bit,
       while the ECO rebuilds the last-bit compare and the read multiplexer
       and adds a ``cfg_clk`` to ``clk`` path into the start floor.
     - serious
     - Specification, 19.3 lists every path that the change creates or
       rebuilds, and the run record of the ECO gives their slacks at both
       corners.
     - ECO sign-off ``slack``, run record r19.
   * - S-4
     - The claim that F = 0 gives the 1.0 output was checked on two runs
       alone, and the specification asked for equal vectors although
       ``smoke`` reads ``ID``.
     - serious
     - Every run at F = 0, the four-lane and extra runs included, must
       equal its 1.0 vectors but for the expected ``ID`` values
       (Specification, section 18).
     - ``make eco-vectors-check`` (13 runs). Not done: a proof of the
       patched gain unit at F = 0 against the 1.0 unit.
   * - S-5
     - The proof behind a 1.0 mutant survivor (``gain_saturate``) reads the
       1.0 gain unit, so it says nothing of release 1.1.
     - minor
     - The proofs of both 1.0 survivors run on the patched copies of
       release 1.1 and of the four-lane grade, the gain unit with a floor
       that is free in every cycle.
     - ``make proofs-patched``: the gain proof passed by induction in 30 s
       on each copy, the output-gate proof in 3 s (1.1) and 126 s (four
       lanes). Each weakened task ends in a failed assertion (``make
       proofs-patched-selftest``).
   * - S-6
     - Scan shift leaves pattern data in ``GAIN_FLOOR``, so a 1.0 driver
       that never writes it images with an arbitrary floor after a test.
     - minor
     - A cfg reset must follow a test as well as a core reset
       (Specification, section 17).
     - ``make floor-reset-sim`` on the routed 1.1 and four-lane tops. A
       scanned-in 0xA5 survives a core reset alone and a cfg reset clears
       it, also after a load of 0xFF. A floor bit that no reset reaches
       and a cfg domain that the core reset also clears each fail their
       read (``make floor-reset-selftest``). The simulation has no timing,
       and it loads the cfg reset synchronizer as released.
   * - S-7
     - ``out_gain`` reports G', so a scan converter cannot see a G below F,
       and the floor raises the clamp rate.
     - minor
     - Stated in Specification, section 9 and Interface, section 2.
       Release 1.3 answers it with ``STATUS.FLOOR``, set by an output whose
       gain the floor raised (Specification, section 21).
     - Release 1.3's bench, faults and sign-off (run r23).
   * - S-8
     - The wording of one gate after the last bit overstated what synthesis
       keeps.
     - minor
     - The specification states that bits 7:1 never depend on the last bit,
       and takes the slack at the gain register's bit 0 as the acceptance
       figure (Specification, 19.1).
     - ECO sign-off ``slack``, run record r19.
   * - S-9
     - ``ID`` was given only at two lanes.
     - minor
     - ``ID`` is 0x47520110 + ``LANES`` in release 1.1 (Interface, section
       7).
     - ECO bench reads of ``ID``, ``make eco-vectors-check`` at four lanes.
   * - S-10
     - The reason for the gated clock of ``GAIN_FLOOR`` understated the
       hazard. The data logic decodes only address bits 5:2 and strobe 0.
     - minor
     - Reworded in Specification, 19.3.
     - ``out_shift`` writes address 0x064, sign-off ``equiv`` (clock source
       of each register).
   * - S-11
     - The take-window row of ``GAIN_FLOOR`` left out the skipped pair, the
       cfg reset and how the host can tell which pair took F.
     - minor
     - Completed in Interface, section 10.
     - ``out_shift``. The exact edges c+4 and c+5 at both cycle parities
       are checked only in the model's unit tests.
   * - S-12
     - The specification asked for lockup latches that the ECO script
       avoids by stitching each group after a flop of its own clock
       subtree.
     - minor
     - The specification states the script's rule (Specification, 19.3).
     - Scan shift simulation of the ECO top in ``make signoff``.
