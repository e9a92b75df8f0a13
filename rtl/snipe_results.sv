// Results memory, one 256x32 SRAM written by the sequencer and reached from the register port.
// A sequencer write always goes first, and a port access waits for the next cycle without
// one. A port access held off for 16 cycles in a row ends with port_error and leaves the
// memory untouched, so microcode that writes every cycle cannot hold the port.
module snipe_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seq_write,
  input  logic [7:0]  seq_addr,
  input  logic [31:0] seq_wdata,

  input  logic        port_access,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_done,
  output logic        port_error,
  output logic [31:0] port_rdata
);

  logic        pending_q;
  logic [3:0]  held_count_q;
  logic        done_q;
  logic        error_q;
  logic        held_off;
  logic        starved;
  logic        serve_port;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic        ram_clock;

  // Arbitration
  // The port access waits in pending_q, and its fields are held by the bridge.
  assign held_off = pending_q & seq_write;
  assign starved = held_off & (held_count_q == 4'd15);
  assign serve_port = pending_q & ~seq_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q    <= 1'b0;
      held_count_q <= '0;
      done_q       <= 1'b0;
      error_q      <= 1'b0;
    end else begin
      pending_q    <= port_access | (held_off & ~starved);
      held_count_q <= held_off ? held_count_q + 4'd1 : 4'd0;
      done_q       <= serve_port | starved;
      error_q      <= starved;
    end
  end

  assign ram_enable = seq_write | serve_port;
  assign ram_write = seq_write | (serve_port & port_write);
  assign ram_addr = seq_write ? seq_addr : port_addr;
  assign ram_wdata = seq_write ? seq_wdata : port_wdata;

  // Clock gate
  // The macro's one clock serves reads and writes. Without an edge it holds
  // its read data as it does with ce_in low, so the gate can follow ce_in.
  snipe_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ram_clock)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clock),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (port_rdata)
  );

  assign port_done = done_q;
  assign port_error = error_q;

endmodule
