Sixth run: registers kept out of the ECO's choice, a last electrical round
==========================================================================

This record covers two whole runs of ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, each from a clean checkout with ``build/``
holding the fifth run's stages up to detailed routing. Those stages'
inputs are unchanged by content, so ``make`` redid the ECO stage and
everything after it. The fifth run's ECO rerun (``fifth_run.rst``, d366986)
met timing and every electrical limit, and missed the clock slew at 8
clock pins at typical and one macro's capture distance, both caused by
registers that the ECO upsized.

The cause, confirmed
--------------------

The first ECO round (``design_hold``) was run up to ``repair_design`` on
the fifth run's routed database twice, at 4 threads, and the masters of
every register, latch and clock gate were compared with the routed ones:

* as in d366986: ``repair_design`` resized 56 registers, all
  ``sdfrbpq_1`` to ``sdfrbpq_2``, among them 8 of the band reader's capture
  registers beside ``u_band_bank7`` (``capture[230]`` to ``capture[232]``
  and ``capture[235]`` to ``capture[239]``), and inserted 17 buffers;
* with every flip-flop, latch and clock gate of the libraries (32 library
  cells over the three corners) set ``set_dont_use``: no register resized,
  the same 17 buffers, and no slew or capacitance miss left by
  ``repair_design``.

So the ``setup`` round, which d366986 had held, was not the cause.

Change (bdeda67)
----------------

``flow/eco.tcl`` sets ``set_dont_use`` on those 32 library cells before any
round repairs, in place of d366986's ``set_dont_touch`` in the ``setup``
round. A register's overloaded output now gets a buffer, and no register
changes width. Since registers stay locked in the ECO's legalization
(7b0203c), they now stay where the tree and the router left them. The two
pending rows (clock slew, capture distance) were removed in the same
commit.

Run at bdeda67
--------------

