module ldt_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_select,
  input  logic             mbist_request,
  output logic             mbist_acknowledge,
  output logic [10:0]      mbist_fail,
  output logic             mbist_active,
  output logic [10:0]      bist_en,
  output logic [10:0]      bist_men,
  output logic [10:0]      bist_wen,
  output logic [10:0]      bist_ren,
  output logic [9:0][8:0]  bist_addr_512x32,
  output logic [5:0]       bist_addr_64x64,
  output logic [9:0][31:0] bist_din_512x32,
  output logic [63:0]      bist_din_64x64,
  input  logic [9:0][31:0] dout_512x32,
  input  logic [63:0]      dout_64x64
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUIET = 3'd1;
  localparam logic [2:0] LEAD_IN = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] TAIL = 3'd4;
  localparam logic [2:0] DROP = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] state;
  logic select_sync;
  logic request_sync;
  logic request_late;
  logic [2:0] warmup;
  logic primed;
  logic request_seen;
  logic new_request;
  logic start;
  logic enable;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic phase;
  logic single_op;
  logic descending;
  logic last_address;
  logic last_access;
  logic [2:0] next_element;
  logic access;
  logic read_op;
  logic data_bit;
  logic pin_read_512x32;
  logic pin_read_64x64;
  logic pin_expected;
  logic read_512x32;
  logic read_64x64;
  logic read_expected;
  logic low_64;
  logic waiting;
  logic running;
  logic run_clk;

  // crossings from the test clock
  ldt_sync2 u_select_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_select),
    .q(select_sync)
  );

  ldt_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_request),
    .q(request_sync)
  );

  // the extra stage lets the select level, launched on the same TCK edge,
  // arrive no later than the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_late <= 1'b0;
    end else begin
      request_late <= request_sync;
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 3'd0;
    end else if (!warmup[2]) begin
      warmup <= warmup + 3'd1;
    end
  end

  // until the synchronizers have filled after rst_n, the request is taken as
  // already served, so a reset alone never starts a run
  assign primed = warmup[2];
  assign new_request = primed && (request_late != request_seen);
  assign start = new_request && select_sync;

  // clock of every register past the synchronizers, stopped while the
  // controller waits for a request. A finished run that is still selected
  // waits in DONE, and its compare pipeline has drained by then.
  assign waiting = (state == IDLE) || ((state == DONE) && select_sync);
  assign running = !primed || new_request || !waiting;

  ldt_clock_gate u_run_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  // acknowledge, kept through rst_n so that a load during the reset still
  // sees a change once the warm-up sets it to the request
  always_ff @(posedge run_clk) begin
    if (rst_n) begin
      if (!primed || (new_request && !start && (state == IDLE))) begin
        mbist_acknowledge <= request_late;
      end else if (start) begin
        // differs from the request while a run is open
        mbist_acknowledge <= !request_late;
      end else if (state == DROP) begin
        mbist_acknowledge <= request_seen;
      end
    end
  end

  // march position
  assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_access = (element == LAST_ELEMENT) && last_address;
  assign next_element = element + 3'd1;
  assign read_op = (element == LAST_ELEMENT) || ((element != 3'd0) && !phase);
  assign data_bit = !single_op && (((element == 3'd2) || (element == 3'd4)) != phase);
  assign access = (state == RUN);
  assign low_64 = (address[8:6] == 3'd0);

  // controller
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      mbist_active <= 1'b0;
      enable <= 1'b0;
      wait_count <= 2'd0;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
    end else if (!primed) begin
      request_seen <= request_late;
    end else if (start) begin
      request_seen <= request_late;
      mbist_active <= 1'b1;
      wait_count <= 2'd0;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
      state <= enable ? LEAD_IN : QUIET;
    end else begin
      case (state)
        IDLE: begin
          if (new_request) begin
            request_seen <= request_late;
          end
        end
        QUIET: begin
          wait_count <= wait_count + 2'd1;
          if (!select_sync) begin
            state <= TAIL;
            wait_count <= 2'd0;
          end else if (wait_count == 2'd3) begin
            enable <= 1'b1;
            wait_count <= 2'd0;
            state <= LEAD_IN;
          end
        end
        LEAD_IN: begin
          state <= select_sync ? RUN : TAIL;
        end
        RUN: begin
          if (!select_sync || last_access) begin
            state <= TAIL;
          end else if (!single_op && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (last_address) begin
              element <= next_element;
              address <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 9'd511 : 9'd0;
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        TAIL: begin
          wait_count <= wait_count + 2'd1;
          enable <= 1'b0;
          // a run that ends selected waits one more cycle for its last
          // compare, which the stage beside each macro delays by one cycle
          if (wait_count == (select_sync ? 2'd2 : 2'd1)) begin
            state <= DROP;
          end
        end
        DROP: begin
          if (select_sync) begin
            state <= DONE;
          end else begin
            mbist_active <= 1'b0;
            state <= IDLE;
          end
        end
        DONE: begin
          if (!select_sync) begin
            mbist_active <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // compare pipeline, valid while the access is on the macro pins
  // keep stops synthesis from merging these flops into the stages beside the
  // macros, which hold the same values but must drive their macro alone
  (* keep *)
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_read_512x32 <= 1'b0;
      pin_read_64x64 <= 1'b0;
      pin_expected <= 1'b0;
    end else begin
      pin_read_512x32 <= access && read_op;
      pin_read_64x64 <= access && read_op && low_64;
      pin_expected <= data_bit;
    end
  end

  // and while the read data is on the macro outputs
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_512x32 <= 1'b0;
      read_64x64 <= 1'b0;
      read_expected <= 1'b0;
    end else begin
      read_512x32 <= pin_read_512x32;
      read_64x64 <= pin_read_64x64;
      read_expected <= pin_expected;
    end
  end

  // macro ports
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      bist_en[i] = enable;
      bist_men[i] = access;
      bist_wen[i] = access && !read_op;
      bist_ren[i] = access && read_op;
    end
    bist_men[10] = access && low_64;
    for (int i = 0; i < 10; i++) begin
      bist_addr_512x32[i] = address;
      bist_din_512x32[i] = {32{data_bit}};
    end
    bist_addr_64x64 = address[5:0];
    bist_din_64x64 = {64{data_bit}};
  end

  // each compare sits beside its macro, so it has a gate of its own there:
  // one gate for all of them would span the die with one deep branch
  for (genvar i = 0; i < 10; i++) begin : g_compare_512x32
    logic compare_clk;

    ldt_clock_gate u_compare_gate (
      .clk(clk),
      .enable(running),
      .test_enable(scan_en),
      .gated_clk(compare_clk)
    );

    ldt_mbist_compare #(
      .WIDTH(32)
    ) u_compare (
      .clk(compare_clk),
      .rst_n(rst_n),
      .clear(start),
      .read(read_512x32),
      .expected(read_expected),
      .dout(dout_512x32[i]),
      .fail(mbist_fail[i])
    );
  end

  logic compare_64x64_clk;

  ldt_clock_gate u_compare_64x64_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(compare_64x64_clk)
  );

  ldt_mbist_compare #(
    .WIDTH(64)
  ) u_compare_64x64 (
    .clk(compare_64x64_clk),
    .rst_n(rst_n),
    .clear(start),
    .read(read_64x64),
    .expected(read_expected),
    .dout(dout_64x64),
    .fail(mbist_fail[10])
  );

endmodule
