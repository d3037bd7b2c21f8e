module ldt_register_file (
  input  logic              axi_clk,
  input  logic              axi_rst,
  input  logic              scan_en,
  input  logic [7:0]        s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [7:0]        s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [2:0]        cfg_vsum,
  output logic [4:0]        cfg_bar_width,
  output logic [15:0]       cfg_threshold,
  output logic [6:0]        cfg_window_half,
  output logic [15:0]       cfg_speed,
  output logic [15:0]       cfg_yaw_rate,
  output logic [31:0]       cfg_init_offset,
  output logic [31:0]       cfg_init_heading,
  output logic [31:0]       cfg_init_curvature,
  output logic [31:0]       cfg_init_curv_rate,
  output logic [31:0]       cfg_init_width,
  output logic [15:0][31:0] cfg_kalman,
  output logic              restart,
  output logic              counter_clear,
  input  logic [5:0]        status,
  input  logic [15:0]       frame_count,
  input  logic [15:0]       short_frames,
  input  logic [15:0]       dropped_beats,
  input  logic [15:0]       short_rows,
  input  logic [15:0]       long_rows,
  input  logic [15:0]       left_lost,
  input  logic [15:0]       right_lost,
  input  logic [159:0]      state_last
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5401;

  // reset values of 0x24 to 0x74: initial state, then the kalman settings
  function automatic logic [31:0] setting_reset(input int index);
    case (index)
      4: return 32'h0064_0000;
      5: return 32'h0055_5555;
      6: return 32'h0088_8889;
      7: return 32'h0000_A3D7;
      8: return 32'h0000_A3D7;
      9: return 32'h0002_8F5C;
      10: return 32'h0000_A3D7;
      11: return 32'h0000_068E;
      12: return 32'h0002_0000;
      13: return 32'h0000_8000;
      14: return 32'h0000_0010;
      15: return 32'h1000_0000;
      16: return 32'h1000_0000;
      17: return 32'h1000_0000;
      18: return 32'h0400_0000;
      19: return 32'h1000_0000;
      20: return 32'h6400_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction



  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CONTROL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_VSUM = 6'h03;
  localparam logic [5:0] INDEX_BAR_WIDTH = 6'h04;
  localparam logic [5:0] INDEX_THRESHOLD = 6'h05;
  localparam logic [5:0] INDEX_WINDOW_HALF = 6'h06;
  localparam logic [5:0] INDEX_SPEED = 6'h07;
  localparam logic [5:0] INDEX_YAW_RATE = 6'h08;
  localparam logic [5:0] INDEX_INIT = 6'h09;
  localparam logic [5:0] INDEX_KALMAN = 6'h0E;
  localparam logic [5:0] INDEX_FRAME_COUNT = 6'h20;
  localparam logic [5:0] INDEX_SHORT_FRAMES = 6'h21;
  localparam logic [5:0] INDEX_DROPPED_BEATS = 6'h22;
  localparam logic [5:0] INDEX_SHORT_ROWS = 6'h23;
  localparam logic [5:0] INDEX_LONG_ROWS = 6'h24;
  localparam logic [5:0] INDEX_LEFT_LOST = 6'h25;
  localparam logic [5:0] INDEX_RIGHT_LOST = 6'h26;
  localparam logic [5:0] INDEX_COUNTER_CLEAR = 6'h27;
  localparam logic [5:0] INDEX_STATE = 6'h28;

  logic write_ready;
  logic write_valid;
  logic write_fire;
  logic read_ready;
  logic read_valid;
  logic read_fire;
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [31:0] read_value;
  logic [20:0][31:0] settings;


  // handshakes, held low in reset
  assign s_axil_awready = write_ready && !axi_rst;
  assign s_axil_wready = write_ready && !axi_rst;
  assign s_axil_bvalid = write_valid && !axi_rst;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready && !axi_rst;
  assign s_axil_rvalid = read_valid && !axi_rst;
  assign s_axil_rresp = 2'b00;

  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_fire = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_valid && s_axil_awvalid && s_axil_wvalid;
      if (write_fire) begin
        write_valid <= 1'b1;
      end else if (s_axil_bready) begin
        write_valid <= 1'b0;
      end
      read_ready <= !read_ready && !read_valid && s_axil_arvalid;
      if (read_fire) begin
        read_valid <= 1'b1;
      end else if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // register writes
  assign write_index = s_axil_awaddr[7:2];
  assign write_data = s_axil_wdata;
  assign write_strobe = s_axil_wstrb;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      cfg_vsum <= 3'd2;
      cfg_bar_width <= 5'd6;
      cfg_threshold <= 16'd64;
      cfg_window_half <= 7'd32;
      cfg_speed <= 16'd0;
      cfg_yaw_rate <= 16'd0;
      restart <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      restart <= write_fire && (write_index == INDEX_CONTROL) && write_strobe[0] && write_data[0];
      counter_clear <= write_fire && (write_index == INDEX_COUNTER_CLEAR);
      if (write_fire) begin
        case (write_index)
          INDEX_VSUM: begin
            if (write_strobe[0] && ((write_data[2:0] == 3'd1) || (write_data[2:0] == 3'd2) || (write_data[2:0] == 3'd4))) begin
              cfg_vsum <= write_data[2:0];
            end
          end
          INDEX_BAR_WIDTH: begin
            if (write_strobe[0] && (write_data[4:0] >= 5'd2) && (write_data[4:0] <= 5'd16)) begin
              cfg_bar_width <= write_data[4:0];
            end
          end
          INDEX_THRESHOLD: begin
            if (write_strobe[0]) begin
              cfg_threshold[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_threshold[15:8] <= write_data[15:8];
            end
          end
          INDEX_WINDOW_HALF: begin
            if (write_strobe[0] && (write_data[6:0] >= 7'd1) && (write_data[6:0] <= 7'd64)) begin
              cfg_window_half <= write_data[6:0];
            end
          end
          INDEX_SPEED: begin
            if (write_strobe[0]) begin
              cfg_speed[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_speed[15:8] <= write_data[15:8];
            end
          end
          INDEX_YAW_RATE: begin
            if (write_strobe[0]) begin
              cfg_yaw_rate[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              cfg_yaw_rate[15:8] <= write_data[15:8];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // initial state and kalman settings, 0x24 to 0x74, one clock gate a byte
  for (genvar r = 0; r < 21; r++) begin : g_setting
    logic        selected;
    logic [31:0] reset_value;

    assign reset_value = setting_reset(r);
    assign selected = write_fire && (write_index == INDEX_INIT + 6'(r));

    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       load;
      logic       byte_clk;
      logic [7:0] value;

      assign load = axi_rst || (selected && write_strobe[b]);

      ldt_clock_gate u_clock_gate (
        .clk(axi_clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (axi_rst) begin
          value <= reset_value[8*b +: 8];
        end else begin
          value <= write_data[8*b +: 8];
        end
      end

      assign settings[r][8*b +: 8] = value;
    end
  end

  assign cfg_init_offset = settings[0];
  assign cfg_init_heading = settings[1];
  assign cfg_init_curvature = settings[2];
  assign cfg_init_curv_rate = settings[3];
  assign cfg_init_width = settings[4];
  assign cfg_kalman = settings[20:5];

  // register reads, sampled at the handshake so that a write in the same
  // cycle is seen by the next read only. The address is taken a cycle
  // earlier, when arvalid raises arready, since the master holds it until
  // the handshake; the read mux then starts from a register.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_index <= '0;
    end else if (!read_ready && !read_valid && s_axil_arvalid) begin
      read_index <= s_axil_araddr[7:2];
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_STATUS: read_value = {26'd0, status};
      INDEX_VSUM: read_value = {29'd0, cfg_vsum};
      INDEX_BAR_WIDTH: read_value = {27'd0, cfg_bar_width};
      INDEX_THRESHOLD: read_value = {16'd0, cfg_threshold};
      INDEX_WINDOW_HALF: read_value = {25'd0, cfg_window_half};
      INDEX_SPEED: read_value = {16'd0, cfg_speed};
      INDEX_YAW_RATE: read_value = {16'd0, cfg_yaw_rate};
      INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
      INDEX_SHORT_FRAMES: read_value = {16'd0, short_frames};
      INDEX_DROPPED_BEATS: read_value = {16'd0, dropped_beats};
      INDEX_SHORT_ROWS: read_value = {16'd0, short_rows};
      INDEX_LONG_ROWS: read_value = {16'd0, long_rows};
      INDEX_LEFT_LOST: read_value = {16'd0, left_lost};
      INDEX_RIGHT_LOST: read_value = {16'd0, right_lost};
      default: begin
        if ((read_index >= INDEX_INIT) && (read_index < INDEX_KALMAN + 6'd16)) begin
          read_value = settings[read_index - INDEX_INIT];
        end
        if ((read_index >= INDEX_STATE) && (read_index < INDEX_STATE + 6'd5)) begin
          read_value = state_last[32*(read_index - INDEX_STATE) +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axil_rdata <= 32'd0;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
