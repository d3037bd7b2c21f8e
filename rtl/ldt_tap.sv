module ldt_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        test_mode,
  output logic        tdo,
  output logic        tdo_enable,
  output logic        mbist_select,
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic [10:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_4001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;

  // state codes as in IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic trst_n;
  logic [3:0] state;
  logic [3:0] next_state;
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic idcode_selected;
  logic bypass_selected;
  logic load_mbist;
  logic acknowledge_sync;
  logic acknowledge_last;
  logic result_pending;
  logic [12:0] mbist_status;
  logic [31:0] capture_value;
  logic [31:0] dr;

  ldt_reset_sync u_reset_sync (
    .clk(jtag_tck),
    .rst_n_in(jtag_trst_n),
    .test_mode(test_mode),
    .rst_n_out(trst_n)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge jtag_tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      mbist_select <= 1'b0;
    end else if (next_state == TEST_LOGIC_RESET) begin
      // taken on entering the state, since TCK may stop there
      instruction <= IR_IDCODE;
      mbist_select <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      mbist_select <= (ir_shift == IR_MBIST);
    end
  end

  assign idcode_selected = (instruction == IR_IDCODE);
  assign bypass_selected = !idcode_selected && !mbist_select;

  // memory test handshake
  assign load_mbist = (state == UPDATE_IR) && (ir_shift == IR_MBIST);

  ldt_sync2 u_acknowledge_sync (
    .clk(jtag_tck),
    .rst_n(trst_n),
    .d(mbist_acknowledge),
    .q(acknowledge_sync)
  );

  // a result counts only when the acknowledge changes to the current request,
  // because a second load during a run toggles the request back to the old value
  always_ff @(posedge jtag_tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      acknowledge_last <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_sync;
      if (load_mbist) begin
        mbist_request <= ~mbist_request;
        result_pending <= 1'b1;
      end else if ((acknowledge_sync != acknowledge_last) && (acknowledge_sync == mbist_request)) begin
        result_pending <= 1'b0;
      end
    end
  end

  // fail bits cross as held data, read only after the acknowledge
  assign mbist_status = {mbist_fail & {11{~result_pending}}, ~result_pending, result_pending};

  // data registers
  always_comb begin
    if (idcode_selected) begin
      capture_value = IDCODE_VALUE;
    end else if (mbist_select) begin
      capture_value = {19'd0, mbist_status};
    end else begin
      capture_value = 32'd0;
    end
  end

  always_ff @(posedge jtag_tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr <= capture_value;
    end else if (state == SHIFT_DR) begin
      dr <= {jtag_tdi, dr[31:1]};
      if (mbist_select) begin
        dr[12] <= jtag_tdi;
      end
      if (bypass_selected) begin
        dr[0] <= jtag_tdi;
      end
    end
  end

  // output on the falling edge
  always_ff @(negedge jtag_tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
