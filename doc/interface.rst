Estampie-LDT interface
======================

Estampie-LDT takes pixels on a 64-bit AXI4-Stream slave and sends the road
state on a 32-bit AXI4-Stream master, both on ``clk``. Software reaches the
registers through an AXI4-Lite slave on ``axi_clk``. The test access port
and the scan ports serve production test. This document gives what is seen
at these ports, fully enough to verify the block from them. Wherever two
requests can meet on one address or resource, it gives the outcome or
states that the order is free.

Ports
-----

=====================  =====  ========  ============  ==============================================
Port                   Dir    Width     Clock         Function
=====================  =====  ========  ============  ==============================================
``clk``                in     1                       core clock, 115 MHz
``rst_n``              in     1         async         core reset, active low
``axi_clk``            in     1                       AXI4-Lite clock, ``clk`` / 2
``axi_rst_n``          in     1         ``axi_clk``   AXI4-Lite reset, active low
``s_pix_tdata``        in     64        ``clk``       eight pixels, pixel k in bits 8k+7:8k
``s_pix_tvalid``       in     1         ``clk``
``s_pix_tready``       out    1         ``clk``
``s_pix_tlast``        in     1         ``clk``       end of row
``s_pix_tuser``        in     1         ``clk``       start of frame
``m_st_tdata``         out    32        ``clk``       state packet word
``m_st_tvalid``        out    1         ``clk``
``m_st_tready``        in     1         ``clk``
``m_st_tlast``         out    1         ``clk``       last word of a packet
``s_axil_awaddr``      in     8         ``axi_clk``
``s_axil_awvalid``     in     1         ``axi_clk``
``s_axil_awready``     out    1         ``axi_clk``
``s_axil_wdata``       in     32        ``axi_clk``
``s_axil_wstrb``       in     4         ``axi_clk``
``s_axil_wvalid``      in     1         ``axi_clk``
``s_axil_wready``      out    1         ``axi_clk``
``s_axil_bresp``       out    2         ``axi_clk``   always OKAY
``s_axil_bvalid``      out    1         ``axi_clk``
``s_axil_bready``      in     1         ``axi_clk``
``s_axil_araddr``      in     8         ``axi_clk``
``s_axil_arvalid``     in     1         ``axi_clk``
``s_axil_arready``     out    1         ``axi_clk``
``s_axil_rdata``       out    32        ``axi_clk``
``s_axil_rresp``       out    2         ``axi_clk``   always OKAY
``s_axil_rvalid``      out    1         ``axi_clk``
``s_axil_rready``      in     1         ``axi_clk``
``jtag_tck``           in     1                       test clock, up to 20 MHz
``jtag_trst_n``        in     1         async         test reset, active low
``jtag_tms``           in     1         ``jtag_tck``
``jtag_tdi``           in     1         ``jtag_tck``
``jtag_tdo``           out    1         ``jtag_tck``  tri-state, falling edge
``jtag_tdo_en``        out    1         ``jtag_tck``  TDO pad enable, falling edge
``scan_in``            in     10                      scan chain inputs
``scan_out``           out    10                      scan chain outputs
``scan_en``            in     1                       scan shift enable
``test_mode``          in     1         static        scan test mode
=====================  =====  ========  ============  ==============================================

Register map
------------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
ignored. Reads of an unlisted or reserved address and of the write-only
registers CONTROL and COUNTER_CLEAR return 0. Writes to them and to
read-only registers are ignored, and every response is OKAY. Bits outside
a register's fields read as 0 and are ignored on writes. STATUS, the
counters and STATE_* are held in the ``clk`` domain and reset by ``rst_n``,
all other registers by ``axi_rst_n``.

=======  ===============  ====  =============  =====================================================
Offset   Name             Type  Reset          Fields
=======  ===============  ====  =============  =====================================================
0x00     ID               RO    0x4C44_5401
0x04     CONTROL          WO                   bit 0 RESTART: reinitialize at the next frame open
0x08     STATUS           RO    0x02           bit 0 loop busy, bit 1 initialization pending,
                                               bit 2 short frame seen, bit 3 left lost,
                                               bit 4 right lost, bit 5 memory BIST active
