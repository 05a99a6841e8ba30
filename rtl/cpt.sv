module cpt
  import cpt_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // correlator dump, west
  input  logic         corr_valid,
  output logic         corr_ready,
  input  logic [127:0] corr_data,
  input  logic         corr_first,

  // carrier return, west
  output logic         car_valid,
  input  logic         car_ready,
  output logic [63:0]  car_data,
  output logic [4:0]   car_channel,

  // direct tracker aiding, south
  input  logic         dir_valid,
  output logic         dir_ready,
  input  logic [63:0]  dir_data,
  input  logic [4:0]   dir_channel,

  // downlink, east
  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [63:0]  dl_data,
  output logic         dl_first,
  output logic         dl_last,

  // AHB-Lite slave, east
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
