Seventh run: closure before the ECO
===================================

The sixth run's pass (``sixth_run.rst``, 101f88e) came from a ``build/``
that held the fifth run's stages up to detailed routing. A rebuild of
69a063e from an empty ``build/`` (8 threads, nothing else running) did not
reproduce it:

================  ==========================================  ==========================
Stage             Rebuild at 69a063e                          Fifth run's stages, reused
================  ==========================================  ==========================
synthesis         53,975 cells                                53,975
placement         63,272 cells, 55.6%, setup +0.014 ns        the same
tree              66,883 cells, 57.2%, setup +0.003 ns,       57.1%, −0.006 ns, −0.015 ns
                  hold at fast +0.049 ns,
                  0 pins over a limit
global route      setup −1.424 ns, TNS −310.10 ns, 84 pins    −1.447 ns
detailed route    setup −2.020 ns, TNS −134.68 ns, 439 pins   −2.377 ns, 447 pins
ECO               ``design_hold`` and ``electrical`` stopped  every round kept
                  after 3,600 s and dropped; setup
                  −0.038 ns, 395 pins over a limit
================  ==========================================  ==========================

All figures in this record are the flow's own view at the slow corner
unless a line says otherwise.

Causes
------

The flow closed only in the ECO. Routing found 439 pins over a limit where
the tree stage saw none, and the worst 30 endpoints read 1.4 ns worse at
global route than by the placement estimate. Four causes were found.

* The wire estimate. On the sixth run's routed database the placement
  estimate read the worst 100 endpoints outside the reset and ``scan_en``
  paths 0.44 ns better on average than their extracted wires, and 15 of
  them within 0.2 ns. Metal5, which carries the long nets beside the supply
  straps, extracts at 0.200 fF/um against the platform's 0.086. The
  estimate was fitted again (specification, section "Wire estimate"): on
  the same database it then reads the same endpoints 0.002 ns worse on
  average, 88 of them within 0.2 ns.
* No data transition limit. Liberty's 2.507 ns was the only one, so a
  ``buf_1`` could drive 0.35 pF of reset net at 2.2 ns and pass every
  repair. Every mode's SDC now sets 1.2 ns (specification, section
  "Transition limit").
* The reset distribution. The core reset reached 8,381 ``RESET_B`` pins
  through about 1,380 placement buffers, eight in series on the worst
  recovery path. It is now a designed tree (``flow/reset_tree.tcl``,
  specification, section "Reset distribution").
* Nets that switch only in test. Synthesis folds the AXI reset's
  ``test_mode`` multiplexer into its loads, and one ``nand2_1`` drove 51
  loads at 2.47 ns. It was constant in the flow's view, which held
  ``test_mode`` at 0, so no repair saw it. The flow now leaves
  ``test_mode`` free, and times no path from it or the reset ports to the
  AXI4-Lite outputs, which exist only with ``test_mode`` free.

Two more changes came from the trial runs below. The flow timed
``scan_en`` against the core clock with 1 ns of input delay, 7.4 ns of a
path that has 24 ns in shift, and its paths were the worst after routing
(−2.34 ns); the flow now gives it its shift budget. At the tree stage,
hold buffers and legalization took 0.2 ns from the tightest paths after
setup repair; a sizing repair now follows hold repair, twice, each with
legalization.

The tree stage's differences between runs came from ``optimize_mirroring``
(``repeatability.rst``). The router's stall in the ECO follows each
antenna repair on a routed database (``eco_routing.rst``); it was not
removed, and a round that runs out of time now fails the stage.

Trial runs
----------

Each trial started from the stages of an earlier build whose inputs it
shared, and ran at 5 to 8 threads beside other work.

====================  ======================  ======================  ======================
Stage                 E1 (bf6c6b7)            E3 (620e10c)            tree only (1a4e692)
====================  ======================  ======================  ======================
change                estimate, 1.2 ns limit  and ``test_mode``,      and sizing after hold,
                                              reset trees, scan_en    on E3's placement
placement             64,461 cells, 56.1%,    64,410 cells, 56.1%,
                      +0.060 ns               −0.190 ns
tree                  57.7%, +0.040 ns,       57.8%, −0.356 ns,       57.8%, −0.138 ns
                      52 pins                 0 pins                  (TNS −0.34 ns)
