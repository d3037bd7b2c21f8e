Seventeenth to nineteenth runs: exact accumulation in the Kalman engine
=======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of bbb27e8, with ``build/`` linked to an empty folder,
started at 02:28. bbb27e8 holds the Kalman engine's 96-bit accumulators,
which saturate to 64 bits only where a value leaves them (STA, EXT, NRM
and WPA), and maps the accumulate cone with the product's for half the
period in synthesis. Figures are the flow's own view at the slow corner
unless a line says otherwise.

Synthesis to detailed routing
-----------------------------

================  ========================================================  ========
Stage             Figures (sixteenth run in brackets)                       Ended at
================  ========================================================  ========
synthesis         56,311 logic cells (55,188)                               02:29
placement         66,758 cells, 56.7% (56.3%), setup +0.031 ns (+0.005)     02:37
tree              71,768 cells (70,824), 58.7% (58.4%), setup +0.001 ns     02:47
                  (+0.003), hold at fast +0.045 ns; ``clk`` registers
                  1.97 to 2.63 ns; 21 far buffers, 4 tree buffers moved
global route      setup −1.511 ns (−0.685), TNS −62.08 ns (−61.88), 284      02:50
                  diodes
detailed route    setup −0.577 ns (−0.869), TNS −13.77 ns (−15.16), hold    03:10
                  at fast −0.045 ns, 142 pins over a limit
================  ========================================================  ========

The 96 bits cost 64 accumulator and 16 addend flops and a wider adder.
At placement the accumulate had 0.22 ns of ideal-clock slack (0.14 ns in
the sixteenth run). Global route ended on the window writer, from
``first[37]`` to ``position[39]`` at −1.511 ns: its 40-bit adds had
mapped as ripple carries, and its registers spread over 600 um of the
column beside the window tables, so the carry chain crossed about 280 um
twice. Detailed routing ended on the same paths at −0.577 ns.

Eighteenth run, stopped in its ECO
----------------------------------

a70faa8 mapped the window writer's register cones with the Kalman adds
for half the period (5,338 gates to 4.22 ns in ABC's view, 56,152 logic
cells). Started from an empty ``build/`` at 02:59 beside the seventeenth
run, it took the window writer's paths from +0.04 to +0.81 ns at
placement, but global route ended at −1.879 ns (TNS −86.65 ns) and
detailed routing at −2.475 ns (TNS −53.84 ns), on the accumulate path
from ``target_acc`` through two nets of about 0.2 pF. The adder's cells
sat near ``u_kalman_cov`` at y 1,232 um and the accumulator registers at
y 940 um. The run was stopped in its first ECO round at 04:07, and
ede6f08 returned synthesis to bbb27e8's, so that the release run repeats
the seventeenth run's design.

ECO of the seventeenth run
--------------------------

=====================  =================================================  =======
Round                  Figures after the round                            Kept
=====================  =================================================  =======
``design_hold``        setup −0.650 ns, hold at slow −0.037 ns, at fast   dropped
                       −0.065 ns, 34 pins; 64 minutes, most of them in
                       the router
``setup``              setup −0.250 ns, 127 pins                          kept
``hold``               hold at fast +0.048 ns, 129 pins                   dropped
``electrical``         5 pins                                             kept
``electrical_margin``  setup −0.237 ns, 2 pins                            kept
=====================  =================================================  =======

The ``hold`` round mended hold at fast from −0.046 to +0.048 ns but was
dropped because it left 129 pins over a limit against the 127 before it,
although the electrical rounds after it exist to mend those. With
``design_hold`` dropped as well, no round was left to mend hold, and the
run was heading for sign-off with hold at fast near −0.046 ns. 5cdc9c8
lets the ``hold`` round add pins over a limit, as the first ``setup``
round may.

The machine stopped some time after 05:07, during the last rounds, and
ended the run; its final database was not written, so no sign-off figure of
the seventeenth run exists.

Nineteenth run
--------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a fresh clone of
ede6f08 with ``build/`` linked to an empty folder, started at 04:06. Its
checkout was fast-forwarded to 5cdc9c8 at 04:26, during global route;
5cdc9c8 changes ``flow/eco.tcl`` alone, which no stage before the ECO
reads. Its tree, global route and detailed route databases were
byte-identical (md5) to the seventeenth run's. Its ECO started at about
04:57 with the ``hold`` round's new rule, and the same stop of the
machine ended it in its first rounds.
