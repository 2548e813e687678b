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
  input  logic                  mreq_full,
  output logic                  mreq_take,
  output logic                  merge_done_valid,
  output logic [TXN_W-1:0]      merge_done_entry,
  output logic [SLOT_W-1:0]     read_slot,
  input  logic                  read_slot_queued,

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
  output logic [3:0]            job_space,
  output logic                  job_pop,
  output logic                  snoop_job_done,   // a snoop's read job leaves the queue
  output logic [3:0]            job_slot_wait,
  output logic                  vread_done_valid,
  output logic [TXN_W-1:0]      vread_done_txn,

  // WRITE-BACK BUFFER CAPTURE
  input  logic                  buf_free,
  output logic                  cap_alloc,
  output logic                  cap_kind,
  output logic [TXN_W-1:0]      cap_txn,
  output logic [SNP_ID_W-1:0]   cap_snoop_id,
  output logic [2:0]            cap_seq,
  output logic [1:0]            cap_valid,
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

  // Beat kinds in the write pipeline
  localparam logic [1:0] KIND_FILL = 2'd0;       // fill beat from the fabric
  localparam logic [1:0] KIND_FULL = 2'd1;       // merge of a beat whose strobes are all set
  localparam logic [1:0] KIND_RMW = 2'd2;        // merge over the line's own bytes

  // MERGE BEAT SOURCE
  logic                m_valid_q;
  logic [TXN_W-1:0]    m_entry_q;
  logic [SLOT_W-1:0]   m_slot_q;
  logic [27:0]         m_payload_q;
  logic [1:0]          m_left_q;                 // beats still to enter F0
  logic                m_full_q;
  logic                m_empty_q;                // nothing left to write
  logic                m_read;                   // the beat needs the line's own bytes
  logic                m_beat;
  logic                m_last;                   // this beat ends the merge
  logic                inject;
  logic [1:0]          mreq_beats;

  // WRITE PIPELINE
  logic                f0_valid;
  logic [1:0]          f0_kind;
  logic [TXN_W-1:0]    f0_txn;
  logic                f0_beat;
  logic [SLOT_W-1:0]   f0_slot;
  logic                f0_merge;
  logic                f1_valid_q;
  logic [1:0]          f1_kind_q;
  logic [TXN_W-1:0]    f1_txn_q;
  logic                f1_beat_q;
  logic [SLOT_W-1:0]   f1_slot_q;
  logic                f1_merge_q;
  logic                f1_pseudo_q;
  logic                f1_last_q;
  logic                f2_last_q;
  logic [27:0]         f1_payload_q;
  logic [255:0]        f1_data_q;
  logic                f2_valid_q;
  logic [1:0]          f2_kind_q;
  logic [TXN_W-1:0]    f2_txn_q;
  logic                f2_beat_q;
  logic [SLOT_W-1:0]   f2_slot_q;
  logic                f2_merge_q;
  logic                f2_has_q;
  logic [BEAT_W-1:0]   f2_beat_slot_q;
  logic [255:0]        f2_data_q;
  logic [31:0]         f2_strobe_q;
  logic [27:0]         f1_payload;
  logic [BEAT_W-1:0]   f1_beat_slot;
  logic                f1_has;
  logic                f1_read;
  logic [255:0]        f1_line;

  // READ JOBS
  localparam int JOBS = 8;

  logic                job_valid_q [JOBS];
  logic                job_kind_q [JOBS];
  logic [SLOT_W-1:0]   job_slot_q [JOBS];
  logic [TXN_W-1:0]    job_txn_q [JOBS];
  logic [SNP_ID_W-1:0] job_id_q [JOBS];
  logic                job_partial_q [JOBS];
  logic [2:0]          job_seq_q [JOBS];
  logic [3:0]          job_count_q;
  logic                head_alloc_q;             // head job has its buffer
  logic [1:0]          head_read_q;              // halves of the head job read
  logic [1:0]          half_issue;
  logic                bvc_issue;
  logic [1:0]          cap_valid_q;
  logic                cap_partial_q;
  logic                cap_last_q;
  logic [TXN_W-1:0]    cap_txn_q;
  logic                cap_kind_q;

  // ARRAY PORTS
  logic                pair_ce [2];
  logic                pair_we [2];
  logic [SLOT_W-1:0]   pair_addr [2];
  logic [255:0]        pair_wdata;
  logic [255:0]        pair_rdata [2];
  logic                bv_ce;
  logic                bv_we;
  logic [SLOT_W-1:0]   bv_addr;
  logic [63:0]         bv_wdata;
  logic [63:0]         bv_rdata;
  logic [1:0]          pair_busy;                // written from F2 in this cycle
  logic                bv_busy;

  // Bytes of the beat where the strobe is set, the rest from the line.
  function automatic logic [255:0] byte_merge(input logic [31:0] mask, input logic [255:0] beat,
                                               input logic [255:0] line);
    logic [255:0] result;

    for (int b = 0; b < 32; b++) begin
      result[b*8 +: 8] = mask[b] ? beat[b*8 +: 8] : line[b*8 +: 8];
    end
    return result;
  endfunction

  // MERGE BEATS
  // A merge goes through the fill pipeline as one or two beats, in cycles
  // without a fill. A beat whose strobes are all set is written without
  // reading the line first.
  assign pair_busy[0] = f2_valid_q && !f2_beat_q;
  assign pair_busy[1] = f2_valid_q && f2_beat_q;
  assign bv_busy = f2_valid_q && f2_kind_q != KIND_RMW;
  // A merge with no beat left to write still sends beat 0 through, as a
  // rewrite of its own bytes without a beat, so that every merge ends at F2.
  assign m_beat = !m_left_q[0];
  assign m_last = m_left_q != 2'b11;
  assign m_read = !m_full_q || m_empty_q;
  assign inject = m_valid_q && !fill_valid && (!m_read || !pair_busy[m_beat]);
  assign mreq_take = mreq_valid && (!m_valid_q || (inject && m_last));
  assign mreq_beats = mreq_mask & mreq_payload[13:12];

  logic gclk_merge_beats;

  clock_gate u_cg_merge_beats (
    .clk         (clk),
    .enable      (inject | mreq_take | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_merge_beats)
  );

  always_ff @(posedge gclk_merge_beats) begin
    if (rst) begin
      m_valid_q <= 1'b0;
      m_left_q <= '0;
    end else begin
      if (inject) begin
        m_left_q[m_beat] <= 1'b0;
        if (m_last) begin
          m_valid_q <= 1'b0;
        end
      end
      if (mreq_take) begin
        m_valid_q <= 1'b1;
        m_left_q <= mreq_beats == 2'b00 ? 2'b01 : mreq_beats;
        m_empty_q <= mreq_beats == 2'b00;
      end
    end
    if (mreq_take) begin
      m_entry_q <= mreq_entry;
      m_slot_q <= mreq_slot;
      m_payload_q <= mreq_payload;
      m_full_q <= mreq_full;
    end
  end


  // F0
  assign f0_valid = fill_valid || inject;
  assign f0_kind = fill_valid ? KIND_FILL : (m_read ? KIND_RMW : KIND_FULL);
  assign f0_txn = fill_valid ? fill_txn : m_entry_q;
  assign f0_beat = fill_valid ? fill_beat : m_beat;
  assign f0_slot = fill_valid ? fill_slot : m_slot_q;
  assign f0_merge = fill_valid ? fill_merge : !m_empty_q;

  // F1: PAYLOAD, BEAT AND LINE
  assign f1_payload = f1_pseudo_q ? f1_payload_q : fill_payload;
  assign f1_beat_slot = f1_beat_q ? f1_payload[11:6] : f1_payload[5:0];
  assign f1_has = f1_payload[12 + f1_beat_q];
  assign f1_read = f1_valid_q && f1_merge_q && f1_has;
  assign f1_line = f1_kind_q == KIND_RMW ? pair_rdata[f1_beat_q] : f1_data_q;
  assign strobe_slot = f1_beat_slot;

  // The fields of F1 and F2 are written only with a new beat, and F1 takes
  // the fill data only from a fill, because merges do not use it.
  logic gclk_f1;
  logic gclk_f1_data;
  logic gclk_f2;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= f0_valid;
      f2_valid_q <= f1_valid_q;
    end
  end

  clock_gate u_cg_f1 (
    .clk         (clk),
    .enable      (f0_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_f1)
  );

  clock_gate u_cg_f1_data (
    .clk         (clk),
    .enable      (fill_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_f1_data)
  );

  clock_gate u_cg_f2 (
    .clk         (clk),
    .enable      (f1_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_f2)
  );

  always_ff @(posedge gclk_f1) begin
    f1_kind_q <= f0_kind;
    f1_txn_q <= f0_txn;
    f1_beat_q <= f0_beat;
    f1_slot_q <= f0_slot;
    f1_merge_q <= f0_merge;
    f1_pseudo_q <= !fill_valid;
    f1_last_q <= m_last;
    f1_payload_q <= m_payload_q;
  end

  always_ff @(posedge gclk_f1_data) begin
    f1_data_q <= fill_data;
  end

  always_ff @(posedge gclk_f2) begin
    f2_kind_q <= f1_kind_q;
    f2_last_q <= f1_last_q && f1_pseudo_q;
    f2_txn_q <= f1_txn_q;
    f2_beat_q <= f1_beat_q;
    f2_slot_q <= f1_slot_q;
    f2_merge_q <= f1_merge_q;
    f2_has_q <= f1_has;
    f2_beat_slot_q <= f1_beat_slot;
    f2_data_q <= f1_line;
    f2_strobe_q <= f1_read ? strobe : 32'd0;
  end

  // F2: WRITE
  assign fill_done_valid = f2_valid_q && f2_kind_q == KIND_FILL;
  assign fill_done_entry = f2_txn_q;
  assign fill_done_beat = f2_beat_q;
  assign fill_done_merged = f2_merge_q || !f2_has_q;
  assign merge_done_valid = f2_valid_q && f2_kind_q != KIND_FILL && f2_last_q;
  assign merge_done_entry = f2_txn_q;

  // BEAT BUFFER READ
  assign bb_re = f1_read;
  assign bb_raddr = f1_beat_slot;

  // BEAT SLOT RELEASE
  always_comb begin
    beat_release = '0;
    beat_release_count = '0;
    if (f2_valid_q && f2_merge_q && f2_has_q) begin
      beat_release[f2_beat_slot_q] = 1'b1;
      beat_release_count = 2'd1;
    end
  end

  // READ JOBS
  // Each half of a line is read when its pair of macros is free, so reads
  // fit between the writes of a stream of fills.
  logic [1:0] pair_taken;                        // read by a merge beat in F0

  always_comb begin
    pair_taken = '0;
    if (inject && m_read) begin
      pair_taken[m_beat] = 1'b1;
    end
  end

  logic job_start;
  logic read_hold;

  // A snoop may have met a merge of its line that is still queued or in this
  // pipeline, and must send the merged bytes.
  assign read_slot = job_slot_q[0];
  assign read_hold = read_slot_queued || (m_valid_q && m_slot_q == job_slot_q[0])
                     || (f1_valid_q && f1_kind_q != KIND_FILL && f1_slot_q == job_slot_q[0])
                     || (f2_valid_q && f2_kind_q != KIND_FILL && f2_slot_q == job_slot_q[0]);
  assign job_start = job_valid_q[0] && !head_alloc_q && buf_free;

  always_comb begin
    half_issue = '0;
    if (job_valid_q[0] && (head_alloc_q || job_start) && !read_hold) begin
      half_issue[0] = !head_read_q[0] && !pair_busy[0] && !pair_taken[0]
                      && !(job_partial_q[0] && (bv_busy || bvc_valid));
      half_issue[1] = !head_read_q[1] && !pair_busy[1] && !pair_taken[1];
    end
  end

  assign job_pop = job_valid_q[0] && (head_read_q | half_issue) == 2'b11;
  assign snoop_job_done = job_pop && job_kind_q[0] == JOB_SNOOP;
  assign bvc_issue = bvc_valid && !bv_busy;

  // ARRAY PORTS
  assign pair_wdata = byte_merge(f2_strobe_q, bb_rdata, f2_data_q);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_ce[p] = 1'b0;
      pair_we[p] = 1'b0;
      pair_addr[p] = job_slot_q[0];
      if (pair_busy[p]) begin
        pair_ce[p] = 1'b1;
        pair_we[p] = 1'b1;
        pair_addr[p] = f2_slot_q;
      end else if (pair_taken[p]) begin
        pair_ce[p] = 1'b1;
        pair_addr[p] = m_slot_q;
      end else if (half_issue[p]) begin
        pair_ce[p] = 1'b1;
      end
    end

    bv_ce = 1'b0;
    bv_we = 1'b0;
    bv_addr = job_slot_q[0];
    bv_wdata = '1;
    if (f2_valid_q && f2_kind_q != KIND_RMW) begin
      bv_ce = 1'b1;
      bv_we = 1'b1;
      bv_addr = f2_slot_q;
    end else if (bvc_issue) begin
      bv_ce = 1'b1;
      bv_we = 1'b1;
      bv_addr = bvc_slot;
      bv_wdata = '0;
    end else if (half_issue[0] && job_partial_q[0]) begin
      bv_ce = 1'b1;
    end
  end

  assign bvc_done = bvc_issue;

  // DATA MACROS
  // D0 and D2 hold beat 0 of each line (bytes 0-15 and 16-31), D1 and D3
  // beat 1 (bytes 32-47 and 48-63).
  sram_256x128 u_d0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (pair_ce[0]),
    .we          (pair_we[0]),
    .addr        (pair_addr[0]),
    .wdata       (pair_wdata[127:0]),
    .rdata       (pair_rdata[0][127:0]),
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
    .scan_en     (scan_en),
    .ce          (pair_ce[1]),
    .we          (pair_we[1]),
    .addr        (pair_addr[1]),
    .wdata       (pair_wdata[127:0]),
    .rdata       (pair_rdata[1][127:0]),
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
    .scan_en     (scan_en),
    .ce          (pair_ce[0]),
    .we          (pair_we[0]),
    .addr        (pair_addr[0]),
    .wdata       (pair_wdata[255:128]),
    .rdata       (pair_rdata[0][255:128]),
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
    .scan_en     (scan_en),
    .ce          (pair_ce[1]),
    .we          (pair_we[1]),
    .addr        (pair_addr[1]),
    .wdata       (pair_wdata[255:128]),
    .rdata       (pair_rdata[1][255:128]),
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
    .scan_en     (scan_en),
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
  logic [3:0] job_tail;
  logic       gclk_jobs;

  assign job_tail = job_count_q - {3'd0, job_pop};

  clock_gate u_cg_jobs (
    .clk         (clk),
    .enable      (job_push | job_pop | rst),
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
      job_count_q <= job_tail + {3'd0, job_push};
      for (int j = 0; j < JOBS; j++) begin
        if (job_pop && j < JOBS - 1) begin
          job_valid_q[j] <= job_valid_q[j+1];
          job_kind_q[j] <= job_kind_q[j+1];
          job_slot_q[j] <= job_slot_q[j+1];
          job_txn_q[j] <= job_txn_q[j+1];
          job_id_q[j] <= job_id_q[j+1];
          job_partial_q[j] <= job_partial_q[j+1];
          job_seq_q[j] <= job_seq_q[j+1];
        end
        if (job_pop && j == JOBS - 1) begin
          job_valid_q[j] <= 1'b0;
        end
        if (job_push && job_tail == 4'(j)) begin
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

  assign job_space = 4'(JOBS) - job_count_q;

  // SLOT WAIT
  // Pops still needed after this cycle until no queued job reads the slot on
  // job_slot. A job pushed now is the last one queued.
  logic [3:0] slot_last;

  always_comb begin
    slot_last = '0;
    for (int j = 0; j < JOBS; j++) begin
      if (job_valid_q[j] && job_slot_q[j] == job_slot) begin
        slot_last = 4'(j + 1);
      end
    end
    if (job_push) begin
      slot_last = job_count_q + 4'd1;
    end
  end

  assign job_slot_wait = slot_last - {3'd0, job_pop && slot_last != 4'd0};

  // HEAD JOB
  always_ff @(posedge clk) begin
    if (rst || job_pop) begin
      head_alloc_q <= 1'b0;
      head_read_q <= '0;
    end else begin
      if (job_start) begin
        head_alloc_q <= 1'b1;
      end
      head_read_q <= head_read_q | half_issue;
    end
  end

  // CAPTURE INTO THE WRITE-BACK BUFFER
  logic gclk_capture;

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (half_issue != 2'b00 | cap_valid_q != 2'b00 | job_pop | cap_last_q | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    if (rst) begin
      cap_valid_q <= '0;
    end else begin
      cap_valid_q <= half_issue;
    end
    if (half_issue[0]) begin
      cap_partial_q <= job_partial_q[0];
    end
    cap_last_q <= job_pop;
    cap_txn_q <= job_txn_q[0];
    cap_kind_q <= job_kind_q[0];
  end

  assign cap_alloc = job_start;
  assign cap_kind = job_kind_q[0];
  assign cap_txn = job_txn_q[0];
  assign cap_snoop_id = job_id_q[0];
  assign cap_seq = job_seq_q[0];
  assign cap_valid = cap_valid_q;
  assign cap_data = {pair_rdata[1], pair_rdata[0]};
  assign cap_be = cap_partial_q ? bv_rdata : '1;
  assign vread_done_valid = cap_last_q && cap_kind_q == JOB_VICTIM;
  assign vread_done_txn = cap_txn_q;

  assign busy = f0_valid || f1_valid_q || f2_valid_q || job_count_q != 4'd0 || cap_valid_q != 2'b00
                || mreq_valid || m_valid_q || bvc_valid;

endmodule
