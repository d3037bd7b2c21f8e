Fifth run: shared tie cells, registers held in the ECO, electrical margin
========================================================================

This record covers the fifth routed run, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout of 7b0203c with ``build/``
empty, and the rerun of its ECO stage at d366986. The fourth run
(``fourth_run.rst``) met timing everywhere and left five electrical pins at
slow and three own-check items: one macro's capture distance, one macro's
clock advance and the routed utilization.

Changes before the run (7b0203c)
--------------------------------

* **Tie cells.** ``repair_tie_fanout`` gives every tied pin a tie cell of
  its own beside it: 1,605 tie-high cells in the fourth run (11,650 um2,
  0.34% of the core), 833 of them with a single load and the rest with a
  load and its diode. Loads whose tie cells stand in one 30 um square now
  share the first one there, 8 loads at most (``flow/cts.tcl``). In this
  run 353 tie-high cells were kept and 1,252 removed; the tree stage ended
  at 57.1% against 57.4%.
* **ECO legalization.** The fourth run's window legalization freed every
  cell within about 10 um of a new or resized cell, registers and clock
  buffers among them, and moved ``u_band_bank7``'s capture register to
  116.9 um of its pin and ``u_win_table1``'s clock to 0.523 ns of advance.
  Registers, latches, clock gates and cells that drive a clock net now
  stay locked; only combinational cells near a change move.
* **A second electrical round** (``electrical_again``) for the pins that
  the first round's own cells and wires pushed over a limit.

The fifth run
-------------

8 threads throughout. Stage figures are the flow's own view at slow:

=====================  ==========================================================
Stage                  Figures
=====================  ==========================================================
detailed placement     63,272 cells, 55.6%, setup +0.014 ns; longest scan hop
                       176.2 um (unchanged: nothing before the tree changed)
tree                   57.1%; setup −0.006 ns; hold at fast −0.015 ns
global route           overflow 0; setup −1.447 ns by the global-route estimate
detailed route         0 markers; setup −2.377 ns; 447 pins over their limits
ECO ``design_hold``    setup −0.854 ns, hold at fast +0.022 ns, 29 pins; kept
ECO ``setup``          setup −0.087 ns (tns −0.23 ns); kept
ECO ``electrical``     6 pins (2 of them fanout on diodes); kept
ECO ``electrical_again``  1 pin (``captured[10]_reg/Q``, 300 fF by the
                       flow's extraction); kept
final                  67,059 cells besides diodes and fill, 3,163 diodes,
                       setup −0.087 ns, hold at fast +0.021 ns
=====================  ==========================================================

Stage times: synthesis to detailed placement 10, tree 6, global route 4,
detailed route 31, ECO 78 (30, 8, 22 and 19 for the four rounds), final 2
minutes.

Sign-off on this database (``signoff run`` in ``make signoff``) gave
SIGNOFF FAIL on two checks, every other check that ran passing, ``slack``
(78 of 78) among them:

* ``electrical``: one pin at slow in every mode,
  ``u_mbist.g_compare_512x32[3].u_compare.captured[10]_reg/Q`` at 302.6 fF
  against 300 fF, the pin that the flow's last reading had put at 300 fF.
* ``clocks``: 40 of 44. At typical, 8 of 9,272 clock pins were over
  150 ps, the worst ``u_band_reader.capture[238]_reg/CLK`` at 176.16 ps.

Worst slack in ns (setup / hold), the same in ``func``, ``capture`` and
``mbist``; TNS 0 everywhere: slow +0.064 / +0.233, typical +2.542 /
+0.125, fast +3.294 / +0.049; ``shift`` +5.608, +6.072 and +6.331 for
setup. DRC 0 markers (4,676 s), LVS 11 of 11, ``rtl``, ``equiv``,
``gatesim``, ``mutants``, ``coverage``, ``crossings``, ``ir`` and ``power``
pass.

The own layout check: utilization 57.8% (pass; 58.04% in the fourth run),
every macro's clock advance within 0.3 to 0.5 ns (0.361 to 0.487 ns at slow,
pass), scan hops at most 176.2 um (pass), and ``u_band_bank7``'s capture
distance 111.9 um (``A_DOUT[13]`` to ``u_band_reader.capture[237]_reg``,
open).

Cause of both misses
--------------------

The ECO's ``setup`` round sizes cells with ``repair_timing``, and sized up
8 of ``u_band_bank7``'s read capture registers (``capture[230]`` to
``capture[239]`` of the band reader, ``sdfrbpq_1`` to ``sdfrbpq_2``). A
resized cell is free to move; its neighbours, registers and clock buffers,
now stay locked, so the wider register found no room beside them and was
legalized up to 82 um away (``capture[237]`` from x 1,870.6 to 1,952.2 um).
Its clock leaf buffer stayed where it was, so the clock wire grew: these 8
registers are the 8 clock pins over 150 ps, and ``capture[237]`` is the
one 111.9 um from its pin.

Fixes (7d77d40, d366986)
------------------------

* In the ``setup`` round, every register, latch and clock gate is
  ``set_dont_touch`` while ``repair_timing`` sizes, so only combinational
  cells change size there (d366986).
