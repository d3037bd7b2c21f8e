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
