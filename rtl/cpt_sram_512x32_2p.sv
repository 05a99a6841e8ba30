module cpt_sram_512x32_2p (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_enable,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,

  input  logic        b_enable,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata
);

  logic [31:0] macro_rdata;

  // port A reads, port B writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the macro output holds between reads, so this register needs no enable
  // the macro's output changes only on a read, so its register is clocked at the edge after one
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done <= a_enable;
  end

  cpt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    a_rdata <= macro_rdata;
  end

endmodule
