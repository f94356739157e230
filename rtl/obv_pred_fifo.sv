// Prediction FIFO

module obv_pred_fifo (
  input  logic        clk_core,
  input  logic        blk_core_rst_n,
  input  logic        fifo_wr,
  input  logic [31:0] fifo_wdata,
  output logic [10:0] fifo_free,

  input  logic        clk_pix,
  input  logic        blk_pix_rst_n,
  output logic        pf_valid,
  output logic [31:0] pf_data,
  input  logic        pf_pop
);

  localparam int SYNC_STAGES = 2;

  function automatic logic [10:0] bin_to_gray(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] gray_to_bin(input logic [10:0] value);
    logic [10:0] result;
    result[10] = value[10];
    for (int i = 9; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [10:0] write_ptr;
  logic [10:0] write_ptr_next;
  logic [10:0] write_gray;
  logic [10:0] write_gray_pix;
  logic [10:0] write_ptr_pix;
  logic [10:0] write_used;
  logic        write_full;
  logic        write_en;

  logic [10:0] read_ptr;
  logic [10:0] read_ptr_next;
  logic [10:0] read_gray;
  logic [10:0] read_gray_core;
  logic [10:0] read_ptr_core;
  logic [10:0] read_used;
  logic        read_empty;
  logic        read_en;

  logic        dout_valid;
  logic        dout_bank;
  logic        pop;
  logic        out_free;
  logic [31:0] rdata0;
  logic [31:0] rdata1;

  // Advance the write pointer
  assign write_used = write_ptr - read_ptr_core;
  assign write_full = write_used[10];
  assign write_en = fifo_wr && !write_full;
  assign write_ptr_next = write_ptr + 11'(write_en);

  always_ff @(posedge clk_core or negedge blk_core_rst_n) begin
    if (!blk_core_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      read_ptr_core <= '0;
      fifo_free <= 11'd1024;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= bin_to_gray(write_ptr_next);
      read_ptr_core <= gray_to_bin(read_gray_core);
      fifo_free <= 11'd1024 - (write_ptr_next - read_ptr_core);
    end
  end

  // Cross the pointers
  obv_sync #(.WIDTH(11), .STAGES(SYNC_STAGES)) u_read_sync (
    .clk   (clk_core),
    .rst_n (blk_core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  obv_sync #(.WIDTH(11), .STAGES(SYNC_STAGES)) u_write_sync (
    .clk   (clk_pix),
    .rst_n (blk_pix_rst_n),
    .d     (write_gray),
    .q     (write_gray_pix)
  );

  // Interleave banks by the pointer low bit
  obv_sram_2p_512x32 u_bank0 (
    .wclk  (clk_core),
    .wr    (write_en && !write_ptr[0]),
    .waddr (write_ptr[9:1]),
    .wdata (fifo_wdata),
    .rclk  (clk_pix),
    .rd    (read_en && !read_ptr[0]),
    .raddr (read_ptr[9:1]),
    .rdata (rdata0)
  );

  obv_sram_2p_512x32 u_bank1 (
    .wclk  (clk_core),
    .wr    (write_en && write_ptr[0]),
    .waddr (write_ptr[9:1]),
    .wdata (fifo_wdata),
    .rclk  (clk_pix),
    .rd    (read_en && read_ptr[0]),
    .raddr (read_ptr[9:1]),
    .rdata (rdata1)
  );

  // Advance the read pointer and fill the output
  // An entry read from a bank stays on that bank's output until the next
  // read of the same bank, so the output can hold one entry while pf_data
  // holds another.
  assign read_empty = read_ptr == write_ptr_pix;
  assign pop = pf_pop && pf_valid;
  assign out_free = !pf_valid || pop;
  assign read_en = !read_empty && (!dout_valid || out_free);
  assign read_ptr_next = read_ptr + 11'(read_en);

  always_ff @(posedge clk_pix or negedge blk_pix_rst_n) begin
    if (!blk_pix_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      write_ptr_pix <= '0;
      dout_valid <= 1'b0;
      dout_bank <= 1'b0;
      pf_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= bin_to_gray(read_ptr_next);
      write_ptr_pix <= gray_to_bin(write_gray_pix);
      dout_valid <= read_en || (dout_valid && !out_free);
      if (read_en) begin
        dout_bank <= read_ptr[0];
      end
      pf_valid <= (dout_valid && out_free) || (pf_valid && !pop);
    end
  end

  always_ff @(posedge clk_pix) begin
    if (dout_valid && out_free) begin
      pf_data <= dout_bank ? rdata1 : rdata0;
    end
  end

  // Check occupancy
  assign read_used = write_ptr_pix - read_ptr;

  // The checks sample the block resets only to disable themselves.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!blk_core_rst_n) fifo_wr |-> !write_full)
    else $error("prediction FIFO written while full");

  assert property (@(posedge clk_core) disable iff (!blk_core_rst_n) write_used <= 11'd1024)
    else $error("prediction FIFO holds %0d entries on the write side", write_used);

  assert property (@(posedge clk_pix) disable iff (!blk_pix_rst_n) pf_pop |-> pf_valid)
    else $error("prediction FIFO popped while empty");

  assert property (@(posedge clk_pix) disable iff (!blk_pix_rst_n) read_used <= 11'd1024)
    else $error("prediction FIFO holds %0d entries on the read side", read_used);
  /* verilator lint_on SYNCASYNCNET */

endmodule
