Twelfth run: the clock wire estimate refitted, beside a run of 06b985d
======================================================================

Two runs of ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` started
together at 21:45 on the 15-core machine, each from a fresh clone with
``build/`` linked to an empty folder:

* 06b985d, the flow of the eleventh run with the leaf sizing of 0a84907
  and the ECO floors of d39bf51 and 62a754b;
* 660d1a2, the same with the placement estimate's clock wire resistance
  at 0.9 ohm per micron instead of 1.5 (``clock_gating.rst``, "Clock wire
  estimate refitted, after the eleventh run"). This is the twelfth run.

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Synthesis to detailed routing
-----------------------------

The two placed databases are equal byte for byte (``cmp``): before the
tree stage clocks are ideal, so the clock wire estimate does not enter.

================  ==========================================  ==========================================  ========
Stage             06b985d                                     660d1a2 (twelfth run)                       Ended at
================  ==========================================  ==========================================  ========
synthesis         54,617 logic cells, 140 clock gates         the same                                    21:46
global placement  142 read-net buffers removed                the same                                    21:50
placement         65,104 cells, 56.3%, setup −0.097 ns        the same database                           21:52
tree              70,218 cells, 58.3%, setup −0.022 ns,       69,740 cells, 58.1%, setup −0.012 ns,       22:00
                  hold at fast +0.022 ns; ``clk`` registers   hold at fast +0.041 ns; ``clk`` registers
                  1.99 to 2.71 ns                             1.91 to 2.58 ns; 1,579 hold cells
global route      setup −0.774 ns, TNS −67.84 ns, 278         setup −0.700 ns, TNS −64.37 ns, 295         22:02
                  diodes, hold at fast +0.009 ns              diodes, hold at fast +0.010 ns
detailed route    setup −0.708 ns, TNS −8.56 ns, hold at      setup −0.289 ns, TNS −4.07 ns, hold at      22:19
                  fast −0.025 ns, 141 pins over a limit       fast −0.003 ns, 122 pins over a limit;
                                                              ``clk`` registers 1.71 to 2.43 ns on the
                                                              extracted wires; macros 0.287 to 0.451 ns
                                                              ahead
================  ==========================================  ==========================================  ========

The tree stage's figures of both runs equal those of a first start of
06b985d earlier the same day, which the machine's restart stopped in
detailed routing, and of a trial of 660d1a2's tree stage at 7 threads on
the eleventh run's placement (``clock_gating.rst``). With the refitted
estimate the tree stage placed 1,579 hold cells (25,784 um2) where 06b985d
placed about 2,050 (``added_cells_twelfth.rst``), and routing ended at
−0.289 ns with 122 pins over a limit, against −0.3 ns and 50 pins aimed
at.

ECO
---

The run of 06b985d stopped in its second round. Its ``design_hold`` round
was kept (setup −0.708 to −0.490 ns, hold at fast −0.025 to −0.008 ns, 141
to 18 pins), and the ``setup`` round then ended with an error at the first
buffer removal that ``repair_timing`` tried::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place22037/X' and net 'net22037' at grid (2329200, 1227600): found
   route to 1 pins, expected 3

The error repeats on a copy of that run's accepted database. With
``-skip_buffer_removal`` the same round ran: 11 cells sized up and 4 pin
swaps took setup to +0.002 ns in the repair's own view and to −0.197 ns on
the extracted wires after routing. The ECO of 6565068 therefore sizes
without buffer removal (``thirteenth_run.rst``).

The twelfth run's ECO:

=====================  =================================================  =======  =======
Round                  Figures after the round                            Kept     Minutes
=====================  =================================================  =======  =======
``design_hold``        setup −0.357 ns, hold at fast +0.009 ns, 12 pins   dropped  10.7
``setup``              setup −0.029 ns                                    kept     6.4
``hold``               hold at fast +0.046 ns                             kept     10.1
``electrical``         setup −0.175 ns, 3 pins                            kept     9.5
``electrical_again``   no change                                          dropped  5.0
``electrical_margin``  none within 10% of a limit                         kept     5.1
``electrical_last``    no change                                          dropped  4.2
``setup_last``         setup −0.093 ns                                    kept     5.6
``setup_paths``        setup −0.085 ns                                    kept     4.8
=====================  =================================================  =======  =======

The ECO took 61 minutes, every round within 20. ``design_hold`` cost
0.068 ns of setup, 0.013 ns more than the 0.05 ns that the round may give
up below the floor of −0.3 ns, and was dropped; the macros' clock feeds
therefore stayed as routed, with ``u_kalman_cov`` and ``u_win_table1`` at
0.288 and 0.287 ns ahead of their capture registers.

Sign-off
--------

The GDS was written at 23:23 and the release sign-off ended at 23:40. The
whole ``make signoff`` took 1 hour 55 minutes.

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 631 s
        fail slew/func/typ_1p20V_25C: 155.66 ps (at most 150), u_mbist.g_compare_512x32[3].u_compare.check_expected_reg/CLK; 3 of 9278 pins over
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ldt (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

The same slew item failed in ``shift``, ``capture`` and ``mbist``. Every
other check passed, ``slack`` 78 of 78, ``electrical`` 37 of 37, ``drc``,
``lvs``, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``,
``power``, ``ir`` and ``record`` (against the eleventh run's figures in
``signoff.csv``) among them.

Setup and hold WNS in ns (setup / hold):

=======  ===================  ===================  ===================
Mode     slow                 typical              fast
=======  ===================  ===================  ===================
func     +0.112 / +0.168      +2.209 / +0.129      +3.043 / +0.062
capture  +0.112 / +0.168      +2.209 / +0.129      +3.043 / +0.062
mbist    +0.112 / +0.168      +2.209 / +0.129      +3.043 / +0.062
shift    +4.507 / +0.168      +6.002 / +0.129      +6.290 / +0.062
=======  ===================  ===================  ===================

The three clock pins over 150 ps are the check, check-expected and fail
registers of the BIST compare of ``u_band_bank3``. Their leaf buffer, a
``buf_8`` at (1678.1, 982.8) um, also drives the compare's two capture
registers within 160 um, and sits 675 to 700 um from these three, on a
net of 838 by 38 um. The tree builder clustered them into one leaf; the
leaf sizing of 0a84907 kept its ``buf_8``, which was not enough. From
b7415b7 on, registers over 500 um from their leaf buffer get a ``buf_2``
of their own beside them (``fourteenth_run.rst``).

Power
-----

Sustained tracking at typical read 42.68 mW with an IR drop of 0.18%, and
the memory-test workload 43.46 mW with 0.20%
(``power_table_twelfth.rst``, ``make power-table RUN=twelfth``): flops
18.09 mW, clock tree buffers 9.24 mW (2,500), clock gates 0.22 mW (140),
macros 8.14 mW, logic 3.57 mW, buffers and delay cells 3.36 mW.

Own checks
----------

``make own-checks`` failed on the layout check alone; the scan shift
through all 10 chains, the memory BIST on the final netlist with its
planted faults, the four-state simulations, the TopMetal2 spacing and
``views_agree`` passed. The layout check:

* utilization 58.2% (cells 1,162,704 um2), open in ``signoff/pending``;
* ``capture u_kalman_cov``: the buffer on ``A_DOUT[33]`` 159.1 um beyond
  its loads, as on the placed database of every run since the eleventh;
* clock advance of ``u_win_table0`` 0.504 ns and of ``u_kalman_cov``
  0.300 ns as printed (below 0.3 ns before rounding), outside 0.3 to 0.5 ns,
  the macros' feeds having stayed as routed.
