// =============================================================================
// ahb_slave.sv : AHB-Lite register slave of the hclk domain
// =============================================================================

module ahb_slave
  import txseg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        released,
  input  logic        core_in_reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Crossing to clk_core
  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HOLD,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   selected;
  logic   mapped;
  logic   supported;
  logic   refused;
  logic [1:0] early;

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // NONSEQ or SEQ with the bus ready; IDLE and BUSY get a zero-wait OKAY
  assign selected  = hsel & hready & htrans[1];
  assign mapped    = haddr <= ADDR_MESSAGES_COMPLETED;
  assign supported = hsize <= 3'd2;

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------

  // A master shares hresetn and leaves reset before this slave's synchronized
  // reset falls, so a NONSEQ seen in reset comes after the pin rose. It is held
  // in its data phase until the reset ends instead of being answered at once,
  // and early covers the two cycles before released shows the pin high.
  always_ff @(posedge clk) begin
    early <= {early[0], reset & selected};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      hresp   <= 1'b0;
      if (selected) begin
        hreadyout <= 1'b0;
        state     <= DATA;
      end else if ((~released & (early == 2'b00)) | (state != DATA)) begin
        hreadyout <= 1'b1;
        state     <= IDLE;
      end
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (selected) begin
            hreadyout <= 1'b0;
            if (core_in_reset | ~mapped | ~supported) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= DATA;
            end
          end else begin
            hreadyout <= 1'b1;
          end
        end

        // hwdata is valid in the first data phase cycle
        DATA, HOLD: begin
          if (core_in_reset | refused) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (~acknowledge_synced) begin
            request <= 1'b1;
            state   <= WAIT;
          end else begin
            state <= HOLD;
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            request <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end else if (acknowledge_synced) begin
            request <= 1'b0;
            if (response_error) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              state     <= IDLE;
            end
          end
        end

        // Second cycle of the two-cycle ERROR response
        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request and response data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (selected & (state == IDLE)) begin
      refused       <= ~mapped | ~supported;
      request_addr  <= haddr;
      request_write <= hwrite;
      request_size  <= hsize;
    end
    if (state == DATA) begin
      request_wdata <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & acknowledge_synced) begin
      hrdata <= response_rdata;
    end
  end

endmodule
