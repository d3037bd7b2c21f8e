Design review
=============

The architecture was reviewed against the requirements by working concrete
cases through it. Each finding below came with a failing case, was fixed in
the architecture, and is closed only by the test or run in its last column.
Bench runs are named as in "Estampie-LDT verification", and sign-off checks
as in the ``signoff`` command.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``VSUM`` 4, row 0 adds band slots that hold unwritten data or
       another frame's rows, and the unknown value reaches the state.
     - high
     - Rows 0 to ``VSUM`` − 2 are neither scored nor folded; the reader
       never reads a slot outside the current frame.
     - bench ``vsum4_first``; gate-level simulation from random starts
   * - R2
     - The fitted cubic's coefficients are strongly correlated, so scalar
       updates with diagonal noise are overconfident on one axis and
       discard most information on another.
     - medium
     - The update uses the decorrelated measurements ``y = D⁻¹L⁻¹b`` with
       variances ``σ²/Dᵢ`` and rows ``LᵀH``.
     - model consistency test (normalized estimation error); bench
       ``workload`` bit-exact against the model
   * - R3
     - A 7-bit width field cannot hold a 128-pixel window.
     - low
     - The field holds width − 1.
     - bench ``edges`` (``WINDOW_HALF`` 64)
   * - R4
     - An early or missing start of frame stops the pixel stream for good.
     - high
     - A frame ends at its 512th ``tlast`` or an early ``tuser``; a short
       frame still runs the loop; beats outside a frame are counted and
       dropped.
     - bench ``framing``
   * - R5
     - A lost marking or a short dash gives zero or tiny pivots and wrapped
       coefficients; the weighted position sum overflows 32 bits.
     - high
     - 64-bit folded sums, power-of-two scaling, a pivot floor; a marking
       under the floor gives no update and is counted.
     - bench ``edges``; Kalman unit test
   * - R6
     - Windows at the image edges read words of another row.
     - medium
     - Windows are clamped to columns 0 to 511 and columns outside read as
       zero.
     - bench ``edges``
   * - R7
     - Loading MBIST with a packet pending drops ``m_st_tvalid`` before its
       handshake.
     - medium
     - A run holds the pixel ingress and the frame loop only. The egress
       holds the packet in its own buffer and finishes it.
     - bench ``mbist``
   * - R8
     - An ``axi_rst_n`` assertion tears a value that ``clk`` logic copies.
     - low
     - Registers read by ``clk`` logic take a synchronously asserted reset;
       speed and yaw rate are copied with the rest at the frame open.
     - bench ``resets``; sign-off crossings (reset scheme)
   * - R9
     - The macro rows do not fit a core sized from a smaller cell area.
     - high
     - Channels of (core width − 2,083 um) / 4, at least 40 um; outline fixed
       from the first routed run; the floorplan script fails when a row does
       not fit.
     - floorplan script's own check; CI floorplan check
   * - R10
     - Scan port hops exceed 200 um because the channels hold no cells.
     - medium
     - Each chain's first and last flop is placed in a region beside its pin.
     - scan chain hop report; CI scan check
   * - R11
     - Hold at the macro inputs fails at the slow corner.
     - medium
     - Hold is repaired at the slow and fast corners; macros are clocked
       0.3 to 0.5 ns early; delay cells along the pin edges.
     - sign-off hold slack at both corners
   * - R12
     - ``SCORER_LANES`` chosen from synthesis overshoots 32,000 placed
       instances.
     - low
     - The back-end overhead is a row of the cell budget.
     - placed cell count of the first placed run (``runs/``)
   * - R13
     - TopMetal2 spacing applied only where both shapes are wide.
     - medium
     - 5 um wherever either shape is wider than 5 um and they run side by
       side over 50 um.
     - own TM2.bR script on the final GDS
   * - R14
     - The chip's divider delay on ``axi_clk`` is not timed.
     - medium
     - Source latency of 0 to 0.5 ns on ``axi_clk`` in every mode.
     - sign-off setup and hold between the clocks in every mode
   * - R15
     - ``jtag_tdo`` is never high impedance.
     - medium
     - A tri-state buffer enabled by a falling-edge register.
     - bench ``tap``; four-state Icarus simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A frame cut short, or a frame whose loop is still running, has its
       settings replaced by the next frame's when that frame's ``tuser`` is
       accepted, because the copy happened at ``tuser``.
     - medium
     - The configuration copy and the table swap happen when the frame
       sequencer opens a frame, after the previous loop has ended.
     - bench ``edges`` (settings changed within a frame take effect at the
       next open, and frame 5's settings written between its ``tuser`` and
       its open); bench ``framing`` (every setting changed in a short frame
       and put back before the next open); bench ``resets`` (``axi_rst_n``
       in mid-frame)
   * - C2
     - The first frame after reset or memory BIST is scored in windows from
       the reset values, not from the programmed initial state.
     - medium
     - The first open after reset, BIST or ``CONTROL.RESTART`` copies the
       configuration, loads the initial state and writes the windows before
       any row is scored.
     - bench ``vsum4_first`` (non-default initial state)
   * - C3
     - A window outside the image is clamped to a one-pixel window at the
       edge and collects weight from whatever lies there.
     - medium
     - The empty window word (start 511, width field 127), which clamping
       never produces; the scorer gives it no weight.
     - bench ``edges``
   * - C4
     - A repeated memory BIST reports the previous run's pass.
     - high
     - Every Update-IR with MBIST is a start event that clears the result in
       the TCK domain; results show only after the new run's done has
       crossed back.
     - bench ``mbist``
   * - C5
     - An ``axi_rst_n`` assertion near a write tears the configuration,
       because the write enable was reset asynchronously.
     - medium
     - The ``axi_clk`` domain's reset is asserted and released through the
       synchronizer, and every register of the domain takes it
       synchronously.
     - sign-off crossings (reset scheme); bench ``resets``

