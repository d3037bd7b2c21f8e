Eighth run: release 1.1 from an empty build/
============================================

``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"`` from a fresh
clone with ``build/`` linked to an empty folder, on the 15-core machine,
with one ECO trial beside it at 6 threads. All figures are the flow's own
view at the slow corner unless a line says otherwise.

Synthesis to detailed routing
-----------------------------

The run was started at 44aee0d, whose flow inputs are those of the
seventh run (4ffc421) by content; only the ECO script and the ECO round
limit changed after it. Every stage up to detailed routing gave the
seventh run's figures, and the routed database is the same to the byte
(``cmp`` of the two ``route.odb``), so a rebuild from an empty ``build/``
at 8 threads repeats itself up to the ECO on this machine.

=================  ==========================================  =======
Stage              Figures                                     Time
=================  ==========================================  =======
synthesis          53,975 cells                                2 min
global placement   and scan stitch: 10 chains, hop 175.4 um    9 min
placement          64,321 cells, 56.1%, setup +0.022 ns        6 min
tree               68,181 cells, 57.7%, setup 0.000 ns, hold   9 min
                   at fast −0.020 ns, 0 pins over a limit
global route       setup −0.643 ns, TNS −44.18 ns, overflow 0  4 min
detailed route     setup −0.072 ns, TNS −0.11 ns, hold at      28 min
                   fast −0.027 ns, 168 pins over a limit
=================  ==========================================  =======

Synthesis to detailed routing took 58 minutes (54 in the seventh run),
with the ECO trial and an area trial beside it.

ECO rules changed while the run was in the router
-------------------------------------------------

The ECO trial beside the run started from the seventh run's routed
database, which is this run's, with the rules of 44aee0d. Two findings
changed the ECO before this run reached it.

* Its ``setup`` round, after a kept ``design_hold`` round, spent 12.8
  minutes in one guides tiles worker of the router's first call, on one
  thread, and routed twice more after its antenna repairs. An earlier
  trial of the same round was still in the router after 50 minutes. With
  a round limit of 2,700 s, the stage could fail on router time alone.
  The limit is now 5,400 s (d2c5c78).
* Its ``setup`` round took setup from −0.255 to +0.006 ns, and the count
  of pins over a limit from 18 to 25: seven slews of 1.21 to 1.28 ns on
  nets whose loads the sizing made larger. The round was dropped for the
  added pins, although four electrical rounds follow it. The first setup
  round may now add pins over a limit, and the last one, which no
  electrical round follows, mends the pins that its sizing pushes over a
  limit in the same round (b121134).

The run was stopped twice at the start of its ECO stage, and its clone
was moved to each new commit. ``make`` then redid only the ECO stage and
what follows it: the stamps of the earlier stages hash their inputs'
content, which did not change.

Utilization
-----------

The eighth run ends at 58.3% against 56 ± 2% (58.2% in the seventh run).
Of the seventh run's 1.161 mm² of
cells (the database after its ``setup`` round), buffers take 3.38 points
of the core (12,303 cells, clock and reset trees among them), hold delay
cells 0.72 points (1,533 ``dlygate4sd3_1``) and antenna diodes 0.44
points (2,791).

A trial on that database ran ``repair_timing -recover_power 100
-setup_margin 0.1``, which downsizes cells off the critical paths, with
registers, latches and clock gates held as in the ECO. In 173 s it
resized 2,119 cells and took the cell area from 1,161,443 to
1,155,423 um², 0.17 points of the core, with setup unchanged (+0.006 to
+0.005 ns), but the count of pins over a limit rose from 168 to 991. It
was not adopted: its gain is a tenth of what the check needs once the
ECO's repairs are in, and the pins it breaks would need the buffers back.

ECO
---

The ECO stage ran from the routed database at b121134, at 8 threads. The
ECO trial ran beside it for its first 34 minutes, and a CI run at low
priority for 18 minutes of its ``setup`` round. Its rounds, as
``build/reports/eco_rounds.txt`` gives them:

======================  ===================================================  =======
Round                   Figures after the round                              Time
======================  ===================================================  =======
``design_hold``         setup −0.255 ns (TNS −0.77 ns), hold at fast         26 min
                        +0.036 ns, 18 pins over a limit (168 before); kept
``setup``               setup +0.006 ns, 25 pins; kept                       35 min
``electrical``          setup +0.005 ns, 0 pins, 6 within 10%; kept          18 min
``electrical_again``    nothing to repair                                    1 min
``electrical_margin``   1 pin over a limit, 1 within 10%; dropped for the    8 min
                        added pin
``electrical_last``     nothing to repair                                    1 min
``setup_last``          nothing to repair (setup +0.005 ns)                  1 min
======================  ===================================================  =======

The stage took 91 minutes, and no round came near the 5,400 s limit. The
``design_hold`` round's figures are those of both trials on the same
database, and its ``setup`` round took 35 minutes, as in the trial (30 to
34 minutes): the guides tiles worker of its first router call ran alone
for about 13 minutes, and the two antenna repairs after it cost two more
router calls. Two rounds missed the aim of 20 minutes a round.

