`timescale 1ns/1ps

module xstate_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [31:0] IDCODE = 32'h14C4_4001;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [63:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  wire         s_pix_tready;
  logic        s_pix_tlast = 1'b0;
  logic        s_pix_tuser = 1'b0;
  wire  [31:0] m_st_tdata;
  wire         m_st_tvalid;
  logic        m_st_tready = 1'b1;
  wire         m_st_tlast;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        jtag_tck = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  ldt dut (.*);

  // clk, and axi_clk at half its rate with rising edges aligned
  initial forever begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end
  initial forever begin
    #(CLK_PERIOD / 2) axi_clk = 1'b1;
    #(CLK_PERIOD) axi_clk = 1'b0;
    #(CLK_PERIOD / 2);
  end
  initial forever begin
    #(TCK_PERIOD / 2) jtag_tck = 1'b1;
    #(TCK_PERIOD / 2) jtag_tck = 1'b0;
  end

  // Icarus 13 gives $isunknown of a concatenation as 1, so unknown bits are
  // found by reduction
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  int errors = 0;
  int samples = 0;
  bit checking = 1'b0;

  // control outputs must be 0 or 1 once the resets have acted. Payload
  // (m_st_tdata, s_axil_rdata, s_axil_rresp, s_axil_bresp) is
  // checked only while its valid is high, and scan_out carries data in
  // scan shift only.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (unknown({s_pix_tready, m_st_tvalid, m_st_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                   s_axil_arready, s_axil_rvalid, jtag_tdo_en})) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.1f ns: control output unknown: s_pix_tready %b m_st_tvalid %b m_st_tlast %b awready %b wready %b bvalid %b arready %b rvalid %b jtag_tdo_en %b",
          $realtime, s_pix_tready, m_st_tvalid, m_st_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, jtag_tdo_en);
      end
      if ((m_st_tvalid === 1'b1 && unknown(m_st_tdata))
          || (s_axil_rvalid === 1'b1 && unknown({s_axil_rdata, s_axil_rresp}))
          || (s_axil_bvalid === 1'b1 && unknown(s_axil_bresp))) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.1f ns: payload unknown while valid", $realtime);
      end
    end
  end

  // own model of the TAP controller. TDO and its enable change on the falling
  // edge, so the state entered at one rising edge is judged at the next.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  string tap_state_names [16] = '{"Test-Logic-Reset", "Run-Test/Idle", "Select-DR-Scan", "Capture-DR",
    "Shift-DR", "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR", "Select-IR-Scan", "Capture-IR", "Shift-IR",
    "Exit1-IR", "Pause-IR", "Exit2-IR", "Update-IR"};

  logic [3:0] tap_state = TEST_LOGIC_RESET;
  int shifted_cycles = 0;
  int idle_cycles = 0;

  function automatic logic [3:0] next_tap_state(logic [3:0] state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck) begin
    if (checking) begin
      if (tap_state == SHIFT_IR || tap_state == SHIFT_DR) begin
        shifted_cycles++;
        if (jtag_tdo_en !== 1'b1 || unknown(jtag_tdo)) begin
          errors++;
          if (errors <= 10) $display("ERROR %0.1f ns: in %s jtag_tdo is %b and jtag_tdo_en %b", $realtime, tap_state_names[tap_state], jtag_tdo, jtag_tdo_en);
        end
      end else begin
        idle_cycles++;
        if (jtag_tdo_en !== 1'b0 || jtag_tdo !== 1'bz) begin
          errors++;
          if (errors <= 10) $display("ERROR %0.1f ns: in %s jtag_tdo is %b and jtag_tdo_en %b", $realtime, tap_state_names[tap_state], jtag_tdo, jtag_tdo_en);
        end
      end
    end
    tap_state <= jtag_trst_n ? next_tap_state(tap_state, jtag_tms) : TEST_LOGIC_RESET;
  end

  // TMS and TDI change on the falling edge; TDO is read before the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tms_sequence(input string bits);
    logic tdo;
    for (int index = 0; index < bits.len(); index++) tck_cycle(bits[index] == "1", 1'b0, tdo);
  endtask

  task automatic shift(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tck_cycle(bit_index == length - 1, data[bit_index], tdo);
      captured[bit_index] = tdo;
    end
  endtask

  logic [31:0] captured;

  initial begin
    #50us;
    $display("ERROR time-out");
    $display("XSTATE FAIL");
    $finish;
  end

  initial begin
    // every reset asserted for longer than its minimum, clocks running
    #(10 * CLK_PERIOD);
    checking = 1'b1;
    #(4 * CLK_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #3;
    jtag_trst_n = 1'b1;

    // idle, then an AXI4-Lite read of ID and a write of INIT_WIDTH with its reset value
    repeat (40) @(posedge clk);
    @(negedge axi_clk);
    s_axil_araddr = 8'h00;
    s_axil_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axil_arready !== 1'b1);
    @(negedge axi_clk);
    s_axil_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axil_rvalid !== 1'b1);
    $display("ID read 0x%h", s_axil_rdata);
    @(negedge axi_clk);
    s_axil_awaddr = 8'h34;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0064_0000;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    do @(posedge axi_clk); while (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1);
    @(negedge axi_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge axi_clk); while (s_axil_bvalid !== 1'b1);
    $display("INIT_WIDTH written, response %b", s_axil_bresp);

    // TAP: Run-Test/Idle, IR scan of IDCODE, DR scan of the identification
    tms_sequence("11111100");
    tms_sequence("1100");
    shift(4, 32'h1, captured);
    if (captured[3:0] !== 4'b0001) begin
      errors++;
      $display("ERROR IR capture read %b", captured[3:0]);
    end
    tms_sequence("1000");
    tms_sequence("100");
    shift(32, '0, captured);
    if (captured !== IDCODE) begin
      errors++;
      $display("ERROR IDCODE read 0x%h", captured);
    end
    tms_sequence("1000");

    repeat (20) @(posedge clk);
    $display("samples %0d, TCK cycles in shift %0d and outside %0d, errors %0d", samples, shifted_cycles, idle_cycles, errors);
    if (errors == 0 && shifted_cycles == 36 && samples > 100) $display("XSTATE PASS");
    else $display("XSTATE FAIL");
    $finish;
  end

endmodule