global route          −0.576 ns, TNS −37.40,  −0.724 ns, TNS −48.00,
                      overflow 0              overflow 0, 193 pins
detailed route        (constraints changed    −0.240 ns, TNS −2.28,
                      while it ran)           318 pins, hold at fast
                                              +0.021 ns
====================  ======================  ======================  ======================

E1's tree stage missed the 52 loads of the test-only net, and its routed
database was timed under constraints that changed while it ran, so only
its wires were used: on that database the fitted estimate read the worst
100 endpoints outside the reset, ``scan_en`` and test paths 0.039 ns worse
on average than extraction, 92 of them within 0.2 ns.

E3 met the routed setup target before the ECO (−0.240 ns against −0.3 ns)
and missed the pin target (318 against fewer than 50). Of its 299 slew
misses, 277 were under 1.5 ns, a few tenths over the limit on nets that
the tree stage had repaired to 10% under it; the tree stage now repairs to
20% under. The fanout misses of its reset tree buffers (9 and 10 against
8) count antenna diodes, which sign-off sets aside. Its SPEF could not be
read for the reset tree's nets, which were named as their buffers; they
are now named apart.

On E3, the tree stage's placement estimate read the worst 100 routed
endpoints 0.062 ns better on average than their extracted wires, 91 of
them within 0.2 ns (tree-stage database against the routed one, same
constraints).

E3's ECO stage was run as a trial beside the release run, at 6 threads:

======================  ===================================================  =======
Round                   Figures after the round                              Time
======================  ===================================================  =======
``design_hold``         setup −0.200 ns, hold at fast +0.026 ns, 26 pins     30 min
                        over a limit (318 before), 821 nets routed again
``setup``               setup −0.012 ns (TNS −0.01 ns)                       11 min
``electrical``          0 pins over a limit, 5 within 10%                    18 min
``electrical_again``    nothing to repair                                    2 min
======================  ===================================================  =======

Release attempts
----------------

Each attempt was ``make signoff THREADS=8 SIGNOFF_ARGS="--release
--record"`` from a fresh clone with an empty ``build/``.

* 47c5c48, stopped at the tree stage: the stitched-design check, run on the
  same placement, failed on 64 cells whose centres global placement had left
  in macro halos (``_71230_`` beside ``u_band_bank5`` among them). Global
  placement now moves such cells just outside the halo, onto free ground
  (c97e075; 103 cells in the next run).
* c97e075, stopped in the ECO stage. Before the ECO the routed database met
  setup (+0.015 ns, TNS 0) with 165 pins over a limit and hold at fast
  −0.061 ns; synthesis to detailed routing took 64 minutes, 33 of them in
  detailed routing. The ``design_hold`` round took the pins to 9 and hold
  to +0.049 ns, but setup to −0.877 ns: its hold repair had put a 1.3 ns
  delay cell (``hold35355``, ``sg13g2_dlygate4sd3_1``) on ``test_mode``,
  which the flow left free, and the round was dropped. The flow now times
  no path from ``test_mode`` (4ffc421), which every mode holds constant.
* 4ffc421, stopped in the ECO stage and signed off for its figures (below).
  Synthesis to detailed routing took 54 minutes (synthesis 1, global
  placement 7, placement 5, tree 8, global route 4, detailed route 27).
  Before the ECO the routed database read setup −0.072 ns (TNS −0.11 ns),
  hold at fast −0.027 ns and 168 pins over a limit:

  ======================  ==============================================  =======
  Round                   Result                                          Time
  ======================  ==============================================  =======
  ``design_hold``         setup −0.255 ns, hold at fast +0.036 ns, 18     23 min
                          pins; dropped for the setup it cost
  ``setup``               setup +0.006 ns; kept                            9 min
  ``electrical``          12 pins, setup −0.057 ns; dropped for the       21 min
                          setup it cost
  ======================  ==============================================  =======

  With hold and 168 pins left unrepaired, the rest of the stage could not
  close either, and the run was stopped in ``electrical_again`` so that
  its database could be finished and signed off for its figures. The
  rounds' rule of acceptance was the cause: a round was dropped when it
  cost setup, although a setup round can size it back. The hold and
  electrical rounds may now take setup down to −0.3 ns, the target before
  the ECO, and a last setup round follows them (cfb80b1, 5795b44).

