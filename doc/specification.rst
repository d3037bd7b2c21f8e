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

Port-level behaviour, the register map, the packet format and the outcome
of requests that meet are given in the document "Estampie-LDT interface".
What the chip team needs at integration is collected in "Estampie-LDT
integration notes". Numbers given here are normative for the RTL, the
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
``ldt_sram_512x32``           wrapper of ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
                              with its BIST stage
``ldt_sram_64x64``            wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
                              with its BIST stage
``ldt_clock_gate``            wrapper of ``sg13g2_slgcp_1``
``ldt_sync2``                 two-stage synchronizer
``ldt_reset_sync``            reset synchronizer with the ``test_mode`` bypass
``ldt_tdo_buffer``            wrapper of ``sg13g2_ebufn_2``
============================  ==========================================================

The top-level parameter ``SCORER_LANES`` (16, 24 or 32) sets the scorer
width. It is 16, the accepted width nearest the planned size. The planned
size was first estimated at about 32,000 placed instances and corrected at
first synthesis to about 63,000 (about 53,000 synthesized cells), because
three reductions in the Kalman engine, scorer and accumulator left the
flip-flops and the per-lane arithmetic, and the back end adds about 10,000
cells of buffering, scan and ties (``runs/sizing.rst``). The function is
unchanged by the correction. Macros are instantiated in ``ldt`` as ``u_band_bank0`` to
``u_band_bank7``, ``u_win_table0``, ``u_win_table1`` and ``u_kalman_cov``;
inside each wrapper the kit macro is ``u_macro``.

Clocks and resets
-----------------

==============  ==============  ========  ==================================  ================
Clock           Port            Period    Relation                            Reset
==============  ==============  ========  ==================================  ================
``clk``         ``clk``         8.695 ns  core clock                          ``rst_n``
``axi_clk``     ``axi_clk``     17.39 ns  ``clk`` / 2, rising edges aligned   ``axi_rst_n``
``jtag_tck``    ``jtag_tck``    50 ns     asynchronous                        ``jtag_trst_n``
==============  ==============  ========  ==================================  ================

SDC clock names equal the port names. In scan shift the tester drives both
``clk`` and ``axi_clk`` at 40 ns (25 MHz).

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk`` (``ldt_reset_sync``). ``jtag_trst_n`` is handled in
the same way on the rising edge of ``jtag_tck`` inside the TAP, so the
controller stays in Test-Logic-Reset for the first two rising TCK edges
after the release. The block has no power-on reset, so ``jtag_trst_n`` must
be asserted at power-up.

``axi_rst_n`` is synchronized on both edges by two ``axi_clk`` flops
without a reset of their own (``ldt_sync2``). The internal ``axi_rst`` is
high while the second flop holds 0, so ``axi_clk`` must run while
``axi_rst_n`` is low. Every register of the ``axi_clk`` domain takes
``axi_rst`` synchronously, so an assertion never changes a register
between clock edges and never tears a configuration value that the ``clk``
domain copies. The AXI4-Lite ready and valid outputs are gated by
``axi_rst`` and are therefore low from its first cycle. In ``test_mode``
every internal reset comes straight from its port.

The minimum length of each reset and what each reset alone does at the
ports are given in "Estampie-LDT interface", section "Resets".

``clk`` and ``axi_clk`` are timed together as synchronous clocks, so
configuration crosses between them without synchronizers. ``jtag_tck``
crosses into ``clk`` only through two-stage synchronizers and held data that
a synchronized flag qualifies. The one-cycle ``axi_clk`` pulses of RESTART
and COUNTER_CLEAR last two ``clk`` cycles. The counters clear once, in the
first of them.

Pixel stream framing
--------------------

A beat carries eight pixels, pixel ``k`` in ``tdata[8k+7:8k]`` at column
``8·beat + k``. A row is 64 beats and ends with ``tlast``. A frame is 512
rows and starts with the beat that has ``tuser`` set, which is beat 0 of row
0.

* A frame ends at its 512th ``tlast``, at an early ``tuser``, or when row
  511 reaches 64 beats. A ``tuser`` among the beats that follow that row
  starts the next frame and is not early.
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
* Dropped beats never wait for the band. ``s_pix_tready`` is low for them
  only during reset, while ``mbist_active`` is high, and behind beats of a
  row still queued ahead of them.
* A frame that ends early sets the short-frame status and counter and is
  still processed on the rows it has.

Each event is a one-cycle pulse in the ``clk`` domain:

====================  ===============================================================
Event                 Pulsed
====================  ===============================================================
``ev_short_frame``    once for each frame ended by an early ``tuser``
``ev_short_row``      once for each row padded with zeros, also a row closed by an
                      early ``tuser``
``ev_long_row``       once for each row that has beats dropped after its 64th, at the
                      first dropped beat (also when it is row 511)
``ev_dropped_beat``   once for each beat dropped outside a frame
====================  ===============================================================

``s_pix_tready`` is low while ``rst_n`` is asserted and in the first cycle
after its release, while ``mbist_active`` is high, when the slot of the next
row still holds a row the reader needs, and while the missing groups of a
short row are written as zeros (one cycle for each group of 32 pixels). A
memory BIST run abandons the frame in progress. The beats held in the
ingress are treated as "Estampie-LDT interface", section "Memory BIST and
tracking", describes.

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
The sequencer keeps the sequence number of the oldest row still needed. It
moves to the first summed row of a scored row when the reader starts that
row's reads, and past the frame's last row when its last chunk has been
taken. The writer starts row ``n`` only when ``n`` is less than 32 above that
number, so rows of the next frame are held until they are read and never
overwrite a row still in use.

Reading 32 pixels from column ``4a`` (``a`` may be negative or above 120)
reads words ``a`` to ``a+7``, one in each bank; the crossbar rotates them
by ``a mod 8``. Words outside 0 to 127 read as zero, so a read never reaches
another row's words.

Frame sequence
--------------

The frame sequencer in ``ldt_window_control`` opens, scores and closes
frames one at a time:

1. Open. A frame is opened when the previous frame's loop (or the
   initialization) has ended and its first row is complete in the band
   (all 64 beats written). The sequencer raises ``cfg_load`` for one cycle.
   At the rising ``clk`` edge that ends it, the edge of the open, the
   ``clk`` domain takes ``VSUM``, ``BAR_WIDTH``, ``THRESHOLD`` and
   ``WINDOW_HALF`` into its shadow registers as they were held before that
   edge, and the table halves swap unless the open initializes (step 2).
   In the 12 cycles after the edge the Kalman engine copies speed, yaw
   rate, the Kalman settings and the initial state into its memory, as
   described in section "State and formats". A register write that
   completes within those 12 cycles takes effect in this frame or at the
   next open, and each value is copied whole. The open, not the acceptance
   of ``tuser``, is the start of frame for the configuration copy and the
   swap.
2. Initialization. At the first open after ``rst_n``, after a memory BIST
   run and after a write of ``CONTROL.RESTART``, the sequencer first runs the
   loop in its initialization form. The Kalman engine loads the initial
   state from its copy of the settings and the window writer writes the
   windows for it into the idle half. The halves then swap, and scoring
   starts. At
   such an open the halves swap once, after the initialization. The
   band holds the rows that arrive meanwhile. No row is ever scored before a
   window table has been written.
3. Scoring. Rows ``0`` to ``VSUM − 2`` are neither scored nor folded. Row
   ``r ≥ VSUM − 1`` is scored on the column sums of rows ``r − VSUM + 1`` to
   ``r`` with the windows at table address ``r``.
4. Close. After the frame's last row has been scored and folded, the frame
   loop runs: the Kalman update, the state packet and the window writes into
   the idle half. ``kal_done`` ends the loop.

A frame's last row is row 511, or the row before a row whose start-of-frame
flag is set. An early end is therefore seen when the next frame's first row
is complete in the band. The sequencer sends ``frame_end`` once the scorer has
taken the frame's last chunk, and starts the update loop (``kal_start`` with
``kal_init`` 0 and ``frame_short``) in the first cycle after ``frame_end``
in which ``acc_idle`` is high. ``frame_short`` holds until the next update
loop starts, and ``ev_frame_closed`` is pulsed at the ``kal_done`` of every
update loop. STATUS bit 0 (loop busy) is high from ``kal_start`` to
``kal_done`` of either form, and bit 1 (initialization pending) from the
request until the initialization loop starts. A ``restart`` pulse during
that loop requests one more.

Column sums and the matched filter
----------------------------------

For a scored row the column sum ``C(x)`` is the sum of pixel ``x`` over the
``VSUM`` rows, a 10-bit value, and 0 for ``x`` outside 0 to 511.

With ``w = BAR_WIDTH`` (2 to 16) the box sum over ``k`` columns is::

    B(x, k) = sum of C(j) for j = x - floor(k/2) ... x - floor(k/2) + k - 1

and the response is ``R(x) = 2·B(x, w) − B(x, 2w)``, a signed value within
±16,320, because it is the sum over the inner ``w`` columns less the sum over
the outer ``w`` columns. A threshold above 16,320 therefore passes no
position. A position ``x`` inside its row's window with ``R(x) > THRESHOLD``
gets the weight ``min(R(x) − THRESHOLD, 255)``; every other position weighs
0.

