Fourteenth run: far registers on buffers of their own
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of b7415b7, with ``build/`` linked to an empty folder, started
at 23:50 beside the thirteenth run's ECO and sign-off
(``thirteenth_run.rst``), which shared the 15 cores with it until 00:49.
Against the thirteenth run (6565068) only the tree stage changed: a
register over 500 um from the leaf buffer that drives it, on a net of
registers alone, gets a ``sg13g2_buf_2`` of its own beside it, since the
twelfth and thirteenth runs failed sign-off's clock-pin slew on three
registers of a BIST compare 675 to 700 um from their leaf.

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Synthesis to detailed routing
-----------------------------

================  ========================================================  ========
Stage             Figures (twelfth and thirteenth runs in brackets)         Ended at
================  ========================================================  ========
synthesis         54,617 logic cells, 140 clock gates                       23:51
global placement  142 read-net buffers removed                              23:57
placement         65,104 cells, 56.3%, setup −0.097 ns (the same)           23:59
tree              69,974 cells (69,740), 58.2% (58.1%), setup +0.004 ns     00:09
                  (−0.012), hold at fast +0.037 ns (+0.041); ``clk``
                  registers 1.91 to 2.77 ns (1.91 to 2.58); 4 far
                  buffers
global route      setup −0.657 ns (−0.700), TNS −60.04 ns (−64.37), 233     00:11
                  diodes (295), hold at fast +0.003 ns (+0.010)
detailed route    setup −0.360 ns (−0.289), TNS −7.41 ns (−4.07), hold at  00:35
                  fast −0.035 ns (−0.003), 134 pins over a limit (122);
                  ``clk`` registers 1.78 to 2.64 ns on the extracted
                  wires; macros 0.304 to 0.453 ns ahead
================  ========================================================  ========

The tree stage added four such buffers: for three registers of the BIST
compare of ``u_band_bank7``, one of ``u_win_table0``'s compare
(``g_compare_512x32[8]``), one of ``u_kalman_cov``'s compare and the
three of ``u_band_bank3``'s compare that had failed. The latest ``clk``
registers arrived at 2.77 ns against 2.58 ns, and the spread widened from
0.67 to 0.86 ns; which registers set the new maximum was not listed.
Routing ended at −0.360 ns, 0.06 ns short of the −0.3 ns aimed at.

ECO
---

=====================  =================================================  ====================  =======
Round                  Figures after the round                            Kept                  Minutes
=====================  =================================================  ====================  =======
``design_hold``        setup −0.343 ns, hold at fast −0.006 ns, 31 pins   kept                  19.1
``setup``              setup +0.003 ns                                    kept                  7.1
``hold``               hold at fast +0.050 ns                             kept                  6.9
``electrical``         2 pins, hold at fast +0.034 ns                     kept                  7.8
``electrical_again``   no change                                          dropped               4.0
``electrical_margin``  none within 10% of a limit                         kept                  8.6
``electrical_last``    no change                                          dropped               4.4
``setup_last``         no setup miss                                      nothing to repair     0.8
``setup_paths``        setup +0.054 ns                                    kept                  6.0
=====================  =================================================  ====================  =======

The ECO took 65 minutes, every round within 20, ``design_hold`` at 19.1
minutes the longest. ``design_hold`` sized ``u_band_bank7``'s clock feed
from 0.304 to 0.362 ns ahead and kept the other ten. The ``setup`` round
closed setup in the flow's view by sizing alone.

Sign-off
--------

