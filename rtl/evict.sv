// Three-line write-back buffer that stages victim, drain and snoop data for the data-out channel.
module evict
  import ioca_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // CAPTURE FROM THE ARRAYS
  output logic                     buf_free,
  input  logic                     cap_alloc,
  input  logic [1:0]               cap_valid,
  input  logic                     cap_kind,
  input  logic [TXN_W-1:0]         cap_txn,
  input  logic [SNP_ID_W-1:0]      cap_snoop_id,
  input  logic [2:0]               cap_seq,
  input  logic [511:0]             cap_data,
  input  logic [63:0]              cap_be,

  // WRITE-BACK REQUESTS ALREADY SENT
  input  logic [TRACKER_DEPTH-1:0] vic_req_sent,

  // SNOOP ON A BUFFERED VICTIM
  input  logic                     attach_valid,
  input  logic [TXN_W-1:0]         attach_txn,
  input  logic [SNP_ID_W-1:0]      attach_id,
  input  logic [2:0]               attach_seq,
  output logic                     attach_ok,

  // RESPONSES WITH DATA THAT HAVE LEFT
  input  logic [2:0]               data_sent,

  // DATA OUT
  output logic                     dout_valid,
  output logic [255:0]             dout_data,
  output logic [31:0]              dout_be,
  output logic [5:0]               dout_id,
  output logic                     dout_snp,
  output logic                     dout_beat,
  input  logic                     dout_taken,

  output logic                     empty
);

  localparam int IDX_W = $clog2(TRACKER_DEPTH);

  localparam int BUFS = 3;

  // BUFFER STATE
  logic                busy_q [BUFS];
  logic                wb_q [BUFS];                 // write-back beats still to send
  logic [1:0]          wb_sent_q [BUFS];
  logic [TXN_W-1:0]    txn_q [BUFS];
  logic                snp_q [BUFS];                // snoop beats still to send
  logic [1:0]          snp_sent_q [BUFS];
  logic [SNP_ID_W-1:0] snp_id_q [BUFS];
  logic [2:0]          snp_seq_q [BUFS];
  logic                snp_go_q [BUFS];             // the snoop's response has left
  logic                sent_now [BUFS];
  logic [511:0]        data_q [BUFS];
  logic [63:0]         be_q [BUFS];
  logic [1:0]          have_q [BUFS];               // halves captured
  logic [1:0]          cap_buf_q;

  logic [1:0]          alloc_buf;
  logic [BUFS-1:0]     attach_hit;
  logic [BUFS-1:0]     can_send;
  logic [1:0]          send_buf;
  logic                send_snoop;
  logic                send_beat;

  // ALLOCATION
  always_comb begin
    buf_free = 1'b0;
    alloc_buf = '0;
    for (int b = BUFS - 1; b >= 0; b--) begin
      if (!busy_q[b]) begin
        buf_free = 1'b1;
        alloc_buf = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_alloc) begin
      cap_buf_q <= alloc_buf;
    end
  end

  // ATTACH
  // A buffered victim whose beats have not all left is sent once more for the
  // snoop, with the snoop's ID.
  always_comb begin
    for (int b = 0; b < BUFS; b++) begin
      attach_hit[b] = busy_q[b] && wb_q[b] && !snp_q[b] && txn_q[b] == attach_txn;
    end
  end

  assign attach_ok = attach_valid && |attach_hit;

  // A snoop's beats follow its response. The responses with data still queued
  // are numbered from data_sent up to attach_seq, the number the next one will
  // take, and a response outside that range has left. A distance from
  // data_sent alone is not enough because a queued read can reach its buffer
  // after more than four later responses have gone.
  always_comb begin
    for (int b = 0; b < BUFS; b++) begin
      sent_now[b] = snp_go_q[b] || 3'(snp_seq_q[b] - data_sent) >= 3'(attach_seq - data_sent);
    end
  end

  // SEND CHOICE
  // Snoop beats go before write-back beats of the same buffer, and a
  // write-back waits for its request to have left. A beat leaves as soon as
  // its own half of the line is in.
  logic [BUFS-1:0] snp_ok;
  logic [BUFS-1:0] wb_ok;

  always_comb begin
    for (int b = 0; b < BUFS; b++) begin
      snp_ok[b] = snp_q[b] && sent_now[b] && have_q[b][snp_sent_q[b][0]];
      wb_ok[b] = wb_q[b] && vic_req_sent[txn_q[b][IDX_W-1:0]] && have_q[b][wb_sent_q[b][0]];
      can_send[b] = busy_q[b] && (snp_ok[b] || wb_ok[b]);
    end
    send_buf = '0;
    for (int b = BUFS - 1; b >= 0; b--) begin
      if (can_send[b]) begin
        send_buf = 2'(b);
      end
    end
    send_snoop = snp_ok[send_buf];
    send_beat = send_snoop ? snp_sent_q[send_buf][0] : wb_sent_q[send_buf][0];
  end

  assign dout_valid = |can_send;
  assign dout_data = send_beat ? data_q[send_buf][511:256] : data_q[send_buf][255:0];
  assign dout_be = send_snoop ? (send_beat ? be_q[send_buf][63:32] : be_q[send_buf][31:0]) : '1;
  assign dout_id = send_snoop ? snp_id_q[send_buf] : txn_q[send_buf];
  assign dout_snp = send_snoop;
  assign dout_beat = send_beat;

  // BUFFERS
  // The control fields of all three buffers share one gate.
  logic [BUFS-1:0] control_enable;
  logic            gclk_control;

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (|control_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_control)
  );

  for (genvar g = 0; g < BUFS; g++) begin : g_buffer
    logic [1:0]   capture;
    logic         gclk_low;
    logic         gclk_high;
    logic [255:0] low_r;
    logic [255:0] high_r;
    logic [63:0]  be_r;

    assign capture = cap_valid & {2{cap_buf_q == 2'(g)}};

    clock_gate u_cg_low (
      .clk         (clk),
      .enable      (capture[0] | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_low)
    );

    clock_gate u_cg_high (
      .clk         (clk),
      .enable      (capture[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_high)
    );

    always_ff @(posedge gclk_low) begin
      low_r <= cap_data[255:0];
      be_r <= cap_be;
    end

    always_ff @(posedge gclk_high) begin
      high_r <= cap_data[511:256];
    end

    assign data_q[g] = {high_r, low_r};
    assign be_q[g] = be_r;

    assign control_enable[g] = (snp_q[g] && sent_now[g] && !snp_go_q[g]) || (cap_alloc && alloc_buf == 2'(g))
                               || capture != 2'b00 || (attach_ok && attach_hit[g]) || (dout_taken && send_buf == 2'(g));

    always_ff @(posedge gclk_control) begin
      if (rst) begin
        busy_q[g] <= 1'b0;
        have_q[g] <= '0;
        wb_q[g] <= 1'b0;
        snp_q[g] <= 1'b0;
        wb_sent_q[g] <= '0;
        snp_sent_q[g] <= '0;
        txn_q[g] <= '0;
        snp_id_q[g] <= '0;
        snp_seq_q[g] <= '0;
        snp_go_q[g] <= 1'b0;
      end else begin
        if (snp_q[g] && sent_now[g]) begin
          snp_go_q[g] <= 1'b1;
        end
        if (cap_alloc && alloc_buf == 2'(g)) begin
          busy_q[g] <= 1'b1;
          have_q[g] <= '0;
          wb_q[g] <= cap_kind == JOB_VICTIM;
          snp_q[g] <= cap_kind == JOB_SNOOP;
          wb_sent_q[g] <= '0;
          snp_sent_q[g] <= '0;
          txn_q[g] <= cap_txn;
          snp_id_q[g] <= cap_snoop_id;
          snp_seq_q[g] <= cap_seq;
          snp_go_q[g] <= 1'b0;
        end
        if (capture != 2'b00) begin
          have_q[g] <= have_q[g] | capture;
        end
        if (attach_ok && attach_hit[g]) begin
          snp_q[g] <= 1'b1;
          snp_sent_q[g] <= '0;
          snp_id_q[g] <= attach_id;
          snp_seq_q[g] <= attach_seq;
          snp_go_q[g] <= 1'b0;
        end
        if (dout_taken && send_buf == 2'(g)) begin
          if (send_snoop) begin
            snp_sent_q[g] <= {snp_sent_q[g][0], 1'b1};
            if (snp_sent_q[g][0]) begin
              snp_q[g] <= 1'b0;
              if (!wb_q[g]) begin
                busy_q[g] <= 1'b0;
              end
            end
          end else begin
            wb_sent_q[g] <= {wb_sent_q[g][0], 1'b1};
            if (wb_sent_q[g][0]) begin
              wb_q[g] <= 1'b0;
              if (!snp_q[g] && !(attach_ok && attach_hit[g])) begin
                busy_q[g] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int b = 0; b < BUFS; b++) begin
      if (busy_q[b]) begin
        empty = 1'b0;
      end
    end
  end

endmodule