The scorer takes ``SCORER_LANES`` (N) new columns of a window in each step
and scores N positions, so a window of 192 columns takes 192 / N steps. It
forms the differences ``D(j) = C(j) − C(j − w)``, the steps
``E(x) = R(x) − R(x − 1) = 2·D(x + w − 1 − h) − D(x + w − 1) − D(x − 1)``
with ``h = floor(w/2)``, and ``R(x) − THRESHOLD`` as a running sum of ``E``
that starts at ``−THRESHOLD`` at the window's first step and carries from one
step to the next. The running sum lies within −32,703 to 16,320, so it is
formed modulo 2^16. The taps at ``w`` and ``h`` columns back are static shifts
set at the frame open, and the 16 columns and differences of the previous
step are kept for them. ``S`` is formed as ``p·W − N·ΣA + ΣM``, where ``p``
is the position after the window's last lane, ``A`` the running weight after
each step and ``M`` the lane moment of a step, and the product ``p·W`` takes
five cycles. A row result is offered 15 cycles after its window's last chunk
is taken.

Reads for one window
--------------------

For a window that starts at column ``s``, the reader sends six chunks of 32
column sums to the scorer, chunk ``k`` covering columns ``base + 32k`` to
``base + 32k + 31`` with ``base = 4·floor(s/4) − 16``. This covers every
position of a 128-pixel window with its ±16 columns of support. Each chunk
takes ``VSUM`` bank reads. The left window is read first, then the right. An
empty window is still read (fixed timing) and flagged, and weighs nothing.
No scored position uses a column more than 16 right of the window's end,
so a bank word that lies wholly beyond ``col_win_end`` + 16 is not read and
is zeroed in the crossbar, as a word outside columns 0 to 511 is. The
chunk sequence and its timing stay the same. In the workload, whose
windows are 49 to 64 columns wide, this leaves out 47% of the band reads.
A macro costs power only in a cycle that reads or writes it (its Liberty
gives 36.0 pJ a read and 42.3 pJ a write, and nothing for an enabled idle
cycle), and the window tables and ``u_kalman_cov`` are enabled only for
accesses whose data is used, so the skipped band reads are the only
memory enable change.

Chunk stream (``ldt_column_summer`` to ``ldt_scorer_array``):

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
``col_win_end``    9       window end column (inclusive), start + width − 1
                           limited to 511 (511 for the empty word)
``col_win_empty``  1       the window is the empty word
``col_row``        9       row within the frame
=================  ======  ========================================================

Once ``col_valid`` is high, it stays high with every other signal of the
chunk unchanged until ``col_ready`` is high. The ``VSUM`` reads of a chunk
go to rows ``r − VSUM + 1`` to ``r`` in that order, one a cycle unless a
write takes the cycle. The reader starts a chunk only when it will find a
place at the output, two chunks being in flight at most, and a chunk taken
frees its place in the same cycle. ``col_ready`` feeds that decision and
the bank read addresses directly, so it should come from a flop in the
scorer. With ``VSUM`` 4 a chunk is offered every four cycles in which no write
falls, so a row of 12 chunks takes 48 read cycles and 16 write cycles.

With ``SCORER_LANES`` 32 the scorer can take a chunk in every cycle. With 16
lanes it scores a chunk in two steps and takes it in the second, so
``col_ready`` is high at most every other cycle. With 24 lanes four steps
cover three chunks: the chunks of steps 1 and 2 are taken in their step, the
third is scored in steps 3 and 4 and taken in step 4, and the last two groups
of eight sums of a taken chunk are kept for the next step. ``col_ready`` is a
flop output. It is low during reset, from the second cycle of ``mbist_active`` on,
and while two row results are outstanding (their last chunk taken, the
result not yet taken by the accumulator).

Row results (``ldt_scorer_array`` to ``ldt_accumulator``), one per marking
per scored row, in the order of the windows:

=================  ======  ========================================================
Signal             Width   Meaning
=================  ======  ========================================================
``row_valid``      1       a row result is offered
``row_ready``      1       the accumulator takes it
``row_pending``    1       a row result is outstanding in the scorer
``row_marking``    1       0 left, 1 right
``row_index``      9       row within the frame
``row_weight``     15      ``W = Σ weight(x)``
``row_moment``     24      ``S = Σ weight(x)·x``
=================  ======  ========================================================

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

The accumulator holds the left and the right result of a row and folds them
together. ``row_ready`` is low for a result whose marking already holds one.
The ``G`` sums of both markings circulate in a ring of 14 entries of 41 bits
and the ``H`` sums in a ring of 8 entries of 50 bits, each turning every
cycle. One 9 by 18-bit multiplier forms the products digit by digit: five
steps of three cycles for ``t2`` to ``t6``, two turns of the ``G`` ring for
the 9-bit digits of ``W`` and three turns of the ``H`` ring for those of
``S``. A fold takes 67 cycles from the cycle in which both results are held,
and its last sum is complete three cycles later. Rows then follow at about 70
cycles with ``VSUM`` 1, where the scorer holds ``col_ready`` low while two
results wait for the fold. Clearing takes the 14 cycles after
``frame_open`` (and lasts while ``mbist_active`` is high), and a fold waits
meanwhile.

``acc_idle`` is high after reset. It falls at ``frame_open`` and rises again
once ``frame_end`` has been received and every row result of the frame has
been folded. Reads through ``acc_sel`` are valid while ``acc_idle`` is high.

Accumulator read port for the Kalman engine: ``acc_sel[4:0]`` selects
``16·marking + item`` with items 0 to 6 ``G_0..G_6``, 7 to 10 ``H_0..H_3``,
11 ``ROWS``, 12 ``RMIN``, 13 ``RMAX`` (items 14 and 15 read as 0);
``acc_data[63:0]`` follows one cycle later.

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

The Kalman engine tracks the road as a clothoid seen from above, in image
units: columns and rows of the bird's-eye view with square pixels. At a
distance ``d = 511 − r`` rows ahead of the bottom row, the centre column of
the left (−) and the right (+) marking is::

    x(d) = 256 + y0 ∓ W/2 + ψ·d + c0·d²/2 + c1·d³/6

``y0`` is the offset of the lane centre from column 256 at row 511, ``ψ``
the heading in columns per row, ``c0`` the curvature, ``c1`` its rate and
``W`` the lane width in columns. Columns grow to the right. A positive yaw
rate (a left turn) moves the road ahead to the right.

State and formats
~~~~~~~~~~~~~~~~~

Inside the engine every state component is scaled to columns with
``s = d/256``::

    X = (Y, Ψ, C0, C1, W) = (y0, 256·ψ, 256²·c0/2, 256³·c1/6, W)
    x(s) = 256 + Y ∓ W/2 + Ψ·s + C0·s² + C1·s³

Each component of ``X`` is a signed 32-bit value with 16 fractional bits
(Q16). The state words of the packet and the ``INIT_*`` registers carry the
physical quantities below. All but the curvature rate have exactly the bits
of the scaled component. The curvature rate word is ``6·C1``, saturated to
32 bits, and ``INIT_CURV_RATE`` is divided by 6 on loading, rounded to
nearest with ties away from zero.

================  =========  ======  ==============================
Word              Quantity   Format  Unit
================  =========  ======  ==============================
offset            ``y0``     Q16     columns
heading           ``ψ``      Q24     columns per row
curvature         ``c0``     Q31     columns per row²
curvature rate    ``c1``     Q40     columns per row³
width             ``W``      Q16     columns
================  =========  ======  ==============================

The covariance ``P`` of ``X`` (15 terms, upper triangle, row by row) is
held in col² with 56 fractional bits in a 64-bit word, whose upper half (Q24)
is the multiplier operand. ``X`` itself is kept in the upper halves of five
words between loops. Words written from a register hold it in the upper half
and zero in the lower half. Map of ``u_kalman_cov``:

==========  ==========================================================
Address     Content
==========  ==========================================================
0 to 14     ``P``
15          sign of the width term of the current marking, Q24
16 to 20    ``P·hᵀ`` of the current update, Q20
21 to 23    off-diagonal terms of the factorization
24 to 28    ``X``, Q16
29 to 49    normal equations, ``z``, reciprocals, ``r(i)`` and ``L`` of
            the current marking
52 to 63    copy of the settings, two to a word
==========  ==========================================================

At every frame open (``cfg_load``) the engine copies 23 settings in the order
``KAL_TRAVEL`` to ``KAL_P_LIMIT``, ``SPEED`` (zero-extended), ``YAW_RATE``
(sign-extended) and ``INIT_OFFSET`` to ``INIT_WIDTH`` into
words 52 to 63, setting ``2k`` in the upper and ``2k+1`` in the lower half of
word ``52 + k``, one word a cycle in the 12 cycles after ``cfg_load``.
``WINDOW_HALF`` is held in a register, loaded with ``cfg_load``. The engine is
idle at a frame open, so the copy never meets a loop. A ``kal_start`` that
comes during the copy is held and the loop starts after it, with
``kal_busy`` high from ``kal_start``. A register write that completes within
those 12 cycles takes effect in this frame or at the next open (the order is
free), and every setting is copied whole. A memory BIST run destroys the
copy with the rest of the memory, and the initialization that must follow
starts from a new copy.

