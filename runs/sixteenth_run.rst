Sixteenth run: release 1.3 signed off
=====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of 4b342b7, with ``build/`` linked to an empty folder, started
at 21:42 beside the fifteenth run's ECO and sign-off
(``fifteenth_run.rst``). Against the fifteenth run (2798b02) two flow
changes were made, each for a cause that run showed:

* synthesis maps the input cone of the Kalman product registers, the
  multiplier's 48-bit carry-propagate add, in an ABC call of its own for
  half the period, since the fifteenth run failed sign-off setup by
  0.129 ns on that path;
* the tree stage moves a tree buffer whose loads are all registers over
  350 um from it to their centroid, since the tree builder had left such
  a buffer 593 um from its four registers.

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Synthesis to detailed routing
-----------------------------

================  ========================================================  ========
Stage             Figures (fifteenth run in brackets)                       Ended at
================  ========================================================  ========
synthesis         55,188 logic cells (54,850)                               21:43
global placement  149 read-net buffers removed                              21:47
placement         65,674 cells, 56.4%                                       21:49
tree              70,824 cells (69,976), 58.4% (58.2%), setup +0.003 ns     21:57
                  (−0.052), hold at fast +0.025 ns; ``clk`` registers
                  1.90 to 2.70 ns; 14 far buffers, 4 tree buffers moved
global route      setup −0.685 ns (−0.661), TNS −61.88 ns (−183.71), 312    21:59
                  diodes
detailed route    setup −0.869 ns (−0.606), TNS −15.16 ns (−21.97), hold    22:19
                  at fast −0.018 ns, 136 pins over a limit
================  ========================================================  ========

The carry-propagate path left the worst paths. Routing ended on a
load-enable net of the window writer, from
``u_kalman_engine.u_registers_gate.enable_reg`` through eight placement
``sg13g2_buf_1`` to ``u_window_writer.position[42]``, at −0.869 ns.

ECO
---

=====================  =================================================  ====================  =======
Round                  Figures after the round                            Kept                  Minutes
=====================  =================================================  ====================  =======
``design_hold``        setup −0.712 ns, hold at fast −0.009 ns, 15 pins   kept                  15.6
``setup``              setup −0.195 ns                                    kept                  7.8
``hold``               hold at fast +0.048 ns                             kept                  7.8
``electrical``         5 pins                                             kept                  16.3
``electrical_again``   no change                                          dropped               7.8
``electrical_margin``  none within 10% of a limit                         kept                  8.9
``electrical_last``    no change                                          dropped               8.3
``setup_last``         setup −0.069 ns                                    kept                  8.8
``setup_paths``        setup −0.060 ns                                    kept                  5.1
=====================  =================================================  ====================  =======

The ECO took 86 minutes, every round within 20.

Sign-off
--------

The GDS was written at 23:47. The whole ``make signoff`` took 2 hours
24 minutes and ended with exit status 2, from the own checks below.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

=====================================  =================================
Figure                                 Sixteenth run
=====================================  =================================
setup at slow, func, capture, mbist    +0.092 ns (sign-off read 0.15 ns
                                       better than the flow's last view)
setup at slow, shift                   +5.566 ns
hold at fast, every mode               +0.064 ns
clock-pin slew at typical              146.9 ps
power, sustained tracking              43.22 mW, IR drop 0.19%
power, memory test                     44.10 mW, IR drop 0.20%
utilization                            58.6%
placed instances                       71,475
=====================================  =================================

The worst paths are in ``sixteenth_paths.txt``, the power by kind and
unit in ``power_table_sixteenth.rst`` and the layout in
``layout_sixteenth.png``. The record was written from this run's final
database by a record run of its own (``--record --only`` the 20 checks
that give the figures, into a separate output folder) and
``runs/signoff.csv`` renewed from it.

Own checks
----------

``make own-checks`` failed. Passed: the scan shift through all 10 chains,
the four-state simulations of the RTL and the final netlist, the TopMetal2
spacing, ``views_agree`` and the clock advance of ten macros (0.356 to
0.471 ns). Failed or open:

* memory BIST on the final netlist: ``mbist_stuck_5`` (seed 2, bit 13 of
  word 511 of ``u_band_bank5`` stuck at 0) read the right MBIST register
  (``0000010000010``) but ended ``BENCH FAIL``. Its workload packet 0
  differed from the expected one (offset ``fff87906`` for ``fff87883``),
  and every ``A_BIST_EN`` but that of ``u_band_bank1`` and
  ``u_win_table0`` changed twice during a reset. ``mbist``,
  ``mbist_stuck_10`` and ``mbist_abort`` passed. The same bench case
  (``+test=mbist +stuck_macro=5``, flops started random) on the RTL fails
  for seeds 5 and 9 and passes for seeds 2 and 7, both at 18fd610, before
  the five mends, and at 4b342b7, with identical error lines. Its first
  error is an ``A_BIST_EN`` rising without an idle cycle, with
  ``A_BIST_MEN`` high at the edge before. The failure depends on the
  start state and predates the mends; its cause was not traced;
* ``capture u_win_table0``: a buffer 98.5 um from ``A_DOUT[26]`` toward
  its capture registers, against 50 um;
* clock advance of ``u_kalman_cov`` 0.251 ns, under 0.3 ns; the
  flow's ``design_hold`` round was kept, and the cause of the difference
  was not traced;
* utilization 58.6%, open in ``signoff/pending``.

The clock slew check measured nothing, since no SDC sets a clock-path
limit.
