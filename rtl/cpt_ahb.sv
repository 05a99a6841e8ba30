module cpt_ahb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request_valid,
  output logic [9:0]  request_addr,
  output logic        request_write,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ERROR
  } state_t;

  state_t state;
  logic   address_phase;

  // nonsequential and sequential transfers, idle and busy get a zero-wait okay
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign request_valid = (state == BUSY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request_addr <= '0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            request_addr <= ahb_haddr[11:2];
            request_write <= ahb_hwrite;
            ahb_hreadyout <= 1'b0;
            if (ahb_hsize != SIZE_WORD) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= BUSY;
            end
          end
        end

        BUSY: begin
          if (response_done) begin
            if (response_error) begin
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= response_rdata;
              state <= IDLE;
            end
          end
        end

        // ERROR, second cycle of the response
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
