Estampie-LDT integration notes
==============================

Estampie-LDT is a flat hard block in IHP SG13G2 with 11 SRAM macros. It
runs at 115 MHz on ``clk``, with its registers on ``axi_clk`` and its test
access port on ``jtag_tck``. Its ports, registers and test access port are
specified in "Estampie-LDT interface", and its floorplan, clocking and
power grid in "Estampie-LDT specification". These notes give what the chip
needs to place, connect, time and test the block.

Outline and pins
----------------

The die is a 2:1 rectangle of 2,706 by 1,353 um with the core 25 um inside
it on every side (2,656 by 1,303 um). The abstract's ``SIZE`` is the die,
and its origin is the south-west corner. Every signal pin lies on the
die edge, 0.8 um deep and 0.3 um wide, and the interfaces are kept
together on their edges in bit order:

==============  ==========================================================  ======  =======
Edge            Pins                                                        Layer   Pitch
==============  ==========================================================  ======  =======
west            ``s_pix_*`` (68), centred on the core's mid-height          Metal3  3.36 um
east, upper     ``s_axil_*``, ``axi_clk``, ``axi_rst_n`` (100), ending      Metal3  3.36 um
                40 um below the north macro row
east, lower     ``m_st_*`` (35), from 60 um above the south macro row       Metal3  3.36 um
south, first    ``scan_in`` and ``scan_out`` of chains 0 to 2               Metal2  2.88 um
south, second   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,             Metal2  2.88 um
                chains 3 and 4
south, third    ``jtag_*`` (6), chains 5 and 6                              Metal2  2.88 um
south, fourth   chains 7 to 9                                               Metal2  2.88 um
==============  ==========================================================  ======  =======

The south groups sit in the four channels between the south macros,
counted from the west. The north edge carries supply taps only. The pin
order view ``ldt_pins.txt`` is written from the final database and gives
every pin with its edge, its place along the edge (counted from the west
end of the north and south edges and from the south end of the west and
east edges), layer, centre and size. It is the reference for the chip's
pin map.

Supply
------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The power
grid ends in a core ring on TopMetal1 and TopMetal2, 8 um wide, with VSS
on the inner ring 2 um outside the core and VDD 5 um further out. Supply
enters at five taps per rail on the TopMetal2 segments of the ring along
the north and south edges, staggered between the edges:

======  ====================================  ====================================
Rail    North edge                            South edge
======  ====================================  ====================================
VDD     0.1667, 0.5 and 0.8333 of die width   0.3333 and 0.6667 of die width
VSS     0.3333 and 0.6667 of die width        0.1667, 0.5 and 0.8333 of die width
======  ====================================  ====================================

Each tap is a 20 um long piece of its ring segment, centred at the given
fraction of the die width on the 5 nm grid, and is a pin of the abstract
on TopMetal2. ``flow/pdn.tcl`` places them from the die width, and
``ldt_supply_taps.txt`` lists their boxes as built. The chip's grid must
connect to every tap. The block is signed off for a static drop of 1.6%
of the supply at its heavier workload's power with the taps as ideal
sources, so the chip's own drop up to the taps adds to it and must be
budgeted at the chip level.

Keep-outs
---------

The block uses Metal1 to Metal5 for signals and Metal5, TopMetal1 and
TopMetal2 for power. The abstract blocks Metal1 to Metal5 over the whole
outline, so the chip places no cell and routes no wire below TopMetal1
inside it, and reaches the pins from outside the outline.

TopMetal1 carries vertical and TopMetal2 horizontal stripes over the core,
5 um wide, with one VDD and one VSS stripe every 60 um, 25 um apart. The
abstract blocks only these stripes and the ring on both layers, each grown
by the layer's minimum spacing (1.64 um on TopMetal1, 2.0 um on TopMetal2),
so the chip can route across the block in the tracks between them, about
21 um wide. A covariance macro that is placed turned
(``COVARIANCE_PLACE`` east in ``flow/floorplan.tcl``) gets a TopMetal1
pair of its own over it, 14 and 20 um wide, and the abstract blocks that
too. Chip wires over the block couple only to its supply grid, since its
signals stay on Metal5 and below.

