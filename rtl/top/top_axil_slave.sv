// AXI4-Lite slave on cfg_clk: one access at a time, decode and register link requests.
module top_axil_slave (
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic [15:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        local_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] local_rdata,
  output logic [4:0]  link_request_toggle,       // camera 0..3, merge
  input  logic [4:0]  link_response_toggle,      // core domain
  input  logic [31:0] link_response_data [5]     // core domain
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam logic [3:0] LAST_LINK_REGION = 4'd5;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_HANDSHAKE,
    READ_HANDSHAKE,
    DISPATCH,
    LINK_WAIT,
    RESPOND
  } state_type;

  state_type   state;
  logic [15:2] address;
  logic [3:0]  region;
  logic [4:0]  link_decode;
  logic [4:0]  link_select;
  logic [31:0] link_data;
  logic [4:0]  response_seen;
  logic [4:0]  response_event;
  logic        link_done;
  logic [1:0]  response;

  assign region = address[15:12];
  assign access_address = address[11:2];
  assign local_valid = (state == DISPATCH) & (region == 4'd0);
  assign response_event = link_response_toggle ^ response_seen;
  assign link_done = |(response_event & link_select);

  // LINK DECODE
  always_comb begin
    link_data = '0;
    for (int index = 0; index < 5; index++) begin
      link_decode[index] = (region == 4'(index + 1));
      link_data = link_data | (link_response_data[index] & {32{link_select[index]}});
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;

  // ADDRESS AND DATA CAPTURE
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      address <= '0;
      access_wdata <= '0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        address <= s_axil_awaddr;
      end else if (s_axil_arvalid & s_axil_arready) begin
        address <= s_axil_araddr;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        access_wdata <= s_axil_wdata;
      end
    end
  end

  // ACCESS SEQUENCE
  // Ready is raised only after a request has been seen, so a write and a
  // read presented together never both complete a handshake; the write goes
  // first and the read waits with arvalid high.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      response <= RESPONSE_OKAY;
      link_select <= '0;
      link_request_toggle <= '0;
      response_seen <= '0;
    end else begin
      response_seen <= link_response_toggle;
      case (state)
        IDLE: begin
          if (s_axil_awvalid | s_axil_wvalid) begin
            state <= WRITE_HANDSHAKE;
            access_write <= 1'b1;
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end else if (s_axil_arvalid) begin
            state <= READ_HANDSHAKE;
            access_write <= 1'b0;
            s_axil_arready <= 1'b1;
          end
        end

        WRITE_HANDSHAKE: begin
          if (s_axil_awvalid) begin
            s_axil_awready <= 1'b0;
          end
          if (s_axil_wvalid) begin
            s_axil_wready <= 1'b0;
          end
          if ((~s_axil_awready | s_axil_awvalid) & (~s_axil_wready | s_axil_wvalid)) begin
            state <= DISPATCH;
          end
        end

        READ_HANDSHAKE: begin
          if (s_axil_arvalid) begin
            s_axil_arready <= 1'b0;
            state <= DISPATCH;
          end
        end

        DISPATCH: begin
          if (region == 4'd0) begin
            state <= RESPOND;
            response <= RESPONSE_OKAY;
            s_axil_rdata <= access_write ? '0 : local_rdata;
            s_axil_bvalid <= access_write;
            s_axil_rvalid <= ~access_write;
          end else if (region <= LAST_LINK_REGION) begin
            state <= LINK_WAIT;
            link_select <= link_decode;
            link_request_toggle <= link_request_toggle ^ link_decode;
          end else begin
            state <= RESPOND;
            response <= RESPONSE_DECERR;
            s_axil_rdata <= '0;
            s_axil_bvalid <= access_write;
            s_axil_rvalid <= ~access_write;
          end
        end

        LINK_WAIT: begin
          if (link_done) begin
            state <= RESPOND;
            response <= RESPONSE_OKAY;
            s_axil_rdata <= access_write ? '0 : link_data;
            s_axil_bvalid <= access_write;
            s_axil_rvalid <= ~access_write;
          end
        end

        RESPOND: begin
          if (s_axil_bvalid & s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axil_rvalid & s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
