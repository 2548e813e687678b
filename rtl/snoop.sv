// Snoop queue filled straight from the fabric pins, and the queue of snoop responses.
module snoop
  import ioca_pkg::*;
(
  input  logic                clk,
  input  logic                clk_core,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                link_ok,

  // FABRIC SNOOP IN
  input  logic                fab_snp_valid,
  input  logic [1:0]          fab_snp_opcode,
  input  logic [LINE_W-1:0]   fab_snp_addr,
  input  logic [SNP_ID_W-1:0] fab_snp_id,

  // QUEUE HEAD TO THE LOOKUP
  output logic                head_valid,
  output logic [1:0]          head_opcode,
  output logic [LINE_W-1:0]   head_addr,
  output logic [SNP_ID_W-1:0] head_id,
  input  logic                head_pop,

  // RESPONSES FROM THE LOOKUP
  input  logic                rsp_push,
  input  logic [2:0]          rsp_opcode,
  input  logic [SNP_ID_W-1:0] rsp_id,
  input  logic                rsp_data,
  input  logic                rsp_job,        // the response's data is read from the array by a queued job

  // SNOOP READ JOBS LEAVING THE QUEUE
  input  logic                job_done,

  // RESPONSE TO THE FABRIC LINK
  output logic                out_valid,
  output logic [2:0]          out_opcode,
  output logic [SNP_ID_W-1:0] out_id,
  input  logic                out_taken,
  output logic [2:0]          data_sent,
  output logic [1:0]          credit_returns, // snoop credits that go back to the home

  output logic                pending
);

  localparam int DEPTH = SNP_CREDITS;

  // SNOOP QUEUE
  // The slots are the input registers of the snoop channel. The home never
  // has more snoops in flight than its credits, so the queue cannot overflow.
  logic                valid_q [DEPTH];
  logic [1:0]          opcode_q [DEPTH];
  logic [LINE_W-1:0]   addr_q [DEPTH];
  logic [SNP_ID_W-1:0] id_q [DEPTH];
  logic [2:0]          count_q;
  logic                arrive;
  logic [2:0]          write_slot;

  logic                gclk_queue;

  assign arrive = fab_snp_valid && link_ok;
  assign write_slot = count_q - {2'd0, head_pop};

  clock_gate u_cg_queue (
    .clk         (clk),
    .enable      (arrive | head_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_queue)
  );

  always_ff @(posedge gclk_queue) begin
    if (rst) begin
      count_q <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      count_q <= write_slot + {2'd0, arrive};
      for (int s = 0; s < DEPTH; s++) begin
        if (head_pop) begin
          if (s < DEPTH - 1) begin
            valid_q[s] <= valid_q[s+1];
            opcode_q[s] <= opcode_q[s+1];
            addr_q[s] <= addr_q[s+1];
            id_q[s] <= id_q[s+1];
          end else begin
            valid_q[s] <= 1'b0;
          end
        end
        if (arrive && write_slot == 3'(s)) begin
          valid_q[s] <= 1'b1;
          opcode_q[s] <= fab_snp_opcode;
          addr_q[s] <= fab_snp_addr;
          id_q[s] <= fab_snp_id;
        end
      end
    end
  end

  assign head_valid = valid_q[0];
  assign head_opcode = opcode_q[0];
  assign head_addr = addr_q[0];
  assign head_id = id_q[0];

  // RESPONSE QUEUE
  logic                rvalid_q [DEPTH];
  logic [2:0]          ropcode_q [DEPTH];
  logic [SNP_ID_W-1:0] rid_q [DEPTH];
  logic                rdata_q [DEPTH];
  logic                rjob_q [DEPTH];
  logic [2:0]          data_sent_q;
  logic [2:0]          rcount_q;
  logic [2:0]          rwrite_slot;

  assign rwrite_slot = rcount_q - {2'd0, out_taken};

  logic gclk_responses;

  clock_gate u_cg_responses (
    .clk         (clk_core),
    .enable      (rsp_push | out_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_responses)
  );

  always_ff @(posedge gclk_responses) begin
    if (rst) begin
      rcount_q <= '0;
      data_sent_q <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        rvalid_q[s] <= 1'b0;
      end
    end else begin
      rcount_q <= rwrite_slot + {2'd0, rsp_push};
      if (out_taken && rdata_q[0]) begin
        data_sent_q <= data_sent_q + 1'b1;
      end
      for (int s = 0; s < DEPTH; s++) begin
        if (out_taken) begin
          if (s < DEPTH - 1) begin
            rvalid_q[s] <= rvalid_q[s+1];
            ropcode_q[s] <= ropcode_q[s+1];
            rid_q[s] <= rid_q[s+1];
            rdata_q[s] <= rdata_q[s+1];
            rjob_q[s] <= rjob_q[s+1];
          end else begin
            rvalid_q[s] <= 1'b0;
          end
        end
        if (rsp_push && rwrite_slot == 3'(s)) begin
          rvalid_q[s] <= 1'b1;
          ropcode_q[s] <= rsp_opcode;
          rid_q[s] <= rsp_id;
          rdata_q[s] <= rsp_data;
          rjob_q[s] <= rsp_job;
        end
      end
    end
  end

  assign out_valid = rvalid_q[0];
  assign out_opcode = ropcode_q[0];
  assign out_id = rid_q[0];
  assign data_sent = data_sent_q;
  // CREDIT RETURN
  // A snoop's credit goes back once its response has left and, where its data
  // is read from the array, once that read job has left the job queue too. The
  // home then never has more snoops in flight, read jobs included, than the
  // places that the lookup keeps for them, so a snoop never waits for a place
  // while the home holds back data-out credits. Responses and snoop jobs each
  // leave in lookup order, so the n-th response with a job and the n-th snoop
  // job belong to one snoop: lead_q counts responses with a job that have left
  // ahead of their jobs (positive) or jobs ahead of their responses (negative).
  logic                job_rsp_left;
  logic signed [3:0]   lead_q;
  logic                gclk_lead;

  // A response without a job and a snoop whose response and job have both
  // left can return a credit each in one cycle.
  logic                job_snoop_left;

  assign job_rsp_left = out_taken && rjob_q[0];
  assign job_snoop_left = job_rsp_left && job_done || job_rsp_left && lead_q < 0 || job_done && lead_q > 0;
  assign credit_returns = 2'(out_taken && !rjob_q[0]) + 2'(job_snoop_left);

  clock_gate u_cg_lead (
    .clk         (clk),
    .enable      (job_rsp_left | job_done | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_lead)
  );

  always_ff @(posedge gclk_lead) begin
    if (rst) begin
      lead_q <= '0;
    end else begin
      lead_q <= lead_q + 4'(job_rsp_left) - 4'(job_done);
    end
  end

  assign pending = count_q != 3'd0 || rcount_q != 3'd0 || lead_q != '0;

endmodule