Review of the outline and BIST stage
------------------------------------

These findings came from the outline fixed at RTL freeze, the new place of
the covariance macro and the BIST register stage beside each macro.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - On the 1,353 um die the north row fills the top 191 um of the core,
       so the 64 um covariance macro cannot also sit above it on the core
       edge.
     - medium
     - With the covariance macro on the north core edge, the north row moves
       down by the macro and a strip of cell rows; the floorplan script and
       its check place the row against the strip.
     - floorplan check in CI (macro rows, channels, orientation) on the new
       outline
   * - R17
     - Over a whole bank and its two channels, 90 of the covariance macro's
       342 pins lie over 100 um from any cell site, read data, address,
       clocks and enables among them, so the capture rule and the clock
       advance fail again.
     - medium
     - Cell rows 30 to 40 um deep in front of the macro's pin edge hold its
       capture, hold and BIST stage cells.
     - layout check: capture distance of every macro, and each macro's
       clock advance after routing
   * - R18
     - Turned by 90 degrees, the macro's Metal4 supply columns run parallel
       to the Metal5 straps and no strap crosses them.
     - medium
     - A TopMetal1 VDD and VSS pair over the macro with stacked vias onto
       every column, ``VDDARRAY`` included.
     - unconnected-supply and IR-drop checks, where the turned place is
       chosen
   * - R19
     - A BIST stage flop gives 0.43 ns of clock to output against 0.91 to
       1.05 ns of hold at the macros' BIST data and mask inputs, with the
       macros clocked early, on about 550 pins.
     - medium
     - ``A_BIST_BM`` tied to all bits written in the wrappers; hold repaired
       on the remaining BIST inputs at the slow and fast corners.
     - sign-off hold at slow and fast in ``mbist``
   * - R20
     - Leaving MBIST in mid-run, a bypassed ``A_BIST_EN`` falls one cycle
       after the last access has passed the stage, so the idle cycle around
       the enable is lost at the pins.
     - medium
     - ``A_BIST_EN`` passes through the same stage as the accesses.
     - bench assertion of the idle cycle at every macro's pins, with the
       ``mbist_abort`` run leaving the instruction in mid-run

Review of the clock gating
--------------------------

The clock gating and the band read change were reviewed in the same way
against the requirements and the specification sections "Clock
structure", "Clock gating" and "Reads for one window". No case gave a
wrong result: every enable covered its registers' load conditions around
reset, ``mbist_active``, ``cfg_load``, ``frame_open``, restart and
back-pressure, scan shift clocks every flop, no scored position reads a
skipped word, and the Kalman engine reads ``acc_data`` only while
``acc_idle`` is high. Three findings concern the tree and its timing.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``u_band_reader.u_capture_gate`` clocks the capture registers of all
       eight band banks, which lie beside macros up to 1.7 mm apart, so its
       branch spans the die and its registers part from each macro's clock
       high in the tree, which costs the read paths about 0.1 ns of OCV
       more than a branch per bank.
     - medium
     - Open: one gate per bank beside its macro, enabled by that bank's
       read in the cycle before or ``mbist_active``, as the memory BIST
       compares have.
     - sign-off setup at slow on the band read paths; tree-stage arrivals
       of the gate's registers
   * - G2
     - The pixel ingress gates take ``s_pix_tvalid`` in their enable, an
       input with 3.9 ns of input delay, which leaves about 3.4 ns to the
       gating check rather than the 7 ns that an enable from flops has.
     - low
     - None: ``s_pix_tready`` must stay combinational; the gating check is
       timed with the port's delay.
     - sign-off gating checks in ``func`` at slow
   * - G3
     - The registers that drive the macros' data inputs (the gathered band
       words and the window table words) are now on gated branches fed
       from separate taps, so the clock paths that part between them and
       the macros are longer and hold at fast needs more delay cells at
       about 320 macro pins.
     - medium
     - Open: feed those gates against the macro clocks; the extra hold
       cells are counted in the added-cells table.
     - sign-off hold at fast; ``make added-cells``