=========================  =====================================================
ECO round                  Figures (flow's own view, slow corner)
=========================  =====================================================
``design_hold``            setup −0.825 ns, hold at fast +0.039 ns, 25 pins over a
                           limit, 55 within 10%; 3,627 cells free to move,
                           1,443 nets routed again; kept
``setup``                  setup −0.094 ns (tns −0.34 ns), 25 pins; kept
``electrical``             3 pins, 37 within 10%; kept
``electrical_again``       3 pins, 35 within 10%; kept
``electrical_margin``      3 pins, 5 within 10%; kept
final                      67,077 cells besides diodes and fill, 3,210 diodes,
                           utilization 57.3% by the flow's count; setup
                           −0.105 ns, hold at fast +0.007 ns
=========================  =====================================================

The ECO stage took about 92 minutes, the final stage 3.

Sign-off: SIGNOFF FAIL on ``electrical`` alone, 28 checks passing, among
them ``clocks`` 44 of 44 (worst clock slew 120.4 ps, against 176.55 ps at
d366986), ``slack`` 78 of 78, ``drc``, ``lvs``, ``record`` 19 of 19 against
the d366986 record, and the own layout check: every macro's capture
registers within 67.4 um (``u_band_bank7`` 40.1 um, 111.9 um at d366986),
clock advance 0.361 to 0.493 ns at slow.

``electrical`` failed 4 of 37 items: one pin at slow in every mode,
``u_band_bank3.u_macro/A_BIST_ADDR[0]`` at a slew of 0.6146 ns against the
SRAM Liberty's 0.5952 ns. Its net is driven by a placement-stage buffer
(``place27143``, ``sg13g2_buf_2``) in the north row at (1,683, 1,217) um,
about 430 um of Manhattan distance from the pin at (1,914, 1,016) um, whose
input comes from the BIST register stage beside the pin. The buffer, the
pin's diode and the net's loads stand where routing left them. The flow's
view first read the pin over its limit (0.62 ns) after the
``electrical_margin`` round. That round was kept because the flow's count
of pins over a limit stayed at 3 while the count within 10% fell from 35
to 5, although one of the 3 was new. What in that round raised this pin's
slew was not traced.

Change (101f88e)
----------------

A last round, ``electrical_last``, repairs once more the pins over a limit
after ``electrical_margin``. A trial of that round alone, at 6 threads, on
the ECO database of the run at bdeda67: 1 macro input buffered at its pin,
2 nets split; 3 pins to 0 in the flow's view, setup −0.105 ns unchanged,
kept (17 minutes). The final stage and ``signoff run --only
electrical,clocks,slack,layout`` on the result passed all ten checks that
ran (``electrical`` 37 of 37, ``clocks`` 44 of 44, ``slack`` 78 of 78).

Run at 101f88e
--------------

The ECO reproduced the run at bdeda67 round for round, and the new round
reproduced the trial:

=========================  =====================================================
ECO round                  Figures (flow's own view, slow corner)
=========================  =====================================================
``design_hold`` to         as at bdeda67, every figure equal; kept
``electrical_margin``
``electrical_last``        1 macro input buffered at its pin
                           (``A_BIST_ADDR[0]`` of ``u_band_bank3``), 2 nets
                           split; 3 pins to 0, 4 within 10%; setup −0.105 ns
                           (tns −0.27 ns); 141 cells free to move, 31 nets
                           routed again; kept
final                      67,082 cells besides diodes and fill, 3,212 diodes;
                           setup −0.105 ns, hold at fast +0.007 ns
=========================  =====================================================

Stage times on 8 threads: ECO 115 minutes (47, 10, 16, 14, 15 and 13 for
the six rounds, with a CI run and a trial beside it), final 3 minutes,
sign-off 25 minutes.

Sign-off, the whole run with ``--release``: **SIGNOFF PASS**, 29 checks
passed; ``lock``, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not
applicable (no lock to compare with beside the run's checkout, nothing
frozen or rebuilt, no hardened block, no project fault listed; ``signoff
lock`` in the working tree passes). ``record`` passed 19
of 19 against ``runs/signoff.csv`` as recorded at d366986.

* ``slack`` 78 of 78. Worst slack in ns, setup / hold, the same in
  ``func``, ``capture`` and ``mbist``; TNS 0 everywhere: slow +0.053 /
  +0.157, typical +2.587 / +0.077, fast +3.321 / +0.029. In ``shift``,
  setup +5.613, +6.074 and +6.332.
* ``electrical`` 37 of 37: no pin over a limit at any mode or corner.
* ``clocks`` 44 of 44: worst clock-pin slew 120.4 ps against 150 ps.
* ``drc`` 3 of 3, 0 markers. In a ``--release`` run of over 10,000 cells
  sign-off leaves out the kit's extra rules; they were last run, with 0
  markers, on the d366986 database (``fifth_run.rst``). ``lvs`` 11 of 11,
  ``routing``, ``antenna``, ``gatesim`` 22 of 22, ``equiv``, ``rtl``,
  ``crossings``, ``mutants``, ``coverage``, ``goals`` 7 of 7.
* Power at typical: sustained tracking 90.7 mW, IR drop at most 0.44%;
  memory test on all macros 88.2 mW, 0.43%.
* Own checks: utilization 57.8%, capture registers within 67.4 um of
  their macro pins (``u_band_bank7`` 40.1 um), clock advance 0.361 to
  0.493 ns at slow, longest scan hop 176.2 um; shift through all 10 chains
  and the memory BIST on the final netlist pass with 0 errors.

The worst setup path (func, slow: ``u_kalman_engine.pc[3]`` to ``ir[24]``,
+0.053 ns) and the worst recovery path (+0.394 ns) are in
``sixth_paths.txt``, cut from sign-off's report by
``flow/paths_excerpt.py``.

Weaknesses
----------

* A round is judged by the count of pins over a limit, not by which pins:
  a round that mends one pin and breaks another is kept if it also brings
  pins within 10% down. The last round mends what the margin round leaves,
  but does not change that rule.
* The flow counts an antenna diode as a fanout load, and sign-off does
  not, so the flow's count stays above sign-off's for nets with diodes.
* The placement-stage repair leaves buffers hundreds of um from the macro
  pin that they drive (``place27143`` above); the ECO mends the slew at
  the pin, not the detour.
