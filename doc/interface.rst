Estampie-LDT interface
======================

Ports
-----

=====================  =====  ========  ===========  ==============================================
Port                   Dir    Width     Clock        Function
=====================  =====  ========  ===========  ==============================================
``clk``                in     1                      core clock, 115 MHz
``rst_n``              in     1         async        core reset, active low
``axi_clk``            in     1                      AXI4-Lite clock, ``clk`` / 2
``axi_rst_n``          in     1         ``axi_clk``  AXI4-Lite reset, active low
``s_pix_tdata``        in     64        ``clk``      eight pixels, pixel k in bits 8k+7:8k
``s_pix_tvalid``       in     1         ``clk``
``s_pix_tready``       out    1         ``clk``
``s_pix_tlast``        in     1         ``clk``      end of row
``s_pix_tuser``        in     1         ``clk``      start of frame
``m_st_tdata``         out    32        ``clk``      state packet word
``m_st_tvalid``        out    1         ``clk``
``m_st_tready``        in     1         ``clk``
``m_st_tlast``         out    1         ``clk``      last word of a packet
``s_axil_awaddr``      in     8         ``axi_clk``
``s_axil_awvalid``     in     1         ``axi_clk``
``s_axil_awready``     out    1         ``axi_clk``
``s_axil_wdata``       in     32        ``axi_clk``
``s_axil_wstrb``       in     4         ``axi_clk``
``s_axil_wvalid``      in     1         ``axi_clk``
``s_axil_wready``      out    1         ``axi_clk``
``s_axil_bresp``       out    2         ``axi_clk``  always OKAY
``s_axil_bvalid``      out    1         ``axi_clk``
``s_axil_bready``      in     1         ``axi_clk``
``s_axil_araddr``      in     8         ``axi_clk``
``s_axil_arvalid``     in     1         ``axi_clk``
``s_axil_arready``     out    1         ``axi_clk``
``s_axil_rdata``       out    32        ``axi_clk``
``s_axil_rresp``       out    2         ``axi_clk``  always OKAY
``s_axil_rvalid``      out    1         ``axi_clk``
``s_axil_rready``      in     1         ``axi_clk``
``jtag_tck``           in     1                      test clock, up to 20 MHz
``jtag_trst_n``        in     1         async        test reset, active low
``jtag_tms``           in     1         ``jtag_tck``
``jtag_tdi``           in     1         ``jtag_tck``
``jtag_tdo``           out    1         ``jtag_tck`` tri-state, falling edge
``jtag_tdo_en``        out    1         ``jtag_tck`` TDO pad enable, falling edge
``scan_in``            in     10                     scan chain inputs
``scan_out``           out    10                     scan chain outputs
``scan_en``            in     1                      scan shift enable
``test_mode``          in     1         static       scan test mode
=====================  =====  ========  ===========  ==============================================

Register map
------------

Addresses are byte addresses of 32-bit registers. Reads of an unlisted
address return 0, writes to it and to read-only registers are ignored, and
every response is OKAY. ``wstrb`` selects the bytes written.

=======  ===============  ====  =============  =====================================================
Offset   Name             Type  Reset          Fields
=======  ===============  ====  =============  =====================================================
0x00     ID               RO    0x4C44_5401
0x04     CONTROL          WO                   bit 0 RESTART: reinitialize at the next frame open
0x08     STATUS           RO                   bit 0 loop busy, bit 1 initialization pending,
                                               bit 2 last frame short, bit 3 left lost,
                                               bit 4 right lost, bit 5 memory BIST active
0x0C     VSUM             RW    2              2:0 rows summed, 1, 2 or 4; other writes ignored
0x10     BAR_WIDTH        RW    6              4:0 bar width 2 to 16; other writes ignored
0x14     THRESHOLD        RW    64             15:0 response threshold
0x18     WINDOW_HALF      RW    32             6:0 half window width 1 to 64; other writes ignored
0x1C     SPEED            RW    0              15:0 vehicle speed, unsigned, LSB 2^-8 m/s
0x20     YAW_RATE         RW    0              15:0 yaw rate, signed, LSB 2^-12 rad/s
0x24     INIT_OFFSET      RW    0              initial state (formats of the state packet)
0x28     INIT_HEADING     RW
0x2C     INIT_CURVATURE   RW
0x30     INIT_CURV_RATE   RW
0x34     INIT_WIDTH       RW    0x0064_0000
0x38     KAL_TRAVEL       RW    0x0055_5555    frame period × rows per metre / 256, Q32, below 2^31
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
0x74     KAL_P_LIMIT      RW    0x6400_0000    variance above which the covariance is reloaded,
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
0xA0     STATE_OFFSET     RO    0              last state sent, as in the packet
0xA4     STATE_HEADING    RO    0
0xA8     STATE_CURVATURE  RO    0
0xAC     STATE_CURV_RATE  RO    0
0xB0     STATE_WIDTH      RO    0
=======  ===============  ====  =============  =====================================================

State packet
------------

Six 32-bit words, ``tlast`` on the last: the header (frame count in bits
15:0, status bits 2 to 4 of STATUS in bits 18:16), then the state. The frame
count counts the update loops since the last initialization, so the first
packet after an initialization carries 1.

====  ==============  =======================================================
Word  Content         Format
====  ==============  =======================================================
0     header          15:0 frame count, 16 last frame short, 17 left marking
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
