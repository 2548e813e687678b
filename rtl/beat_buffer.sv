// Beat buffer of 64 beats of 256 bits in four register files, with its free list.
module beat_buffer
  import ioca_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // FREE LIST
  output logic [BEAT_W-1:0] slot,
  output logic [6:0]        free_count,
  input  logic              slot_take,
  input  logic [BEATS-1:0]  release_mask,
  input  logic [1:0]        release_count,

  // WRITE PORT
  input  logic              we,
  input  logic [BEAT_W-1:0] waddr,
  input  logic [255:0]      wdata,

  // READ PORT
  input  logic              re,
  input  logic [BEAT_W-1:0] raddr,
  output logic [255:0]      rdata,

  // MBIST
  input  logic [3:0]        bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_check,
  input  logic              bist_expect,
  output logic [3:0]        bist_err
);

  // FREE LIST
  // The next slot is picked a cycle ahead and is off the free mask while it
  // waits, so a beat can take a slot every cycle.
  logic [BEATS-1:0] free_q;
  logic             next_valid_q;
  logic [BEAT_W-1:0] next_slot_q;
  logic [6:0]       count_q;
  logic             pick;
  logic [BEAT_W-1:0] pick_slot;
  logic             pick_found;
  logic [BEATS-1:0] available;

  assign available = free_q | release_mask;

  always_comb begin
    pick_found = 1'b0;
    pick_slot = '0;
    for (int b = BEATS - 1; b >= 0; b--) begin
      if (available[b]) begin
        pick_found = 1'b1;
        pick_slot = BEAT_W'(b);
      end
    end
  end

  assign pick = pick_found && (!next_valid_q || slot_take);

  logic gclk_free_list;

  clock_gate u_cg_free_list (
    .clk         (clk),
    .enable      (pick | slot_take | release_count != 2'd0 | (|release_mask) | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_free_list)
  );

  always_ff @(posedge gclk_free_list) begin
    if (rst) begin
      free_q <= '1;
      next_valid_q <= 1'b0;
      next_slot_q <= '0;
      count_q <= 7'(BEATS);
    end else begin
      free_q <= available & ~({{(BEATS-1){1'b0}}, pick} << pick_slot);
      if (pick) begin
        next_valid_q <= 1'b1;
        next_slot_q <= pick_slot;
      end else if (slot_take) begin
        next_valid_q <= 1'b0;
      end
      count_q <= count_q + 7'(release_count) - 7'(slot_take);
    end
  end

  assign slot = next_slot_q;
  assign free_count = count_q;

  // REGISTER FILES
  // BB0 and BB1 hold lanes 0-15 of each beat, BB2 and BB3 lanes 16-31.
  for (genvar g = 0; g < 4; g++) begin : g_file
    sram_rf_64x64 u_file (
      .clk         (clk),
      .scan_en     (scan_en),
      .we          (we),
      .waddr       (waddr),
      .wdata       (wdata[g*64 +: 64]),
      .re          (re),
      .raddr       (raddr),
      .rdata       (rdata[g*64 +: 64]),
      .bist_sel    (bist_sel[g]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_err    (bist_err[g])
    );
  end

endmodule
