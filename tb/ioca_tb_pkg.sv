package ioca_tb_pkg;

  typedef bit [45:0]  line_t;
  typedef bit [511:0] line_data_t;

  // HOME DIRECTORY STATES
  // The agent's copy as the home lists it. OWN_FILL, OWN_ITOM and OWN_UPGRADE
  // are ownership granted by a fill, by GNT_OWN after ITOM and by GNT_OWN after
  // UPGRADE, before and after the write merges.
  typedef enum int {
    DIR_I,
    DIR_S,
    DIR_O,
    DIR_OWN_FILL,
    DIR_OWN_ITOM,
    DIR_OWN_UPGRADE
  } dir_t;

  // One line's share of a burst
  // Per-channel and per-ID queues are kept in objects because Verilator 5.046
  // loses entries when a queue method is called on an element of an unpacked
  // array of queues with a variable index (push_back keeps one entry).
  class Fifo #(type T = longint);
    local T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T front();
      return items[0];
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function T back();
      return items[$];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class LineWrite;
    line_t      line;
    bit [63:0]  mask;
    line_data_t data;
    line_data_t bits;       // mask spread to bits
    int         id;
    longint     seq;
    bit         visible;
    bit         acked;
    longint     aw_cycle;
    longint     w_cycle;    // last W beat of the line taken, 0 before
    longint     b_cycle;    // B of its burst taken, 0 before
    LineWrite   prev_same;  // previous write to the same line
    bit         asked;      // first ownership request seen
    bit         evicted;    // a write-back or eviction went first
    line_t      victim;
  endclass

  class Burst;
    int          id;
    bit [51:0]   addr;
    int          len;
    int          size;
    int          burst_type;
    bit          supported;
    bit [255:0]  wdata[$];
    bit [31:0]   wstrb[$];
    LineWrite    pieces[$];
    int          w_taken;
    bit          aw_taken;
    longint      aw_cycle;
  endclass

  class LineRec;
    line_t      line;
    line_data_t base;       // every write that must be visible, folded in
    LineWrite   writes[$];  // the rest, in AW order
    dir_t       dir;
    int         own_txn;    // ownership request outstanding, -1 if none
    int         own_op;
    longint     own_due;
    int         wb_txn;     // write-back or eviction outstanding, -1 if none
    bit         ack_wait;   // grant sent, COMP_ACK not yet back
    int         snoop_id;   // snoop outstanding, -1 if none
    int         last_answer;  // response to the latest snoop, -1 before any
    bit         held;       // a directed run holds this line's grant
    bit         gave_up;    // a snoop took the line while it may have been leaving
    int         others_at_entry;
    bit         resident;
    int         aw_count;
    int         unacked;    // writes whose burst has no B yet
    int         unacked_full;
    longint     grant_cycle;
    int         grants;
    int         req_count[8];
    int         snoop_after_grant;
    int         snoop_after_ack;
    int         snoop_ack_delay;
    int         shown;      // writes made visible so far
    int         shown_at_grant;
    int         fill_gap;   // cycles the home waits between the two beats of a fill
    LineWrite   last_write;

    function new(line_t l);
      line = l;
      dir = DIR_I;
      own_txn = -1;
      own_op = 0;
      own_due = 0;
      wb_txn = -1;
      ack_wait = 1'b0;
      snoop_id = -1;
      last_answer = -1;
      held = 1'b0;
      gave_up = 1'b0;
      others_at_entry = 0;
      resident = 1'b0;
      aw_count = 0;
      unacked = 0;
      unacked_full = 0;
      grant_cycle = 0;
      grants = 0;
      snoop_after_grant = 0;
      snoop_after_ack = 0;
      snoop_ack_delay = 0;
      shown = 0;
      shown_at_grant = 0;
      fill_gap = 0;
      foreach (req_count[i]) begin
        req_count[i] = 0;
      end
    endfunction
  endclass

  // Outstanding snoop
  class Snoop;
    int         id;
    int         op;
    line_t      line;
    longint     sent_cycle;
    bit [7:0]   allowed;
    bit         answered;
    int         response;
    int         excused;    // cycles lost to other responses or missing credit
    longint     answer_cycle;
    bit [1:0]   beats;
    line_data_t data;
    bit [63:0]  be;
  endclass

  // Snoop that a run asks for, sent once the home allows it
  class SnoopPlan;
    line_t      line;
    int         op;
    longint     not_before;
  endclass

  // Write-back or eviction at the home
  class HomeWb;
    int         txn;
    int         op;
    line_t      line;
    bit [1:0]   beats;
    line_data_t data;
    bit [63:0]  be;
    longint     due;
    longint     req_cycle;
  endclass

  // Fill on its way to the agent
  class HomeFill;
    int         txn;
    line_t      line;
    line_data_t data;
    bit [1:0]   sent;
    int         first_beat;
    longint     resume;     // the second beat waits until this cycle
  endclass

  function automatic line_data_t spread_mask(bit [63:0] mask);
    line_data_t bits;

    for (int b = 0; b < 64; b++) begin
      bits[b*8 +: 8] = {8{mask[b]}};
    end
    return bits;
  endfunction

  function automatic line_data_t apply_write(line_data_t old, LineWrite w);
    return (old & ~w.bits) | (w.data & w.bits);
  endfunction

  // Memory contents before any write, so that no line needs a stored copy
  // until it is written. The reference model uses the same function.
  function automatic line_data_t initial_line(line_t line);
    line_data_t value;
    bit [31:0]  word;

    for (int j = 0; j < 16; j++) begin
      word = (line[31:0] * 32'h9E37_79B1) ^ {line[45:32], 18'h0} ^ (j * 32'h85EB_CA6B);
      value[j*32 +: 32] = word + j;
    end
    return value;
  endfunction

  function automatic string dir_name(dir_t d);
    case (d)
      DIR_I: return "I";
      DIR_S: return "S";
      DIR_O: return "O";
      DIR_OWN_FILL: return "OWN_FILL";
      DIR_OWN_ITOM: return "OWN_ITOM";
      DIR_OWN_UPGRADE: return "OWN_UPGRADE";
      default: return "?";
    endcase
  endfunction

  function automatic string req_name(int op);
    case (op)
      1: return "RDOWN";
      2: return "ITOM";
      3: return "UPGRADE";
      4: return "WRITEBACK";
      5: return "EVICT";
      default: return $sformatf("REQ%0d", op);
    endcase
  endfunction

  function automatic string rsp_name(int op);
    case (op)
      0: return "COMP_ACK";
      1: return "RSP_I";
      2: return "RSP_S";
      3: return "RSP_DATA_O";
      4: return "RSP_DATA_S";
      5: return "RSP_DATA_I";
      6: return "RSP_PARTIAL_I";
      7: return "RSP_WB_PENDING";
      default: return "?";
    endcase
  endfunction

endpackage