0x0C     VSUM             RW    2              2:0 rows summed, 1, 2 or 4
0x10     BAR_WIDTH        RW    6              4:0 bar width 2 to 16
0x14     THRESHOLD        RW    64             15:0 response threshold
0x18     WINDOW_HALF      RW    32             6:0 half window width 1 to 64
0x1C     SPEED            RW    0              15:0 vehicle speed, unsigned, LSB 2^-8 m/s
0x20     YAW_RATE         RW    0              15:0 yaw rate, signed, LSB 2^-12 rad/s
0x24     INIT_OFFSET      RW    0              initial state (formats of the state packet)
0x28     INIT_HEADING     RW    0
0x2C     INIT_CURVATURE   RW    0
0x30     INIT_CURV_RATE   RW    0
0x34     INIT_WIDTH       RW    0x0064_0000
0x38     KAL_TRAVEL       RW    0x0055_5555    frame period × rows per metre / 256, Q32
0x3C     KAL_YAW_GAIN     RW    0x0088_8889    256 × frame period in seconds, Q20
0x40     KAL_Q_OFFSET     RW    0x0000_A3D7    process noise of the offset per frame, col², Q24
0x44     KAL_Q_HEADING    RW    0x0000_A3D7    process noise of 256·heading, col², Q24
0x48     KAL_Q_CURV       RW    0x0002_8F5C    process noise of 256²·curvature/2, col², Q24
0x4C     KAL_Q_RATE       RW    0x0000_A3D7    process noise of 256³·curvature rate/6, col², Q24
0x50     KAL_Q_WIDTH      RW    0x0000_068E    process noise of the width, col², Q24
0x54     KAL_SIGMA2       RW    0x0002_0000    row position noise, col² per unit of row weight, Q8
0x58     KAL_PIVOT_FLOOR  RW    0x0000_8000    least pivot of the scaled normal equations
0x5C     KAL_MIN_ROWS     RW    0x0000_0010    least number of weighted rows of a marking
0x60     KAL_P0_OFFSET    RW    0x1000_0000    initial variance of the offset, col², Q24
0x64     KAL_P0_HEADING   RW    0x1000_0000    initial variance of 256·heading, col², Q24
0x68     KAL_P0_CURV      RW    0x1000_0000    initial variance of 256²·curvature/2, col², Q24
0x6C     KAL_P0_RATE      RW    0x0400_0000    initial variance of 256³·curvature rate/6, Q24
0x70     KAL_P0_WIDTH     RW    0x1000_0000    initial variance of the width, col², Q24
0x74     KAL_P_LIMIT      RW    0x6400_0000    variance at or above which the covariance is reloaded,
                                               col², Q24
0x78     (reserved)
0x7C     (reserved)
0x80     FRAME_COUNT      RO    0              frames closed, 16 bits, wraps
0x84     SHORT_FRAMES     RO    0              16 bits, saturates
0x88     DROPPED_BEATS    RO    0              16 bits, saturates
0x8C     SHORT_ROWS       RO    0              16 bits, saturates
0x90     LONG_ROWS        RO    0              16 bits, saturates
0x94     LEFT_LOST        RO    0              16 bits, saturates
0x98     RIGHT_LOST       RO    0              16 bits, saturates
0x9C     COUNTER_CLEAR    WO                   any write clears 0x84 to 0x98
0xA0     STATE_OFFSET     RO    0              word 1 of the egress buffer
0xA4     STATE_HEADING    RO    0              word 2 of the egress buffer
0xA8     STATE_CURVATURE  RO    0              word 3 of the egress buffer
0xAC     STATE_CURV_RATE  RO    0              word 4 of the egress buffer
0xB0     STATE_WIDTH      RO    0              word 5 of the egress buffer
=======  ===============  ====  =============  =====================================================

Register fields
---------------

``wstrb`` selects the bytes written. THRESHOLD, SPEED and YAW_RATE take
bits 7:0 with ``wstrb[0]`` and bits 15:8 with ``wstrb[1]``. The ``INIT_*``
and ``KAL_*`` registers take each of their four bytes with its own strobe.
Every ``KAL_*`` register holds a value from 0 to 2^31 − 1.

VSUM, BAR_WIDTH and WINDOW_HALF change only on a write with ``wstrb[0]``
whose field bits hold a legal value (VSUM 1, 2 or 4, BAR_WIDTH 2 to 16,
WINDOW_HALF 1 to 64). Legality is judged on the field bits alone, so the
reserved bits of the write are ignored. An illegal value, or a write
without ``wstrb[0]``, leaves the register unchanged.