The GDS was written at 01:42 and the release sign-off ended at 02:05.
The whole ``make signoff`` took 2 hours 14 minutes, under the 4 hours
aimed at.

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 842 s
        fail slew/func/typ_1p20V_25C: 150.81 ps (at most 150), u_kalman_engine.u_window_writer.position[6]_reg/CLK; 1 of 9278 pins over
   SIGNOFF FAIL ldt (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

The same slew item failed in ``shift``, ``capture`` and ``mbist``. The
three compare registers of the earlier runs passed. Every other check
passed: ``slack`` 78 of 78, ``electrical`` 37 of 37, ``drc``, ``lvs``,
``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``, ``power``,
``ir`` and ``record`` (against the eleventh run's figures) among them.

Setup and hold WNS in ns (setup / hold):

=======  ===================  ===================  ===================
Mode     slow                 typical              fast
=======  ===================  ===================  ===================
func     +0.113 / +0.162      +2.121 / +0.112      +2.992 / +0.062
capture  +0.113 / +0.162      +2.121 / +0.112      +2.992 / +0.062
mbist    +0.113 / +0.162      +2.121 / +0.112      +2.992 / +0.062
shift    +4.419 / +0.162      +6.011 / +0.112      +6.297 / +0.062
=======  ===================  ===================  ===================

The worst setup path at slow runs from ``u_kalman_cov``'s read data to
``state_last[111]_reg`` (+0.113 ns); the worst hold path at fast ends at
``u_band_bank2``'s data input (+0.062 ns). Both are in
``fourteenth_paths.txt``, cut by ``flow/paths_excerpt.py`` from this run's
sign-off. The clock gates' ``GATE`` and ``SCE`` checks count among the
endpoints of ``slack``, which passed at every corner; their own worst
slack was not listed apart.

The pin over the limit, ``u_kalman_engine.u_window_writer.position[6]_reg``
at (2410.1, 1228.5) um, hangs on a tree net whose ``buf_8`` at (2633.8,
997.9) um, 454 um away, also drives four leaf buffers, a net of 249 by
329 um. The rule of this run took only registers over 500 um on nets of
registers alone. From 17c3232 on, registers over 350 um from the tree
buffer that drives them get their own buffer on any tree net; that flow
has not run to sign-off here.

Record
------

``signoff run signoff/ldt.toml -D build=... --record --only`` with the 20
checks that give the recorded figures ran on this database from this
run's clone, beside the release sign-off, from 01:44 to 02:01 at 4
threads. It failed on ``clocks`` alone, as the release run did, and
renewed ``runs/signoff.csv``: power 42.7706 mW (42.8147 in the eleventh
run's record), setup +0.11325 ns (+0.075347), hold +0.06232 ns
(+0.059957), cell area 1,165,850 um2 and wire length 4,581,670 um.

Power
-----

The sign-off power check, sustained tracking at typical, read 42.77 mW
against 90.96 mW for release 1.2, with an IR drop of 0.18%; the
memory-test workload read 43.58 mW (88.44 mW) with 0.20%.
``power_table_fourteenth.rst`` (``make power-table RUN=fourteenth``)
splits it:

================================  ==========================  ==========================
Kind                              Release 1.2 (ninth run)     Fourteenth run
================================  ==========================  ==========================
flops                             45.94 mW, 9,230             18.08 mW, 9,232
clock tree buffers                17.77 mW, 1,949             9.33 mW, 2,504
clock gates                       0.07 mW, 84                 0.22 mW, 140
macros                            17.86 mW                    8.14 mW
logic                             5.03 mW                     3.57 mW
buffers and delay cells           4.21 mW                     3.37 mW
total                             90.96 mW                    42.77 mW
================================  ==========================  ==========================

Own checks
----------

``make own-checks`` failed on the layout check alone. The scan shift
through all 10 chains, the memory BIST on the final netlist with its
planted faults, the four-state simulations of the RTL and the final
netlist, the TopMetal2 spacing and ``views_agree`` passed. The layout
check:

* utilization 58.3% (cells 1,165,850 um2), open in ``signoff/pending``;
* ``capture u_kalman_cov``: the buffer on ``A_DOUT[33]`` 159.1 um beyond
  its loads, as in every run since the eleventh;
* clock advance of ``u_win_table0`` 0.513 ns, ``u_win_table1`` 0.530 ns
  and ``u_kalman_cov`` 0.519 ns, over 0.5 ns; the flow's view gave 0.353,
  0.415 and 0.351 ns and ``design_hold`` kept their feeds. The check
  measures against the BIST compare's capture registers, and this run put
  one of ``u_win_table0``'s compare and one of ``u_kalman_cov``'s behind
  the new far buffers, a buffer later than the rest; for ``u_win_table1``
  the cause was not traced. The flow measures against a larger set
  (``thirteenth_run.rst``).

The clock slew check measured nothing, since no SDC sets a clock-path
limit.

Run of 17c3232, stopped after routing
-------------------------------------

17c3232 gives a far register its own buffer at 350 um, on any tree net.
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a fresh clone and
an empty ``build/`` started at 01:58, beside this run's sign-off and a CI
run, and was stopped at 02:56 in its first ECO round, so that the work
could land within the session; it gives no sign-off figure. Its stages:

* tree: 18 far buffers (4 here), among them 8 for 17 compare registers of
  ``u_kalman_cov`` and one on a capture register of the band reader;
  69,913 cells, 58.2%, setup −0.003 ns, hold at fast +0.035 ns, ``clk``
  registers 1.91 to 2.73 ns;
* global route: setup −0.679 ns, TNS −63.18 ns, hold at fast +0.006 ns,
  238 diodes;
* detailed route: setup −0.278 ns, TNS −6.97 ns, hold at fast −0.012 ns,
  263 diodes; macros 0.232 to 0.559 ns ahead in the flow's view, before
  the ECO sets their feeds. The pins over a limit were not counted.

Routed setup came within the −0.3 ns aimed at for the first time in these
runs. Whether the ECO and sign-off follow, and whether the window
writer's pin passes, remains to be run.
