// Hidden-state memory

module btag_state_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  input  logic         head_rd,
  input  logic [5:0]   head_addr,
  output logic [127:0] rd_data,
  input  logic         wr_lo_en,
  input  logic         wr_hi_en,
  input  logic [5:0]   wr_addr,
  input  logic [63:0]  wr_data
);

  localparam int RECURRENCE_BOUND = 16;

  logic       read_en;
  logic [5:0] read_addr;
  logic       lo_write_en;
  logic       hi_write_en;

  // Share the read port between engine and head. Hold every enable low during reset, and during scan
  // shift, when the flops that drive the enables carry shift data (design review finding R13).
  assign read_en = (rd_en | head_rd) & ~rst & ~scan_en;
  assign read_addr = head_rd ? head_addr : rd_addr;
  assign lo_write_en = wr_lo_en & ~rst & ~scan_en;
  assign hi_write_en = wr_hi_en & ~rst & ~scan_en;

  // Units 0 to 7
  fakeregfile_64x64 u_state_lo (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (rd_data[63:0]),
    .wclk      (clk),
    .wen_in    (lo_write_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // Units 8 to 15
  fakeregfile_64x64 u_state_hi (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (rd_data[127:64]),
    .wclk      (clk),
    .wen_in    (hi_write_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // Check that head and engine never share the read port in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_en && head_rd));
    end
  end

  // Track each engine read until both halves of its address are written back
  logic [RECURRENCE_BOUND-1:0] pending;
  logic [5:0]                  pending_addr [RECURRENCE_BOUND];
  logic [RECURRENCE_BOUND-1:0] lo_written;
  logic [RECURRENCE_BOUND-1:0] hi_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      lo_written <= '0;
      hi_written <= '0;
    end else begin
      pending <= {pending[RECURRENCE_BOUND-2:0], rd_en};
      pending_addr[0] <= rd_addr;
      lo_written[0] <= 1'b0;
      hi_written[0] <= 1'b0;
      for (int i = 1; i < RECURRENCE_BOUND; i++) begin
        pending_addr[i] <= pending_addr[i-1];
        lo_written[i] <= lo_written[i-1] || (wr_lo_en && wr_addr == pending_addr[i-1]);
        hi_written[i] <= hi_written[i-1] || (wr_hi_en && wr_addr == pending_addr[i-1]);
      end
    end
  end

  // Check the write-back of a read made 16 cycles ago, which may land in this cycle
  logic oldest_lo_done;
  logic oldest_hi_done;

  assign oldest_lo_done = lo_written[RECURRENCE_BOUND-1] || (wr_lo_en && wr_addr == pending_addr[RECURRENCE_BOUND-1]);
  assign oldest_hi_done = hi_written[RECURRENCE_BOUND-1] || (wr_hi_en && wr_addr == pending_addr[RECURRENCE_BOUND-1]);

  always_ff @(posedge clk) begin
    if (!rst && pending[RECURRENCE_BOUND-1]) begin
      assert (oldest_lo_done && oldest_hi_done);
    end
  end

endmodule
