Fourth routed run: parasitics as sign-off reads them
====================================================

This record covers the fourth routed run: ``make signoff`` from a clean
checkout with ``build/`` empty, on 8 threads, at the commits named below.
The release run (``closure.rst``) left setup, recovery and electrical
limits open at slow, and four own-check items. Each section gives the cause
found, the fix and the figures before and after.

The flow read 12% less capacitance than sign-off
------------------------------------------------

In the release run the flow's own view of the routed database read
−0.019 ns of setup where sign-off read −0.283 ns, and +0.01 ns on the reset
path where sign-off read −0.585 ns of recovery. The same nets, side by side
(``u_mbist.g_compare_512x32[3].u_compare.captured[31]_reg``, the last
reset buffer ``place23647``)::

    flow        5    0.31    1.93    1.62    8.97 ^ place23647/X (sg13g2_buf_1)
    sign-off    5  340.26  2.1389  1.7903  9.5357 ^ place23647/X (sg13g2_buf_1)

Both extract with OpenRCX and the kit's rules. Sign-off writes its slow
SPEF with ``*C_UNIT 1.12 PF`` and its fast SPEF with ``*C_UNIT 0.88 PF``,
resistance nominal. The flow called ``adjust_rc`` with 1.11 and 0.89
before ``extract_parasitics``, where it has no effect: the total
capacitance of the flow's slow SPEF was 782.97 pF, equal to the nominal
extraction, and the ratio of sign-off's to the flow's net capacitance was
1.12 on all 18,112 nets above 10 fF. So every stage after routing, the ECO
rounds among them, judged slow-corner capacitance 12% low, and fast-corner
capacitance 12% high.

Fix (97b1df1): the flow extracts once and writes the slow and fast SPEF
with the same ``C_UNIT`` scaling as sign-off. The hand-off views' SPEF
follows (076d12b; ``adjust_rc`` after extraction does apply, and they had
used 1.11 on resistance and capacitance). On the release run's final
database with the corrected reading, the flow's worst slack became
−0.65 ns against sign-off's −0.585 ns recovery, and its list of pins over
their limits grew from 131 to 283.

The placement estimate against extraction
-----------------------------------------

On the fourth run's routed database, every seventh net with two pins or
more (9,764 nets) was read three ways at the slow corner: the placement
estimate, the global-route estimate, and the extraction. Wire capacitance,
extraction over estimate:

================  =====  ==================  ===========================
Placement         Nets   extraction over     extraction over
estimate (fF)            placement (sum)     global route (sum)
================  =====  ==================  ===========================
under 5           5,641  1.12                0.55
5 to 20           3,040  1.12                0.76
20 to 50            699  1.13                0.92
50 to 100           243  1.24                1.14
100 and more        141  1.31                1.45
================  =====  ==================  ===========================

The placement estimate is 12% low on most nets and up to 31% low on the
longest, which are the nets that break the capacitance limit after
routing. The global-route estimate doubles the short nets, which is why
global-route timing read about 1.3 to 1.7 ns worse than extraction. The
estimate's layer values were left as they are in this run: changing them
moves every stage from global placement on, and the ECO now repairs on the
extracted wires.

Electrical limits at their cause
--------------------------------

``repair_design`` on the routed database finds the pins over their limits
from the extracted parasitics, but sizes its buffering by the estimate and
does not see the antenna diodes, which the ECO takes off the nets while it
runs. On the release run's final database, with the corrected reading, it
took the list from 283 to 137 pins; the rest were of four kinds:

* macro input pins whose antenna diode had been legalized up to 190 um
  away (``u_win_table0`` ``A_BIST_DIN[26]``: hold cell at 47 um, diode
  186 um from the pin, 1.18 ns against 0.60);
* nets over 8 loads once the diodes are back (``u_band_reader.capture``
  registers, 11 loads);
* gates whose net is a few hundred microns long (``_67965_``, an
  ``a221oi_1``, 3.47 ns);
* the macros' read data outputs, limited to 64 fF.

