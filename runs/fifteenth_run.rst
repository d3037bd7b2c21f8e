Fifteenth run: five faults at the ports mended
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of 2798b02, with ``build/`` linked to an empty folder, started
at 20:02. Against the fourteenth run's flow only the RTL and the
reference model changed (2798b02): the TAP leaves MBIST at the TCK edge
that enters Test-Logic-Reset, the memory BIST acknowledge keeps its value
through ``rst_n``, every product pass of the Kalman engine saturates to
64 bits and the limit check reloads a term at or above ``KAL_P_LIMIT``,
a memory BIST run clears the lost flags of the loop it cuts, and RESTART
acts on the first ``clk`` cycle of its pulse. The flow was that of 17c3232
(far registers on buffers of their own at 350 um, on any tree net).

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Synthesis to detailed routing
-----------------------------

================  ========================================================  ========
Stage             Figures                                                   Ended at
================  ========================================================  ========
synthesis         54,850 logic cells (54,617 at b7415b7)                    20:03
global placement  150 read-net buffers removed                              20:06
placement         65,132 cells, 56.3%, setup +0.005 ns                      20:08
tree              69,976 cells, 58.2%, setup −0.052 ns, hold at fast        20:17
                  +0.043 ns; ``clk`` registers 1.81 to 2.81 ns; 21 far
                  buffers
global route      setup −0.661 ns, TNS −183.71 ns, 265 diodes               20:19
detailed route    setup −0.606 ns, TNS −21.97 ns, hold at fast −0.004 ns,   20:43
                  65 pins over a limit
================  ========================================================  ========

From global route on, the worst path ran from the Kalman multiplier's
carry-save registers to ``u_kalman_engine.product[47]``, the 48-bit
carry-propagate add, with 28 cells of logic and 8.4 ns of delay at slow.
It had not been among the worst paths of the earlier runs. ABC maps the
whole netlist for two thirds of the period, and had read this cone within
that bound.

ECO
---

=====================  =================================================  ====================  =======
Round                  Figures after the round                            Kept                  Minutes
=====================  =================================================  ====================  =======
``design_hold``        setup −0.611 ns, hold at fast −0.022 ns            dropped (hold worse)  17.5
``setup``              setup −0.448 ns                                    kept                  15.2
``hold``               hold at fast +0.033 ns                             kept                  16.7
``electrical``         7 pins                                             kept                  9.4
``electrical_again``   2 pins                                             kept                  8.2
``electrical_margin``  none within 10% of a limit                         kept                  4.5
``electrical_last``    no change                                          dropped               4.5
``setup_last``         setup −0.460 ns                                    kept                  5.3
``setup_paths``        setup −0.455 ns                                    kept                  7.7
=====================  =================================================  ====================  =======

Sizing alone took the carry-propagate path from −0.606 to −0.448 ns and
no further. ``design_hold`` was dropped because hold at fast fell from
−0.004 to −0.022 ns, so the macros' clock feeds stayed as the tree stage
set them.

Sign-off
--------

The GDS was written at 22:14 and the release sign-off ended at 22:31,
2 hours 29 minutes after the start.

.. code-block:: text

   FAIL  slack        75 of 78 items passed, 379 s
        fail setup/func/slow_1p08V_125C: -0.1289 ns (at least 0), u_kalman_engine.u_multiplier.sum[2]_reg/Q to u_kalman_engine.product[47]_reg/D; 1 of 19609 endpoints miss, by 0.1289 ns in all
   PASS  clocks       44 of 44 items passed, 742 s
   FAIL  record       17 of 19 items passed, 0 s
   SIGNOFF FAIL ldt (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

The same endpoint failed in ``func``, ``capture`` and ``mbist`` at slow.
Sign-off read it 0.33 ns better than the flow's last view. ``clocks``
passed, with a largest clock-pin slew of 145.2 ps at typical: the 17c3232
rule had left no register over 350 um from a buffer that also drives
other loads. ``record`` failed on ``setup_slack_ns`` and on
``excepted_endpoints``, 412 against the 416 recorded from the fourteenth
run. The RTL changed between the two, and which four endpoints left the
exceptions was not traced.

================================  =================================
Figure                            Fifteenth run
================================  =================================
setup at slow, func               −0.129 ns
hold at fast, every mode          +0.062 ns
power, sustained tracking         42.68 mW
clock-pin slew at typical         145.2 ps
IR drop                           0.17%
utilization                       58.3%
================================  =================================

``make signoff`` stopped on the failed sign-off, so the memory-test power
run and the own checks did not run.

The tree of this run left one more hazard, seen on ``route.odb`` by a
measurement outside the flow: the tree builder had put the buffer of four
BIST compare registers of ``u_kalman_cov`` (``clkbuf_4_2_0`` of
``u_mbist.compare_64x64_clk``) 593 um from each of them, and the far
register rule skips a net whose loads are all far. Sign-off did not flag
their pins.

Changes for the next run
------------------------

4b342b7 maps the input cone of the Kalman product registers (1,370 gates)
in an ABC call of its own, for half the period, before the rest of the
netlist. In ABC's view the cone then takes 2.58 ns, for 338 more cells
and 1,581 um2. The same commit moves a tree buffer whose loads are all
registers over 350 um from it to their centroid. A run of 2798b02 with
the second change alone (a266d6c, not on the main line) was stopped at
detailed routing once the first change was made, since it shared this
run's synthesis.
