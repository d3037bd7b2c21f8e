Twenty-second to twenty-fourth runs: antenna diodes at the macros
=================================================================

The router's ``check_antennas`` does not see the wire and gates inside the
SRAM macros, and the kit's KLayout antenna deck counts a diode for every
layer of a net once the diode joins it at any layer. These runs put an
``sg13g2_antennanp`` beside every macro input and beside every gate that a
macro output drives before global routing, and hold the final GDS to the
ratio limit with the macros' wire and gates, a driver or diode counting
only from the metal that joins it (``make antenna-check``,
``flow/checks/antenna_strict.py``; a cumulative metal ratio up to 220
against the limit of 200 stands and is listed).

Each run began with an empty ``build/`` linked under ``/var/cache``, in a
fresh clone. Figures are the flow's own view at the slow corner unless a
line says otherwise.

Twenty-second run (8d99a28)
---------------------------

``make signoff THREADS=8``, started at 06:51. The 2,600 macro diodes were
placed at their pins and left free to move in the legalization that
followed, which took 1,831 of the 1,838 diodes at macro inputs more than
20 um from their pins, 1,306 more than 50 um, and up to 239 um.

* global route: 2,848 ``sg13g2_antennanp``, setup −0.815 ns (TNS
  −85.02 ns), hold at fast −0.056 ns;
* detailed route: 2,865 diodes, setup −0.721 ns (TNS −25.06 ns), hold at
  fast −0.005 ns;
* the antenna check on a GDS streamed from the routed database
  (``write_def`` and ``flow/stream.py`` by hand, then
  ``antenna_strict.py`` at 2 threads): PASS, 16 items, 4 gates over 200
  and none over 220 (``_91250_``, ``sg13g2_mux2_1``, 202.2 up to Metal4;
  ``hold35772``, ``sg13g2_dlygate4sd3_1``, 201.9 up to Metal4), no item
  of another rule;
* ECO: ``design_hold`` dropped (setup −0.501 ns), ``setup`` kept (setup
  −0.096 ns), ``hold`` kept (setup −0.099 ns, hold at fast +0.040 ns);
  the ``electrical`` round's detailed route began with 7,168 violations
  and still had 7 when the round's limit of 5,400 s stopped it, which
  ended the run at 10:31.

Twenty-third run (43d3c52)
--------------------------

``make signoff THREADS=7``, started at 08:07. Each macro diode takes the
nearest free place within eight rows of its pin and stays there while
the cells it overlaps are legalized: 2,600 diodes, the farthest 8.5 um
from its target.

* global route: 2,876 diodes, setup −1.221 ns (TNS −66.08 ns), hold at
  fast −0.070 ns;
* detailed route (09:11): 2,896 diodes, setup −0.906 ns (TNS −18.36 ns),
  hold at fast −0.027 ns, 156 pins over a limit;
* ECO: ``design_hold`` dropped (setup −0.393 ns), ``setup`` kept (setup
  −0.115 ns), ``hold`` kept (hold at fast +0.038 ns), ``electrical`` kept
  (16 pins), by 11:27.

The machine stopped in the ``electrical_again`` round. The remaining
rounds were run by hand from 15:00 on the run's own build folder, one
``flow/eco.tcl`` round at a time with ``ECO_ROUND`` set, at 6 threads,
then ``make build/final/ldt.gds`` and ``make antenna-check``; this is no
``make signoff`` in one piece:

=====================  ===================================================  =======
Round                  Figures after the round                              Kept
=====================  ===================================================  =======
``electrical_again``   setup −0.071 ns, 2 pins                              kept
``electrical_margin``  none within 10% of a limit                           kept
``electrical_last``    no change                                            dropped
``setup_last``         setup −0.050 ns                                      kept
``setup_paths``        setup −0.127 ns                                      dropped
``clock_leaves``       setup −0.094 ns, hold at fast +0.051 ns, worst       dropped
                       register clock-pin slew 0.244 to 0.187 ns
=====================  ===================================================  =======

Final database: 71,969 cells, 58.8%, 2,937 diodes, setup −0.050 ns,
hold at fast +0.038 ns.

``make antenna-check`` on its final GDS (4 threads, 10 minutes):

.. code-block:: text

   FAIL antenna_strict: gate at (1906.68, 1044.45) in u_band_bank3.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist): metal ratio 233.0 up to Metal4, over 220
   FAIL antenna_strict: gate at (1906.68, 1042.64) in u_band_bank3.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist): metal ratio 233.0 up to Metal4, over 220
   NOTE antenna_strict: gate at (2453.13, 485.06) in _91250_ (sg13g2_mux2_1): metal ratio 200.9 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2452.24, 486.66) in _91250_ (sg13g2_mux2_1): metal ratio 200.9 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2081.40, 791.06) in wire32594 (sg13g2_buf_1): metal ratio 200.7 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2081.40, 792.78) in wire32594 (sg13g2_buf_1): metal ratio 200.7 up to Metal4, over 200, stands up to 220
   FAIL antenna_strict: .../build/final/ldt.gds: 2 faults; 24 items, 6 gates over the metal ratio of 200 (4 up to 220), 0 items of other rules

The same two faults stood on a GDS streamed from the database after the
``electrical`` round. The two gates lie inside ``u_band_bank3``'s SRAM
behind its pins ``A_CLK``, ``A_BIST_CLK``, ``A_MEN`` and ``A_BIST_MEN``
(x = 1905.6 to 1907.6 um on its bottom edge). The diodes of those nets
stood 1.0 to 3.2 um from the pins at detailed routing and 85 to 100 um
away after the ECO: each ECO round legalizes the cells near the ones it
changed with a padding of one site on every cell, diodes included, and
over all rounds this moved 416 of the 2,600 macro diodes, 231 by more
than 20 um and 78 by more than 50 um, up to 140 um.