Frame loop
~~~~~~~~~~

In the update form the loop predicts, updates with the left marking, then
with the right marking, starts the window writer, sends the packet and
waits for both to finish before ``kal_done``. In the initialization form
it loads ``X`` from the copy of the ``INIT_*`` settings and ``P`` from the
``KAL_P0_*`` diagonal (all other terms zero), starts the window writer and
sends no packet.

Prediction
~~~~~~~~~~

The travel per frame, in units of 256 rows, is
``δ = SPEED · KAL_TRAVEL`` rounded to Q32 (so ``δ`` saturates just below
0.5, 127 rows a frame). Moving ahead by ``δ`` gives ``x'(s) = x(s + δ)``::

    Y'  = Y + δ·Ψ + δ²·C0 + δ³·C1
    Ψ'  = Ψ + 2δ·C0 + 3δ²·C1 + YAW_RATE · KAL_YAW_GAIN
    C0' = C0 + 3δ·C1
    C1' = C1,  W' = W

The transition is applied as the six shears ``Xj += δ·Xj+1`` for
``j = 2, 1, 0, 2, 1, 2`` (the Taylor shift), to ``X`` and, as a row and a
column operation, to ``P``. The yaw term is added to ``Ψ`` after the
shears, rounded to Q16. Then ``KAL_Q_*`` is added to the diagonal of ``P``.
The shears and these additions saturate at the limits of the 64-bit word,
just below ±128 col², instead of wrapping. If the upper half (Q24) of any
diagonal term of ``P`` is then at or above ``KAL_P_LIMIT``, ``P`` is
reloaded from ``KAL_P0_*`` and ``X`` is kept. A saturated term reads
0x7FFF_FFFF, so it is reloaded at every setting of ``KAL_P_LIMIT``, and a
long loss of both markings can not overflow the covariance. A shear of
``X`` beyond the range of its component saturates it to 0x7FFF_FFFF or
0x8000_0000.

Measurements
~~~~~~~~~~~~

Per marking the engine reads the sums of section "Normal equations" and
forms ``M(i,j) = G(i+j)`` and ``b(i) = H(i)`` for ``i, j = 0 … 3``. With
``n`` the number of redundant sign bits of ``G0`` as a 64-bit value, ``M`` is
shifted right by ``33 − n`` and ``b`` by ``42 − n`` and both are rounded to
32 bits, so ``M(0,0)`` lies in 2^29 to 2^30 and ``b`` carries a further
factor 2^−9 (positions reach 511). Every entry of ``M`` is bounded by
``M(0,0)`` because ``|t| ≤ 1``, so no scaling per degree is applied. The
sums carry ``tk`` with 16 fractional bits, and raising the higher degrees for
a short row span would raise that quantization above the small pivots that
such a span gives.

``M = L·D·Lᵀ`` is factored column by column (``L`` unit lower triangular in
Q28, ``D`` and the products ``L·D`` in the scale of ``M``). The marking is
lost when ``ROWS < KAL_MIN_ROWS`` or when any pivot ``D(j)`` is below
``KAL_PIVOT_FLOOR``. An empty window gives ``D(0) = 0`` and a short dash a
small ``D(3)``. A lost marking gives no update, its status bit is set in the
packet header and its event (``ev_left_lost``, ``ev_right_lost``) is pulsed
once when the packet is issued.

The decorrelated measurements are ``z = L⁻¹·b`` and ``y(i) = 512·z(i)/D(i)``
in columns (Q16), with 256 subtracted from ``y(0)``. Their noise variances
are ``r(i) = σ²·2^(n−17)/D(i)`` in col² (Q16), with ``σ² = KAL_SIGMA2/256``
in col² per unit of row weight, and their rows are ``h(i) = (Lᵀ·H)(i)`` in
Q24, where ``H`` maps ``X`` to the cubic in ``t`` (``s = α − t``,
``α = 255/256``)::

    H = | 1   α    α²    α³    ∓1/2 |
        | 0  −1   −2α   −3α²    0   |
        | 0   0    1     3α     0   |
        | 0   0    0    −1      0   |

Each of the eight measurements, ``i = 0 … 3`` of the left marking and then
of the right, is a scalar update: the innovation ``e = y(i) − h·X`` (Q16),
``P·hᵀ`` rounded to Q20 and stored, ``S = h·P·hᵀ + r(i)`` kept in the
accumulator, ``K = P·hᵀ/S`` rounded to Q28 in registers, ``X += K·e``
rounded to Q16 and ``P −= K·(P·hᵀ)ᵀ`` on the 64-bit terms. Every ``S`` is
positive for ``KAL_SIGMA2`` of 0x8000 or more, with any ``KAL_P0_*`` and
``KAL_Q_*`` (0 included). A marking's weight ``ΣW`` over its rows is below
2^24, so ``r(i) ≥ σ²/ΣW`` then rounds to at least 2^−16 col². Smaller
values of ``KAL_SIGMA2`` are not supported.