The ECO's first round now mends each at its cause (``flow/eco_electrical.tcl``):
a ``buf_4`` beside a macro input pin, a split of a net over 8 loads into
groups of 6 each behind a buffer with every diode kept by the load it
guards, a stronger driver of the same function where the library's limit
covers three times the net's capacitance, else a buffer at the driver or
beside the macro's output pin. Registers are not resized. On the release
database this took the list from 487 pins at both corners to 46, all of
them on nets whose new wires were not yet routed.

Macro clock advance after routing
---------------------------------

The tree stage puts each macro's clock 0.37 ns ahead of its capture
registers by the placement estimate (0.33 to 0.41 ns in this run). Routing
moved each by −0.07 to +0.15 ns: at the routed database ``u_band_bank0``
read 0.511 ns, ``u_band_bank2`` 0.525 ns and ``u_kalman_cov`` 0.253 ns. The
ECO's first round now sizes each macro's two clock feed buffers, among
``buf_2`` to ``buf_16``, by the extracted timing, where the advance leaves
0.33 to 0.47 ns: those three became 0.377, 0.390 and 0.313 ns.

Scan waypoints
--------------

The release run's longest hop grew from 175.4 um when stitched to 219.2 um
after detailed placement, because legalization moved the waypoint flops in
the north channels out of the channels' blockages. Each pair now belongs
to an exclusive region across its channel, 20 um tall, and the channel
blockage is cut around it. On the same global placement the longest hop
after detailed placement is 176.2 um.

Clock tree area
---------------

The release run's trees were 5% of the cell area: a ``buf_8`` at each of
1,105 leaves that drive about 40 fF, and a ``buf_16`` at each root and its
copies (564), three of them at each of the 84 byte clocks of 8 registers.
With ``buf_2`` leaves and ``buf_8`` roots and trunk the tree stage ends at
57.4% utilization against 58.2%, with ``clk`` at 2.12 ns mean latency and
0.32 ns spread at slow. A ``buf_4`` trunk was tried on the same placement
and dropped: 2.77 ns of latency and more hold cells (57.5%).

The run
-------

The flow ran from a clean checkout of 97b1df1 through detailed placement,
was stopped before the tree and continued from ``placed.odb`` at 076d12b
(the tree settings above; nothing before the tree changed), stopped again
after routing and continued from ``route.odb`` at c6d7bcb (the ECO). Each
restart reused the stages whose inputs were unchanged, as ``make`` decides
by their content; c6d7bcb rebuilds the same database from a clean
checkout. 8 threads throughout.

