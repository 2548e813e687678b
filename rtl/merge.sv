// Line data and byte-valid arrays with fill writes, merges and reads for victims and snoops.
module merge
  import ioca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // FILL BEAT AT F0
  input  logic                  fill_valid,
  input  logic [TXN_W-1:0]      fill_txn,
  input  logic                  fill_beat,
  input  logic [255:0]          fill_data,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic                  fill_merge,
  input  logic [27:0]           fill_payload,
  output logic                  fill_done_valid,
  output logic [TXN_W-1:0]      fill_done_entry,
  output logic                  fill_done_beat,
  output logic                  fill_done_merged,

  // MERGE REQUEST
  input  logic                  mreq_valid,
  input  logic [TXN_W-1:0]      mreq_entry,
  input  logic [SLOT_W-1:0]     mreq_slot,
  input  logic [27:0]           mreq_payload,
  input  logic [1:0]            mreq_mask,
  output logic                  mreq_take,
  output logic                  merge_done_valid,
  output logic [TXN_W-1:0]      merge_done_entry,

  // BYTE-VALID CLEAR
  input  logic                  bvc_valid,
  input  logic [SLOT_W-1:0]     bvc_slot,
  output logic                  bvc_done,

  // READ JOBS
  input  logic                  job_push,
  input  logic                  job_kind,
  input  logic [SLOT_W-1:0]     job_slot,
  input  logic [TXN_W-1:0]      job_txn,
  input  logic [SNP_ID_W-1:0]   job_snoop_id,
  input  logic                  job_partial,
  input  logic [2:0]            job_seq,
  output logic [2:0]            job_space,
  output logic                  vread_done_valid,
  output logic [TXN_W-1:0]      vread_done_txn,

  // WRITE-BACK BUFFER CAPTURE
  input  logic                  buf_free,
  output logic                  cap_alloc,
  output logic                  cap_valid,
  output logic                  cap_kind,
  output logic [TXN_W-1:0]      cap_txn,
  output logic [SNP_ID_W-1:0]   cap_snoop_id,
  output logic [2:0]            cap_seq,
  output logic [511:0]          cap_data,
  output logic [63:0]           cap_be,

  // BEAT BUFFER READ PORT
  output logic                  bb_re,
  output logic [BEAT_W-1:0]     bb_raddr,
  input  logic [255:0]          bb_rdata,

  // STROBE STORE
  output logic [BEAT_W-1:0]     strobe_slot,
  input  logic [31:0]           strobe,
  output logic [BEATS-1:0]      beat_release,
  output logic [1:0]            beat_release_count,

  output logic                  busy,

  // MBIST
  input  logic [4:0]            bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [4:0]            bist_err
);

  // FILL PIPELINE
  logic                f1_valid_q;
  logic [TXN_W-1:0]    f1_txn_q;
  logic                f1_beat_q;
  logic [SLOT_W-1:0]   f1_slot_q;
  logic                f1_merge_q;
  logic [255:0]        f1_data_q;
  logic                f2_valid_q;
  logic [TXN_W-1:0]    f2_txn_q;
  logic                f2_beat_q;
  logic [SLOT_W-1:0]   f2_slot_q;
  logic                f2_merge_q;
  logic                f2_has_q;
  logic [BEAT_W-1:0]   f2_beat_slot_q;
  logic [255:0]        f2_data_q;
  logic [31:0]         f2_strobe_q;
  logic [BEAT_W-1:0]   f1_beat_slot;
  logic                f1_has;
  logic                f1_read;

  // READ-MODIFY-WRITE PIPELINE
  logic                r0_start;
  logic                r1_valid_q;
  logic                r2_valid_q;
  logic [TXN_W-1:0]    r_entry_q;
  logic [SLOT_W-1:0]   r_slot_q;
  logic [BEAT_W-1:0]   r_beat0_q;
  logic [BEAT_W-1:0]   r_beat1_q;
  logic [1:0]          r_use_q;                  // beats this merge writes
  logic [31:0]         s0_q;
  logic [31:0]         s1_q;
  logic [1:0]          mreq_use;

  // READ JOBS
  localparam int JOBS = 6;

  logic                job_valid_q [JOBS];
  logic                job_kind_q [JOBS];
  logic [SLOT_W-1:0]   job_slot_q [JOBS];
  logic [TXN_W-1:0]    job_txn_q [JOBS];
  logic [SNP_ID_W-1:0] job_id_q [JOBS];
  logic                job_partial_q [JOBS];
  logic [2:0]          job_seq_q [JOBS];
  logic [2:0]          job_count_q;
  logic                job_issue;
  logic                cap_valid_q;
  logic                cap_kind_q;
  logic [TXN_W-1:0]    cap_txn_q;
  logic [SNP_ID_W-1:0] cap_id_q;
  logic                cap_partial_q;
  logic [2:0]          cap_seq_q;
  logic                bvc_issue;

  // ARRAY PORTS
  logic                pair0_ce;
  logic                pair0_we;
  logic [SLOT_W-1:0]   pair0_addr;
  logic [255:0]        pair0_wdata;
  logic [255:0]        pair0_rdata;
  logic                pair1_ce;
  logic                pair1_we;
  logic [SLOT_W-1:0]   pair1_addr;
  logic [255:0]        pair1_wdata;
  logic [255:0]        pair1_rdata;
  logic                bv_ce;
  logic                bv_we;
  logic [SLOT_W-1:0]   bv_addr;
  logic [63:0]         bv_wdata;
  logic [63:0]         bv_rdata;

  // Bytes of the beat where the strobe is set, the rest from the line.
  function automatic logic [255:0] byte_merge(input logic [31:0] mask, input logic [255:0] beat,
                                               input logic [255:0] line);
    logic [255:0] result;

    for (int b = 0; b < 32; b++) begin
      result[b*8 +: 8] = mask[b] ? beat[b*8 +: 8] : line[b*8 +: 8];
    end
    return result;
  endfunction

  // F1: PAYLOAD AND BEAT READ
  assign f1_beat_slot = f1_beat_q ? fill_payload[11:6] : fill_payload[5:0];
  assign f1_has = fill_payload[12 + f1_beat_q];
  assign f1_read = f1_valid_q && f1_merge_q && f1_has;

  logic gclk_f1;
  logic gclk_f2;

  clock_gate u_cg_f1 (
    .clk         (clk),
    .enable      (fill_valid | f1_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_f1)
  );

  clock_gate u_cg_f2 (
    .clk         (clk),
    .enable      (f1_valid_q | f2_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_f2)
  );

  always_ff @(posedge gclk_f1) begin
    if (rst) begin
      f1_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= fill_valid;
    end
    f1_txn_q <= fill_txn;
    f1_beat_q <= fill_beat;
    f1_slot_q <= fill_slot;
    f1_merge_q <= fill_merge;
    f1_data_q <= fill_data;
  end

  always_ff @(posedge gclk_f2) begin
    if (rst) begin
      f2_valid_q <= 1'b0;
    end else begin
      f2_valid_q <= f1_valid_q;
    end
    f2_txn_q <= f1_txn_q;
    f2_beat_q <= f1_beat_q;
    f2_slot_q <= f1_slot_q;
    f2_merge_q <= f1_merge_q;
    f2_has_q <= f1_has;
    f2_beat_slot_q <= f1_beat_slot;
    f2_data_q <= f1_data_q;
    f2_strobe_q <= f1_read ? strobe : 32'd0;
  end

  // F2: FILL WRITE
  assign fill_done_valid = f2_valid_q;
  assign fill_done_entry = f2_txn_q;
  assign fill_done_beat = f2_beat_q;
  assign fill_done_merged = f2_merge_q;

  // SLOT ARBITRATION
  // Fills own their slots from F0 on. A read job needs both pairs and the
  // byte-valid macro in one cycle, and a merge starts only where none of its
  // three cycles meets a fill already in flight.
  assign job_issue = job_valid_q[0] && buf_free && !f2_valid_q && !r1_valid_q && !r2_valid_q;
  assign bvc_issue = bvc_valid && !job_issue && !f2_valid_q && !r1_valid_q && !r2_valid_q;
  assign r0_start = mreq_valid && !job_issue && job_count_q == 3'd0 && !r1_valid_q
                    && !fill_valid && !f1_valid_q && !f2_valid_q;
  assign mreq_take = r0_start;
  assign mreq_use = mreq_mask & mreq_payload[13:12];

  // READ-MODIFY-WRITE
  // R0 reads beat 0 of the line and its beat, R1 writes it back merged and
  // reads beat 1, R2 writes beat 1 and the byte-valid mask.
  logic gclk_merge;

  clock_gate u_cg_merge (
    .clk         (clk),
    .enable      (r0_start | r1_valid_q | r2_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_merge)
  );

  always_ff @(posedge gclk_merge) begin
    if (rst) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= r0_start;
      r2_valid_q <= r1_valid_q;
    end
    if (r0_start) begin
      r_entry_q <= mreq_entry;
      r_slot_q <= mreq_slot;
      r_beat0_q <= mreq_payload[5:0];
      r_beat1_q <= mreq_payload[11:6];
      r_use_q <= mreq_use;
      s0_q <= mreq_use[0] ? strobe : 32'd0;
    end
    if (r1_valid_q) begin
      s1_q <= r_use_q[1] ? strobe : 32'd0;
    end
  end

  // STROBE READ
  // A fill in F1 never meets a merge in R0 or R1, so the two share one port.
  always_comb begin
    strobe_slot = mreq_payload[5:0];
    if (f1_valid_q) begin
      strobe_slot = f1_beat_slot;
    end else if (r1_valid_q) begin
      strobe_slot = r_beat1_q;
    end
  end
  assign merge_done_valid = r2_valid_q;
  assign merge_done_entry = r_entry_q;

  // BEAT BUFFER READ
  always_comb begin
    bb_re = 1'b0;
    bb_raddr = f1_beat_slot;
    if (f1_read) begin
      bb_re = 1'b1;
    end else if (r1_valid_q) begin
      bb_re = r_use_q[1];
      bb_raddr = r_beat1_q;
    end else if (r0_start) begin
      bb_re = mreq_use[0];
      bb_raddr = mreq_payload[5:0];
    end
  end

  // BEAT SLOT RELEASE
  always_comb begin
    beat_release = '0;
    beat_release_count = '0;
    if (f2_valid_q && f2_merge_q && f2_has_q) begin
      beat_release[f2_beat_slot_q] = 1'b1;
      beat_release_count = 2'd1;
    end
    if (r2_valid_q && r_use_q[0]) begin
      beat_release[r_beat0_q] = 1'b1;
    end
    if (r2_valid_q && r_use_q[1]) begin
      beat_release[r_beat1_q] = 1'b1;
    end
    if (r2_valid_q) begin
      beat_release_count = 2'(r_use_q[0]) + 2'(r_use_q[1]);
    end
  end

  // ARRAY PORTS
  always_comb begin
    pair0_ce = 1'b0;
    pair0_we = 1'b0;
    pair0_addr = job_slot_q[0];
    pair0_wdata = byte_merge(f2_strobe_q, bb_rdata, f2_data_q);
    pair1_ce = 1'b0;
    pair1_we = 1'b0;
    pair1_addr = job_slot_q[0];
    pair1_wdata = byte_merge(f2_strobe_q, bb_rdata, f2_data_q);
    bv_ce = 1'b0;
    bv_we = 1'b0;
    bv_addr = job_slot_q[0];
    bv_wdata = '1;

    if (f2_valid_q) begin
      bv_ce = 1'b1;
      bv_we = 1'b1;
      bv_addr = f2_slot_q;
      if (f2_beat_q) begin
        pair1_ce = 1'b1;
        pair1_we = 1'b1;
        pair1_addr = f2_slot_q;
      end else begin
        pair0_ce = 1'b1;
        pair0_we = 1'b1;
        pair0_addr = f2_slot_q;
      end
    end

    if (r1_valid_q) begin
      pair0_ce = 1'b1;
      pair0_we = 1'b1;
      pair0_addr = r_slot_q;
      pair0_wdata = byte_merge(s0_q, bb_rdata, pair0_rdata);
      pair1_ce = 1'b1;
      pair1_addr = r_slot_q;
      bv_ce = 1'b1;
      bv_addr = r_slot_q;
    end

    if (r2_valid_q) begin
      pair1_ce = 1'b1;
      pair1_we = 1'b1;
      pair1_addr = r_slot_q;
      pair1_wdata = byte_merge(s1_q, bb_rdata, pair1_rdata);
      bv_ce = 1'b1;
      bv_we = 1'b1;
      bv_addr = r_slot_q;
      bv_wdata = bv_rdata | {s1_q, s0_q};
    end

    if (job_issue) begin
      pair0_ce = 1'b1;
      pair1_ce = 1'b1;
      bv_ce = 1'b1;
    end

    if (bvc_issue) begin
      bv_ce = 1'b1;
      bv_we = 1'b1;
      bv_addr = bvc_slot;
      bv_wdata = '0;
    end

    if (r0_start) begin
      pair0_ce = 1'b1;
      pair0_addr = mreq_slot;
    end
  end

  assign bvc_done = bvc_issue;

  // DATA MACROS
  // D0 and D2 hold beat 0 of each line (bytes 0-15 and 16-31), D1 and D3
  // beat 1 (bytes 32-47 and 48-63).
  sram_256x128 u_d0 (
    .clk         (clk),
    .ce          (pair0_ce),
    .we          (pair0_we),
    .addr        (pair0_addr),
    .wdata       (pair0_wdata[127:0]),
    .rdata       (pair0_rdata[127:0]),
    .bist_sel    (bist_sel[0]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[0])
  );

  sram_256x128 u_d1 (
    .clk         (clk),
    .ce          (pair1_ce),
    .we          (pair1_we),
    .addr        (pair1_addr),
    .wdata       (pair1_wdata[127:0]),
    .rdata       (pair1_rdata[127:0]),
    .bist_sel    (bist_sel[1]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[1])
  );

  sram_256x128 u_d2 (
    .clk         (clk),
    .ce          (pair0_ce),
    .we          (pair0_we),
    .addr        (pair0_addr),
    .wdata       (pair0_wdata[255:128]),
    .rdata       (pair0_rdata[255:128]),
    .bist_sel    (bist_sel[2]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[2])
  );

  sram_256x128 u_d3 (
    .clk         (clk),
    .ce          (pair1_ce),
    .we          (pair1_we),
    .addr        (pair1_addr),
    .wdata       (pair1_wdata[255:128]),
    .rdata       (pair1_rdata[255:128]),
    .bist_sel    (bist_sel[3]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[3])
  );

  sram_256x64 u_byte_valid (
    .clk         (clk),
    .ce          (bv_ce),
    .we          (bv_we),
    .addr        (bv_addr),
    .wdata       (bv_wdata),
    .rdata       (bv_rdata),
    .bist_sel    (bist_sel[4]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_err    (bist_err[4])
  );

  // READ JOB QUEUE
  logic [2:0] job_tail;
  logic       gclk_jobs;

  assign job_tail = job_count_q - {2'd0, job_issue};

  clock_gate u_cg_jobs (
    .clk         (clk),
    .enable      (job_push | job_issue | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_jobs)
  );

  always_ff @(posedge gclk_jobs) begin
    if (rst) begin
      job_count_q <= '0;
      for (int j = 0; j < JOBS; j++) begin
        job_valid_q[j] <= 1'b0;
      end
    end else begin
      job_count_q <= job_tail + {2'd0, job_push};
      for (int j = 0; j < JOBS; j++) begin
        if (job_issue && j < JOBS - 1) begin
          job_valid_q[j] <= job_valid_q[j+1];
          job_kind_q[j] <= job_kind_q[j+1];
          job_slot_q[j] <= job_slot_q[j+1];
          job_txn_q[j] <= job_txn_q[j+1];
          job_id_q[j] <= job_id_q[j+1];
          job_partial_q[j] <= job_partial_q[j+1];
          job_seq_q[j] <= job_seq_q[j+1];
        end
        if (job_issue && j == JOBS - 1) begin
          job_valid_q[j] <= 1'b0;
        end
        if (job_push && job_tail == 3'(j)) begin
          job_valid_q[j] <= 1'b1;
          job_kind_q[j] <= job_kind;
          job_slot_q[j] <= job_slot;
          job_txn_q[j] <= job_txn;
          job_id_q[j] <= job_snoop_id;
          job_partial_q[j] <= job_partial;
          job_seq_q[j] <= job_seq;
        end
      end
    end
  end

  assign job_space = 3'(JOBS) - job_count_q;

  // CAPTURE INTO THE WRITE-BACK BUFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= job_issue;
    end
    if (job_issue) begin
      cap_kind_q <= job_kind_q[0];
      cap_txn_q <= job_txn_q[0];
      cap_id_q <= job_id_q[0];
      cap_partial_q <= job_partial_q[0];
      cap_seq_q <= job_seq_q[0];
    end
  end

  assign cap_alloc = job_issue;
  assign cap_valid = cap_valid_q;
  assign cap_kind = cap_kind_q;
  assign cap_txn = cap_txn_q;
  assign cap_snoop_id = cap_id_q;
  assign cap_seq = cap_seq_q;
  assign cap_data = {pair1_rdata, pair0_rdata};
  assign cap_be = cap_partial_q ? bv_rdata : '1;
  assign vread_done_valid = cap_valid_q && cap_kind_q == JOB_VICTIM;
  assign vread_done_txn = cap_txn_q;

  assign busy = f1_valid_q || f2_valid_q || r1_valid_q || r2_valid_q || job_count_q != 3'd0
                || cap_valid_q || mreq_valid || bvc_valid;

endmodule
