First routed run
================

The first pass took the placed design of commit 8965d0d's RTL through the
clock tree, global and detailed routing to a GDS, and ran the whole
sign-off on it (flow of commit 5c9f8ef, database of the route stage without
the ECO stage).

Covariance macro
----------------

The first global route, on the floorplan before 5c9f8ef, read setup WNS
−9.39 ns and TNS −1,966 ns at slow, with 1.19 ns of clock spread. The
paths ended at ``u_kalman_cov`` and at the window writer. The macro sat in
the centre band, where it blocks Metal1 to Metal4 over 784 um and Metal5
runs along it, so no wire could cross it from north to south. The guide of
one of its data inputs ran through x = 1,159 um, about 1.5 mm around it.
Placement does not see this, so the macro was moved under the north row
with its pins facing south, and the 120 um above it were kept free of
cells. At the same stage the new floorplan read −2.01 ns before any
repair, with a clock spread of 0.26 ns.

Stages
------

==================  =========  ===========  ===========  ===========  =====================
Stage               Cells      Setup WNS    Setup TNS    Hold WNS     Other
                               slow (ns)    slow (ns)    slow / fast
==================  =========  ===========  ===========  ===========  =====================
placed              62,667     −0.005       0.0          −0.528       56.8% utilization
clock tree          66,671     −0.113       −0.16        +0.197 /     695 hold buffers,
                                                         +0.046       59.1%
global route        66,671     −2.008       −512.0       +0.186 /     overflow 0, 2,277
                                                         +0.031       macro diodes
detailed route      66,671     −1.251       −11.06       +0.151 /     0 violations
                                                         +0.044
ECO                 66,829     −2.953       −161.7       +0.181 /     198 nets rerouted
                                                         +0.046
==================  =========  ===========  ===========  ===========  =====================

Figures come from each stage's summary in ``build/reports``, with the
flow's own extraction after routing. Global route used 59.2% of Metal2,
49.5% of Metal3, 25.8% of Metal4 and 18.2% of Metal5.

The clock tree put ``clk``'s registers at 1.83 ns mean insertion delay at
slow with 0.29 ns spread, ``axi_clk``'s at 1.97 ns and ``jtag_tck``'s at
0.66 ns. Nine macros are clocked 0.31 to 0.48 ns ahead of their capture
registers at slow. ``u_band_bank3`` (0.18 ns) and ``u_win_table0``
(0.31 ns) lost part of their advance once routed, since their clock feeds
pass the channel above the covariance macro.

The ECO stage made setup worse. Its buffers on the memory test's
broadcast data moved the worst path to ``u_mbist.element[0]_reg`` into the
BIST data pins of ``u_band_bank0`` and ``u_win_table0`` (−2.95 ns), so
the sign-off run was made on the routed database before it.

Sign-off
--------

``signoff run`` whole on that database:

===============  ===================================================================
Check            Result
===============  ===================================================================
slack            75 of 78 items; setup −1.913 ns at slow in func, capture and
                 mbist, 49 endpoints, TNS −19.8 ns, all from ``s_axil_araddr[3]``
                 through the read mux into ``s_axil_rdata``; hold met in every
                 mode and corner
electrical       13 of 37 items; 396 pins over slew and 114 over capacitance at
                 slow, worst ``u_win_table0.u_macro/A_DIN[13]`` 4.40 ns against
                 0.60 ns and ``A_DOUT[4]`` 431 fF against 64 fF
clocks           44 of 44
lvs              11 of 11
drc              32 markers of one rule, topmetal2_pin_Offgrid, on the edges of the
                 TopMetal2 supply taps, whose centres were die fractions rounded
                 to 1 nm (now 5 nm, ac20f32); the front-end, well and other
                 back-end rules found nothing
layout           routing, antenna, grid, macros and placement pass
constraints      sdc, constrained, exceptions and crossings pass
equiv            pass
rtl              fails: 1,908 registers' next states differ in the proof, as in
                 the second run (cause in ``runs/closure.rst``)
gatesim          could not run: the netlists had the ports split into single bits,
                 and power and ir stopped on the same cause
===============  ===================================================================

Fixes from this run
-------------------

* The read address of the AXI4-Lite port is registered a cycle before
  the handshake (90b9592), which takes the read mux off the input port's
  budget.
