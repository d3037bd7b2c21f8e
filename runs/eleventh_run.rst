Eleventh run: release 1.3 attempt with the gated branches' trees
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of 72aeacb, with ``build/`` linked to an empty folder, on the
15-core machine, started at 16:32:47 with a tree-stage trial at 7 threads
beside it for its first 20 minutes and a CI run for 20 minutes after
that. Against the tenth run (``tenth_run.rst``), only the tree stage and
the ECO changed (``clock_gating.rst``, "Gated branches at the tree stage,
after the tenth run"):

* the tree stage estimates the gate feeds' wires before it sets the
  macros' clock targets (e1ccb86);
* each gated branch loses the root buffer below its gate's output
  buffer, its ``buf_8`` leaves take ``buf_2`` or ``buf_4``, and buffers
  between over short spans take ``buf_4`` (5b4726e, 72aeacb);
* gates hang on trunk nets of ``buf_8`` only, within 1,200 um, a tree
  net keeps 8 loads at most, and the ungated registers' mean is measured
  again in each trial (72aeacb);
* the ECO has a ``hold`` round after the first ``setup`` round, with
  work only where ``design_hold`` was dropped (5b4726e).

Figures are the flow's own view at the slow corner unless a line says
otherwise.

Synthesis to detailed routing
-----------------------------

================  ========================================================  ========
Stage             Figures (tenth run in brackets)                           Ended at
================  ========================================================  ========
synthesis         54,617 logic cells (54,617), 140 clock gates              16:34
global placement  142 read-net buffers removed (32, 32 and 78 on            16:41
                  ``u_band_bank3``, ``u_band_bank7``, ``u_kalman_cov``);
                  scan: 10 chains of 916 or 917 flops, 46 lockup latches,
                  hop 175.4 um
placement         65,104 cells (65,104), 56.3% (56.3%), setup −0.097 ns     16:45
                  (−0.097)
tree              70,171 cells (70,067), 58.3% (58.5%), setup +0.002 ns,    17:00
                  hold at fast +0.037 ns (+0.039); ``clk`` registers 1.93
                  to 2.66 ns (1.89 to 2.90); macros 0.36 to 0.45 ns ahead;
                  no pin over a limit
global route      setup −0.679 ns (−0.658), TNS −57.61 ns (−50.51),         17:03
                  overflow 0, 247 antenna diodes (285), hold at fast
                  +0.010 ns
detailed route    setup −0.406 ns (−0.153), TNS −6.30 ns (−1.76), hold at   17:33
                  fast −0.038 ns (−0.017), 147 pins over a limit (123),
                  282 diodes; ``clk`` registers 1.60 to 2.55 ns on the
                  extracted wires; macros 0.31 to 0.62 ns ahead
================  ========================================================  ========

The clock gates are those of the tenth run: 56 in the ``clk`` tree, behind
which 7,804 of the 8,408 ``clk`` registers sit (604 are ungated), and the
register file's 84 on ``axi_clk``; each enable is its registers' load
condition (specification, "Clock gating"). The cells that each stage
added are in ``added_cells_eleventh.rst`` (``make added-cells``): the tree
stage added 2,501 clock tree buffers (36,557 um2, 1.06 points of the core)
and 2,008 hold cells (32,790 um2, 0.95 points), and the ECO 97 hold cells
and 48 electrical repairs.

The placed database equals the tenth run's byte for byte (``cmp``), built
from fresh clones of two commits whose placement inputs are the same. The
tree-stage database equals byte for byte the trial of 72aeacb that ran
the tree stage at 7 threads on the tenth run's placed database, as the
repeatability record (``repeatability.rst``) leads one to expect. Detailed routing took 30
minutes (58 in the tenth run).

On the extracted wires the ``clk`` registers spread over 0.95 ns again,
against 0.73 ns estimated at the tree stage. Every gated group arrives
earlier than the tree stage estimated, the ungated registers by 0.21 ns,
and the more so the longer its gate's feed from the tap: 0.13 to 0.23 ns
for feeds under 500 um, 0.22 to 0.38 ns for feeds over 1,000 um (the
pixel ingress tail, the BIST compares 0 and 4, the window writer, band
bank 0 among them), a correlation of −0.76 over the 56 gates. The
placement estimate thus overestimates a clock feed's delay by about
0.16 ns per mm (least-squares slope), and the trials, which aim the long
feeds by it, leave their registers early once routed. The
figures come from the per-gate arrival groups of the tree-stage database
(estimated) and of the routed database with its extracted SPEF.

ECO
---

=====================  ==================================================  ============  =======
Round                  Figures after the round                             Kept          Minutes
=====================  ==================================================  ============  =======
``design_hold``        setup −0.432 ns, hold at fast +0.003 ns, 42 pins    dropped       19.6
                       over a limit
``setup``              setup −0.189 ns, hold at fast −0.038 ns, 143 pins   kept          7.3
``hold``               setup −0.189 ns, hold at fast +0.049 ns             kept          12.5
``electrical``         setup −0.161 ns, 2 pins                             kept          13.0
``electrical_again``   no change                                           dropped       5.6
``electrical_margin``  none within 10% of a limit                          kept          11.9
``electrical_last``    no change                                           dropped       5.2
``setup_last``         setup −0.133 ns                                     kept          7.0
``setup_paths``        setup −0.141 ns                                     dropped       7.6
=====================  ==================================================  ============  =======

The ECO took 89 minutes, every round within 20 (the tenth run's first two
took 32 and 21). ``design_hold`` was dropped although it mended hold and
105 pins, because routing had left setup at −0.406 ns, under the floor of
−0.3 ns that the hold and electrical rounds may reach, and the round cost
0.026 ns more. The macros' clock feeds therefore stayed as routed. The
``hold`` round, new in this run, then repaired the hold misses without
touching the feeds. The two pins left over a limit are ``clk`` trunk
nets (``clkbuf_1_1_1_clk``, ``clkbuf_1_0_1_clk``) whose fanout of 20 and 11
counts the antenna diodes that routing put on them; sign-off's
``electrical`` check, which sets diodes aside, passed.

Sign-off
--------

The GDS was written at 19:06 and the release sign-off, the views, the
memory-test power run and the own checks ended at 19:31. The whole ``make
signoff`` took 2 hours 58 minutes, under the 4 hours aimed at.

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 970 s
        fail slew/func/typ_1p20V_25C: 279.85 ps (at most 150), u_mbist.g_compare_512x32[3].u_compare.check_expected_reg/CLK; 29 of 9278 pins over
   FAIL  record       17 of 19 items passed, 0 s
        fail excepted_endpoints: 416, recorded as 412 (within 0.02)
        fail power_mw: 42.815, recorded as 91.159 (within 1.82)
   SIGNOFF FAIL ldt (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

The same slew item failed in ``shift``, ``capture`` and ``mbist``. Every
other check passed: ``slack`` 78 of 78, ``electrical`` 37 of 37, ``drc``,
``lvs``, ``gatesim``, ``equiv``, ``rtl``, ``mutants``, ``coverage``,
``power`` and ``ir`` among them.

Setup and hold WNS in ns (setup / hold):

=======  ===================  ===================  ===================
Mode     slow                 typical              fast
=======  ===================  ===================  ===================
func     +0.075 / +0.195      +2.407 / +0.110      +3.193 / +0.060
capture  +0.075 / +0.195      +2.407 / +0.110      +3.193 / +0.060
mbist    +0.075 / +0.195      +2.407 / +0.110      +3.193 / +0.060
shift    +4.373 / +0.195      +6.003 / +0.110      +6.293 / +0.060
=======  ===================  ===================  ===================

The worst setup path at slow runs from ``u_kalman_cov``'s read data to
``u_kalman_engine.write2_data[4]_reg`` (+0.075 ns); the worst hold path at
fast ends at ``scan_out[4]`` (+0.060 ns). Both are in
``eleventh_paths.txt``, cut by ``flow/paths_excerpt.py`` from this run's
sign-off. The gates' ``GATE`` and ``SCE`` pins carry Liberty setup and
hold checks against ``CLK``, so they count among the endpoints of
``slack``, which passed at every corner; their own worst slack was not
listed apart.

The slew failure is the tree stage's: the leaf sizing gave ``buf_4`` to
gated leaves whose nets span 300 to 970 um. ``u_mbist.g_compare_512x32[3]``
has a leaf driving its ``check_expected`` register 876 um away, at 0.42 ns
of slew at slow on the extracted wires, and the ``u_mbist.compare_64x64``
branch has nine ``buf_4`` leaves over 300 um. A leaf over 250 um now keeps
its ``buf_8`` (0a84907, not yet run). ``record`` compares with the
eighth and ninth runs' figures, which the gating moved (power from 91.2 to
42.8 mW); the record run of this database follows.

Record
------

``signoff run signoff/ldt.toml -D build=... --record --only`` with the 20
checks that give the recorded figures (``design``, ``bench``, ``size``,
``structure``, ``placement``, ``macros``, ``grid``, ``routing``,
``antenna``, ``power``, ``ir``, ``lvs``, ``corners``, ``parasitics``,
``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``,
``exceptions``) ran on this database from a clone of 72aeacb, beside the
release sign-off, from 19:09 to 19:41. It failed on ``clocks`` alone, as
the release run did, and renewed the 16 figures of ``runs/signoff.csv``:
among them power 42.8147 mW (91.1588 in the eighth run's record), setup
+0.075347 ns, hold +0.059957 ns, 54,634 synthesized cells and 416
excepted endpoints. The release sign-off was not run again against the
renewed record, since ``clocks`` fails on this database in any case.

Power
-----

The sign-off power check, sustained tracking at typical, read 42.8 mW
against 90.96 mW for release 1.2, with an IR drop of 0.18%; the
memory-test workload read 43.6 mW (88.44 mW) with 0.19%.
``power_table_eleventh.rst`` (``make power-table RUN=eleventh``) splits
it:

================================  ==========================  ==========================
Kind                              Release 1.2 (ninth run)     Eleventh run
================================  ==========================  ==========================
flops                             45.94 mW, 9,230             18.08 mW, 9,232
clock tree buffers                17.77 mW, 1,949             9.30 mW, 2,501
clock gates                       0.07 mW, 84                 0.22 mW, 140
macros                            17.86 mW                    8.14 mW
logic                             5.03 mW                     3.58 mW
buffers and delay cells           4.21 mW                     3.45 mW
total                             90.96 mW                    42.82 mW
================================  ==========================  ==========================

The clock tree draws 0.8 mW less than in the tenth run's routed database
(10.07 mW, 2,557 buffers), with 2,501 buffers and smaller leaves in the
gated branches.

Own checks
----------

``make own-checks`` failed on the layout check alone. The scan shift
through all 10 chains, the memory BIST on the final netlist with its two
planted faults, the four-state simulations of the RTL and the final
netlist, the TopMetal2 spacing and ``views_agree`` passed. The layout check
failed five items:

* utilization 58.4% (cells 1,168,305 um2, macros 847,688 um2, core
  3,452,818 um2), over the outline's 56 ± 2%;
* ``capture u_win_table0``: a buffer 53.7 um from its read pin toward
  the capture registers, against 50 um; on the placed database the
  farthest stood at 19.8 um, so a later stage moved or added it, which
  one was not traced;
* ``capture u_kalman_cov``: 253 buffers on its read nets, the branches
  toward the Kalman engine's logic reaching 1,016 um, and a buffer on
  ``A_DOUT[33]`` 159.1 um beyond its loads, against 50 um. The placed
  database fails the same item (225 buffers, 159.1 um beyond the loads,
  the layout check run on it after the release run): the removal at
  global placement takes the buffers toward the capture registers, not
  this detour on a branch toward the logic;
* clock advance of ``u_band_bank3`` 0.644 ns and of ``u_band_bank6``
  0.567 ns, over 0.5 ns, since ``design_hold`` was dropped.

The clock slew check measured nothing, since no SDC sets a clock-path
limit (as in every run).

ECO with the new floor, on a copy
---------------------------------

The ECO was run again, all nine rounds at 7 threads, on a copy of this
run's routed database with ``flow/eco.tcl`` at d39bf51, where the hold and
electrical rounds may give up 0.05 ns below the floor:

=====================  ==================================================  ============
Round                  Figures after the round                             Kept
=====================  ==================================================  ============
``design_hold``        setup −0.432 ns, hold at fast +0.003 ns, 42 pins    kept
``setup``              setup −0.222 ns                                     kept
``hold``               no miss                                             nothing to do
``electrical``         6 pins                                              kept
``electrical_again``   2 pins                                              kept
``electrical_margin``  none within 10%                                     kept
``electrical_last``    no change                                           dropped
``setup_last``         setup −0.159 ns                                     kept
``setup_paths``        setup −0.162 ns                                     dropped
=====================  ==================================================  ============

It took 78 minutes. The macros' feeds were set, but hold at fast stayed at
+0.003 ns, since the ``hold`` round worked only on a miss. The round now
works until hold reaches +0.03 ns at both corners (62a754b). Run once more
on that ECO's result with ``flow/eco.tcl`` at 62a754b, the ``hold`` round
took hold at fast from +0.003 to +0.051 ns and at slow from +0.150 to
+0.172 ns, with setup unchanged at −0.159 ns, and was kept (7 minutes).
Neither change has run from an empty ``build/``, and no sign-off ran on
these copies.

Times
-----

Synthesis to placement took 12 minutes, the tree stage 15, global route
3, detailed routing 30, the ECO 89, the GDS 3, and the sign-off with the
views, the memory-test power and the own checks 25: 2 hours 58 minutes
in one piece.
