Estampie-LDT verification
=========================

Reference model
---------------

The reference model in ``model/`` computes, bit for bit, every state packet
and every status count that the block gives for a stream of frames and a
list of register writes. It is written from the specification alone and
models the block at the level of frames and rows, with no cycle timing.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``model/ldt_model.py``      register file, pixel ingress, frame sequence, column sums,
                            matched filter, row weights and the fold into the sums
``model/kalman.py``         Kalman engine and window writer (initialization and frame loop)
``model/frames.py``         frame drawing, frame records and the drive simulation
``model/gen_cases.py``      case definitions, writes ``tests/cases/*.hex``
``model/test_model.py``     tests of the model itself
==========================  ==============================================================

The pixel ingress is modelled beat by beat as in the specification section
"Pixel stream framing". A row is complete at its 64th beat or at an earlier
``tlast``, and the frame ends at its 512th row (after the ``tlast`` of a row
that ran long) or at an early ``tuser``. The model counts one short row for
each row padded with zero pixels, one long row for each row that had beats
dropped after its 64th, and one dropped beat for each beat that arrives
outside a frame. Beats dropped from a long row are not dropped beats.

A frame takes the register values at its open. The tests make a
frame's writes before its open, at the latest between its ``tuser`` and its
open, so the model takes them when the frame's ``tuser`` is accepted, which
gives the same values. The first frame
after reset, and the first after a write of ``CONTROL.RESTART``, runs the
initialization before it is scored. Every other frame is scored with the
windows that the previous frame's loop wrote. The band itself is not
modelled, because its only visible effects are the zero pixels of a short
row and the rule that rows 0 to ``VSUM`` − 2 are not scored. Column sums,
responses, weights, ``W``, ``S`` and the folded sums follow the
specification sections "Column sums and the matched filter" and "Normal
equations" in Python integers, so no width limits the model. A window word
whose window reaches past column 511 (other than the empty word) is treated
as an error of the window writer. The frame loop is that of
``model/kalman.py``, called once for each closed frame with the folded sums,
the frame's register values and its short-frame flag.

The marking curves come from a drive simulation in floating point. The
road is a clothoid in metres (offset, heading, curvature, curvature rate and
lane width, lateral positions growing to the right), advanced in 200 steps
a frame with the speed and yaw rate that the case writes, a positive yaw
rate turning the vehicle to the left. Row 511 lies at the vehicle. The truth
is converted to the tracker's units (columns, as a cubic in
``z = (511 − r) / 256`` about column 256) and each marking's cubic is
re-expanded in ``v`` and rounded to ``A0`` to ``A3``, so the drawn centre
lies within one column of the truth. The drive is the only floating-point
part, and its results reach the bench only as the integers of the records.

The tests of the model and the case generator are run from the repository
root::

    python3 model/test_model.py
    python3 model/gen_cases.py [case ...] [--out directory]

The generator writes every case in a few seconds and prints, for each
frame, the rows that got weight and the tracked state beside the simulated
truth. Its output must be committed together with any change of the model,
including ``model/kalman.py``, because the testbench reads only the case
files. One of the model's tests fails when a committed case differs from a
fresh run.

Test frames
-----------

The testbench and the reference model draw the same synthetic frames from a
record of 32 words per frame. The drawing uses integer arithmetic only, so
the bench never needs floating point and both sides agree bit for bit. The
model computes the marking curves from a simulated drive and stores them as
fixed-point polynomial coefficients in the record.

Drawing
~~~~~~~

For row ``r`` (0 to 511) and column ``c`` (0 to 511) of a frame, with
``v = 511 − r`` and every product in signed 64-bit arithmetic, each marking
``m`` (left, right) has the centre column::

    cx_m = (A0_m + v·(A1_m + v·(A2_m + v·A3_m))) >>> 20

where ``>>>`` is the arithmetic shift (rounding towards minus infinity). The
pixel belongs to marking ``m`` when::

    on_m   = solid_m or period = 0 or ((r + phase_m) mod period) < on_len
    mark_m = on_m and |c − cx_m| ≤ half_width

with ``r + phase_m`` taken as an unsigned 32-bit sum. The noise is a hash in
32-bit unsigned arithmetic, products wrapping modulo 2^32 and shifts
logical::

    h = (r · 32'h9E3779B1) ^ (c · 32'h85EBCA77) ^ seed
    h = h ^ (h >> 15)
    h = h · 32'h2C1B3C6D
    h = h ^ (h >> 12)
    noise = h & noise_mask

and the pixel is ``min(255, noise + (mark_left or mark_right ? intensity :
0))``. A marking is left out of a frame by placing its curve far outside the
image (``A0`` of −4096 columns), never by a flag.

Stream shape
~~~~~~~~~~~~

Frame records are sent in file order as one pixel stream. Row ``r`` of a
record is sent for ``r`` = 0 to ``rows_sent − 1`` and has 64 beats, except
that row ``short_row`` has ``short_beats`` beats (1 to 63) and row
``long_row`` has ``64 + long_extra`` beats. Beat ``b`` below 64 carries
the pixels of columns ``8b`` to ``8b + 7``, column ``8b + k`` in
``tdata[8k+7:8k]``. Beats from 64 on carry ``64'hEEEE_EEEE_EEEE_EEEE``.
``tlast`` is set on the last beat of every row. ``tuser`` is set on beat 0
of row 0 when the record's ``tuser`` word is 1 and on no other beat. A value
of ``32'hFFFF_FFFF`` in ``short_row`` or ``long_row`` means no such row.

A record with ``rows_sent`` below 512 followed by a record with ``tuser`` 1
gives an early start of frame. A record with ``tuser`` 0 after a complete
frame is accepted and dropped by the block. When the last record has
``rows_sent`` below 512 the stream simply stops, and that frame is never
closed. The bench may hold ``s_pix_tvalid`` low for any number of cycles
between any two beats, and ``m_st_tready`` low at any time, since no expected
value depends on timing.

Case files
~~~~~~~~~~

Each case is a file ``tests/cases/<case>.hex`` written by
``model/gen_cases.py``. The first line is a ``//`` comment that names the
generator; then every line holds one 32-bit word in hexadecimal, readable
with ``$readmemh``. The file has five parts, in this order:

=======================  ==========  ================================================
Part                     Words       Contents
=======================  ==========  ================================================
header                   4           ``32'h4C44_5401``, frames F, writes K, packets P
register writes          2 K         word 0: byte address in bits 7:0, frame number
                                     in bits 31:16; word 1: data
frame records            32 F        as in the table below
expected packets         6 P         header, offset, heading, curvature,
                                     curvature rate, width
expected register reads  1 + 2 E     E, then E pairs of byte address and value
=======================  ==========  ================================================

A register write with frame number 0 is made after reset, before the first
beat is offered. A write with frame number ``f`` above 0 is made after the
last beat of record ``f − 1`` has been accepted and before the first beat of
record ``f`` is offered, so that the block copies it at the open of frame
``f``. The generator tags only records whose predecessor is a complete frame
with ``tuser`` 1. Writes are made in file order with ``wstrb`` 4'hF, each
completing its response before the next.

Frame record:

======  ====================  ==================================================
Word    Name                  Meaning
======  ====================  ==================================================
0       ``seed``              noise hash seed
1       ``noise_mask``        mask applied to the hash (0 to 255)
2       ``intensity``         value added on a marking pixel (0 to 255)
3       ``half_width``        marking half width in columns
4       ``period``            dash period in rows, 0 for solid markings
5       ``on_len``            painted rows of each period
6       ``phase_left``        dash phase of the left marking
7       ``phase_right``       dash phase of the right marking
8       ``rows_sent``         rows sent, 1 to 512
9       ``tuser``             1 when beat 0 of row 0 carries ``tuser``
10      ``short_row``         row sent short, or ``32'hFFFF_FFFF``
11      ``short_beats``       beats of the short row
12      ``long_row``          row sent long, or ``32'hFFFF_FFFF``
13      ``long_extra``        extra beats of the long row
14, 15  ``A0_left``           bits 31:0, then bits 63:32
16, 17  ``A1_left``           bits 31:0, then bits 63:32
18, 19  ``A2_left``           bits 31:0, then bits 63:32
20, 21  ``A3_left``           bits 31:0, then bits 63:32
22, 23  ``A0_right``          bits 31:0, then bits 63:32
24, 25  ``A1_right``          bits 31:0, then bits 63:32
26, 27  ``A2_right``          bits 31:0, then bits 63:32
28, 29  ``A3_right``          bits 31:0, then bits 63:32
30      ``solid``             bit 0 left marking solid, bit 1 right marking
                              solid (the dash pattern is ignored for it)
31      (reserved)            0
======  ====================  ==================================================

Packets are compared word for word in the order they leave ``m_st_``, the
``tlast`` of the sixth word included. Every closed frame gives exactly one
packet, and the initialization gives none. The register reads are made once
P packets have arrived, the last record has been sent and at least 2,000
``clk`` cycles have passed since the last packet, so that the frame loop has
ended and every counter has settled.

Cases
~~~~~

Every case starts from reset and sets the travel and yaw gains for the
frames' scale (0.02 m a column, 0.1 m a row, 30 frames a second), the speed
and yaw rate of the drive, and an initial state near the truth.

================  ======  =======  ====================================================
Case              Frames  Packets  Contents
================  ======  =======  ====================================================
``workload``      5       5        ``VSUM`` 4, ``BAR_WIDTH`` 6, a 900 m curve at 25 m/s,
                                   solid left and dashed right marking, noise
``backpressure``  3       3        the first three frames of ``workload``
``vsum4_first``   1       1        ``VSUM`` 4 from reset, the first frame checked
``framing``       5       4        ``VSUM`` 2; frame 1 ends after 300 rows at an
                                   early ``tuser``; frame 2 has a short row (100, 21
                                   beats) and a long row (200, 5 extra beats); frame 3
                                   has no ``tuser`` and 40 rows, which are dropped
``edges``         6       6        ``WINDOW_HALF`` 64, markings from columns 10 and 505
                                   on a slanted lane, so windows are clamped at both
                                   edges, empty or 128 pixels wide; the right marking
                                   is absent in frame 2 and a 64-row dash in frame 3;
                                   frames 4 and 5 use ``VSUM`` 1 and 2
================  ======  =======  ====================================================

The ``framing`` case expects 2,560 dropped beats and one short frame, short
row and long row. In ``edges`` the left marking leaves the image after
about 75 rows and is lost from frame 1 on, and the right marking is lost in
frames 2 and 3.


Testbench
---------

The testbench ``tb/ldt_tb.sv`` (top ``ldt_tb``) holds the block once, as
``dut``, and drives it only at its ports. It draws the frames of a case
itself from the case file, as described in "Test frames", compares every
state packet with the model's and reads the expected registers at the end.
Verilator builds it with ``--binary --timing`` and runs it from the
repository root, once for each run below. Each run ends with ``BENCH PASS``,
or with ``BENCH FAIL`` after at most 20 error lines, which give the time,
the ``clk`` cycle, the expected and the received value. Lines that begin
with the time and ``clk`` cycle name the step that the run has reached.

Clocks and drivers
~~~~~~~~~~~~~~~~~~

``clk`` has the period of the ``+period_ns`` plusarg (8.695 ns).
``axi_clk`` is ``clk`` divided by two, its rising edges 0.25 ns after every
other rising edge of ``clk``, which lies within the divider delay of 0 to
0.5 ns that the integration allows. ``jtag_tck`` runs freely at 50 ns with
no relation to ``clk``. Inputs change 1 ns after the edge that samples them
(TMS and TDI 1 ns after the falling edge of TCK), and outputs are sampled on
the opposite edge, so no result depends on the order of events in a time
step. ``scan_en`` and ``scan_in`` are held at 0, and so is ``test_mode``
apart from the last steps of ``test=axil``.

One process drives each interface, so that requests from several threads
of a run queue up rather than collide: the pixel source, the write and the
read channel of the AXI4-Lite master (which can start in the same cycle),
and the TAP driver. The AXI4-Lite master is reset with ``axi_rst_n`` and
drops a transfer that the reset cuts. ``jtag_tdo`` carries a pull-up, as
the chip's pad does.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Packets equal the case's expected packets word for word and in order,
  ``m_st_tlast`` is set on the sixth word only, and no packet is missing
  or extra.
* Once ``m_st_tvalid`` is high it stays high, with ``m_st_tdata`` and
  ``m_st_tlast`` unchanged, until its handshake. The same holds for
  ``s_axil_rvalid`` with ``s_axil_rdata`` and for ``s_axil_bvalid``.
  Every response is OKAY.
* While ``rst_n`` is low and until the second ``clk`` edge after it rises,
  ``s_pix_tready`` and ``m_st_tvalid`` are low. From the second ``axi_clk``
  edge after ``axi_rst_n`` falls to the second after it rises, every
  AXI4-Lite ready and valid output is low. With ``test_mode`` high the
  resets bypass their synchronizers, so these outputs are checked at every
  falling edge of their clock while the reset port is low, and not after
  the release, whose timing the specification leaves open in that mode.
* ``jtag_tdo`` and ``jtag_tdo_en`` change only at a falling edge of TCK or
  at an edge of ``jtag_trst_n``. 1 ns after each falling edge
  ``jtag_tdo_en`` is high exactly in Shift-IR and Shift-DR, as a copy of the
  TAP state machine in the bench follows them, and otherwise ``jtag_tdo``
  reads the pull-up. The copy holds Test-Logic-Reset for the two rising
  edges after ``jtag_trst_n`` rises, and the bench keeps TMS high on them.
  Verilator has two states, so a driven 1 cannot be told from high
  impedance here. The four-state simulation covers that.
* A run fails when no beat, packet word, register access or TAP step has
  completed for 400,000 ``clk`` cycles, and at its own time limit.

Checks at the macro pins
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macro allows no read, write or write-through at the clock edge
before and the edge after ``A_BIST_EN`` changes, and its datasheet asks for
``A_MEN`` and ``A_BIST_MEN`` low at both. Neither timing analysis nor the
kit's model checks this rule, so ``tests/mbist_gate/macro_pins.sv`` binds a
probe to the pins of every instance of both macro models. At each rising
edge of ``A_CLK`` the probe compares ``A_BIST_EN`` with its value at the
edge before, and when it has changed, ``A_MEN`` and ``A_BIST_MEN`` must be
low at both edges. The probe sits on the macro's own ports, so it sees
whatever register stage lies between the controller and the macro, in the
RTL and in a netlist alike.

A change in a ``clk`` cycle in which ``rst_n`` fell is counted apart and
not judged, because the reset clears the controller at once and the memory
holds no meaning after a run. The probes also count the memory BIST
accesses of each macro since ``A_BIST_EN`` rose, which tells the runs at
which element and address a run was left.

The signoff bench may not reach inside the design, so ``macro_pins.sv`` is
not one of the bench files of ``design.json``. The own runners compile it
and add ``+macro_pins``, with which the bench requires exactly one probe in
each of the 11 macros. Without it the bench runs as before and the runs
below skip the checks that need the pins.

The plusarg ``+stuck_macro=N`` (0 to 10, in the order of the fail bits)
turns on a fault that ``macro_pins.sv`` plants in macro N during the two
March C- runs of ``test=mbist``: bit 13 of the macro's highest word (511 in
a 512x32 macro, 63 in ``u_kalman_cov``) is held at 0 in the kit model's
array. The run must then end with exactly that macro's fail bit set, which
a BIST that skips the macro or the top of its address range cannot do.

Runs
~~~~

=========================  ================================================================
Run                        Checks
=========================  ================================================================
``test=workload``          case ``workload`` with ``s_pix_tvalid`` high throughout and
                           ``m_st_tready`` high; prints ``row_cycles`` and
                           ``frame_loop_cycles``; the activity of this run gives power
``test=mbist``             packet 0 stalled by ``m_st_tready`` after two words while
                           MBIST is loaded in a random row (100 to 250) of frame 1,
                           whose rows are being scored; the packet must complete with
                           its ``tlast`` (R7) and equal the model's; a March C- run on
                           all 11 macros polled through the TAP until done, with no
                           fail bit; prints ``mbist_cycles``; a second load shows busy
                           1 and done 0 before its own result; ``STATUS`` bit 5 stays
                           high until BYPASS is loaded; the rest of frame 1 is not
                           sent, and frame 0 sent next gives the model's first packet;
                           every macro sees ``A_BIST_EN`` change at least four times
                           (R20)
``test=mbist_abort``       after frame 0, MBIST is loaded and left by loading BYPASS
                           at a random point of a read-write element, then loaded
                           again and left by IDCODE in the first element; after each
                           exit ``STATUS`` reads 2 and every macro's ``A_BIST_EN`` is
                           low, and the probes must place the exit at least four
                           accesses inside an element, with the same number of
                           accesses at all ten 512x32 macros; frame 0 sent next gives
                           the model's first packet, a whole run after the exits
                           passes and prints ``mbist_cycles``, and every macro sees
                           ``A_BIST_EN`` change at least six times (R20)
``test=tap``               IDCODE after ``jtag_trst_n``, after five TMS-high edges and
                           after loading it; IR capture 0001; BYPASS for all 14 unused
                           codes; five TMS-high edges from each of the 16 states; a 1 ns
                           ``jtag_trst_n`` followed by an access in the first TCK cycle
                           after its release; TDO timing and enable (R15)
``test=axil``              reset values, bit patterns and byte strobes on every
                           read-write register, legal and ignored values of ``VSUM``,
                           ``BAR_WIDTH`` and ``WINDOW_HALF``, writes to read-only and
                           unlisted addresses, address and data in either order, late
                           ``bready`` and ``rready``, a write and a read in one cycle to
                           different addresses and to the same one, both accepted
                           in the same cycle, the read returning the old value; then
                           with ``test_mode`` high and ``scan_en`` low: registers and
                           dropped beats work, ``axi_rst_n`` with a write response
                           pending drops it, keeps every AXI4-Lite ready and valid
                           low and restores the reset values, and ``rst_n`` clears
                           ``DROPPED_BEATS``, after which beats are dropped and counted
                           again
``test=resets +seed=N``    see below (R8)
``test=framing``           case ``framing``: early and missing ``tuser``, a short and a
                           long row (R4), the counters, then ``COUNTER_CLEAR``; every
                           setting is changed in the short frame 1 and put back after
                           frame 2's ``tuser`` but before its open (C1); ``s_pix_tready``
                           never low for a dropped beat
``test=edges``             case ``edges``: windows clamped at both image edges and 128
                           pixels wide, an absent marking and a 64-row dash (R3, R5,
                           R6); the case's writes for frame 4 and 5 are made at row 128
                           of the frame before, and ``THRESHOLD`` is changed and
                           restored within every frame, which must change no packet
                           since settings take effect at the next frame open; frame
                           5's own settings are written after its ``tuser`` and row 0,
                           while frame 4's loop still runs (C1)
``test=backpressure``      case ``backpressure`` with single-cycle gaps in ``s_pix_tvalid``
                           before half the beats of frame 0, gaps of up to 12 cycles
                           before a tenth of those of frame 1 and none in frame 2, a
                           randomly toggled ``m_st_tready`` and then stalls of up to
                           3,000 cycles, which stop the frame loop and fill the band,
                           so ``s_pix_tready`` falls
``test=vsum4_first``       case ``vsum4_first`` from reset (R1), then ``CONTROL.RESTART``
                           and the same frame again, which must give the same packet
``test=odd_width``         ``BAR_WIDTH`` 9 and ``VSUM`` 2 on a ramp image whose filter
                           response is 8 at every position: at ``THRESHOLD`` 8 the
                           packet is the initial state, at 7 both markings are found
=========================  ================================================================

R1 and R2 (decorrelated measurements) are also covered by the bit-exact
comparison in every case run. A March C- run is judged by its result alone.
The fault of ``+stuck_macro`` shows that each macro's reads reach its own
fail bit and no other, and that the BIST reaches the highest address of
both macro types, ``u_kalman_cov`` included. It does not show that every
other address was tested. The review findings on the floorplan, scan,
hold, sizing, the power grid and the divider delay are not simulation
matters.

The run ``test=resets`` uses the frames of ``workload``. Random points and
sub-cycle offsets come from ``$urandom`` seeded with ``+seed``. Each reset is
applied at its minimum length (``rst_n`` 3 ``clk`` periods, ``axi_rst_n`` 3
``axi_clk`` periods, ``jtag_trst_n`` 1 ns), and the run checks the
following in order.

#. ``axi_rst_n`` in each of the first six ``axi_clk`` cycles of a
   ``THRESHOLD`` write leaves the reset value.
#. ``rst_n`` in each of the first eight ``clk`` cycles of a ``STATUS`` read,
   which crosses from ``clk``, lets the read complete.
#. ``jtag_trst_n`` in each of the first eight ``clk`` cycles after the TCK
   edge that starts a memory BIST run ends the run (``STATUS`` bit 5 low
   300 cycles later) and leaves IDCODE selected.
#. ``rst_n`` at a random point of a memory BIST run leaves the MBIST
   register reading done with every fail bit set.
#. ``rst_n`` alone at a random point of the rows of frame 0, with a beat
   offered in the first cycle after it. The tracker starts again from the
   initial state.
#. Frame 0 again, and ``rst_n`` alone at a random cycle (0 to 4,500) of its
   frame loop, counted from the first ``STATUS`` read that shows bit 0 high.
   A packet that leaves before the reset must be the model's first. Frame 0
   sent once more gives the model's first packet, so the reset must leave
   nothing of the loop behind.
#. ``axi_rst_n`` alone at a random point of frame 1 (after its row 64),
   with a read and a write started in the first cycle after it. The
   registers read their reset values, the bench writes the case's settings
   again, and frame 1's packet must not change, since the frame runs on its
   shadow copies.
#. ``jtag_trst_n`` alone in the middle of a Shift-DR, then IDCODE read from
   the first TCK cycle after the release.
#. All three together at a random point late in frame 0, in its last rows,
   its loop or its packet. The settings are written again, and frame 0
   sent again gives the model's first packet.

The frame count of a packet header starts again at 1 after every
initialization, so after ``rst_n``, a memory BIST run and
``CONTROL.RESTART`` the next packet must equal the model's first packet.

Measurements
~~~~~~~~~~~~

``row_cycles`` is the largest, over the complete frames of ``workload``, of
the number of ``clk`` cycles between the acceptance of the last beat of
row 255 and that of row 511, divided by 256. It is exact to the cycle.

``frame_loop_cycles`` is read from ``STATUS`` bit 0 (loop busy), which is
high from the start to the end of each loop. The bench reads ``STATUS``
back to back over AXI4-Lite for the whole run, stamps each read with the
``clk`` cycle of its address handshake, and takes the length of a loop as
the difference between the first read that shows the bit high and the first
that shows it low again. A read takes about 8 ``clk`` cycles, so each length
is exact to within 8 cycles. The figure is the longest loop of the run.

``mbist_cycles`` runs from the first ``STATUS`` read that shows bit 5
(memory BIST active) high to the first Capture-DR of the MBIST register
that shows done. ``STATUS`` bit 5 stays high after a run until another
instruction is loaded, so the end is taken through the TAP, which the bench
polls for busy and done every 7 TCK cycles (about 40 ``clk`` cycles). The
figure therefore exceeds the run by the return of done to TCK and by up to
one poll, about 50 ``clk`` cycles in all.

Running
~~~~~~~

``tests/bench/run.sh`` builds the bench with the RTL files of
``design.json`` (or ``$RTL``) and the macro pin probes under
``/tmp/bench/build`` (or ``$BENCH_BUILD``) and runs the runs of
``design.json``, or only the tests named on its command line, each with
``+macro_pins`` and the plusargs of ``$RUN_FLAGS``, printing each verdict,
its time and its figures. It uses the kit's SRAM
models with ``FUNCTIONAL`` defined and the stand-ins in ``tests/bench/`` for
the clock gate and the tri-state buffer, because the kit's clock gate model
is built on a latch primitive that Verilator does not run. The plusarg
``+max_errors=N`` raises the number of errors printed before a run stops.

Memory BIST on the netlist
--------------------------

``tests/mbist_gate/run.sh NETLIST [WORK] [STUCK_MACRO]`` builds the same
bench and probes around a netlist without supply pins, normally
``$BUILD/final/ldt.v``, and runs four runs of it. The standard cells are
modelled from the kit's Liberty as in the scan simulation, and the macros
by the kit's models with ``FUNCTIONAL`` defined. The clock gate and the TDO
buffer use the bench's stand-ins, because Verilator loses the high impedance
of the Liberty model of ``sg13g2_ebufn_2`` and ``jtag_tdo`` would then never
read the pull-up. Flops, memories and undriven nets start from random values,
drawn from each run's own seed. Verilator has two states, so a value that would be X reaches ``jtag_tdo``
as a random one, and every run compares all 13 bits of the MBIST register.

==================  ====  =================================================
Run                 Seed  Passes when
==================  ====  =================================================
``mbist``           1     ``test=mbist`` passes, both runs read
                          ``0000000000010`` (done, no fail bit)
``mbist_stuck_N``   2     ``test=mbist +stuck_macro=N`` passes, both runs
                          read done with the fail bit of macro N alone,
                          with the fault at word 511 (N is a 512x32 macro,
                          0 to 9, and 5, ``u_band_bank5``, unless given)
``mbist_stuck_10``  4     the same in ``u_kalman_cov``, fault at word 63
``mbist_abort``     3     ``test=mbist_abort`` passes
==================  ====  =================================================

The script fails when the netlist is missing, has supply pins or lacks any
of the 11 macros, when the build or a run exceeds its time limit, and when a
run ends without ``BENCH PASS``, reads another register value or does not
report the planted fault that it expects. It ends
with ``MBIST GATE PASS`` or ``MBIST GATE FAIL``.

Clock gate lockstep tests
-------------------------

``make test-gating`` runs one Verilator testbench for each group of gated
units in ``tests/gating``. Each builds the unit twice from one generate
loop, with ``scan_en`` low in the first copy and high in the second, so
that the second has every clock gate open and behaves as the design
without gating. Both copies take the same constrained-random inputs,
including resets and memory tests in mid-run, and every output of the two
is compared in every cycle. The accumulator's ``acc_data`` is compared
after each read with ``acc_idle`` high, since the gated rings stand at
another turn in mid-fold, where reads are not valid.

===================  ====================================================  =========
Folder               Units                                                 Cycles
===================  ====================================================  =========
``kalman``           ``ldt_kalman_engine`` with its window writer          1,000,000
``mbist``            ``ldt_mbist`` and all 11 macro wrappers with the      200,000
                     kit's macro models, and a power-up run from random
                     flop values (``A_BIST_EN`` low as soon as reset is
                     asserted)
``accumulator``      ``ldt_accumulator``                                   250,000
``control``          pixel ingress, band writer, window control, state     250,000
                     egress
``datapath``         band reader, column summer and scorer array,          200,000
                     chained, at 16, 24 and 32 lanes                       each
===================  ====================================================  =========

A test fails on the first difference, when a gate never closed, or when a
coverage count (folds, frames, packets, memory tests) is zero, and prints
``GATING PASS`` or ``GATING FAIL`` with the cycle and the output. Each was
seen to fail on a copy of the RTL with one term taken out of a gate's
enable (``RTL_DIR`` selects the copy).
