Twentieth and twenty-first runs: two new ECO rounds
===================================================

The machine stopped during the seventeenth and nineteenth runs
(``seventeenth_run.rst``), so no final database of the exact Kalman
accumulation existed. Two runs of 5cdc9c8 were started from empty
``build/`` folders linked under ``/var/cache``, each from a fresh clone:

* the twentieth run, ``make final THREADS=7``, started at 14:31, to give
  the record of the final database's figures;
* the twenty-first run, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``,
  started at 15:07, to give the release verdict.

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Synthesis to detailed routing
-----------------------------

Both runs repeated the seventeenth run's stages: 56,311 logic cells;
placement 66,758 cells, 56.7%, setup +0.031 ns; tree 71,768 cells, 58.7%,
setup +0.001 ns, hold at fast +0.045 ns; global route setup −1.511 ns
(TNS −62.08 ns); detailed route setup −0.577 ns (TNS −13.77 ns), hold at
fast −0.045 ns, 142 pins over a limit. Their routed databases were
byte-identical (md5), at 7 and 8 threads. The twentieth run reached
detailed routing's end at 15:08, the twenty-first at 15:47.

ECO of 5cdc9c8
--------------

=====================  ========================================================  =======
Round                  Figures after the round                                   Kept
=====================  ========================================================  =======
``design_hold``        setup −0.650 ns, hold at slow −0.037 ns, at fast           dropped
                       −0.065 ns, 34 pins
``setup``              setup −0.250 ns, hold at fast −0.046 ns, 127 pins          kept
``hold``               setup −0.251 ns, hold at fast +0.048 ns, 129 pins          kept
``electrical``         setup −0.273 ns, 2 pins                                    kept
``electrical_again``   no change                                                  dropped
``electrical_margin``  none within 10% of a limit                                 kept
``electrical_last``    no change                                                  dropped
``setup_last``         setup −0.235 ns                                            kept
``setup_paths``        setup −0.261 ns                                            dropped
=====================  ========================================================  =======

The ``hold`` round, which 5cdc9c8 lets add pins over a limit, was kept
and the electrical rounds after it took the count from 129 to 2. The
twentieth run's ECO ran from 15:09 to 17:00 (``design_hold`` 56 minutes
of it); the twenty-first run's rounds gave the same figures, and its
database after ``setup_last`` was byte-identical to the twentieth run's
ECO database.

Sign-off of the twentieth run's final database
----------------------------------------------

A record run of the 20 checks that give the figures (``signoff run
--record --only ...``, without ``--release``) on the twentieth run's
final database:

.. code-block:: text

   FAIL  slack        75 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.025673 ns (at least 0), u_kalman_engine.u_window_writer.second[31]_reg/Q to u_kalman_engine.u_window_writer.first[33]_reg/D; 1 of 19767 endpoints miss
   FAIL  clocks       40 of 44 items passed
           fail slew/func/typ_1p20V_25C: 181.41 ps (at most 150), bank_din[87]_reg/CLK; 6 of 9357 pins over

Hold at fast was +0.057 ns, power on sustained tracking 43.07 mW, IR
drop 0.18%, and the other 18 checks passed.

* Setup: the window writer's carry chain runs across a gap of about
  280 um between its cells. An ``a21oi_2`` drove 0.18 pF across it at a
  1.16 ns slew and 0.90 ns of delay. The ECO's sizing rounds never
  buffer, and the ``setup_paths`` round only resized buffers.
* Clock-pin slew: four ``bank_din`` registers 350 to 382 um from their
  gated leaf buffer, and two others 300 to 312 um from theirs. The tree
  stage gives registers over 350 um from their leaf a buffer of their
  own, but the placement after that rule took them across it. The flow
  read those pins at 0.249 and 0.212 ns at slow; every pin at 0.186 ns
  or less there stayed under 150 ps at typical at sign-off.

The twenty-first run was stopped at 17:34, in its ``setup_paths`` round,
once these causes were known: its result would have repeated the
twentieth run's.

Two new rounds
--------------

* 243c925: ``setup_paths`` first gives each gate on a path within
  0.05 ns of a miss whose output slews slower than 0.6 ns over a net
  reaching 150 um or more a ``sg13g2_buf_8`` beside it.
