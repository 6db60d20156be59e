// =============================================================================
// ahb_master.sv : AHB-Lite master with response checks
// =============================================================================

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_scoreboard::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // The master drives 40% into the cycle, inside the 50% input budget.
  localparam real DRIVE_NS = 0.4 * HCLK_PERIOD_NS;

  typedef struct {
    int          number;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    real         start_time;
  } request_t;

  typedef struct {
    ahb_result_t     result;
    logic [31:0] data;
    int          wait_cycles;
  } response_t;

  request_t  requests [$];
  response_t responses [int];
  request_t  address_phase;
  request_t  data_phase;
  bit        address_busy   = 0;
  bit        data_busy      = 0;
  bit        error_first    = 0;
  int        wait_cycles    = 0;
  int        next_number    = 0;
  int        reset_cycles   = 0;
  int        transfers      = 0;
  int        error_replies  = 0;

  assign hready = hreadyout;

  initial begin
    hsel      = 1'b0;
    haddr     = 12'h000;
    htrans    = IDLE;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hburst    = 3'd0;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
    hwdata    = 32'h0;
  end

  // ---------------------------------------------------------------------------
  // Bus engine
  // ---------------------------------------------------------------------------

  always @(posedge hclk) begin
    response_t done;

    if (!hresetn) begin
      reset_cycles++;
      if (data_busy) begin
        done.result      = AHB_DROPPED;
        done.data        = 32'h0;
        done.wait_cycles = wait_cycles;
        responses[data_phase.number] = done;
      end
      if (address_busy) begin
        done.result      = AHB_DROPPED;
        done.data        = 32'h0;
        done.wait_cycles = 0;
        responses[address_phase.number] = done;
      end
      data_busy    = 0;
      address_busy = 0;
      error_first  = 0;
      if (reset_cycles > HOST_SETTLE_CYCLES && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        error($sformatf("AHB slave in reset drives hreadyout %b hresp %b", hreadyout, hresp));
      end
    end else begin
      reset_cycles = 0;

      // Data phase
      if (data_busy) begin
        if (hreadyout) begin
          if (hresp && !error_first) begin
            error($sformatf("AHB ERROR to 0x%03h without its first cycle", data_phase.address));
          end
          done.result      = hresp ? AHB_ERROR : AHB_OKAY;
          done.data        = hrdata;
          done.wait_cycles = wait_cycles;
          responses[data_phase.number] = done;
          data_busy   = 0;
          error_first = 0;
          transfers++;
          if (hresp) begin
            error_replies++;
          end
        end else begin
          wait_cycles++;
          if (hresp) begin
            if (error_first) begin
              error($sformatf("AHB ERROR to 0x%03h holds hreadyout low for two cycles", data_phase.address));
            end
            error_first = 1;
          end else if (error_first) begin
            error($sformatf("AHB ERROR to 0x%03h withdrawn after its first cycle", data_phase.address));
            error_first = 0;
          end
          if (wait_cycles > 2000) begin
            error($sformatf("AHB transfer to 0x%03h never completes", data_phase.address));
            wait_cycles = 0;
          end
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        error($sformatf("AHB slave drives hreadyout %b hresp %b with no transfer", hreadyout, hresp));
      end

      // Address phase taken
      if (address_busy && hreadyout) begin
        data_phase   = address_phase;
        data_busy    = 1;
        address_busy = 0;
        wait_cycles  = 0;
        error_first  = 0;
      end
    end

    #(DRIVE_NS);

    if (hresetn && !address_busy && requests.size() > 0) begin
      address_phase = requests.pop_front();
      address_busy  = 1;
    end
    hsel   = 1'b1;
    htrans = address_busy ? NONSEQ : IDLE;
    if (address_busy) begin
      haddr  = address_phase.address;
      hwrite = address_phase.write;
      hsize  = address_phase.size;
    end
    if (hresetn && data_busy && data_phase.write) begin
      hwdata = data_phase.data;
    end else if (hresetn) begin
      hwdata = $urandom;
    end
  end

  // The write data register clears as soon as hresetn falls, as in a master
  // with asynchronous reset flops. A slave must not take hwdata after its
  // data phase, since a write cut by hresetn would then carry these zeros.
  always @(negedge hresetn) begin
    hwdata = 32'h0;
  end

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  // Byte and halfword writes carry random data on the lanes they leave alone
  function automatic logic [31:0] lane_data(logic [11:0] address, logic [2:0] size, logic [31:0] value);
    logic [31:0] data;
    data = $urandom;
    case (size)
      3'd0:    data[8*address[1:0] +: 8]    = value[7:0];
      3'd1:    data[16*address[1] +: 16]    = value[15:0];
      default: data                         = value;
    endcase
    return data;
  endfunction

  function automatic int queue_transfer(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] value);
    request_t request;
    request.number     = next_number;
    request.write      = write;
    request.address    = address;
    request.size       = size;
    request.data       = write ? lane_data(address, size, value) : 32'h0;
    request.start_time = $realtime;
    next_number++;
    requests.push_back(request);
    return request.number;
  endfunction

  task automatic wait_response(input int number, output ahb_result_t result, output logic [31:0] data);
    while (!responses.exists(number)) begin
      @(posedge hclk);
    end
    result = responses[number].result;
    data   = responses[number].data;
    responses.delete(number);
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] value, output ahb_result_t result, output logic [31:0] data);
    int number;
    number = queue_transfer(write, address, size, value);
    wait_response(number, result, data);
  endtask

  // Register access that must answer OKAY
  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    ahb_result_t     result;
    logic [31:0] data;
    real         start;
    start = $realtime;
    transfer(1'b1, address, size, value, result, data);
    if (result != AHB_OKAY) begin
      error($sformatf("AHB write of 0x%08h to 0x%03h answered %s", value, address, result.name()));
    end else if (address < 12'h400) begin
      calendar_written(address, size, lane_data_value(address, size, value), start);
    end
  endtask

  function automatic logic [31:0] lane_data_value(logic [11:0] address, logic [2:0] size, logic [31:0] value);
    logic [31:0] data;
    data = 32'h0;
    case (size)
      3'd0:    data[8*address[1:0] +: 8]    = value[7:0];
      3'd1:    data[16*address[1] +: 16]    = value[15:0];
      default: data                         = value;
    endcase
    return data;
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_result_t result;
    transfer(1'b0, address, size, 32'h0, result, data);
    if (result != AHB_OKAY) begin
      error($sformatf("AHB read of 0x%03h answered %s", address, result.name()));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      error($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input string why);
    ahb_result_t     result;
    logic [31:0] data;
    transfer(write, address, 3'd2, 32'h0, result, data);
    if (result != AHB_ERROR) begin
      error($sformatf("AHB %s of 0x%03h answered %s, expected ERROR (%s)", write ? "write" : "read", address,
                      result.name(), why));
    end
  endtask

  task automatic expect_error_sized(input logic write, input logic [11:0] address, input logic [2:0] size,
                                    input string why);
    ahb_result_t result;
    logic [31:0] data;
    transfer(write, address, size, 32'h0, result, data);
    if (result != AHB_ERROR) begin
      error($sformatf("AHB access of size %0d to 0x%03h answered %s, expected ERROR (%s)", size, address,
                      result.name(), why));
    end
  endtask

  task automatic wait_idle();
    while (requests.size() > 0 || address_busy || data_busy) begin
      @(posedge hclk);
    end
  endtask

endmodule
