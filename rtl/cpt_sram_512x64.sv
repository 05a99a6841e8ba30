module cpt_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // the macro output holds between reads, so this register needs no enable
  // the macro's output changes only on a read, so its register is clocked at the edge after one
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done <= enable & !write;
  end

  cpt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
