// AXI4 read slave

`timescale 1ns / 1ps

module obv_test_axi_slave (
  input  logic         clk,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import obv_test_pkg::*;

  localparam int BEATS = 8;

  // Cycles from an address to its first beat
  int latency = 16;
  int bursts = 0;
  int beats = 0;

  logic [31:0] pending [$];
  longint      due [$];
  longint      cycle = 0;
  int          beat = 0;

  // Byte n of memory holds the low byte of n * 7 + n / 256
  function automatic logic [127:0] memory_beat(logic [31:0] address);
    logic [127:0] data;
    for (int n = 0; n < 16; n++) begin
      logic [31:0] byte_address;
      byte_address = address + 32'(n);
      data[8 * n +: 8] = 8'(byte_address * 7 + (byte_address >> 8));
    end
    return data;
  endfunction

  initial begin
    arready = 1;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  // Take addresses and return their beats in order
  always @(posedge clk) begin
    cycle++;
    if (arvalid === 1'b1 && arready) begin
      pending.push_back(araddr);
      due.push_back(cycle + latency);
      bursts++;
    end
    if (rvalid && rready === 1'b1) begin
      beats++;
      if (rlast) begin
        void'(pending.pop_front());
        void'(due.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
    #1;
    if (pending.size() > 0 && due[0] <= cycle) begin
      rvalid = 1;
      rdata = memory_beat(pending[0] + 32'(16 * beat));
      rlast = beat == BEATS - 1;
    end else begin
      rvalid = 0;
      rlast = 0;
    end
  end

endmodule