The ring's TopMetal2 segments are grown by 5 um, which keeps the kit's
rule TM2.bR against them. The abstract does not show that rule for the
stripes: a chip wire on TopMetal2 that is wider than 5 um and runs beside
a block stripe for more than 50 um must stay 5 um from it. The VDD ring lies a few micrometres inside the
north and south edges (``ldt_supply_taps.txt`` shows where), so a chip
wire on TopMetal2 that is wider than 5 um and runs along one of these edges
outside the block must also keep 5 um from the ring, which the
abstract's obstructions, ending at the outline, do not show.

Clocks
------

============  ==========  =====================================================
Clock         Frequency   Requirement
============  ==========  =====================================================
``clk``       115 MHz     core clock, 8.695 ns
``axi_clk``   57.5 MHz    ``clk`` / 2 from the chip's divider, rising edges
                          aligned with every other ``clk`` edge, delivered 0 to
                          0.5 ns after ``clk`` at the pins
``jtag_tck``  20 MHz max  asynchronous to both, 50 ns or longer
============  ==========  =====================================================

The block times ``clk`` and ``axi_clk`` as synchronous clocks, and
configuration crosses between them without synchronizers. The 0 to 0.5 ns
delay of ``axi_clk`` behind ``clk`` at the pins is modelled in every mode's
SDC as source latency (early 0, late 0.5 ns) on ``axi_clk``, and the chip
must hold its divider's output within that window, since a skew outside
it is not timed. Both clocks must run while their resets are asserted. In
scan shift both are driven by the tester at 25 MHz, in phase.

Each clock pin feeds the block's own tree. Its insertion delay to the
registers is in the Liberty models as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, for example 1.22
to 2.28 ns for ``clk`` at the slow corner of the second routed run, the
lower end at the macros, which are clocked early. The chip's registers
that exchange data with the block must be clocked in step with the
block's registers (section "Port budgets").

Resets
------

===============  ======================================  ==================================
Reset            Minimum length                          Clears
===============  ======================================  ==================================
``rst_n``        3 ``clk`` periods, ``clk`` running      the ``clk`` domain: pixel path,
                                                         tracker, state egress, status,
                                                         counters, memory BIST controller
``axi_rst_n``    3 ``axi_clk`` periods (52.2 ns),        the ``axi_clk`` domain: AXI4-Lite
                 ``axi_clk`` running                     slave and every register
``jtag_trst_n``  1 ns, asynchronous                      the test access port
===============  ======================================  ==================================

The resets are independent, and each may be asserted alone or together
with the others in any order. "Estampie-LDT interface", section "Resets",
gives what each one does at the ports. ``rst_n`` and ``jtag_trst_n`` are
released through two-stage synchronizers on their clocks, and
``axi_rst_n`` is synchronized on both edges by two ``axi_clk`` flops. The
AXI4-Lite master must be reset by the same ``axi_rst_n``, because a
response pending when the block's domain enters reset is dropped. The
state stream's sink should be reset with ``rst_n``, because ``rst_n`` cuts
a packet in flight.

The block has no power-on reset. All three resets must be asserted at
power-up, ``rst_n`` and ``axi_rst_n`` with their clocks running for at
least the minimum length, and ``jtag_trst_n`` or the test access port can
start in any state and drive ``jtag_tdo``.

Port budgets
------------

The block is signed off with these delays outside its ports, in ns:

=========================================  ============  ==========  ======  =======================
Ports                                      Clock         Direction   Delay   Modes
=========================================  ============  ==========  ======  =======================
``s_pix_tdata``, ``_tvalid``, ``_tlast``,  ``clk``       in          3.9     all
``_tuser``
``s_pix_tready``                           ``clk``       out         3.9     all
``m_st_tready``                            ``clk``       in          3.5     all
``m_st_tdata``, ``_tvalid``, ``_tlast``    ``clk``       out         3.5     all
``s_axil_*``                               ``axi_clk``   in and out  7.8     all
``jtag_tms``, ``jtag_tdi``                 ``jtag_tck``  in          20      all
``jtag_tdo``, ``jtag_tdo_en``              ``jtag_tck``  out         18      all
``scan_in``, ``scan_en``, ``scan_out``     ``clk``       in and out  16      ``shift``
``scan_in``, ``scan_en``, ``scan_out``     ``clk``       in and out  1       other modes
``test_mode``                              ``clk``       in          0       all
=========================================  ============  ==========  ======  =======================

