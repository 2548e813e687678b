// Fabric link handshake, credit counters and the registered fabric channels.
module fabric_link
  import ioca_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear_done,

  // FABRIC PORTS
  output logic                  fab_req_valid,
  output logic [2:0]            fab_req_opcode,
  output logic [LINE_W-1:0]     fab_req_addr,
  output logic [TXN_W-1:0]      fab_req_txn,
  input  logic                  fab_req_credit,
  output logic                  fab_rsp_out_valid,
  output logic [2:0]            fab_rsp_out_opcode,
  output logic [SNP_ID_W-1:0]   fab_rsp_out_id,
  input  logic                  fab_rsp_out_credit,
  output logic                  fab_dat_out_valid,
  output logic [255:0]          fab_dat_out_data,
  output logic [31:0]           fab_dat_out_be,
  output logic [5:0]            fab_dat_out_id,
  output logic                  fab_dat_out_snp,
  output logic                  fab_dat_out_beat,
  input  logic                  fab_dat_out_credit,
  output logic                  fab_snp_credit,
  input  logic                  fab_rsp_in_valid,
  input  logic [1:0]            fab_rsp_in_opcode,
  input  logic [TXN_W-1:0]      fab_rsp_in_txn,
  output logic                  fab_rsp_in_credit,
  input  logic                  fab_dat_in_valid,
  input  logic [255:0]          fab_dat_in_data,
  input  logic [TXN_W-1:0]      fab_dat_in_txn,
  input  logic                  fab_dat_in_beat,
  output logic                  fab_dat_in_credit,
  output logic                  fab_link_up,
  input  logic                  fab_link_ack,

  // LINK STATE
  output logic                  link_ok,

  // REQUEST
  input  logic                  req_valid,
  input  logic [2:0]            req_opcode,
  input  logic [LINE_W-1:0]     req_addr,
  input  logic [TXN_W-1:0]      req_txn,
  output logic                  req_ready,

  // RESPONSE OUT
  input  logic                  snp_rsp_valid,
  input  logic [2:0]            snp_rsp_opcode,
  input  logic [SNP_ID_W-1:0]   snp_rsp_id,
  output logic                  snp_rsp_taken,
  input  logic [1:0]            snp_credit_returns,
  input  logic                  ack_valid,
  input  logic [TXN_W-1:0]      ack_txn,
  output logic                  ack_taken,

  // DATA OUT
  input  logic                  dout_valid,
  input  logic [255:0]          dout_data,
  input  logic [31:0]           dout_be,
  input  logic [5:0]            dout_id,
  input  logic                  dout_snp,
  input  logic                  dout_beat,
  output logic                  dout_taken,

  // INBOUND MESSAGES
  output logic                  rsp_in_valid,
  output logic [1:0]            rsp_in_opcode,
  output logic [TXN_W-1:0]      rsp_in_txn,
  output logic                  dat_in_valid,
  output logic [255:0]          dat_in_data,
  output logic [TXN_W-1:0]      dat_in_txn,
  output logic                  dat_in_beat,

  output logic                  busy,
  output logic                  quiet
);

  // INPUT STAGE
  logic                  ack_q;
  logic                  req_credit_q;
  logic                  rsp_credit_q;
  logic                  dat_credit_q;
  logic                  rsp_in_valid_q;
  logic [1:0]            rsp_in_opcode_q;
  logic [TXN_W-1:0]      rsp_in_txn_q;
  logic                  dat_in_valid_q;
  logic [255:0]          dat_in_data_q;
  logic [TXN_W-1:0]      dat_in_txn_q;
  logic                  dat_in_beat_q;

  // LINK AND CREDITS
  logic                  link_up_q;
  logic                  link_ok_q;
  logic [CREDIT_W-1:0]   req_credits_q;
  logic [CREDIT_W-1:0]   rsp_credits_q;
  logic [CREDIT_W-1:0]   dat_credits_q;
  logic [3:0]            snp_return_q;
  logic [3:0]            snp_owed;               // snoop credits not yet pulsed, this cycle's returns included
  logic [3:0]            rsp_return_q;
  logic [3:0]            dat_return_q;

  // OUTPUT REGISTERS
  logic                  req_valid_q;
  logic [2:0]            req_opcode_q;
  logic [LINE_W-1:0]     req_addr_q;
  logic [TXN_W-1:0]      req_txn_q;
  logic                  rsp_valid_q;
  logic [2:0]            rsp_opcode_q;
  logic [SNP_ID_W-1:0]   rsp_id_q;
  logic                  dat_valid_q;
  logic [255:0]          dat_data_q;
  logic [31:0]           dat_be_q;
  logic [5:0]            dat_id_q;
  logic                  dat_snp_q;
  logic                  dat_beat_q;
  logic                  snp_credit_q;
  logic                  rsp_in_credit_q;
  logic                  dat_in_credit_q;

  logic                  req_send;
  logic                  rsp_send;
  logic                  dat_send;

  // INPUT STAGE
  // These registers run on the free clock, so the first message after an idle
  // stretch is caught while the core clock wakes up. The home may send from
  // the first cycle in which both link signals are high, so the capture looks
  // at the acknowledge pin itself.
  logic link_in;

  assign link_in = link_up_q && fab_link_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
      req_credit_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      dat_credit_q <= 1'b0;
      rsp_in_valid_q <= 1'b0;
      dat_in_valid_q <= 1'b0;
    end else begin
      ack_q <= fab_link_ack;
      req_credit_q <= fab_req_credit && link_in;
      rsp_credit_q <= fab_rsp_out_credit && link_in;
      dat_credit_q <= fab_dat_out_credit && link_in;
      rsp_in_valid_q <= fab_rsp_in_valid && link_in;
      dat_in_valid_q <= fab_dat_in_valid && link_in;
    end
    rsp_in_opcode_q <= fab_rsp_in_opcode;
    rsp_in_txn_q <= fab_rsp_in_txn;
  end

  logic gclk_dat_in;

  clock_gate u_cg_dat_in (
    .clk         (clk),
    .enable      (fab_dat_in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_dat_in)
  );

  always_ff @(posedge gclk_dat_in) begin
    dat_in_data_q <= fab_dat_in_data;
    dat_in_txn_q <= fab_dat_in_txn;
    dat_in_beat_q <= fab_dat_in_beat;
  end

  assign rsp_in_valid = rsp_in_valid_q;
  assign rsp_in_opcode = rsp_in_opcode_q;
  assign rsp_in_txn = rsp_in_txn_q;
  assign dat_in_valid = dat_in_valid_q;
  assign dat_in_data = dat_in_data_q;
  assign dat_in_txn = dat_in_txn_q;
  assign dat_in_beat = dat_in_beat_q;

  // LINK HANDSHAKE
  // The link comes up once the tag RAM is clear and the home has dropped the
  // agent (ack low), and takes part once the home acknowledges.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      link_ok_q <= 1'b0;
    end else begin
      if (clear_done && !ack_q) begin
        link_up_q <= 1'b1;
      end
      link_ok_q <= link_in;
    end
  end

  assign link_ok = link_ok_q;
  assign fab_link_up = link_up_q && !rst;

  // OUTBOUND CREDITS
  assign req_ready = req_credits_q != '0;
  assign req_send = req_valid && req_ready;
  assign rsp_send = (snp_rsp_valid || ack_valid) && rsp_credits_q != '0;
  assign snp_rsp_taken = rsp_send && snp_rsp_valid;
  assign ack_taken = rsp_send && !snp_rsp_valid;
  assign dat_send = dout_valid && dat_credits_q != '0;
  assign dout_taken = dat_send;

  logic credits_enable;
  logic gclk_credits;

  assign credits_enable = req_credit_q | rsp_credit_q | dat_credit_q | req_send | rsp_send | dat_send | !link_ok_q;

  clock_gate u_cg_credits (
    .clk         (clk_core),
    .enable      (credits_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_credits)
  );

  always_ff @(posedge gclk_credits) begin
    if (rst || !link_ok_q) begin
      req_credits_q <= '0;
      rsp_credits_q <= '0;
      dat_credits_q <= '0;
    end else begin
      req_credits_q <= req_credits_q + CREDIT_W'(req_credit_q) - CREDIT_W'(req_send);
      rsp_credits_q <= rsp_credits_q + CREDIT_W'(rsp_credit_q) - CREDIT_W'(rsp_send);
      dat_credits_q <= dat_credits_q + CREDIT_W'(dat_credit_q) - CREDIT_W'(dat_send);
    end
  end

  // INBOUND CREDIT RETURNS
  // Every advertised credit is returned once the link takes part, and then one
  // for each message consumed. Fills and responses are consumed as they land,
  // a snoop once its response has left and its read job, if it has one, has
  // left the job queue (the snoop queues count these). A consumed message
  // returns its credit at once and the counts hold only the credits still
  // owed; two snoops may end in one cycle, and the second credit follows.
  logic ack_seen_q;
  logic link_start;

  assign snp_owed = snp_return_q + 4'(snp_credit_returns);

  assign link_start = link_ok_q && !ack_seen_q;

  logic returns_enable;
  logic gclk_returns;

  assign returns_enable = link_ok_q ? !ack_seen_q | snp_credit_returns != '0 | rsp_in_valid_q | dat_in_valid_q
                                      | snp_return_q != '0 | rsp_return_q != '0 | dat_return_q != '0
                                      | snp_credit_q | rsp_in_credit_q | dat_in_credit_q
                                    : ack_seen_q;

  clock_gate u_cg_returns (
    .clk         (clk_core),
    .enable      (returns_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_returns)
  );

  always_ff @(posedge gclk_returns) begin
    if (rst || !link_ok_q) begin
      ack_seen_q <= 1'b0;
      snp_return_q <= '0;
      rsp_return_q <= '0;
      dat_return_q <= '0;
      snp_credit_q <= 1'b0;
      rsp_in_credit_q <= 1'b0;
      dat_in_credit_q <= 1'b0;
    end else begin
      ack_seen_q <= 1'b1;
      snp_credit_q <= snp_owed != '0;
      rsp_in_credit_q <= rsp_in_valid_q || rsp_return_q != '0;
      dat_in_credit_q <= dat_in_valid_q || dat_return_q != '0;
      if (link_start) begin
        snp_return_q <= 4'(SNP_CREDITS);
        rsp_return_q <= 4'(RSP_IN_CREDITS);
        dat_return_q <= 4'(DAT_IN_CREDITS);
      end else begin
        snp_return_q <= snp_owed - 4'(snp_owed != '0);
        rsp_return_q <= rsp_return_q - 4'(!rsp_in_valid_q && rsp_return_q != '0);
        dat_return_q <= dat_return_q - 4'(!dat_in_valid_q && dat_return_q != '0);
      end
    end
  end

  assign fab_snp_credit = snp_credit_q && !rst;
  assign fab_rsp_in_credit = rsp_in_credit_q && !rst;
  assign fab_dat_in_credit = dat_in_credit_q && !rst;

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      dat_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_send;
      rsp_valid_q <= rsp_send;
      dat_valid_q <= dat_send;
    end
  end

  // Opcode and ID fields are reset, so no control output is unknown after reset.
  logic gclk_req_out;
  logic gclk_rsp_out;

  clock_gate u_cg_req_out (
    .clk         (clk_core),
    .enable      (req_send | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_req_out)
  );

  clock_gate u_cg_rsp_out (
    .clk         (clk_core),
    .enable      (rsp_send | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_rsp_out)
  );

  always_ff @(posedge gclk_req_out) begin
    req_addr_q <= req_addr;
    if (rst) begin
      req_opcode_q <= '0;
      req_txn_q <= '0;
    end else begin
      req_opcode_q <= req_opcode;
      req_txn_q <= req_txn;
    end
  end

  always_ff @(posedge gclk_rsp_out) begin
    if (rst) begin
      rsp_opcode_q <= '0;
      rsp_id_q <= '0;
    end else begin
      rsp_opcode_q <= snp_rsp_valid ? snp_rsp_opcode : RSP_COMP_ACK;
      rsp_id_q <= snp_rsp_valid ? snp_rsp_id : ack_txn;
    end
  end

  logic gclk_dat_out;

  clock_gate u_cg_dat_out (
    .clk         (clk_core),
    .enable      (dat_send | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_dat_out)
  );

  always_ff @(posedge gclk_dat_out) begin
    dat_data_q <= dout_data;
    dat_be_q <= dout_be;
    dat_id_q <= dout_id;
    dat_snp_q <= dout_snp;
    dat_beat_q <= dout_beat;
  end

  assign fab_req_valid = req_valid_q;
  assign fab_req_opcode = req_opcode_q;
  assign fab_req_addr = req_addr_q;
  assign fab_req_txn = req_txn_q;
  assign fab_rsp_out_valid = rsp_valid_q;
  assign fab_rsp_out_opcode = rsp_opcode_q;
  assign fab_rsp_out_id = rsp_id_q;
  assign fab_dat_out_valid = dat_valid_q;
  assign fab_dat_out_data = dat_data_q;
  assign fab_dat_out_be = dat_be_q;
  assign fab_dat_out_id = dat_id_q;
  assign fab_dat_out_snp = dat_snp_q;
  assign fab_dat_out_beat = dat_beat_q;

  assign quiet = snp_return_q == '0 && rsp_return_q == '0 && dat_return_q == '0 && !snp_credit_q
                 && !rsp_in_credit_q && !dat_in_credit_q && !req_valid_q && !rsp_valid_q && !dat_valid_q;
  assign busy = req_credit_q || rsp_credit_q || dat_credit_q || rsp_in_valid_q || dat_in_valid_q
                || req_valid_q || rsp_valid_q || dat_valid_q || snp_return_q != '0 || rsp_return_q != '0
                || dat_return_q != '0 || snp_credit_q || rsp_in_credit_q || dat_in_credit_q
                || link_ok_q != ack_seen_q || (clear_done && !link_up_q);

endmodule
