Twenty-sixth run: release 1.5, the flow from an empty build
===========================================================

The twenty-fifth run carried the mends for the macro antenna diodes and
for the ECO's open net into one layout, but its ECO ran at three commits,
partly by hand, and it was not finished (``runs/twentyfifth_run.rst``).
This run builds the flow as committed at bc2aaf0, whose flow files equal
764fee0's, from an empty ``build/`` through the ECO; its final stage and
sign-off ran at 8ffc9de, which differs from bc2aaf0 only in the final
stage, on the same build folder. Its layout is release 1.5.

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Build
-----

A fresh clone of bc2aaf0, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make final THREADS=14`` from 22:34. Every
stage up to detailed routing gave the twenty-fifth run's figures:

* global route: 2,876 ``sg13g2_antennanp``, 2,600 of them at the macros
  (the farthest 8.5 um from its pin), setup −1.221 ns (TNS −66.08 ns),
  hold at fast −0.070 ns;
* detailed route, ended at 23:31: 2,896 diodes, setup −0.906 ns (TNS
  −18.36 ns), hold at fast −0.027 ns, 71,750 cells, 58.7%.

ECO
---

The ECO ran by make from 23:33:

=====================  ===================================================  =======
Round                  Figures after the round                              Kept
=====================  ===================================================  =======
``design_hold``        setup −0.372 ns, hold at fast −0.064 ns, 32 pins     dropped
``setup``              setup −0.113 ns, 145 pins                            kept
``hold``               setup −0.124 ns, hold at fast +0.038 ns, 161 pins    kept
``electrical``         ``net33765`` in pieces, routed again in a session    kept
                       of its own: whole; setup −0.087 ns, 13 pins
``electrical_again``   setup −0.090 ns, 2 pins                              kept
``electrical_margin``  none within 10% of a limit                           kept
``electrical_last``    no change                                            dropped
``setup_last``         setup −0.001 ns, 2 pins                              kept
``setup_paths``        setup −0.032 ns                                      dropped
``clock_leaves``       setup −0.001 ns, hold at fast +0.039 ns, worst       kept
                       register clock-pin slew 0.261 to 0.247 ns
=====================  ===================================================  =======

The ECO ran from 23:33 to 02:42 (3 h 09 min). The ``electrical`` round
(00:49 to 01:47) read ``net33765`` in pieces, the diode
``antenna_macro_725`` alone, as in the twenty-fifth run; the session of
its own (01:47 to 01:54) routed the net again and its extraction read it
whole, and the round was kept. Every other round read no net open. The
``clock_leaves`` round gave the three far groups two copies of their leaf
and moved one leaf, as in the twenty-fifth run. Every figure of every
round equals the twenty-fifth run's.

The unjoined stub
-----------------

A copy of the ``electrical`` round's database, taken before its session
of its own, was read with ``runs/twentysixth_wire_dump.tcl`` and
``runs/twentysixth_stub_split.tcl`` (one thread, beside the ECO):

* The router writes the net as 58 separate paths: 27 wire segments,
  22 vias and 9 patches, none begun at a junction of another. The
  diode's stub is a Metal2 path from its Via1 at (1828.32, 1006.74) um to
  (1826.88, 1006.74) um. That end lies inside a vertical Metal2 path of
  the net, x = 1826.88 um from y = 987.42 to 1015.14 um, at a point
  where the next diode's Via1 and a Via2 up to the net's Metal3 path
  also stand.
* Extracted, the net's parasitics read the diode's pin and the stub's
  node as a piece of their own (one resistor, 20.72 ohm), apart from the
  other twelve pins.
* The same paths written again into the database, the router's patches
  left out, extracted the same way: the stub stays apart.
* The same paths with the vertical path split in two at
  (1826.88, 1006.74) um, so that the stub ends where two paths end:
  the diode's pin joins the rest of the net through the same 20.72 ohm.
* The session of its own had routed the net another way: its vertical
  Metal2 path ends at (1826.88, 1006.74) um, at the stub's end, and the
  net is whole.

So the extraction's ordering of a routed wire does not join a path whose
end lies inside another path of the same layer, at least where vias of
the net stand at that point; it joins the same end when a path ends
there. The tool's source is not on this machine, so the rule inside it
was not read, and this one net is the only case seen. The flow does not
split paths at such points: the earlier trial of added paths along the
segments broke thousands of nets (``runs/twentyfifth_run.rst``), and a
change of the routed wires would need another run of the whole ECO. The
check of each round's extraction and the routing of a round's open nets
again in a session of their own stay, and mended this net here.

Final stage and the shared name
-------------------------------

