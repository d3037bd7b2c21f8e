Estampie-LDT specification
==========================

Estampie-LDT (level ``ldt``) is the lane-marking tracker of a lane-keeping
camera ASIC. It receives an 8-bit, edge-enhanced bird's-eye view of 512 by 512
pixels on a 64-bit AXI4-Stream, scores every row inside a left and a right
search window, folds the scored pixels into per-marking normal equations of a
cubic, and once a frame updates a clothoid road state with a fixed-point
Kalman filter. The state leaves on a 32-bit AXI4-Stream, and the windows for
the next frame are written into the idle half of a ping-pong window table.
The block is flat, in IHP SG13G2, at 115 MHz, with 11 SRAM macros.

This document is the design's reference manual. Port-level behaviour, the
register map and the packet formats are in the interface specification
(``doc/interface.rst``). Numbers given here are normative for the RTL, the
reference model (``model/``) and the testbench.

Units and module names
----------------------

Every module is named ``ldt_<unit>`` and lives in ``rtl/<module>.sv``.

============================  ==========================================================
Module                        Function
============================  ==========================================================
``ldt``                       top level: ports, macros, unit instances
``ldt_pixel_ingress``         AXI4-Stream slave, row and frame framing, malformed rows
``ldt_band_writer``           gathers four beats, writes one word to each of eight banks
``ldt_band_reader``           bank arbitration, read addresses, capture registers,
                              rotation crossbar
``ldt_column_summer``         sums 1, 2 or 4 rows into 10-bit column sums
``ldt_window_control``        frame sequencer, window table read, table half select
``ldt_scorer_array``          ``SCORER_LANES`` positions a cycle: matched filter,
                              threshold, window gate, weight
``ldt_accumulator``           per-row weight sums and fold into the normal equations
``ldt_kalman_engine``         microcoded sequencer, multiplier, reciprocal, covariance
``ldt_window_writer``         forward differencing of both marking curves, table writes
``ldt_state_egress``          AXI4-Stream master of the state packet
``ldt_register_file``         AXI4-Lite slave, configuration, status, counters
``ldt_tap``                   IEEE 1149.1 test access port
``ldt_mbist``                 March C- controller for all 11 macros
``ldt_sram_512x32``           wrapper of ``RM_IHPSG13_1P_512x32_c2_bm_bist``
``ldt_sram_64x64``            wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist``
``ldt_clock_gate``            wrapper of ``sg13g2_slgcp_1``
``ldt_sync2``                 two-stage synchronizer
``ldt_reset_sync``            reset synchronizer with the ``test_mode`` bypass
``ldt_tdo_buffer``            wrapper of ``sg13g2_ebufn_2``
============================  ==========================================================

The top-level parameter ``SCORER_LANES`` (16, 24 or 32) sets the scorer
width. Macros are instantiated in ``ldt`` as ``u_band_bank0`` to
``u_band_bank7``, ``u_win_table0``, ``u_win_table1`` and ``u_kalman_cov``;
inside each wrapper the kit macro is ``u_macro``.

Clocks and resets
-----------------

=============  ==========  ===========  ================================  =============
Clock          Port        Period       Relation                          Reset
=============  ==========  ===========  ================================  =============
``clk``        ``clk``     8.695 ns     core clock                        ``rst_n``
``axi_clk``    ``axi_clk`` 17.39 ns     ``clk`` / 2, rising edges aligned ``axi_rst_n``
``jtag_tck``   ``jtag_tck`` 50 ns       asynchronous                      ``jtag_trst_n``
=============  ==========  ===========  ================================  =============

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. ``jtag_trst_n`` is asserted asynchronously and
released through a two-stage synchronizer on the falling edge of
``jtag_tck``... (the TAP resets asynchronously; see Test).

``axi_rst_n`` is synchronized on both edges: the ``axi_clk`` domain enters
reset at the second ``axi_clk`` rising edge after ``axi_rst_n`` falls and
leaves it at the second rising edge after it rises. Every register of the
``axi_clk`` domain takes this synchronized reset synchronously, so an
assertion never changes a register between clock edges and never tears a
configuration value that the ``clk`` domain copies. The AXI4-Lite ready and
valid outputs are low while the synchronized reset is active. A transfer
whose handshake falls in the two cycles before the domain enters reset
completes normally.

Minimum reset lengths: ``rst_n`` 3 ``clk`` periods, ``axi_rst_n`` 3
``axi_clk`` periods, ``jtag_trst_n`` 1 ns (asynchronous; five TCK cycles with
TMS high reach the same state). In ``test_mode`` every internal reset comes
straight from its port.

``clk`` and ``axi_clk`` are timed together as synchronous clocks, so
configuration crosses between them without synchronizers. ``jtag_tck``
crosses into ``clk`` only through two-stage synchronizers and held data that
a synchronized flag qualifies.

A reset of one domain alone:

* ``rst_n`` alone clears the pixel path, the frame sequencer, the Kalman
  engine, the egress and every counter; the next frame opens with
  initialization. Configuration in the ``axi_clk`` domain is kept.
* ``axi_rst_n`` alone returns the registers to their reset values and ends
  any AXI4-Lite transfer. Tracking goes on with the shadow copies, so the
  change takes effect at the next frame open.
* ``jtag_trst_n`` alone resets the TAP and ends a memory BIST run.

Pixel stream framing
--------------------

A beat carries eight pixels, pixel ``k`` in ``tdata[8k+7:8k]`` at column
``8·beat + k``. A row is 64 beats and ends with ``tlast``. A frame is 512
rows and starts with the beat that has ``tuser`` set, which is beat 0 of row
0.

* A frame ends at its 512th ``tlast`` or at an early ``tuser``.
* An early ``tuser`` in mid-row first completes the current row with zero
  pixels (a short row), then ends the frame, then starts the next frame with
  that beat.
* A row that ends with ``tlast`` before 64 beats is padded with zero pixels
  (short-row counter). Beats after the 64th up to ``tlast`` are dropped
  (long-row counter). A row that reaches 64 beats without ``tlast`` is
  complete; the following beats up to the next ``tlast`` are dropped and
  counted as a long row.
* After a frame has ended, and after reset, beats are accepted and dropped
  until the next ``tuser`` (dropped-beat counter).
* A frame that ends early sets the short-frame status and counter and is
  still processed on the rows it has.

Band
----

Pixel column ``x`` lies in word ``w = x / 4`` (four pixels, pixel ``x mod
4`` in bits ``8(x mod 4)+7:8(x mod 4)``). The band is a ring of 32 row slots.
Rows are numbered by a sequence counter that runs on across frames; a row's
slot is its sequence number mod 32. Word ``w`` of the row in slot ``s`` is
held in bank ``w mod 8`` at address ``16·s + w / 8``. The writer gathers
four beats (32 pixels, words ``8g`` to ``8g+7``) and writes all eight banks
at address ``16·s + g``, 16 write cycles a row. Writes have priority over
reads; a read requested in a write cycle waits.

Each slot has a start-of-frame flag written with the row, so the reader
finds frame boundaries in the band even when several short frames are in it.
The writer holds ``s_pix_tready`` low before it would write a slot whose row
the reader still needs (a row of the current frame that is not yet older than
the ``VSUM`` rows the reader is using).

Reading 32 pixels from column ``4a`` (``a`` may be negative or above 120)
reads words ``a`` to ``a+7``, one in each bank; the crossbar rotates them
by ``a mod 8``. Words outside 0 to 127 read as zero, so a read never reaches
another row's words.

Frame sequence
--------------

The frame sequencer in ``ldt_window_control`` opens, scores and closes
frames one at a time:

1. Open. A frame is opened when the previous frame's loop (or the
   initialization) has ended and its first row is in the band. At the open
   the ``clk`` domain copies the configuration (``VSUM``, ``BAR_WIDTH``,
   ``THRESHOLD``, ``WINDOW_HALF``, speed, yaw rate, the Kalman settings and
   the initial state) into its shadow registers, and the table halves swap.
   This, not the acceptance of ``tuser``, is the start of frame for the
   configuration copy and the swap.
2. Initialization. At the first open after ``rst_n``, after a memory BIST
   run and after a write of ``CONTROL.RESTART``, the sequencer first runs the
   loop in its initialization form: the Kalman engine loads the initial
   state from the shadow registers and the window writer writes the windows
   for it into the idle half; the halves then swap, and scoring starts. The
   band holds the rows that arrive meanwhile. No row is ever scored before a
   window table has been written.
3. Scoring. Rows ``0`` to ``VSUM − 2`` are neither scored nor folded. Row
   ``r ≥ VSUM − 1`` is scored on the column sums of rows ``r − VSUM + 1`` to
   ``r`` with the windows at table address ``r``.
4. Close. After the frame's last row has been scored and folded, the frame
   loop runs: the Kalman update, the state packet and the window writes into
   the idle half. ``kal_done`` ends the loop.

Column sums and the matched filter
----------------------------------

For a scored row the column sum ``C(x)`` is the sum of pixel ``x`` over the
``VSUM`` rows, a 10-bit value, and 0 for ``x`` outside 0 to 511.

With ``w = BAR_WIDTH`` (2 to 16) the box sum over ``k`` columns is::

    B(x, k) = sum of C(j) for j = x - floor(k/2) ... x - floor(k/2) + k - 1

and the response is ``R(x) = 2·B(x, w) − B(x, 2w)``, a signed value within
±32,640. A position ``x`` inside its row's window with ``R(x) > THRESHOLD``
gets the weight ``min(R(x) − THRESHOLD, 255)``; every other position weighs
0.

Reads for one window
--------------------