RESTART acts on a write to CONTROL with ``wstrb[0]`` and bit 0 set.
COUNTER_CLEAR acts on any write to it, whatever its data and strobes, and
clears SHORT_FRAMES to RIGHT_LOST but not FRAME_COUNT.

STATUS bit 0 is high while a frame loop runs, in either form, and bit 1
from a request for initialization (reset, memory BIST, RESTART) until the
initialization loop starts. Bits 2 to 4 are updated at each frame close,
the end of an update loop. Bit 2 then shows whether a frame was ended early
since the previous close, and bits 3 and 4 show whether the left and the
right marking was lost in the loop that closed, as bits 17 and 18 of its
packet header. Bit 5 follows ``mbist_active`` (section "Memory BIST and
tracking").

The settings reach the tracker only at a frame open, when the ``clk``
domain copies them. The specification, section "Frame sequence", gives the
rule. A write therefore changes no frame already open, apart from one that
completes during the 12-cycle copy of the Kalman settings after the open.

AXI4-Lite transfers
-------------------

The slave accepts a write when ``awvalid`` and ``wvalid`` are both high.
``awready`` and ``wready`` are high together for one cycle, in the cycle
after the slave has seen both valid signals, so the address and the data
are accepted in the same cycle and the master may raise them in either
order. The register changes at the edge of that handshake. ``bvalid`` rises
in the next cycle and stays high until ``bready``, and the next write is
accepted only after the response handshake.

Reads follow the same pattern. ``arready`` is high for one cycle in the
cycle after ``arvalid`` is seen, ``rdata`` is taken at the edge of the
handshake, and ``rvalid`` rises in the next cycle and stays high until
``rready``. The write and the read channels are independent.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AW and W offered in the same cycle as AR
     - Both channels are accepted in the same cycle.
   * - A read and a write accepted in the same cycle, to different
       addresses or to the same one
     - Both are performed. The read returns the value held before the
       write. A read accepted in any later cycle returns the new value.
   * - A write to a setting while a frame opens
     - VSUM, BAR_WIDTH, THRESHOLD and WINDOW_HALF take the value held before
       the ``clk`` edge of the open. SPEED, YAW_RATE, ``INIT_*`` and
       ``KAL_*`` are copied in the 12 cycles after it, so a write that
       completes within those cycles takes effect in this frame or at the
       next open (the order is free). Every value is copied whole, as the
       register held it before or after the write.
   * - RESTART written while an initialization is pending or running
     - A pending initialization serves the write. A write that completes
       from the open that starts the initialization loop until the loop
       ends requests one more initialization at the next open. At the
       open itself either outcome can occur (the order is free).
   * - COUNTER_CLEAR and a counted event in the same ``clk`` cycle
     - The counter reads 1 after the clear.
   * - A read of STATUS as a frame closes
     - The read returns bits 2 to 4 from before or after the close (the
       order is free). Bits 2 to 4 change at no other time, apart from
       ``rst_n``.
   * - A read of STATE_* while the frame loop writes the next packet
     - The read returns the buffer as far as the engine has written it.
       Software reads STATE_* while STATUS bit 0 is 0, and a set is
       consistent when STATUS bit 0 reads 0 before and after it with
       FRAME_COUNT unchanged. After a memory BIST run STATE_* may hold
       words of two packets until the next packet.
   * - The band writer and the band reader on one bank in the same cycle
     - The write is performed and the read waits one cycle. The pixel
       stream is never held by a read.
   * - The scorer's window reads and the frame loop's window writes
     - They go to different halves of the window table. The halves swap
       only at a frame open, when the loop has ended.
   * - The settings copy and the Kalman microprogram on ``u_kalman_cov``
     - The copy has the memory. A loop start requested during the copy is
       held until the copy ends.
   * - The engine's packet words and a packet that is still leaving
     - The engine writes a word only while the egress buffer is free, and
       waits otherwise, so a packet is never overwritten before its
       ``tlast`` handshake.
   * - MBIST loaded while a run is in progress
     - The run restarts from its first element. The previous result is
       never shown.
   * - A memory BIST run against tracking
     - See section "Memory BIST and tracking".
   * - A reset against traffic in flight
     - See section "Resets".

State packet
------------

A packet is six 32-bit words with ``tlast`` on the last, a header and then
the state. One packet leaves at the end of each update loop. The frame
count counts the update loops since the last initialization, modulo 2^16,
so the first packet after an initialization carries 1. An initialization
sends no packet.

====  ==============  =======================================================
Word  Content         Format
====  ==============  =======================================================
0     header          15:0 frame count, 16 frame ended early, 17 left marking
                      lost, 18 right marking lost, 31:19 zero
1     offset          lane centre at row 511 from column 256, columns, Q16
2     heading         columns per row, Q24
3     curvature       columns per row², Q31
4     curvature rate  columns per row³, Q40
5     width           lane width, columns, Q16
====  ==============  =======================================================

Every state word is signed. ``INIT_OFFSET`` to ``INIT_WIDTH`` use the formats
of words 1 to 5. The reset values of the Kalman settings assume 30 frames a
second and 10 rows per metre, and track speeds up to 127 rows a frame (about
380 m/s at that scale).

The state egress holds the only copy of the packet. The frame loop writes
words 0 to 5 into its buffer while the egress is free and then hands the
packet over, and the egress sends it from the buffer at the pace of
``m_st_tready``. The loop stalls while the buffer is still sending, so a
held ``m_st_tready`` stops the loop and in time the pixel stream, and no
packet is dropped. STATE_OFFSET to STATE_WIDTH read words 1 to 5 of the
buffer, the state of the last packet handed to the egress. They change
while the loop writes the next packet. A loop cut by a memory BIST run can
leave some words of an unsent packet in the buffer, and the next packet
overwrites them.

Memory BIST and tracking
------------------------

A memory BIST run is started and read through the test access port
(section "Test access port"). ``mbist_active`` (STATUS bit 5) rises
when a run starts and stays high until the MBIST instruction is left,
also after the run has ended. The instruction is left when another one is
loaded, at the TCK edge that enters Test-Logic-Reset and on
``jtag_trst_n``, and ``mbist_active`` falls within seven ``clk`` cycles
after that TCK edge. While it is high:

* ``s_pix_tready`` is low. The ingress keeps the beats that it has
  accepted but not yet passed on, at most two. After the run they are
  dropped like the beats that follow, until the next ``tuser``, and count
  as dropped beats.
* the frame sequencer, the band reader, the scorer, the accumulator and
  the Kalman engine are held and cleared. A loop in progress is abandoned
  and writes no further packet word. STATUS bit 0 reads 0 and bit 1 reads 1.
* the state egress is not held. A packet handed over before the run leaves
  whole, with its ``tlast``, at the pace of ``m_st_tready``.
* the register file works normally. Settings written during the run are
  copied at the next frame open.

After ``mbist_active`` falls, the next frame open initializes the tracker
from the ``INIT_*`` registers, so the next packet carries frame count 1.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the
others running. The synchronizers are described in the specification,
section "Clocks and resets". While a domain is in reset none of its ports
accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 13 17 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 3 ``clk`` periods, ``clk`` running for the release
     - Clears, from its assertion, the pixel path, the band, the frame
       sequencer, the Kalman engine, the state egress with its buffer, STATUS,
       the counters, FRAME_COUNT, STATE_* and the memory BIST controller.
       The ``axi_clk`` registers and the test access port are kept.
       ``s_pix_tready`` is low from the assertion until the third rising
       ``clk`` edge after ``rst_n`` rises, and beats are then dropped until
       the next ``tuser``. ``m_st_tvalid`` is low from the assertion, so a
       packet in flight is cut, and the stream's sink must be reset with
       ``rst_n`` or drop a packet that ends without ``tlast``. AXI4-Lite
       reads of the ``clk`` registers go on and return reset values. The
       next frame open initializes the tracker. A memory BIST run ends,
       ``mbist_active`` falls with the reset and stays low although MBIST
       is still the instruction. A few TCK cycles after the release the
       MBIST register reads busy 0, done 1 and every fail bit set, and it
       does so until MBIST is loaded again.
   * - ``axi_rst_n``
     - 3 ``axi_clk`` periods (52.2 ns), ``axi_clk`` running throughout
     - The domain enters reset at the second rising ``axi_clk`` edge after
       ``axi_rst_n`` falls and leaves it at the second rising edge after it
       rises. Transfers go on normally until the domain enters reset. From
       the first cycle of the reset ``awready``, ``wready``, ``arready``,
       ``bvalid`` and ``rvalid`` are low, a pending response is dropped and
       ``rdata`` is cleared, so the AXI4-Lite master must be reset by the same
       ``axi_rst_n``. Every register returns to its reset value at one edge.
       Tracking goes on with the copies taken at the last open, and the next
       open copies the values then held.
   * - ``jtag_trst_n``
     - 1 ns, asynchronous
     - Resets the test access port to Test-Logic-Reset with IDCODE
       selected and ``jtag_tdo_en`` low. The controller stays in
       Test-Logic-Reset for the first two rising TCK edges after the
       release. A memory BIST run ends and ``mbist_active`` falls. Five TCK
       cycles with TMS high reach the same state and instruction.

The minimum lengths hold for each reset alone and for any overlap of them.
For ``axi_rst_n`` two periods make sure that one rising edge samples it low
with setup and hold met, which holds the domain in reset for at least one
cycle, and that cycle clears every register. The third period is margin.
``rst_n`` and ``jtag_trst_n`` clear their domains asynchronously, and their
lengths leave margin over the flops' reset pulse.

Test access port
----------------

The test access port follows IEEE 1149.1 with a 4-bit instruction
register. Instructions and data are shifted least significant bit first,
from ``jtag_tdi`` to ``jtag_tdo``. Capture-IR loads ``0001``, and the
rising TCK edge that enters Test-Logic-Reset selects IDCODE. A new
instruction takes effect on the rising TCK edge that leaves Update-IR. ``jtag_tdo`` and ``jtag_tdo_en``
change on the falling edge of TCK, and ``jtag_tdo`` is driven in Shift-IR
and Shift-DR only and is high impedance otherwise.

======  ===========  ===============  ======  ================================  ==========================
Code    Instruction  Data register    Length  Capture-DR                        Update-DR
======  ===========  ===============  ======  ================================  ==========================
0001    IDCODE       identification   32      loads the IDCODE value            no action
1000    MBIST        memory BIST      13      loads busy, done and the 11 fail  no action
                                              bits (below)
1111    BYPASS       bypass           1       loads 0                           no action
======  ===========  ===============  ======  ================================  ==========================

Every other code selects BYPASS, ``0000`` included, since the block has no
boundary-scan register. The memory test is started by Update-IR, not
Update-DR. Every Update-IR that loads ``1000`` starts a new run, also when
MBIST is already the current instruction, and a run in progress then
restarts from its first element. The run ends when another instruction is
loaded, on entering Test-Logic-Reset and on ``jtag_trst_n``.

The MBIST data register reads as follows, bit 0 first out of ``jtag_tdo``:

======  ==================  ==================================================
Bit     Name                Value
======  ==================  ==================================================
0       busy                1 from the Update-IR that starts a run until the
                            run's result is taken
1       done                the inverse of busy
2 to 9  fail bank 0 to 7    1 when ``u_band_bank0`` to ``u_band_bank7`` failed
10      fail table 0        1 when ``u_win_table0`` failed
11      fail table 1        1 when ``u_win_table1`` failed
12      fail covariance     1 when ``u_kalman_cov`` failed
======  ==================  ==================================================

The fail bits read 0 while busy is 1. A run takes about 5,200 ``clk``
cycles with the crossings between the clocks (specification, section
"Test"). ``rst_n`` sets every fail bit, so
from a few TCK cycles after its release until MBIST is loaded again the
register reads busy 0, done 1 and every fail bit set. The fail bits are a
result only when done follows a run that ended while MBIST stayed loaded.

The IDCODE value is ``32'h14C4_4001``:

=======  ========  =============================================
Bits     Value     Field
=======  ========  =============================================
31:28    0x1       version
27:12    0x4C44    part number
11:1     0x000     manufacturer identity, set by the chip
0        1         fixed by IEEE 1149.1
=======  ========  =============================================

The manufacturer field is 0 in the block. The chip's JEDEC code is
entered in the constant ``IDCODE_VALUE`` of ``ldt_tap``, which changes the
RTL. The ID register of the AXI4-Lite slave (0x00) is separate and reads
``0x4C44_5401``.