The final stage of bc2aaf0 (02:44) gave 71,977 cells, 58.8%, 2,939
diodes, setup −0.001 ns, hold at fast +0.039 ns. ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` and a record run began on it at
02:45. Sign-off's ``structure``, ``power`` and ``ir`` stopped in yosys on
its netlist: "Cannot add cell ``\eco_clock_0`` because a signal with the
same name was already created". The ``clock_leaves`` round names a new
driver and its output net alike (``eco_clock_0`` and ``eco_clock_1``
here), and a Verilog module holds wires and cells in one name space. Both
runs were stopped. 8ffc9de gives such a net the instance's name with
``_net`` in the final stage (``flow/net_names.tcl``), and ``make
test-net-names`` checks it on a small layout, failing with the rename
taken out. The ECO stage is unchanged, so make redid the final stage
alone on the same build folder, at 8ffc9de (``make final THREADS=14``):
``eco_clock_0`` and ``eco_clock_1`` renamed, the figures above unchanged.

Sign-off
--------

At 8ffc9de, on that build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (the views, the release run, the memory-test
power run, the own checks and the antenna check, side by side), and
beside it a record run of the checks that give figures, ``signoff run
signoff/ldt.toml -j 4 -D build=build --record --only design,bench,size,
structure,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, which
wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=43.218 ... setup_slack_ns=0.064155 hold_slack_ns=0.059998 ...

* setup +0.064 ns at slow in func, capture and mbist, +5.352 ns in
  shift; hold +0.060 ns at fast;
* worst register clock-pin slew 149.67 ps at typical, against 150 ps,
  at ``bank_addr[46]_reg/CLK``, one of the eight registers of
  ``clkbuf_leaf_120_clk_regs``, a ``sg13g2_buf_2`` whose registers span
  145 by 30 um. A typical-corner read of the flow's own extraction at
  nominal capacitance (``runs/twentysixth_typ_slew.tcl``), taken on the
  final database before sign-off, gave 152.9 ps for that pin, and 214 ps
  on the routed database for ``bank_din[91]_reg``, which the
  ``clock_leaves`` round then drove from near;
* sustained tracking 43.22 mW at typical, IR drop 0.19%; memory test
  44.11 mW, 0.19%.

The release run, whose ``record`` check read the ``runs/signoff.csv``
that the record run had written in the clone, gave SIGNOFF PASS (03:31):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1772 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` ran from 02:59 to 03:33 (34 minutes) and ended with
status 2, because ``make own-checks`` failed (below).

Own checks (``make own-checks``):

* ``spef_opens``: 72,491 nets, none unrouted or in pieces;
* ``diodes_kept``: 2,600 macro diodes, none moved, turned or missing;
* scan, X states (RTL and netlist) and views pass;
* memory BIST: ``mbist``, ``mbist_stuck_10`` and ``mbist_abort`` pass;
  ``mbist_stuck_5`` fails as in releases 1.3 and 1.4 (packet 0 offset
  ``fff87906`` for ``fff87883``);
* clock advance: ``u_band_bank1`` 0.690, ``u_band_bank7`` 0.623,
  ``u_band_bank0`` 0.509, ``u_win_table0`` 0.235 and ``u_win_table1``
  0.233 ns outside 0.3 to 0.5 ns; six macros within (0.321 to 0.477 ns);
* read capture: ``u_band_bank2``'s farthest register 101.9 um from its
  pin against 100 um; buffers 80.4 um (``u_win_table0``), 56.6 um
  (``u_win_table1``) and 55.7 um (``u_kalman_cov``) from the pin toward
  the registers against 50 um;
* utilization 59.3% against 56 ± 2%.

``make antenna-check`` on the final GDS, run by ``make signoff`` (4
threads, 02:59 to 03:33):

.. code-block:: text

   NOTE antenna_strict: gate at (2453.13, 485.06) in _91250_ (sg13g2_mux2_1): metal ratio 200.9 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2452.24, 486.66) in _91250_ (sg13g2_mux2_1): metal ratio 200.9 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2081.40, 791.06) in wire32594 (sg13g2_buf_1): metal ratio 200.7 up to Metal4, over 200, stands up to 220
   NOTE antenna_strict: gate at (2081.40, 792.78) in wire32594 (sg13g2_buf_1): metal ratio 200.7 up to Metal4, over 200, stands up to 220
   PASS antenna_strict: /var/cache/ldt/r26/build/final/ldt.gds: 16 items, 4 gates over the metal ratio of 200 (4 up to 220), 0 items of other rules

No gate inside a macro stands over 200, and the four standard-cell gates
are those of the twenty-fourth run.

The two faults and their checks
-------------------------------

* The antenna ratio at the SRAM inputs. ``make antenna-check`` failed on
  the twenty-third run's final GDS, whose ECO moved the macro diodes (two
  gates inside ``u_band_bank3`` at 233.0, ``runs/twentysecond_run.rst``),
  and passes on this one; ``diodes_kept`` in ``make own-checks`` reads
  none of the 2,600 macro diodes moved here. In ``make ci``,
  ``make test-antenna`` fails two of its three small layouts and
  ``make test-diodes`` fails a moved, a turned and a missing diode.
* The open net. Sign-off's ``parasitics`` failed on ``net33765`` in the
  twenty-fourth run and passes here at every corner; ``spef_opens`` in
  ``make own-checks`` reads the final extraction whole. In this run's ECO
  the round's own open check read the net in pieces and its session of
  its own joined it. In ``make ci``, ``make test-eco-reroute`` fails with
  the test of wires under moved cells taken out, and the open check's
  self-test fails a cut, an unrouted and a garbled net.
* The shared name. ``make test-net-names`` fails with the rename taken
  out and passes with it.
