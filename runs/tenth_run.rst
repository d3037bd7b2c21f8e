Tenth run: release 1.3 with clock gating
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one piece from a
fresh clone of 2ae0221, with ``build/`` linked to an empty folder, on the
15-core machine, started at 11:56 with a CI run beside it for its first 12
minutes. The RTL gates the registers that hold with 56 clock gates in the
``clk`` tree and no longer reads band words beyond the window's end plus
16 columns (``clock_gating.rst``). The flow removes the read-net buffers
that global placement left far from the macros, places each gate by its
registers and enable, and at the tree stage feeds each gate from a
measured tap with a buffer at its output. An earlier attempt at de4c964
was stopped in detailed routing, its tree being 1.56 ns wide and its
tree stage at 58.9% (``clock_gating.rst``). All figures are the flow's own
view at the slow corner unless a line says otherwise.

Synthesis to detailed routing
-----------------------------

=================  ====================================================  =======
Stage              Figures (ninth run in brackets)                       Time
=================  ====================================================  =======
synthesis          54,617 logic cells (53,975), 140 clock gates (84)     2 min
global placement   142 read-net buffers removed; scan stitching: 10      9 min
                   chains of 916 or 917 flops, 46 lockup latches (30),
                   hop 175.4 um
placement          65,104 cells (64,321), 56.3% (56.1%), setup           3 min
                   −0.097 ns (+0.022)
tree               70,067 cells (68,313), 58.5% (57.65%), setup          20 min
                   +0.004 ns, hold at fast +0.039 ns (+0.050); ``clk``
                   registers 1.89 to 2.90 ns (2.06 to 2.42)
global route       setup −0.658 ns (−0.609), TNS −50.51 ns (−57.18),     5 min
                   overflow 0, 285 antenna diodes (284)
detailed route     setup −0.153 ns (−0.359), TNS −1.76 ns (−5.25), hold  58 min
                   at fast −0.017 ns (+0.024), 123 pins over a limit
                   (123)
=================  ====================================================  =======

The lockup latches follow the rule of the specification, one wherever a
chain passes between ``clk`` and ``axi_clk`` flops; the placement-ordered
chains now cross 46 times. The tree stage's 1.0 ns of ``clk`` spread comes
from gated branches that no tap brought to the ungated registers' mean:
the column summer's partial sums (+0.57 ns), the pixel ingress beats, the
Kalman engine's register file and the window writer (about +0.5 ns). Hold
repair at the tree stage added cells for them, and the stage reached
58.5%, 0.85 points over the ninth run.

ECO
---

======================  ===================================================  =======
Round                   Figures after the round                              Time
======================  ===================================================  =======
``design_hold``         setup −0.394 ns (TNS −10.74 ns), hold at slow        32 min
                        −0.153 ns and at fast −0.049 ns, 41 pins over a
                        limit; dropped
``setup``               setup +0.002 ns, hold at fast −0.017 ns, 119 pins;   21 min
                        kept
======================  ===================================================  =======

The ``design_hold`` round first set the macros' clock feed buffers, since
routing had left ten macros 0.49 to 0.80 ns ahead of their capture
registers, outside the 0.33 to 0.47 ns that the round aims at. It took
them to 0.35 to 0.52 ns by smaller feed buffers. The read paths lost that
advance, setup fell to −0.394 ns, the macro inputs lost hold margin at
slow, and the round was dropped by its own rule, so that the hold misses
of the routed database (−0.017 ns at fast on ``right_lost[5]_reg`` to
``s_axil_rdata[5]_reg`` and on ``s_axil_wdata[0]`` to four settings
registers) were not repaired: no later round repairs hold.

The advance was too large because of the tree stage. The macro targets
are set from the capture registers' arrival right after the gate feeds'
last trial, whose moves had no wires estimated yet; the registers behind
the gated capture clocks therefore read about 0.28 ns early, and the
macros were tuned 0.43 to 0.68 ns ahead of them. The tree stage now
estimates the wires after the last trial (a change made after this run,
and not yet run).

The ECO's later rounds (``electrical``, ``electrical_again``,
``electrical_margin``, ``electrical_last``, ``setup_last`` and
``setup_paths``) were still to run when the run was stopped at the end of
the working session, so the run has no GDS, no sign-off and no record.

Power
-----

To measure the gating before the sign-off, the routed database was copied
into a build folder of its own as the ECO's result, ``flow/finish.tcl`` and
``flow/stream.py`` made its final database and GDS there, and ``signoff
run signoff/ldt.toml --only power,ir`` ran on it with the
sustained-tracking workload. The power check passed (5 of 5) and gave
43.5 mW at typical against 90.96 mW for release 1.2
(``power_table_tenth.rst`` against ``power_table_release12.rst``, both
generated by ``flow/power_table.py``):

================================  ==========================  ==========================
Kind                              Release 1.2 (ninth run)     Tenth run, routed
================================  ==========================  ==========================
flops                             45.94 mW, 9,230             18.12 mW, 9,232
clock tree buffers                17.77 mW, 1,949             10.07 mW, 2,557
clock gates                       0.07 mW, 84                 0.22 mW, 140
macros                            17.86 mW                    8.14 mW
logic                             5.03 mW                     3.58 mW
buffers and delay cells           4.21 mW                     3.36 mW
total                             90.96 mW                    43.55 mW
================================  ==========================  ==========================

The same check on the memory-test workload (``-D workload=test=mbist``)
passed and gave 44.5 mW against 88.44 mW. The IR-drop check passed on
the sustained-tracking workload with 0.19% (0.398% in release 1.2); on the
memory-test workload it had not ended at the stop.

By unit, the Kalman engine fell from 7.28 to 0.97 mW, the memory BIST
from 2.47 to 0.21 mW, the scorer from 9.12 to 4.68 mW (its flops and
gated tree), and each band bank from about 2.5 to 1.1 mW, most of that
its reads. The accumulator fell least, from 10.18 to 8.38 mW, since its
rings turn in most cycles of a row.

Times
-----

Synthesis to placement took 14 minutes, the tree stage 20, global
route 5, detailed routing 58 (three antenna rounds), and the two ECO
rounds 32 and 21 minutes.
