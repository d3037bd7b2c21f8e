Closure on the fixed outline
============================

This record covers the third routed run, the release run: ``make signoff``
from a clean checkout of commit 3778f8c (the flow; 6bfd841 only runs the
sign-off parts side by side) with ``build/`` empty, on 8 threads. It brought
the outline fixed at 2,706 x 1,353 um, the covariance macro on the north
edge, a BIST register stage beside each macro, scan waypoints, the ECO
stage with its acceptance rule, ``scan_en`` timed in shift, and the fix of
the ``rtl`` check. Each section gives the cause found in the reports, the
fix and the figures before and after. The second routed run (90b9592) is
the "before" throughout.

The rtl check
-------------

The second routed run's ``rtl`` check failed with one register that
differs and 1,910 whose next states differ only through registers without
a partner (``points.txt``)::

    differs registers u_kalman_engine.load_acc
    unmatched registers ... (1,910 lines)
    unmatched macros ... (45 lines)
    only in ... (449 lines)

Synthesis merged registers that always hold the same value and kept one of
their names. In ``ldt_kalman_engine``, ``write1_acc``, ``product_acc[0]``
and ``load_acc[0]`` are copies of one register and became one flop named
``write1_acc``, and ``product_acc[1]`` went into ``load_acc[1]``. In the
RTL ``load_acc[1]`` takes ``load_acc[0]``, while in the netlist it takes
``write1_acc``. The check paired ``load_acc[1]`` by name, found its next
state different, took the register for a recoded state machine, failed to
prove that, and dropped its other pairings, among them every merged copy:
the upper address bits and write enables of banks 1 to 7 (merged into bank
0's, which gave the 42 unmatched bank inputs), window table data merged
with the memory test's captured data, and some scorer bits. The merge
happens in the gate-level ``opt`` passes after technology mapping, not in
``opt -full``. The random runs never started, because the check simulates
only when every open point is undecided. The clock-gate wrapper and the
``_reg`` suffix were tested and are not the cause: the check proved all
8,333 register clocks and enables equal and strips the suffix before it
pairs names.

Synthesis now sets ``keep`` on every flop before the fine pass, so each
register stays a flop of its own name. On the RTL with the BIST stage, the
check on the synthesized netlist went as follows:

=================  ===========================================  ==========================
Item               Before                                       After
=================  ===========================================  ==========================
registers          1,908 of 8,875 next states differ            9,219 of 9,266 proved
macros             45 of 1,838 differ                           1,838 of 1,838 proved
random             not run                                      0 differences in 64 runs
                                                                of 20,000 cycles
=================  ===========================================  ==========================

The 47 points left to the random runs are multiplier and scorer registers.
The fix costs 668 cells (+1.2%) and 412 flops, 0.021 mm² of logic. These
runs used a database made from the synthesized netlist, without scan or
layout; the routed result is below.

Memory BIST stage
-----------------

The first routed run read −0.50 ns at slow on the memory test's broadcast
of address, data and controls to all 11 macros, and −2.95 ns after the ECO
stage had buffered it. Each wrapper now takes those signals through a
register stage of its own (45 flops for a 512x32 macro, 74 for the 64x64),
``A_BIST_EN`` with them, and placement moves every stage flop one row
beyond the capture registers at the pin it drives. In the release run all
524 moved, and the broadcast has a whole cycle to reach them. The hold that
the stage creates at the macros' BIST inputs (0.91 to 1.05 ns asked, 0.43
ns given) is repaired with the rest after the clock tree: placed hold was
−0.707 ns before repair and +0.073 ns at slow and +0.002 ns at fast after
it. The bench asserts the idle cycle around ``A_BIST_EN`` at every macro's
pins, also in the new ``mbist_abort`` run, which leaves the instruction in
mid-run.

Clocks
------

With ``u_kalman_cov`` away from the pin edges of ``u_band_bank3`` and
``u_win_table0``, no macro clock feed passes a cell-free channel. Routed,
every macro is clocked 0.384 to 0.509 ns ahead of its capture registers
(route stage summary, extracted wires), against 0.075 ns for
``u_win_table0`` and 0.271 ns for ``u_band_bank3`` in the second run. The
mean ``axi_clk`` insertion delay is 2.174 ns against 1.997 ns for ``clk``,
0.18 ns later, inside the 0 to 0.5 ns the constraints give; it was 0.83 ns
later in the second run, where its root wires detoured around the
covariance macro.

Global route against placement
------------------------------

The global route stage writes the 30 worst setup endpoints under
global-route parasitics beside their placement estimate
(``groute_estimates.rpt``). In the release run they read 1.255 ns worse on
average (placement +0.129 ns, global route −1.255 ns), with global-route
WNS −1.442 ns and TNS −290.6 ns against −0.019 ns after the tree. On the
second run's database the same endpoints, extracted after routing, came
within 0.2 ns of the placement estimate (for example
``u_accumulator.g_ring[24]_reg``: +0.072 placement, −1.539 global route,
+0.218 routed), so the global-route figures are pessimistic, not the
placement wire RC. Repair on global-route parasitics was tried on the
second run's tree database: ``repair_design`` had not ended its first
iteration after 40 minutes, legalizing the whole design after each batch.
Repair therefore stays after the tree (placement estimate) and after
routing (extracted wires). Global route ended with overflow 0 after the
release run's detailed routing started on these figures; the routed WNS
below confirms the judgment.
