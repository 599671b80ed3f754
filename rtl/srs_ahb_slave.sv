module srs_ahb_slave (
  input  logic        clk,
  input  logic        reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // register bridge
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:2] bridge_address,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ready,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT,
    STATE_REQUEST,
    STATE_ERROR,
    STATE_ERROR_LAST
  } state_t;

  state_t state;

  // address phase
  logic transfer;
  logic [11:0] address_phase_address;
  logic address_phase_write;
  logic [2:0] address_phase_size;
  logic accepting;

  assign transfer = hsel && hready && htrans[1];
  assign accepting = state == STATE_IDLE || state == STATE_ERROR_LAST;

  // taken in reset as well and not reset, because the master can start a
  // transfer in the first cycle after rst_fabric_n rises, two edges before the
  // synchronized reset falls
  always_ff @(posedge clk) begin
    if (transfer) begin
      address_phase_address <= haddr;
      address_phase_write <= hwrite;
      address_phase_size <= hsize;
    end
  end

  // a transfer is taken in reset only when the reset was already in force at
  // the edge before, so the one on the bus as rst_fabric_n falls is ignored
  logic reset_seen;
  logic reset_transfer;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  assign reset_transfer = transfer && reset_seen;

  // transfers taken at the last two edges in reset
  // two, because a metastable first stage of the reset synchronizer can put
  // off the release by one edge
  logic [1:0] reset_transfers;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_transfers <= {reset_transfers[0], reset_transfer};
    end else begin
      reset_transfers <= '0;
    end
  end

  // transfer checks
  logic transfer_legal;

  assign transfer_legal = address_phase_size == 3'd2 && address_phase_address[1:0] == 2'd0;

  // held for the bridge, not reset
  // loaded only as the request rises, because until the line half has seen an
  // abandoned request fall it can still take these for that access
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && bridge_ready) begin
      bridge_write <= address_phase_write;
      bridge_address <= address_phase_address[11:2];
      bridge_wdata <= hwdata;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (reset) begin
      // a transfer taken while the reset is being released waits for decode,
      // one taken before the reset is abandoned
      if (reset_transfer || reset_transfers != 2'b00) begin
        state <= STATE_DECODE;
        hreadyout <= 1'b0;
      end else begin
        state <= STATE_IDLE;
        hreadyout <= 1'b1;
      end
      hresp <= 1'b0;
      hrdata <= '0;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR_LAST: begin
          hresp <= 1'b0;
          if (transfer) begin
            state <= STATE_DECODE;
            hreadyout <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
          end
        end

        STATE_DECODE: begin
          if (transfer_legal) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end
        end

        STATE_WAIT: begin
          if (bridge_done) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (bridge_ready) begin
            state <= STATE_REQUEST;
            bridge_request <= 1'b1;
          end
        end

        STATE_REQUEST: begin
          if (bridge_done) begin
            bridge_request <= 1'b0;
            if (bridge_error) begin
              state <= STATE_ERROR;
              hresp <= 1'b1;
            end else begin
              state <= STATE_IDLE;
              hreadyout <= 1'b1;
              if (!bridge_write) begin
                hrdata <= bridge_rdata;
              end
            end
          end
        end

        STATE_ERROR: begin
          state <= STATE_ERROR_LAST;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // unused AHB inputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_inputs = {hburst, hprot, htrans[0]};

  assert property (@(posedge clk) disable iff (reset)
    !accepting |-> !hreadyout)
    else $error("hreadyout high in the middle of a transfer");

endmodule