Each is a maximum delay, and every minimum delay is 0. A delay counts from
the clock's mean arrival at the block's registers, not from the clock pin
(the SDC refers it to a register's clock pin with ``-reference_pin``). The
budgets therefore hold when the chip's registers at the other end of each
path are clocked at the same time as the block's registers, which is the
block's insertion delay after its clock pin. TDO and its enable are
launched on the falling edge of TCK, so the 18 ns leave 6.74 ns inside the
block. The signed-off budgets inside the block are derived in "Estampie-LDT
specification", section "Timing budgets".

The resets take an input delay of 0 on their own clocks (``rst_n`` on
``clk``, ``axi_rst_n`` on ``axi_clk``, ``jtag_trst_n`` on ``jtag_tck``) and
are bounded to one ``clk`` period to their synchronizers, with hold not
checked. ``test_mode`` is static, and each mode holds it by case analysis.
The block assumes ``sg13g2_buf_4`` drivers on its data inputs,
``sg13g2_buf_8`` on its clock inputs and 20 fF on every output.

Test modes
----------

============  =============  ===========  ==================================================
Mode          ``test_mode``  ``scan_en``  Entry
============  =============  ===========  ==================================================
``func``      0              0            normal operation
``shift``     1              1            ``clk`` and ``axi_clk`` at 25 MHz in phase,
                                          ``rst_n`` and ``axi_rst_n`` high
``capture``   1              0            functional periods or slower, ``rst_n`` and
                                          ``axi_rst_n`` high
``mbist``     0              0            functional clocks, MBIST loaded through the TAP
============  =============  ===========  ==================================================

In ``test_mode`` every internal reset comes straight from its port, so the
tester controls ``rst_n`` and ``axi_rst_n`` and holds them high while the
chains shift and capture. ``scan_en`` is the shift enable of every scan
flop and the test enable of every clock gate. The test access port stays
off the chains, and the shift test holds ``jtag_trst_n`` low, which keeps
``jtag_tdo`` at high impedance.

A memory BIST run is driven through the test access port as follows:

#. Reset the TAP with ``jtag_trst_n`` or five TCK cycles with TMS high.
   ``rst_n`` must be high and ``clk`` running.
#. Shift instruction ``1000`` (MBIST) into the instruction register.
   Update-IR starts the run.
#. Poll the 13-bit MBIST register through Capture-DR and Shift-DR until
   done is 1. A run takes about 5,200 ``clk`` cycles (45 us), so polling
   can start after about 900 TCK cycles at 20 MHz.
#. Read the result. The macros pass when every fail bit is 0.
#. Load another instruction (BYPASS or IDCODE). The tracker is held from
   the start of the run until then, and it starts again from its initial
   state at the next frame.

The instruction table, the bit map of the MBIST register and the IDCODE
value are given in "Estampie-LDT interface", section "Test access port".

Scan chains
-----------

Ten chains run from ``scan_in[n]`` to ``scan_out[n]``, balanced within
five flops. Each begins and ends on a ``clk`` flop in its south channel. A
negative-level lockup latch (``sg13g2_dllrq_1``) sits wherever a chain
passes between ``clk`` and ``axi_clk`` flops. The stitching script
``flow/scan_stitch.tcl`` writes the chain definition, and ``make views``
copies it into the views:

========================  =====================================================
File                      Content
========================  =====================================================
``ldt_scan_chains.def``   DEF ``SCANCHAINS`` section, every chain from its
                          ``START PIN`` to its ``STOP PIN`` in shift order,
                          flops as ``( IN SCD ) ( OUT Q )``, lockup latches as
                          ``( IN D ) ( OUT Q )``
``ldt_scan_chains.txt``   each chain's scan input and output, its length in
                          flops and its number of lockup latches, then each
                          latch with its chain, the index of the flop that it
                          follows (0 at the chain's head) and the two domains
========================  =====================================================

The second routed run had 822 to 823 flops a chain and 38 lockup latches,
all on chains 7 and 8. ``tests/scan`` shifts a pattern through every chain
of the final netlist from the DEF.

Hand-off views
--------------

``make views`` writes the views from the final routed database into
``build/views`` and checks that they agree (``flow/checks/views_agree.py``).
Every view but the GDS and the DEF names its generator in a comment, and
the Liberty models in their ``comment`` attribute.

==================  ==================================  ==================================================
View                File                                Content
==================  ==================================  ==================================================
GDS                 ``ldt.gds``                         the layout with the kit's macro and cell views
                                                        merged
LEF                 ``ldt.lef``                         the abstract: outline, signal pins, supply taps and
                                                        the obstructions above
Liberty             ``ldt_MODE_CORNER.lib``             timing model of the ports in one mode at one
                                                        corner, VDD and VSS as supply pins
netlist             ``ldt.v``, ``ldt_pg.v``             final Verilog netlist with the scan chains,
                                                        without and with supply connections
SPEF                ``ldt_slow.spef``,                  parasitics of the final layout
                    ``ldt_typ.spef``,
                    ``ldt_fast.spef``
SDC                 ``ldt_MODE.sdc``                    each mode's constraints as resolved by OpenROAD,
                                                        with each port budget referred to a named
                                                        register clock pin
pin order           ``ldt_pins.txt``                    every signal pin with edge, order, layer and box
supply taps         ``ldt_supply_taps.txt``             every supply tap with edge, layer and box
scan chains         ``ldt_scan_chains.def``, ``.txt``   the chain definition (above)
==================  ==================================  ==================================================

MODE is ``func``, ``shift``, ``capture`` or ``mbist`` for the SDC and
``func``, ``shift`` or ``capture`` for the Liberty models. CORNER is one of
the corners:

=========  ===============================  ==========================================
Corner     Cells and macros                 Parasitics
=========  ===============================  ==========================================
``slow``   1.08 V, 125 C                    capacitance 1.12 times nominal, resistance nominal
``typ``    1.2 V, 25 C                      nominal rules
``fast``   1.32 V, −40 C (macros −55 C)     capacitance 0.88 times nominal, resistance nominal
=========  ===============================  ==========================================

Sign-off closes every mode at the slow and the fast corner and also times
the typical one. Each Liberty model is written in an OpenROAD session with
only its own corner and the mode's SDC loaded, since with several corners
loaded the fast model takes the slow corner's clock latency. The models
are written without the SDC's port drivers, so their arcs start at the
pins and the chip's timing adds its own drivers. The models of the three
modes differ, because ``shift`` times ``scan_en`` as data, and ``shift``
and ``capture`` hold ``test_mode``, ``rst_n`` and ``axi_rst_n`` constant.
The ``mbist`` mode is timed with the ``func`` models. It has the same
clocks, port budgets and constant ports as ``func``, and its one
difference, the macros' BIST enable held at 1, is on no path between a
port and a register, so its model is the same as that of ``func``.

The block's own SDC refers each port budget to the clock's mean arrival
through the sign-off command's procedures. Each ``ldt_MODE.sdc`` is that
SDC read by OpenROAD at the slow and the fast corner and written back by
``write_sdc``, so it names the register clock pin that the procedures chose
and gives every delay and limit as a plain value. It sources no other file
and reads in any SDC tool.

The netlist keeps the RTL's bus ports, and the abstract and the pin order
name their bits ``m_st_tdata[0]`` and so on. The Liberty view is a model
of the block's ports and does not replace timing of the chip with the
block's netlist and SPEF.

TDO pad
-------

``jtag_tdo`` is a tri-state output, driven by ``sg13g2_ebufn_2`` in Shift-IR
and Shift-DR and high impedance otherwise. ``jtag_tdo_en`` is the same
enable, for the output enable of the chip's TDO pad. Both change on the
falling edge of TCK. The pad's data input is left floating by the block
while ``jtag_tdo_en`` is low, so the pad must tolerate a floating data
input while it is disabled.

Open items
----------

The block is signed off as release 1.2 (SIGNOFF PASS with ``--release``,
``runs/ninth_run.rst``), on a database built from an empty ``build/`` with
the ECO's last round run in that build by hand; a rebuild of it in one
piece is still to be run. No item of the project's own is open. Items that
concern integration:

* The abstract has not yet been placed and routed in a chip. Its signal
  pins lie inside the Metal1 to Metal5 obstruction, as in OpenROAD's own
  abstracts, and pin access from outside the outline is still to be shown
  by a chip-level route.
