// jtag host: TMS and TDI change after the falling edge, TDO is sampled on the rising edge

localparam realtime TCK_HALF = 25ns;

logic jtag_tck = 1'b0;
logic jtag_tms = 1'b1;
logic jtag_tdi = 1'b0;
logic jtag_trst_n = 1'b0;
logic tck_stopped = 1'b0;

// tck_stopped set after a falling edge holds TCK low, and the clock resumes on its grid
always #(TCK_HALF) jtag_tck = tck_stopped ? jtag_tck : ~jtag_tck;

task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo_sample);
  jtag_tms = tms;
  jtag_tdi = tdi;
  @(posedge jtag_tck);
  tdo_sample = jtag_tdo;
  @(negedge jtag_tck);
endtask

task automatic tck_idle(input int cycles);
  logic unused;
  for (int i = 0; i < cycles; i++) begin
    tck_cycle(1'b0, 1'b0, unused);
  end
endtask

// five edges with TMS high, then Run-Test/Idle
task automatic tap_reset_by_tms();
  logic unused;
  for (int i = 0; i < 5; i++) begin
    tck_cycle(1'b1, 1'b0, unused);
  end
  tck_cycle(1'b0, 1'b0, unused);
endtask

// from Run-Test/Idle to Run-Test/Idle
task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
  logic unused;
  logic sample;
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++) begin
    tck_cycle(i == 3, value[i], sample);
    captured[i] = sample;
  end
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
endtask

task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
  logic unused;
  logic sample;
  captured = '0;
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, value[i], sample);
    captured[i] = sample;
  end
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
endtask
