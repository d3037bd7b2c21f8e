Thirteenth run: the ECO sizes without buffer removal
====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of 6565068, with ``build/`` linked to an empty folder, started
at 22:52 beside the twelfth run's ECO and sign-off (``twelfth_run.rst``)
and, from 23:50, the fourteenth run. Against the twelfth run (660d1a2)
only ``flow/eco.tcl`` changed:

* the ``setup`` and ``setup_last`` rounds size without buffer removal
  (``repair_timing -skip_buffer_removal``), since a buffer removal stopped
  the ECO of 06b985d with RSZ-0074;
* ``design_hold``, the round that sets the macros' clock advance, may give
  up 0.10 ns of setup below the floor of −0.3 ns, where it was 0.05 ns.

Every database up to ``route.odb`` equals the twelfth run's byte for byte
(``repeatability.rst``), so its stages up to routing are those of
``twelfth_run.rst``; routing ended at 23:29 (the machine then ran two
other runs).

ECO
---

=====================  =================================================  =======  =======
Round                  Figures after the round                            Kept     Minutes
=====================  =================================================  =======  =======
``design_hold``        setup −0.357 ns, hold at fast +0.009 ns, 12 pins   kept     10.2
``setup``              setup −0.065 ns                                    kept     5.1
``hold``               hold at fast +0.048 ns                             kept     6.5
``electrical``         2 pins                                             kept     5.7
``electrical_again``   no change                                          dropped  4.2
``electrical_margin``  none within 10% of a limit                         kept     5.9
``electrical_last``    no change                                          dropped  4.6
``setup_last``         setup −0.071 ns                                    dropped  6.7
``setup_paths``        setup −0.066 ns                                    dropped  7.5
=====================  =================================================  =======  =======

The ECO took 56 minutes, every round within 20. ``design_hold`` was kept:
it sized the clock feeds of ``u_band_bank0``, ``u_kalman_cov`` and
``u_win_table1`` from 0.310, 0.288 and 0.287 ns to 0.376, 0.346 and
0.354 ns ahead in the flow's view. The ``setup`` round, by sizing and pin
swaps alone, took setup from −0.357 to −0.065 ns, against −0.289 to
−0.029 ns with buffer removal in the twelfth run.

Sign-off
--------

The GDS was written at 00:29 and the release sign-off ended at 00:49; the
whole ``make signoff`` took 1 hour 57 minutes.

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 892 s
        fail slew/func/typ_1p20V_25C: 160.2 ps (at most 150), u_mbist.g_compare_512x32[3].u_compare.check_expected_reg/CLK; 3 of 9278 pins over
   SIGNOFF FAIL ldt (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

The tree is the twelfth run's, so the same three clock pins failed, at
160.2 ps against 155.66 ps. ``record`` passed against the eleventh run's
figures.

Setup and hold WNS in ns (setup / hold):

=======  ===================  ===================  ===================
Mode     slow                 typical              fast
=======  ===================  ===================  ===================
func     +0.061 / +0.172      +2.212 / +0.129      +3.044 / +0.060
capture  +0.061 / +0.172      +2.212 / +0.129      +3.044 / +0.060
mbist    +0.061 / +0.172      +2.212 / +0.129      +3.044 / +0.060
shift    +4.499 / +0.172      +6.009 / +0.129      +6.294 / +0.060
=======  ===================  ===================  ===================

Sign-off's setup at slow, +0.061 ns, is 0.051 ns below the twelfth run's
although the flow's view ended 0.020 ns better (−0.065 against
−0.085 ns): the flow's extraction and sign-off's differ by that much on
the worst paths, and the 0.10 ns aimed at was missed.

Power: 42.71 mW on sustained tracking (IR drop 0.18%) and 43.50 mW on
the memory test (0.20%).

Own checks
----------

The layout check failed on two items, the rest of ``make own-checks``
passed:

* ``capture u_kalman_cov``: the buffer on ``A_DOUT[33]`` 159.1 um beyond
  its loads, as in the twelfth run;
* clock advance of ``u_win_table0``: 0.502 ns. The flow's view gave
  0.370 ns and ``design_hold`` kept the feed. The flow measures the advance
  against the 64 registers that it counts behind the window table's read
  data, the own check against the 32 that the read data reaches through
  buffers alone, the BIST compare's. In the twelfth run, where the feed
  stayed as routed, the routed database's summary gave the macro's clock
  1.806 ns and the 64 registers 2.171 ns on average, and the final
  database's check gave the macro 1.807 ns and its 32 registers 2.311 ns.
  The flow's target and the check's measure are not the same set, and
  were not made so in these runs.

Utilization 58.2% stays open (``signoff/pending``). The advance of the
other ten macros lay within 0.316 to 0.444 ns, ``u_kalman_cov`` and
``u_win_table1`` among them, which the twelfth run had left outside.
