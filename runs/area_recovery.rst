Area recovery: short runs on the eighth run's placement
=======================================================

Release 1.1 ended at 58.3% of the core against 56 ± 2%. The eighth run's
added-cells table (``added_cells_eighth.rst``) put placement repair at 1.97
points, the clock trees at 0.86, hold delay cells at 0.73, the diodes
beside the macros at 0.39, the reset trees at 0.33 and the ``scan_en``
tree at 0.32. Each change below was run from the eighth run's
``placed.odb`` (or ``pdn.odb`` and ``stitch.odb`` where it changes
placement) through the tree stage and global route, in a build folder of
its own at 3 threads, beside the others. The figures are the flow's own
view at the slow corner, hold at fast.

Antenna diodes at the macros
----------------------------

The 2,501 diodes beside the macro pins and the gates that the macros drive
were placed for hardened blocks whose abstracts carry no antenna values.
The SRAM LEFs state a gate area and a ratio limit for every pin, so the
router's check sees them. On the eighth run's routed database with those
diodes deleted, ``check_antennas`` found 9 nets over their ratio, and the
kit's ``antenna.drc`` (KLayout, 3 threads, 44 minutes) found no marker on
the GDS streamed from it, as on the eighth run's own GDS. The diodes are
no longer placed, and the router's repair after global routing puts 284
where its check needs them (2,767 diodes in all before).

Tree-stage trials
-----------------

=====  ============================================  ===========  ========  ========  ============
Trial  Change                                        Utilization  Setup     Hold      Pins over
                                                     (tree)       (ns)      (ns)      a limit
=====  ============================================  ===========  ========  ========  ============
—      eighth run                                    57.75%       0.000     −0.020    0
A      no repair margin (20% before)                 57.73%       0.000     +0.050    10
B      A, sizing down before hold repair             57.56%       0.000     −0.056    6
D      A, ``sg13g2_buf_4`` above the clock leaves    stopped      —         —         —
F      A, a margin of a third on nets over 200 um    57.76%       0.000     −0.010    0
G      B and F, hold repair after both, a last       57.65%       0.000     +0.050    0
       repair after sizing (adopted)
=====  ============================================  ===========  ========  ========  ============

Without the blanket margin (A), the repair after hold repair added no cell
against 37 buffers and 79 larger cells before, but the sizing passes that
follow left 10 pins up to 0.11 ns over the transition limit. A last repair
after sizing mends them (G).

Sizing down off the critical paths (B, ``repair_timing -recover_power 100
-setup_margin 0.1``) resized 2,162 cells and gave back 0.17 points. It
broke 214 slews, which the repair after it mended with 121 buffers and 151
larger cells. Placed after hold repair, that repair took hold at fast to
−0.056 ns, so G repairs hold after every electrical repair.

The ``sg13g2_buf_4`` tree (D) saved 1,978 um² (0.06 points) of cell area
at the tree's summary, but the ``clk`` insertion delay at slow rose from
2.30 to 2.97 ns and ``u_band_bank4`` and ``u_band_bank6`` were left
0.284 ns ahead of their capture registers, under 0.3 ns. It was stopped.

The margin on long nets (F) found 228 slews and 26 capacitances within a
third of their limits on nets over 200 um, and mended them with 188
larger cells and 71 buffers, 0.04 points.

G ends the tree stage at 57.65%, 0.10 points under the eighth run, with
setup at 0.000 ns, hold at fast +0.050 ns and no pin over a limit. Its
global route has setup at −0.609 ns (TNS −57.18 ns) against −0.643 ns,
hold at fast +0.019 ns, overflow 0, and 70 pins over a limit on the route
estimate against 131 (``added_cells_tree_trial.rst``).

Placement buffers
-----------------

Timing-driven global placement keeps the buffers of its repair, 8,453
before scan stitching, chosen at overflows of 0.63 and 0.19. About 1,400
of them are over what the fanout limit needs. Two trials tried to place
them on the final placement instead:

* Global placement with ``-keep_resize_below_overflow 0`` (E) kept no
  buffer, but its placement failed scan stitching: chain 4 had hops of
  221 and 228 um, and ``flow/scan_order.py`` found no order within the
  limits.
* Removing the 8,540 placement buffers after stitching and repairing the
  final placement (H) inserted 8,385 buffers in 1,419 nets, 429 fewer,
  but legalizing them took setup to −10.304 ns (TNS −5,136 ns, 2,108
  endpoints). It was stopped.

Attempts on the utilization
---------------------------

Release 1.1's trial of sizing down on the routed database was the first
attempt. G with the diodes removed is the second, and it goes into release
1.2. The placement-buffer trials E and H are the third, and both failed
for reasons other than area. The projection from G is about 57.7% on the
final database, inside 56 ± 2% and over the 57.5% aimed at.