Twenty-fourth run (e612828, ECO of e877668)
-------------------------------------------

``make signoff THREADS=8`` of e612828, started at 14:58, repeated the
twenty-third run to the byte up to detailed routing (``groute.odb`` and
``route.odb`` equal by md5; the code of the stages before the ECO is the
same in 43d3c52, e612828 and e877668). e877668 locks the macro diodes
in each ECO round's legalization and gives diodes no padding there, as at
global routing. The run was stopped at 16:18, one minute into its
``design_hold`` round, its clone fast-forwarded to e877668 and ``make
signoff THREADS=8`` started again on the same build folder, which took
the ECO from the routed database on. After the ``setup`` round none of
the 2,600 macro diodes had moved from where detailed routing left them.

ECO of e877668, from 16:19 to 19:05:

=====================  ===================================================  =======
Round                  Figures after the round                              Kept
=====================  ===================================================  =======
``design_hold``        setup −0.372 ns, hold at fast −0.064 ns              dropped
``setup``              setup −0.113 ns                                      kept
``hold``               hold at fast +0.038 ns                               kept
``electrical``         setup −0.087 ns, 13 pins                             kept
``electrical_again``   setup −0.090 ns, 2 pins                              kept
``electrical_margin``  none within 10% of a limit                           kept
``electrical_last``    no change                                            dropped
``setup_last``         setup −0.001 ns, 2 pins                              kept
``setup_paths``        setup −0.032 ns                                      dropped
``clock_leaves``       setup −0.024 ns, worst register clock-pin slew       dropped
                       0.261 to 0.321 ns
=====================  ===================================================  =======

Final database: 71,967 cells, 58.8%, 2,939 diodes, setup −0.001 ns, hold
at fast +0.038 ns, worst register clock-pin slew 0.261 ns.

``make antenna-check`` on its final GDS, run by ``make signoff``:

.. code-block:: text

   NOTE antenna_strict: gate at (2452.24, 486.66) in _91250_ (sg13g2_mux2_1): metal ratio 200.9 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2453.13, 485.06) in _91250_ (sg13g2_mux2_1): metal ratio 200.9 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2081.40, 792.78) in wire32594 (sg13g2_buf_1): metal ratio 200.7 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2081.40, 791.06) in wire32594 (sg13g2_buf_1): metal ratio 200.7 up to Metal4, over 200, stands up to 220
   PASS antenna_strict: .../build/final/ldt.gds: 16 items, 4 gates over the metal ratio of 200 (4 up to 220), 0 items of other rules

No gate inside a macro is over 200; the four gates over it are two
standard cells' inputs, each under 201.

Sign-off (``signoff run`` without ``--release``, from ``make signoff``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 152 s
   FAIL  parasitics   0 of 3 items passed, 321 s
           fail slow_1p08V_125C: 1 of 72481 loaded nets have no or partial parasitics (unrouted or open?): net33765
   PASS  slack        78 of 78 items passed, 357 s
   FAIL  clocks       40 of 44 items passed, 740 s
           fail slew/func/typ_1p20V_25C: 192.74 ps (at most 150), bank_din[91]_reg/CLK; 2 of 9357 pins over
   PASS  routing      6 of 6 items passed, 870 s
   PASS  lvs          11 of 11 items passed, 1372 s

``design``, ``size``, ``bench``, ``structure``, ``placement``,
``equiv``, ``coverage``, ``crossings``, ``grid``, ``power`` (44.1 mW),
``electrical``, ``corners``, ``macros``, ``ir``, ``exceptions``,
``constrained``, ``sdc``, ``gatesim``, ``rtl`` and ``mutants`` passed
too. ``drc`` then passed (3 of 3, 5,363 s) and the run ended:

.. code-block:: text

   SIGNOFF FAIL ldt (not signed off): 26 passed; failed: parasitics, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compares with ``runs/signoff.csv``, which holds the release
1.4 database's figures, and was not renewed from this run.

* ``net33765`` is the tie-high net of six mode inputs of
  ``u_band_bank3`` (``A_BM[8:10]``, ``A_BIST_BM[8:10]``), with a diode
  beside each. In the ECO's extraction the wire of
  ``antenna_macro_725`` forms an island apart from the rest of the net;
  in the routed database's extraction the net is whole, and in the
  twenty-third run's ECO, whose diodes moved, it is whole too. A scan of
  the ECO's and the routing stage's extracted parasitics for nets in
  pieces found this net alone. Beside that diode, at x = 1801.44 um in
  the row under the SRAM's pin edge, the ECO's legalization had put
  ``u_band_bank3.u_macro_33764``, the tie-high cell of the next six mode
  inputs, which the routed database had at x = 1879.2 um: the row is
  packed with the locked diodes, so the tie moved 77.8 um along it onto
  ``net33765``'s wire, and the reroute of its own net left the diode's
  wire cut. The round that did so was not found, since the rounds'
  databases are not kept; the flow's ECO rounds count the router's
  markers, which an open is not, and ``routing`` passed.
* The clock-pin slew: ``clock_leaves`` buffered the slow leaves but
  took the worst register clock-pin slew in the flow's view from 0.261 to
  0.321 ns and was dropped, as in the twenty-third run (0.244 to
  0.187 ns there, dropped for setup).

The layout is in ``layout_twentyfourth.png``.
