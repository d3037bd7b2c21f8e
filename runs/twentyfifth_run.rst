Twenty-fifth run: an ECO without open nets that keeps the macro diodes
=====================================================================

The twenty-fourth run's ECO kept every macro antenna diode where global
routing placed it, but left ``net33765`` open and two register clock pins
over the slew limit (``runs/twentysecond_run.rst``). This run carries the
mends of both into one layout:

* 1425a3f: each ECO round routes again every net whose Metal1 wire or
  Via1 lies under a cell that the round placed, moved or resized
  (``flow/eco_reroute.tcl``), and a round whose extraction shows a net
  unrouted or in pieces that was whole before it is dropped
  (``flow/checks/spef_opens.py``). The ``clock_leaves`` round gives
  registers over the slew limit and over 200 um from their leaf a copy of
  the leaf near them, on the leaf's own input net, or moves the leaf to
  them when they are all its registers; the driver stands on the nearest
  free sites to their centre and is locked there in legalization.
* a741dcb: ``make own-checks`` compares the macro diodes of the final
  layout with those of the global-route database
  (``flow/checks/diodes_kept.py``).
* b181389: a round whose extraction shows nets open routes them again in
  a session of its own (``ECO_MEND=1``) before it is judged, and the open
  check's Tcl wrapper reads the check's own summary line.

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Build
-----

A fresh clone of 448743e, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make route THREADS=14`` from 06:33 to 07:27. The
code of every stage up to detailed routing is the same at 448743e,
1425a3f and a741dcb, and the figures of those stages equal the
twenty-third run's:

* global route: 2,876 ``sg13g2_antennanp``, setup −1.221 ns (TNS
  −66.08 ns), hold at fast −0.070 ns;
* detailed route: 2,896 diodes, setup −0.906 ns (TNS −18.36 ns), hold at
  fast −0.027 ns, 71,750 cells, 58.7%.

``flow/checks/spef_opens.py`` read the routed database's extraction whole
(72,264 nets, 7 s), and ``flow/checks/diodes_kept.py`` found its 2,600
macro diodes where global routing placed them.

On the routed database's extraction, the register clock pins over
0.19 ns were of two kinds:

* far from their leaf: ``bank_din[91]_reg`` 0.281 ns and
  ``bank_din[83]_reg`` 0.281 ns, 290 and 320 um from a ``sg13g2_buf_8``
  leaf that also drives two other registers; the four registers of
  another ``buf_8`` leaf 369 to 400 um from it, at 0.200 ns; and
  ``u_band_bank3.wen_reg`` 319 um from its driver, at 0.206 ns;
* near their leaf: whole leaves of eight registers behind a
  ``sg13g2_buf_2``, within about 180 um, all their pins at one slew
  between 0.19 and 0.244 ns. In the twenty-fourth run, whose sign-off
  failed only on two pins, pins up to 0.243 ns here passed at typical.

The new ``clock_leaves`` code, tried on a copy of the routed database and
stopped before routing, gave the three far groups two copies of their
leaf and moved one leaf, 1 to 93 um from the centre of their registers.
The old round's buffer for the first group would have stood at the
centre of registers on both sides of a macro, (1359.4, 1139.7) um, where
no free site lies within 40 um.

ECO of 1425a3f
--------------

``make final THREADS=14`` at 1425a3f on the same build folder took the ECO
from the routed database on at 07:34:

=====================  ===================================================  =======
Round                  Figures after the round                              Kept
=====================  ===================================================  =======
``design_hold``        setup −0.372 ns, hold at fast −0.064 ns, 32 pins     dropped
``setup``              setup −0.113 ns, 145 pins                            kept
``hold``               setup −0.124 ns, hold at fast +0.038 ns, 161 pins    kept
=====================  ===================================================  =======

The first three rounds found no net open in their extraction, and none of
the 2,600 macro diodes moved. The ``electrical`` round's extraction
(09:44) read ``net33765`` in pieces again: 13 pins in two groups, the
diode ``antenna_macro_725`` alone. Its stub, a Metal2 segment from the
diode's Via1 to a via stack on the net's Metal2 trunk, touches the rest
of the wire, and the round had routed the net again, since cells near it
had moved; the extraction read no resistor to the diode's pin. The check's
Tcl wrapper then stopped the stage, because it took exec's "child process
exited abnormally" for the check's last line, so the round was neither
kept nor dropped.

A trial on that database added, for each point inside a segment of its
net, a path along the segment to its nearer end: it added such paths on
18,383 nets, and the extraction then read thousands of nets in pieces, so
such points were not the cause; the trial was not kept. The extraction rewrites the wires
in memory (2.8 million wire entries to 0.5 million on that database), so
the session that finds an open can no longer route and write it.

ECO from the electrical round on, by hand
------------------------------------------

b181389 routes the nets that a round's extraction reads open again in a
session of their own before the round is judged, and mends the wrapper.
Since a new ``eco.tcl`` makes make redo the whole ECO, the rest was run
by hand in the same clone and build folder with the commands of the make
loop (``runs/twentyfifth_eco_rest.sh``), from the ``hold`` round's
accepted database. The ``electrical`` round's first session had ended
before writing its state, so the state file was written by hand with the
``hold`` round's figures after it (the same extraction that the round's
figures before it are read from) and ``net33765`` to route again:

=====================  ===================================================  =======
Round                  Figures after the round                              Kept
=====================  ===================================================  =======
``electrical``         ``net33765`` routed again in a session of its        kept
                       own: whole; setup −0.087 ns, 13 pins
``electrical_again``   setup −0.090 ns, 2 pins                              kept
``electrical_margin``  none within 10% of a limit                           kept
``electrical_last``    no change                                            dropped
``setup_last``         setup −0.001 ns, 2 pins                              kept
``setup_paths``        setup −0.032 ns                                      dropped
=====================  ===================================================  =======

Every round after ``electrical`` read no net open in its extraction. The
figures equal the twenty-fourth run's round for round. The worst register
clock-pin slew stayed at 0.261 ns (``bank_din[91]_reg``).

The ``clock_leaves`` round (11:02) gave the three far groups two copies of
their leaf and moved one leaf, then stopped on DPL-0033: the copy of
``clkbuf_5_26_0_clk_regs`` for ``u_band_bank3.wen_reg`` stood at
(1811.52, 990.36) um, 93 um from its target, on the locked register
``u_band_bank3.stage_bist_din[8]_reg``. The place search read the cells
within twice its reach but took any gap of the rows near the target, so a
gap beyond that distance could lie on cells that it had not read. 764fee0
holds the place within the reach; on the same database the copy then
stands at (1901.28, 914.76) um, 78 um from the register, and the round was
started again at 13:09.

The round of 764fee0 ended at 13:22 and was kept: setup −0.001 ns, hold at
fast +0.039 ns, 2 pins, no net open, worst register clock-pin slew 0.261
to 0.247 ns.

What was not done
-----------------

The final stage was not run, so there is no final database, GDS,
sign-off run, antenna check or record of this run. The stages before the ECO ran at 448743e and the ECO
at three commits (1425a3f, b181389, 764fee0), partly by hand; a layout to
hand over needs ``make signoff`` from an empty ``build/`` at 764fee0 or
later.