* Synthesis keeps the RTL's bus ports (3037712), so that gate-level
  simulation, power and drop can run.
* The slew and capacitance misses at ``u_win_table0`` come from wires that
  pass the channel above the covariance macro without a buffer, which the
  placement estimate did not see. They are left to a repair after global
  route.
* The memory test's broadcast data into all eleven macros has no register
  stage near the macros. It was −0.50 ns after routing, before the ECO.

Outline
-------

The outline follows from the first routed run's cell area at 56%
utilization (R9). The routed database holds 1,090,195 um² of cells
(66,671 cells, fill and antenna diodes aside) and 847,688 um² of macros,
so the core needs (0.848 + 1.090) / 0.56 = 3.461 mm². With the core 25 um
inside a 2:1 die, (W − 50)·(W/2 − 50) = 3.461 mm² gives W = 2,706 um, a die
of 2,706 x 1,353 um (core 2,656 x 1,303 um, 3.461 mm²), against the
2,640 x 1,320 um used here, where the routed utilization is 59.1%.

Second routed run
-----------------

The second run rebuilt everything from synthesis with the bus ports kept
(3037712) and the read address registered (90b9592), and took the routed
database straight to the final stage, without the ECO. It was signed off
in groups (``--only``): logic, timing and layout, and power on both
workloads. DRC and LVS were not run again.

==================  =========  ===========  ===========  ==============
Stage               Cells      Setup WNS    Setup TNS    Hold WNS
                               slow (ns)    slow (ns)    slow / fast
==================  =========  ===========  ===========  ==============
placed              62,824     +0.004       0.0          −0.531
clock tree          66,947     −0.006       −0.01        +0.115 / +0.001
global route        66,947     −2.294       −739.8       +0.110 / −0.083
detailed route      66,947     −1.786       −9.07        +0.054 / −0.273
==================  =========  ===========  ===========  ==============

The sign-off results of that database:

===============  ===================================================================
Check            Result
===============  ===================================================================
slack            67 of 78 items; setup −2.248 ns at slow in func, capture and
                 mbist (43 endpoints, TNS −16.6 ns), worst from the window
                 writer's ``position`` into ``left_field``; the AXI4-Lite read
                 path is within 0.3 ns; hold −0.119 ns at fast and −0.053 ns at
                 typical on ``u_win_table0``'s address (8 endpoints)
electrical       13 of 37 items; 389 pins over slew and 130 over capacitance at
                 slow, worst ``u_win_table0.u_macro/A_DOUT[13]`` 477 fF
gatesim          pass: the bench on the synthesized and the final netlist
equiv            pass
rtl              fails: 1,911 registers' next states differ in the proof; the
                 random runs never started (cause in ``runs/closure.rst``)
power, ir        sustained tracking (``test=workload``) 94.83 mW, of which clock
                 26.65 mW, macros 17.96 mW and leakage 0.016 mW, with a static
                 drop of 0.352% (4.2 mV); the memory test on all 11 macros
                 (``test=mbist``) 92.17 mW and 0.343%, so tracking is the heavier
                 workload; both within the 1.6% limit
clocks           44 of 44 (latency 2.38 ns, skew 0.68 ns)
constraints      sdc, constrained, exceptions pass
layout           placement, grid, antenna, routing, macros, parasitics pass
structure,       pass
crossings, size
===============  ===================================================================

``u_win_table0`` lost its clock advance (0.08 ns routed, 0.35 ns at the
tree), and ``axi_clk`` arrived 0.8 ns later routed than at the tree, as
their clock wires pass the channel above the covariance macro. The
window-table pins there need buffers placed after global route, and the
clock feeds of the two north-east macros need the same care as the
macro's own nets.

The own checks (``make own-checks``) passed on this database: the shift
simulation through all 10 chains of the final netlist, the four-state
simulation of the RTL and of the final netlist, TM2.bR on the GDS and the
layout check, which reports the size and a routed utilization of 59.7% as
open. No SDC sets a clock-path slew limit, so the clock slew script only
reports that. ``make views`` wrote the GDS, LEF, slow and fast Liberty and
SPEF, both netlists and the four SDCs from this database in 10 minutes.
