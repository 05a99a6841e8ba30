module cpt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_access,
  input  logic [9:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        cfg_enable,
  output logic [31:0] cfg_chan_enable,
  output logic [15:0] cfg_kp,
  output logic [15:0] cfg_ki,
  output logic [15:0] cfg_slip_threshold,
  output logic [15:0] cfg_lock_threshold,
  output logic [7:0]  cfg_power_epochs,
  output logic        cfg_wave_request,

  input  logic        wave_request_taken,
  input  logic [15:0] epoch_next,
  input  logic        dump_active,
  input  logic [15:0] dropped,

  output logic        capture_req,
  output logic [4:0]  capture_channel,
  input  logic [79:0] capture_data,

  output logic        commit_req,
  output logic [4:0]  commit_channel,
  output logic [79:0] commit_data,
  input  logic        commit_pending
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CHAN_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_POWER_EPOCHS = 12'h018;
  localparam logic [11:0] ADDR_WAVE_REQUEST = 12'h01C;
  localparam logic [11:0] ADDR_EPOCH = 12'h020;
  localparam logic [11:0] ADDR_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_LS_CAPTURE = 12'h030;
  localparam logic [11:0] ADDR_LS_COMMIT = 12'h034;
  localparam logic [11:0] ADDR_LS_WORD0 = 12'h040;
  localparam logic [11:0] ADDR_LS_WORD1 = 12'h044;
  localparam logic [11:0] ADDR_LS_WORD2 = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h4350_5401;

  logic [11:0] byte_addr;
  logic        write;
  logic        commit_busy;
  logic        staging_access;
  logic [31:0] staging0;
  logic [31:0] staging1;
  logic [15:0] staging2;

  // unit clock
  logic unit_clk;
  logic clock_enable;

  assign clock_enable = reg_access | capture_req | commit_req | wave_request_taken;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign byte_addr = {reg_addr, 2'b00};
  assign write = reg_access & reg_write & !reg_error;

  // the request pulse counts as pending until the loop state raises its own flag
  assign commit_busy = commit_pending | commit_req;

  assign staging_access = (byte_addr == ADDR_LS_COMMIT)
                        | (byte_addr == ADDR_LS_WORD0)
                        | (byte_addr == ADDR_LS_WORD1)
                        | (byte_addr == ADDR_LS_WORD2);

  assign reg_error = reg_write & staging_access & commit_busy;

  // read back
  always_comb begin
    case (byte_addr)
      ADDR_ID:           reg_rdata = ID_VALUE;
      ADDR_CTRL:         reg_rdata = {31'd0, cfg_enable};
      ADDR_STATUS:       reg_rdata = {30'd0, dump_active, commit_busy};
      ADDR_CHAN_ENABLE:  reg_rdata = cfg_chan_enable;
      ADDR_LOOP_GAIN:    reg_rdata = {cfg_ki, cfg_kp};
      ADDR_THRESHOLD:    reg_rdata = {cfg_lock_threshold, cfg_slip_threshold};
      ADDR_POWER_EPOCHS: reg_rdata = {24'd0, cfg_power_epochs};
      ADDR_WAVE_REQUEST: reg_rdata = {31'd0, cfg_wave_request};
      ADDR_EPOCH:        reg_rdata = {16'd0, epoch_next};
      ADDR_DROPPED:      reg_rdata = {16'd0, dropped};
      ADDR_LS_WORD0:     reg_rdata = capture_data[31:0];
      ADDR_LS_WORD1:     reg_rdata = capture_data[63:32];
      ADDR_LS_WORD2:     reg_rdata = {16'd0, capture_data[79:64]};
      default:           reg_rdata = '0;
    endcase
  end

  // configuration
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_chan_enable <= '0;
      cfg_kp <= '0;
      cfg_ki <= '0;
      cfg_slip_threshold <= '0;
      cfg_lock_threshold <= '0;
      cfg_power_epochs <= '0;
    end else if (write) begin
      case (byte_addr)
        ADDR_CTRL: begin
          cfg_enable <= reg_wdata[0];
        end
        ADDR_CHAN_ENABLE: begin
          cfg_chan_enable <= reg_wdata;
        end
        ADDR_LOOP_GAIN: begin
          cfg_kp <= reg_wdata[15:0];
          cfg_ki <= reg_wdata[31:16];
        end
        ADDR_THRESHOLD: begin
          cfg_slip_threshold <= reg_wdata[15:0];
          cfg_lock_threshold <= reg_wdata[31:16];
        end
        ADDR_POWER_EPOCHS: begin
          cfg_power_epochs <= reg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // a request written in the cycle that the dump takes the previous one stands for the next dump
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wave_request <= 1'b0;
    end else if (write & (byte_addr == ADDR_WAVE_REQUEST) & reg_wdata[0]) begin
      cfg_wave_request <= 1'b1;
    end else if (wave_request_taken) begin
      cfg_wave_request <= 1'b0;
    end
  end

  // loop-state staging
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging0 <= '0;
      staging1 <= '0;
      staging2 <= '0;
    end else if (write) begin
      if (byte_addr == ADDR_LS_WORD0) begin
        staging0 <= reg_wdata;
      end
      if (byte_addr == ADDR_LS_WORD1) begin
        staging1 <= reg_wdata;
      end
      if (byte_addr == ADDR_LS_WORD2) begin
        staging2 <= reg_wdata[15:0];
      end
    end
  end

  assign commit_data = {staging2, staging1, staging0};

  // capture and commit requests
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_req <= 1'b0;
      capture_channel <= '0;
      commit_req <= 1'b0;
      commit_channel <= '0;
    end else begin
      capture_req <= write & (byte_addr == ADDR_LS_CAPTURE);
      commit_req <= write & (byte_addr == ADDR_LS_COMMIT);
      if (write & (byte_addr == ADDR_LS_CAPTURE)) begin
        capture_channel <= reg_wdata[4:0];
      end
      if (write & (byte_addr == ADDR_LS_COMMIT)) begin
        commit_channel <= reg_wdata[4:0];
      end
    end
  end

endmodule