For a window that starts at column ``s``, the reader sends six chunks of 32
column sums to the scorer, chunk ``k`` covering columns ``base + 32k`` to
``base + 32k + 31`` with ``base = 4·floor(s/4) − 16``. This covers every
position of a 128-pixel window with its ±16 columns of support. Each chunk
takes ``VSUM`` bank reads. The left window is read first, then the right. An
empty window is still read (fixed timing) and flagged, and weighs nothing.

Chunk stream (``ldt_window_control``/``ldt_band_reader`` to
``ldt_scorer_array``):

=================  ======  ========================================================
Signal             Width   Meaning
=================  ======  ========================================================
``col_valid``      1       a chunk is offered
``col_ready``      1       the scorer takes it (may be low for ``SCORER_LANES`` < 32)
``col_sum``        320     32 column sums of 10 bits, column ``col_base + i`` in
                           bits ``10i+9:10i``
``col_base``       11      signed column of ``col_sum[0]``
``col_index``      3       chunk number 0 to 5 within the window
``col_marking``    1       0 left, 1 right
``col_win_start``  9       window start column
``col_win_end``    9       window end column (inclusive)
``col_win_empty``  1       the window is the empty word
``col_row``        9       row within the frame
=================  ======  ========================================================

Row results (``ldt_scorer_array`` to ``ldt_accumulator``), one per marking
per scored row: ``W = Σ weight(x)`` (15 bits) and ``S = Σ weight(x)·x`` (24
bits), with the row number.

Normal equations
----------------

For a scored row ``r`` let ``u = r − 256`` and::

    t0 = 65536
    tk = floor(t(k-1) · u / 256)      for k = 1 ... 6

(``|tk| ≤ 65536``). Per marking the accumulator keeps, over the frame's
scored rows::

    G_k = Σ W_r · tk(r)     k = 0 ... 6
    H_k = Σ S_r · tk(r)     k = 0 ... 3
    ROWS = number of rows with W_r > 0
    RMIN, RMAX = first and last row with W_r > 0 (511 and 0 when none)

``G`` fits in 41 signed bits and ``H`` in 50; both are read as 64-bit
signed values. Sums are cleared at the frame open.

Accumulator read port for the Kalman engine: ``acc_sel[4:0]`` selects
``16·marking + item`` with items 0 to 6 ``G_0..G_6``, 7 to 10 ``H_0..H_3``,
11 ``ROWS``, 12 ``RMIN``, 13 ``RMAX``; ``acc_data[63:0]`` follows one cycle
later.

Window table
------------

Each table word holds one row's windows:

==========  ===============================
Bits        Field
==========  ===============================
8:0         left start column
15:9        left width − 1 (1 to 128 pixels)
24:16       right start column
31:25       right width − 1
==========  ===============================

Start 511 with width field 127 is the empty window, which clamping never
produces. Row ``r`` uses table address ``r``. For a marking whose centre at
row ``r`` is ``c`` (rounded down to a column) and ``h = WINDOW_HALF``, the
window is ``c − h`` to ``c + h − 1``. It is clamped to 0 to 511; a window
wholly outside becomes the empty word.

Kalman engine and window writer
-------------------------------

(The Kalman section: state formats, prediction, measurement forming, the
microprogram and its cycle budget.)

Test
----

The test access port follows IEEE 1149.1 ("Интерфейс JTAG? — Это очень
просто", section "TAP — контроллер"). The instruction register has 4 bits:

=============  ======  ==============================================
Instruction    Code    Data register
=============  ======  ==============================================
IDCODE         0001    32-bit identification, ``32'h14C4_4001``
MBIST          1000    13 bits: busy, done, fail per macro
BYPASS         1111    1 bit; every unused code selects BYPASS
=============  ======  ==============================================

IR capture loads ``0001``. IDCODE is selected in Test-Logic-Reset.
``jtag_tdo`` and ``jtag_tdo_en`` are updated on the falling edge of TCK;
``jtag_tdo_en`` is high in Shift-IR and Shift-DR only and ``jtag_tdo`` is
high impedance otherwise.

MBIST data register, shifted out least significant bit first: bit 0 busy,
bit 1 done, bits 2 to 12 fail of ``u_band_bank0`` to ``u_band_bank7``,
``u_win_table0``, ``u_win_table1``, ``u_kalman_cov``.

Every Update-IR that loads MBIST starts a new run and clears the result in
the TCK domain: Capture-DR shows busy 1, done 0 and no fail bits until the
new run's done has crossed back to TCK; the fail bits are held stable in the
``clk`` domain from done on. Loading another instruction, Test-Logic-Reset or
``jtag_trst_n`` ends a run. During a run the pixel ingress holds
``s_pix_tready`` low and the frame loop is held; the state egress finishes a
packet it has begun. After a run the tracker reinitializes at the next frame
open.

March C- on all 11 macros in parallel: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1)
⇓(r1,w0) ⇕(r0), with all-zero and all-one words, 512 addresses (the 64x64
macro's accesses beyond address 63 are masked). One idle cycle is kept
before and after ``A_BIST_EN`` changes.
