// AXI4 read slave model

`timescale 1ns / 1ps

module obv_tb_axi_slave (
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

  import obv_tb_pkg::*;

  // Settings that the tests change
  int latency = 64;
  int ar_stall_pct = 0;
  int r_stall_pct = 0;
  bit hold_ar = 0;
  bit hold_r = 0;
  int beat_gap = 0;
  int error_bursts [$];

  // Status for the tests
  int bursts_accepted = 0;
  int error_beats_sent = 0;

  logic [31:0] queue_address [$];
  longint      queue_due [$];
  bit          queue_error [$];
  longint      cycle = 0;
  int          beat = 0;
  bit          presenting = 0;
  bit          woke = 0;
  int          gap_left = 0;

  function automatic bit chosen_for_error(int index);
    foreach (error_bursts[n])
      if (error_bursts[n] == index)
        return 1;
    return 0;
  endfunction

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 0;
    forever begin
      if (woke)
        woke = 0;
      else
        @(posedge clk);
      #1;
      cycle++;

      // Sleep while nothing is owed, and act again from the cycle that brings an address
      if (queue_address.size() == 0 && !presenting && ar_stall_pct == 0 && !hold_ar
          && arvalid !== 1'b1) begin
        arready = 1;
        rvalid = 0;
        rlast = 0;
        wait (arvalid === 1'b1 || hold_ar || ar_stall_pct != 0);
        woke = 1;
        continue;
      end

      // Address channel
      arready = !hold_ar && (ar_stall_pct == 0 || rand_range(0, 99) >= ar_stall_pct);

      // Read data channel, holding a beat until it is taken
      // beat_gap idles the channel after every beat but the last of a burst, so the next burst
      // can follow at once.
      if (gap_left > 0)
        gap_left--;
      else if (!presenting && queue_address.size() > 0 && cycle >= queue_due[0] && !hold_r
               && (r_stall_pct == 0 || rand_range(0, 99) >= r_stall_pct))
        presenting = 1;
      rvalid = presenting;
      if (presenting) begin
        logic [127:0] data;
        data = mem_beat(queue_address[0] + 32'(16 * beat));
        rdata = queue_error[0] ? ~data : data;
        rresp = queue_error[0] ? 2'b10 : 2'b00;
        rlast = (beat == 7);
      end else begin
        rdata = {4{32'hDEAD_BEEF}};
        rresp = 2'b00;
        rlast = 0;
      end

      // Take the handshakes of this cycle
      @(negedge clk);
      if (arvalid === 1'b1 && arready) begin
        queue_address.push_back(araddr);
        queue_due.push_back(cycle + latency);
        queue_error.push_back(chosen_for_error(bursts_accepted));
        bursts_accepted++;
      end
      if (presenting && rready === 1'b1) begin
        if (queue_error[0])
          error_beats_sent++;
        presenting = 0;
        if (beat == 7) begin
          beat = 0;
          void'(queue_address.pop_front());
          void'(queue_due.pop_front());
          void'(queue_error.pop_front());
        end else begin
          beat++;
          gap_left = beat_gap;
        end
      end
    end
  end

endmodule
