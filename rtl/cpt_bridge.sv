module cpt_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        fabric_valid,
  input  logic [9:0]  fabric_addr,
  input  logic        fabric_write,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reg_access,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request;
  logic [9:0]  payload_addr;
  logic        payload_write;
  logic [31:0] payload_wdata;
  logic [2:0]  fabric_settle;
  logic        fabric_settled;
  logic        acknowledge_seen;
  logic        alive_seen;
  logic        start;
  logic        finish;
  logic        abandon;

  logic        acknowledge;
  logic        core_alive;
  logic        active;
  logic        request_seen;
  logic        refuse;
  logic        capture;
  logic [31:0] response_rdata;
  logic        response_error;

  // fabric half

  cpt_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  cpt_sync #(
    .WIDTH (1)
  ) u_alive_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (core_alive),
    .q     (alive_seen)
  );

  // the synchronizers read their reset value until they have been clocked through
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_settle <= '0;
    end else begin
      fabric_settle <= {fabric_settle[1:0], 1'b1};
    end
  end

  assign fabric_settled = fabric_settle[2];

  // A new request waits for the core half to finish the previous one, also one left by a fabric reset. Only the
  // core half ends a raised request, because a short core reset can end before this side sees it. A transfer refused
  // here needs no acknowledge, so that a core clock stopped in reset cannot hold the bus.
  assign start = fabric_valid & !request & fabric_settled & alive_seen & !acknowledge_seen;
  assign finish = request & acknowledge_seen;
  assign abandon = fabric_valid & fabric_settled & !alive_seen & !request;

  assign fabric_done = finish | abandon;
  assign fabric_error = !finish | response_error;
  assign fabric_rdata = response_rdata;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (fabric_done) begin
      request <= 1'b0;
    end
  end

  // the fabric reset leaves the payload alone, so the core half never sees it change under a request
  always_ff @(posedge clk_fabric) begin
    if (start) begin
      payload_addr <= fabric_addr;
      payload_write <= fabric_write;
      payload_wdata <= fabric_wdata;
    end
  end

  // core half

  // The answering side has no reset, so that it runs on through a core reset: it refuses a request that reaches it
  // while the core is in reset, and an acknowledge given before the reset stands until the fabric half drops its
  // request. It sees the reset through a synchronizer (active), so that a refusal never races the reset's edge.
  cpt_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  cpt_sync #(
    .WIDTH (1)
  ) u_active_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (active)
  );

  assign refuse = !active & request_seen & !acknowledge;
  assign capture = active & core_alive & request_seen & !acknowledge & !reg_access;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_access <= 1'b0;
    end else begin
      reg_access <= capture;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_access | refuse) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      reg_addr <= payload_addr;
      reg_write <= payload_write;
      reg_wdata <= payload_wdata;
    end
  end

  // no reset, so that a core reset cannot change the response while the fabric half takes it
  always_ff @(posedge clk_core) begin
    if (reg_access) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end else if (refuse) begin
      response_error <= 1'b1;
    end
  end

endmodule
