module ldt_kalman_engine (
  input  logic             clk,
  input  logic             rst_n,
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
  output logic             pkt_valid,
  input  logic             pkt_ready,
  output logic [191:0]     pkt_data,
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
  localparam logic [4:0] OP_PKT = 5'd23;
  localparam logic [4:0] OP_END = 5'd24;

  localparam logic [1:0] KIND_VALUE = 2'd0;
  localparam logic [1:0] KIND_MEMORY = 2'd1;
  localparam logic [1:0] KIND_EXTRACT = 2'd2;
  localparam logic [1:0] KIND_NORMALIZE = 2'd3;

  // shadows
  logic [31:0] shadow [23];
  logic [6:0]  window_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 23; i++) begin
        shadow[i] <= '0;
      end
      window_half <= 7'd32;
    end else if (cfg_load) begin
      for (int i = 0; i < 16; i++) begin
        shadow[i] <= cfg_kalman[i];
      end
      shadow[16] <= {16'd0, cfg_speed};
      shadow[17] <= {{16{cfg_yaw_rate[15]}}, cfg_yaw_rate};
      shadow[18] <= cfg_init_offset;
      shadow[19] <= cfg_init_heading;
      shadow[20] <= cfg_init_curvature;
      shadow[21] <= cfg_init_curv_rate;
      shadow[22] <= cfg_init_width;
      window_half <= cfg_window_half;
    end
  end

  // sequencer state
  logic        running;
  logic        init_form;
  logic        short_frame;
  logic [9:0]  pc;
  logic [31:0] ir;
  logic        ir_valid;
  logic [9:0]  stack [4];
  logic [1:0]  stack_pointer;
  logic        marking;
  logic [1:0]  lost;
  logic        diverged;
  logic [15:0] frame_count;
  logic [31:0] rom_word;
  logic [31:0] constant;

  ldt_kalman_microcode u_microcode (
    .address(pc),
    .instruction(rom_word),
    .constant_index(ir[4:0]),
    .constant(constant)
  );

  // instruction fields
  logic [4:0] op;
  logic       acc;
  logic [4:0] rd;
  logic [4:0] ra;
  logic [4:0] rb;
  logic [1:0] product_shift;
  logic       memory_operand;
  logic [7:0] imm;
  logic [9:0] target;

  assign op = ir[31:27];
  assign acc = ir[26];
  assign rd = ir[25:21];
  assign ra = ir[20:16];
  assign rb = ir[15:11];
  assign product_shift = ir[10:9];
  assign memory_operand = ir[8];
  assign imm = ir[7:0];
  assign target = ir[9:0];

  logic is_product;
  logic uses_ra;
  logic uses_rb;
  logic reads_acc;
  logic loads_acc;
  logic writes_register;

  assign is_product = (op == OP_MUL) | (op == OP_MAC) | (op == OP_MSU);
  assign uses_ra = (is_product & ~memory_operand) | (op == OP_STR) | (op == OP_SEED) | (op == OP_MOV) | (op == OP_CHK) | (op == OP_PKW);
  assign uses_rb = is_product | (op == OP_EXT) | (op == OP_CHK);
  assign reads_acc = (op == OP_EXT) | (op == OP_NRM) | (op == OP_STA) | (op == OP_WPA);
  assign loads_acc = (op == OP_LDA) | (op == OP_ACC);
  assign writes_register = (op == OP_EXT) | (op == OP_NRM) | (op == OP_SEED) | (op == OP_LDK) | (op == OP_MOV) | (op == OP_LDR);

  // register file, register 0 reads as zero
  logic [31:0] registers [1:31];
  logic [31:0] ra_value;
  logic [31:0] rb_value;

  assign ra_value = (ra == 5'd0) ? 32'd0 : registers[ra];
  assign rb_value = (rb == 5'd0) ? 32'd0 : registers[rb];

  // pipeline tags
  logic       write1_valid;
  logic [4:0] write1_rd;
  logic [1:0] write1_kind;
  logic       write1_acc;
  logic [6:0] write1_shift;
  logic [31:0] write1_value;
  logic       write2_valid;
  logic [4:0] write2_rd;
  logic [1:0] write2_kind;
  logic [31:0] write2_value;
  logic [32:0] write2_window;
  logic [5:0] write2_sign_bits;
  logic [6:0] write2_shift;
  logic       write2_negative;

  logic [4:0] product_valid;
  logic [4:0] product_acc;
  logic [1:0] product_op [5];
  logic [1:0] product_shifts [5];
  logic       product_memory;
  logic [1:0] load_valid;
  logic [1:0] load_acc;
  logic       load_port;

  logic [63:0] accumulator [2];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_a_aligned;
  logic [31:0] operand_b_aligned;
  logic [63:0] product;
  logic [63:0] load_data;

  // hazards
  logic register_busy_a;
  logic register_busy_b;
  logic [1:0] acc_busy;
  logic writer_busy;
  logic quiet;
  logic can_issue;
  logic issue;

  assign register_busy_a = (write1_valid & (write1_rd == ra)) | (write2_valid & (write2_rd == ra));
  assign register_busy_b = (write1_valid & (write1_rd == rb)) | (write2_valid & (write2_rd == rb));

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      acc_busy[x] = 1'b0;
      for (int s = 0; s < 5; s++) begin
        acc_busy[x] = acc_busy[x] | (product_valid[s] & (product_acc[s] == x[0]));
      end
      for (int s = 0; s < 2; s++) begin
        acc_busy[x] = acc_busy[x] | (load_valid[s] & (load_acc[s] == x[0]));
      end
    end
  end

  assign quiet = ~(|product_valid) & ~(|load_valid) & ~write1_valid & ~write2_valid;

  always_comb begin
    can_issue = 1'b1;
    if (uses_ra & (ra != 5'd0) & register_busy_a) begin
      can_issue = 1'b0;
    end
    if (uses_rb & (rb != 5'd0) & register_busy_b) begin
      can_issue = 1'b0;
    end
    if ((reads_acc | loads_acc) & acc_busy[acc]) begin
      can_issue = 1'b0;
    end
    if (((op == OP_PKW) | (op == OP_PKT)) & pkt_valid) begin
      can_issue = 1'b0;
    end
    if (((op == OP_WPA) | (op == OP_WGO)) & writer_busy) begin
      can_issue = 1'b0;
    end
    if ((op == OP_END) & (writer_busy | pkt_valid | ~quiet)) begin
      can_issue = 1'b0;
    end
  end

  assign issue = running & ir_valid & can_issue;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      init_form <= 1'b0;
      short_frame <= 1'b0;
      pc <= '0;
      ir <= '0;
      ir_valid <= 1'b0;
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
      ir_valid <= 1'b0;
      stack_pointer <= '0;
      marking <= 1'b0;
      lost <= '0;
      diverged <= 1'b0;
      kal_done <= 1'b0;
    end else begin
      kal_done <= 1'b0;
      if (kal_start & ~running) begin
        running <= 1'b1;
        init_form <= kal_init;
        short_frame <= frame_short;
        pc <= '0;
        ir_valid <= 1'b0;
        stack_pointer <= '0;
      end else if (running) begin
        if (issue & taken) begin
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
      if (issue & (op == OP_CHK)) begin
        if (rd[0]) begin
          diverged <= diverged | ($signed(ra_value) < $signed(rb_value));
        end else begin
          lost[marking] <= lost[marking] | ($signed(ra_value) < $signed(rb_value));
        end
      end
    end
  end

  assign kal_busy = running;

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

  always_comb begin
    issue_value = ra_value;
    if (op == OP_SEED) begin
      issue_value = seed;
    end else if (op == OP_LDK) begin
      if (imm[5]) begin
        issue_value = constant;
      end else if (imm[4:0] < 5'd23) begin
        issue_value = shadow[imm[4:0]];
      end else begin
        issue_value = '0;
      end
    end
  end

  // register write pipeline, two stages for every writer
  logic [63:0] extract_source;
  logic [62:0] sign_difference;
  logic [5:0]  sign_bits;
  logic [32:0] extract_window;
  logic [7:0]  group_nonzero;
  logic [2:0]  group_count [8];
  logic [2:0]  first_group;

  assign extract_source = accumulator[write1_acc];
  assign sign_difference = extract_source[62:0] ^ {63{extract_source[63]}};

  // leading sign bits in two levels of eight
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
    if (group_nonzero[first_group]) begin
      sign_bits = {first_group, group_count[first_group]};
    end else begin
      sign_bits = 6'd63;
    end
  end

  // window of 33 bits at 2^k, one of them below the point for rounding
  logic [6:0] extract_position;

  assign extract_position = write1_shift + 7'd32;
  assign extract_window = 33'($signed({extract_source, 33'd0}) >>> extract_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write1_valid <= 1'b0;
      write1_rd <= '0;
      write1_kind <= '0;
      write1_acc <= 1'b0;
      write1_shift <= '0;
      write1_value <= '0;
      write2_valid <= 1'b0;
      write2_rd <= '0;
      write2_kind <= '0;
      write2_value <= '0;
      write2_window <= '0;
      write2_sign_bits <= '0;
      write2_shift <= '0;
      write2_negative <= 1'b0;
    end else if (mbist_active) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      write1_valid <= issue & writes_register & (rd != 5'd0);
      write1_rd <= rd;
      write1_acc <= acc;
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
      write2_value <= (write1_kind == KIND_MEMORY) ? cov_dout[63:32] : write1_value;
      write2_window <= extract_window;
      write2_sign_bits <= sign_bits;
      write2_shift <= write1_shift;
      write2_negative <= extract_source[63];
    end
  end

  // rounding and saturation of an extract
  logic [31:0] rounded;
  logic        fits;
  logic [31:0] extracted;
  logic [31:0] write_data;

  assign rounded = write2_window[32:1] + {31'd0, write2_window[0]};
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
      default: write_data = write2_value;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 32; i++) begin
        registers[i] <= '0;
      end
    end else if (write2_valid) begin
      registers[write2_rd] <= write_data;
    end
  end

  // memory port, accessed at issue
  always_comb begin
    cov_men = issue & ((op == OP_LDA) | (op == OP_STA) | (op == OP_LDR) | (op == OP_STR) | (is_product & memory_operand));
    cov_wen = issue & ((op == OP_STA) | (op == OP_STR));
    cov_ren = issue & ((op == OP_LDA) | (op == OP_LDR) | (is_product & memory_operand));
    cov_addr = imm[5:0];
    cov_din = (op == OP_STA) ? accumulator[acc] : {ra_value, 32'd0};
  end

  assign acc_sel = {marking, imm[3:0]};

  // multiply pipeline: operands, three multiplier stages, accumulate
  ldt_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a(operand_a_aligned),
    .b(operand_b_aligned),
    .product(product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_acc <= '0;
      product_memory <= 1'b0;
      for (int s = 0; s < 5; s++) begin
        product_op[s] <= '0;
        product_shifts[s] <= '0;
      end
      operand_a <= '0;
      operand_b <= '0;
      operand_a_aligned <= '0;
      operand_b_aligned <= '0;
      load_valid <= '0;
      load_acc <= '0;
      load_port <= 1'b0;
      load_data <= '0;
    end else if (mbist_active) begin
      product_valid <= '0;
      load_valid <= '0;
    end else begin
      product_valid <= {product_valid[3:0], issue & is_product};
      product_acc <= {product_acc[3:0], acc};
      product_op[0] <= op[1:0];
      product_shifts[0] <= product_shift;
      for (int s = 1; s < 5; s++) begin
        product_op[s] <= product_op[s - 1];
        product_shifts[s] <= product_shifts[s - 1];
      end
      product_memory <= memory_operand;
      operand_a <= ra_value;
      operand_b <= rb_value;
      operand_a_aligned <= product_memory ? cov_dout[63:32] : operand_a;
      operand_b_aligned <= operand_b;
      load_valid <= {load_valid[0], issue & loads_acc};
      load_acc <= {load_acc[0], acc};
      load_port <= (op == OP_ACC);
      load_data <= load_port ? acc_data : cov_dout;
    end
  end

  logic [63:0] shifted_product;

  always_comb begin
    case (product_shifts[4])
      2'd0: shifted_product = product;
      2'd1: shifted_product = {product[55:0], 8'd0};
      2'd2: shifted_product = {product[47:0], 16'd0};
      default: shifted_product = {product[39:0], 24'd0};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (load_valid[1] & (load_acc[1] == x[0])) begin
          accumulator[x] <= load_data;
        end else if (product_valid[4] & (product_acc[4] == x[0])) begin
          case (product_op[4])
            2'd1: accumulator[x] <= shifted_product;
            2'd2: accumulator[x] <= accumulator[x] + shifted_product;
            default: accumulator[x] <= accumulator[x] - shifted_product;
          endcase
        end
      end
    end
  end

  // state packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_data <= '0;
      frame_count <= '0;
      ev_left_lost <= 1'b0;
      ev_right_lost <= 1'b0;
    end else if (mbist_active) begin
      if (pkt_valid & pkt_ready) begin
        pkt_valid <= 1'b0;
      end
      frame_count <= '0;
      ev_left_lost <= 1'b0;
      ev_right_lost <= 1'b0;
    end else begin
      ev_left_lost <= 1'b0;
      ev_right_lost <= 1'b0;
      if (pkt_valid & pkt_ready) begin
        pkt_valid <= 1'b0;
      end
      if (kal_start & kal_init & ~running) begin
        frame_count <= '0;
      end
      if (issue & (op == OP_PKW)) begin
        pkt_data[32 * imm[2:0] +: 32] <= ra_value;
      end
      if (issue & (op == OP_PKT)) begin
        pkt_data[31:0] <= {13'd0, lost[1], lost[0], short_frame, frame_count + 16'd1};
        frame_count <= frame_count + 16'd1;
        pkt_valid <= 1'b1;
        ev_left_lost <= lost[0];
        ev_right_lost <= lost[1];
      end
    end
  end

  // window writer
  ldt_window_writer u_window_writer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(mbist_active),
    .window_half(window_half),
    .param_we(issue & (op == OP_WPA)),
    .param_index(imm[2:0]),
    .param_data(accumulator[acc][63:16]),
    .start(issue & (op == OP_WGO)),
    .busy(writer_busy),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_data(wt_data)
  );

endmodule
