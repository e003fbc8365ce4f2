// Forward store: column j of the forward pass at address j of four 256x128
// SRAMs, seven 16-bit scores a macro. Cells of one macro finish a column one
// cycle apart, so each field waits in short stages that load on the compute
// strobe of the cell two places up until the macro's top cell is done. The
// backward pass runs the band mirrored, which reverses the skew, and the same
// kind of stages deliver each field to its scorer lane at that lane's strobe.
// Stages that load on the same strobe share one clock gate.
module ccs_forward_store #(
  parameter int BAND_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  start,
  input  logic                  backward,
  input  logic [8:0]            template_length,
  input  logic signed [15:0]    score [BAND_WIDTH],
  input  logic [BAND_WIDTH-1:0] prefetch_strobe,
  input  logic [BAND_WIDTH-1:0] compute_strobe,
  output logic signed [15:0]    fetch_score [BAND_WIDTH]
);

  localparam int CELLS = 7;
  localparam int MACROS = (BAND_WIDTH + CELLS - 1) / CELLS;

  if (MACROS > 4) begin : g_too_wide
    $error("the forward store holds at most 28 cells in its four macros");
  end

  // Strobes that load a write stage (cells 2 and up of a macro) or a read
  // stage (the lanes below the top two of a macro)
  function automatic bit stage_strobe(int k);
    for (int macro = 0; macro < MACROS; macro++) begin
      int base;
      int fields;
      int top_lane;
      base = CELLS * macro;
      fields = (BAND_WIDTH - base < CELLS) ? BAND_WIDTH - base : CELLS;
      top_lane = BAND_WIDTH - base - fields;
      if (k >= base + 2 && k <= base + fields - 1) begin
        return 1'b1;
      end
      if (k >= top_lane && k <= top_lane + fields - 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Stage clocks, one gate a strobe
  logic [BAND_WIDTH-1:0] stage_clk;

  for (genvar k = 0; k < BAND_WIDTH; k++) begin : g_stage_gate
    if (stage_strobe(k)) begin : g_gate
      ccs_clock_gate u_gate (
        .clk       (clk),
        .enable    (compute_strobe[k]),
        .test_mode (test_mode),
        .gated_clk (stage_clk[k])
      );
    end else begin : g_none
      assign stage_clk[k] = 1'b0;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam int BASE = CELLS * macro;
    localparam int FIELDS = (BAND_WIDTH - BASE < CELLS) ? BAND_WIDTH - BASE : CELLS;
    localparam int TOP_LANE = BAND_WIDTH - BASE - FIELDS;

    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [127:0] write_data;
    logic [127:0] read_data;
    logic [8:0]   write_column;
    logic [9:0]   read_column;
    logic         write_turn;
    logic         read_turn;
    logic         port_clk;

    // Port control
    assign write_turn = ~backward & compute_strobe[BASE+FIELDS-1];
    assign read_turn = backward & (prefetch_strobe[TOP_LANE] | prefetch_strobe[TOP_LANE+1]);

    always_ff @(posedge clk) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      if (!start && write_turn) begin
        sram_enable <= write_column < template_length;
        sram_write <= 1'b1;
      end else if (!start && read_turn) begin
        sram_enable <= ~read_column[9];
      end
    end

    ccs_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (start | write_turn | read_turn),
      .test_mode (test_mode),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (start) begin
        write_column <= 9'd0;
        read_column <= {1'b0, template_length} - 10'd1;
      end else if (write_turn) begin
        sram_address <= write_column[7:0];
        write_column <= write_column + 9'd1;
      end else begin
        sram_address <= read_column[7:0];
        if (prefetch_strobe[TOP_LANE+1]) begin
          read_column <= read_column - 10'd1;
        end
      end
    end

    // Field stages
    for (genvar d = 0; d < FIELDS; d++) begin : g_field
      localparam int STAGES = (FIELDS - 1 - d) / 2;
      localparam int LANE = BAND_WIDTH - 1 - BASE - d;

      logic [15:0] field_read;

      assign field_read = read_data[16*d +: 16];

      if (STAGES == 0) begin : g_direct
        assign write_data[16*d +: 16] = score[BASE+d];
        assign fetch_score[LANE] = field_read;
      end else begin : g_staged
        logic [15:0] write_stage [STAGES+1];
        logic [15:0] read_stage [STAGES+2];

        assign write_stage[0] = score[BASE+d];
        assign read_stage[STAGES+1] = field_read;

        for (genvar s = 1; s <= STAGES; s++) begin : g_stage
          always_ff @(posedge stage_clk[BASE+d+2*s]) begin
            write_stage[s] <= write_stage[s-1];
          end

          always_ff @(posedge stage_clk[LANE-2*s]) begin
            read_stage[s] <= read_stage[s+1];
          end
        end

        assign write_data[16*d +: 16] = write_stage[STAGES];
        assign fetch_score[LANE] = read_stage[1];
      end
    end

    assign write_data[127:16*FIELDS] = '0;

    ccs_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end

endmodule