* A last round, ``electrical_margin``, repairs every pin above 90% of its
  limit at slow: drivers whose net holds more than 90% of the cell's
  capacitance limit, and macro inputs whose slew is above 90% of the
  SRAM Liberty's 0.5952 ns. Each round's record counts those pins too
  (7d77d40).
* An electrical round may give up 20 ps of the flow's setup at slow, since
  a pin over its limit fails sign-off outright and the flow's slow view
  read setup 0.28 ns below sign-off's in the fourth run. With the former
  5 ps, a 4-thread trial of the rounds on the fourth run's routed database
  dropped an electrical round that took 39 pins to 7 for 5 ps of setup.
* A round that has not ended within an hour is dropped and the database
  stays as it was. On the fifth run's final database, a 4-thread trial of
  the margin round (25 pins within 10%, 116 nets rerouted) sat at 30% of
  the router's third guide iteration for over 20 minutes and was stopped,
  as two ECO trials at 4 threads had before. At 8 threads no round has
  stalled.

The ECO rerun (d366986)
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of
d366986, with ``build/`` holding the fifth run's stages up to detailed
routing. Their inputs are unchanged by content, so ``make`` redid the ECO
and everything after it. The first round reproduced the fifth run's
figures exactly.

=========================  =====================================================
ECO round                  Figures (flow's own view, slow corner)
=========================  =====================================================
``design_hold``            setup −0.854 ns, hold at fast +0.022 ns, 29 pins over
                           a limit, 43 within 10%; kept (27 minutes)
``setup``                  registers held: 34 cells resized; setup −0.089 ns
                           (tns −0.26 ns), 28 pins; kept (10 minutes)
``electrical``             6 pins, 26 within 10%; kept (28 minutes)
``electrical_again``       0 pins, 24 within 10%; kept (17 minutes)
``electrical_margin``      24 pins within 10% repaired: 4 macro inputs buffered,
                           13 drivers resized, 7 buffered; 4 left within 10%,
                           but one pin over a limit: the fanout of a buffer of
                           the first electrical round rose to 11 with the diode
                           that this round's antenna repair added. Dropped
                           (29 minutes)
final                      67,058 cells besides diodes and fill, 3,165 diodes;
                           setup −0.089 ns, hold at fast +0.021 ns
=========================  =====================================================

Sign-off, whole run on the final database:

* ``electrical``: every limit met at every corner and mode (37 of 37
  items). The check fails its 38th item only because the pending row
  ``ldt:electrical:*`` has nothing under it any more; the row is removed.
* ``slack`` 78 of 78. Worst slack in ns, setup / hold, the same in
  ``func``, ``capture`` and ``mbist``; TNS 0 everywhere: slow +0.060 /
  +0.238, typical +2.542 / +0.124, fast +3.294 / +0.049. In ``shift``,
  setup +5.607, +6.071 and +6.330, hold as in the other modes.
* ``clocks`` 40 of 44: at typical the same 8 clock pins as in the fifth
  run are over 150 ps, the worst ``u_band_reader.capture[238]_reg/CLK``
  at 176.55 ps. The own layout check again reads ``u_band_bank7``'s
  capture distance at 111.9 um (``capture[237]``).
* DRC 0 markers on the kit's rules and its extra rules (4,842 s).
* Power at typical: sustained tracking 90.7 mW, IR drop 0.44% on VSS and
  0.33% on VDD; memory test 88.2 mW, 0.43% and 0.32%. ``lvs`` 11 of 11, ``routing``,
  ``antenna``, ``gatesim`` 22 of 22, ``equiv``, ``rtl``, ``crossings``,
  ``mutants``, ``coverage``, ``goals``, ``power`` and ``ir`` pass;
  ``record`` is not judged in a run with ``--record``, which wrote
  ``runs/signoff.csv``. The own layout check passes every item but the
  capture distance; shift through all 10 chains and the memory BIST on the
  final netlist pass. The worst paths are in ``fifth_paths.txt``.

So holding registers in the ``setup`` round did not keep the 8 band-reader
capture registers in place. The one other step of the rounds that can
resize a register is ``repair_design`` in the ``design_hold`` round
(``-slew_margin 15 -cap_margin 15``): the Q nets of the band reader's
capture registers drive the read data across the band and are among the
nets over 300 fF after routing (``capture[122]``, ``capture[255]`` and
others in the fourth run's list).

A trial of the first round on the same routed database, with
``set_dont_touch`` on every register around ``repair_design``, stopped
with RSZ-3006: the resizer cannot insert a buffer before a pin of an
instance that is held (``u_band_reader.capture[103]_reg/RESET_B``; with
the macros in the set, first at ``u_kalman_cov``'s ``A_DIN[59]``). The
next fix is to keep the larger flip-flops out of the ECO's choice
(``set_dont_use`` on the ``_2`` registers while the rounds repair), so
that such nets are buffered and no register changes width. It was not
run: a rerun of the ECO and the sign-off takes over three hours.

That fix was run next, with a last electrical round: ``sixth_run.rst``.
