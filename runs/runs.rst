Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.26 ns setup uncertainty. Placed runs
have ideal clocks and placement-estimated parasitics, and hold at placement
is before any hold repair. Routed runs give the sign-off run's figures.
Figures that rest on the SRAM Liberty are the kit's typical-flow figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - first synthesis
     - c9e70a6
     - synthesis
     - 71,921
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.047 mm² of logic
   * - sized synthesis, ``SCORER_LANES`` 16
     - 2ef6b67
     - synthesis
     - 51,706
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.790 mm² of logic
   * - trial placement, die 2,400 x 1,200 um
     - scripts before 2a356ab
     - detailed placement
     - 61,323
     - −3.775
     - −239.6
     - −0.531
     - not routed
     - not routed
     - 67.9% utilization
   * - placement, die 2,640 x 1,320 um
     - 2a356ab
     - detailed placement
     - 61,689
     - −3.880
     - −301.7
     - −0.526
     - not routed
     - not routed
     - 55.9% utilization

   * - placement after the ABC script and setup repair fixes
     - be6c484
     - detailed placement
     - 61,774
     - −0.240
     - −3.10
     - −0.53
     - not routed
     - not routed
     - 56.1% utilization

   * - placement with the scorer's down-sweep registered
     - 8965d0d
     - detailed placement
     - 62,398
     - +0.049
     - 0.0
     - −0.532
     - not routed
     - not routed
     - 56.8% utilization

   * - first routed run, macro under the north row
     - 5c9f8ef
     - detailed routing, sign-off
     - 66,671
     - −1.913
     - −19.8
     - met
     - 0
     - 32 markers
     - 59.1% utilization

   * - covariance macro on the north edge, die 2,706 x 1,353 um
     - after bd75dcf
     - global route
     - 66,612
     - −2.883
     - −795.6
     - +0.155
     - 0
     - not routed
     - 56.1% utilization

   * - release run, ``make signoff`` from a clean checkout
     - 3778f8c
     - sign-off
     - 63,272 placed, 71,002 routed
     - −0.283 (recovery −0.585)
     - −1.10 (recovery −6.66)
     - +0.065
     - 0
     - 0 markers
     - 58.7% utilization

   * - tree with a ``buf_4`` trunk, on the fourth run's placement (not kept)
     - 076d12b with ``-tree_buf sg13g2_buf_4``
     - tree
     - 68,384
     - −0.043 (estimate)
     - −0.15
     - +0.042 at fast
     - n/a
     - n/a
     - 57.5% utilization, ``clk`` latency 2.77 ns

   * - ECO ``setup`` round with buffering, on a copy of the fourth run's
       ``setup`` round output (not kept)
     - c6d7bcb, ``repair_timing`` without ``-skip_buffering``
     - ECO round
     - n/a
     - −0.095 (flow's extraction)
     - −0.43
     - +0.023 at fast
     - n/a
     - 0 markers
     - n/a

   * - fourth run, ``make signoff`` from a clean checkout (``--release``
       from b086e11: FAIL on ``electrical`` alone)
     - c6d7bcb
     - sign-off
     - 63,272 placed, 71,532 routed
     - +0.157 (recovery +0.299)
     - 0
     - +0.048
     - 0
     - 0 markers
     - 58.04% utilization
   * - fifth run, ``make signoff`` from a clean checkout: FAIL on
       ``clocks`` (8 clock pins at typical) and ``electrical`` (one pin)
     - 7b0203c
     - sign-off
     - 63,272 placed, 70,222 routed
     - +0.064
     - 0
     - +0.049
     - 0
     - 0 markers
     - 57.8% utilization
   * - fifth run's ECO rerun, ``make signoff`` with the fifth run's stages
       to detailed routing: FAIL on ``clocks`` (the same 8 pins);
       ``electrical`` met, failing only on its emptied pending row
     - d366986
     - sign-off
     - 63,272 placed, 70,223 routed
     - +0.060
     - 0
     - +0.049
     - 0
     - 0 markers
     - 57.8% utilization
   * - sixth run, ``make signoff`` with ``--release`` and the fifth run's
       stages to detailed routing, registers out of the ECO's choice: FAIL
       on ``electrical`` alone (one macro input's slew at slow)
     - bdeda67
     - sign-off
     - 63,272 placed, 70,287 routed
     - +0.053
     - 0
     - +0.029
     - 0
     - 0 markers
     - 57.8% utilization
   * - sixth run again, with a last electrical round: **SIGNOFF PASS**
       with ``--release``
     - 101f88e
     - sign-off
     - 63,272 placed, 70,294 routed
     - +0.053
     - 0
     - +0.029
     - 0
     - 0 markers
     - 57.8% utilization
   * - rebuild of 69a063e from an empty ``build/``: ECO rounds dropped
       after an hour in the router (flow's view)
     - 69a063e
     - ECO
     - 63,272 placed
     - −2.020 before the ECO, −0.038 after
     - −134.68 before the ECO
     - n/a
     - 0
     - n/a
     - 439 pins over a limit before the ECO, 395 after
   * - trial E1: wire estimate fitted, 1.2 ns transition limit (flow's view)
     - bf6c6b7
     - global route
     - 64,461 placed
     - −0.576
     - −37.40
     - n/a
     - 0
     - n/a
     - 57.7% at the tree stage
   * - trial E3: and ``test_mode`` free, reset trees, ``scan_en`` budget
       (flow's view, before the ECO)
     - 620e10c
     - detailed route
     - 64,410 placed
     - −0.240
     - −2.28
     - +0.021
     - 0
     - 0 markers
     - 318 pins over a limit; 58.2% with diodes
   * - release attempt at c97e075, stopped in the ECO (flow's view, before
       the ECO)
     - c97e075
     - detailed route
     - 64,405 placed
     - +0.015
     - 0
     - −0.061
     - 0
     - 0 markers
     - 165 pins over a limit
   * - seventh run from an empty ``build/``, ECO stopped after its
       ``setup`` round, signed off with ``--release`` for its figures:
       FAIL on ``slack`` (hold at fast), ``electrical`` and ``record``
     - 4ffc421
     - sign-off
     - 64,321 placed, 70,972 routed
     - +0.032
     - 0
     - −0.012 at fast
     - 0
     - 0 markers
     - 58.2% utilization; 142 pins over a limit
   * - eighth run from an empty ``build/``, ECO rounds of b121134:
       **SIGNOFF PASS** with ``--release`` (release 1.1)
     - 214684f
     - sign-off
     - 64,321 placed, 71,180 routed
     - +0.151
     - 0
     - +0.051 at fast
     - 0
     - 0 markers
     - 58.3% utilization
   * - ninth run from an empty ``build/`` with the area recovery, the
       ECO's last round run by hand: FAIL on ``slack`` (−0.027 ns), then
       on ``record`` alone (release 1.2, ``ninth_run.rst``)
     - ff5592f
     - sign-off
     - 64,321 placed, 68,789 routed
     - +0.054
     - 0
     - +0.061 at fast
     - 0
     - 0 markers
     - 57.8% utilization
   * - tenth run from an empty ``build/`` with 56 clock gates and the
       band reads cut to the window: stopped after two ECO rounds, hold
       at fast unrepaired; sign-off power on its routed database 43.5 mW
       (``tenth_run.rst``)
     - 2ae0221
     - ECO
     - 65,104 placed, 70,067 after the tree stage
     - +0.002
     - 0
     - −0.017 at fast
     - 0
     - n/a
     - 58.5% utilization at the tree stage
   * - tree stage alone on the tenth run's placement, four trials of the
       gated branches' trees and feeds (``clock_gating.rst``)
     - e1ccb86 to 72aeacb
     - tree
     - 70,171 after the tree stage at 72aeacb
     - +0.002
     - 0
     - +0.037 at fast
     - n/a
     - n/a
     - 58.3% utilization at the tree stage
   * - eleventh run from an empty ``build/`` in one piece (release 1.3
       attempt, 2 h 58 min): SIGNOFF FAIL on ``clocks`` (29 clock pins over
       150 ps at typical) and ``record``; own layout check failed on
       utilization, read-net buffers and two macros' advance; power
       42.8 mW (``eleventh_run.rst``)
     - 72aeacb
     - sign-off
     - 65,104 placed, 70,605 routed
     - +0.075
     - 0
     - +0.060 at fast
     - 0
     - 0 markers
     - 58.4% utilization
   * - run of 06b985d from an empty ``build/``, beside the twelfth run:
       stopped in the ECO's ``setup`` round by RSZ-0074 at the first
       buffer removal (``twelfth_run.rst``)
     - 06b985d
     - ECO
     - 65,104 placed, 70,218 after the tree stage
     - −0.708 routed, −0.490 after ``design_hold``
     - −8.56 routed
     - −0.025 at fast, routed
     - 0
     - n/a
     - 58.3% utilization at the tree stage
   * - twelfth run from an empty ``build/`` in one piece (1 h 55 min),
       clock wire estimate refitted: SIGNOFF FAIL on ``clocks`` (3 clock
       pins of a BIST compare at 155.66 ps at typical); ``record``
       passed; own layout check failed on ``u_kalman_cov``'s read net and
       two macros' advance; power 42.7 mW (``twelfth_run.rst``)
     - 660d1a2
     - sign-off
     - 65,104 placed, 70,252 routed
     - +0.112
     - 0
     - +0.062 at fast
     - 0
     - 0 markers
     - 58.2% utilization
   * - thirteenth run from an empty ``build/`` in one piece (1 h 57 min),
       the ECO sizing without buffer removal and ``design_hold`` kept:
       SIGNOFF FAIL on ``clocks`` (the same 3 clock pins, 160.2 ps); own
       layout check failed on ``u_kalman_cov``'s read net and
       ``u_win_table0``'s advance; power 42.7 mW (``thirteenth_run.rst``)
     - 6565068
     - sign-off
     - 65,104 placed, 70,290 routed
     - +0.061
     - 0
     - +0.060 at fast
     - 0
     - 0 markers
     - 58.2% utilization
   * - fourteenth run from an empty ``build/`` in one piece (2 h 14 min),
       far registers on buffers of their own: SIGNOFF FAIL on ``clocks``
       (one clock pin of the window writer at 150.81 ps); own layout check
       failed on ``u_kalman_cov``'s read net and three macros' advance;
       power 42.8 mW; record renewed (``fourteenth_run.rst``)
     - b7415b7
     - sign-off
     - 65,104 placed, 70,419 routed
     - +0.113
     - 0
     - +0.062 at fast
     - 0
     - 0 markers
     - 58.3% utilization
   * - run of 17c3232 from an empty ``build/``, far registers at 350 um
       on any tree net: stopped at the start of its ECO
       (``fourteenth_run.rst``)
     - 17c3232
     - detailed route
     - 65,104 placed, 69,913 after the tree stage
     - −0.278 routed
     - −6.97 routed
     - −0.012 at fast, routed
     - 0
     - n/a
     - 58.2% utilization at the tree stage
   * - fifteenth run from an empty ``build/`` in one piece (2 h 29 min),
       five faults at the ports mended: SIGNOFF FAIL on ``slack`` (the
       Kalman product's carry-propagate add, −0.129 ns) and ``record``;
       ``clocks`` passed at 145.2 ps (``fifteenth_run.rst``)
     - 2798b02
     - sign-off
     - 65,132 placed, 70,438 routed
     - −0.129
     - −0.13
     - +0.062 at fast
     - 0
     - 0 markers
     - 58.3% utilization
   * - sixteenth run from an empty ``build/`` in one piece (2 h 24 min),
       the Kalman product mapped for half the period, far-only tree
       buffers moved: SIGNOFF PASS, 29 passed; own checks failed on one
       memory BIST netlist run, a ``u_win_table0`` read-net buffer and
       ``u_kalman_cov``'s clock advance; power 43.2 mW; record renewed
       (``sixteenth_run.rst``)
     - 4b342b7
     - sign-off
     - 65,674 placed, 71,475 routed
     - +0.092
     - 0
     - +0.064 at fast
     - 0
     - 0 markers
     - 58.6% utilization

Records
-------

* ``sizing.rst``: cell count at first synthesis and the choice of
  ``SCORER_LANES``.
* ``placement.rst``: from −3.88 ns to −0.24 ns at placement.
* ``mutants.rst``: the mutation run and its survivors.
* ``routing.rst``: the first routed run, its sign-off and the outline
  proposal.
* ``covariance.rst``: the covariance macro on the north edge against an
  upright place at the east edge, compared at global route.
* ``closure.rst``: the release run on the fixed outline, its fixes, ECO
  rounds and sign-off.
* ``release_paths.txt``: the release run's worst setup and recovery paths.
* ``fourth_run.rst``: the fourth run, with the flow's parasitics read as
  sign-off reads them, electrical repair at each cause, and its sign-off.
* ``fourth_paths.txt``: the fourth run's worst setup and recovery paths.
* ``fifth_run.rst``: the fifth run, with shared tie cells and registers
  held in the ECO, its sign-off, and the rerun of its ECO stage.
* ``fifth_paths.txt``: the worst setup and recovery paths of the fifth
  run's ECO rerun.
* ``sixth_run.rst``: registers kept out of the ECO's choice, a last
  electrical round, and the sign-off that passed.
* ``sixth_paths.txt``: the worst setup and recovery paths of the run that
  passed.
* ``repeatability.rst``: the tree stage and global route run twice at 8
  threads from one placed database, which gave the same databases to the
  byte, and the earlier pinning of ``optimize_mirroring``.
* ``eco_routing.rst``: the ECO rounds' router time and the stall after
  antenna repair.
* ``seventh_run.rst``: closure before the ECO from an empty ``build/``,
  its trial runs and release attempts.
* ``eighth_run.rst``: release 1.1, from an empty ``build/`` to SIGNOFF
  PASS with ``--release``, its ECO rounds and the record run.
* ``added_cells_eighth.rst``: the cells that each stage of the eighth run
  added, by kind, generated by ``flow/added_cells.py``.
* ``hold_classes_eighth.rst``: the eighth run's hold endpoints at fast
  without delay cells, by class, generated by ``flow/hold_classes.tcl``.
* ``estimate_ratio_eighth.rst``: routed against estimated slew by net
  length on the eighth run's routed database, generated by
  ``flow/estimate_ratio.tcl``.
* ``area_recovery.rst``: the short runs on the eighth run's placement that
  chose the area recovery, and the antenna check without the diodes beside
  the macros.
* ``added_cells_tree_trial.rst``: the added cells of the adopted trial
  through global route.
* ``ninth_run.rst``: release 1.2, the area recovery from an empty
  ``build/``, its ECO rounds, the last round added after the first
  sign-off, and the release sign-off.
* ``added_cells_ninth.rst``: the cells that each stage of the ninth run
  added, by kind.
* ``clock_gating.rst``: the power report that led to the clock gating, the
  RTL changes by unit, their checks, and the trees built with the gates.
* ``power_table_release12.rst`` and ``power_table_tenth.rst``: power by
  kind of cell and by unit for release 1.2 and for the tenth run's routed
  database, generated by ``flow/power_table.py``.
* ``hold_classes_tree_72aeacb.rst`` and ``hold_classes_tree_ninth.rst``:
  the hold endpoints at fast without delay cells after the tree stage at
  72aeacb on the tenth run's placement and of the ninth run, by class,
  generated by ``flow/hold_classes.tcl``.
* ``eleventh_run.rst``: the release 1.3 attempt at 72aeacb from an empty
  ``build/``, its stages, ECO rounds, sign-off, power and own checks, and
  the ECO run again on a copy with the new floor.
* ``power_table_eleventh.rst``, ``added_cells_eleventh.rst`` and
  ``eleventh_paths.txt``: its power by kind and unit, the cells that each
  stage added, and its worst sign-off paths, generated by
  ``flow/power_table.py``, ``flow/added_cells.py`` and
  ``flow/paths_excerpt.py``; ``layout_eleventh.png`` its layout, drawn by
  ``flow/layout_picture.py``.
* ``tenth_run.rst``: the release 1.3 run with the clock gates, its stages,
  the ECO rounds that ran, and the power of its routed database.
* ``twelfth_run.rst``: the run of 660d1a2 with the clock wire estimate
  refitted and the run of 06b985d beside it, their stages, the ECO error
  of the latter, the former's ECO rounds, sign-off, power and own checks.
* ``power_table_twelfth.rst`` and ``added_cells_twelfth.rst``: its power
  by kind and unit and the cells that each stage added, generated by
  ``flow/power_table.py`` and ``flow/added_cells.py``.
* ``thirteenth_run.rst`` and ``power_table_thirteenth.rst``: the run of
  6565068, whose ECO sizes without buffer removal, its ECO rounds,
  sign-off and own checks, and its power by kind and unit.
* ``fourteenth_run.rst``: the run of b7415b7 with far registers on
  buffers of their own, its stages, ECO rounds, sign-off, record, power
  and own checks.
* ``power_table_fourteenth.rst``, ``added_cells_fourteenth.rst`` and
  ``fourteenth_paths.txt``: its power by kind and unit, the cells that
  each stage added, and its worst sign-off paths, generated by
  ``flow/power_table.py``, ``flow/added_cells.py`` and
  ``flow/paths_excerpt.py``; ``layout_fourteenth.png`` its layout, drawn
  by ``flow/layout_picture.py``.
* ``fifteenth_run.rst``: the run of 2798b02 with the five faults at the
  ports mended, its stages, ECO rounds and sign-off.
* ``sixteenth_run.rst``: the run of 4b342b7 that signed off release 1.3,
  its stages, ECO rounds, sign-off, record and own checks.
* ``power_table_sixteenth.rst`` and ``sixteenth_paths.txt``: its power by
  kind and unit and its worst sign-off paths, generated by
  ``flow/power_table.py`` and ``flow/paths_excerpt.py``;
  ``layout_sixteenth.png`` its layout, drawn by ``flow/layout_picture.py``.
* ``seventeenth_run.rst``: the runs of bbb27e8, a70faa8 and ede6f08 with
  exact accumulation in the Kalman engine, ended by a stop of the machine
  or stopped, their stages and the ECO rounds that ran.
* ``twentieth_run.rst``: the runs of 5cdc9c8, their ECO and sign-off, the
  two new ECO rounds and the release 1.4 database with its sign-off and
  own checks.
* ``power_table_twentieth.rst`` and ``twentieth_paths.txt``: that
  database's power by kind and unit and its worst sign-off paths,
  generated by ``flow/power_table.py`` and ``flow/paths_excerpt.py``;
  ``layout_twentieth.png`` its layout, drawn by ``flow/layout_picture.py``.
* ``twentysecond_run.rst``: the runs of 8d99a28, 43d3c52 and e612828
  with antenna diodes beside the macros' pins, the strict antenna check
  on their layouts, and the ECO of e877668 that keeps the diodes in
  place; ``layout_twentyfourth.png`` the twenty-fourth run's layout,
  drawn by ``flow/layout_picture.py``.
* ``twentyfifth_run.rst``: the run of 448743e with the ECO of 1425a3f,
  b181389 and 764fee0, which routes again the nets under moved cells and
  the nets that a round leaves open, and gives far clock registers a
  driver near them; not finished. ``twentyfifth_eco_rest.sh``: the
  commands that ran its ECO from the ``electrical`` round on by hand.
* ``twentysixth_run.rst``: the run of bc2aaf0 from an empty build through
  the ECO, with the final stage and sign-off of 8ffc9de, which gives a net
  that bears an instance's name a name of its own: release 1.5, its ECO
  rounds, sign-off, record, antenna check and own checks, and the trace of
  the extraction's unjoined wire end. ``twentysixth_wire_dump.tcl`` and
  ``twentysixth_stub_split.tcl``: the diagnostics of that trace;
  ``twentysixth_typ_slew.tcl``: its typical-corner read of clock-pin
  slews;
  ``layout_twentysixth.png`` its layout, drawn by
  ``flow/layout_picture.py``.
