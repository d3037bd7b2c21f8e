Covariance macro place
======================

The outline is 2,706 x 1,353 um, with a core of 2,655.36 x 1,300.32 um
once snapped to the site grid. Two places of ``u_kalman_cov`` were taken
from the synthesized netlist of bd75dcf (53,115 cells) through scan, the
grid, placement and the clock tree to global route, side by side at four
threads each. Every read capture register was moved under its read data
pin after global placement in both runs (farthest 18 to 35 um, against up
to 1,288 um before).

North edge
----------

The macro sits flush on the north core edge, R0 with its pins facing south,
centred over ``u_band_bank3`` so that the channels on both sides of that
bank lead its wires into the centre band. The north row sits against a
strip of free cell rows under the macro's pins, and the area above the row
further than 150 um from the macro's ends is blocked. With eight rows
(30.24 um) global route ended with 64 overflows on Metal3 and Metal5, all
at the mouths of the two channels beside ``u_band_bank3``, where the strip's
wires turn south. Ten rows (37.80 um, north row top at 1,207.16 um and
798 um between the rows) routed with no overflow after 7 extra iterations::

    Metal3          435758        197426           45.31%             0 /  0 /  0
    Metal5          732258        113706           15.53%             0 /  0 /  0
    Total          1924990        567097           29.46%             0 /  0 /  0

East edge
---------

The macro stands upright at the east end of the band, R270 with its pins
facing west into the Kalman engine, 66.6 um from both rows. A TopMetal1 pair
of its own (VSS 14 um, VDD 20 um wide, the VDD stripe spanning the gap
between the VDD! and VDDARRAY! columns) took all 200 Metal4 columns by
stacked vias. Those vias leave a Metal5 pad at every column, so the 135
east ports that cross the macro find few free tracks, and global route
ended with 54 overflows over it (Metal5 29, Metal4 17, Metal3 7). The
stage's diodes and the clock feed buffer are placed beyond the macro's ends,
since both scripts take a macro's pin edge to be horizontal. With the diodes
beside the pin edge instead (a scratch copy of the stage), wire length fell
by 100 mm, but 52 overflows remained.

Results
-------

The east run and the eight-row north run stopped at GRT-0116. Their
timing comes from a copy of the stage with ``-allow_congestion``,
before repair. Functional figures leave out the memory test's broadcast into
the macros' BIST data pins, which the BIST register stage replaces.

==========================  ==============  ==============  ==============
Figure                      north, 8 rows   north, 10 rows  east, R270
==========================  ==============  ==============  ==============
placed utilization          53.9%           53.9%           54.0%
placed setup WNS (ns)       −0.088          +0.018          −0.205
clock tree setup WNS (ns)   −0.001          −0.043          −0.166
global route overflow       64              0               54 (52)
setup WNS at slow (ns)      −3.399          −2.883          −1.365 (−1.351)
setup TNS at slow (ns)      −985.8          −795.6          −658.0 (−648.1)
functional WNS (ns)         −2.30           −1.40           (−1.29)
functional TNS (ns)         n/a             −701.8          (−608.9)
BIST broadcast WNS (ns)     −3.40           −2.88           (−1.35)
total wire (mm)             5.608           5.549           5.725 (5.623)
macro nets, total (mm)      n/a             294.5           (271.9)
macro nets, longest (um)    n/a             2,268           (1,735)
``u_kalman_cov`` nets (mm)  n/a             85.0            (82.8)
covariance clock advance    0.289           0.381           0.524 (0.398)
==========================  ==============  ==============  ==============

Figures in parentheses are from the east run with the diodes beside the pin
edge. The longest macro net of the north run is the memory test's data
broadcast, which reaches ``u_band_bank2``, ``u_band_bank3``,
``u_win_table0`` and ``u_kalman_cov``. After the stage's repair the north run
read −2.826 ns and −795.0 ns, with hold +0.155 ns at slow and +0.003 ns at
fast. The clock advances are the stage summary's, against every register
that the macro's read data reaches.

The north edge with ten rows is kept. It is the only place that routes, and
it needs no change to the tree and route stages. The east place is faster
by 0.1 ns in functional WNS and 93 ns in TNS, but its ports cannot cross
its own supply vias, and a macro's pins on a vertical edge would need new
diode and clock feed placement. It was dropped from the floorplan script,
since the stage stamps would not see a switch between the two.

The layout check on the north run's routed database (wires estimated from
placement) reports 56.6% utilization and every macro's capture registers
within 35 um of their pins. It gives the clock advance against the
registers that take the read data directly, 0.306 to 0.425 ns for the ten
512x32 macros and 0.293 ns for ``u_kalman_cov``, which fails.

Open
----

* Scan hops: a chain that enters or leaves the strip crosses the north row
  through a channel, and five hops of 215 to 253 um exceeded the 200 um
  rule. The stitching script now moves four clk flops into each channel
  under the strip, two near its foot and two near its head, and the
  ordering gives the strip's flops to the chains of their nearest channel.
  Stitched again on the ten-row run's placement, the longest hop was
  175.4 um.
* Utilization at placement is 53.9%, under 56 ± 2%. It reaches 56.6% at
  global route.
* ``u_kalman_cov``'s clock advance over its direct capture registers is
  0.293 ns at global route, under the 0.3 ns of the plan.
* Detailed route, extraction, IR drop and the new supply taps were not run
  on this floorplan.
