// Track buffer

module btag_trk_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic       ram_ce;
  logic       ram_we;
  logic [6:0] ram_addr;

  // Hold every enable low during reset, and during scan shift, when the flops that drive the enables
  // carry shift data (design review finding R13)
  assign ram_ce = (wr_en | rd_en) & ~rst & ~scan_en;
  assign ram_we = wr_en & ~rst & ~scan_en;
  assign ram_addr = wr_en ? wr_addr : rd_addr;

  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

  // The window writes one buffer while the engine reads the other, so both ports never meet
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en && rd_en));
    end
  end

endmodule