Sign-off of the seventh run
---------------------------

While the run was in detailed routing, its clone was moved from 4ffc421 to
1a02987, which removes the two rows of ``signoff/pending`` and changes
records only: under ``--release`` a row under which nothing fails fails
its check. No flow input differs between the two commits. After the run
was stopped, the database accepted after the ``setup`` round was copied to
``build/eco.odb`` and ``make signoff THREADS=8 SIGNOFF_ARGS=--release -o
build/eco.odb`` ran the final stage, the views, the sign-off, the
memory-test power run and the own checks on it. This is not a release
run: its ECO stage did not run to its end.

.. code-block:: text

   FAIL  electrical   13 of 37 items passed
         fail slew/func/slow_1p08V_125C: 142 pins over; worst u_band_bank3.stage_bist_din[9]_reg/SCE 2.159 ns (at most 1.2)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_band_bank3.u_macro/A_DOUT[31] 80.05 fF (at most 64)
         fail slew/func/typ_1p20V_25C: 20 pins over; worst u_band_bank2.u_macro/A_DIN[20] 0.809 ns (at most 0.476)
   FAIL  slack        74 of 78 items passed
         fail hold/func/fast_1p32V_m40C: -0.011907 ns (at least 0), table0_din[7]_reg/Q to u_win_table0.u_macro/A_DIN[7]
   FAIL  record       18 of 19 items passed
         fail excepted_endpoints: 416, recorded as 452 (within 0.02)
   SIGNOFF FAIL ldt (not signed off): 26 passed; failed: slack, electrical, record

Setup and hold WNS in ns (setup / hold):

=======  ===================  ===================  ===================
Mode     slow                 typical              fast
=======  ===================  ===================  ===================
func     +0.032 / +0.035      +2.475 / +0.012      +3.212 / −0.012
capture  +0.032 / +0.035      +2.475 / +0.012      +3.212 / −0.012
mbist    +0.032 / +0.035      +2.475 / +0.012      +3.212 / −0.012
shift    +5.635 / +0.035      +6.084 / +0.012      +6.337 / −0.012
=======  ===================  ===================  ===================

Recovery at slow is +3.511 ns in func, on the core reset tree
(``u_core_reset_sync.second_reg`` to
``u_mbist.g_compare_512x32[3].u_compare.captured[15]_reg``), against
+0.394 ns in the sixth run, and removal at slow +0.958 ns, set by the test
reset. ``drc`` (0 markers), ``lvs`` (11 of 11),
``routing``, ``antenna``, ``gatesim`` (22 of 22), ``clocks`` (44 of 44,
worst clock-pin slew 128.8 ps at typical), ``power`` (91.2 mW sustained
tracking), ``ir`` (0.44%), ``equiv``, ``rtl``, ``crossings``, ``sdc``,
``constrained``, ``exceptions``, ``mutants`` and ``coverage`` passed. The
memory-test power run gave 88.6 mW and 0.43%. The views were written and
``views_agree.py`` passed on them.

Own checks: the shift simulation through all 10 chains, the memory BIST
on the final netlist with and without a planted stuck bit, both
four-state simulations and TopMetal2 spacing passed. The layout check
failed on utilization (58.2%) and on the clock advance of ``u_band_bank2``,
``3``, ``5`` and ``6`` (0.507 to 0.529 ns against 0.5 ns at most); every
macro's capture registers stand within 68.5 um and the longest scan hop
is 176.2 um. No SDC sets a clock-path slew limit, so the clock slew script
measured nothing.

The hold miss, the electrical misses and the clock advance are what the
dropped ``design_hold`` and ``electrical`` rounds repair. A trial on a
copy of this run's routed database, with the first round allowed to cost
setup down to −0.3 ns, kept ``design_hold`` with the same figures as in
the run (setup −0.255 ns, hold at fast +0.036 ns, 18 pins). Its
``setup`` round, at 4 threads beside the sign-off, was still in the
router, in a phase that used one thread, 50 minutes after it began; the
rounds after it were not run. A run from an empty
``build/`` with the changed rules (5795b44) is the next step.

That run is ``eighth_run.rst``.
