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

  // resets
  logic rst_core_sync_n;
  logic rst_fabric_sync_n;

  cpt_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  cpt_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fabric_sync_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // configuration
  logic                 cfg_enable;
  logic [CHANNELS-1:0]  cfg_chan_enable;
  logic [15:0]          cfg_kp;
  logic [15:0]          cfg_ki;
  logic [15:0]          cfg_slip_threshold;
  logic [15:0]          cfg_lock_threshold;
  logic [7:0]           cfg_power_epochs;
  logic                 cfg_wave_request;

  // input sequencer and lanes
  logic                 car_credit;
  logic [4:0]           r0_channel;
  logic [15:0]          r0_phase;
  logic [4:0]           aid_channel;
  logic [15:0]          aid_phase_high;
  logic                 chan_start;
  logic [4:0]           chan_start_channel;
  logic                 ctx_valid;
  logic [4:0]           ctx_channel;
  logic                 ctx_enable;
  logic [15:0]          ctx_kp;
  logic [15:0]          ctx_ki;
  logic [15:0]          ctx_slip_threshold;
  logic [15:0]          ctx_lock_threshold;
  logic                 dump_start;
  logic [15:0]          dump_epoch;
  logic [15:0]          epoch_next;
  logic                 dump_active;
  logic                 wave_request_taken;
  logic                 lanes_own_memories;
  logic                 power_frame_ready;
  logic [15:0]          power_frame_epoch;
  logic                 wave_frame_ready;
  logic [15:0]          wave_frame_epoch;
  logic                 lane_valid;
  logic                 lane_period_first;
  logic [8:0]           lane_word;
  logic [LANES-1:0][31:0] lane_lag;
  logic [13:0]          lane_sine;
  logic [13:0]          lane_cosine;
  logic                 pow_valid;
  logic [4:0]           pow_channel;
  logic [3:0]           pow_beat;
  logic [LANES-1:0][16:0] pow_value;
  logic                 ph_valid;
  logic [4:0]           ph_channel;
  logic [3:0]           ph_beat;
  logic [LANES-1:0][15:0] ph_value;

  cpt_input u_input (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .corr_valid         (corr_valid),
    .corr_ready         (corr_ready),
    .corr_data          (corr_data),
    .corr_first         (corr_first),
    .cfg_enable         (cfg_enable),
    .cfg_chan_enable    (cfg_chan_enable),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_slip_threshold (cfg_slip_threshold),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_power_epochs   (cfg_power_epochs),
    .cfg_wave_request   (cfg_wave_request),
    .car_credit         (car_credit),
    .r0_channel         (r0_channel),
    .r0_phase           (r0_phase),
    .aid_channel        (aid_channel),
    .aid_phase_high     (aid_phase_high),
    .chan_start         (chan_start),
    .chan_start_channel (chan_start_channel),
    .ctx_valid          (ctx_valid),
    .ctx_channel        (ctx_channel),
    .ctx_enable         (ctx_enable),
    .ctx_kp             (ctx_kp),
    .ctx_ki             (ctx_ki),
    .ctx_slip_threshold (ctx_slip_threshold),
    .ctx_lock_threshold (ctx_lock_threshold),
    .dump_start         (dump_start),
    .dump_epoch         (dump_epoch),
    .epoch_next         (epoch_next),
    .dump_active        (dump_active),
    .wave_request_taken (wave_request_taken),
    .lanes_own_memories (lanes_own_memories),
    .power_frame_ready  (power_frame_ready),
    .power_frame_epoch  (power_frame_epoch),
    .wave_frame_ready   (wave_frame_ready),
    .wave_frame_epoch   (wave_frame_epoch),
    .lane_valid         (lane_valid),
    .lane_period_first  (lane_period_first),
    .lane_word          (lane_word),
    .lane_lag           (lane_lag),
    .lane_sine          (lane_sine),
    .lane_cosine        (lane_cosine),
    .pow_valid          (pow_valid),
    .pow_channel        (pow_channel),
    .pow_beat           (pow_beat),
    .ph_valid           (ph_valid),
    .ph_channel         (ph_channel),
    .ph_beat            (ph_beat)
  );

  logic [LANES-1:0]       lane_pow_rd_enable;
  logic [LANES-1:0][8:0]  lane_pow_rd_addr;
  logic [LANES-1:0][31:0] pow_rdata;
  logic [LANES-1:0]       lane_pow_wr_enable;
  logic [LANES-1:0][8:0]  lane_pow_wr_addr;
  logic [LANES-1:0][31:0] lane_pow_wr_data;
  logic [LANES-1:0]       lane_wave_wr_enable;
  logic [LANES-1:0][8:0]  lane_wave_wr_addr;
  logic [LANES-1:0][31:0] lane_wave_wr_data;

  for (genvar s = 0; s < LANES; s++) begin : g_lane
    cpt_lane u_lane (
      .clk               (clk_core),
      .rst_n             (rst_core_sync_n),
      .scan_en           (scan_en),
      .beat_valid        (lane_valid),
      .beat_period_first (lane_period_first),
      .beat_word         (lane_word),
      .beat_lag          (lane_lag[s]),
      .sine              (lane_sine),
      .cosine            (lane_cosine),
      .pow_rd_enable     (lane_pow_rd_enable[s]),
      .pow_rd_addr       (lane_pow_rd_addr[s]),
      .pow_rd_data       (pow_rdata[s]),
      .pow_wr_enable     (lane_pow_wr_enable[s]),
      .pow_wr_addr       (lane_pow_wr_addr[s]),
      .pow_wr_data       (lane_pow_wr_data[s]),
      .wave_wr_enable    (lane_wave_wr_enable[s]),
      .wave_wr_addr      (lane_wave_wr_addr[s]),
      .wave_wr_data      (lane_wave_wr_data[s]),
      .power             (pow_value[s]),
      .phase             (ph_value[s])
    );
  end

  // power and waveform memories: the lanes own them during a dump, the downlink otherwise
  logic [3:0]       dl_pow_rd_enable;
  logic [8:0]       dl_pow_rd_addr;
  logic [3:0]       pow_a_enable;
  logic [3:0][8:0]  pow_a_addr;
  logic [1:0]       dl_wave_rd_enable;
  logic [8:0]       dl_wave_rd_addr;
  logic [1:0]       wave_enable;
  logic [1:0][8:0]  wave_addr;
  logic [1:0][63:0] wave_wdata;
  logic [1:0][63:0] wave_rdata;

  for (genvar s = 0; s < 4; s++) begin : g_pow_port
    assign pow_a_enable[s] = lanes_own_memories ? lane_pow_rd_enable[s] : dl_pow_rd_enable[s];
    assign pow_a_addr[s] = lanes_own_memories ? lane_pow_rd_addr[s] : dl_pow_rd_addr;
  end

  for (genvar w = 0; w < 2; w++) begin : g_wave_port
    assign wave_enable[w] = lanes_own_memories ? lane_wave_wr_enable[2*w] : dl_wave_rd_enable[w];
    assign wave_addr[w] = lanes_own_memories ? lane_wave_wr_addr[2*w] : dl_wave_rd_addr;
    assign wave_wdata[w] = {lane_wave_wr_data[2*w+1], lane_wave_wr_data[2*w]};
  end

  cpt_sram_512x32_2p u_pow0 (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .a_enable (pow_a_enable[0]),
    .a_addr   (pow_a_addr[0]),
    .a_rdata  (pow_rdata[0]),
    .b_enable (lane_pow_wr_enable[0]),
    .b_addr   (lane_pow_wr_addr[0]),
    .b_wdata  (lane_pow_wr_data[0])
  );

  cpt_sram_512x32_2p u_pow1 (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .a_enable (pow_a_enable[1]),
    .a_addr   (pow_a_addr[1]),
    .a_rdata  (pow_rdata[1]),
    .b_enable (lane_pow_wr_enable[1]),
    .b_addr   (lane_pow_wr_addr[1]),
    .b_wdata  (lane_pow_wr_data[1])
  );

  cpt_sram_512x32_2p u_pow2 (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .a_enable (pow_a_enable[2]),
    .a_addr   (pow_a_addr[2]),
    .a_rdata  (pow_rdata[2]),
    .b_enable (lane_pow_wr_enable[2]),
    .b_addr   (lane_pow_wr_addr[2]),
    .b_wdata  (lane_pow_wr_data[2])
  );

  cpt_sram_512x32_2p u_pow3 (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .a_enable (pow_a_enable[3]),
    .a_addr   (pow_a_addr[3]),
    .a_rdata  (pow_rdata[3]),
    .b_enable (lane_pow_wr_enable[3]),
    .b_addr   (lane_pow_wr_addr[3]),
    .b_wdata  (lane_pow_wr_data[3])
  );

  cpt_sram_512x64 u_wave0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (wave_enable[0]),
    .write   (lanes_own_memories),
    .addr    (wave_addr[0]),
    .wdata   (wave_wdata[0]),
    .rdata   (wave_rdata[0])
  );

  cpt_sram_512x64 u_wave1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (wave_enable[1]),
    .write   (lanes_own_memories),
    .addr    (wave_addr[1]),
    .wdata   (wave_wdata[1]),
    .rdata   (wave_rdata[1])
  );

  // peak, phase buffer and unwrap
  logic        peak_valid;
  logic [4:0]  peak_channel;
  logic [5:0]  peak_lag;
  logic        pk_valid;
  logic [4:0]  pk_channel;
  logic [5:0]  pk_lag;
  logic [15:0] pk_phase;
  logic        win_valid;
  logic [4:0]  win_channel;
  logic [2:0]  win_index;
  logic [5:0]  win_lag;
  logic [15:0] win_phase;
  logic        win_peak;
  logic [4:0]  r2_channel;
  logic [13:0] r2_cycle_count;
  logic        unwrap_a_enable;
  logic [7:0]  unwrap_a_addr;
  logic [31:0] unwrap_a_rdata;
  logic        unwrap_b_enable;
  logic [7:0]  unwrap_b_addr;
  logic [31:0] unwrap_b_wdata;
  logic        unw_valid;
  logic [4:0]  unw_channel;
  logic [13:0] unw_cycle_count;
  logic [7:0]  unw_slip_mask;

  cpt_peak u_peak (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .pow_valid    (pow_valid),
    .pow_channel  (pow_channel),
    .pow_beat     (pow_beat),
    .pow_value    (pow_value),
    .peak_valid   (peak_valid),
    .peak_channel (peak_channel),
    .peak_lag     (peak_lag)
  );

  cpt_phase_buffer u_phase_buffer (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .ph_valid     (ph_valid),
    .ph_channel   (ph_channel),
    .ph_beat      (ph_beat),
    .ph_value     (ph_value),
    .peak_valid   (peak_valid),
    .peak_channel (peak_channel),
    .peak_lag     (peak_lag),
    .pk_valid     (pk_valid),
    .pk_channel   (pk_channel),
    .pk_lag       (pk_lag),
    .pk_phase     (pk_phase),
    .win_valid    (win_valid),
    .win_channel  (win_channel),
    .win_index    (win_index),
    .win_lag      (win_lag),
    .win_phase    (win_phase),
    .win_peak     (win_peak)
  );

  cpt_unwrap u_unwrap_unit (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .ctx_valid          (ctx_valid),
    .ctx_channel        (ctx_channel),
    .ctx_enable         (ctx_enable),
    .ctx_slip_threshold (ctx_slip_threshold),
    .win_valid          (win_valid),
    .win_channel        (win_channel),
    .win_index          (win_index),
    .win_lag            (win_lag),
    .win_phase          (win_phase),
    .win_peak           (win_peak),
    .r2_channel         (r2_channel),
    .r2_cycle_count     (r2_cycle_count),
    .mem_a_enable       (unwrap_a_enable),
    .mem_a_addr         (unwrap_a_addr),
    .mem_a_rdata        (unwrap_a_rdata),
    .mem_b_enable       (unwrap_b_enable),
    .mem_b_addr         (unwrap_b_addr),
    .mem_b_wdata        (unwrap_b_wdata),
    .unw_valid          (unw_valid),
    .unw_channel        (unw_channel),
    .unw_cycle_count    (unw_cycle_count),
    .unw_slip_mask      (unw_slip_mask)
  );

  cpt_sram_256x32_2p u_unwrap (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .a_enable (unwrap_a_enable),
    .a_addr   (unwrap_a_addr),
    .a_rdata  (unwrap_a_rdata),
    .b_enable (unwrap_b_enable),
    .b_addr   (unwrap_b_addr),
    .b_wdata  (unwrap_b_wdata)
  );

  // loop filter, loop state and aiding
  logic [4:0]  r1_channel;
  logic [79:0] r1_data;
  logic        upd_valid;
  logic [4:0]  upd_channel;
  logic [63:0] used_carrier;
  logic        used_fresh;
  logic        w0_valid;
  logic        w0_write;
  logic [4:0]  w0_channel;
  logic [79:0] w0_data;
  logic        rec_valid;
  logic [4:0]  rec_channel;
  logic [63:0] rec_data;
  logic        capture_req;
  logic [4:0]  capture_channel;
  logic [79:0] capture_data;
  logic        commit_req;
  logic [4:0]  commit_channel;
  logic [79:0] commit_data;
  logic        commit_pending;

  cpt_loop_filter u_loop_filter (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .ctx_valid          (ctx_valid),
    .ctx_channel        (ctx_channel),
    .ctx_enable         (ctx_enable),
    .ctx_kp             (ctx_kp),
    .ctx_ki             (ctx_ki),
    .ctx_lock_threshold (ctx_lock_threshold),
    .chan_start         (chan_start),
    .car_credit         (car_credit),
    .pk_valid           (pk_valid),
    .pk_channel         (pk_channel),
    .pk_lag             (pk_lag),
    .pk_phase           (pk_phase),
    .r1_channel         (r1_channel),
    .r1_data            (r1_data),
    .upd_valid          (upd_valid),
    .upd_channel        (upd_channel),
    .used_carrier       (used_carrier),
    .used_fresh         (used_fresh),
    .unw_valid          (unw_valid),
    .unw_channel        (unw_channel),
    .unw_cycle_count    (unw_cycle_count),
    .unw_slip_mask      (unw_slip_mask),
    .w0_valid           (w0_valid),
    .w0_write           (w0_write),
    .w0_channel         (w0_channel),
    .w0_data            (w0_data),
    .rec_valid          (rec_valid),
    .rec_channel        (rec_channel),
    .rec_data           (rec_data),
    .car_valid          (car_valid),
    .car_ready          (car_ready),
    .car_data           (car_data),
    .car_channel        (car_channel)
  );

  cpt_loop_state u_loop_state (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .chan_start         (chan_start),
    .chan_start_channel (chan_start_channel),
    .r0_channel         (r0_channel),
    .r0_phase           (r0_phase),
    .r1_channel         (r1_channel),
    .r1_data            (r1_data),
    .r2_channel         (r2_channel),
    .r2_cycle_count     (r2_cycle_count),
    .capture_req        (capture_req),
    .capture_channel    (capture_channel),
    .capture_data       (capture_data),
    .w0_valid           (w0_valid),
    .w0_write           (w0_write),
    .w0_channel         (w0_channel),
    .w0_data            (w0_data),
    .commit_req         (commit_req),
    .commit_channel     (commit_channel),
    .commit_data        (commit_data),
    .commit_pending     (commit_pending)
  );

  cpt_aiding u_aiding (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .dir_valid      (dir_valid),
    .dir_ready      (dir_ready),
    .dir_data       (dir_data),
    .dir_channel    (dir_channel),
    .upd_valid      (upd_valid),
    .upd_channel    (upd_channel),
    .used_carrier   (used_carrier),
    .used_fresh     (used_fresh),
    .aid_channel    (aid_channel),
    .aid_phase_high (aid_phase_high)
  );

  // records
  logic        records_enable;
  logic        records_write;
  logic [8:0]  records_addr;
  logic [63:0] records_wdata;
  logic [63:0] records_rdata;
  logic        rec_frame_pending;
  logic [15:0] rec_frame_epoch;
  logic        rec_rd_req;
  logic [4:0]  rec_rd_channel;
  logic        rec_rd_grant;
  logic        rec_rd_valid;
  logic [63:0] rec_rd_data;
  logic        rec_frame_done;
  logic [15:0] dropped;

  cpt_records u_records_ring (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .dump_start         (dump_start),
    .dump_epoch         (dump_epoch),
    .chan_start         (chan_start),
    .chan_start_channel (chan_start_channel),
    .rec_valid          (rec_valid),
    .rec_channel        (rec_channel),
    .rec_data           (rec_data),
    .mem_enable         (records_enable),
    .mem_write          (records_write),
    .mem_addr           (records_addr),
    .mem_wdata          (records_wdata),
    .mem_rdata          (records_rdata),
    .rec_frame_pending  (rec_frame_pending),
    .rec_frame_epoch    (rec_frame_epoch),
    .rec_rd_req         (rec_rd_req),
    .rec_rd_channel     (rec_rd_channel),
    .rec_rd_grant       (rec_rd_grant),
    .rec_rd_valid       (rec_rd_valid),
    .rec_rd_data        (rec_rd_data),
    .rec_frame_done     (rec_frame_done),
    .dropped            (dropped)
  );

  cpt_sram_512x64 u_records (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (records_enable),
    .write   (records_write),
    .addr    (records_addr),
    .wdata   (records_wdata),
    .rdata   (records_rdata)
  );

  // downlink
  cpt_downlink u_downlink (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .dl_valid           (dl_valid),
    .dl_ready           (dl_ready),
    .dl_data            (dl_data),
    .dl_first           (dl_first),
    .dl_last            (dl_last),
    .dump_start         (dump_start),
    .dump_epoch         (dump_epoch),
    .lanes_own_memories (lanes_own_memories),
    .rec_frame_pending  (rec_frame_pending),
    .rec_frame_epoch    (rec_frame_epoch),
    .rec_rd_req         (rec_rd_req),
    .rec_rd_channel     (rec_rd_channel),
    .rec_rd_grant       (rec_rd_grant),
    .rec_rd_data        (rec_rd_data),
    .rec_rd_valid       (rec_rd_valid),
    .rec_frame_done     (rec_frame_done),
    .power_frame_ready  (power_frame_ready),
    .power_frame_epoch  (power_frame_epoch),
    .pow_rd_enable      (dl_pow_rd_enable),
    .pow_rd_addr        (dl_pow_rd_addr),
    .pow_rd_data        (pow_rdata),
    .wave_frame_ready   (wave_frame_ready),
    .wave_frame_epoch   (wave_frame_epoch),
    .wave_rd_enable     (dl_wave_rd_enable),
    .wave_rd_addr       (dl_wave_rd_addr),
    .wave_rd_data       (wave_rdata)
  );

  // AHB slave, bridge and registers
  logic        request_valid;
  logic [9:0]  request_addr;
  logic        request_write;
  logic        response_done;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        reg_access;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  cpt_ahb u_ahb (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request_valid  (request_valid),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .response_done  (response_done),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  cpt_bridge u_bridge (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_sync_n),
    .fabric_valid  (request_valid),
    .fabric_addr   (request_addr),
    .fabric_write  (request_write),
    .fabric_wdata  (ahb_hwdata),
    .fabric_done   (response_done),
    .fabric_error  (response_error),
    .fabric_rdata  (response_rdata),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .reg_access    (reg_access),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  cpt_regs u_regs (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .reg_access         (reg_access),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .cfg_enable         (cfg_enable),
    .cfg_chan_enable    (cfg_chan_enable),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_slip_threshold (cfg_slip_threshold),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_power_epochs   (cfg_power_epochs),
    .cfg_wave_request   (cfg_wave_request),
    .wave_request_taken (wave_request_taken),
    .epoch_next         (epoch_next),
    .dump_active        (dump_active),
    .dropped            (dropped),
    .capture_req        (capture_req),
    .capture_channel    (capture_channel),
    .capture_data       (capture_data),
    .commit_req         (commit_req),
    .commit_channel     (commit_channel),
    .commit_data        (commit_data),
    .commit_pending     (commit_pending)
  );

endmodule