=====================  ==========================================================
Stage                  Figures (flow's own view, slow corner)
=====================  ==========================================================
detailed placement     63,272 cells, 55.6%; longest scan hop 176.2 um
tree                   57.4%; setup −0.006 ns; hold at fast −0.015 ns
global route           overflow 0; setup −1.444 ns by the global-route estimate
detailed route         0 markers; setup −2.470 ns (recovery on the core reset
                       tree); 458 pins over their limits
ECO ``design_hold``    advance repair on 3 macros; electrical repair; hold
                       repair: setup −1.002 ns, hold at fast +0.022 ns,
                       47 pins; kept
ECO ``setup``          sizing: setup −0.348 ns (tns −1.17 ns); kept
ECO ``electrical``     setup −0.119 ns (tns −0.91 ns), hold at fast +0.040 ns,
                       8 pins; kept
final                  68,328 cells besides diodes and fill, 3,204 diodes
=====================  ==========================================================

Stage times on 8 threads: synthesis 6, floorplan to detailed placement 10,
tree 6, global route 4, detailed route 33, ECO 76 (36, 18 and 22 for the
three rounds), final 4 minutes.

The reset tree: ``repair_design`` at placement built it as a string of
``buf_1`` and ``buf_2`` stages, each driving 0.3 to 0.4 pF once routed
(1.2 to 2.1 ns a stage). With the capacitance read as sign-off reads it,
the ECO's electrical repair sized those stages up and the setup round
sized the rest, and sign-off's recovery slack came to +0.299 ns.

A fourth round was tried on a copy of the ``setup`` round's output, with
``repair_timing`` free to buffer as well as size: the flow's setup went from
−0.348 to −0.095 ns after rerouting. It is not in the flow; the
``electrical`` round's reroute alone brought −0.348 to −0.119 ns, and
sign-off reads +0.157 ns.

What the ECO still moved
------------------------

* ``u_band_bank7``: the capture register of ``A_DOUT[27]`` was 40.1 um
  from its pin after routing and 116.9 um on the final database. It was
  not resized: it was among the cells freed around a new or resized cell,
  and legalization moved it.
* ``u_win_table1``: clocked 0.456 ns ahead after routing, inside the
  window, so the advance repair kept it; 0.523 ns on the final database.
  The ``clk`` spread at slow grew from 0.421 ns after routing to 0.551 ns
  at final by the flow's view, as freed clock buffers were legalized
  again.

Both point at the same fix for the next run: keep registers and clock
buffers locked in the ECO's legalization and free only combinational
cells around a change.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the final database:
views, the whole sign-off run, the memory-test power run and the own checks
side by side, 77 minutes, set by DRC (4,628 s). The verdict is SIGNOFF FAIL:
26 checks pass, ``electrical`` is open and ``slack`` failed only because
its pending row from the release run had nothing under it any more ("remove
the row"); the row is now removed. ``runs/signoff.csv`` is this run's.
``signoff run signoff/ldt.toml --release`` on the same database, from the
commit that records this run (b086e11), took 37 minutes and gives SIGNOFF
FAIL on ``electrical`` alone: 28 checks pass, ``slack`` and ``record``
(the figures within 2% of ``runs/signoff.csv``) among them.

Setup and hold worst slack in ns, every path group; TNS is 0 everywhere:

=======  ===================================  ================  ===============
Mode     slow (setup / hold)                  typical           fast
=======  ===================================  ================  ===============
func     +0.157 / +0.233 (recovery +0.299)    +2.455 / +0.129   +3.223 / +0.048
capture  +0.157 / +0.233                      +2.455 / +0.129   +3.223 / +0.048
mbist    +0.157 / +0.233 (recovery +0.299)    +2.455 / +0.129   +3.223 / +0.048
shift    +5.584 / +0.233                      +6.059 / +0.129   +6.324 / +0.048
=======  ===================================  ================  ===============

* Electrical: 5 pins at slow in every mode, none at typical or fast:
  ``u_band_bank2.u_macro/A_BIST_DIN[8]`` slew 0.667 ns against 0.595 ns;
  ``wire32303/X`` 314.5 fF, ``place25276/X`` 313.8 fF,
  ``u_mbist.g_compare_512x32[3].u_compare.captured[14]_reg/Q`` 311.8 fF and
  ``place24904/X`` 302.7 fF against 300 fF (release run: 91 and 100 pins).
* DRC 0 markers on the kit's rules and its extra rules; LVS 11 of 11;
  ``antenna``, ``routing``, ``grid``, ``clocks`` (44 of 44), ``gatesim``
  (22 of 22), ``equiv``, ``rtl``, ``crossings``, ``mutants``, ``coverage``
  and ``goals`` (7 of 7) pass.
* Power at typical: sustained tracking 90.7 mW, IR drop 0.44% on VSS and
  0.33% on VDD; memory test 88.2 mW, 0.42% and 0.32% (release run: 101.9
  and 99.3 mW; the smaller clock buffers account for most of the
  difference).
* Own checks: shift through all 10 chains and the memory BIST on the final
  netlist pass, the four-state and TopMetal2 checks pass; the layout check
  passes every item but the three in ``signoff/pending``: utilization
  58.04%, ``u_band_bank7``'s capture distance 116.9 um and
  ``u_win_table1``'s advance 0.523 ns.
* The worst setup and recovery paths are in ``fourth_paths.txt``.
