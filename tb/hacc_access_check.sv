`timescale 1ns/1ps

package hacc_access_pkg;

  // BENCH STATE
  // The bench writes these after every falling clk edge and then toggles tick.
  bit     tick        = 1'b0;
  longint edge_count  = 0;       // index of the last rising clk edge
  real    edge_ns     = 0.0;     // its time
  bit     core_reset  = 1'b0;    // rst_n low
  bit     out_valid   = 1'b0;    // hist_out_valid driven by that edge
  bit     model_on    = 1'b0;    // the reference model follows the ports
  longint model_edge  = 0;       // edge that the model has reached, seven behind
  bit     model_busy  = 1'b0;    // the model has a matching running or queued at model_edge

  // BANK ACCESSES AT THIS EDGE
  bit     bank_read  [2][16];      // by edge parity
  bit     bank_write [2][16];

endpackage

// Bound into every SRAM model, so that it sees the macro pins in the RTL, the mutant netlist and the
// layout netlists alike. The bench's ports and reference model give the context through the package.
module hacc_access_check #(
  parameter int ADDR_BITS = 9
) (
  input wire                 A_CLK,
  input wire                 A_MEN,
  input wire                 A_WEN,
  input wire                 A_REN,
  input wire [ADDR_BITS-1:0] A_ADDR,
  input wire [63:0]          A_BM,
  input wire                 A_BIST_CLK,
  input wire                 A_BIST_EN,
  input wire                 A_BIST_MEN,
  input wire                 A_BIST_WEN,
  input wire                 A_BIST_REN,
  input wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input wire [63:0]          A_BIST_DIN
);

  localparam int WORDS = 1 << ADDR_BITS;

  // Writes of the motion store may be held one cycle behind a read, so they come at least this far apart
  localparam int STORE_WRITE_GAP = 15;

  // A write already requested when matching is abandoned still reaches the macro, at most this many
  // edges after the edge at which the reference model abandons
  localparam int ABANDON_EDGES = 5;

  string name;
  int    number;
  bit    is_bank;
  bit    is_store;

  // MACRO NUMBER
  // As BIST_FAIL: 4p + m for bank macro m of partition p (A lo, B lo, A hi, B hi), 16 the motion store,
  // 17 to 19 the frame store.
  function automatic bit has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    string banks [4];
    banks = '{"u_a_lo", "u_b_lo", "u_a_hi", "u_b_hi"};
    path = $sformatf("%m");
    name = path;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == ".u_model")
        name = path.substr(0, i - 1);
    number = -1;
    if (has(path, "u_motion_store"))
      number = 16;
    for (int frame = 0; frame < 3; frame++)
      if (has(path, $sformatf("u_frame%0d", frame)))
        number = 17 + frame;
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < 4; bank++)
        if (has(path, $sformatf("u_partition%0d", partition)) && has(path, banks[bank]))
          number = 4 * partition + bank;
    if (number < 0)
      $error("%s: access check finds no macro number", name);
    is_bank  = (number >= 0 && number < 16);
    is_store = (number == 16);
  end

  // ACCESSES AT EACH EDGE
  // Each macro edge is sampled on its own clock and judged half a cycle later against the bench's edge
  // count, since the partitions' macro clocks are gated.
  // Nothing is judged before the bench's first reset, since until then the macro controls of a netlist
  // come from its random start state.
  bit  reset_seen = 1'b0;
  always @(hacc_access_pkg::tick)
    if (hacc_access_pkg::core_reset)
      reset_seen = 1'b1;

  real access_ns = -1.0;
  bit  read_now   = 1'b0;
  bit  write_now  = 1'b0;
  logic [ADDR_BITS-1:0] addr_now;
  logic [63:0]          mask_now;

  always @(posedge A_CLK) if (reset_seen) begin
    access_ns = $realtime;
    read_now  = (A_MEN === 1'b1) && (A_REN === 1'b1);
    write_now = (A_MEN === 1'b1) && (A_WEN === 1'b1);
    addr_now  = A_ADDR;
    mask_now  = A_BM;
    if (A_MEN === 1'b1 && A_BIST_EN === 1'b1)
      $error("%s: functional access while A_BIST_EN is high", name);
  end


  // MARCH C-
  // up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0): 10 accesses a word, each word
  // in address order, data all 0 or all 1.
  int  march_step    = 0;
  int  march_element = 0;
  int  march_word    = 0;
  bit  march_second  = 1'b0;
  bit  march_reset   = 1'b0;
  bit  march_open    = 1'b0;

  always @(posedge A_BIST_CLK) if (reset_seen) begin
    bit two_steps;
    bit write;
    bit data;
    int addr;
    if (A_BIST_EN === 1'b1 && !march_open) begin
      march_open    = 1'b1;
      march_step    = 0;
      march_element = 0;
      march_word    = 0;
      march_second  = 1'b0;
      march_reset   = 1'b0;
    end
    if (hacc_access_pkg::core_reset)
      march_reset = 1'b1;
    if (march_open && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      two_steps = (march_element >= 1 && march_element <= 4);
      write     = (march_element == 0) || (two_steps && march_second);
      data      = (march_element == 1 || march_element == 3) ? write : (march_element == 2 || march_element == 4) ? !write : 1'b0;
      addr      = (march_element == 3 || march_element == 4) ? WORDS - 1 - march_word : march_word;
      if (march_element > 5)
        $error("%s: BIST access %0d, the march has %0d", name, march_step + 1, 10 * WORDS);
      else if (A_BIST_WEN !== write || A_BIST_REN !== !write || A_BIST_ADDR !== ADDR_BITS'(addr))
        $error("%s: BIST access %0d is %s%s at %0d, the march plans %s at %0d", name, march_step,
               A_BIST_WEN === 1'b1 ? "w" : "", A_BIST_REN === 1'b1 ? "r" : "", A_BIST_ADDR,
               write ? "w" : "r", addr);
      else if (write && A_BIST_DIN !== {64{data}})
        $error("%s: BIST write %0d at %0d with data %h, the march plans all %0d", name, march_step, addr,
               A_BIST_DIN, data);
      march_step++;
      if (two_steps && !march_second) begin
        march_second = 1'b1;
      end else begin
        march_second = 1'b0;
        march_word++;
        if (march_word == WORDS) begin
          march_word = 0;
          march_element++;
        end
      end
    end
    if (march_open && A_BIST_EN !== 1'b1) begin
      march_open = 1'b0;
      if (!march_reset && march_step != 10 * WORDS)
        $error("%s: BIST made %0d accesses, the march has %0d", name, march_step, 10 * WORDS);
    end
  end

  // HISTOGRAM BANKS
  // A beat taken at edge n reads the read bank at E1 (edge n+1) and writes the write bank at E6 (edge
  // n+6), where hist_out_valid rises. Inside a burst every read is in one bank and every write in the
  // other, and the lo and hi macros of a bank are accessed together.
  localparam int READ_TO_OUT = 5;

  bit     read_history [READ_TO_OUT + 1] = '{default: 1'b0};
  int     idle_edges = 8;
  int     role = 0;                    // 1 read bank, 2 write bank, 0 not yet known in this burst
  longint edge_now;

  function automatic void check_bank(bit read_edge, bit write_edge);
    bit out_valid;
    out_valid = hacc_access_pkg::out_valid;
    for (int i = READ_TO_OUT; i > 0; i--)
      read_history[i] = read_history[i - 1];
    read_history[0] = read_edge;

    // a core reset clears the pipeline, the beats in it and the burst
    if (hacc_access_pkg::core_reset) begin
      for (int i = 0; i <= READ_TO_OUT; i++)
        read_history[i] = 1'b0;
      role = 0;
      idle_edges = 8;
      return;
    end

    if (out_valid) begin
      if (write_edge && role == 1)
        $error("%s: write at edge %0d in the bank that this burst reads", name, edge_now);
      else if (!write_edge && role == 2)
        $error("%s: no write at edge %0d for the beat taken at edge %0d", name, edge_now, edge_now - 6);
      role = write_edge ? 2 : 1;
      idle_edges = 0;
    end else begin
      if (write_edge)
        $error("%s: write at edge %0d with no beat taken at edge %0d", name, edge_now, edge_now - 6);
      if (idle_edges < 8)
        idle_edges++;
      if (idle_edges == 8)
        role = 0;
    end
    if (read_history[READ_TO_OUT] && !(out_valid && role == 1))
      $error("%s: read at edge %0d with no beat of this burst's read bank taken at edge %0d", name,
             edge_now - READ_TO_OUT, edge_now - READ_TO_OUT - 1);
  endfunction

  // MOTION STORE
  // Matching writes zones 0 to 127 of a set in order, one 16-bit entry a write, into one half. A write
  // needs a matching that the reference model has running or queued, or one that it abandoned at most
  // ABANDON_EDGES before, and a set starts again at zone 0 only after zone 127 or a stretch in which the
  // model had no matching. The model runs seven edges behind, so each write waits for its edge there.
  longint last_write = -1000;
  int     last_zone  = 127;
  int     last_half  = 0;
  longint write_edges [$];
  int     write_zones [$];
  longint busy_edge  = -1000;
  bit     idle_seen  = 1'b1;
  int     judged_zone = 127;

  function automatic void check_store(bit write_edge);
    int zone;
    int half;
    int lane;
    if (!hacc_access_pkg::core_reset && write_edge) begin
      lane = -1;
      for (int i = 0; i < 4; i++)
        if (mask_now === 64'hffff << (16 * i))
          lane = i;
      half = int'(addr_now[ADDR_BITS-1]);
      zone = 4 * int'(addr_now[ADDR_BITS-2:0]) + lane;
      if (lane < 0)
        $error("%s: write at edge %0d with mask %h, not one zone entry", name, edge_now, mask_now);
      else if (zone != 0 && !(zone == last_zone + 1 && half == last_half))
        $error("%s: write of zone %0d in half %0d at edge %0d after zone %0d in half %0d", name, zone, half,
               edge_now, last_zone, last_half);
      if (edge_now - last_write < STORE_WRITE_GAP)
        $error("%s: writes at edges %0d and %0d, less than %0d apart", name, last_write, edge_now,
               STORE_WRITE_GAP);
      last_write = edge_now;
      last_zone  = zone;
      last_half  = half;
      write_edges.push_back(edge_now);
      write_zones.push_back(zone);
    end

    if (hacc_access_pkg::model_on) begin
      if (hacc_access_pkg::model_busy)
        busy_edge = hacc_access_pkg::model_edge;
      else
        idle_seen = 1'b1;
      while (write_edges.size() > 0 && write_edges[0] <= hacc_access_pkg::model_edge) begin
        if (write_edges[0] > busy_edge + ABANDON_EDGES)
          $error("%s: write at edge %0d with no matching running, queued or just abandoned", name,
                 write_edges[0]);
        else if (write_zones[0] == 0 && judged_zone != 127 && !idle_seen)
          $error("%s: zone 0 written again at edge %0d after zone %0d, with no matching abandoned", name,
                 write_edges[0], judged_zone);
        judged_zone = write_zones[0];
        idle_seen   = 1'b0;
        void'(write_edges.pop_front());
        void'(write_zones.pop_front());
      end
    end
  endfunction

  // EACH EDGE
  always @(hacc_access_pkg::tick) if (reset_seen) begin
    bit read_edge;
    bit write_edge;
    int last;
    edge_now   = hacc_access_pkg::edge_count;
    read_edge  = (access_ns == hacc_access_pkg::edge_ns) && read_now;
    write_edge = (access_ns == hacc_access_pkg::edge_ns) && write_now;

    // lo and hi of one bank, compared one edge later, when both have recorded that edge
    if (is_bank && number % 4 < 2 && !hacc_access_pkg::core_reset && edge_now > 1) begin
      last = int'((edge_now + 1) % 2);
      if (hacc_access_pkg::bank_read[last][number] != hacc_access_pkg::bank_read[last][number + 2]
          || hacc_access_pkg::bank_write[last][number] != hacc_access_pkg::bank_write[last][number + 2])
        $error("%s: lo and hi macros of one bank accessed apart at edge %0d", name, edge_now - 1);
    end
    if (is_bank) begin
      hacc_access_pkg::bank_read[edge_now % 2][number]  = read_edge;
      hacc_access_pkg::bank_write[edge_now % 2][number] = write_edge;
      check_bank(read_edge, write_edge);
    end
    if (is_store)
      check_store(write_edge);
  end

endmodule

bind hacc_sram_model hacc_access_check #(.ADDR_BITS(ADDR_BITS)) u_access (.*);
