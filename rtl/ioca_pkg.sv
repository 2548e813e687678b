// Shared widths, opcodes and credit counts of the coherent I/O write agent.
package ioca_pkg;

  // ADDRESSES
  localparam int ADDR_W = 52;
  localparam int LINE_W = 46;           // addr[51:6]
  localparam int SET_W = 6;             // addr[11:6]
  localparam int TAG_W = 40;            // addr[51:12]
  localparam int WAYS = 4;

  // AXI
  localparam int AXI_ID_W = 8;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_STRB_W = 32;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [2:0] AXI_SIZE_32B = 3'd5;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;
  localparam logic [1:0] AXI_RESP_SLVERR = 2'b10;

  // FABRIC
  localparam int TXN_W = 6;
  localparam int SNP_ID_W = 6;

  // request opcodes, agent to home
  localparam logic [2:0] REQ_RDOWN = 3'd1;
  localparam logic [2:0] REQ_ITOM = 3'd2;
  localparam logic [2:0] REQ_UPGRADE = 3'd3;
  localparam logic [2:0] REQ_WRITEBACK = 3'd4;
  localparam logic [2:0] REQ_EVICT = 3'd5;

  // snoop opcodes, home to agent
  localparam logic [1:0] SNP_FWD = 2'd1;
  localparam logic [1:0] SNP_INV = 2'd2;

  // response opcodes, home to agent
  localparam logic [1:0] GNT_OWN = 2'd1;
  localparam logic [1:0] GNT_WB_DONE = 2'd2;

  // response opcodes, agent to home
  localparam logic [2:0] RSP_COMP_ACK = 3'd0;
  localparam logic [2:0] RSP_I = 3'd1;
  localparam logic [2:0] RSP_S = 3'd2;
  localparam logic [2:0] RSP_DATA_O = 3'd3;
  localparam logic [2:0] RSP_DATA_S = 3'd4;
  localparam logic [2:0] RSP_DATA_I = 3'd5;
  localparam logic [2:0] RSP_PARTIAL_I = 3'd6;
  localparam logic [2:0] RSP_WB_PENDING = 3'd7;

  // inbound credits advertised by the agent
  localparam int SNP_CREDITS = 4;
  localparam int RSP_IN_CREDITS = 8;
  localparam int DAT_IN_CREDITS = 8;
  localparam int CREDIT_W = 6;          // outbound counters, up to 63 credits

  // MOESI state codes in the tag RAM
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_E = 3'd2;
  localparam logic [2:0] ST_O = 3'd3;
  localparam logic [2:0] ST_M = 3'd4;

  // APB REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CNT_LINES = 12'h010;
  localparam logic [11:0] REG_CNT_SNOOPS = 12'h014;
  localparam logic [11:0] REG_CNT_WRITEBACKS = 12'h018;
  localparam logic [11:0] REG_CNT_ERRORS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h10CA_0003;

  // INTERNAL SIZES
  localparam int BEATS = 64;            // beat buffer depth
  localparam int BEAT_W = 6;            // beat slot index
  localparam int SLOT_W = 8;            // line slot {set, way}
  localparam int WAY_W = 2;
  localparam int TAG_WORD_W = 256;
  localparam int WAY_BITS = 43;         // {tag, state} of one way

  // LOOKUP OPERATIONS
  localparam logic [2:0] OP_NEW = 3'd1;
  localparam logic [2:0] OP_REPLAY = 3'd2;
  localparam logic [2:0] OP_SNOOP = 3'd3;
  localparam logic [2:0] OP_DRAIN = 3'd4;
  localparam logic [2:0] OP_NULL = 3'd5;

  // lookup outcome for a line request
  localparam logic [2:0] OUT_BLOCKED = 3'd0;
  localparam logic [2:0] OUT_SET_FULL = 3'd1;
  localparam logic [2:0] OUT_OWN = 3'd2;
  localparam logic [2:0] OUT_NEED = 3'd3;
  localparam logic [2:0] OUT_MISS = 3'd4;

  // line as a snoop sees it
  localparam logic [2:0] CL_I = 3'd0;
  localparam logic [2:0] CL_S = 3'd1;
  localparam logic [2:0] CL_E = 3'd2;
  localparam logic [2:0] CL_O = 3'd3;
  localparam logic [2:0] CL_M = 3'd4;
  localparam logic [2:0] CL_P = 3'd5;   // owned after ITOM, mask incomplete

  // read jobs on the line data
  localparam logic JOB_VICTIM = 1'b0;
  localparam logic JOB_SNOOP = 1'b1;

  // Snoop response, next class and whether data goes with it.
  function automatic logic [6:0] snoop_outcome(input logic [2:0] line_class, input logic [1:0] opcode);
    logic [2:0] response;
    logic [2:0] next_class;
    logic       data;

    response = RSP_I;
    next_class = line_class;
    data = 1'b0;
    if (opcode == SNP_FWD) begin
      case (line_class)
        CL_S: response = RSP_S;
        CL_E: begin
          response = RSP_DATA_S;
          next_class = CL_S;
          data = 1'b1;
        end
        CL_O: begin
          response = RSP_DATA_O;
          data = 1'b1;
        end
        CL_M: begin
          response = RSP_DATA_O;
          next_class = CL_O;
          data = 1'b1;
        end
        CL_P: begin
          response = RSP_PARTIAL_I;
          next_class = CL_I;
          data = 1'b1;
        end
        default: response = RSP_I;
      endcase
    end else begin
      next_class = CL_I;
      case (line_class)
        CL_O, CL_M: begin
          response = RSP_DATA_I;
          data = 1'b1;
        end
        CL_P: begin
          response = RSP_PARTIAL_I;
          data = 1'b1;
        end
        default: response = RSP_I;
      endcase
    end
    return {data, next_class, response};
  endfunction

endpackage