A reciprocal normalizes its argument ``v`` to ``d`` in 2^30 to 2^31 by its
sign-bit count ``n``, takes the seed ``2^29 + e·2^19`` from a table of 64
ten-bit entries ``e = round((2^60/m − 2^29)/2^19)`` indexed by bits 29:24
of ``d`` (``m`` the middle of the entry's interval), and refines it twice by
``r ← r·(2 − d·r/2^60)``. Then ``1/v = r·2^(n−92)``. Apart from the
division of ``INIT_CURV_RATE``, every rounding in the loop is to nearest
with ties up and saturates to 32 bits. Every value that it rounds is the
exact result of its products and sums, saturated to 64 bits where it leaves
the accumulator, so a result beyond the range of its word takes the largest
or the smallest value instead of wrapping, and a result within it is exact.

Microprogram
~~~~~~~~~~~~

The loop is a microprogram of 631 words of 26 bits in
``ldt_kalman_microcode``, generated with its constant table by
``model/kalman_asm.py``, which also holds the program. The reference model
executes the same words with the semantics below, so the RTL and the model
agree bit for bit. The machine has 16 registers of 32 bits (``R0`` reads 0),
two accumulators ``A0`` and ``A1`` of 96 bits, the memory ``u_kalman_cov``, a
marking bit ``m`` and the flags ``lost[0]``, ``lost[1]`` and ``diverged``.
No register holds a value from one loop to the next.

Instruction word: op 25:21, accumulator 20, ``rd`` 19:16, ``ra`` 15:12,
``rb`` 11:8, immediate 7:0 (memory address 5:0, jump target 9:0). In a
product the ``rd`` field is the mode: bit 19 takes ``a`` from the memory,
bit 18 takes ``b`` as the power of two 1, 16, 128 or 256 selected by
``rb[1:0]``, bits 17:16 give the product shift of 0, 8, 16 or 24 bits. The shift of 24
bits takes only a power of two as ``b``.

=======  ============================================================
Op       Function
=======  ============================================================
MUL      ``A = (a·b) << shift``, ``a`` = ``R[ra]`` or the upper half of
         memory word ``imm``, ``b`` = ``R[rb]`` or a power of two
MAC      ``A += (a·b) << shift``
MSU      ``A −= (a·b) << shift``
LDA      ``A = mem[imm]``, sign-extended
STA      ``mem[imm] = sat64(A)``
LDR      ``R[rd]`` = upper half of ``mem[imm]``, the lower half when
         ``imm[6]`` is set
STR      ``mem[imm] = R[ra]·2^32``
EXT      ``R[rd] = sat32(round(sat64(A)·2^−k))``, ``k = imm − R[rb]``
         clamped to −32 … 63
NRM      ``R[rd]`` = redundant sign bits of ``sat64(A)`` (0 to 63)
SEED     ``R[rd]`` = reciprocal seed of ``R[ra]``
LDK      ``R[rd]`` = constant ``imm[4:0]`` of the table
MOV      ``R[rd] = R[ra]``
ACC      ``A`` = accumulator sum ``acc_sel = {m, imm[3:0]}``
CHK      ``lost[m] |= R[ra] < R[rb]`` (``rd`` 0), ``diverged |= R[ra] ≤ R[rb]``
         (``rd`` 1)
SETM     ``m = imm[0]``
CLRF     clear ``lost`` and ``diverged``
JMP      jump if ``rd`` selects always, ``lost[m]``, ``diverged`` or the
         initialization form
CALL     push the return address (four levels) and jump
RET      return
WPA      window writer parameter ``imm[2:0]`` = ``sat64(A)[59:20]``
WGO      start the window writer
PKW      packet word ``rd[2:0]``: the header for 0, else the upper half of
         ``mem[imm]``
END      wait for the writer and the packet, then pulse ``kal_done``
=======  ============================================================

One instruction issues per cycle, in order. Registers, accumulators read by
STA and WPA and the memory are accessed at issue. The multiplier takes a
32-bit ``a`` and 16 bits of ``b`` as eight radix-4 Booth digits, so a
product issues in two cycles, the second adding ``a`` times the upper half
of ``b`` 16 bits higher. When bits 31:15 of ``b`` are all equal the second
pass adds zero and is left out, so a product with a power of two or a small
``b`` takes one cycle. The reference model
splits ``b`` in the same way, ``b[15:0]`` as a signed value and
``b[31:16] + b[15]`` 16 bits higher.

Products and sums in an accumulator are exact. A pass adds its product at
its weight, below 2^79 in magnitude, and a loop issues at most one pass a
cycle within its 6,000 cycles. An accumulator therefore stays below
2^63 + 6,000·2^79 < 2^93 and never wraps. ``sat64`` limits a value to the
signed 64-bit range where it leaves the accumulator, at STA, EXT, NRM and
WPA. A pass goes through an operand stage, a multiplier
input stage, the Booth digits and carry-save tree, the carry-propagate add,
the shift of the product to its weight and the accumulate stage, so its
accumulator is written at the end of the fifth cycle after the issue cycle.
Every register write happens at the end of the second cycle after issue,
and EXT and NRM read the accumulator in the first of them. The sequencer
holds an instruction until the registers it reads are written, EXT, NRM,
LDA and ACC until no product is pending on their accumulator except one in
its accumulate stage, STA and WPA until no write to it is pending, PKW
while ``pkt_free`` is low, and END until the window writer is idle and the
packet was sent. The microprogram alternates independent chains between the
two accumulators to fill the multiplier.

Window writer
~~~~~~~~~~~~~

For each marking the microprogram computes, from ``X``, the curve value at
row 0 and its first three forward differences over the rows with 28
fractional bits. ``ldt_window_writer`` holds them in 40, 36, 30 and 22 bits
(integer ranges ±2048 columns, ±128, ±2 and ±2^−7) and, for row 0 to 511,
takes the column as the integer part of the value, writes the window of
section "Window table" with ``WINDOW_HALF`` and adds the differences (value
+= first, first += second, second += third, each modulo its width). A cubic
that stays within ±1024 columns over rows 0 to 511 has, by Markov's
inequality for its derivatives, forward differences of about 36, 0.38 and
0.0015 at most, so these widths hold every state whose curve lies within the
image with a margin of at least two. A curve further outside wraps and can
give windows at wrong columns. The differences are truncated to 28
fractional bits, so the curves are within 0.09 columns of the exact cubic.
One adder set serves both markings: the two sets of registers swap every
cycle, the left marking is stepped in the first and the right in the second
cycle of a row, and one table word is written every second cycle, the last
one cycle after the row counter ends.

Packet
~~~~~~

The buffer of ``ldt_state_egress`` holds the only copy of the packet. The
engine writes words 0 to 5 into it while the egress is free and then pulses
``pkt_send``, and the egress sends the packet from the buffer. The engine
writes only while ``pkt_free`` is high, so a buffer that is still sending
stalls the loop at the first word. The egress ignores writes while it
sends. The buffer is cleared by ``rst_n`` only.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
``pkt_we``      1      a packet word is written this cycle
``pkt_index``   3      word number, 0 header to 5 width
``pkt_word``    32     the word
``pkt_send``    1      one-cycle pulse in the cycle after word 5, the packet
                       is complete
``pkt_free``    1      from the egress: its buffer is empty and may be
                       written; it must fall in the cycle after ``pkt_send``
                       and stay low until the packet has left
==============  =====  ====================================================

Words are written in the order 0 to 5, each exactly once, not always in
consecutive cycles. The ``ev_left_lost`` and ``ev_right_lost`` pulses come
with ``pkt_send``. The registers STATE_OFFSET to STATE_WIDTH read words 1
to 5 of the buffer, the state of the last packet handed to the egress, and
they change while the engine writes the next one. Software therefore reads
them while STATUS bit 0 (loop busy) is 0. Words written without a
``pkt_send`` (a loop cut by a memory BIST run) stay in the buffer, where
these registers show them, until the next packet overwrites them.

The frame count of the header counts the update loops since the last
initialization, modulo 2^16, so the first packet after an initialization
carries 1. Bit 16 is ``frame_short`` as sampled with ``kal_start``, bits 17
and 18 are the lost flags of the left and the right marking.

Memory BIST
~~~~~~~~~~~

While ``mbist_active`` is high the sequencer, its pipeline, the settings
copy, the flags, the frame count and the window writer are cleared, and
``wt_we``, ``pkt_we`` and ``pkt_send`` are low. A packet already handed over
leaves from the egress buffer. The registers and the memory keep no meaning, so the next loop
must be an initialization, which writes every value that a later loop
reads.

Cycle budget
~~~~~~~~~~~~

Counted from ``kal_start`` to ``kal_done`` with ``pkt_free`` high, by
``model/loop_cycles.py`` from the microprogram and the issue and stall rules
of section "Microprogram":

===============================  ==============  ===============
Loop                             After the copy  During the copy
===============================  ==============  ===============
initialization                   1,171           1,182
update, both markings            4,751 to 5,110  4,762 to 5,121
update, covariance reloaded      4,788 to 5,147  4,799 to 5,158
update, one marking lost         3,407 to 3,628  3,418 to 3,639
update, both markings lost       2,063 to 2,146  2,074 to 2,157
===============================  ==============  ===============

A product whose ``b`` is a power of two, a constant of the microprogram or
the reciprocal ``r`` takes the same number of passes on every operand. Each
range runs from every other product taking one pass to every other product
taking two. A ``kal_start`` in the cycle after ``cfg_load`` waits 11 cycles
for the settings copy (last column), as in the Kalman unit testbench, whose
cases lie within these ranges. At the top level an update loop starts after
the copy. Every loop includes the 1,026 cycles of the window writes. The
longest update loop is within the 6,000 cycles of the frame loop but above
the 2,700 cycles planned, mainly because each dependent step waits
for the multiplier pipeline and many products take two passes.

Reference model
~~~~~~~~~~~~~~~

``model/kalman.py`` provides ``initialize(cfg)``, which returns
``(state, windows)``, and ``frame_loop(state, sums, cfg, frame_short)``,
which returns ``(state, packet, windows, left_lost, right_lost)``. ``cfg``
maps register names of the interface specification to raw register values,
``sums`` is a pair (left, right) of dictionaries with ``G``, ``H``,
``ROWS``, ``RMIN`` and ``RMAX``, ``packet`` is the six words and
``windows`` the 512 table words. ``SETTINGS`` lists the Kalman settings by
address with their reset values, and ``Reference`` is the floating-point
filter used to check the fixed-point one.

Test
----

The test access port follows IEEE 1149.1, whose controller is summarized
in the overview "JTAG interface? It is very simple" (in Russian), section
"TAP controller". The instruction register has 4 bits:

=============  ======  ==============================================
Instruction    Code    Data register
=============  ======  ==============================================
IDCODE         0001    32-bit identification, ``32'h14C4_4001``
MBIST          1000    13 bits: busy, done, fail per macro
BYPASS         1111    1 bit, also selected by every unused code
=============  ======  ==============================================

IR capture loads ``0001``. IDCODE is selected at the TCK edge that enters
Test-Logic-Reset, since TCK may stop in that state. The
instruction changes on the rising TCK edge that leaves Update-IR.
``jtag_tdo`` and ``jtag_tdo_en`` are updated on the falling edge of TCK.
``jtag_tdo_en`` is high in Shift-IR and Shift-DR only, and ``jtag_tdo`` is
high impedance otherwise.

MBIST data register, shifted out least significant bit first: bit 0 busy,
bit 1 done, bits 2 to 12 fail of ``u_band_bank0`` to ``u_band_bank7``,
``u_win_table0``, ``u_win_table1``, ``u_kalman_cov``.

Every Update-IR that loads MBIST, also when MBIST is already the current
instruction, starts a new run. At that edge the TAP toggles its request bit
and clears its result, so Capture-DR shows busy 1, done 0 and no fail bits
from then on. ``ldt_mbist`` answers with an acknowledge bit, which it sets to
the inverse of the request when a run starts and to the request when the run
ends. The TAP reads the acknowledge through ``ldt_sync2`` and takes the result
only when the synchronized acknowledge changes to the value of its request.
A change to the other value is ignored, because two loads within one run
bring the request back to the old acknowledge. The fail bits are held stable
in the ``clk`` domain from the end of a run until the next start, and
Capture-DR samples them only after it has taken the result, so they cross as
held data without synchronizers.

The level ``mbist_select`` (MBIST is the current instruction) crosses into
``clk`` through ``ldt_sync2``. The request passes one more ``clk`` flop, so
the select, launched on the same TCK edge, is never later than the request.
The select falls on loading another instruction, on entering
Test-Logic-Reset and on ``jtag_trst_n``, and that ends a run. A request that arrives while the select
is low is acknowledged without a run. A load in mid-run restarts the run from
its first element.

``mbist_active`` rises at the ``clk`` edge at which a run starts and stays
high until the MBIST instruction is left, also after the run has ended, so
the tracker stays held while the result is read. When the synchronized
select falls during a run, the controller's accesses stop at the next edge,
its ``A_BIST_EN`` output falls one cycle later, and ``mbist_active`` falls
two cycles after that. After a completed run it falls at the first edge
that sees the synchronized select low. Either way it falls within seven
``clk`` cycles of the TCK edge that leaves the instruction. The accesses
and ``A_BIST_EN`` reach the macro pins one cycle after they leave the
controller, through the stage beside each macro.
While it is high the pixel ingress holds ``s_pix_tready`` low and the frame
loop is held, and the state egress finishes the packet in its buffer. The
functional enables of every macro must be low from the third ``clk`` edge
after ``mbist_active`` rises until it falls. After it falls the tracker
reinitializes at the next frame open.

``rst_n`` clears the controller and sets every fail flag at its assertion,
so that a result lost to the reset never reads as a pass. ``mbist_active``
falls with it and stays low, although MBIST is still the instruction. For
the first four ``clk`` cycles after the internal reset ends the controller takes the
synchronized request as already served and sets its acknowledge to it. The
acknowledge keeps its value through ``rst_n``, so a load during the reset
leaves the TAP a change to take and the TAP takes the result. Capture-DR then shows busy 0, done 1 and all 11
fail bits set, and a reset alone never starts a run. The register reads
so until MBIST is loaded again.

March C- on all 11 macros in parallel: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1)
⇓(r1,w0) ⇕(r0), with all-zero and all-one words, 512 addresses (the 64x64
macro's accesses beyond address 63 are masked). A read and the write that
follows it take two cycles at one address, and an element follows the last
access of the one before without a gap. One idle cycle is kept before and
after ``A_BIST_EN`` changes at the macro pins.

A run is sequenced as follows, in ``clk`` cycles from the start, at the
controller's outputs:

==================================================  ======
Step                                                Cycles
==================================================  ======
``mbist_active`` high, functional ports go quiet    4
``A_BIST_EN`` high, idle                            1
accesses, 512 + 4 × 1,024 + 512                     5,120
idle, then ``A_BIST_EN`` low                        1
idle with ``A_BIST_EN`` low, last compare           2
acknowledge                                         1
total                                               5,129
==================================================  ======

A run left in mid-run has one cycle with ``A_BIST_EN`` low before the
acknowledge, because its result is never read. The crossings add about three
``clk`` cycles after Update-IR.

The address, background and controls cross the die from ``ldt_mbist`` to all
11 macros, so each wrapper registers them in its own stage, which is placed
beside the macro's pin edge and drives that macro's BIST pins only. The
stage flops are clocked on the rising edge of ``clk`` and cleared by the
internal ``rst_n``. They carry the ``keep`` attribute, because the 11 stages
hold equal values and synthesis would otherwise merge them into one.

======================  ============  ===========  ================
Register                512x32 bits   64x64 bits   Macro pin
======================  ============  ===========  ================
``stage_bist_en``       1             1            ``A_BIST_EN``
``stage_bist_men``      1             1            ``A_BIST_MEN``
``stage_bist_wen``      1             1            ``A_BIST_WEN``
``stage_bist_ren``      1             1            ``A_BIST_REN``
``stage_bist_addr``     9             6            ``A_BIST_ADDR``
``stage_bist_din``      32            64           ``A_BIST_DIN``
total                   45            74
======================  ============  ===========  ================

Every BIST pin therefore sees the controller's output one cycle late, and
``A_BIST_EN`` passes the same stage as the accesses, so the idle cycles
around its changes keep their places at the pins. ``A_BIST_BM`` is tied to
all ones in the wrappers. Each macro has its own comparator and sticky fail
flag (``ldt_mbist_compare``). The compare enable and the expected bit pass
two registers in ``ldt_mbist``, one for the stage and one for the read, so
they reach the comparator in the cycle in which the read data is on the
macro outputs. The read data is registered there and compared in the next
cycle, because the macro output arrives late in the cycle.

Scan
~~~~

Full scan uses ten chains of ``sg13g2_sdfrbpq`` flops, balanced within five
flops. The scan stage replaces every flop of the ``clk`` and ``axi_clk``
domains by ``sg13g2_sdfrbpq`` with its enable on ``scan_en``. The flops of
the test access port, every flop on ``jtag_tck`` or in ``ldt_tap``, stay
plain and off the chains. The chains are stitched by the flow's own script
in placement order after global placement, and the script writes the scan
chain definition (a DEF ``SCANCHAINS`` section) with them. Each south
channel takes a strip of the core holding as many flops as its chains. The
40 flops per chain nearest the channel are dealt to its chains in turn, so
every chain can pass a narrow neck between empty areas. Beyond them each
chain takes a range of directions from the channel, and its flops are ordered
as a tour from its head back to its tail. A synchronizer's
two stages are kept together, so no chain ends on a first stage.

A negative-level lockup latch (``sg13g2_dllrq_1``, reset tied high) is
inserted wherever a chain passes between ``clk`` and ``axi_clk`` flops, and
no other hop exceeds 200 um. Each chain begins and ends on a ``clk`` flop
that a placement region holds in its south channel (section "Floorplan"),
so the hops from and to the pins also stay within 200 um.

Clock gates are ``sg13g2_slgcp_1`` behind ``ldt_clock_gate``, with their
test enable on ``scan_en``, so every gated flop shifts. The gated flops are
the settings bytes of the register file, one gate for each byte of 0x24 to
0x74 (84 gates). In ``test_mode`` every internal reset comes straight from
its port, bypassing the reset synchronizers, so ``rst_n`` and
``axi_rst_n`` must be held high while the chains shift. In shift both
``clk`` and ``axi_clk`` run at 25 MHz, and capture is timed at the
functional periods.

Row and frame budgets
---------------------

Three cycle counts bound the design. The testbench prints each as a figure
and sign-off holds it to its limit. The measured figures are those of the
bench runs ``workload`` and ``mbist`` in the sign-off record of the
sixteenth run (4b342b7, ``runs/signoff.csv``), measured as described in
"Estampie-LDT verification", section "Measurements". The workload runs
with ``VSUM`` 4, the heaviest setting for the band.

=====================  ========  ========  ========  ========
Figure                 Limit     Planned   Measured  Margin
=====================  ========  ========  ========  ========
``row_cycles``         80        72        71.5      10.6%
``frame_loop_cycles``  6,000     2,700     5,088     15.2%
``mbist_cycles``       50,000    5,200     5,163     89.7%
=====================  ========  ========  ========  ========

A row is 64 beats and the ingress takes one beat a cycle, so the stream
alone needs 64 cycles a row. In the band a row needs 16 write cycles and,
with ``VSUM`` 4, 2 windows × 6 chunks × 4 reads = 48 read cycles, 64 in
all, since a write takes its cycle from the reader. The reader keeps two
chunks in flight and moves to the next window and row without a gap. The
accumulator folds a row's two results in 67 cycles, so at 16 lanes the fold
sets the row rate, 71 cycles with the handshakes around it. Wider scorers
leave the fold as it is, and ``tests/lanes/run.sh`` measured 70.5 and 70.0
cycles a row at 24 and 32 lanes.

The frame loop must end within the 6,000 cycles of the warp engine's
vertical blanking, counted from the last row accumulated to the last window
written. The loop starts in the cycle after the accumulator has folded the
frame's last row, so the bound applies to the loop itself. The longest
update loop of section "Cycle budget" leaves 853 of these cycles.

A memory BIST run is 5,129 ``clk`` cycles (section "Test"). The measured
5,163 cycles also contain the crossings between TCK and ``clk`` and up to
one poll of the TAP.

Floorplan
---------

The die is a 2:1 rectangle with the core 25 um inside it. Data flows from
west to east. Pixels enter on the west edge, the band banks line the north
and south core edges, the band reader, column summer, scorer array and
accumulator fill the centre band, and the Kalman engine, window writer,
state egress and register file sit at the east end beside their pins.

The kit's 512x32 macro is 416.64 by 191.34 um and its 64x64 macro 784.48 by
64.36 um (kit LEF). The ten 512x32 macros and the 64x64 macro cover
10 × 0.0797 + 0.0505 = 0.848 mm². With about 0.67 mm² of standard cells at
56% utilization the core needs (0.848 + 0.67) / 0.56 = 2.71 mm². A 2,400 by
1,200 um die has a 2,350 by 1,150 um core of 2.70 mm².

Each macro row holds five 512x32 macros, 5 × 416.64 = 2,083.2 um wide,
flush on its core edge. Banks 0 to 3 and ``u_win_table0`` form the north
row in R0 with their pins facing south, and banks 4 to 7 and
``u_win_table1`` the south row in MX with their pins facing north. The first
macro of a row touches the west core edge and the window table the east
core edge, and the four channels between the macros are (core width −
2,083.2 um) / 4 wide, 66.7 um in the 2,350 um core. The floorplan script
fails when a channel is narrower than 40 um, which needs a core of at least
2,083.2 + 4 × 40 = 2,243.2 um and a die of at least 2,293.2 um. The rows
leave a centre band 1,150 − 2 × 191.34 = 767.3 um high. Every macro's pins
face the centre band, so the 256 read bits leave the banks straight into
their capture registers and no signal has to cross a macro.
``u_kalman_cov`` is placed at the east under the north row, in R0 with its
pins facing south to the Kalman datapath and its east edge 120 um from the
core edge. Its north edge lies 120 um below the halo of the north row. The
macro blocks Metal1 to Metal4, and Metal5 runs along it, so no wire can
cross it from north to south. The 120 um above it are therefore a hard
placement blockage that carries only the wires to the pins of
``u_band_bank3`` and ``u_win_table0``, and every cell that it serves lies
on its pin side. Every macro has a halo of 5 um on its pin edge and 10 um
on its sides, and none on the core edge (``u_kalman_cov`` has 10 um on its
north edge).

The channels carry the south pins and hold no standard cells apart from pin
buffers and the first and last flop of each scan chain. In each south
channel a strip of 35 um at the core edge takes the pin buffers and a strip
from 110 to 150 um takes the chain ends, so a chain end lies at most
25 + 150 um above its pin plus its offset across the channel, within the
200 um hop limit. The rest of every channel is a soft placement blockage.
Macros and pins are placed by scripts that find them by name, and each
interface is kept together on its edge in bit order:

==============  =========================================================  ======  =======
Edge            Pins                                                       Layer   Pitch
==============  =========================================================  ======  =======
west            ``s_pix_*``, 68 pins centred on the core's mid-height      Metal3  3.36 um
east, upper     ``axi_clk``, ``axi_rst_n`` and ``s_axil_*``, 100 pins      Metal3  3.36 um
                ending 40 um below the north row
east, lower     ``m_st_*``, 35 pins from 60 um above the south row         Metal3  3.36 um
south, first    ``scan_in`` and ``scan_out`` of chains 0 to 2              Metal2  2.88 um
south, second   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, chains     Metal2  2.88 um
                3 and 4
south, third    ``jtag_*`` (6 pins), chains 5 and 6                        Metal2  2.88 um
south, fourth   chains 7 to 9                                              Metal2  2.88 um
==============  =========================================================  ======  =======

The south channels are counted from the west. The largest group, 10 pins
at 2.88 um, takes 28.8 um of the 46.7 um between the halos of a 66.7 um
channel.

The outline is fixed at RTL freeze from the cell area of the first routed
run at 56% utilization, because the clock tree and timing repair add 15 to
20% to the synthesized area. The die width ``W`` then follows from
(W − 50)·(W/2 − 50) = (0.848 mm² + routed cell area) / 0.56, and the flow
takes it as ``DIE_WIDTH``. Utilization is cells and macros over the core
area, as the project's placement check measures it.

Clock structure
---------------

``clk`` enters in the second south channel and one tree drives every
``clk`` flop and the ``A_CLK`` and ``A_BIST_CLK`` pins of all 11 macros.
The macros are clocked 0.3 to 0.5 ns before their capture registers. Their
address and data inputs have setup to spare (the 512x32 macro's address
setup at the slow corner is negative in the kit's Liberty), while their
read path is the tightest in the block and their inputs need 0.85 to
0.92 ns of hold, so the early clock helps both (section "Timing budgets").

``axi_clk`` enters on the east edge, and its tree is built to the insertion
delay of the ``clk`` tree. Every path between the two domains is timed on
the common rising edge, and a difference in insertion delay would turn
each of them into a hold path. The chip's divider delivers ``axi_clk`` 0 to
0.5 ns after ``clk`` at the pins, and every mode's SDC models this as
source latency of 0 to 0.5 ns on ``axi_clk``. The ``axi_clk`` tree also
feeds the 84 clock gates (``sg13g2_slgcp_1``) of the register file's
settings bytes. Each gate opens for a write of its byte or for
``axi_rst``, and its test enable is ``scan_en``. In the ``clk`` tree 56
more gates stop the clocks of registers that hold (section "Clock
gating").

``jtag_tck`` enters in the third south channel and drives the flops of the
test access port only, on the rising edge and, for ``jtag_tdo`` and
``jtag_tdo_en``, on the falling edge. It is asynchronous to the other
clocks and crosses only through synchronizers and held data, so its tree
is not balanced against them. Every clock net is buffered to a fanout of 8
at most. In shift the tester drives ``clk`` and ``axi_clk`` at 25 MHz, and
the lockup latches cover the skew between their trees.

Clock gating
------------

In the sustained-tracking workload of release 1.2 the clock took most of
the power: 45.9 mW in 9,230 flops and 17.6 mW in the tree, of 90.96 mW,
while only the register file's 84 byte clocks were gated. A flop that
holds its value still draws about 4.5 uW at 115 MHz in its clock pin, and
its share of the tree about 1.9 uW more. Between rows, outside the frame
loop and outside memory test most registers hold, so 56 gates now stop
their clocks there.

Every gate is an ``ldt_clock_gate`` (``sg13g2_slgcp_1``) fed from ``clk``,
and none feeds another, since a gate behind a gate adds the depth of a
branch to the tree. Its
enable is the load condition of the registers behind it, or a superset of
it, and those registers keep their own load conditions, so a gate only
removes edges in which its registers hold. Where a gate covers a whole
unit, its enable is the union of every condition under which a register
of the unit changes. The test enable of every gate is ``scan_en``, so in
shift every flop is clocked. Each enable comes from flops through a few
gates, and the gating checks are timed in every mode and corner.

================================================  =====  ===========================================================  ======  =========
Gate                                              Flops  Enable                                                       Closed  Estimate
================================================  =====  ===========================================================  ======  =========
``u_kalman_engine.u_engine_gate``                 298    engine busy, a settings copy, ``kal_start``, ``cfg_load``,   87.5%   1.56 mW
                                                         a packet, ``mbist_active``, the first edge after reset
``u_kalman_engine.u_registers_gate``              480    ``write2_valid``                                             98.9%   2.85 mW
``u_kalman_engine.u_accumulator_gate``            128    ``load_valid[1] | product_valid[4]``                         96.4%   0.74 mW
``u_kalman_engine.u_product_gate``                405    a product issued or in flight, a memory load                 93.1%   2.26 mW
``u_kalman_engine.u_window_writer.``              256    a window parameter written, or the writer running            97.1%   1.49 mW
``u_difference_gate``
``u_mbist.u_run_gate`` and a gate for each        453    a memory test requested or running                           100%    2.7 mW
macro's compare (12 gates)
``u_stage_gate`` of the 11 macro wrappers         524    ``bist_en | stage_bist_en``                                  100%    3.1 mW
``u_accumulator.u_ring_gate``                     981    a clear, ``FOLD_G``, ``FOLD_H``, an operand, product or      34%     2.0 mW
                                                         carry in flight
``u_accumulator.u_fold_gate``                     142    fold state not ``IDLE``, an operand or product in flight     16.1%   0.14 mW
``u_accumulator.u_row_gate``                      143    a row handshake, a fold start, ``frame_open``,               96.4%   0.83 mW
                                                         ``mbist_active``
``u_accumulator.u_power_gate``                    93     a power step in flight                                       88.0%   0.49 mW
``u_pixel_ingress.u_beat_gate``                   132    a beat pushed or stepped                                     21.7%   0.17 mW
``u_pixel_ingress.u_tail_gate``                   66     a push into a queue that is neither empty nor drained        98.9%   0.39 mW
``u_band_writer.u_start_gate``                    32     a row start accepted, ``mbist_active``                       98.8%   0.19 mW
``u_band_writer.g_gather[k].u_gather_gate``       4x64   a beat for word ``k``, a bank write cycle, ``mbist_active``  61 to   1.01 mW
                                                                                                                      80%
``u_band_reader.u_job_gate``                      44     a job taken                                                  95.1%   0.25 mW
``u_band_reader.u_capture_gate``                  256    a read issued in the cycle before, ``mbist_active``          43.0%   0.66 mW
``u_band_reader.u_pixel_gate``                    256    the capture or the tags changed at the edge before           41.1%   0.63 mW
``u_column_summer.u_tag_gate``                    82     ``chunk_start``                                              85.6%   0.42 mW
``u_column_summer.u_partial_gate``                320    ``pix_valid``                                                42.4%   0.81 mW
``u_column_summer.u_out_gate``                    361    a chunk sum loaded                                           85.6%   1.85 mW
``u_scorer_array.u_config_gate``                  48     ``cfg_load``                                                 100%    0.29 mW
``u_scorer_array.u_stage1_gate`` to               1,588  the valid of the stage before                                58 to   6.72 mW
``u_sum_gate`` (seven gates)                                                                                          71.2%
``u_scorer_array.u_result_gate``                  132    a product in flight, a row result not yet loaded             83.1%   0.66 mW
``u_window_control.u_table_gate``                 177    a table write, the row lookup                                96.2%   1.02 mW
``u_state_egress.u_packet_gate``                  192    a packet word written while none is sent                     100%    1.15 mW
================================================  =====  ===========================================================  ======  =========

The closed share is counted over the 212,249 cycles of the ``workload``
run of the testbench, and the estimate is flops x closed share x 6 uW.
Together the estimates come to 34 mW. On the final database of the
eleventh run the sign-off power check read 42.8 mW against 90.96 mW
without the gates and the band read change, of which 27.9 mW in the
flops, 8.5 mW in the clock tree and 9.7 mW in the macros.
The accumulator's rings and their phases stop together, and the read port
finds an entry relative to the phase, so a fold that starts from another
turn of the rings reaches the same sums. ``acc_data`` then differs from
the ungated design in mid-fold, where reads are not valid, and agrees
once ``acc_idle`` is high.

Each unit has a lockstep test (``tests/gating``) that runs the gated unit
beside a copy with ``scan_en`` high, with every gate open, on
constrained-random inputs, and compares every output in every cycle
(``acc_data`` of the accumulator after valid reads).

Gate placement follows one rule. After global placement each gate moves to
the centroid of the registers that it clocks, so that its gated net is
short, and where that leaves more than 1 mm of enable wire, it moves back
toward the enable's driver until the wire is 1 mm. The tree stage feeds
each gate 0.5 to 1 ns ahead of its registers, so an enable launched by
them has about 7 ns to the gating check at the slow corner, where a
buffered millimetre of Metal2 or Metal3 takes about 0.5 ns. A gate stays
inside the box of its clock domain's registers.

The tree builder hangs every gate on a leaf of the ``clk`` tree and then
balances the gated branches with delay buffers on the others, from its
own delay estimate. With 45 gates this left the ``clk`` registers 3.03 to
4.74 ns late at the slow corner (2.06 to 2.42 ns before the gates), so the
tree stage removes those delay buffers. ``sg13g2_slgcp_1`` comes in one
size, and one gate took 0.74 ns to drive its branch, so each gate drives a
``sg13g2_buf_8`` beside it. The tree builder's root buffer below that
buffer goes, and the branch's leaves take ``sg13g2_buf_2`` where their net
spans up to 80 um and ``sg13g2_buf_4`` up to 250 um, as the free tree's
leaves do; a leaf whose net spans more keeps its ``sg13g2_buf_8``, and
buffers between whose net spans up to 150 um take ``sg13g2_buf_4``. The
tree builder may cluster registers far apart into one leaf (the BIST
compare of band bank 3 had its check and fail registers 675 to 700 um
from its leaf, at 155.66 ps of clock slew at typical against 150 ps) or
hang a register on a net of leaf buffers (a window writer register
454 um from its ``sg13g2_buf_8``, at 150.81 ps), so registers over
350 um from the tree buffer that drives them get a ``sg13g2_buf_2`` of
their own beside them, on that buffer's net. A tree buffer whose loads are
all such registers is moved among them instead. Each gate on the ``clk`` tree is then fed from a buffer
placed beside a trunk net of ``sg13g2_buf_8``, at most 1,200 um away,
whose measured arrival brings the mean arrival of the gate's registers to
that of the ungated registers, measured again in each of eight trials, as
for the macro clocks. No tree net takes more than 8 loads.

Reset distribution
------------------

The core reset leaves ``u_core_reset_sync`` through the ``test_mode``
multiplexer and reaches the ``RESET_B`` pins of about 8,400 ``clk`` flops.
Synthesis folds the AXI4-Lite reset's multiplexer into its loads, so that
reset leaves through three gates after the synchronizer's second flop, and
its ``test_mode`` leg through a fourth gate that is constant outside test.
Each of these nets is rebuilt at the placement stage, after scan
stitching, as a buffer tree: the sinks are split along the longer side of
their bounding box into groups of at most 8, a buffer is placed at each
group's centre, and the buffers are grouped the same way level by level,
so that every sink sees the same number of levels. Each buffer is sized
until its loads' transition at the slow corner is under 0.8 ns by the
placement estimate, a third under the transition limit, which leaves room
for the detours of routing. The trees are held as built through placement
repair and released at the tree stage.

Recovery and removal are checked at every flop. The core reset has a full
``clk`` period from the synchronizer's second flop, so a tree of about
2 ns at the slow corner leaves several nanoseconds of recovery slack.

Power grid and IR drop
----------------------

VDD and VSS are distributed on these layers:

=============  ==========================================  ======  ========
Layer          Shapes                                      Width   Pitch
=============  ==========================================  ======  ========
Metal1         followpins along every cell row             0.44    row
Metal5         straps across each macro's upright Metal4   2 um    24 um
               supply pins, tied to TopMetal1
TopMetal1      vertical stripes over the core              5 um    60 um
TopMetal2      horizontal stripes over the core            5 um    60 um
TopMetal1/2    core ring, VDD and VSS 5 um apart           8 um
=============  ==========================================  ======  ========

The pitch is that of one net, with VDD and VSS stripes 25 um apart. The
macro straps cover 2 × 2 / 24 = 17% of Metal5 above the macros, which
leaves the rest to the read bits. The ring lies 2 um outside the core and
takes 2 + 8 + 5 + 8 = 23 um of the 25 um margin. Signals route on Metal2
to Metal5 only.

TopMetal2 shapes that run side by side for more than 50 um are kept 5 um
apart wherever either of them is wider than 5 um (the kit's rule TM2.bR),
in straps and rings too. The stripes are 5 um wide, so the rule binds only
at the 8 um ring. The two ring segments are 5 um apart, and the first
stripe lies 20 um inside the core, 22 um from the ring. The rule must be
measured on the final GDS.

Supply enters at five taps per rail on the TopMetal2 ring, 20 um wide.
VDD has three on the north edge (at 1/6, 1/2 and 5/6 of the die width) and
two on the south edge (1/3 and 2/3), and VSS the reverse. The taps are the
feed points of the IR-drop check.

The static drop limit is 2% of the supply on each rail at 1.25 times the
power of the heavier workload, sustained tracking or an all-macro BIST run.
Drop is linear in current, so at the workload's own power the limit is
2% / 1.25 = 1.6%, the sign-off limit, or 19.2 mV of 1.2 V. The first
estimate of 80 to 100 mW for either workload (about 5.5 mW for each macro
that is accessed every cycle) gives up to 100 mW / 1.2 V = 83 mA a rail,
about 17 mA a tap. These power figures are estimates until the power of the
final netlist is computed with the workload's activity.

Timing budgets
--------------

Every mode is closed at the slow corner (1.08 V, 125 C, maximum RC) and
the fast corner (minimum RC) with 0.26 ns setup and 50 ps hold uncertainty
and 5% OCV (derates of 1.05 late and 0.95 early on cells and nets).

The bank read path binds. The band reader registers the bank address, the
macro returns the word, and a capture register against the macro's pin
edge takes it with no logic between. The kit's Liberty gives 6.38 to
6.55 ns from clock to ``A_DOUT`` at the slow corner over its range of slew
and load (kit's figures), 6.88 ns with the 5% late derate. That leaves
8.695 − 0.26 − 6.88 = 1.56 ns for the wire and the setup of the capture
flop. The scan flop's setup there is about 0.2 to 0.3 ns, so about 1.3 ns
remains for the wire, and the capture register must sit within 100 um of
its pin. The macro's early clock adds 0.3 to 0.5 ns to this path. The
crossbar stage that follows carries 256 bits over up to 1.2 mm through
three mux levels.

Hold binds at the macro inputs at the slow corner. The 512x32 macro asks
for 0.85 ns of hold on ``A_ADDR`` and 0.91 ns on ``A_DIN`` with sharp slews
(kit's figures), against about 0.43 ns from clock to output of the
launching flop. With the macro clocked 0.3 ns early and 50 ps of
uncertainty the slack is 0.43 + 0.3 − 0.91 − 0.05 = −0.23 ns, about
−0.25 ns with the early derate, on some 550 pins. Hold is therefore
repaired at the slow and the fast corner, with about 550 delay cells along
the macros' pin edges.

The memory BIST inputs have the same hold problem, 0.91 ns at the 512x32
macro's ``A_BIST_DIN`` and 1.05 ns at the 64x64 macro's (kit's figures).
Their stage launches on the rising edge, so its 524 flops take the same
repair, with delay cells along the pin edges between each stage flop and
its pin. The stage leaves the broadcast from ``ldt_mbist``, which spans up
to 2.6 mm, a whole cycle to reach it.

The multiplier, the reciprocal seed and the scorer's adder trees are split
into stages until the placed slack at the slow corner, with scan flops,
clock gates, OCV and uncertainty in, is within 5% of the period
(0.43 ns).

The port budgets are the external delays of the specification's limits.
What remains inside the block, after uncertainty, is:

=======================  ============  ========  =======  ========
Ports                    Clock         Period    Outside  Inside
=======================  ============  ========  =======  ========
``s_pix_*``              ``clk``       8.695     3.9      4.54
``m_st_*``               ``clk``       8.695     3.5      4.94
``s_axil_*``             ``axi_clk``   17.39     7.8      9.33
``jtag_tms``, ``_tdi``   ``jtag_tck``  50        20       29.74
``jtag_tdo``, ``_en``    ``jtag_tck``  50        18       6.74
``scan_*`` in shift      ``clk``       40        16       23.74
=======================  ============  ========  =======  ========

All figures are in ns. TDO and its enable are launched on the falling edge,
so they have 25 − 18 − 0.26 = 6.74 ns. The ``axi_clk`` source latency of up
to 0.5 ns comes on top of the AXI4-Lite figures. The reset ports and the
crossings between ``jtag_tck`` and ``clk`` are bounded to one ``clk`` period,
with hold not checked, as their SDC states.

Transition limit
----------------

Every mode's SDC limits the transition at every pin to 1.2 ns. The kit's
standard-cell Liberty characterizes input transitions at 0.019, 0.097,
0.174, 0.329, 0.641, 1.263 and 2.507 ns, and its own limit is the last of
these. Between 1.263 and 2.507 ns every delay and constraint is read from
the widest step of its table, where interpolation is least accurate, so the
limit stays below the last step but one. At the slow corner a stage that
switches at 1.2 ns takes about 1 ns, an eighth of the 8.695 ns period, so
no path can hide such a stage without it showing in setup. The SRAM
macros keep their own lower limits (0.595 ns at the slow corner on the
512x32 macro's inputs). The placement and tree stages repair to this limit,
and sign-off holds it at every corner.

Wire estimate
-------------

Before routing, the flow times and repairs on estimated wires. The values
are fitted to the extracted wires of a routed run (the run at commit
101f88e, 67,309 nets): each net's routed length on each layer, read from the
database, against its extracted nominal capacitance and resistance, by least
squares.

=========  ==================  ==================  ==================  ==================
Layer      Kit's C (fF/um)     Extracted C         Kit's R (ohm/um)    Extracted R
=========  ==================  ==================  ==================  ==================
Metal2     0.169               0.138               2.54                2.42
Metal3     0.183               0.157               1.54                1.25
Metal4     0.166               0.145               0.63                0.65
Metal5     0.086               0.200               0.68                0.63
=========  ==================  ==================  ==================  ==================

The kit's values come from the flow scripts' correlation for the platform.
Metal5 carries the long nets and runs beside the supply straps, and its
capacitance is more than twice the kit's figure. Global route takes the
fitted layer values.

The placement estimate has no layers: it takes one capacitance and one
resistance per micron of Steiner length. Over all 56,755 signal nets the
extracted capacitance is 0.172 fF per micron of Steiner length, and routed
length was 1.00 to 1.08 times the Steiner length in every length class.
Resistance per micron of Steiner length falls with length, from 8.8 ohm on
nets under 20 um (vias and pin access) to 1.0 ohm on nets over 400 um, the
only nets where wire resistance counts. The estimate takes 0.172 fF and
1.0 ohm per micron for signals, and 0.160 fF and 0.9 ohm for clock nets.
The clock values were fitted again on the eleventh run's routed database,
after clock gating had split the trees: over its 110 clock nets longer than
400 um of half-perimeter, extraction gives 0.157 fF and 0.92 ohm per micron
(0.168 fF and 1.09 ohm from 400 to 800 um, 0.144 fF and 0.71 ohm above
800 um, 32 nets). The earlier value, 1.5 ohm, was fitted before gating, when
the clock nets routed mostly on Metal2 and Metal3; it made long feeds slower
in the tree stage's estimate than they route, by about 0.16 ns per mm, so
the tree stage placed hold buffers for skew that routing removes. The slow corner scales
capacitance by 1.12 and the fast corner by 0.88, as sign-off's extraction
does; resistance stays nominal.

On the same routed database, the previous estimate (the kit's layer values
averaged over Metal2 to Metal5, scaled by 1.11) read the worst 100
endpoints outside the reset and ``scan_en`` paths 0.44 ns better on average
than the extracted wires, and 15 of them within 0.2 ns. The fitted
estimate reads them 0.002 ns worse on average, 88 of them within 0.2 ns,
and 4 more than 0.4 ns too well, on paths through cells whose slew is over
the transition limit above.

Added cells and repair margins
------------------------------

Placement, the clock trees and repair add about 17,000 cells to the
53,975 of synthesis, and routing adds the antenna diodes. The table of
each run (``make added-cells``, ``flow/added_cells.py``) groups them by
kind and stage. In the eighth run (release 1.1) placement repair took 1.97
points of the core, the clock trees 0.86, hold delay cells 0.73, antenna
diodes 0.44, the reset trees 0.33 and the ``scan_en`` tree 0.32.

The fanout limit is 8. It is the default of the kit's Liberty, and
sign-off holds every net to it, clock nets included, so the SDC's
``set_max_fanout 8`` only restates it and no data net can go without it.
After scan replacement, 737 nets have more than 8 loads and need at least
8,134 buffers between them, 1,321 of them on ``scan_en`` (9,248 loads) and
1,197 on the core reset (8,381 loads). Placement repair and the reset and
``scan_en`` trees are mostly these buffers, nearly all ``sg13g2_buf_1``.

A clock leaf drives 8 sinks, the fanout limit. A ``sg13g2_buf_2`` leaf with
8 sinks gives at most 134.2 ps at a clock pin at typical (eighth run,
sign-off) against the 150 ps limit, so the slew limit would allow little
more. The levels above the leaves use ``sg13g2_buf_8``. A tree of
``sg13g2_buf_4`` saved 0.06 points on the eighth run's placement but
lengthened the ``clk`` insertion delay at slow from 2.30 to 2.97 ns and
left two macros 0.284 ns ahead of their capture registers, under the
0.3 ns of the clock structure above, so it was not taken.

The placement estimate and the extracted wires of the eighth run's routed
database give this ratio of routed to estimated worst load slew at the
slow corner, by the net's half-perimeter (``flow/estimate_ratio.tcl``,
nets estimated under 0.05 ns left out):

=============  ======  =====  =====  =====  ==========================
Length (um)    Nets    Mean   95%    99%    Routed over 1.2 ns
=============  ======  =====  =====  =====  ==========================
under 100      56,619  0.99   1.08   1.15   0
100 to 200     4,393   0.98   1.16   1.33   0
200 to 400     2,642   1.03   1.35   2.15   7
400 to 1,000   1,865   1.05   1.54   2.05   24
over 1,000     326     1.10   1.57   1.70   0
=============  ======  =====  =====  =====  ==========================

Nets under 200 um follow the estimate, and the tree stage repairs them to
the limits without a margin. Nets over 200 um take a margin of a third
(1.2 ns read as 0.8 ns), the reciprocal of their 95th percentile, in a
second repair that leaves the shorter nets alone. The earlier blanket
margin of 20% on every net added 37 buffers and 79 larger cells and still
left the 31 long nets over the limit after routing.

Hold is repaired at the tree stage with a margin of 0.05 ns, because the
later repairs and routing took the worst endpoint at fast from +0.050 to
−0.027 ns in the eighth run. Without delay cells the tree stage of that
run missed hold at fast at 1,660 endpoints (``runs/hold_classes_eighth.rst``).
Most are macro inputs, which need 0.08 to 0.16 ns on average: the macros'
hold time is 0.27 to 0.29 ns at fast, and their clock is only about
0.04 ns ahead of the registers that launch into them at that corner. A
larger advance would be limited by the 0.3 to 0.5 ns window at slow. The
666 AXI4-Lite register inputs from ports need 0.19 ns on average and share
about 105 delay cells at the ports, and the 37 AXI4-Lite outputs need
0.28 ns. Scan shift into ``SCD`` (25 endpoints) and crossings from
``axi_clk`` to ``clk`` (13) are few. The margin adds cells at the 233
endpoints whose slack lies between 0 and 0.05 ns, about 0.04 points.

Before global routing, an antenna diode is placed beside every macro
input and beside every gate that a macro output drives, and the ECO's
legalization keeps these diodes where they are. A driver or diode
protects a gate only through the metal that joins it up to the layer being
charged, and an SRAM's own wire inside the macro adds to the ratio of the
gates behind its pins, which the router's antenna check does not see. The
final GDS is held to the ratio limit with the macros' own wire and gates,
a driver or diode counting only from the metal that joins it
(``flow/checks/antenna_strict.py``, ``make antenna-check``; a cumulative
metal ratio up to 220 against the limit of 200 stands and is listed).
Further diodes come from the router's repair after global
routing, with a ratio margin of 20% because detailed routing still leaves
some 20 nets over, and after detailed routing.

Each ECO round routes again every net whose pins changed, every net with
a cell that the round placed, moved or resized, and every net whose
Metal1 wire or Via1 lies under such a cell, since a cell legalized onto
another net's wire cuts it (``flow/eco_reroute.tcl``). A round whose
extraction shows a net unrouted or in pieces that was whole before it
(``flow/checks/spef_opens.py``; the router's markers do not count an open)
routes those nets again in a session of its own, from the round's own
database, and is dropped if one is still open. ``make own-checks`` holds
the final extraction to the same check, and holds every macro diode of the
final layout to the place that global routing gave it
(``flow/checks/diodes_kept.py``).

The final stage gives a net that bears an instance's name a name of its
own (the instance's name with ``_net``) before it writes any view, since a
Verilog module holds wires and cells in one name space; the ECO's
``clock_leaves`` round names a new driver and its output net alike
(``flow/net_names.tcl``).

Before the repairs that meet the transition and capacitance limits, the
tree stage sizes cells down off the critical paths
(``repair_timing -recover_power`` with 0.1 ns of setup margin), and hold
is repaired after both. On the eighth run's placement this resized 2,162
cells, gave back 0.15 points, and left 214 slews for the repair that
follows. The register transfer level is unchanged: the scan flop with reset
is the kit's only scan flop, so registers without reset would save no
more than their share of the 0.33 points of the reset trees.