* 1af1b0f: a last round, ``clock_leaves``, puts the registers of each
  clock net whose pins slew over 0.19 ns at slow behind a
  ``sg13g2_buf_4`` at their centre and repairs hold to a margin of
  0.05 ns. Every round records the worst register clock-pin slew, and a
  round that takes it over the limit is dropped.

Both were first tried on copies of the twentieth run's ECO database
(``openroad flow/eco.tcl`` with ``ECO_ROUND`` set, in a scratch build
folder). ``setup_paths`` buffered 4 nets and resized 66 buffers: setup
−0.235 to +0.058 ns, kept. ``clock_leaves`` then buffered 47 registers on
8 clock nets: worst register clock-pin slew 0.249 to 0.189 ns, setup
+0.058 ns, hold at fast +0.045 to +0.018 ns (its hold repair inserted 15
buffers; a trial without it also ended at +0.018 ns, on the path from
``bank_addr[23]_reg`` to ``bank_din[91]_reg``), kept. A trial with a hold
margin of 0.1 ns inserted 613 hold buffers and then failed, since it had
been started in the same scratch folder while the previous trial was
still writing there; it was not repeated.

The database of release 1.4
---------------------------

The result of the two new rounds on the twentieth run's ECO database was
finished by ``openroad flow/finish.tcl`` and ``flow/stream.py`` in a copy
of the twentieth run's build folder, so the rounds before ``setup_paths``
are the twentieth run's. The rounds ran the code of 243c925 and 1af1b0f;
c2849bc, which lets the clock-pin slew judge the last round alone, makes
the committed flow take the same decisions on those rounds. The input
parasitics of the ``clock_leaves`` trial were extracted again from the
``setup_paths`` result by the flow's own extraction, not kept from that
round.

``signoff run --release`` on it (``runs/signoff.csv`` renewed from a
record run of the 20 checks that give the figures on the same database,
before the release run's record check):

.. code-block:: text

   PASS  slack        78 of 78 items passed, 756 s
   PASS  clocks       44 of 44 items passed, 1348 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

=====================================  =================================
Figure                                 Release 1.4 database
=====================================  =================================
setup at slow, func, capture, mbist    +0.107 ns
setup at slow, shift                   +5.426 ns
hold at fast, every mode               +0.041 ns
clock-pin slew, worst                  128.1 ps
power, sustained tracking              43.09 mW, IR drop 0.18%
power, memory test                     43.95 mW, IR drop 0.18%
utilization                            58.9%
placed instances                       72,234
=====================================  =================================

The worst paths are in ``twentieth_paths.txt``, the power by kind and
unit in ``power_table_twentieth.rst`` and the layout in
``layout_twentieth.png``.

Own checks on it (the commands of ``make own-checks``, run one by one):
the scan shift through all 10 chains, the four-state simulations of the
RTL and the final netlist and the TopMetal2 spacing passed. Failed:

* memory BIST on the final netlist: ``mbist_stuck_5`` ended ``BENCH
  FAIL`` with workload packet 0 offset ``fff87906`` for ``fff87883``, as
  in the sixteenth run; ``mbist``, ``mbist_stuck_10`` and ``mbist_abort``
  passed;
* ``capture u_win_table0``: a buffer 104.9 um from ``A_DOUT[18]`` toward
  its capture registers, against 50 um;
* clock advance of ``u_band_bank4`` 0.228, ``u_band_bank1`` 0.275,
  ``u_band_bank5`` 0.291, ``u_band_bank0`` 0.521 and ``u_band_bank7``
  0.561 ns, against 0.3 to 0.5 ns, with ``design_hold`` dropped;
* utilization 58.9%, open in ``signoff/pending``.

The hand-off views were not rebuilt from this database.

Repeat of the ECO stage
-----------------------

At 18:13 the twentieth run's build, checked out at 1af1b0f, was made
again with ``make final THREADS=6`` and ``ECO_ROUNDS`` without
``design_hold`` (dropped on this routed database in the seventeenth,
twentieth and twenty-first runs), so that the ECO stage ran again from
the routed database. Its ``setup`` and ``hold`` rounds repeated the
twentieth run's figures and its ``electrical`` round gave the same
figures, but 1af1b0f dropped it for the worst register clock-pin slew
(0.243 to 0.249 ns). The repeat was stopped at 19:12 and c2849bc limits
that figure to the last round. No ``make signoff`` from an empty
``build/`` was run at c2849bc.
