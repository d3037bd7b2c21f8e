Estampie-LDT integration notes
==============================

Estampie-LDT is a flat hard block in IHP SG13G2 with 11 SRAM macros. It
runs at 115 MHz on ``clk``, with its registers on ``axi_clk`` and its test
access port on ``jtag_tck``. Its ports and registers are specified in
"Estampie-LDT interface", and its floorplan, clocking and power grid in
"Estampie-LDT specification". These notes give what the chip must provide
and how the block is tested.

Clocks
------

============  ==========  =====================================================
Clock         Frequency   Requirement
============  ==========  =====================================================
``clk``       115 MHz     core clock, 8.695 ns
``axi_clk``   57.5 MHz    ``clk`` / 2 from the chip's divider, rising edges
                          aligned with every other ``clk`` edge, delivered 0 to
                          0.5 ns after ``clk`` at the pins
``jtag_tck``  20 MHz max  asynchronous to both
============  ==========  =====================================================

The block times ``clk`` and ``axi_clk`` as synchronous clocks, and
configuration crosses between them without synchronizers. The 0 to 0.5 ns
delay of ``axi_clk`` behind ``clk`` at the pins is modelled in every mode's
SDC as source latency, and the chip must meet it, since a skew outside that
range is not timed. Both clocks must run while their resets are asserted.

Resets and power-up
-------------------

=================  ======================================  ==================
Reset              Minimum length                          Released through
=================  ======================================  ==================
``rst_n``          3 ``clk`` periods                       2 ``clk`` flops
``axi_rst_n``      3 ``axi_clk`` periods (52.2 ns)         2 ``axi_clk`` flops,
                                                           asserted too
``jtag_trst_n``    1 ns                                    2 ``jtag_tck`` flops
=================  ======================================  ==================

The resets are independent, and each may be asserted alone or together
with the others in any order. What each one clears is given in
"Estampie-LDT interface", section "Resets". The AXI4-Lite master must be
reset by the same ``axi_rst_n``, because a response pending when the
block's domain enters reset is dropped. The state stream's sink should
be reset with ``rst_n``, because ``rst_n`` cuts a packet in flight.

The block has no power-on reset. ``jtag_trst_n`` must be asserted at
power-up, or the test access port can start in any state and drive
``jtag_tdo``. ``rst_n`` and ``axi_rst_n`` must also be asserted at
power-up, with their clocks running for at least the minimum length.

TDO pad
-------

``jtag_tdo`` is a tri-state output, driven by ``sg13g2_ebufn_2`` in Shift-IR
and Shift-DR and high impedance otherwise. ``jtag_tdo_en`` is the same
enable, for the output enable of the chip's TDO pad. Both change on the
falling edge of TCK. The pad's data input is left floating by the block
while ``jtag_tdo_en`` is low, so the pad must tolerate a floating data
input while it is disabled.

Identification
--------------

IDCODE is ``32'h14C4_4001``: version 1, part number ``0x4C44`` and
manufacturer field 0. The manufacturer field is a placeholder for the
chip's JEDEC code, which is set by ``IDCODE_VALUE`` in ``ldt_tap``. The ID
register at 0x00 reads ``0x4C44_5401``.

Test modes
----------

============  =============  ===========  ============================================
Mode          ``test_mode``  ``scan_en``  Clocks
============  =============  ===========  ============================================
functional    0              0            ``clk`` 115 MHz, ``axi_clk`` 57.5 MHz
scan shift    1              1            ``clk`` and ``axi_clk`` at 25 MHz, in phase
scan capture  1              0            functional periods or slower
memory BIST   0              0            functional, started through the TAP
============  =============  ===========  ============================================

Scan uses ten chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, balanced
within five flops, with ``scan_en`` as the shift enable of every scan flop
and the test enable of every clock gate. In ``test_mode`` every internal
reset comes straight from its port, so the tester controls ``rst_n`` and
``axi_rst_n`` and holds them high while it shifts. The test access port is
not on the chains. The flow writes the scan chain definition, with every
flop and lockup latch of each chain in order, as a DEF ``SCANCHAINS``
section with the layout.

Memory BIST
-----------

The memory BIST runs March C- on all 11 macros at ``clk`` and is driven
through the TAP as follows:

#. Reset the TAP with ``jtag_trst_n`` or five TCK cycles with TMS high.
   ``rst_n`` must be high and ``clk`` running.
#. Shift instruction ``1000`` (MBIST) into the 4-bit instruction register,
   least significant bit first. Update-IR starts the run.
#. Poll the 13-bit MBIST register through Capture-DR and Shift-DR, least
   significant bit first, until done is 1. A run takes about 5,200 ``clk``
   cycles (45 us), so polling can start after about 900 TCK cycles at
   20 MHz.
#. Read the result. The macros pass when every fail bit is 0.
#. Load another instruction (BYPASS or IDCODE). The tracker is held from
   the start of the run until then, and it starts again from its initial
   state at the next frame.

===========  ================================================================
Bit          Meaning
===========  ================================================================
0            busy
1            done
2 to 9       fail of ``u_band_bank0`` to ``u_band_bank7``
10, 11       fail of ``u_win_table0``, ``u_win_table1``
12           fail of ``u_kalman_cov``
===========  ================================================================

Every Update-IR that loads MBIST starts a new run, also when MBIST is
already loaded, and clears the shown result, so a repeated load never shows
the old result. ``rst_n`` sets every fail bit, so the register reads done
with every fail bit set after a reset and before the first run.

Supply
------

Each rail has five taps, 20 um wide, on the TopMetal2 core ring: VDD three
on the north edge and two on the south, VSS two on the north and three on
the south. The chip's grid must connect to every tap. The block is signed
off for a static drop of 1.6% of the supply at its heavier workload's
power, measured from the taps as ideal sources, so the chip's own drop up
to the taps adds to it. The block uses Metal1 to Metal5 for signals and
Metal5, TopMetal1 and TopMetal2 for power.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed database
into ``build/views``:

===========  ==========================  ==============================================
View         File                        Content
===========  ==========================  ==============================================
GDS          ``ldt.gds``                 the layout, with the kit's macro and cell views
                                         merged
LEF          ``ldt.lef``                 the abstract, with the pins and the supply
                                         taps, and every layer that the block uses
                                         blocked over its whole area
Liberty      ``ldt_slow.lib``,           the timing model of the ports in the
             ``ldt_fast.lib``            functional mode, at the slow and the fast corner
netlist      ``ldt.v``, ``ldt_pg.v``     the final Verilog netlist with the scan chains,
                                         and a copy with the supply connections
SPEF         ``ldt_slow.spef``,          the parasitics extracted at the slow corner
             ``ldt_fast.spef``           with maximum RC and at the fast corner with
                                         minimum RC
SDC          ``ldt_MODE.sdc``            the constraints of each mode (``func``,
                                         ``shift``, ``capture``, ``mbist``)
===========  ==========================  ==============================================

The netlist keeps the RTL's bus ports, and the abstract names their bits
``m_st_tdata[0]`` and so on. Each Liberty model is written with only its own
corner loaded and without the SDC's port drivers, so its arcs start at the
pins and the chip's own drivers are added by the chip's timing.

The pin order is that of the LEF. The TAP instruction table is given in
"Estampie-LDT specification", section "Test".

Until one sign-off run passes in every mode, the views come from the best
routed database, and ``signoff/pending`` lists each target that is still
missed with its figure. The Liberty view is a model of the block's ports
and does not replace timing of the chip with the block's netlist and SPEF.
