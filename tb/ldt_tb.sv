`timescale 1ns/1ps

module ldt_tb;

  localparam logic [31:0] CASE_MAGIC = 32'h4C44_5401;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5401;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_4001;
  localparam int CASE_WORDS = 1 << 16;
  localparam int SETTLE_CYCLES = 2000;
  localparam int STALL_CYCLES = 400000;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_VSUM = 8'h0C;
  localparam logic [7:0] REG_BAR_WIDTH = 8'h10;
  localparam logic [7:0] REG_THRESHOLD = 8'h14;
  localparam logic [7:0] REG_WINDOW_HALF = 8'h18;
  localparam logic [7:0] REG_SPEED = 8'h1C;
  localparam logic [7:0] REG_YAW_RATE = 8'h20;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h80;
  localparam logic [7:0] REG_SHORT_FRAMES = 8'h84;
  localparam logic [7:0] REG_DROPPED_BEATS = 8'h88;
  localparam logic [7:0] REG_LEFT_LOST = 8'h94;
  localparam logic [7:0] REG_RIGHT_LOST = 8'h98;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h9C;

  typedef struct {
    logic [7:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  // read-write registers, their reset values and field bits
  register_t settings [27] = '{
    '{REG_VSUM, 32'd2, 32'h7},
    '{REG_BAR_WIDTH, 32'd6, 32'h1F},
    '{REG_THRESHOLD, 32'd64, 32'hFFFF},
    '{REG_WINDOW_HALF, 32'd32, 32'h7F},
    '{REG_SPEED, 32'd0, 32'hFFFF},
    '{REG_YAW_RATE, 32'd0, 32'hFFFF},
    '{8'h24, 32'h0, 32'hFFFF_FFFF},
    '{8'h28, 32'h0, 32'hFFFF_FFFF},
    '{8'h2C, 32'h0, 32'hFFFF_FFFF},
    '{8'h30, 32'h0, 32'hFFFF_FFFF},
    '{8'h34, 32'h0064_0000, 32'hFFFF_FFFF},
    '{8'h38, 32'h0055_5555, 32'hFFFF_FFFF},
    '{8'h3C, 32'h0088_8889, 32'hFFFF_FFFF},
    '{8'h40, 32'h0000_A3D7, 32'hFFFF_FFFF},
    '{8'h44, 32'h0000_A3D7, 32'hFFFF_FFFF},
    '{8'h48, 32'h0002_8F5C, 32'hFFFF_FFFF},
    '{8'h4C, 32'h0000_A3D7, 32'hFFFF_FFFF},
    '{8'h50, 32'h0000_068E, 32'hFFFF_FFFF},
    '{8'h54, 32'h0002_0000, 32'hFFFF_FFFF},
    '{8'h58, 32'h0000_8000, 32'hFFFF_FFFF},
    '{8'h5C, 32'h0000_0010, 32'hFFFF_FFFF},
    '{8'h60, 32'h1000_0000, 32'hFFFF_FFFF},
    '{8'h64, 32'h1000_0000, 32'hFFFF_FFFF},
    '{8'h68, 32'h1000_0000, 32'hFFFF_FFFF},
    '{8'h6C, 32'h0400_0000, 32'hFFFF_FFFF},
    '{8'h70, 32'h1000_0000, 32'hFFFF_FFFF},
    '{8'h74, 32'h6400_0000, 32'hFFFF_FFFF}
  };

  // STATUS bits
  localparam int STATUS_LOOP_BUSY = 0;
  localparam int STATUS_MBIST_ACTIVE = 5;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b1;
  logic [63:0] s_pix_tdata = '0;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tready;
  logic s_pix_tlast = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic [31:0] m_st_tdata;
  logic m_st_tvalid;
  logic m_st_tready = 1'b0;
  logic m_st_tlast;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  logic jtag_tdo_en;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // the chip's pad holds an undriven TDO line high
  pullup (jtag_tdo);

  ldt dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .m_st_tdata(m_st_tdata),
    .m_st_tvalid(m_st_tvalid),
    .m_st_tready(m_st_tready),
    .m_st_tlast(m_st_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run settings
  real period_ns = 8.695;
  real drive_delay = 1.0;
  string test_name = "";
  int seed = 1;
  real watchdog_ns = 1.0e6;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // axi_clk rises 0.25 ns after every other clk rise, as the chip's divider delivers it
  always @(posedge clk) begin
    axi_clk <= #0.25 ~axi_clk;
  end

  initial begin
    #3.3;
    forever begin
      #25.0;
      jtag_tck = ~jtag_tck;
    end
  end

  longint clk_cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // verdict
  int error_count = 0;
  int max_errors = 20;
  bit finished = 1'b0;

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      $display("%0d error(s) in test %s", error_count, test_name);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycle, message);
  endfunction

  always @(posedge clk) begin
    if (error_count >= max_errors) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
    if (clk_cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("time-out: no beat, packet word, register access or TAP step for %0d clk cycles", STALL_CYCLES));
      finish_bench();
    end
  end

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("time-out: watchdog of %0.0f ns for test %s", watchdog_ns, test_name));
        finish_bench();
      end
    end
  end

  function automatic void step(string what);
    $display("%0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, what);
  endfunction

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axi_wait(int cycles);
    repeat (cycles) @(posedge axi_clk);
    #(drive_delay);
  endtask

  // case file
  logic [31:0] case_words [CASE_WORDS];
  string case_name = "";
  int frames_total = 0;
  int writes_total = 0;
  int packets_total = 0;
  int reads_total = 0;
  int writes_base = 0;
  int records_base = 0;
  int packets_base = 0;
  int reads_base = 0;

  task automatic load_case(string name);
    case_name = name;
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = 32'hDEAD_BEEF;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      fail($sformatf("tests/cases/%s.hex is missing or does not start with the magic word", name));
      finish_bench();
    end
    frames_total = case_words[1];
    writes_total = case_words[2];
    packets_total = case_words[3];
    writes_base = 4;
    records_base = writes_base + 2 * writes_total;
    packets_base = records_base + 32 * frames_total;
    reads_base = packets_base + 6 * packets_total + 1;
    reads_total = case_words[reads_base - 1];
    if (reads_base + 2 * reads_total > CASE_WORDS || case_words[reads_base + 2 * reads_total - 1] === 32'hDEAD_BEEF) begin
      fail($sformatf("tests/cases/%s.hex is shorter than its header says", name));
      finish_bench();
    end
    $display("case %s: %0d frames, %0d writes, %0d packets, %0d register reads", name, frames_total, writes_total,
             packets_total, reads_total);
  endtask

  function automatic logic [31:0] record_word(int record, int index);
    return case_words[records_base + 32 * record + index];
  endfunction

  function automatic longint record_coefficient(int record, int index);
    return longint'({record_word(record, index + 1), record_word(record, index)});
  endfunction

  function automatic logic [31:0] packet_word(int packet, int index);
    return case_words[packets_base + 6 * packet + index];
  endfunction

  // frame drawing
  logic [7:0] row_pixels [512];

  task automatic draw_row(int record, int row);
    longint v;
    longint centre [2];
    bit on [2];
    logic [31:0] seed_word;
    logic [31:0] mask;
    logic [31:0] intensity;
    longint half_width;
    logic [31:0] period;
    logic [31:0] on_length;
    logic [31:0] row_word;
    logic [31:0] phased_row;
    logic [31:0] hash;
    logic [31:0] column_word;
    longint distance;
    longint value;
    bit marked;

    v = 511 - row;
    seed_word = record_word(record, 0);
    mask = record_word(record, 1);
    intensity = record_word(record, 2);
    half_width = longint'({32'h0, record_word(record, 3)});
    period = record_word(record, 4);
    on_length = record_word(record, 5);
    row_word = row;

    for (int side = 0; side < 2; side++) begin
      longint a0;
      longint a1;
      longint a2;
      longint a3;
      int first;
      first = side == 0 ? 14 : 22;
      a0 = record_coefficient(record, first);
      a1 = record_coefficient(record, first + 2);
      a2 = record_coefficient(record, first + 4);
      a3 = record_coefficient(record, first + 6);
      centre[side] = (a0 + v * (a1 + v * (a2 + v * a3))) >>> 20;
      phased_row = row_word + record_word(record, 6 + side);
      on[side] = record_word(record, 30)[side] || period == 0 || (phased_row % period) < on_length;
    end

    for (int column = 0; column < 512; column++) begin
      column_word = column;
      hash = (row_word * 32'h9E37_79B1) ^ (column_word * 32'h85EB_CA77) ^ seed_word;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 12);
      marked = 1'b0;
      for (int side = 0; side < 2; side++) begin
        distance = longint'(column) - centre[side];
        if (distance < 0) begin
          distance = -distance;
        end
        if (on[side] && distance <= half_width) begin
          marked = 1'b1;
        end
      end
      value = longint'({32'h0, hash & mask}) + (marked ? longint'({32'h0, intensity}) : 64'sd0);
      row_pixels[column] = value > 255 ? 8'hFF : value[7:0];
    end
  endtask

  // a ramp of 4 every ramp_width columns from RAMP_START, the same in every row
  localparam int RAMP_START = 100;
  int ramp_width = 0;

  task automatic draw_ramp_row();
    int value;
    for (int column = 0; column < 512; column++) begin
      value = column < RAMP_START ? 0 : 4 * (column - RAMP_START) / ramp_width;
      row_pixels[column] = value > 255 ? 8'hFF : value[7:0];
    end
  endtask

  function automatic logic [63:0] beat_pixels(int beat);
    logic [63:0] data;
    for (int k = 0; k < 8; k++) begin
      data[8 * k +: 8] = row_pixels[8 * beat + k];
    end
    return data;
  endfunction

  // pixel source
  int source_gap_percent = 0;
  int source_gap_longest = 0;
  longint row_end_cycle [512];
  int source_row = 0;
  int source_record = -1;
  int source_active = 0;
  bit source_abort = 1'b0;
  bit source_after_frame = 1'b0;
  bit source_dropping = 1'b0;
  bit writes_done [256];
  bit writes_mid_frame = 1'b0;
  bit perturb_threshold = 1'b0;
  int pending_writes = 0;
  logic [31:0] threshold_image = 32'd64;
  int late_record = -1;
  int late_checks = 0;
  int perturb_record = -1;
  int perturb_count = 0;
  bit settings_perturbed = 1'b0;

  task automatic apply_writes(int tag);
    for (int index = 0; index < writes_total; index++) begin
      logic [31:0] address_word;
      address_word = case_words[writes_base + 2 * index];
      if (address_word[31:16] == tag) begin
        reg_write(address_word[7:0], case_words[writes_base + 2 * index + 1]);
      end
    end
    writes_done[tag] = 1'b1;
  endtask

  // replay every write up to a frame after an AXI reset, leaving out those with side effects
  task automatic replay_writes(int last_tag);
    for (int index = 0; index < writes_total; index++) begin
      logic [31:0] address_word;
      address_word = case_words[writes_base + 2 * index];
      if (address_word[31:16] <= last_tag && address_word[7:0] != REG_CONTROL && address_word[7:0] != REG_COUNTER_CLEAR) begin
        reg_write(address_word[7:0], case_words[writes_base + 2 * index + 1]);
      end
    end
  endtask

  function automatic bit has_writes(int tag);
    for (int index = 0; index < writes_total; index++) begin
      logic [31:0] address_word;
      address_word = case_words[writes_base + 2 * index];
      if (address_word[31:16] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] last_written(logic [7:0] address, int last_tag, logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int index = 0; index < writes_total; index++) begin
      logic [31:0] address_word;
      address_word = case_words[writes_base + 2 * index];
      if (address_word[31:16] <= last_tag && address_word[7:0] == address) begin
        value = case_words[writes_base + 2 * index + 1];
      end
    end
    return value;
  endfunction

  // writes made while a frame is open must wait for the next frame open
  task automatic mid_frame_writes(int record);
    pending_writes++;
    if (perturb_threshold) begin
      reg_write(REG_THRESHOLD, threshold_image ^ 32'h0000_5A5A);
      clk_wait(2000);
      reg_write(REG_THRESHOLD, threshold_image);
    end
    if (writes_mid_frame && record + 1 < frames_total && record + 1 != late_record && has_writes(record + 1)) begin
      apply_writes(record + 1);
      threshold_image = last_written(REG_THRESHOLD, record + 1, threshold_image);
    end
    pending_writes--;
  endtask

  // a legal value other than the given one
  function automatic logic [31:0] other_value(register_t setting, logic [31:0] value);
    case (setting.address)
      REG_VSUM: return value == 32'd4 ? 32'd1 : 32'd4;
      REG_BAR_WIDTH: return value == 32'd11 ? 32'd9 : 32'd11;
      REG_WINDOW_HALF: return value == 32'd17 ? 32'd19 : 32'd17;
      default: return (value ^ 32'h5A5A_A5A5) & setting.mask;
    endcase
  endfunction

  // every setting changed while the frame is open, until late_writes puts it back
  task automatic perturb_settings(int record);
    pending_writes++;
    foreach (settings[index]) begin
      reg_write(settings[index].address,
                other_value(settings[index], last_written(settings[index].address, record, settings[index].reset_value)));
    end
    settings_perturbed = 1'b1;
    perturb_count++;
    pending_writes--;
  endtask

  // the frame's settings are written after its tuser and first row have been accepted,
  // while the previous frame's loop still holds its open, so the frame must run on them
  task automatic late_writes(int record);
    logic [31:0] status;
    pending_writes++;
    wait_status(STATUS_LOOP_BUSY, 1'b1, 20000);
    if (has_writes(record)) begin
      apply_writes(record);
    end
    if (settings_perturbed) begin
      foreach (settings[index]) begin
        reg_write(settings[index].address, last_written(settings[index].address, record, settings[index].reset_value));
      end
      settings_perturbed = 1'b0;
    end
    threshold_image = last_written(REG_THRESHOLD, record, threshold_image);
    reg_read(REG_STATUS, status);
    if (status[STATUS_LOOP_BUSY] !== 1'b1) begin
      fail($sformatf("bench error: frame %0d was opened before its settings were written", record));
    end else begin
      late_checks++;
      step($sformatf("settings of record %0d written after its tuser, before its open", record));
    end
    pending_writes--;
  endtask

  real row_cycles_max = 0.0;
  int row_cycles_frames = 0;
  int source_queue [$];
  event source_kick;

  // the one process that drives s_pix_
  initial begin : pixel_source
    int record;
    int rows;
    int short_row;
    int short_beats;
    int long_row;
    int beats;
    bit first_user;
    longint accepted;
    forever begin
      while (source_queue.size() == 0) begin
        @(source_kick);
      end
      // start on a clock edge, so the first beat is offered for one edge only
      @(posedge clk);
      #(drive_delay);
      record = source_queue.pop_front();
      source_record = record;

      // a negative entry asks for that many beats without tuser or tlast
      if (record < 0) begin
        for (int beat = 0; beat < -record; beat++) begin
          s_pix_tdata = {8{beat[7:0]}};
          s_pix_tlast = 1'b0;
          s_pix_tuser = 1'b0;
          s_pix_tvalid = 1'b1;
          forever begin
            @(negedge clk);
            if (s_pix_tready) begin
              break;
            end
          end
          @(posedge clk);
          #(drive_delay);
          progress_cycle = clk_cycle;
        end
        s_pix_tvalid = 1'b0;
        source_active--;
        continue;
      end

      if (record > 0 && record != late_record && !writes_done[record] && has_writes(record)) begin
        apply_writes(record);
        threshold_image = last_written(REG_THRESHOLD, record, threshold_image);
      end
      writes_done[record] = 1'b1;
      rows = record_word(record, 8);
      short_row = record_word(record, 10) == 32'hFFFF_FFFF ? -1 : int'(record_word(record, 10));
      short_beats = record_word(record, 11);
      long_row = record_word(record, 12) == 32'hFFFF_FFFF ? -1 : int'(record_word(record, 12));
      first_user = record_word(record, 9) == 1;
      source_dropping = !first_user && source_after_frame;

      for (int row = 0; row < rows && !source_abort; row++) begin
        source_row = row;
        if (row == 128 && (writes_mid_frame || perturb_threshold)) begin
          fork
            mid_frame_writes(record);
          join_none
        end
        if (row == 128 && record == perturb_record) begin
          fork
            perturb_settings(record);
          join_none
        end
        if (row == 1 && record == late_record) begin
          fork
            late_writes(record);
          join_none
        end
        if (ramp_width != 0) begin
          draw_ramp_row();
        end else begin
          draw_row(record, row);
        end
        beats = row == short_row ? short_beats : 64;
        if (row == long_row) begin
          beats = 64 + record_word(record, 13);
        end
        for (int beat = 0; beat < beats && !source_abort; beat++) begin
          if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
            s_pix_tvalid = 1'b0;
            clk_wait(1 + $urandom_range(source_gap_longest - 1));
          end
          s_pix_tdata = beat < 64 ? beat_pixels(beat) : 64'hEEEE_EEEE_EEEE_EEEE;
          s_pix_tlast = beat == beats - 1;
          s_pix_tuser = first_user && row == 0 && beat == 0;
          s_pix_tvalid = 1'b1;
          forever begin
            @(negedge clk);
            if (s_pix_tready || source_abort) begin
              break;
            end
          end
          if (!s_pix_tready) begin
            break;
          end
          accepted = clk_cycle + 1;
          @(posedge clk);
          #(drive_delay);
          progress_cycle = clk_cycle;
        end
        row_end_cycle[row] = accepted;
      end
      if (source_abort) begin
        #(drive_delay);
        $display("record %0d cut off in row %0d", record, source_row);
      end
      s_pix_tvalid = 1'b0;
      source_row = rows;
      source_dropping = 1'b0;
      source_after_frame = rows == 512 && !source_abort;
      while (pending_writes != 0) begin
        @(posedge clk);
      end
      if (source_abort) begin
        source_abort = 1'b0;
      end else if (rows == 512) begin
        real mean;
        mean = real'(row_end_cycle[511] - row_end_cycle[255]) / 256.0;
        $display("record %0d: %0.2f clk cycles a row over rows 256 to 511", record, mean);
        row_cycles_frames++;
        if (mean > row_cycles_max) begin
          row_cycles_max = mean;
        end
      end
      source_active--;
    end
  end

  task automatic start_record(int record);
    source_row = 0;
    source_active++;
    source_queue.push_back(record);
    ->source_kick;
  endtask

  task automatic start_loose_beats(int count);
    source_active++;
    source_queue.push_back(-count);
    ->source_kick;
  endtask

  // ends the record in progress before its next beat; the rest is never sent
  task automatic cut_source();
    source_abort = source_active != 0;
    wait_source();
  endtask

  task automatic wait_source();
    while (source_active != 0) begin
      @(posedge clk);
    end
    #(drive_delay);
  endtask

  task automatic wait_source_row(int row);
    while (source_row < row && source_active != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic send_record(int record);
    start_record(record);
    wait_source();
  endtask

  task automatic send_records(int first, int last);
    for (int record = first; record <= last; record++) begin
      start_record(record);
    end
    wait_source();
  endtask

  // state packet sink
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STALLS, SINK_COUNTED} sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  int sink_allowance = 0;
  int sink_stall_left = 0;
  int sink_run_left = 0;
  logic [31:0] packet_buffer [6];
  logic [31:0] last_packet [6];
  int packet_fill = 0;
  int expect_index = 0;
  bit compare_packets = 1'b0;
  int packets_received = 0;
  bit stream_held = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  int clk_release_edges = 2;
  longint pixel_held_cycles = 0;
  longint dropped_offered_cycles = 0;
  longint dropped_held_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && clk_release_edges < 2) begin
      clk_release_edges <= clk_release_edges + 1;
    end
  end

  always @(negedge rst_n) begin
    clk_release_edges = 0;
    packet_fill = 0;
    stream_held = 1'b0;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      case (sink_mode)
        SINK_READY: m_st_tready = 1'b1;
        SINK_RANDOM: m_st_tready = $urandom_range(1);
        SINK_COUNTED: m_st_tready = sink_allowance > 0;
        SINK_STALLS: begin
          if (sink_stall_left > 0) begin
            sink_stall_left--;
            m_st_tready = 1'b0;
          end else if (sink_run_left > 0) begin
            sink_run_left--;
            m_st_tready = 1'b1;
          end else begin
            sink_stall_left = 1 + $urandom_range(3000);
            sink_run_left = 1 + $urandom_range(3);
            m_st_tready = 1'b0;
          end
        end
        default: m_st_tready = 1'b1;
      endcase
    end
  end

  task automatic check_packet();
    string names [6] = '{"header", "offset", "heading", "curvature", "curvature rate", "width"};
    logic [31:0] expected;
    packets_received++;
    last_packet = packet_buffer;
    if (!compare_packets) begin
      return;
    end
    if (expect_index >= packets_total) begin
      fail($sformatf("packet %0d arrived, but case %s expects %0d packets", expect_index, case_name, packets_total));
      expect_index++;
      return;
    end
    for (int index = 0; index < 6; index++) begin
      expected = packet_word(expect_index, index);
      if (packet_buffer[index] !== expected) begin
        fail($sformatf("packet %0d of case %s, word %0d (%s): expected %08h, got %08h", expect_index, case_name, index,
                       names[index], expected, packet_buffer[index]));
      end
    end
    $display("packet %0d of case %s received at clk cycle %0d", expect_index, case_name, clk_cycle);
    expect_index++;
  endtask

  always @(negedge clk) begin
    bit in_reset;
    // in test_mode the release skips the synchronizer, and only the asserted reset is checked
    in_reset = !rst_n || (!test_mode && clk_release_edges < 2);
    if (in_reset) begin
      if (s_pix_tready !== 1'b0) begin
        fail("s_pix_tready is high while the clk domain is in reset");
      end
      if (m_st_tvalid !== 1'b0) begin
        fail("m_st_tvalid is high while the clk domain is in reset");
      end
    end else begin
      if (stream_held) begin
        if (m_st_tvalid !== 1'b1) begin
          fail($sformatf("m_st_tvalid fell before its handshake (word %0d of a packet)", packet_fill));
        end else if (m_st_tdata !== held_data || m_st_tlast !== held_last) begin
          fail($sformatf("m_st_tdata or m_st_tlast changed while stalled: %08h/%0b became %08h/%0b", held_data, held_last,
                         m_st_tdata, m_st_tlast));
        end
      end
      if (s_pix_tvalid && s_pix_tready === 1'b0) begin
        pixel_held_cycles++;
      end
      if (s_pix_tvalid && source_dropping) begin
        dropped_offered_cycles++;
        if (s_pix_tready === 1'b0) begin
          dropped_held_cycles++;
        end
      end
      stream_held = m_st_tvalid && !m_st_tready;
      held_data = m_st_tdata;
      held_last = m_st_tlast;
      if (m_st_tvalid === 1'b1 && m_st_tready) begin
        progress_cycle = clk_cycle;
        if (sink_allowance > 0) begin
          sink_allowance--;
        end
        packet_buffer[packet_fill] = m_st_tdata;
        if (m_st_tlast !== (packet_fill == 5)) begin
          fail($sformatf("m_st_tlast is %b on word %0d of a packet", m_st_tlast, packet_fill));
        end
        if (m_st_tlast === 1'b1 || packet_fill == 5) begin
          for (int index = packet_fill + 1; index < 6; index++) begin
            packet_buffer[index] = 'x;
          end
          packet_fill = 0;
          check_packet();
        end else begin
          packet_fill++;
        end
      end
    end
  end

  task automatic wait_packets(int count, int limit_cycles);
    longint start;
    start = clk_cycle;
    while (expect_index < count) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("time-out: %0d of %0d packets of case %s after %0d clk cycles", expect_index, count, case_name,
                       limit_cycles));
        return;
      end
    end
  endtask

  // AXI4-Lite master: one process for each direction, so the two can meet in one cycle
  int axil_release_edges = 2;
  int axil_reset_edges = 0;
  bit axil_reset_seen = 1'b0;

  bit write_request = 1'b0;
  bit write_now = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_aw_delay = 0;
  int write_w_delay = 0;
  int write_b_delay = 0;
  bit write_ok = 1'b0;
  longint write_cycle = 0;
  int write_ticket_next = 0;
  int write_ticket_serving = 0;

  bit read_request = 1'b0;
  bit read_now = 1'b0;
  logic [7:0] read_address = '0;
  int read_r_delay = 0;
  logic [31:0] read_data = '0;
  bit read_ok = 1'b0;
  longint read_cycle = 0;
  int read_ticket_next = 0;
  int read_ticket_serving = 0;

  // a transfer cut by axi_rst_n ends with ok 0, since the bench's master is reset with the slave
  initial begin : write_engine
    int waited;
    bit aw_take;
    bit w_take;
    bit b_take;
    logic [1:0] response;
    forever begin
      while (!write_request) begin
        @(write_request);
      end
      write_ok = 1'b0;
      if (!write_now) begin
        @(posedge axi_clk);
        #(drive_delay);
      end
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_awvalid = write_aw_delay == 0;
      s_axil_wvalid = write_w_delay == 0;
      waited = 0;
      while (write_aw_delay >= 0 || write_w_delay >= 0) begin
        @(negedge axi_clk);
        aw_take = s_axil_awvalid && s_axil_awready === 1'b1;
        w_take = s_axil_wvalid && s_axil_wready === 1'b1;
        if (aw_take) begin
          write_cycle = clk_cycle;
        end
        @(posedge axi_clk);
        #(drive_delay);
        if (!axi_rst_n) begin
          break;
        end
        if (aw_take) begin
          s_axil_awvalid = 1'b0;
          write_aw_delay = -1;
        end else if (write_aw_delay > 0) begin
          write_aw_delay--;
          s_axil_awvalid = write_aw_delay == 0;
        end
        if (w_take) begin
          s_axil_wvalid = 1'b0;
          write_w_delay = -1;
        end else if (write_w_delay > 0) begin
          write_w_delay--;
          s_axil_wvalid = write_w_delay == 0;
        end
        if (++waited > 1000) begin
          fail($sformatf("time-out: write of %02h not accepted", write_address));
          break;
        end
      end
      waited = 0;
      while (axi_rst_n && write_aw_delay < 0 && write_w_delay < 0) begin
        s_axil_bready = write_b_delay == 0;
        if (write_b_delay > 0) begin
          write_b_delay--;
        end
        @(negedge axi_clk);
        b_take = s_axil_bready && s_axil_bvalid === 1'b1;
        response = s_axil_bresp;
        @(posedge axi_clk);
        #(drive_delay);
        if (!axi_rst_n) begin
          break;
        end
        if (b_take) begin
          if (response !== 2'b00) begin
            fail($sformatf("write of %02h: bresp %b, expected OKAY", write_address, response));
          end
          write_ok = 1'b1;
          progress_cycle = clk_cycle;
          break;
        end
        if (++waited > 1000) begin
          fail($sformatf("time-out: no write response for %02h", write_address));
          break;
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      write_request = 1'b0;
    end
  end

  initial begin : read_engine
    int waited;
    bit ar_take;
    bit r_take;
    logic [1:0] response;
    forever begin
      while (!read_request) begin
        @(read_request);
      end
      read_ok = 1'b0;
      read_data = 'x;
      if (!read_now) begin
        @(posedge axi_clk);
        #(drive_delay);
      end
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      waited = 0;
      while (1) begin
        @(negedge axi_clk);
        ar_take = s_axil_arready === 1'b1;
        read_cycle = clk_cycle;
        @(posedge axi_clk);
        #(drive_delay);
        if (!axi_rst_n || ar_take) begin
          break;
        end
        if (++waited > 1000) begin
          fail($sformatf("time-out: read of %02h not accepted", read_address));
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      waited = 0;
      while (axi_rst_n && ar_take) begin
        s_axil_rready = read_r_delay == 0;
        if (read_r_delay > 0) begin
          read_r_delay--;
        end
        @(negedge axi_clk);
        r_take = s_axil_rready && s_axil_rvalid === 1'b1;
        read_data = s_axil_rdata;
        response = s_axil_rresp;
        @(posedge axi_clk);
        #(drive_delay);
        if (!axi_rst_n) begin
          break;
        end
        if (r_take) begin
          if (response !== 2'b00) begin
            fail($sformatf("read of %02h: rresp %b, expected OKAY", read_address, response));
          end
          read_ok = 1'b1;
          progress_cycle = clk_cycle;
          break;
        end
        if (++waited > 1000) begin
          fail($sformatf("time-out: no read data for %02h", read_address));
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_request = 1'b0;
    end
  end

  // now starts in the current cycle instead of at the next axi_clk edge
  task automatic axil_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int aw_delay, int w_delay, int b_delay,
                            bit now, output bit ok);
    int ticket;
    ticket = write_ticket_next;
    write_ticket_next++;
    while (write_ticket_serving != ticket) begin
      @(write_ticket_serving);
    end
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_now = now;
    write_request = 1'b1;
    while (write_request) begin
      @(write_request);
    end
    ok = write_ok;
    write_ticket_serving++;
  endtask

  task automatic axil_read(logic [7:0] address, int r_delay, bit now, output logic [31:0] data, output bit ok);
    int ticket;
    ticket = read_ticket_next;
    read_ticket_next++;
    while (read_ticket_serving != ticket) begin
      @(read_ticket_serving);
    end
    read_address = address;
    read_r_delay = r_delay;
    read_now = now;
    read_request = 1'b1;
    while (read_request) begin
      @(read_request);
    end
    data = read_data;
    ok = read_ok;
    read_ticket_serving++;
  endtask

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic reg_write_strobe(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    bit ok;
    axil_write(address, data, strobe, 0, 0, 0, 1'b0, ok);
    if (!ok) begin
      fail($sformatf("write of %02h did not complete", address));
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit ok;
    axil_read(address, 0, 1'b0, data, ok);
    if (!ok) begin
      fail($sformatf("read of %02h did not complete", address));
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // AXI slave rules and quiet ports in reset
  bit read_held = 1'b0;
  bit response_held = 1'b0;
  int test_reset_checks = 0;
  logic [31:0] held_read = '0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axil_reset_edges <= axil_reset_edges + 1;
    end else if (axil_release_edges < 2) begin
      axil_release_edges <= axil_release_edges + 1;
    end
  end

  always @(negedge axi_rst_n) begin
    axil_reset_edges = 0;
    read_held = 1'b0;
    response_held = 1'b0;
  end

  always @(posedge axi_rst_n) begin
    axil_reset_seen = axil_reset_edges >= 2;
    axil_release_edges = 0;
  end

  always @(negedge axi_clk) begin
    bit in_reset;
    if (test_mode) begin
      in_reset = !axi_rst_n;
      test_reset_checks += in_reset;
    end else begin
      in_reset = (!axi_rst_n && axil_reset_edges >= 2) || (axi_rst_n && axil_reset_seen && axil_release_edges < 2);
    end
    if (in_reset) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite ready or valid is high while the axi_clk domain is in reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      read_held = 1'b0;
      response_held = 1'b0;
    end else if (axi_rst_n) begin
      if (read_held && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_read)) begin
        fail("s_axil_rvalid fell or s_axil_rdata changed before its handshake");
      end
      if (response_held && s_axil_bvalid !== 1'b1) begin
        fail("s_axil_bvalid fell before its handshake");
      end
      read_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
      held_read = s_axil_rdata;
      response_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
    end
  end

  // STATUS polling, for the frame loop and the memory BIST length
  bit poll_enable = 1'b0;
  bit poll_running = 1'b0;
  longint poll_reads = 0;
  longint poll_first_cycle = 0;
  longint busy_start = 0;
  longint busy_longest = 0;
  int busy_intervals = 0;
  longint mbist_start = 0;
  longint mbist_length = 0;
  int mbist_intervals = 0;
  logic [31:0] last_status = '0;

  task automatic status_poller();
    logic [31:0] status;
    bit ok;
    bit busy_before;
    bit mbist_before;
    poll_running = 1'b1;
    busy_before = 1'b0;
    mbist_before = 1'b0;
    poll_first_cycle = clk_cycle;
    while (poll_enable) begin
      axil_read(REG_STATUS, 0, 1'b0, status, ok);
      if (ok) begin
        poll_reads++;
        last_status = status;
        if (status[STATUS_LOOP_BUSY] && !busy_before) begin
          busy_start = read_cycle;
        end
        if (!status[STATUS_LOOP_BUSY] && busy_before) begin
          busy_intervals++;
          if (read_cycle - busy_start > busy_longest) begin
            busy_longest = read_cycle - busy_start;
          end
        end
        if (status[STATUS_MBIST_ACTIVE] && !mbist_before) begin
          mbist_start = read_cycle;
        end
        if (!status[STATUS_MBIST_ACTIVE] && mbist_before) begin
          mbist_intervals++;
          mbist_length = read_cycle - mbist_start;
        end
        busy_before = status[STATUS_LOOP_BUSY];
        mbist_before = status[STATUS_MBIST_ACTIVE];
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_cycles);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    while (1) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value) begin
        break;
      end
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("STATUS bit %0d not %0b after %0d clk cycles", bit_index, value, limit_cycles));
        break;
      end
    end
  endtask

  task automatic start_polling();
    poll_enable = 1'b1;
    fork
      status_poller();
    join_none
    #0;
  endtask

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (poll_running) @(posedge axi_clk);
  endtask

  function automatic real poll_period();
    return poll_reads > 1 ? real'(clk_cycle - poll_first_cycle) / real'(poll_reads) : 0.0;
  endfunction

  // TAP driver and the bench's own copy of the controller state
  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tap_checking = 1'b0;
  realtime tck_fall_time = -1.0;
  realtime trst_edge_time = -1.0;
  int tdo_enabled_checks = 0;
  int tdo_disabled_checks = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  // the TAP stays in Test-Logic-Reset for two rising TCK edges after jtag_trst_n rises
  int trst_release_edges = 2;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      trst_release_edges <= 0;
    end else if (trst_release_edges < 2) begin
      tap_state <= TEST_LOGIC_RESET;
      trst_release_edges <= trst_release_edges + 1;
    end else begin
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  always @(negedge jtag_tck) begin
    tck_fall_time = $realtime;
  end

  always @(jtag_trst_n) begin
    trst_edge_time = $realtime;
  end

  always @(jtag_tdo or jtag_tdo_en) begin
    if (tap_checking && jtag_trst_n && $realtime != tck_fall_time && $realtime != trst_edge_time) begin
      fail($sformatf("jtag_tdo or jtag_tdo_en changed off the falling edge of jtag_tck (now %b/%b)", jtag_tdo, jtag_tdo_en));
    end
  end

  always @(negedge jtag_tck) begin
    bit shifting;
    #(drive_delay);
    if (tap_checking && jtag_trst_n) begin
      shifting = tap_state == SHIFT_IR || tap_state == SHIFT_DR;
      if (jtag_tdo_en !== shifting) begin
        fail($sformatf("jtag_tdo_en is %b in TAP state %s", jtag_tdo_en, tap_state.name()));
      end
      if (shifting) begin
        tdo_enabled_checks++;
      end else begin
        tdo_disabled_checks++;
        if (jtag_tdo !== 1'b1) begin
          fail($sformatf("jtag_tdo is driven (%b) in TAP state %s", jtag_tdo, tap_state.name()));
        end
      end
    end
  end

  // the one process that drives TMS and TDI: bit i of each vector goes with the i-th rising edge
  bit tap_request = 1'b0;
  int tap_length = 0;
  logic [127:0] tap_tms = '0;
  logic [127:0] tap_tdi = '0;
  logic [127:0] tap_tdo = '0;
  longint tap_edge_cycle [128];
  longint tap_capture_cycle = 0;

  initial begin : tap_engine
    forever begin
      while (!tap_request) begin
        @(tap_request);
      end
      for (int index = 0; index < tap_length; index++) begin
        @(negedge jtag_tck);
        #(drive_delay);
        jtag_tms = tap_tms[index];
        jtag_tdi = tap_tdi[index];
        @(posedge jtag_tck);
        tap_tdo[index] = jtag_tdo;
        tap_edge_cycle[index] = clk_cycle;
      end
      progress_cycle = clk_cycle;
      tap_request = 1'b0;
    end
  end

  task automatic tap_run(int length, logic [127:0] tms, logic [127:0] tdi, output logic [127:0] tdo);
    tap_length = length;
    tap_tms = tms;
    tap_tdi = tdi;
    tap_request = 1'b1;
    while (tap_request) begin
      @(tap_request);
    end
    tdo = tap_tdo;
  endtask

  task automatic tap_move(bit tms);
    logic [127:0] ignored;
    tap_run(1, {127'h0, tms}, '1, ignored);
  endtask

  task automatic tap_reset_by_tms();
    logic [127:0] ignored;
    tap_run(6, 128'b01_1111, '1, ignored);
  endtask

  // from Run-Test/Idle through Select-DR (and Select-IR), shifting, back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic [127:0] tms;
    logic [127:0] tdi;
    logic [127:0] tdo;
    int lead;
    if (tap_state == TEST_LOGIC_RESET) begin
      tap_move(1'b0);
    end
    lead = instruction ? 4 : 3;
    tms = instruction ? 128'b0011 : 128'b001;
    tdi = '1;
    for (int index = 0; index < length; index++) begin
      tdi[lead + index] = data_in[index];
    end
    tms[lead + length - 1] = 1'b1;
    tms[lead + length] = 1'b1;
    tms[lead + length + 1] = 1'b0;
    tap_run(lead + length + 2, tms, tdi, tdo);
    tap_capture_cycle = tap_edge_cycle[lead - 1];
    data_out = tdo[lead +: 64];
    if (length < 64) begin
      data_out = data_out & ((64'h1 << length) - 1);
    end
  endtask

  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_scan(1'b1, 4, {60'h0, code}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_load(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== IR_IDCODE) begin
      fail($sformatf("IR capture shifted out %b, expected 0001", captured));
    end
  endtask

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] data_out;
    tap_shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, data_out[31:0], IDCODE_VALUE));
    end
  endtask

  // resets
  task automatic reset_all();
    #(drive_delay);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    s_pix_tvalid = 1'b0;
    axil_idle();
    jtag_tms = 1'b1;
    clk_wait(8);
    jtag_trst_n = 1'b1;
    axi_wait(1);
    axi_rst_n = 1'b1;
    clk_wait(1);
    rst_n = 1'b1;
    clk_wait(4);
    tap_checking = 1'b1;
    progress_cycle = clk_cycle;
  endtask

  // expected register reads of the case, made once the stream has settled
  task automatic check_case_reads(bit skip_status);
    clk_wait(SETTLE_CYCLES);
    for (int index = 0; index < reads_total; index++) begin
      logic [31:0] address;
      logic [31:0] expected;
      address = case_words[reads_base + 2 * index];
      expected = case_words[reads_base + 2 * index + 1];
      if (!(skip_status && address[7:0] == REG_STATUS)) begin
        reg_expect(address[7:0], expected, $sformatf("case %s end", case_name));
      end
    end
  endtask

  function automatic logic [31:0] expected_read(logic [7:0] address);
    for (int index = 0; index < reads_total; index++) begin
      if (case_words[reads_base + 2 * index] == {24'h0, address}) begin
        return case_words[reads_base + 2 * index + 1];
      end
    end
    fail($sformatf("case %s gives no expected value for register %02h", case_name, address));
    return 'x;
  endfunction

  task automatic start_case(string name);
    load_case(name);
    reset_all();
    for (int tag = 0; tag < 256; tag++) begin
      writes_done[tag] = 1'b0;
    end
    apply_writes(0);
    threshold_image = last_written(REG_THRESHOLD, 0, 32'd64);
    compare_packets = 1'b1;
    expect_index = 0;
  endtask

  // sends every record of a case and checks its packets and final registers
  task automatic run_case(string name);
    start_case(name);
    send_records(0, frames_total - 1);
    wait_packets(packets_total, 200000);
    check_case_reads(1'b0);
    if (packets_received != packets_total) begin
      fail($sformatf("%0d packets received, case %s has %0d", packets_received, case_name, packets_total));
    end
  endtask

  // tests

  task automatic test_workload();
    watchdog_ns = 8.0e6;
    start_case("workload");
    start_polling();
    send_records(0, frames_total - 1);
    wait_packets(packets_total, 200000);
    clk_wait(SETTLE_CYCLES);
    stop_polling();
    check_case_reads(1'b0);
    if (row_cycles_frames == 0) begin
      fail("no complete frame, so row_cycles was not measured");
    end
    if (busy_intervals < packets_total) begin
      fail($sformatf("STATUS loop busy was seen high %0d times for %0d packets", busy_intervals, packets_total));
    end
    $display("STATUS polled %0d times, every %0.1f clk cycles", poll_reads, poll_period());
    $display("FIGURE row_cycles %0.2f", row_cycles_max);
    $display("FIGURE frame_loop_cycles %0d", busy_longest);
  endtask

  localparam logic [12:0] MBIST_BUSY = 13'b0_0000_0000_0001;
  localparam logic [12:0] MBIST_PASS = 13'b0_0000_0000_0010;
  localparam logic [12:0] MBIST_LOST = 13'b1_1111_1111_1110;
  localparam int MARCH_ACCESSES = 5120;

  // the result a finished run must show; +stuck_macro=N adds the fail bit of macro N
  logic [12:0] mbist_expected = MBIST_PASS;

  // macro pins as the probes of tests/mbist_gate/macro_pins.sv see them. Only
  // the own runners compile the probes, and they add +macro_pins.
  localparam int MACROS = 11;
  string macro_names [MACROS] = '{"u_band_bank0", "u_band_bank1", "u_band_bank2", "u_band_bank3", "u_band_bank4",
                                  "u_band_bank5", "u_band_bank6", "u_band_bank7", "u_win_table0", "u_win_table1",
                                  "u_kalman_cov"};
  int macro_probes [MACROS] = '{default: 0};
  int enable_changes [MACROS] = '{default: 0};
  int reset_changes [MACROS] = '{default: 0};
  int bist_accesses [MACROS] = '{default: 0};
  logic [8:0] bist_address [MACROS] = '{default: '0};
  logic bist_enabled [MACROS] = '{default: 1'b0};
  longint enable_fall_cycle [MACROS] = '{default: 0};
  bit pins_probed = 1'b0;
  int stuck_macro = -1;
  bit stuck_active = 1'b0;

  function automatic int macro_index(string path);
    string name;
    for (int index = 0; index < MACROS; index++) begin
      name = {".", macro_names[index], "."};
      for (int start = 0; start + name.len() <= path.len(); start++) begin
        if (path.substr(start, start + name.len() - 1) == name) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  function automatic int macro_probe(string path);
    int index;
    index = macro_index(path);
    if (index < 0) begin
      fail($sformatf("bench error: pin probe %s sits in no known macro", path));
    end else begin
      macro_probes[index]++;
    end
    return index;
  endfunction

  initial begin
    pins_probed = $test$plusargs("macro_pins");
    #2.0;
    for (int index = 0; index < MACROS; index++) begin
      if (macro_probes[index] != (pins_probed ? 1 : 0)) begin
        fail($sformatf("bench error: %0d pin probes in %s with +macro_pins %s", macro_probes[index], macro_names[index],
                       pins_probed ? "given" : "not given"));
      end
    end
  end

  // every macro must have seen A_BIST_EN change at least this often, each time without a reset
  task automatic expect_enable_changes(int least);
    if (!pins_probed) begin
      $display("macro pins not probed");
      return;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (enable_changes[index] < least || reset_changes[index] != 0) begin
        fail($sformatf("A_BIST_EN of %s changed %0d times, and %0d times in a reset, expected at least %0d and none",
                       macro_names[index], enable_changes[index], reset_changes[index], least));
      end
    end
    $display("A_BIST_EN changed %0d times at the pins of u_band_bank0, each with an idle cycle before and after",
             enable_changes[0]);
  endtask

  function automatic int march_element(int accesses);
    if (accesses < 512) begin
      return 0;
    end
    if (accesses >= 4608) begin
      return 5;
    end
    return 1 + (accesses - 512) / 1024;
  endfunction

  // at least four accesses clear of the start and the end of an element
  function automatic bit mid_element(int accesses);
    int element_starts [7] = '{0, 512, 1536, 2560, 3584, 4608, 5120};
    foreach (element_starts[index]) begin
      if (accesses > element_starts[index] - 4 && accesses < element_starts[index] + 4) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic tap_read_mbist(output logic [12:0] result);
    logic [63:0] data_out;
    tap_shift_dr(13, 64'h0, data_out);
    result = data_out[12:0];
  endtask

  // polls busy and done until done, checking that no old result shows first;
  // done_cycle is the clk cycle of the first Capture-DR that saw done
  task automatic mbist_wait(string what, output longint done_cycle);
    logic [63:0] data_out;
    logic [12:0] result;
    longint start;
    start = clk_cycle;
    while (1) begin
      tap_shift_dr(2, 64'h0, data_out);
      if (data_out[1]) begin
        done_cycle = tap_capture_cycle;
        break;
      end
      if (data_out[1:0] !== 2'b01) begin
        fail($sformatf("%s: MBIST busy and done read %b before done, expected busy 1, done 0", what, data_out[1:0]));
      end
      if (clk_cycle - start > 100000) begin
        fail($sformatf("%s: MBIST not done after %0d clk cycles", what, clk_cycle - start));
        done_cycle = clk_cycle;
        return;
      end
    end
    tap_read_mbist(result);
    $display("%s: MBIST register %b at done", what, result);
    if (result !== mbist_expected) begin
      fail($sformatf("%s: MBIST register %b at done, expected %b (bit 0 busy, bit 1 done, bits 2 to 12 fail of banks 0 to 7, tables 0 and 1, covariance)",
                     what, result, mbist_expected));
    end
  endtask

  task automatic test_mbist();
    longint done_cycle;
    logic [12:0] result;
    int cut_row;
    watchdog_ns = 3.0e6;
    start_case("workload");

    step("R7: a packet stalled in mid-packet survives the start of a run");
    sink_mode = SINK_COUNTED;
    sink_allowance = 0;
    start_record(0);
    start_record(1);
    while (m_st_tvalid !== 1'b1) begin
      @(posedge clk);
    end
    sink_allowance = 2;
    while (sink_allowance != 0) begin
      @(posedge clk);
    end
    clk_wait(20);
    if (m_st_tvalid !== 1'b1) begin
      fail("m_st_tvalid fell in mid-packet with m_st_tready low");
    end

    step("first memory BIST run, loaded in mid-row of frame 1 while its chunks are scored");
    cut_row = 100 + $urandom_range(150);
    while (source_active != 0 && !(source_record == 1 && source_row >= cut_row)) begin
      @(posedge clk);
    end
    if (source_record != 1 || source_active == 0) begin
      fail("bench error: frame 1 was not being sent when the memory BIST run was loaded");
    end
    $display("MBIST loaded in row %0d of frame 1", source_row);
    start_polling();
    tap_load(IR_MBIST);
    stuck_active = stuck_macro >= 0;
    mbist_wait("first run", done_cycle);
    if (mbist_start == 0) begin
      fail("STATUS bit 5 (memory BIST active) was never seen high");
    end
    $display("memory BIST active seen from clk cycle %0d, done captured through the TAP at clk cycle %0d", mbist_start,
             done_cycle);
    $display("FIGURE mbist_cycles %0d", done_cycle - mbist_start);

    if (m_st_tvalid !== 1'b1) begin
      fail("m_st_tvalid is low after the run, with the packet unfinished");
    end
    sink_mode = SINK_READY;
    wait_packets(1, 20000);
    // frame 1 was abandoned, and the beats it still had would only be dropped
    cut_source();

    step("a second load shows a fresh run, never the old result");
    tap_load(IR_MBIST);
    tap_read_mbist(result);
    if (result !== MBIST_BUSY) begin
      fail($sformatf("second run: first capture reads %b, expected busy 1, done 0 and no fail bit", result));
    end
    mbist_wait("second run", done_cycle);
    stuck_active = 1'b0;
    tap_load(IR_BYPASS);
    clk_wait(40);
    stop_polling();
    if (mbist_intervals != 1) begin
      fail($sformatf("STATUS bit 5 (memory BIST active) fell %0d times, expected once, after BYPASS was loaded", mbist_intervals));
    end
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS after memory BIST, with the flags cleared");

    step("tracking starts again from the initial state");
    expect_index = 0;
    send_record(0);
    wait_packets(1, 200000);
    expect_enable_changes(4);
  endtask

  // loads MBIST and, the given number of clk cycles after its Update-IR, starts loading code
  task automatic mbist_leave(logic [3:0] code, int cycles, string what);
    longint leave_cycle;
    int left_at;
    logic [31:0] status;
    tap_load(IR_MBIST);
    clk_wait(cycles);
    tap_load(code);
    leave_cycle = tap_edge_cycle[tap_length - 1];
    clk_wait(20);
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_0002) begin
      fail($sformatf("%s: STATUS %08h after leaving memory BIST, expected 00000002 (bit 5 low, initialization pending)",
                     what, status));
    end
    if (!pins_probed) begin
      return;
    end

    left_at = bist_accesses[0];
    $display("%s loaded after access %0d of %0d (element %0d, address %0d); A_BIST_EN low at u_band_bank0 %0d clk cycles after the TCK edge",
             what, left_at, MARCH_ACCESSES, march_element(left_at), bist_address[0], enable_fall_cycle[0] - leave_cycle + 1);
    if (!mid_element(left_at)) begin
      fail($sformatf("bench error: the run was left after access %0d, not in mid-element", left_at));
    end
    for (int index = 0; index < MACROS; index++) begin
      if (bist_enabled[index] !== 1'b0) begin
        fail($sformatf("%s: A_BIST_EN of %s still %b after the run was left", what, macro_names[index],
                       bist_enabled[index]));
      end
      if (index < 10 && bist_accesses[index] != left_at) begin
        fail($sformatf("%s: %s saw %0d memory BIST accesses, u_band_bank0 %0d", what, macro_names[index],
                       bist_accesses[index], left_at));
      end
    end
  endtask

  task automatic test_mbist_abort();
    longint done_cycle;
    watchdog_ns = 3.0e6;
    start_case("workload");

    step("frame 0 tracked, so the state has left its initial values");
    send_record(0);
    wait_packets(1, 200000);

    // the first access comes about 9 clk cycles after Update-IR, and loading
    // another instruction takes 10 TCK cycles, about 58 clk cycles
    step("memory BIST left by BYPASS in mid-element of a read-write element");
    mbist_leave(IR_BYPASS, 512 + 1024 * $urandom_range(3) + 150 + $urandom_range(600), "BYPASS");

    step("memory BIST left by IDCODE in mid-element of the first element");
    mbist_leave(IR_IDCODE, 50 + $urandom_range(300), "IDCODE");
    tap_expect_idcode("after leaving memory BIST");
    tap_load(IR_BYPASS);

    step("tracking starts again from the initial state at the next frame");
    expect_index = 0;
    send_record(0);
    wait_packets(1, 200000);

    step("a whole run after the exits passes");
    start_polling();
    tap_load(IR_MBIST);
    mbist_wait("run after the exits", done_cycle);
    $display("FIGURE mbist_cycles %0d", done_cycle - mbist_start);
    tap_load(IR_BYPASS);
    clk_wait(40);
    stop_polling();
    expect_enable_changes(6);
  endtask

  task automatic test_tap();
    logic [63:0] data_out;
    logic [3:0] captured;
    tap_state_t target;
    bit path [$];
    watchdog_ns = 2.0e6;
    reset_all();

    step("identification after jtag_trst_n and after five TMS-high edges");
    tap_move(1'b0);
    tap_expect_idcode("after jtag_trst_n");
    tap_load(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset by TMS");

    step("instruction capture and BYPASS for every code but IDCODE and MBIST");
    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_MBIST) begin
        tap_shift_ir(code[3:0], captured);
        if (captured !== IR_IDCODE) begin
          fail($sformatf("IR capture shifted out %b while loading %b, expected 0001", captured, code[3:0]));
        end
        tap_shift_dr(12, 64'hB5C, data_out);
        if (data_out[11:0] !== {11'h35C, 1'b0}) begin
          fail($sformatf("instruction %b: 12 bits through BYPASS gave %03h, expected %03h", code[3:0], data_out[11:0],
                         {11'h35C, 1'b0}));
        end
      end
    end
    tap_load(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");

    step("five TMS-high edges reach Test-Logic-Reset from every state");
    for (int state = 0; state < 16; state++) begin
      target = tap_state_t'(state);
      step($sformatf("five TMS-high edges from %s", target.name()));
      tap_reset_by_tms();
      tap_load(IR_BYPASS);
      case (target)
        TEST_LOGIC_RESET: path = '{1, 1, 1};
        RUN_TEST_IDLE: path = '{};
        SELECT_DR: path = '{1};
        CAPTURE_DR: path = '{1, 0};
        SHIFT_DR: path = '{1, 0, 0};
        EXIT1_DR: path = '{1, 0, 1};
        PAUSE_DR: path = '{1, 0, 1, 0};
        EXIT2_DR: path = '{1, 0, 1, 0, 1};
        UPDATE_DR: path = '{1, 0, 1, 1};
        SELECT_IR: path = '{1, 1};
        CAPTURE_IR: path = '{1, 1, 0};
        SHIFT_IR: path = '{1, 1, 0, 0};
        EXIT1_IR: path = '{1, 1, 0, 1};
        PAUSE_IR: path = '{1, 1, 0, 1, 0};
        EXIT2_IR: path = '{1, 1, 0, 1, 0, 1};
        // shifting ones keeps BYPASS in the register that Update-IR loads
        UPDATE_IR: path = '{1, 1, 0, 0, 0, 0, 0, 1, 1};
        default: path = '{};
      endcase
      foreach (path[index]) begin
        tap_move(path[index]);
      end
      @(negedge jtag_tck);
      if (tap_state != target) begin
        fail($sformatf("bench error: TAP path reached %s, not %s", tap_state.name(), target.name()));
      end
      repeat (5) begin
        tap_move(1'b1);
      end
      tap_move(1'b0);
      tap_expect_idcode($sformatf("five TMS-high edges from %s", target.name()));
    end

    step("jtag_trst_n at its minimum length, then an access in the first TCK cycle");
    tap_load(IR_BYPASS);
    @(negedge jtag_tck);
    #5.0;
    pulse_trst_n();
    tap_move(1'b0);
    tap_expect_idcode("after a 1 ns jtag_trst_n");

    if (tdo_enabled_checks < 100 || tdo_disabled_checks < 100) begin
      fail($sformatf("TDO enable checked only %0d times shifting and %0d times not", tdo_enabled_checks, tdo_disabled_checks));
    end
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] second;
    bit ok_write;
    bit ok_read;
    logic [7:0] read_only [$];
    watchdog_ns = 2.0e6;
    reset_all();

    read_only = '{8'h00, 8'h08, 8'h80, 8'h84, 8'h88, 8'h8C, 8'h90, 8'h94, 8'h98, 8'hA0, 8'hA4, 8'hA8, 8'hAC, 8'hB0};

    step("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS after reset");
    foreach (settings[index]) begin
      reg_expect(settings[index].address, settings[index].reset_value, "reset value");
    end
    for (int address = 8'h80; address <= 8'hB0; address += 4) begin
      if (address != REG_COUNTER_CLEAR) begin
        reg_expect(address[7:0], 32'h0, "reset value");
      end
    end

    step("every bit and byte strobe of the read-write registers");
    foreach (settings[index]) begin
      logic [7:0] address;
      logic [31:0] mask;
      address = settings[index].address;
      mask = settings[index].mask;
      if (address != REG_VSUM && address != REG_BAR_WIDTH && address != REG_WINDOW_HALF) begin
        reg_write(address, 32'h7FFF_FFFF);
        reg_expect(address, 32'h7FFF_FFFF & mask, "all ones below bit 31");
        reg_write(address, 32'h5A5A_A5A5);
        reg_expect(address, 32'h5A5A_A5A5 & mask, "pattern");
        reg_write_strobe(address, 32'h1234_5678, 4'b0001);
        reg_expect(address, 32'h5A5A_A578 & mask, "byte 0 strobe");
        reg_write_strobe(address, 32'h1234_5678, 4'b0010);
        reg_expect(address, 32'h5A5A_5678 & mask, "byte 1 strobe");
        reg_write_strobe(address, 32'h1234_5678, 4'b0100);
        reg_expect(address, 32'h5A34_5678 & mask, "byte 2 strobe");
        reg_write_strobe(address, 32'h0F0F_0F0F, 4'b0000);
        reg_expect(address, 32'h5A34_5678 & mask, "no strobe");
        reg_write(address, settings[index].reset_value);
      end
    end

    step("legal and illegal values of the checked fields");
    reg_write(REG_VSUM, 32'd4);
    reg_expect(REG_VSUM, 32'd4, "VSUM 4");
    reg_write(REG_VSUM, 32'd1);
    reg_expect(REG_VSUM, 32'd1, "VSUM 1");
    for (int value = 0; value < 8; value++) begin
      if (value != 1 && value != 2 && value != 4) begin
        reg_write(REG_VSUM, value);
        reg_expect(REG_VSUM, 32'd1, $sformatf("VSUM write of %0d ignored", value));
      end
    end
    reg_write_strobe(REG_VSUM, 32'd2, 4'b0000);
    reg_expect(REG_VSUM, 32'd1, "VSUM without strobe");
    reg_write(REG_VSUM, 32'd2);
    reg_expect(REG_VSUM, 32'd2, "VSUM 2");

    reg_write(REG_BAR_WIDTH, 32'd2);
    reg_expect(REG_BAR_WIDTH, 32'd2, "BAR_WIDTH 2");
    reg_write(REG_BAR_WIDTH, 32'd16);
    reg_expect(REG_BAR_WIDTH, 32'd16, "BAR_WIDTH 16");
    reg_write(REG_BAR_WIDTH, 32'd9);
    reg_expect(REG_BAR_WIDTH, 32'd9, "BAR_WIDTH 9");
    reg_write(REG_BAR_WIDTH, 32'd0);
    reg_write(REG_BAR_WIDTH, 32'd1);
    reg_write(REG_BAR_WIDTH, 32'd17);
    reg_write(REG_BAR_WIDTH, 32'd31);
    reg_expect(REG_BAR_WIDTH, 32'd9, "BAR_WIDTH writes of 0, 1, 17 and 31 ignored");

    reg_write(REG_WINDOW_HALF, 32'd1);
    reg_expect(REG_WINDOW_HALF, 32'd1, "WINDOW_HALF 1");
    reg_write(REG_WINDOW_HALF, 32'd64);
    reg_expect(REG_WINDOW_HALF, 32'd64, "WINDOW_HALF 64");
    reg_write(REG_WINDOW_HALF, 32'd0);
    reg_write(REG_WINDOW_HALF, 32'd65);
    reg_write(REG_WINDOW_HALF, 32'd127);
    reg_expect(REG_WINDOW_HALF, 32'd64, "WINDOW_HALF writes of 0, 65 and 127 ignored");
    reg_write(REG_WINDOW_HALF, 32'd32);

    step("read-only and unlisted addresses");
    foreach (read_only[index]) begin
      logic [31:0] original;
      reg_read(read_only[index], original);
      reg_write(read_only[index], ~original);
      reg_expect(read_only[index], original, "write to a read-only register ignored");
    end
    for (int address = 8'h78; address < 256; address += 4) begin
      if (address < 8'h80 || address > 8'hB0) begin
        reg_write(address[7:0], 32'hFFFF_FFFF);
        reg_expect(address[7:0], 32'h0, "unlisted address");
      end
    end
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    reg_write(REG_CONTROL, 32'h0);

    step("address and data in either order, and slow response handshakes");
    axil_write(REG_THRESHOLD, 32'h0000_0101, 4'hF, 3, 0, 0, 1'b0, ok_write);
    axil_write(REG_SPEED, 32'h0000_0202, 4'hF, 0, 4, 0, 1'b0, ok_write);
    axil_write(REG_YAW_RATE, 32'h0000_0303, 4'hF, 0, 0, 6, 1'b0, ok_write);
    axil_read(REG_THRESHOLD, 5, 1'b0, data, ok_read);
    if (data !== 32'h0000_0101) begin
      fail($sformatf("THRESHOLD after a write with late data reads %08h", data));
    end
    reg_expect(REG_SPEED, 32'h0000_0202, "write with late address");
    reg_expect(REG_YAW_RATE, 32'h0000_0303, "write with late bready");

    step("a write and a read in the same cycle, to different addresses and to the same one");
    fork
      axil_write(REG_THRESHOLD, 32'h0000_0A0A, 4'hF, 0, 0, 0, 1'b0, ok_write);
      axil_read(REG_SPEED, 0, 1'b0, data, ok_read);
    join
    if (write_cycle != read_cycle) begin
      fail($sformatf("a write and a read offered together were accepted in clk cycles %0d and %0d", write_cycle, read_cycle));
    end
    if (data !== 32'h0000_0202) begin
      fail($sformatf("SPEED read beside a THRESHOLD write reads %08h", data));
    end
    reg_expect(REG_THRESHOLD, 32'h0000_0A0A, "THRESHOLD written beside a read");
    fork
      axil_write(REG_THRESHOLD, 32'h0000_0B0B, 4'hF, 0, 0, 0, 1'b0, ok_write);
      axil_read(REG_THRESHOLD, 0, 1'b0, data, ok_read);
    join
    if (write_cycle != read_cycle) begin
      fail($sformatf("a write and a read offered together were accepted in clk cycles %0d and %0d", write_cycle, read_cycle));
    end
    if (data !== 32'h0000_0A0A) begin
      fail($sformatf("THRESHOLD read in the cycle of its write reads %08h, expected the old value 00000a0a", data));
    end
    reg_expect(REG_THRESHOLD, 32'h0000_0B0B, "THRESHOLD after the same-cycle write");

    step("back to back reads");
    reg_read(REG_ID, data);
    reg_read(REG_VSUM, second);
    if (data !== ID_VALUE || second !== 32'd2) begin
      fail($sformatf("back to back reads gave %08h and %08h", data, second));
    end

    test_mode_resets();
  endtask

  // with test_mode high and scan_en low every reset acts straight from its port, and the
  // domains work normally while their resets are high
  task automatic test_mode_resets();
    bit ok_write;
    int checks;
    step("test_mode: registers and beats before the resets");
    reg_write(REG_THRESHOLD, 32'h0000_1234);
    start_loose_beats(5);
    wait_source();
    clk_wait(4);
    reg_expect(REG_DROPPED_BEATS, 32'd5, "beats dropped outside a frame");
    #(drive_delay);
    test_mode = 1'b1;
    clk_wait(4);
    reg_expect(REG_THRESHOLD, 32'h0000_1234, "THRESHOLD once test_mode is high");
    reg_write(REG_VSUM, 32'd4);
    reg_expect(REG_VSUM, 32'd4, "VSUM written in test_mode");
    start_loose_beats(3);
    wait_source();
    clk_wait(4);
    reg_expect(REG_DROPPED_BEATS, 32'd8, "beats dropped outside a frame in test_mode");

    step("test_mode: axi_rst_n with a write response pending");
    fork
      axil_write(REG_SPEED, 32'h0000_0055, 4'hF, 0, 0, 40, 1'b0, ok_write);
      begin
        while (s_axil_bvalid !== 1'b1) begin
          @(posedge axi_clk);
        end
        axi_wait(2);
        checks = test_reset_checks;
        axi_rst_n = 1'b0;
        axil_idle();
        #(6.0 * period_ns);
        axi_rst_n = 1'b1;
        if (test_reset_checks - checks < 3) begin
          fail($sformatf("AXI4-Lite outputs were checked in only %0d cycles of axi_rst_n in test_mode", test_reset_checks - checks));
        end
      end
    join
    if (ok_write) begin
      fail("a write response pending at axi_rst_n completed in test_mode");
    end
    axi_wait(1);
    reg_expect(REG_THRESHOLD, 32'd64, "THRESHOLD after axi_rst_n in test_mode");
    reg_expect(REG_VSUM, 32'd2, "VSUM after axi_rst_n in test_mode");
    reg_expect(REG_SPEED, 32'd0, "SPEED after axi_rst_n in test_mode");
    reg_write(REG_THRESHOLD, 32'h0000_4321);
    reg_expect(REG_THRESHOLD, 32'h0000_4321, "THRESHOLD written after axi_rst_n in test_mode");

    step("test_mode: rst_n clears the counters and releases the pixel path");
    pulse_rst_n(random_offset());
    clk_wait(2);
    reg_expect(REG_DROPPED_BEATS, 32'd0, "DROPPED_BEATS after rst_n in test_mode");
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS after rst_n in test_mode");
    start_loose_beats(2);
    wait_source();
    clk_wait(4);
    reg_expect(REG_DROPPED_BEATS, 32'd2, "beats dropped after rst_n in test_mode");

    test_mode = 1'b0;
    clk_wait(4);
    reg_expect(REG_THRESHOLD, 32'h0000_4321, "THRESHOLD once test_mode is low again");
    reg_write(REG_THRESHOLD, 32'd64);
  endtask

  // frame 0 has single-cycle gaps, frame 1 gaps of up to 12 cycles and frame 2 none
  task automatic test_backpressure();
    watchdog_ns = 8.0e6;
    source_gap_percent = 50;
    source_gap_longest = 1;
    start_case("backpressure");
    sink_mode = SINK_RANDOM;
    for (int record = 0; record < frames_total; record++) begin
      start_record(record);
    end
    fork
      begin
        while (source_record < 1) begin
          @(posedge clk);
        end
        source_gap_percent = 10;
        source_gap_longest = 12;
        while (source_record < 2) begin
          @(posedge clk);
        end
        source_gap_percent = 0;
      end
    join_none
    wait_packets(1, 200000);
    sink_mode = SINK_STALLS;
    pixel_held_cycles = 0;
    wait_source();
    if (pixel_held_cycles == 0) begin
      fail("s_pix_tready never fell during the stalls, so they were never felt at the pixel stream");
    end
    wait_packets(packets_total, 400000);
    sink_mode = SINK_READY;
    check_case_reads(1'b0);
  endtask

  // the writes for frame 4 are made while frame 3 is open, those for frame 5 after its tuser
  // and before its open, and THRESHOLD is changed and restored within every frame
  task automatic test_edges();
    watchdog_ns = 8.0e6;
    writes_mid_frame = 1'b1;
    perturb_threshold = 1'b1;
    late_record = 5;
    run_case("edges");
    if (late_checks != 1) begin
      fail("the writes for frame 5 were not made between its tuser and its open");
    end
  endtask

  task automatic test_restart();
    watchdog_ns = 4.0e6;
    run_case("vsum4_first");
    if (has_writes(1)) begin
      fail("case vsum4_first changes its settings after frame 0, so a restart cannot be compared with packet 0");
    end
    reg_write(REG_CONTROL, 32'h1);
    expect_index = 0;
    send_record(0);
    wait_packets(1, 200000);
  endtask

  // every setting is changed in the short frame 1 and put back after the tuser that ends it,
  // before frame 2 opens, so neither the loop of frame 1 nor frame 2 may see the changes
  task automatic test_framing();
    watchdog_ns = 8.0e6;
    perturb_record = 1;
    late_record = 2;
    run_case("framing");
    if (perturb_count != 1 || late_checks != 1) begin
      fail("the settings were not changed in frame 1 and put back between the tuser of frame 2 and its open");
    end
    // frame 3 follows a full band, and its beats are dropped without waiting for the band
    if (dropped_offered_cycles < 2560) begin
      fail($sformatf("bench error: beats outside a frame were offered in only %0d cycles", dropped_offered_cycles));
    end
    if (dropped_held_cycles != 0) begin
      fail($sformatf("s_pix_tready was low in %0d of %0d cycles in which a beat outside a frame was offered",
                     dropped_held_cycles, dropped_offered_cycles));
    end
    reg_write(REG_COUNTER_CLEAR, 32'h0);
    for (int address = REG_SHORT_FRAMES; address <= REG_RIGHT_LOST; address += 4) begin
      reg_expect(address[7:0], 32'h0, "counter after COUNTER_CLEAR");
    end
    reg_expect(REG_FRAME_COUNT, expected_read(REG_FRAME_COUNT), "FRAME_COUNT after COUNTER_CLEAR");
  endtask

  // one full frame with tuser, drawn by draw_ramp_row
  task automatic ramp_case();
    case_name = "ramp";
    for (int index = 0; index < 48; index++) begin
      case_words[index] = 32'h0;
    end
    case_words[0] = CASE_MAGIC;
    case_words[1] = 32'd1;
    frames_total = 1;
    writes_total = 0;
    packets_total = 0;
    reads_total = 0;
    writes_base = 4;
    records_base = 4;
    packets_base = 36;
    reads_base = 37;
    case_words[records_base + 8] = 32'd512;
    case_words[records_base + 9] = 32'd1;
    case_words[records_base + 10] = 32'hFFFF_FFFF;
    case_words[records_base + 12] = 32'hFFFF_FFFF;
  endtask

  // R(x) = 2 B(x, w) - B(x, 2w) on vsum equal rows of the ramp, zero outside the image
  function automatic int ramp_response(int x, int vsum);
    int inner;
    int outer;
    inner = 0;
    outer = 0;
    for (int column = x - ramp_width; column < x + ramp_width; column++) begin
      if (column >= 0 && column < 512) begin
        outer += vsum * int'(row_pixels[column]);
        if (column >= x - ramp_width / 2 && column < x - ramp_width / 2 + ramp_width) begin
          inner += vsum * int'(row_pixels[column]);
        end
      end
    end
    return 2 * inner - outer;
  endfunction

  task automatic wait_received(int count, int limit_cycles);
    longint start;
    start = clk_cycle;
    while (packets_received < count) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("time-out: %0d of %0d packets after %0d clk cycles", packets_received, count, limit_cycles));
        return;
      end
    end
  endtask

  // the cases all use BAR_WIDTH 6, and an odd width takes the filter's shifts through the
  // other half of their last stage. On a ramp whose column sums rise by 8 every BAR_WIDTH
  // columns the response is 8 at every window position, so no row weighs at THRESHOLD 8 and
  // every scored row weighs at 7
  task automatic test_odd_width();
    int vsum;
    int response_low;
    int response_high;
    int response;
    logic [31:0] expected [6];
    watchdog_ns = 3.0e6;
    vsum = 2;
    reset_all();
    ramp_case();
    compare_packets = 1'b0;
    ramp_width = 9;
    draw_ramp_row();

    // both windows of the initial state, columns 174 to 237 and 274 to 337, with their support
    response_low = 1 << 20;
    response_high = -(1 << 20);
    for (int x = 150; x <= 360; x++) begin
      response = ramp_response(x, vsum);
      response_low = response < response_low ? response : response_low;
      response_high = response > response_high ? response : response_high;
    end
    if (response_low != response_high || response_low < 1) begin
      fail($sformatf("bench error: the ramp's response runs from %0d to %0d", response_low, response_high));
    end
    $display("BAR_WIDTH %0d, VSUM %0d: response %0d at every position of both windows", ramp_width, vsum, response_high);
    reg_write(REG_VSUM, vsum);
    reg_write(REG_BAR_WIDTH, ramp_width);

    step("THRESHOLD at the response: both markings lost, the state kept");
    reg_write(REG_THRESHOLD, response_high);
    send_record(0);
    wait_received(1, 200000);
    // no speed, no yaw rate and no update leave the state at the reset values of INIT_*
    expected = '{32'h0006_0001, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0064_0000};
    for (int index = 0; index < 6; index++) begin
      if (last_packet[index] !== expected[index]) begin
        fail($sformatf("packet of the frame with no weight, word %0d: expected %08h, got %08h", index, expected[index],
                       last_packet[index]));
      end
    end

    step("THRESHOLD one below: both markings found");
    reg_write(REG_THRESHOLD, response_low - 1);
    send_record(0);
    wait_received(2, 200000);
    if (last_packet[0] !== 32'h0000_0002) begin
      fail($sformatf("header of the frame in which every position weighs: expected 00000002, got %08h", last_packet[0]));
    end
    clk_wait(SETTLE_CYCLES);
    reg_expect(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT after the ramp frames");
    reg_expect(REG_LEFT_LOST, 32'd1, "LEFT_LOST after the ramp frames");
    reg_expect(REG_RIGHT_LOST, 32'd1, "RIGHT_LOST after the ramp frames");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the ramp frames");
    if (packets_received != 2) begin
      fail($sformatf("%0d packets received for 2 frames", packets_received));
    end
  endtask

  // resets

  // the tracker starts again from the initial state
  task automatic pulse_rst_n(real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    expect_index = 0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
  endtask

  // exactly 3 axi_clk periods long; the bench's own master is reset with it
  task automatic pulse_axi_rst_n(real offset_ns, bit access_after);
    logic [31:0] data;
    bit ok_write;
    bit ok_read;
    #(offset_ns);
    axi_rst_n = 1'b0;
    axil_idle();
    #(6.0 * period_ns);
    axi_rst_n = 1'b1;
    if (access_after) begin
      @(posedge axi_clk);
      #(drive_delay);
      fork
        axil_write(REG_THRESHOLD, 32'h0000_7777, 4'hF, 0, 0, 0, 1'b1, ok_write);
        axil_read(REG_VSUM, 0, 1'b1, data, ok_read);
      join
      if (!ok_write || !ok_read) begin
        fail("an access started in the first cycle after axi_rst_n did not complete");
      end
      if (data !== 32'd2) begin
        fail($sformatf("VSUM read in the first cycle after axi_rst_n: %08h, expected the reset value 2", data));
      end
    end
  endtask

  // a random point of the first half of a clk cycle, clear of both edges
  function automatic real random_offset();
    return 0.1 + real'($urandom_range(999)) * (period_ns / 2.0 - 1.4) / 1000.0;
  endfunction

  // loads MBIST, returning on the rising edge that leaves Update-IR and starts the run
  task automatic tap_start_mbist();
    logic [127:0] ignored;
    if (tap_state == TEST_LOGIC_RESET) begin
      tap_move(1'b0);
    end
    tap_run(10, 128'b01_1000_0011, {120'h0, IR_MBIST, 4'h0}, ignored);
  endtask

  // kept clear of TCK edges, where the bench's TAP copy and the block could disagree;
  // TMS stays high over the two edges that the synchronized release takes
  task automatic pulse_trst_n();
    real phase;
    phase = $realtime - 3.3;
    phase = phase - 25.0 * $floor(phase / 25.0);
    if (phase > 23.0 || phase < 0.5) begin
      #2.5;
    end
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    #1.0;
    jtag_trst_n = 1'b1;
    repeat (2) @(posedge jtag_tck);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit ok;
    int wait_cycles;
    int last_record;
    watchdog_ns = 1.2e7;
    start_case("workload");
    if (frames_total < 2) begin
      fail("case workload has fewer than 2 frames");
      return;
    end
    last_record = 1;
    $display("random start from seed %0d", seed);

    step("axi_rst_n in each cycle of a register write");
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          axil_write(REG_THRESHOLD, 32'h0000_4321, 4'hF, 0, 0, 0, 1'b0, ok);
        end
        begin
          @(posedge axi_clk);
          repeat (delay) @(posedge axi_clk);
          pulse_axi_rst_n(random_offset(), 1'b0);
        end
      join
      axi_wait(2);
      reg_expect(REG_THRESHOLD, 32'd64, $sformatf("THRESHOLD after axi_rst_n %0d axi_clk cycles into its write", delay));
    end
    replay_writes(0);

    step("rst_n in each clk cycle of a STATUS read, which crosses from clk");
    for (int delay = 0; delay < 8; delay++) begin
      fork
        begin
          axil_read(REG_STATUS, 0, 1'b0, data, ok);
          if (!ok) begin
            fail($sformatf("STATUS read cut by rst_n %0d clk cycles into it", delay));
          end
        end
        begin
          @(posedge axi_clk);
          repeat (delay) @(posedge clk);
          pulse_rst_n(random_offset());
        end
      join
      clk_wait(4);
    end

    step("jtag_trst_n in each clk cycle after the Update-IR that starts a memory BIST run");
    tap_move(1'b0);
    for (int delay = 0; delay < 8; delay++) begin
      tap_start_mbist();
      repeat (delay) @(posedge clk);
      #(random_offset());
      pulse_trst_n();
      clk_wait(300);
      reg_read(REG_STATUS, data);
      if (data[STATUS_MBIST_ACTIVE]) begin
        fail($sformatf("memory BIST still active 300 clk cycles after jtag_trst_n %0d cycles into its start", delay));
      end
      tap_move(1'b0);
      tap_expect_idcode("after jtag_trst_n in a memory BIST start");
    end

    step("rst_n in a memory BIST run reads as done with every fail bit set");
    tap_load(IR_MBIST);
    clk_wait(100 + $urandom_range(5000));
    pulse_rst_n(random_offset());
    clk_wait(10);
    for (int poll = 0; poll < 3; poll++) begin
      logic [12:0] result;
      tap_read_mbist(result);
      if (result !== MBIST_LOST) begin
        fail($sformatf("MBIST register %b after rst_n in a run, expected done with every fail bit set", result));
      end
    end
    tap_load(IR_BYPASS);

    step("rst_n alone at a random point of frame 0, then frame 0 again from the initial state");
    // inside the frame's rows, so that a beat is offered in the first cycle after the reset
    wait_cycles = 500 + $urandom_range(29500);
    $display("rst_n alone after %0d clk cycles of frame 0", wait_cycles);
    start_record(0);
    clk_wait(wait_cycles);
    pulse_rst_n(random_offset());
    wait_source();

    step("rst_n alone at a random cycle of the frame loop of frame 0, then frame 0 again");
    // frame 0 from the initial state, so its packet is the model's first if it leaves before the reset
    send_record(0);
    wait_status(STATUS_LOOP_BUSY, 1'b1, 20000);
    wait_cycles = $urandom_range(4500);
    $display("rst_n alone %0d clk cycles into the frame loop", wait_cycles);
    clk_wait(wait_cycles);
    pulse_rst_n(random_offset());
    send_record(0);
    wait_packets(1, 200000);

    step("axi_rst_n alone in mid-frame: the frame goes on with its shadow copies");
    start_record(last_record);
    wait_source_row(64);
    wait_cycles = $urandom_range(20000);
    $display("axi_rst_n alone after row 64 and %0d clk cycles of frame %0d", wait_cycles, last_record);
    clk_wait(wait_cycles);
    pulse_axi_rst_n(random_offset(), 1'b1);
    reg_expect(REG_WINDOW_HALF, 32'd32, "WINDOW_HALF after axi_rst_n");
    reg_expect(REG_THRESHOLD, 32'h0000_7777, "THRESHOLD written in the first cycle after axi_rst_n");
    replay_writes(last_record);

    step("jtag_trst_n alone in mid-shift, then an access in the first TCK cycle");
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (10) begin
      tap_move(1'b0);
    end
    @(negedge jtag_tck);
    #(5.0 + 0.2 * real'($urandom_range(100)));
    pulse_trst_n();
    tap_move(1'b0);
    tap_expect_idcode("after jtag_trst_n in mid-shift");
    wait_source();
    wait_packets(last_record + 1, 200000);

    step("all three together at their minimum lengths");
    // late in the frame, in its loop or during its packet
    wait_cycles = 30000 + $urandom_range(16000);
    $display("all resets after %0d clk cycles of frame 0", wait_cycles);
    // frame 0 follows frame 1 here, so its packet, if it comes before the resets, has no model
    compare_packets = 1'b0;
    start_record(0);
    clk_wait(wait_cycles);
    #(random_offset());
    fork
      pulse_rst_n(0.0);
      pulse_axi_rst_n(0.0, 1'b1);
      pulse_trst_n();
    join
    compare_packets = 1'b1;
    tap_move(1'b0);
    tap_expect_idcode("after all resets");
    replay_writes(0);
    wait_source();
    send_record(0);
    wait_packets(1, 200000);
  endtask

  // run selection: each test is its own process, which keeps the generated code in pieces
  string tests [11] = '{"workload", "mbist", "mbist_abort", "tap", "axil", "resets", "framing", "edges", "backpressure",
                        "vsum4_first", "odd_width"};

  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) begin
      chosen = "workload";
    end
    return chosen == name;
  endfunction

  task automatic end_test();
    clk_wait(10);
    finish_bench();
  endtask

  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      if (stuck_macro < 0 || stuck_macro >= MACROS || !$test$plusargs("macro_pins")) begin
        fail($sformatf("+stuck_macro=%0d names no macro, or the pins are not probed", stuck_macro));
        finish_bench();
      end
      mbist_expected = MBIST_PASS | (13'd1 << (2 + stuck_macro));
      $display("output bit 13 of %s stuck at 0 during memory BIST", macro_names[stuck_macro]);
    end
    void'($urandom(seed));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    known = 1'b0;
    foreach (tests[index]) begin
      if (tests[index] == test_name) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial if (selected("workload")) begin
    test_workload();
    end_test();
  end

  initial if (selected("mbist")) begin
    test_mbist();
    end_test();
  end

  initial if (selected("mbist_abort")) begin
    test_mbist_abort();
    end_test();
  end

  initial if (selected("tap")) begin
    test_tap();
    end_test();
  end

  initial if (selected("axil")) begin
    test_axil();
    end_test();
  end

  initial if (selected("resets")) begin
    test_resets();
    end_test();
  end

  initial if (selected("framing")) begin
    test_framing();
    end_test();
  end

  initial if (selected("edges")) begin
    test_edges();
    end_test();
  end

  initial if (selected("backpressure")) begin
    test_backpressure();
    end_test();
  end

  initial if (selected("vsum4_first")) begin
    test_restart();
    end_test();
  end

  initial if (selected("odd_width")) begin
    test_odd_width();
    end_test();
  end

endmodule
