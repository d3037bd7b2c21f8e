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

The seventh run ended at 58.2% against 56 ± 2%. Of its 1.161 mm² of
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
router calls. Three rounds missed the aim of 20 minutes a round.

The ``design_hold`` round also set the macros' clock feed buffers: every
macro is now 0.331 to 0.450 ns ahead of its capture registers at slow
(final database, extracted wires), against 0.507 to 0.529 ns at four band
banks in the seventh run.