The ``design_hold`` round also set the macros' clock feed buffers: every
macro is now 0.331 to 0.450 ns ahead of its capture registers at slow
(final database, extracted wires), against 0.507 to 0.529 ns at four band
banks in the seventh run.

Record and release sign-off
---------------------------

``make signoff`` at b121134 built the GDS 4 minutes after the ECO, and its
own checks, views and memory-test power run passed, but its sign-off run
stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command takes ``--record`` only in a run without
``--release``. A run of its own on the same database, ``signoff run
signoff/ldt.toml -j 8 -D build=build --record`` (now ``make
signoff-record``), took 73 minutes, 4,391 s of it in DRC with the kit's
extra rules, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4391 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` was committed (214684f), the clone was moved to
that commit, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran the
views, the release sign-off, the memory-test power run and the own checks
again on the same database; no stage was rebuilt.

The release sign-off took 22 minutes, with the views, the memory-test
power run and the own checks beside it:

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup and hold WNS in ns (setup / hold):

=======  ===================  ===================  ===================
Mode     slow                 typical              fast
=======  ===================  ===================  ===================
func     +0.151 / +0.192      +2.475 / +0.108      +3.212 / +0.051
capture  +0.151 / +0.192      +2.475 / +0.108      +3.212 / +0.051
mbist    +0.151 / +0.192      +2.475 / +0.108      +3.212 / +0.051
shift    +5.635 / +0.192      +6.083 / +0.108      +6.337 / +0.051
=======  ===================  ===================  ===================

The worst setup path at slow runs from ``u_band_bank3``'s ``A_DOUT[21]``
to its compare register (+0.151 ns); the flow's last reading of setup,
+0.005 ns, was 0.146 ns below sign-off's. Hold at fast is set by
``u_kalman_cov``'s ``A_BIST_DIN[0]`` (+0.051 ns). Recovery is +3.622 ns at
slow, on the core reset tree (``u_core_reset_sync.second_reg`` to
``u_mbist.g_compare_512x32[3].u_compare.captured[15]_reg``), and +6.694 ns
at fast; removal is +0.966 ns at slow and +0.322 ns at fast, set by the
test reset. Both paths, and the worst hold path at fast, are in
``eighth_paths.txt``, cut from sign-off's reports by
``flow/paths_excerpt.py``.

No pin is over a limit. The nearest at slow are ``u_band_bank2``'s
``A_BIST_ADDR[0]`` at 0.566 ns against the macro's 0.5952 ns and
``u_band_bank3``'s ``A_DOUT[14]`` at 54.1 fF against 64 fF. The worst
clock-pin slew is 134.2 ps at typical against 150 ps. DRC found 0
markers (the ``--release`` run leaves out the kit's extra rules, which the
record run ran), LVS 11 of 11; sustained tracking takes 91.2 mW at
typical with at most 0.44% of drop, and the memory test on all macros
88.6 mW with 0.43%.

Own checks: the shift simulation through all 10 chains, the memory BIST
on the final netlist with and without a planted stuck bit, both
four-state simulations and TopMetal2 spacing pass. The layout check passes
on every item but utilization, 58.3% against 56 ± 2%, listed in
``signoff/pending``: every macro's capture registers stand within 68.5 um,
the macros are 0.331 to 0.450 ns ahead of them at slow, and the longest
scan hop is 176.2 um. The views were written and ``views_agree.py`` passed
on them. No SDC sets a clock-path slew limit, so the clock slew script
measured nothing.

The clone was then moved to 42c4aeb, which changes only records and
documents, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` was run
once more on the same database, again in 22 minutes, with no stage
rebuilt: SIGNOFF PASS, 29 passed, with the same figures in every mode and
corner, and the own checks as before. ``.ci/run`` passed from a fresh clone
of 42c4aeb in 13 minutes.

Times
-----

================================  ==========
Part                              Time
================================  ==========
synthesis to detailed routing     58 min
ECO, seven rounds                 91 min
fill and GDS                      4 min
release sign-off, with the views  22 min
================================  ==========

The parts come to 2 hours 55 minutes, within the 4.5 hours aimed at for a
whole ``make signoff`` at 8 threads. The run itself was not timed in one
piece: it was stopped twice at the start of its ECO stage (16 minutes
lost), and the record run of 73 minutes came between its GDS and its
release sign-off.

Weaknesses
----------

* The flow's setup at slow read 0.146 ns below sign-off's on the final
  database, so the ECO's setup rounds work to a stricter figure than
  sign-off's and may add cells that sign-off would not need.
* The ``electrical_margin`` round was dropped for one added pin, so six
  pins stay within 10% of a limit in the flow's view; sign-off reads the
  nearest at 95% of its limit.
* Rounds are still judged by counts of pins, not by which pins, and the
  first setup round is allowed any count, on the grounds that electrical
  rounds follow it.
* Two rounds took 26 and 35 minutes against the aim of 20 minutes; the
  router's guides tiles worker and the antenna rounds set their time.
* The routed database before the ECO has 168 pins over a limit against
  the aim of fewer than 50.
