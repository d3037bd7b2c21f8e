module ldt_kalman_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_active,
  input  logic             cfg_load,
  input  logic [6:0]       cfg_window_half,
  input  logic [15:0]      cfg_speed,
  input  logic [15:0]      cfg_yaw_rate,
  input  logic [31:0]      cfg_init_offset,
  input  logic [31:0]      cfg_init_heading,
  input  logic [31:0]      cfg_init_curvature,
  input  logic [31:0]      cfg_init_curv_rate,
  input  logic [31:0]      cfg_init_width,
  input  logic [15:0][31:0] cfg_kalman,
  input  logic             kal_start,
  input  logic             kal_init,
  input  logic             frame_short,
  output logic             kal_busy,
  output logic             kal_done,
  output logic [4:0]       acc_sel,
  input  logic [63:0]      acc_data,
  output logic             cov_men,
  output logic             cov_wen,
  output logic             cov_ren,
  output logic [5:0]       cov_addr,
  output logic [63:0]      cov_din,
  input  logic [63:0]      cov_dout,
  output logic             pkt_we,
  output logic [2:0]       pkt_index,
  output logic [31:0]      pkt_word,
  output logic             pkt_send,
  input  logic             pkt_free,
  output logic             ev_left_lost,
  output logic             ev_right_lost,
  output logic             wt_we,
  output logic [8:0]       wt_addr,
  output logic [31:0]      wt_data
);

  localparam logic [4:0] OP_MUL = 5'd1;
  localparam logic [4:0] OP_MAC = 5'd2;
  localparam logic [4:0] OP_MSU = 5'd3;
  localparam logic [4:0] OP_LDA = 5'd4;
  localparam logic [4:0] OP_STA = 5'd5;
  localparam logic [4:0] OP_LDR = 5'd6;
  localparam logic [4:0] OP_STR = 5'd7;
  localparam logic [4:0] OP_EXT = 5'd8;
  localparam logic [4:0] OP_NRM = 5'd9;
  localparam logic [4:0] OP_SEED = 5'd10;
  localparam logic [4:0] OP_LDK = 5'd11;
  localparam logic [4:0] OP_MOV = 5'd12;
  localparam logic [4:0] OP_ACC = 5'd13;
  localparam logic [4:0] OP_CHK = 5'd14;
  localparam logic [4:0] OP_SETM = 5'd15;
  localparam logic [4:0] OP_CLRF = 5'd16;
  localparam logic [4:0] OP_JMP = 5'd17;
  localparam logic [4:0] OP_CALL = 5'd18;
  localparam logic [4:0] OP_RET = 5'd19;
  localparam logic [4:0] OP_WPA = 5'd20;
  localparam logic [4:0] OP_WGO = 5'd21;
  localparam logic [4:0] OP_PKW = 5'd22;
  localparam logic [4:0] OP_END = 5'd23;

  localparam logic [1:0] KIND_VALUE = 2'd0;
  localparam logic [1:0] KIND_MEMORY = 2'd1;
  localparam logic [1:0] KIND_EXTRACT = 2'd2;
  localparam logic [1:0] KIND_NORMALIZE = 2'd3;

  localparam logic [5:0] SHADOW_BASE = 6'd52;
  localparam int SHADOW_WORDS = 12;

  // gated clocks
  logic engine_clk;
  logic registers_clk;
  logic accumulator_clk;
  logic product_clk;

  // settings copy into the memory, two to a word, in the cycles after cfg_load
  logic [6:0]  window_half;
  logic        copying;
  logic [3:0]  copy_count;
  logic [31:0] setting [24];
  logic [63:0] copy_word;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      setting[i] = cfg_kalman[i];
    end
    setting[16] = {16'd0, cfg_speed};
    setting[17] = {{16{cfg_yaw_rate[15]}}, cfg_yaw_rate};
    setting[18] = cfg_init_offset;
    setting[19] = cfg_init_heading;
    setting[20] = cfg_init_curvature;
    setting[21] = cfg_init_curv_rate;
    setting[22] = cfg_init_width;
    setting[23] = '0;
    copy_word = {setting[2 * copy_count], setting[2 * copy_count + 1]};
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_half <= 7'd32;
      copying <= 1'b0;
      copy_count <= '0;
    end else if (mbist_active) begin
      copying <= 1'b0;
      copy_count <= '0;
    end else if (cfg_load) begin
      window_half <= cfg_window_half;
      copying <= 1'b1;
      copy_count <= '0;
    end else if (copying) begin
      copy_count <= copy_count + 4'd1;
      if (copy_count == 4'(SHADOW_WORDS - 1)) begin
        copying <= 1'b0;
      end
    end
  end

  // sequencer state
  logic        running;
  logic        start_pending;
  logic        init_form;
  logic        short_frame;
  logic [9:0]  pc;
  logic [25:0] ir;
  logic        ir_valid;
  logic        second_pass;
  logic [9:0]  stack [4];
  logic [1:0]  stack_pointer;
  logic        marking;
  logic [1:0]  lost;
  logic        diverged;
  logic [15:0] frame_count;
  logic [25:0] rom_word;
  logic [31:0] constant;
  logic [4:0]  constant_index;

  ldt_kalman_microcode u_microcode (
    .address(pc),
    .instruction(rom_word),
    .constant_index(constant_index),
    .constant(constant)
  );

  // instruction fields
  logic [4:0] op;
  logic       acc;
  logic [3:0] rd;
  logic [3:0] ra;
  logic [3:0] rb;
  logic [7:0] imm;
  logic [9:0] target;
  logic       memory_operand;
  logic       power_operand;
  logic [1:0] product_shift;

  assign op = ir[25:21];
  assign acc = ir[20];
  assign rd = ir[19:16];
  assign ra = ir[15:12];
  assign rb = ir[11:8];
  assign imm = ir[7:0];
  assign target = ir[9:0];
  assign memory_operand = rd[3];
  assign power_operand = rd[2];
  assign product_shift = rd[1:0];

  logic is_product;
  logic uses_ra;
  logic uses_rb;
  logic reads_acc_now;
  logic reads_acc_late;
  logic loads_acc;
  logic writes_register;

  assign is_product = (op == OP_MUL) | (op == OP_MAC) | (op == OP_MSU);
  assign uses_ra = (is_product & ~memory_operand) | (op == OP_STR) | (op == OP_SEED) | (op == OP_MOV) | (op == OP_CHK);
  assign uses_rb = (is_product & ~power_operand) | (op == OP_EXT) | (op == OP_CHK);
  assign reads_acc_now = (op == OP_STA) | (op == OP_WPA);
  assign reads_acc_late = (op == OP_EXT) | (op == OP_NRM);
  assign loads_acc = (op == OP_LDA) | (op == OP_ACC);
  assign writes_register = (op == OP_EXT) | (op == OP_NRM) | (op == OP_SEED) | (op == OP_LDK) | (op == OP_MOV) | (op == OP_LDR);

  // register file, register 0 reads as zero
  logic [31:0] registers [1:15];
  logic [31:0] ra_value;
  logic [31:0] rb_value;

  assign ra_value = (ra == 4'd0) ? 32'd0 : registers[ra];
  assign rb_value = (rb == 4'd0) ? 32'd0 : registers[rb];

  // pipeline tags
  logic        write1_valid;
  logic [3:0]  write1_rd;
  logic [1:0]  write1_kind;
  logic        write1_acc;
  logic        write1_lower;
  logic [6:0]  write1_shift;
  logic [31:0] write1_value;
  logic        write2_valid;
  logic [3:0]  write2_rd;
  logic [1:0]  write2_kind;
  logic [32:0] write2_data;
  logic [5:0]  write2_sign_bits;
  logic [6:0]  write2_shift;
  logic        write2_negative;

  // product stages: operands, multiplier input, tree, product, addend
  logic [4:0]  product_valid;
  logic [4:0]  product_acc;
  logic [1:0]  product_op [5];
  logic [2:0]  product_shifts [4];
  logic [79:0] shifted_product;
  logic [79:0] addend;
  logic [79:0] product_addend;
  logic        operand_memory;
  logic        operand_pass;
  logic [1:0]  load_valid;
  logic [1:0]  load_acc;
  logic        load_port;

  // 32 guard bits above the 64 that leave, so no chain of the microprogram wraps
  logic [95:0] accumulator [2];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] multiplier_a;
  logic [16:0] multiplier_b;
  logic [47:0] product;
  logic [63:0] load_data;

  // hazards
  logic register_busy_a;
  logic register_busy_b;
  logic [1:0] acc_busy_early;
  logic [1:0] acc_busy_late;
  logic writer_busy;
  logic quiet;
  logic can_issue;
  logic issue;
  logic needs_second_pass;
  logic advance;

  assign register_busy_a = (write1_valid & (write1_rd == ra)) | (write2_valid & (write2_rd == ra));
  assign register_busy_b = (write1_valid & (write1_rd == rb)) | (write2_valid & (write2_rd == rb));

  // a late reader takes the accumulator in the cycle after issue
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      acc_busy_early[x] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        acc_busy_early[x] = acc_busy_early[x] | (product_valid[s] & (product_acc[s] == x[0]));
      end
      acc_busy_early[x] = acc_busy_early[x] | (load_valid[0] & (load_acc[0] == x[0]));
      acc_busy_late[x] = acc_busy_early[x] | (product_valid[4] & (product_acc[4] == x[0])) | (load_valid[1] & (load_acc[1] == x[0]));
    end
  end

  assign quiet = ~(|product_valid) & ~(|load_valid) & ~write1_valid & ~write2_valid;

  // clock gates
  logic reset_done;
  logic engine_active;
  logic product_active;

  // wt_data takes the window of the reset state on the first edge after reset
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // wt_addr follows a clear of the writer one cycle late, so mbist_active must stay high
  // for two cycles at least, which its controller always does
  assign engine_active = ~reset_done | running | start_pending | copying | kal_done | ~quiet | writer_busy | pkt_we | pkt_send | kal_start | cfg_load | mbist_active;
  assign product_active = (running & ir_valid & is_product) | (|product_valid[3:0]) | load_valid[0];

  ldt_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_active),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // bank gates, fed from clk beside the unit gate: each enable implies
  // engine_active, and a gate under the unit gate would add its depth to the tree
  ldt_clock_gate u_registers_gate (
    .clk(clk),
    .enable(write2_valid),
    .test_enable(scan_en),
    .gated_clk(registers_clk)
  );

  ldt_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(load_valid[1] | product_valid[4]),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  ldt_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_active),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_comb begin
    can_issue = 1'b1;
    if (uses_ra & (ra != 4'd0) & register_busy_a) begin
      can_issue = 1'b0;
    end
    if (uses_rb & (rb != 4'd0) & register_busy_b) begin
      can_issue = 1'b0;
    end
    if ((reads_acc_late | loads_acc) & acc_busy_early[acc]) begin
      can_issue = 1'b0;
    end
    if (reads_acc_now & acc_busy_late[acc]) begin
      can_issue = 1'b0;
    end
    if ((op == OP_PKW) & ~pkt_free) begin
      can_issue = 1'b0;
    end
    if (((op == OP_WPA) | (op == OP_WGO)) & writer_busy) begin
      can_issue = 1'b0;
    end
    if ((op == OP_END) & (writer_busy | pkt_we | pkt_send | ~quiet)) begin
      can_issue = 1'b0;
    end
  end

  assign issue = running & ir_valid & can_issue;

  // the upper half of b is multiplied in a second pass unless it is only sign
  assign needs_second_pass = is_product & ~power_operand & ~second_pass & (rb_value[31:15] != {17{rb_value[31]}});
  assign advance = issue & ~needs_second_pass;

  // jumps
  logic taken;

  always_comb begin
    taken = 1'b0;
    if (op == OP_JMP) begin
      case (rd[1:0])
        2'd0: taken = 1'b1;
        2'd1: taken = lost[marking];
        2'd2: taken = diverged;
        default: taken = init_form;
      endcase
    end
    if ((op == OP_CALL) | (op == OP_RET)) begin
      taken = 1'b1;
    end
  end

  // fetch and control
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      start_pending <= 1'b0;
      init_form <= 1'b0;
      short_frame <= 1'b0;
      pc <= '0;
      ir <= '0;
      ir_valid <= 1'b0;
      second_pass <= 1'b0;
      stack_pointer <= '0;
      for (int i = 0; i < 4; i++) begin
        stack[i] <= '0;
      end
      marking <= 1'b0;
      lost <= '0;
      diverged <= 1'b0;
      kal_done <= 1'b0;
    end else if (mbist_active) begin
      running <= 1'b0;
      start_pending <= 1'b0;
      ir_valid <= 1'b0;
      second_pass <= 1'b0;
      stack_pointer <= '0;
      marking <= 1'b0;
      lost <= '0;
      diverged <= 1'b0;
      kal_done <= 1'b0;
    end else begin
      kal_done <= 1'b0;
      if (kal_start & ~running) begin
        start_pending <= 1'b1;
        init_form <= kal_init;
        short_frame <= frame_short;
      end
      if (start_pending & ~copying & ~cfg_load) begin
        start_pending <= 1'b0;
        running <= 1'b1;
        pc <= '0;
        ir_valid <= 1'b0;
        second_pass <= 1'b0;
        stack_pointer <= '0;
      end else if (running) begin
        if (issue & needs_second_pass) begin
          second_pass <= 1'b1;
        end else if (issue & taken) begin
          ir_valid <= 1'b0;
          if (op == OP_RET) begin
            pc <= stack[stack_pointer - 2'd1];
            stack_pointer <= stack_pointer - 2'd1;
          end else begin
            pc <= target;
          end
          if (op == OP_CALL) begin
            stack[stack_pointer] <= pc;
            stack_pointer <= stack_pointer + 2'd1;
          end
        end else if (issue & (op == OP_END)) begin
          running <= 1'b0;
          ir_valid <= 1'b0;
          kal_done <= 1'b1;
        end else if (issue | ~ir_valid) begin
          ir <= rom_word;
          ir_valid <= 1'b1;
          second_pass <= 1'b0;
          pc <= pc + 10'd1;
        end
      end
      if (issue & (op == OP_SETM)) begin
        marking <= imm[0];
      end
      if (issue & (op == OP_CLRF)) begin
        lost <= '0;
        diverged <= 1'b0;
      end
      // a saturated covariance term reads as 0x7FFF_FFFF, so the limit check
      // takes a term equal to KAL_P_LIMIT as above it
      if (issue & (op == OP_CHK)) begin
        if (rd[0]) begin
          diverged <= diverged | ($signed(rb_value) >= $signed(ra_value));
        end else begin
          lost[marking] <= lost[marking] | ($signed(ra_value) < $signed(rb_value));
        end
      end
    end
  end

  assign kal_busy = running | start_pending;

  // shift amount of an extract, imm - rb clamped to -32 to 63
  logic signed [10:0] shift_difference;
  logic        shift_small;
  logic [6:0]  extract_shift;

  always_comb begin
    shift_difference = $signed({3'b000, imm}) - $signed({rb_value[9], rb_value[9:0]});
    shift_small = (rb_value[31:9] == {23{rb_value[31]}});
    if (!shift_small) begin
      extract_shift = rb_value[31] ? 7'd63 : 7'h60;
    end else if (shift_difference > 11'sd63) begin
      extract_shift = 7'd63;
    end else if (shift_difference < -11'sd32) begin
      extract_shift = 7'h60;
    end else begin
      extract_shift = shift_difference[6:0];
    end
  end

  // value of a register write known at issue
  logic [31:0] issue_value;
  logic [31:0] seed;

  ldt_reciprocal u_reciprocal (
    .index(ra_value[29:24]),
    .seed(seed)
  );

  assign constant_index = imm[4:0];

  always_comb begin
    case (op)
      OP_SEED: issue_value = seed;
      OP_LDK: issue_value = constant;
      default: issue_value = ra_value;
    endcase
  end

  // a value leaving an accumulator saturates to 64 bits
  function automatic logic [63:0] saturate(input logic [95:0] value);
    if ((&value[95:63]) | ~(|value[95:63])) begin
      return value[63:0];
    end
    return {value[95], {63{~value[95]}}};
  endfunction

  // register write pipeline, two stages for every writer
  logic [95:0] extract_wide;
  logic        extract_in_range;
  logic [63:0] extract_source;
  logic [62:0] sign_difference;
  logic [5:0]  sign_bits;
  logic [32:0] extract_window;
  logic [7:0]  group_nonzero;
  logic [2:0]  group_count [8];
  logic [2:0]  first_group;

  assign extract_wide = accumulator[write1_acc];
  assign extract_in_range = (&extract_wide[95:63]) | ~(|extract_wide[95:63]);
  assign extract_source = saturate(extract_wide);
  assign sign_difference = extract_wide[62:0] ^ {63{extract_wide[63]}};

  // leading sign bits in two levels of eight. A saturated value has none, so
  // they are counted on the lower 64 bits and the range check only clears
  // the count, off its path.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_nonzero[g] = 1'b0;
      group_count[g] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if ((g * 8 + i) < 63) begin
          if (sign_difference[62 - (g * 8 + i)] & ~group_nonzero[g]) begin
            group_count[g] = 3'(i);
            group_nonzero[g] = 1'b1;
          end
        end
      end
    end
    first_group = 3'd7;
    for (int g = 7; g >= 0; g--) begin
      if (group_nonzero[g]) begin
        first_group = 3'(g);
      end
    end
    if (!extract_in_range) begin
      sign_bits = 6'd0;
    end else if (group_nonzero[first_group]) begin
      sign_bits = {first_group, group_count[first_group]};
    end else begin
      sign_bits = 6'd63;
    end
  end

  // window of 33 bits at 2^k, one of them below the point for rounding
  logic [6:0] extract_position;

  assign extract_position = write1_shift + 7'd32;
  assign extract_window = 33'($signed({extract_source, 33'd0}) >>> extract_position);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      write1_valid <= 1'b0;
      write1_rd <= '0;
      write1_kind <= '0;
      write1_acc <= 1'b0;
      write1_lower <= 1'b0;
      write1_shift <= '0;
      write1_value <= '0;
      write2_valid <= 1'b0;
      write2_rd <= '0;
      write2_kind <= '0;
      write2_data <= '0;
      write2_sign_bits <= '0;
      write2_shift <= '0;
      write2_negative <= 1'b0;
    end else if (mbist_active) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      write1_valid <= advance & writes_register & (rd != 4'd0);
      write1_rd <= rd;
      write1_acc <= acc;
      write1_lower <= imm[6];
      write1_shift <= extract_shift;
      write1_value <= issue_value;
      case (op)
        OP_EXT: write1_kind <= KIND_EXTRACT;
        OP_NRM: write1_kind <= KIND_NORMALIZE;
        OP_LDR: write1_kind <= KIND_MEMORY;
        default: write1_kind <= KIND_VALUE;
      endcase
      write2_valid <= write1_valid;
      write2_rd <= write1_rd;
      write2_kind <= write1_kind;
      case (write1_kind)
        KIND_EXTRACT: write2_data <= extract_window;
        KIND_MEMORY: write2_data <= {write1_lower ? cov_dout[31:0] : cov_dout[63:32], 1'b0};
        default: write2_data <= {write1_value, 1'b0};
      endcase
      write2_sign_bits <= sign_bits;
      write2_shift <= write1_shift;
      write2_negative <= extract_wide[95];
    end
  end

  // rounding and saturation of an extract
  logic [31:0] rounded;
  logic        fits;
  logic [31:0] extracted;
  logic [31:0] write_data;

  assign rounded = write2_data[32:1] + {31'd0, write2_data[0]};
  assign fits = ($signed({2'b00, write2_sign_bits}) + $signed({write2_shift[6], write2_shift})) >= 8'sd32;

  always_comb begin
    if (!fits) begin
      extracted = write2_negative ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (!write2_negative & rounded[31]) begin
      extracted = 32'h7FFF_FFFF;
    end else begin
      extracted = rounded;
    end
    case (write2_kind)
      KIND_EXTRACT: write_data = extracted;
      KIND_NORMALIZE: write_data = {26'd0, write2_sign_bits};
      default: write_data = write2_data[32:1];
    endcase
  end

  always_ff @(posedge registers_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 16; i++) begin
        registers[i] <= '0;
      end
    end else if (write2_valid) begin
      registers[write2_rd] <= write_data;
    end
  end

  // memory port, the settings copy has it while the sequencer is idle
  logic        memory_access;
  logic [63:0] leaving_value;

  assign leaving_value = saturate(accumulator[acc]);

  assign memory_access = (op == OP_LDA) | (op == OP_STA) | (op == OP_LDR) | (op == OP_STR) | (op == OP_PKW) | (is_product & memory_operand & ~second_pass);

  always_comb begin
    if (copying) begin
      cov_men = 1'b1;
      cov_wen = 1'b1;
      cov_ren = 1'b0;
      cov_addr = SHADOW_BASE + 6'(copy_count);
      cov_din = copy_word;
    end else begin
      cov_men = issue & memory_access;
      cov_wen = issue & ((op == OP_STA) | (op == OP_STR));
      cov_ren = issue & memory_access & (op != OP_STA) & (op != OP_STR);
      cov_addr = imm[5:0];
      cov_din = (op == OP_STA) ? leaving_value : {ra_value, 32'd0};
    end
  end

  assign acc_sel = {marking, imm[3:0]};

  // b operands that are powers of two
  logic [31:0] power_value;

  always_comb begin
    case (rb[1:0])
      2'd0: power_value = 32'd1;
      2'd1: power_value = 32'd16;
      2'd2: power_value = 32'd128;
      default: power_value = 32'd256;
    endcase
  end

  // multiply pipeline: operands, multiplier input, tree, product, shift, accumulate
  ldt_multiplier u_multiplier (
    .clk(product_clk),
    .rst_n(rst_n),
    .a(multiplier_a),
    .b(multiplier_b),
    .product(product)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_acc <= '0;
      load_valid <= '0;
      load_acc <= '0;
      load_port <= 1'b0;
    end else if (mbist_active) begin
      product_valid <= '0;
      load_valid <= '0;
    end else begin
      product_valid <= {product_valid[3:0], issue & is_product};
      product_acc <= {product_acc[3:0], acc};
      load_valid <= {load_valid[0], issue & loads_acc};
      load_acc <= {load_acc[0], acc};
      load_port <= (op == OP_ACC);
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        product_op[s] <= '0;
      end
      for (int s = 0; s < 4; s++) begin
        product_shifts[s] <= '0;
      end
      product_addend <= '0;
      operand_memory <= 1'b0;
      operand_pass <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      load_data <= '0;
    end else if (!mbist_active) begin
      // the second pass adds its partial product 16 bits up
      product_op[0] <= second_pass ? ((op == OP_MSU) ? 2'd3 : 2'd2) : op[1:0];
      product_shifts[0] <= {1'b0, product_shift} + {second_pass, 1'b0};
      for (int s = 1; s < 5; s++) begin
        product_op[s] <= product_op[s - 1];
      end
      for (int s = 1; s < 4; s++) begin
        product_shifts[s] <= product_shifts[s - 1];
      end
      product_addend <= addend;
      operand_memory <= memory_operand;
      operand_pass <= second_pass;
      operand_a <= ra_value;
      operand_b <= power_operand ? power_value : rb_value;
      if (!operand_pass) begin
        multiplier_a <= operand_memory ? cov_dout[63:32] : operand_a;
        multiplier_b <= {operand_b[15:0], 1'b0};
      end else begin
        multiplier_b <= operand_b[31:15];
      end
      load_data <= load_port ? acc_data : cov_dout;
    end
  end

  // sklansky prefix adder, so that wide sums do not map to a ripple carry
  function automatic logic [95:0] prefix_sum(input logic [95:0] x, input logic [95:0] y, input logic carry_in);
    logic [95:0] propagate;
    logic [95:0] group_generate;
    logic [95:0] group_propagate;
    propagate = x ^ y;
    group_generate = x & y;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 96; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end
    return propagate ^ {group_generate[94:0], carry_in};
  endfunction

  // product shift, registered so that the accumulate stage holds only the add
  always_comb begin
    case (product_shifts[3])
      3'd0: shifted_product = {{32{product[47]}}, product};
      3'd1: shifted_product = {{24{product[47]}}, product, 8'd0};
      3'd2: shifted_product = {{16{product[47]}}, product, 16'd0};
      3'd3: shifted_product = {{8{product[47]}}, product, 24'd0};
      default: shifted_product = {product, 32'd0};
    endcase
    addend = (product_op[3] == 2'd3) ? ~shifted_product : shifted_product;
  end

  // accumulate, one adder for both accumulators
  logic        target_acc;
  logic [95:0] base;
  logic [95:0] sum;

  always_comb begin
    target_acc = product_acc[4];
    base = (product_op[4] == 2'd1) ? 96'd0 : accumulator[target_acc];
    sum = prefix_sum(base, {{16{product_addend[79]}}, product_addend}, product_op[4] == 2'd3);
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (load_valid[1] & (load_acc[1] == x[0])) begin
          accumulator[x] <= {{32{load_data[63]}}, load_data};
        end else if (product_valid[4] & (target_acc == x[0])) begin
          accumulator[x] <= sum;
        end
      end
    end
  end

  // state packet, one word a cycle into the egress buffer
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_we <= 1'b0;
      pkt_index <= '0;
      pkt_send <= 1'b0;
      frame_count <= '0;
      ev_left_lost <= 1'b0;
      ev_right_lost <= 1'b0;
    end else if (mbist_active) begin
      pkt_we <= 1'b0;
      pkt_send <= 1'b0;
      frame_count <= '0;
      ev_left_lost <= 1'b0;
      ev_right_lost <= 1'b0;
    end else begin
      pkt_we <= issue & (op == OP_PKW);
      pkt_send <= pkt_we & (pkt_index == 3'd5);
      ev_left_lost <= pkt_we & (pkt_index == 3'd5) & lost[0];
      ev_right_lost <= pkt_we & (pkt_index == 3'd5) & lost[1];
      if (issue & (op == OP_PKW)) begin
        pkt_index <= rd[2:0];
      end
      if (kal_start & kal_init & ~running) begin
        frame_count <= '0;
      end
      if (issue & (op == OP_PKW) & (rd[2:0] == 3'd0)) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // the header word is formed when it is written, a state word comes from the memory
  assign pkt_word = (pkt_index == 3'd0) ? {13'd0, lost[1], lost[0], short_frame, frame_count} : cov_dout[63:32];

  // window writer
  // the writer's position bank has a gate of its own, which would add its
  // depth to the unit gate's branch, so the writer runs on clk
  ldt_window_writer u_window_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(mbist_active),
    .window_half(window_half),
    .param_we(issue & (op == OP_WPA)),
    .param_index(imm[2:0]),
    .param_data(leaving_value[59:20]),
    .start(issue & (op == OP_WGO)),
    .busy(writer_busy),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_data(wt_data)
  );

endmodule
