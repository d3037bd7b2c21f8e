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
0.18 ns later by the flow's extraction, inside the 0 to 0.5 ns the
constraints give (sign-off's mean arrivals at slow: 1.859 ns for
``axi_clk``, 1.941 ns for ``clk``); it was 0.83 ns later in the second run,
where its root wires detoured around the covariance macro.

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

ECO stage
---------

The stage now works in rounds on the extracted routed database. Each round
is routed with fill and antenna repair, extracted, and kept only if setup
is no worse, no hold, electrical or router miss is added, and it mended
what it was for; otherwise the database stays as it was. Tried on the
second run's routed database, the first round lost 3.4 ns of setup and was
dropped: ``repair_design`` had buffered every read data net for its
fanout, since the antenna diodes beside each capture register count as
loads. The diodes are now taken off the nets for that repair and put back
on the net of the pin that each one guards. The setup round on that
database took −1.786 ns (TNS −9.07 ns) to −0.752 ns (TNS −1.80 ns).

In the release run (``eco_rounds.txt``, flow view with ``scan_en`` free)::

    design_hold before     setup -1.486 ns (tns -51.82), hold slow 0.088 fast 0.034 ns (tns 0.00), electrical 241, router markers 0
    design_hold after      setup -1.321 ns (tns -45.11), hold slow 0.159 fast 0.065 ns (tns 0.00), electrical 140, router markers 0
    design_hold: kept
    setup before           setup -1.321 ns (tns -45.11), hold slow 0.159 fast 0.065 ns (tns 0.00), electrical 140, router markers 0
    setup after            setup -0.019 ns (tns -0.03), hold slow 0.159 fast 0.065 ns (tns 0.00), electrical 131, router markers 0
    setup: kept

The flow's own view leaves ``scan_en`` free, so its worst paths before the
setup round ran from ``scan_en`` at the functional period, which sign-off
holds constant outside shift. Sign-off's extraction (1.12 times nominal at
slow, against the flow's 1.11 on its own extraction) read the remaining
paths below.

What the release run left
-------------------------

* Setup −0.283 ns at slow in func, capture and mbist, 8 endpoints, from
  ``u_kalman_engine.pc[1]`` to ``memory_operand``: a ``nor2_1`` drives a
  long net there (1.16 ns). Recovery −0.585 ns at slow in func and mbist,
  20 endpoints, on the core reset tree from ``u_core_reset_sync``: four
  ``buf_1`` stages drive 150 to 340 fF each once routed. The setup round
  sizes only, and did not take the recovery paths; a round that sizes the
  reset tree, or a tree built with a higher-drive buffer after the clock
  tree, is the fix.
* 91 pins over slew and 100 over capacitance at slow. The worst are the
  memory test's broadcast address and data nets (``wire32028`` drives
  632.8 fF against 300), whose buffers ``repair_design`` placed on the
  extracted wires, and the hold delay cells ahead of some BIST pins of
  ``u_win_table0``, inserted after that repair in the same round; and
  ``u_kalman_cov`` ``A_DOUT[35]`` at 140.6 fF against 64. A final
  electrical round after hold repair is the fix.
* Scan: the chains stitched with a longest hop of 175.4 um, but
  legalization and repair moved waypoint flops in the north channels, and
  the final database has hops of 200.3 to 226.8 um there.
* The capture registers of ``u_band_bank3`` and ``u_band_bank7`` stood
  within 45 um after the tree and at 169.4 and 133.7 um on the final
  database, because the ECO rounds legalize resized cells again.
* ``u_band_bank0`` is clocked 0.513 ns ahead of its capture registers,
  0.013 ns beyond the plan; the other ten macros are within it.
* Utilization is 55.6% placed and 58.7% routed against 56 ± 2%; the tree,
  hold cells, diodes and repair add 9.7% of cell area.
* The ``crossings`` check found the test reset's bypass in shift mode
  without an entry, which ``scan_en`` timed in shift exposed; the entry
  for capture now names shift too, and ``crossings`` passes on the release
  database with it (run with ``--only crossings`` after the release run).

Sign-off of the release run
---------------------------

``make signoff`` ran views, the whole sign-off run (``--record``), power
on the memory test and the own checks side by side from 09:25; the flow
before it took 102 minutes on 8 threads (synthesis 1.5, global placement
10.5, clock tree 6.5, global route 3.6, detailed route 31, ECO rounds 40,
final 6.5). A ``--release`` run of the same database took 49 minutes.

=====================  ==========================  ==========================  ==========================
Mode                   slow (setup / hold, ns)     typical                     fast
=====================  ==========================  ==========================  ==========================
func                   −0.283 (recovery −0.585)    +2.625 / +0.118             +3.333 / +0.065
                       / +0.197
capture                −0.283 / +0.197             +2.625 / +0.118             +3.333 / +0.065
mbist                  −0.283 (recovery −0.585)    +2.625 / +0.118             +3.333 / +0.065
                       / +0.197
shift                  +5.553 / +0.197             +6.044 / +0.118             +6.315 / +0.065
=====================  ==========================  ==========================  ==========================

Setup misses 8 endpoints by 1.103 ns in all, recovery 20 endpoints by
6.66 ns in all; no hold miss. DRC found no marker on the kit's 590 rules,
LVS compared 207,530 instances, 68,487 nets and 235 ports without a fault,
and ``routing``, ``antenna``, ``grid``, ``macros``, ``parasitics``,
``corners``, ``clocks`` (44 of 44), ``gatesim`` (22 of 22), ``equiv``,
``rtl``, ``sdc``, ``constrained``, ``exceptions``, ``bench``,
``coverage``, ``mutants`` and ``goals`` (die 3,661,218 um², aspect 2.0)
pass. Power is 101.9 mW on sustained tracking at typical (clock 28.4,
macros 17.9, leakage 0.017 mW) with a static drop of 0.449% (5.39 mV on
VSS), and 99.3 mW on the memory test with 0.434%. Electrical misses are
91 pins over slew and 100 over capacitance at slow.

The own checks ran on the final database: shift through all 10 chains,
memory BIST on the final netlist with and without a planted stuck bit,
the four-state simulation, TM2.bR (no TopMetal2 line within 5 um of a wider
one over 50 um) and the views' agreement pass; the layout check fails on
the scan hops, two capture distances and one clock advance, and reports
utilization open, as listed above.

The ``--release`` run from the repository (with ``signoff/pending`` and the
crossing entry as committed after the run) gave SIGNOFF FAIL with 27 checks
passed, ``slack`` and ``electrical`` failed, and ``record`` in error because
``runs/signoff.csv`` had not yet been written by the whole run; ``rtl``,
``drc`` and ``crossings`` passed there. The same run in the clean checkout
(before those commits) also failed ``crossings`` and named the ``rtl`` and
``drc`` pending rows as stale. CI (``.ci/run`` from a fresh clone) passed in
19 min 14 s and again in 22 min 5 s, both times beside two other runs.

The whole run inside ``make signoff`` ended after the kit's extra DRC rules
(6,584 s for ``drc``), with no marker on them either, and wrote
``runs/signoff.csv`` (``--record``, 17 figures). Its verdict, SIGNOFF FAIL,
names ``rtl``, ``drc`` and ``record`` only for their stale pending rows and
``crossings`` for the shift entry, all mended after it, and leaves
``slack`` and ``electrical`` open.
