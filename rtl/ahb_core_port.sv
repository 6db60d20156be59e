// =============================================================================
// ahb_core_port.sv : Core side of the register request crossing
// =============================================================================

module ahb_core_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        hclk_in_reset,

  // From the hclk domain
  input  logic        request,
  input  logic [11:0] request_addr,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Register file
  output logic        csr_req_valid,
  output logic [11:0] csr_req_addr,
  output logic        csr_req_write,
  output logic [2:0]  csr_req_size,
  output logic [31:0] csr_req_wdata,
  input  logic        csr_rsp_valid,
  input  logic [31:0] csr_rsp_rdata,
  input  logic        csr_rsp_error
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   request_synced;
  logic   start;
  logic   abandoned;

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request raised while hclk is going into reset is dropped whole
  assign start = (state == IDLE) & request_synced & ~hclk_in_reset;

  // A request cut short by hresetn still completes in the core but is not
  // acknowledged, so the slave never takes its response for a later transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      acknowledge   <= 1'b0;
      csr_req_valid <= 1'b0;
      abandoned     <= 1'b0;
    end else begin
      csr_req_valid <= start;
      abandoned     <= (state != IDLE) & (abandoned | hclk_in_reset);
      case (state)
        IDLE: begin
          if (start) begin
            state <= BUSY;
          end
        end

        BUSY: begin
          if (csr_rsp_valid & (abandoned | hclk_in_reset)) begin
            state <= IDLE;
          end else if (csr_rsp_valid) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end

        default: begin
          if (~request_synced | hclk_in_reset) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields are stable while the request level is high
  always_ff @(posedge clk) begin
    if (start) begin
      csr_req_addr  <= request_addr;
      csr_req_write <= request_write;
      csr_req_size  <= request_size;
      csr_req_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == BUSY) & csr_rsp_valid) begin
      response_rdata <= csr_rsp_rdata;
      response_error <= csr_rsp_error;
    end
  end

endmodule
