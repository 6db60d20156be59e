// =============================================================================
// desc_queue.sv : per-destination descriptor rings and SRAM port
// =============================================================================

module desc_queue #(
  parameter int DESTINATIONS = 40
) (
  input  logic                    clk,
  input  logic                    rst,

  // Intake
  input  logic [5:0]              intake_destination,
  output logic                    intake_room,
  input  logic                    write_valid,
  input  logic [127:0]            write_data,

  // Cursors
  input  logic                    load_valid,
  input  logic [5:0]              load_destination,
  input  logic [DESTINATIONS-1:0] release_entry,
  output logic [DESTINATIONS-1:0] backlogged,

  // Descriptor SRAM
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [7:0]              sram_address,
  output logic [127:0]            sram_write_data
);

  logic [1:0]              head  [DESTINATIONS];
  logic [2:0]              count [DESTINATIONS];
  logic [63:0]             room;
  logic [1:0]              write_head;
  logic [2:0]              write_count;
  logic [1:0]              load_head;
  logic [DESTINATIONS-1:0] push;

  // ---------------------------------------------------------------------------
  // Ring state
  // ---------------------------------------------------------------------------

  for (genvar ring = 0; ring < DESTINATIONS; ring++) begin : g_ring
    assign push[ring]       = write_valid & (intake_destination == 6'(ring));
    assign backlogged[ring] = count[ring] != 3'd0;
    assign room[ring]       = !count[ring][2];

    always_ff @(posedge clk) begin
      if (rst) begin
        head[ring]  <= 2'd0;
        count[ring] <= 3'd0;
      end else begin
        head[ring]  <= head[ring] + 2'(release_entry[ring]);
        count[ring] <= count[ring] + 3'(push[ring]) - 3'(release_entry[ring]);
      end
    end
  end

  for (genvar ring = DESTINATIONS; ring < 64; ring++) begin : g_absent
    assign room[ring] = 1'b0;
  end

  assign intake_room = room[intake_destination];

  // ---------------------------------------------------------------------------
  // Ring selects
  // ---------------------------------------------------------------------------

  always_comb begin
    write_head  = 2'd0;
    write_count = 3'd0;
    load_head   = 2'd0;
    for (int ring = 0; ring < DESTINATIONS; ring++) begin
      write_head  = write_head  | ({2{intake_destination == 6'(ring)}} & head[ring]);
      write_count = write_count | ({3{intake_destination == 6'(ring)}} & count[ring]);
      load_head   = load_head   | ({2{load_destination == 6'(ring)}} & head[ring]);
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port register
  // ---------------------------------------------------------------------------

  // A load is never requested in the same cycle as a write, because intake
  // holds off while the cursors reserve the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= write_valid | load_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_write      <= write_valid;
    sram_write_data <= write_data;
    if (load_valid) begin
      sram_address <= {load_destination, load_head};
    end else begin
      sram_address <= {intake_destination, write_head + write_count[1:0]};
    end
  end

endmodule
