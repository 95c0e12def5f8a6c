`timescale 1ns/1ps

package hacc_tb_pkg;

  // SIZES
  localparam int ZONES        = 128;
  localparam int BINS         = 128;
  localparam int BEATS        = 512;
  localparam int FRAME_WORDS  = 256;
  localparam int FRAME_CYCLES = 3584;   // stream order: frames complete at least this far apart
  localparam int ROUND_CYCLES = 512;    // one round of every zone, 128 x 4
  localparam int SET_MARGIN   = 64;     // stream order: frame k+1 complete this long before burst k
  localparam int LATENCY      = 6;
  localparam int BURST_GAP    = 8;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_BIST_DONE    = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] REG_LATE         = 12'h020;
  localparam logic [11:0] REG_NOSET        = 12'h024;
  localparam logic [11:0] REG_SHORT_BURSTS = 12'h028;
  localparam logic [11:0] REG_OVERRUN      = 12'h02C;
  localparam logic [11:0] REG_SHORT_FRAMES = 12'h030;
  localparam logic [11:0] REG_FRAMES       = 12'h034;
  localparam logic [11:0] REG_BURSTS       = 12'h038;
  localparam logic [11:0] REG_WEIGHT       = 12'h040;
  localparam logic [31:0] ID_VALUE         = 32'h4843_0101;

  // AHB RESPONSES
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  // BURST FORMS
  localparam int FORM_SET    = 1;
  localparam int FORM_ZERO   = 2;
  localparam int FORM_EITHER = 3;

  // EXPECTED OUTCOMES
  localparam int EXPECT_ANY     = 0;
  localparam int EXPECT_SET     = 1;
  localparam int EXPECT_LATE    = 2;
  localparam int EXPECT_NOSET   = 3;
  localparam int EXPECT_DROPPED = 4;

  // SET STATES
  localparam int SET_NONE     = 0;
  localparam int SET_ZERO     = 1;
  localparam int SET_MATCHING = 2;
  localparam int SET_READY    = 3;
  localparam int SET_PENDING  = 4;

  // COUNTERS, IN REGISTER ORDER FROM 0x020
  localparam int CNT_LATE         = 0;
  localparam int CNT_NOSET        = 1;
  localparam int CNT_SHORT_BURSTS = 2;
  localparam int CNT_OVERRUN      = 3;
  localparam int CNT_SHORT_FRAMES = 4;
  localparam int CNT_FRAMES       = 5;
  localparam int CNT_BURSTS       = 6;

  // FRAME CONTENTS
  localparam int KIND_TEXTURE = 0;
  localparam int KIND_STRIPES = 1;
  localparam int KIND_FLAT    = 2;
  localparam int KIND_RANDOM  = 3;

  // COUNT PATTERNS
  localparam int COUNT_MIXED  = 0;
  localparam int COUNT_RANDOM = 1;
  localparam int COUNT_MAX    = 2;
  localparam int COUNT_ZERO   = 3;
  localparam int COUNT_ARITH  = 4;

  // MACRO FAULTS
  // Read by the SRAM models when fault_macro changes, so it is written last. Only macro fault_macro (BIST_FAIL order)
  // is faulty, with fault_kind:
  localparam int FAULT_READ    = 0;   // bit fault_bit of A_DOUT reads as fault_value
  localparam int FAULT_ALIAS   = 1;   // address fault_address reaches row fault_row
  localparam int FAULT_ADDRESS = 2;   // address bit fault_bit stuck at fault_value
  localparam int FAULT_WRITE   = 3;   // writes leave bit fault_bit as it was
  localparam int FAULT_CELL    = 4;   // bit fault_bit of address fault_address holds fault_value

  int fault_macro   = -1;
  int fault_kind    = FAULT_READ;
  int fault_bit     = 0;
  bit fault_value   = 1'b0;
  int fault_address = 0;
  int fault_row     = 0;

  function automatic int accumulate(int prev, int weight, int count);
    int sum;
    sum = ((prev * weight) >> 8) + count;
    return (sum > 65535) ? 65535 : sum;
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

endpackage

module hacc_tb;
  import hacc_tb_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period_ns = 8.695;
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  // Both resets start released, so that power-on gives a falling edge and the asynchronous resets act
  // at once, from any start state, ahead of the first clock edge.
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk starts 3.7 ns late so that its edges walk across the clk edges
  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // DUT
  logic [383:0] hist_in_data    = '0;
  logic         hist_in_valid   = 1'b0;
  logic [511:0] hist_out_data;
  logic         hist_out_valid;
  logic [63:0]  intensity_data  = '0;
  logic         intensity_first = 1'b0;
  logic         intensity_valid = 1'b0;
  logic         intensity_ready;
  logic         hsel            = 1'b0;
  logic [11:0]  haddr           = '0;
  logic [1:0]   htrans          = 2'b00;
  logic         hwrite          = 1'b0;
  logic [2:0]   hsize           = 3'd2;
  logic [31:0]  hwdata          = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [12:0]  scan_out;
  logic         test_mode = 1'b0;     // high only in the bist run's failing step

  // A second slave on the bus can hold hready low during its own data phase
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_phase ? other_ready : hreadyout;

  hacc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hist_in_data    (hist_in_data),
    .hist_in_valid   (hist_in_valid),
    .hist_out_data   (hist_out_data),
    .hist_out_valid  (hist_out_valid),
    .intensity_data  (intensity_data),
    .intensity_first (intensity_first),
    .intensity_valid (intensity_valid),
    .intensity_ready (intensity_ready),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (13'd0),
    .scan_out        (scan_out)
  );

  // TEST SELECTION
  string test_name = "workload";
  string run_names;
  int    split;
  int    seed      = 1;
  int    errors    = 0;
  bit    debug     = 1'b0;
  int    reported  = 0;
  longint cycle    = 0;      // index of the last clk edge

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (reported < 60) begin
      reported++;
      $display("BENCH ERROR at %0t ns, cycle %0d (%s): %s", $realtime, cycle, test_name, message);
    end
    $error("%s", message);
  endfunction

  // CYCLE MONITOR
  localparam int RING = 16;

  bit           vectors_run = 1'b0;      // the model's vectors are checked on their own

  bit           ring_valid [RING];
  logic [383:0] ring_data  [RING];
  int           ring_id    [RING];
  int           ring_beat  [RING];
  bit           ring_reset [RING];
  bit           ring_take  [RING];
  bit           ring_first [RING];
  logic [63:0]  ring_word  [RING];
  real          ring_ns    [RING];
  bit           intensity_took = 1'b0;   // word taken at the last edge
  int           drive_id   = -1;
  int           drive_beat = -1;

  bit           measure_latency = 1'b0;
  longint       latency_edges [$];
  int           latency_value = -1;
  bit           latency_mismatch = 1'b0;

  // edge times, from which a register access is placed on a chosen clk edge
  real          clk_edge_ns  = 0.0;
  real          clk_step_ns  = 8.695;
  real          hclk_edge_ns = 0.0;
  real          hclk_step_ns = 20.0;

  always @(posedge clk) begin
    int slot;
    cycle = cycle + 1;
    clk_step_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
    slot = int'(cycle % RING);
    ring_valid[slot] = (hist_in_valid === 1'b1);
    ring_data[slot]  = hist_in_data;
    ring_id[slot]    = hist_in_valid ? drive_id : -1;
    ring_beat[slot]  = hist_in_valid ? drive_beat : -1;
    ring_reset[slot] = (rst_n !== 1'b1);
    intensity_took   = (intensity_valid === 1'b1) && (intensity_ready === 1'b1);
    ring_take[slot]  = intensity_took;
    ring_first[slot] = intensity_first;
    ring_word[slot]  = intensity_data;
    ring_ns[slot]    = $realtime;

    if (measure_latency && hist_in_valid === 1'b1)
      latency_edges.push_back(cycle);
    if (measure_latency && hist_out_valid === 1'b1 && latency_edges.size() > 0) begin
      int latency;
      latency = int'((cycle - 1) - latency_edges.pop_front());
      if (latency_value < 0)
        latency_value = latency;
      else if (latency != latency_value)
        latency_mismatch = 1'b1;
    end

    if (cycle > LATENCY + 1 && !vectors_run)
      model_step(cycle - LATENCY - 1, hist_out_valid, hist_out_data);
  end

  // AHB MONITOR
  longint      hcycle        = 0;
  logic        h_ready_q     = 1'b1;
  logic        h_readyout_q  = 1'b1;
  logic        h_resp_q      = 1'b0;
  logic [31:0] h_rdata_q     = '0;
  bit          ahb_dphase    = 1'b0;
  bit          ahb_busy      = 1'b0;

  always @(posedge hclk) begin
    hcycle++;
    hclk_step_ns = $realtime - hclk_edge_ns;
    hclk_edge_ns = $realtime;
    h_ready_q    = hready;
    h_readyout_q = hreadyout;
    h_resp_q     = hresp;
    h_rdata_q    = hrdata;
    if (hresetn === 1'b1 && !ahb_dphase && !other_phase && hcycle > 2)
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("slave not idle outside a data phase: hreadyout %b hresp %b", hreadyout, hresp));
  end

  // REFERENCE MODEL STATE
  typedef logic [7:0] frame_t [2048];

  typedef struct {
    int     id;
    int     beats;
    int     form;
    bit     late;
    bit     noset;
    int     mismatches;
    int     set_tag;
    longint first_edge;
    longint set_start;
    real    first_ns;
    real    last_ns;
  } burst_record_t;

  typedef struct {
    longint at_edge;
    int     kind;
    int     a;
    int     b;
  } model_event_t;

  localparam int EVENT_CTRL      = 0;
  localparam int EVENT_WEIGHT    = 1;
  localparam int EVENT_CLEAR     = 2;
  localparam int EVENT_IRQ_CLEAR = 3;
  localparam int EVENT_IRQ_SET   = 4;
  localparam int EVENT_IRQ_ENABLE = 5;

  model_event_t model_events [$];
  burst_record_t burst_log [$];
  int          accepted [int];

  bit          model_enable = 1'b0;
  logic [7:0]  model_weights [16];
  int          counters [7];
  logic [4:0]  irq_status = '0;
  logic [4:0]  irq_enable = '0;
  longint      model_edge = 0;
  longint      irq_short_edge = -1;        // edge at which the port sets IRQ_STATUS[1] for the last short burst

  // weight probe: the set whose weights are read from the port, values written and each zone's weight
  int          probe_tag = -1;
  bit          probe_written [256];
  int          probe_weight [ZONES];
  longint      probe_edge [$];

  // intensity framing
  bit          framing = 1'b0;
  int          word_count = 0;
  frame_t      collect_pix;
  frame_t      frame_pix [8];
  longint      frame_edge [8];
  int          next_tag = 0;
  int          newest_tag = -1;
  bit          chain_valid = 1'b0;
  longint      discard_edge = -1000000;   // edge that took the marker of the last short frame

  // sets and the array
  int          set_state   [8];
  bit          set_used    [8];
  bit          set_invalid [8];
  bit          set_held    [8];
  longint      set_start   [8];
  bit          set_from_idle [8];
  bit          last_start_from_idle = 1'b1;
  logic [7:0]  set_weight  [8][ZONES];
  bit          set_source_valid [8][ZONES];
  int          set_source  [8][ZONES];
  int          array_tag = -1;
  int          pending_tag = -1;
  longint      last_start = -1000000;
  bit          calibrated = 1'b0;
  longint      set_latency = 0;           // cycles from the start of a matching until its set is taken
  longint      match_cycles = FRAME_CYCLES;   // array time of a frame, an upper bound until measured
  bit          match_measured = 1'b0;

  // banks
  logic [15:0] bank [2][ZONES*BINS];
  bit          bank_valid [2];
  int          write_bank = 0;

  // current burst
  bit          in_burst = 1'b0;
  int          burst_beats = 0;
  int          burst_gap = BURST_GAP;
  int          burst_form = 0;
  int          burst_tag = -1;
  bit          burst_late = 1'b0;
  bit          burst_noset = 1'b0;
  bit          burst_descriptor = 1'b0;   // the set is complete, but its frame completed too recently
  bit          burst_set_ok = 1'b0;
  bit          burst_zero_ok = 1'b0;
  bit          burst_overrun = 1'b0;
  int          burst_id = -1;
  int          burst_mismatches = 0;
  longint      burst_first_edge = 0;
  real         burst_first_ns = 0.0;
  real         burst_last_ns = 0.0;
  int          read_bank = 1;
  logic [15:0] result_set  [ZONES*BINS];
  logic [15:0] result_zero [ZONES*BINS];
  logic [511:0] last_out_data = '0;
  bit          out_seen = 1'b0;

  // REFERENCE MODEL
  function automatic void count_event(int index);
    if (counters[index] < 65535)
      counters[index]++;
  endfunction

  function automatic void model_fresh();
    framing     = 1'b0;
    word_count  = 0;
    next_tag    = 0;
    newest_tag  = -1;
    chain_valid = 1'b0;
    discard_edge = -1000000;
    array_tag   = -1;
    pending_tag = -1;
    last_start  = -1000000;
    for (int i = 0; i < 8; i++) begin
      set_state[i]   = SET_NONE;
      set_used[i]    = 1'b0;
      set_invalid[i] = 1'b0;
      set_held[i]    = 1'b0;
    end
    bank_valid[0] = 1'b0;
    bank_valid[1] = 1'b0;
  endfunction

  function automatic void model_reset();
    model_fresh();
    model_enable = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      model_weights[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++)
      counters[i] = 0;
    irq_status = '0;
    irq_enable = '0;
    in_burst = 1'b0;
    burst_gap = BURST_GAP;
    out_seen = 1'b0;
  endfunction

  function automatic void match_frame(int tag);
    int cur;
    int previous;
    cur = tag % 8;
    previous = (tag + 7) % 8;
    /*verilator unroll_disable*/
    for (int zone = 0; zone < ZONES; zone++) begin
      int zx;
      int zy;
      int best_sad;
      int best_distance;
      int best_dx;
      int best_dy;
      int ox;
      int oy;
      int sx;
      int sy;
      zx = zone % 16;
      zy = zone / 16;
      best_sad = 1 << 20;
      best_distance = 99;
      best_dx = 0;
      best_dy = 0;
      // candidates in raster order, so that a later one wins only if strictly better
      /*verilator unroll_disable*/
      for (int candidate = 0; candidate < 49; candidate++) begin
        int dx;
        int dy;
        int sad;
        int distance;
        dx = candidate % 7 - 3;
        dy = candidate / 7 - 3;
        sad = 0;
        /*verilator unroll_disable*/
        for (int pixel = 0; pixel < 16; pixel++) begin
          int x;
          int y;
          int c;
          int r;
          x = 4 * zx + pixel % 4;
          y = 4 * zy + pixel / 4;
          c = int'(frame_pix[cur][y * 64 + x]);
          if (x + dx >= 0 && x + dx < 64 && y + dy >= 0 && y + dy < 32)
            r = int'(frame_pix[previous][(y + dy) * 64 + x + dx]);
          else
            r = 0;
          sad += (c > r) ? c - r : r - c;
        end
        distance = ((dx < 0) ? -dx : dx) + ((dy < 0) ? -dy : dy);
        if (sad < best_sad || (sad == best_sad && distance < best_distance)) begin
          best_sad = sad;
          best_distance = distance;
          best_dx = dx;
          best_dy = dy;
        end
      end
      ox = (best_dx >= 2) ? 1 : (best_dx <= -2) ? -1 : 0;
      oy = (best_dy >= 2) ? 1 : (best_dy <= -2) ? -1 : 0;
      sx = zx + ox;
      sy = zy + oy;
      set_source_valid[cur][zone] = (sx >= 0 && sx < 16 && sy >= 0 && sy < 8);
      set_source[cur][zone] = set_source_valid[cur][zone] ? sy * 16 + sx : 0;
      set_weight[cur][zone] = model_weights[(best_sad >> 8) > 15 ? 15 : (best_sad >> 8)];
    end
  endfunction

  function automatic void start_matching(int tag, bit from_idle);
    longint start;
    set_from_idle[tag % 8] = from_idle;
    last_start_from_idle = from_idle;
    start = frame_edge[tag % 8];
    if (last_start + match_cycles > start)
      start = last_start + match_cycles;
    last_start = start;
    set_start[tag % 8] = start;
    set_state[tag % 8] = SET_MATCHING;
    array_tag = tag;
    match_frame(tag);
  endfunction

  // A first beat between these bounds may find the set complete or not; the burst's output then decides.
  // Until the array time is measured, any beat before its upper bound may find either.
  function automatic longint ready_offset(int tag);
    return match_cycles + SET_MARGIN;
  endfunction

  function automatic longint earliest_offset(int tag);
    return match_measured ? match_cycles + 1 : 1;
  endfunction

  function automatic void finish_matching();
    set_state[array_tag % 8] = SET_READY;
    set_held[array_tag % 8] = 1'b0;
    array_tag = -1;
    if (pending_tag >= 0) begin
      start_matching(pending_tag, 1'b0);
      pending_tag = -1;
    end
  endfunction

  function automatic void abandon_matching(int tag);
    set_state[tag % 8] = SET_NONE;
    set_held[tag % 8] = 1'b0;
    array_tag = -1;
    last_start = -1000000;
    if (pending_tag >= 0) begin
      set_state[pending_tag % 8] = SET_NONE;
      pending_tag = -1;
    end
  endfunction

  function automatic void frame_complete(longint n);
    int tag;
    tag = next_tag;
    next_tag++;
    newest_tag = tag;
    frame_pix[tag % 8] = collect_pix;
    frame_edge[tag % 8] = n;
    set_used[tag % 8] = 1'b0;
    set_invalid[tag % 8] = 1'b0;
    set_held[tag % 8] = 1'b0;
    // only set N-1 can still be used once frame N is complete
    for (int i = 0; i < 8; i++)
      if (i != tag % 8 && i != (tag + 7) % 8)
        set_invalid[i] = 1'b1;
    count_event(CNT_FRAMES);
    if (debug)
      $display("model: frame %0d complete at edge %0d%s, array on %0d", tag, n, chain_valid ? "" : " (no reference)", array_tag);
    if (!chain_valid) begin
      set_state[tag % 8] = SET_ZERO;
      /*verilator unroll_disable*/
      for (int zone = 0; zone < ZONES; zone++) begin
        set_weight[tag % 8][zone] = '0;
        set_source_valid[tag % 8][zone] = 1'b0;
        set_source[tag % 8][zone] = 0;
      end
    end else if (array_tag < 0) begin
      start_matching(tag, 1'b1);
    end else begin
      if (pending_tag >= 0)
        set_state[pending_tag % 8] = SET_NONE;
      pending_tag = tag;
      set_state[tag % 8] = SET_PENDING;
    end
    chain_valid = 1'b1;
  endfunction

  function automatic void frame_discard(longint n);
    if (debug)
      $display("model: short frame of %0d words discarded at edge %0d", word_count, n);
    discard_edge = n;
    count_event(CNT_SHORT_FRAMES);
    irq_status[3] = 1'b1;
    chain_valid = 1'b0;
    if (array_tag >= 0)
      abandon_matching(array_tag);
    for (int i = 0; i < 8; i++)
      set_invalid[i] = 1'b1;
  endfunction

  function automatic void intensity_word(bit first, logic [63:0] word, longint n);
    if (first) begin
      if (framing)
        frame_discard(n);
      framing = 1'b1;
      word_count = 0;
    end
    if (framing) begin
      for (int i = 0; i < 8; i++)
        collect_pix[(word_count / 8) * 64 + (word_count % 8) * 8 + i] = word[8 * i +: 8];
      word_count++;
      if (word_count == FRAME_WORDS) begin
        framing = 1'b0;
        frame_complete(n);
      end
    end
  endfunction

  function automatic void burst_start(longint n, int id);
    int tag;
    bit after_frame;
    in_burst = 1'b1;
    burst_beats = 0;
    burst_overrun = 1'b0;
    burst_id = id;
    burst_mismatches = 0;
    burst_first_edge = n;
    burst_late = 1'b0;
    burst_noset = 1'b0;
    burst_descriptor = 1'b0;
    burst_set_ok = 1'b1;
    burst_zero_ok = 1'b1;
    read_bank = 1 - write_bank;
    tag = newest_tag - 1;
    burst_tag = tag;
    burst_form = FORM_ZERO;
    // The edge after a completion or a discard presents the weight-0 form, whatever the set's state
    after_frame = (newest_tag >= 0 && n == frame_edge[newest_tag % 8] + 1) || n == discard_edge + 1;
    if (newest_tag >= 1 && after_frame) begin
      if (!set_used[tag % 8] && !set_invalid[tag % 8]
          && (set_state[tag % 8] == SET_READY || set_state[tag % 8] == SET_MATCHING))
        burst_late = 1'b1;
    end else if (newest_tag >= 1) begin
      case (set_state[tag % 8])
        SET_ZERO, SET_READY:
          if (!set_used[tag % 8] && !set_invalid[tag % 8]) begin
            // the zone-0 descriptor of set N-1 is read only once frame N is complete
            if (set_state[tag % 8] == SET_READY && n - frame_edge[newest_tag % 8] < SET_MARGIN) begin
              burst_form = FORM_EITHER;
              burst_descriptor = 1'b1;
            end else
              burst_form = FORM_SET;
          end
        SET_MATCHING:
          if (!set_invalid[tag % 8]) begin
            if (n - set_start[tag % 8] < earliest_offset(tag))
              burst_late = 1'b1;
            else
              burst_form = FORM_EITHER;
          end
        default: ;
      endcase
    end
    if (debug)
      $display("model: burst %0d first beat at edge %0d, newest frame %0d, set %0d state %0d, %0d cycles after its start%s, form %0d",
               id, n, newest_tag, tag, (tag >= 0) ? set_state[tag % 8] : -1, (tag >= 0) ? n - set_start[tag % 8] : 0,
               (tag >= 0 && set_from_idle[tag % 8]) ? " from idle" : "", burst_form);
    if (burst_form == FORM_SET)
      set_used[tag % 8] = 1'b1;
    else if (burst_form == FORM_EITHER) begin
      if (!burst_descriptor)
        set_held[tag % 8] = 1'b1;
    end else if (burst_late)
      late_burst(tag);
    else begin
      burst_noset = 1'b1;
      count_event(CNT_NOSET);
    end
  endfunction

  // The burst drops set N-1, its matching if it still runs and any matching of frame N, which is skipped
  function automatic void late_burst(int tag);
    burst_late = 1'b1;
    count_event(CNT_LATE);
    irq_status[2] = 1'b1;
    set_used[tag % 8] = 1'b1;
    if (array_tag == tag || array_tag == tag + 1)
      abandon_matching(array_tag);
    else if (pending_tag == tag + 1) begin
      set_state[pending_tag % 8] = SET_NONE;
      pending_tag = -1;
    end
  endfunction

  function automatic void burst_beat(logic [383:0] data, logic [511:0] out_data, longint n);
    int zone;
    int quarter;
    bit set_match;
    bit zero_match;
    int mismatch_lane;
    zone = burst_beats / 4;
    quarter = burst_beats % 4;
    set_match = 1'b1;
    zero_match = 1'b1;
    mismatch_lane = -1;

    // a probed set's weight is read from lane 0 of each zone, and must be one of the values written
    if (burst_tag >= 0 && burst_tag == probe_tag && quarter == 0) begin
      int count;
      int previous;
      count = int'(data[11:0]);
      previous = (set_source_valid[burst_tag % 8][zone] && bank_valid[read_bank])
                 ? int'(bank[read_bank][set_source[burst_tag % 8][zone] * BINS]) : 0;
      probe_weight[zone] = -1;
      /*verilator unroll_disable*/
      for (int w = 0; w < 256; w++)
        if (probe_written[w] && accumulate(previous, w, count) == int'(out_data[15:0]))
          probe_weight[zone] = w;
      if (probe_weight[zone] >= 0)
        set_weight[burst_tag % 8][zone] = 8'(probe_weight[zone]);
    end

    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++) begin
      int bin;
      int count;
      int previous;
      int expect_set;
      int seen;
      bit source_valid;
      bin = 32 * quarter + lane;
      count = int'(data[12 * lane +: 12]);
      source_valid = (burst_tag >= 0) && set_source_valid[burst_tag % 8][zone] && bank_valid[read_bank];
      previous = source_valid ? int'(bank[read_bank][set_source[burst_tag % 8][zone] * BINS + bin]) : 0;
      expect_set = (burst_tag >= 0) ? accumulate(previous, int'(set_weight[burst_tag % 8][zone]), count) : count;
      seen = int'(out_data[16 * lane +: 16]);
      result_set[zone * BINS + bin] = 16'(expect_set);
      result_zero[zone * BINS + bin] = 16'(count);
      if (seen != expect_set)
        set_match = 1'b0;
      if (seen != count)
        zero_match = 1'b0;
      if (mismatch_lane < 0 && ((burst_form == FORM_SET && seen != expect_set) || (burst_form == FORM_ZERO && seen != count)))
        mismatch_lane = lane;
    end
    if (!set_match)
      burst_set_ok = 1'b0;
    if (!zero_match)
      burst_zero_ok = 1'b0;
    if (mismatch_lane >= 0)
      burst_mismatches++;
    if (mismatch_lane >= 0 && burst_mismatches <= 3) begin
      int bin;
      int count;
      bin = 32 * quarter + mismatch_lane;
      count = int'(data[12 * mismatch_lane +: 12]);
      fail($sformatf("burst %0d beat %0d (zone %0d bin %0d): out %0d, expected %0d (%s form, weight %0d, source %0d valid %0b, count %0d)",
        burst_id, burst_beats, zone, bin, out_data[16 * mismatch_lane +: 16],
        (burst_form == FORM_SET) ? result_set[zone * BINS + bin] : result_zero[zone * BINS + bin],
        (burst_form == FORM_SET) ? "set" : "weight-0",
        (burst_tag >= 0) ? set_weight[burst_tag % 8][zone] : 8'd0,
        (burst_tag >= 0) ? set_source[burst_tag % 8][zone] : 0,
        (burst_tag >= 0) ? set_source_valid[burst_tag % 8][zone] && bank_valid[read_bank] : 1'b0,
        count));
    end
    burst_beats++;
  endfunction

  function automatic void burst_end();
    burst_record_t record;
    if (burst_form == FORM_EITHER && burst_descriptor) begin
      if (burst_set_ok && !burst_zero_ok) begin
        burst_form = FORM_SET;
        set_used[burst_tag % 8] = 1'b1;
      end else begin
        if (!burst_zero_ok || burst_set_ok)
          fail($sformatf("burst %0d: output fits %s", burst_id, burst_set_ok ? "both forms, so the set decision cannot be seen" : "neither the set nor the weight-0 form"));
        // the set was not presented yet, so the burst is late: it drops the set and the matching of frame N
        burst_form = FORM_ZERO;
        late_burst(burst_tag);
      end
    end else if (burst_form == FORM_EITHER) begin
      if (burst_set_ok && !burst_zero_ok) begin
        burst_form = FORM_SET;
        set_used[burst_tag % 8] = 1'b1;
        finish_matching();
      end else if (burst_zero_ok && !burst_set_ok) begin
        burst_form = FORM_ZERO;
        late_burst(burst_tag);
      end else begin
        fail($sformatf("burst %0d: output fits %s", burst_id, burst_set_ok ? "both forms, so the set decision cannot be seen" : "neither the set nor the weight-0 form"));
        burst_form = FORM_ZERO;
        late_burst(burst_tag);
      end
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < burst_beats * 32; index++) begin
      int zone;
      int bin;
      zone = index / (4 * 32);
      bin = index % (4 * 32);
      bank[write_bank][zone * BINS + bin] = (burst_form == FORM_SET) ? result_set[zone * BINS + bin] : result_zero[zone * BINS + bin];
    end
    bank_valid[write_bank] = (burst_beats == BEATS);
    write_bank = 1 - write_bank;
    if (burst_beats == BEATS)
      count_event(CNT_BURSTS);
    else begin
      count_event(CNT_SHORT_BURSTS);
      irq_status[1] = 1'b1;
      irq_short_edge = model_edge + 1;
    end
    if (burst_mismatches > 0)
      fail($sformatf("burst %0d: %0d of %0d beats differ from the model", burst_id, burst_mismatches, burst_beats));
    record.id = burst_id;
    record.beats = burst_beats;
    record.form = burst_form;
    record.late = burst_late;
    record.noset = burst_noset;
    record.mismatches = burst_mismatches;
    record.set_tag = burst_tag;
    record.first_edge = burst_first_edge;
    record.set_start = (burst_tag >= 0) ? set_start[burst_tag % 8] : 0;
    record.first_ns = burst_first_ns;
    record.last_ns = burst_last_ns;
    burst_log.push_back(record);
    in_burst = 1'b0;
  endfunction

  function automatic void apply_event(model_event_t item);
    case (item.kind)
      EVENT_CTRL: begin
        if (item.a[0] && !model_enable)
          model_fresh();
        if (!item.a[0] && model_enable && array_tag >= 0)
          abandon_matching(array_tag);
        if (!item.a[0])
          framing = 1'b0;
        model_enable = item.a[0];
      end
      EVENT_WEIGHT:    model_weights[item.a] = 8'(item.b);
      EVENT_CLEAR:     counters[item.a] = 0;
      // the port sets bit 1 of a short burst one edge after the model ends it, and a set wins over a clear
      EVENT_IRQ_CLEAR: irq_status = irq_status & ~(5'(item.a) & ((irq_short_edge == item.at_edge) ? 5'b11101 : 5'b11111));
      EVENT_IRQ_SET:   irq_status = irq_status | 5'(item.a);
      EVENT_IRQ_ENABLE: irq_enable = 5'(item.a);
      default: ;
    endcase
  endfunction

  // One step of the model at edge n, with the output that edge n + LATENCY drove
  function automatic void model_step(longint n, logic out_valid, logic [511:0] out_data);
    int slot;
    bit qualified;
    bit disabling;
    model_event_t disable_event;
    slot = int'(n % RING);
    model_edge = n;
    qualified = (out_valid === 1'b1);

    // a core reset after edge n clears the pipeline, so the sample belongs to the reset
    for (int k = 1; k <= LATENCY + 1; k++)
      if (ring_reset[int'((n + k) % RING)]) begin
        if (qualified)
          fail("hist_out_valid high after a core reset was asserted");
        qualified = 1'b0;
        out_seen = 1'b0;
      end

    if (ring_reset[slot]) begin
      model_reset();
      while (model_events.size() > 0 && model_events[0].at_edge <= n)
        void'(model_events.pop_front());
      return;
    end

    // A word or a beat taken at the edge of a disabling write is handled as if the block were still enabled
    disabling = 1'b0;
    while (model_events.size() > 0 && model_events[0].at_edge <= n) begin
      model_event_t item;
      item = model_events.pop_front();
      if (item.kind == EVENT_CTRL && !item.a[0] && item.at_edge == n && model_enable) begin
        disabling = 1'b1;
        disable_event = item;
      end else
        apply_event(item);
    end

    if (array_tag >= 0 && !set_held[array_tag % 8] && n - set_start[array_tag % 8] >= ready_offset(array_tag))
      finish_matching();

    // A frame completed at edge n counts for bursts from edge n+1, so the beat goes before the word
    if (qualified) begin
      if (!ring_valid[slot])
        fail("hist_out_valid with no beat taken six edges before");
      else begin
        if (!in_burst || burst_gap >= BURST_GAP) begin
          if (in_burst)
            burst_end();
          burst_start(n, ring_id[slot]);
          burst_first_ns = ring_ns[slot];
        end
        if (burst_beats >= BEATS)
          fail($sformatf("burst %0d: beat %0d accepted before a gap", burst_id, burst_beats));
        else
          burst_beat(ring_data[slot], out_data, n);
        burst_last_ns = ring_ns[int'((n + LATENCY) % RING)];
        if (accepted.exists(ring_id[slot]))
          accepted[ring_id[slot]]++;
        else
          accepted[ring_id[slot]] = 1;
      end
      burst_gap = 0;
      last_out_data = out_data;
      out_seen = 1'b1;
    end else begin
      if (out_seen && out_data !== last_out_data)
        fail("hist_out_data changed with hist_out_valid low");
      if (in_burst && ring_valid[slot] && burst_beats == BEATS && !burst_overrun) begin
        burst_overrun = 1'b1;
        count_event(CNT_OVERRUN);
        irq_status[1] = 1'b1;
      end
      if (burst_gap < BURST_GAP)
        burst_gap++;
      if (in_burst && burst_gap == BURST_GAP)
        burst_end();
    end

    if (ring_take[slot])
      intensity_word(ring_first[slot], ring_word[slot], n);

    if (disabling)
      apply_event(disable_event);
  endfunction

  function automatic void push_event(int kind, int a, int b);
    push_event_at(cycle, kind, a, b);
  endfunction

  function automatic void push_event_at(longint at_edge, int kind, int a, int b);
    model_event_t item;
    item.at_edge = at_edge;
    item.kind = kind;
    item.a = a;
    item.b = b;
    model_events.push_back(item);
  endfunction

  // AHB MASTER
  // The master, the sources and the stream runner are persistent processes fed by request queues, because a
  // simulator that inlines every task call would otherwise copy their bodies into every caller.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int           ahb_issued = 0;
  int           ahb_completed = 0;
  event         ahb_done;
  logic [31:0]  ahb_result_data [int];
  int           ahb_result_resp [int];

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    ahb_dphase = 1'b0;
  endtask

  initial begin : ahb_master
    forever begin
      ahb_request_t request;
      int          waits;
      bit          error_first;
      bit          aborted;
      logic [31:0] rdata;
      int          resp;
      wait (ahb_requests.size() > 0);
      request = ahb_requests[0];
      waits = 0;
      error_first = 1'b0;
      aborted = 1'b0;
      rdata = '0;
      resp = RESP_OKAY;

      // address phase
      @(negedge hclk);
      if (hresetn !== 1'b1)
        aborted = 1'b1;
      else begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = request.address;
        hwrite = request.write;
        hsize  = request.size;
        do begin
          @(negedge hclk);
          if (hresetn !== 1'b1)
            aborted = 1'b1;
          else if (++waits > 400) begin
            fail("AHB address phase never taken");
            aborted = 1'b1;
          end
        end while (!aborted && h_ready_q !== 1'b1);
      end

      // data phase
      if (!aborted) begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = request.write ? request.wdata : random32();
        ahb_dphase = 1'b1;
        waits = 0;
        while (!aborted) begin
          @(negedge hclk);
          if (hresetn !== 1'b1)
            aborted = 1'b1;
          else if (h_readyout_q === 1'b1)
            break;
          else begin
            if (h_resp_q === 1'b1)
              error_first = 1'b1;
            else if (error_first)
              fail("ERROR response dropped before its second cycle");
            if (++waits > 400) begin
              fail($sformatf("AHB data phase at 0x%03h never completed", request.address));
              aborted = 1'b1;
            end
          end
        end
      end
      ahb_idle();

      if (aborted)
        resp = RESP_ABORT;
      else begin
        rdata = h_rdata_q;
        if (h_resp_q === 1'b1) begin
          resp = RESP_ERROR;
          if (!error_first)
            fail($sformatf("one-cycle ERROR response at 0x%03h", request.address));
        end else begin
          resp = RESP_OKAY;
          if (error_first)
            fail($sformatf("ERROR first cycle followed by OKAY at 0x%03h", request.address));
          if (!request.write && $isunknown(rdata))
            fail($sformatf("unknown read data at 0x%03h", request.address));
        end
      end
      ahb_result_data[ahb_completed] = rdata;
      ahb_result_resp[ahb_completed] = resp;
      void'(ahb_requests.pop_front());
      ahb_completed++;
      -> ahb_done;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int resp);
    ahb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    ticket = ahb_issued;
    ahb_issued++;
    ahb_requests.push_back(request);
    while (ahb_completed <= ticket)
      @(ahb_done);
    rdata = ahb_result_data[ticket];
    resp = ahb_result_resp[ticket];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit expect_okay = 1'b1);
    logic [31:0] rdata;
    int resp;
    ahb_transfer(1'b1, address, value, 3'd2, rdata, resp);
    if (expect_okay && resp != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h: response %0d", value, address, resp));
    if (resp == RESP_OKAY)
      model_write(address, value, cycle);
  endtask

  function automatic void model_write(input logic [11:0] address, input logic [31:0] value, input longint at_edge);
    if (address == REG_CTRL)
      push_event_at(at_edge, EVENT_CTRL, int'(value), 0);
    else if (address >= REG_WEIGHT && address < REG_WEIGHT + 64)
      push_event_at(at_edge, EVENT_WEIGHT, int'((address - REG_WEIGHT) / 4), int'(value[7:0]));
    else if (address >= REG_LATE && address <= REG_BURSTS)
      push_event_at(at_edge, EVENT_CLEAR, int'((address - REG_LATE) / 4), 0);
    else if (address == REG_IRQ_STATUS)
      push_event_at(at_edge, EVENT_IRQ_CLEAR, int'(value[4:0]), 0);
    else if (address == REG_IRQ_ENABLE)
      push_event_at(at_edge, EVENT_IRQ_ENABLE, int'(value[4:0]), 0);
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit expect_okay = 1'b1);
    int resp;
    ahb_transfer(1'b0, address, '0, 3'd2, value, resp);
    if (expect_okay && resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h: response %0d", address, resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03h): read 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // TIMED REGISTER ACCESS
  // The slave raises its request two hclk edges after the address phase, and the access takes effect at the third
  // clk edge after that: two synchronizer edges, then the edge that ends the access cycle. A write changes its
  // register at that edge, and a read returns the value held before it. The disable step of the control run checks
  // this against the last beat taken.
  function automatic real request_phase(longint address_hedge);
    real request_ns;
    request_ns = hclk_edge_ns + real'(address_hedge + 2 - hcycle) * hclk_step_ns;
    return (request_ns - clk_edge_ns) / clk_step_ns;
  endfunction

  function automatic longint access_edge(longint address_hedge);
    return cycle + longint'($floor(request_phase(address_hedge))) + 3;
  endfunction

  // A request edge within 0.1 ns of a clk edge could be taken on either side of it
  function automatic bit access_clear(longint address_hedge);
    real fraction;
    fraction = request_phase(address_hedge) - $floor(request_phase(address_hedge));
    return fraction * clk_step_ns > 0.1 && (1.0 - fraction) * clk_step_ns > 0.1;
  endfunction

  // The first address phase whose access lands at or after 'earliest' (or exactly on it), with the bus idle and the
  // previous handshake over
  task automatic plan_access(input longint earliest, input bit exact, output longint address_hedge, output longint access_at,
                             output bit found);
    wait (ahb_requests.size() == 0);
    /*verilator unroll_disable*/
    repeat (4) @(negedge hclk);
    address_hedge = hcycle + 2;
    while (access_edge(address_hedge) < earliest || !access_clear(address_hedge))
      address_hedge++;
    access_at = access_edge(address_hedge);
    found = !exact || access_at == earliest;
  endtask

  // A write's model event is queued for its edge before the access starts
  task automatic issue_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input longint address_hedge, input longint access_at, output logic [31:0] rdata);
    int resp;
    if (hcycle > address_hedge - 2)
      fail($sformatf("access to 0x%03h: address phase at hclk edge %0d missed", address, address_hedge));
    while (hcycle < address_hedge - 2)
      @(negedge hclk);
    if (write)
      model_write(address, wdata, access_at);
    ahb_transfer(write, address, wdata, 3'd2, rdata, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("timed access to 0x%03h: response %0d", address, resp));
  endtask

  // STIMULUS
  task automatic wait_cycles(input int count);
    /*verilator unroll_disable*/
    repeat (count) @(negedge clk);
  endtask

  // Returns at the negedge that drives inputs for edge 'target'
  task automatic wait_slot(input longint target, input string what);
    @(negedge clk);
    while (cycle < target - 1)
      @(negedge clk);
    if (cycle > target - 1)
      fail($sformatf("%s: slot for edge %0d missed", what, target));
  endtask

  task automatic wait_until(input longint target);
    @(negedge clk);
    while (cycle < target - 1)
      @(negedge clk);
  endtask

  function automatic logic [7:0] texture(int x, int y, int seed_value);
    int unsigned hash;
    logic [7:0] mask;
    hash = mix32(int'(x * 7919 + y * 104729) ^ (seed_value * 32'h9e3779b9));
    case (((x >>> 4) + (y >>> 3)) & 3)
      0:       mask = 8'hFF;
      1:       mask = 8'h3F;
      2:       mask = 8'h0F;
      default: mask = 8'h03;
    endcase
    return 8'(32 + (hash & mask));
  endfunction

  function automatic void make_frame(output frame_t pix, input int kind, input int shift_x, input int shift_y,
                                     input int noise, input int seed_value);
    /*verilator unroll_disable*/
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 64; x++) begin
        int value;
        case (kind)
          KIND_TEXTURE: value = int'(texture(x + shift_x, y + shift_y, seed_value));
          KIND_STRIPES: value = ((((x + shift_x) % 4) + 4) % 4 < 2) ? 200 : 40;
          KIND_FLAT:    value = 100 + shift_x;
          default:      value = int'(random32() & 32'hFF);
        endcase
        if (noise > 0)
          value = value + random_range(-noise, noise);
        if (value < 0)
          value = 0;
        if (value > 255)
          value = 255;
        pix[y * 64 + x] = 8'(value);
      end
  endfunction

  function automatic logic [63:0] frame_word(const ref frame_t pix, input int word);
    logic [63:0] value;
    for (int i = 0; i < 8; i++)
      value[8 * i +: 8] = pix[(word / 8) * 64 + (word % 8) * 8 + i];
    return value;
  endfunction

  bit stop_intensity = 1'b0;

  task automatic intensity_idle();
    intensity_valid = 1'b0;
    intensity_first = 1'(random32() & 1);
    intensity_data  = {random32(), random32()};
  endtask

  // INTENSITY SOURCE
  typedef struct {
    int     kind;
    int     shift_x;
    int     shift_y;
    int     noise;
    int     seed_value;
    int     first_word;
    int     count;
    bit     mark;
    longint last_edge;   // the last word is taken no earlier than this edge
    int     step;        // cycles between words when on schedule
  } words_request_t;

  words_request_t words_requests [$];
  int             words_issued = 0;
  int             words_completed = 0;
  event           words_done;
  longint         words_done_edge [int];
  frame_t         source_pix;

  initial begin : intensity_source
    forever begin
      words_request_t request;
      int     index;
      longint target;
      longint done;
      wait (words_requests.size() > 0);
      request = words_requests[0];
      make_frame(source_pix, request.kind, request.shift_x, request.shift_y, request.noise, request.seed_value);
      index = 0;
      done = 0;
      @(negedge clk);
      while (index < request.count && !stop_intensity) begin
        if (intensity_valid && intensity_took) begin
          index++;
          if (index == request.count)
            done = cycle;
          intensity_idle();
          if (index == request.count)
            break;
        end
        target = request.last_edge - longint'(request.count - 1 - index) * request.step;
        if (!intensity_valid && cycle + 1 >= target) begin
          intensity_valid = 1'b1;
          intensity_first = request.mark && (index == 0);
          intensity_data  = frame_word(source_pix, request.first_word + index);
        end else if (!intensity_valid)
          intensity_idle();
        @(negedge clk);
      end
      intensity_idle();
      words_done_edge[words_completed] = done;
      void'(words_requests.pop_front());
      words_completed++;
      -> words_done;
    end
  end

  task automatic send_words(input int kind, input int shift_x, input int shift_y, input int noise, input int seed_value,
                            input int first_word, input int count, input bit mark, input longint last_edge,
                            input int step, output longint done_edge);
    words_request_t request;
    int ticket;
    request.kind = kind;
    request.shift_x = shift_x;
    request.shift_y = shift_y;
    request.noise = noise;
    request.seed_value = seed_value;
    request.first_word = first_word;
    request.count = count;
    request.mark = mark;
    request.last_edge = last_edge;
    request.step = step;
    ticket = words_issued;
    words_issued++;
    words_requests.push_back(request);
    while (words_completed <= ticket)
      @(words_done);
    done_edge = words_done_edge[ticket];
  endtask

  int arith_quiet_burst = -1;

  function automatic logic [383:0] make_counts(int mode, int burst, int beat);
    logic [383:0] data;
    int zone;
    zone = beat / 4;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++) begin
      int bin;
      int value;
      bin = 32 * (beat % 4) + lane;
      case (mode)
        COUNT_RANDOM: value = int'(random32() & 12'hFFF);
        COUNT_MAX:    value = 4095;
        COUNT_ZERO:   value = 0;
        COUNT_ARITH: begin
          case (bin)
            0:       value = (burst == 0) ? 128 : 0;
            1:       value = (burst == 0) ? 1 : 0;
            2, 3:    value = 4095;
            4:       value = 0;
            5:       value = (burst == arith_quiet_burst) ? 0 : 1;
            default: value = int'(random32() & 12'hFFF);
          endcase
        end
        default: begin
          case ((zone + burst) % 8)
            0:       value = 4095;
            1:       value = 0;
            2:       value = int'(random32() & 12'h00F);
            3:       value = (lane == 0 || lane == 31) ? 4095 : int'(random32() & 12'h0FF);
            default: value = int'(random32() & 12'hFFF);
          endcase
        end
      endcase
      data[12 * lane +: 12] = 12'(value);
    end
    return data;
  endfunction

  // HISTOGRAM SOURCE
  typedef struct {
    int     id;
    longint first_edge;  // edge that takes beat 0, or 0 for the next one
    int     beats;
    int     mode;
    int     idle;        // after every idle-th beat, 1 to 7 idle cycles; 0 for none
  } burst_request_t;

  burst_request_t burst_requests [$];
  int             bursts_issued = 0;
  int             bursts_completed = 0;
  event           bursts_done;

  initial begin : histogram_source
    forever begin
      burst_request_t request;
      wait (burst_requests.size() > 0);
      request = burst_requests[0];
      @(negedge clk);
      if (request.first_edge > 0) begin
        while (cycle < request.first_edge - 1)
          @(negedge clk);
        if (cycle > request.first_edge - 1)
          fail($sformatf("burst %0d: slot for edge %0d missed", request.id, request.first_edge));
      end
      /*verilator unroll_disable*/
      for (int beat = 0; beat < request.beats; beat++) begin
        hist_in_valid = 1'b1;
        hist_in_data  = make_counts(request.mode, request.id, beat);
        drive_id      = request.id;
        drive_beat    = beat;
        @(negedge clk);
        if (request.idle > 0 && beat % request.idle == request.idle - 1 && beat + 1 < request.beats) begin
          hist_in_valid = 1'b0;
          hist_in_data  = {12{random32()}};
          drive_id      = -1;
          drive_beat    = -1;
          /*verilator unroll_disable*/
          repeat (1 + (beat / request.idle) % (BURST_GAP - 1))
            @(negedge clk);
        end
      end
      hist_in_valid = 1'b0;
      hist_in_data  = {12{random32()}};
      drive_id      = -1;
      drive_beat    = -1;
      void'(burst_requests.pop_front());
      bursts_completed++;
      -> bursts_done;
    end
  end

  task automatic send_burst(input int id, input longint first_edge, input int beats, input int mode, input int idle = 0);
    burst_request_t request;
    int ticket;
    request.id = id;
    request.first_edge = first_edge;
    request.beats = beats;
    request.mode = mode;
    request.idle = idle;
    ticket = bursts_issued;
    bursts_issued++;
    burst_requests.push_back(request);
    while (bursts_completed <= ticket)
      @(bursts_done);
  endtask

  // Waits until the model has logged burst 'id'; returns its index in the log or -1
  task automatic wait_burst(input int id, input int limit, output int index);
    index = -1;
    /*verilator unroll_disable*/
    for (int waited = 0; waited < limit && index < 0; waited++) begin
      @(negedge clk);
      /*verilator unroll_disable*/
      foreach (burst_log[i])
        if (burst_log[i].id == id)
          index = i;
    end
  endtask

  task automatic check_outcome(input int id, input int expected, output int index);
    string seen;
    wait_burst(id, BEATS + 64, index);
    if (index < 0) begin
      if (expected != EXPECT_DROPPED)
        fail($sformatf("burst %0d: no beat accepted", id));
      return;
    end
    seen = (burst_log[index].form == FORM_SET) ? "set" : burst_log[index].late ? "late" : "noset";
    case (expected)
      EXPECT_SET:     if (burst_log[index].form != FORM_SET) fail($sformatf("burst %0d took the %s form, expected the set form", id, seen));
      EXPECT_LATE:    if (!burst_log[index].late) fail($sformatf("burst %0d: %s, expected a late burst", id, seen));
      EXPECT_NOSET:   if (!burst_log[index].noset) fail($sformatf("burst %0d: %s, expected a burst with no set", id, seen));
      EXPECT_DROPPED: fail($sformatf("burst %0d: %0d beats accepted, expected none", id, burst_log[index].beats));
      default: ;
    endcase
  endtask

  task automatic expect_accepted(input int id, input int beats);
    int seen;
    seen = accepted.exists(id) ? accepted[id] : 0;
    if (seen != beats)
      fail($sformatf("burst %0d: %0d beats accepted, expected %0d", id, seen, beats));
  endtask

  // CONFIGURATION AND CHECKS
  logic [7:0] weight_table [16] = '{255, 250, 240, 224, 200, 176, 160, 128, 112, 96, 64, 48, 32, 16, 1, 0};

  task automatic write_weights(input logic [7:0] table_values [16]);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      reg_write(REG_WEIGHT + 12'(4 * i), {24'h5A5A5A, table_values[i]});
  endtask

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    // A falling edge after time 0, which every simulator sees as an event
    if ($realtime == 0.0)
      #1.0;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    /*verilator unroll_disable*/
    repeat (12) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    rst_n   = 1'b1;
    /*verilator unroll_disable*/
    repeat (6) @(posedge hclk);
    if ($isunknown({hreadyout, hresp, intensity_ready, hist_out_valid, irq}))
      fail("control output unknown after reset");
  endtask

  task automatic configure(input bit enable = 1'b1);
    reg_expect(REG_ID, ID_VALUE, "ID");
    write_weights(weight_table);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    if (enable)
      reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    wait_cycles(2 * LATENCY + 24);
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++) begin
      reg_read(REG_LATE + 12'(4 * i), value);
      if (value !== 32'(counters[i]))
        fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d", where, REG_LATE + 12'(4 * i), value, counters[i]));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value !== {27'd0, irq_status})
      fail($sformatf("%s: IRQ_STATUS reads 0x%0h, expected 0x%0h", where, value, irq_status));
    /*verilator unroll_disable*/
    repeat (6) @(negedge hclk);
    if (irq !== |(irq_status & irq_enable))
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", where, irq, irq_status, irq_enable));
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  // STREAM RUNNER
  typedef struct {
    int kind;
    int shift_x;
    int shift_y;
    int noise;
    int delay;        // this frame alone completes later by this many cycles (earlier if negative)
    int hold;         // this frame and all later ones complete later by this many cycles
    bit late;         // this frame alone completes late, so that the next one follows it too soon for its set
    int table_index;  // weight table written before this frame completes, or -1
  } frame_plan_t;

  typedef struct {
    int code;         // delay after the frame's completion, or one of the codes below
    int expected;
    int beats;
    int mode;
    int idle;
  } burst_plan_t;

  localparam int NO_BURST   = -1;
  localparam int SEARCH     = -2;
  localparam int AFTER_LATE = -3;
  localparam int SETTLE     = -4;
  localparam int SEARCH_END = -5;     // steps down from the measured delay until a burst is late
  localparam int AT_SET     = -1000;  // AT_SET + o: o cycles after the measured set delay
  localparam int SOON       = -2000;  // SOON + g: g cycles after a frame that completes long after its set
  localparam int LATE_MARGIN = 600;   // a late frame is followed this much sooner than its matching needs

  frame_plan_t frame_plan [$];
  burst_plan_t burst_plan [$];
  longint      frame_done [$];
  int          stream_ids [$];       // per frame from the second: burst id sent after it, or -1
  int          stream_codes [$];
  int          stream_delays [$];
  int          search_low = 0;       // search bounds, in cycles from the start of the probed set's matching
  int          search_high = 0;
  int          end_high = 0;
  bit          end_done = 1'b0;
  bit          stream_stop = 1'b0;
  int          stream_period = FRAME_CYCLES;
  int          stream_step = 13;
  int          frames_planned = 0;   // frames whose completion time is fixed
  logic [7:0]  tables [4][16];

  function automatic void plan_frame(int kind, int shift_x, int shift_y, int noise = 0, int table_index = -1, int hold = 0);
    frame_plan_t item;
    item.kind = kind;
    item.shift_x = shift_x;
    item.shift_y = shift_y;
    item.noise = noise;
    item.delay = 0;
    item.hold = hold;
    item.late = 1'b0;
    item.table_index = table_index;
    frame_plan.push_back(item);
  endfunction

  function automatic void plan_burst(int code, int expected = EXPECT_ANY, int beats = BEATS, int mode = COUNT_MIXED, int idle = 0);
    burst_plan_t item;
    item.code = code;
    item.expected = expected;
    item.beats = beats;
    item.mode = mode;
    item.idle = idle;
    burst_plan.push_back(item);
  endfunction

  function automatic longint planned_end(longint first_end, int k);
    longint result;
    result = first_end + longint'(k) * stream_period;
    /*verilator unroll_disable*/
    for (int i = 0; i <= k; i++)
      result += frame_plan[i].hold;
    return result;
  endfunction

  function automatic longint frame_end(longint first_end, int k);
    longint result;
    result = planned_end(first_end, k) + frame_plan[k].delay;
    if (frame_plan[k].late) begin
      if (!match_measured)
        fail("late frame planned before the array time was measured");
      result += FRAME_CYCLES - match_cycles + LATE_MARGIN;
    end
    return result;
  endfunction

  function automatic bit is_at_set(int code);
    return code >= AT_SET - 100 && code <= AT_SET + 100;
  endfunction

  function automatic bit is_soon(int code);
    return code >= SOON && code < SOON + SET_MARGIN;
  endfunction

  // A probe places the set's next frame early, so that the burst 64 cycles after it comes a planned time after
  // the start of the set's matching
  function automatic bit is_probe(int code);
    return code == SEARCH || (code == SEARCH_END && !end_done) || is_at_set(code);
  endfunction

  // A probe or a burst soon after its frame needs its frame placed one frame ahead
  function automatic bit is_placed(int code);
    return is_probe(code) || is_soon(code);
  endfunction

  // Start of the matching of the newest frame as the model has it, or -1 if it is not matched
  function automatic longint model_start(int tag, output bit from_idle);
    from_idle = 1'b0;
    if (tag < 0 || set_invalid[tag % 8])
      return -1;
    if (set_state[tag % 8] == SET_MATCHING) begin
      from_idle = set_from_idle[tag % 8];
      return set_start[tag % 8];
    end
    if (set_state[tag % 8] == SET_PENDING) begin
      if (frame_edge[tag % 8] > last_start + match_cycles)
        return frame_edge[tag % 8];
      return last_start + match_cycles;
    end
    return -1;
  endfunction

  function automatic int probe_latency(int code, output int expected);
    expected = EXPECT_ANY;
    if (!calibrated && code != SEARCH)
      fail("set delay used before it was measured");
    if (code == SEARCH) begin
      if (search_high - search_low > 1)
        return (search_low + search_high) / 2;
      expected = EXPECT_SET;
      return search_high;
    end
    if (code == SEARCH_END)
      return end_high - 1;
    return int'(set_latency) + (code - AT_SET);
  endfunction

  bit     stream_start_intensity = 1'b0;
  bit     stream_start_tables = 1'b0;
  bit     stream_start_bursts = 1'b0;
  int     stream_parts_done = 0;
  longint stream_first_end = 0;
  int     stream_first_id = 0;
  int     stream_seed = 0;

  initial begin : stream_intensity
    forever begin
      longint done;
      longint planned;
      wait (stream_start_intensity);
      stream_start_intensity = 1'b0;
      /*verilator unroll_disable*/
      for (int k = 0; k < frame_plan.size() && !stream_stop; k++) begin
        wait (frames_planned > k || stream_stop);
        if (stream_stop)
          break;
        planned = frame_end(stream_first_end, k);
        send_words(frame_plan[k].kind, frame_plan[k].shift_x, frame_plan[k].shift_y, frame_plan[k].noise, stream_seed,
                   0, FRAME_WORDS, 1'b1, planned, stream_step, done);
        // a free frame-store macro exists for every frame of a stream, so intensity_ready never holds one back
        if (done != planned && !stream_stop)
          fail($sformatf("stream frame %0d completed at edge %0d, planned for %0d", k, done, planned));
        frame_done.push_back(done);
      end
      stream_parts_done++;
    end
  end

  // A new table is written after the previous matching has ended and before its frame completes
  initial begin : stream_tables
    forever begin
      wait (stream_start_tables);
      stream_start_tables = 1'b0;
      /*verilator unroll_disable*/
      for (int k = 0; k < frame_plan.size() && !stream_stop; k++)
        if (frame_plan[k].table_index >= 0) begin
          wait_until(frame_end(stream_first_end, k) - 520);
          if (!stream_stop) begin
            write_weights(tables[frame_plan[k].table_index]);
            if (frame_done.size() > k)
              fail("weight table written after its frame completed");
          end
        end
      stream_parts_done++;
    end
  end

  initial begin : stream_bursts
    forever begin
      int  next_burst;
      bit  after_late;
      bit  probe_next;
      int  probe_planned;
      int  probe_expected;
      wait (stream_start_bursts);
      stream_start_bursts = 1'b0;
      next_burst = 0;
      after_late = 1'b0;
      probe_next = 1'b0;
      probe_planned = 0;
      probe_expected = EXPECT_ANY;
      /*verilator unroll_disable*/
      for (int k = 1; k < frame_plan.size(); k++) begin
        burst_plan_t item;
        int delay;
        int expected;
        bit probe;
        int index;
        int id;
        longint start;
        bit from_idle;
        int latency;
        if (!after_late && next_burst >= burst_plan.size())
          break;
        while (frame_done.size() <= k)
          @(negedge clk);
        probe = probe_next;
        probe_next = 1'b0;
        if (after_late) begin
          // the frame after a late burst is skipped, so this burst has no set
          item.code = AFTER_LATE;
          item.expected = EXPECT_NOSET;
          item.beats = BEATS;
          item.mode = COUNT_MIXED;
          item.idle = 0;
          after_late = 1'b0;
          probe = 1'b0;
        end else if (is_placed(burst_plan[next_burst].code) && !probe) begin
          // a probe needs a set that started as in the steady stream, after a burst that cannot be late
          item.code = SETTLE;
          item.expected = EXPECT_SET;
          item.beats = BEATS;
          item.mode = COUNT_MIXED;
          item.idle = 0;
        end else begin
          item = burst_plan[next_burst];
          next_burst++;
        end

        // the next burst can be a probe if its set's matching has started as in the steady stream; its next
        // frame is then placed now, once the model has taken frame k (LATENCY + 1 edges after the port).
        // Before a burst soon after its frame, that frame comes late, so that its set is long complete.
        if (!probe && (item.code == NO_BURST || item.expected == EXPECT_SET || item.expected == EXPECT_NOSET)
            && !is_soon(item.code) && next_burst < burst_plan.size() && is_soon(burst_plan[next_burst].code)
            && k + 1 < frame_plan.size()) begin
          frame_plan[k + 1].hold = LATE_MARGIN;
          probe_next = 1'b1;
        end else if (!probe && (item.code == NO_BURST || item.expected == EXPECT_SET || item.expected == EXPECT_NOSET)
            && !is_soon(item.code) && match_measured && next_burst < burst_plan.size()
            && is_probe(burst_plan[next_burst].code) && k + 1 < frame_plan.size()) begin
          wait_until(frame_done[k] + LATENCY + 3);
          start = model_start(newest_tag, from_idle);
          if (start >= 0 && from_idle == (match_cycles < FRAME_CYCLES)) begin
            probe_planned = probe_latency(burst_plan[next_burst].code, probe_expected);
            frame_plan[k + 1].delay = int'(start + probe_planned - SET_MARGIN - planned_end(stream_first_end, k + 1));
            probe_next = 1'b1;
          end
        end
        frames_planned = k + 2;

        stream_codes.push_back(item.code);
        if (item.code == NO_BURST) begin
          stream_ids.push_back(-1);
          stream_delays.push_back(-1);
          continue;
        end
        expected = item.expected;
        if (is_soon(item.code))
          delay = item.code - SOON;
        else if (probe) begin
          delay = SET_MARGIN;
          expected = (item.code == SEARCH) ? probe_expected : item.expected;
        end
        else if (item.code < 0)
          delay = SET_MARGIN;
        else
          delay = item.code;
        id = stream_first_id + k - 1;
        stream_ids.push_back(id);
        stream_delays.push_back(delay);
        send_burst(id, frame_done[k] + delay, item.beats, item.mode, item.idle);
        check_outcome(id, expected, index);
        latency = (index >= 0) ? int'(burst_log[index].first_edge - burst_log[index].set_start) : 0;
        if (index >= 0)
          $display("burst %0d, %0d cycles after frame %0d%0s: %0s", id, delay, k,
                   (probe && !is_soon(item.code)) ? $sformatf(" and %0d after the start of its set", latency) : "",
                   (burst_log[index].form == FORM_SET) ? "set form" : burst_log[index].late ? "late" : "no set");
        if (index >= 0 && burst_log[index].late)
          after_late = 1'b1;
        if (probe && index >= 0 && item.code == SEARCH_END) begin
          if (burst_log[index].form == FORM_SET)
            end_high = latency;
          else
            end_done = 1'b1;
        end else if (probe && index >= 0 && item.code == SEARCH && probe_expected == EXPECT_ANY) begin
          if (burst_log[index].form == FORM_SET && latency < search_high)
            search_high = latency;
          else if (burst_log[index].form != FORM_SET && latency > search_low)
            search_low = latency;
          if (search_high <= search_low)
            fail($sformatf("set delay search: set form at %0d cycles but not at %0d", search_high, search_low));
          else if (search_high - search_low == 1) begin
            calibrated = 1'b1;
            set_latency = search_high;
            end_high = search_high;
            $display("set delay: set k usable %0d cycles after its matching starts", search_high);
          end
        end
      end
      frames_planned = frame_plan.size();
      stream_stop = 1'b1;
      stream_parts_done++;
    end
  end

  // Starts 'lead' cycles after the array is idle, so that the stream's first set is not queued behind an old one
  task automatic run_stream(input int lead, input int first_id, input int seed_value);
    wait (array_tag < 0 && pending_tag < 0);
    frame_done.delete();
    stream_ids.delete();
    stream_codes.delete();
    stream_delays.delete();
    stream_stop = 1'b0;
    frames_planned = 2;
    stream_first_end = cycle + lead;
    stream_first_id = first_id;
    stream_seed = seed_value;
    stream_parts_done = 0;
    stream_start_intensity = 1'b1;
    stream_start_tables = 1'b1;
    stream_start_bursts = 1'b1;
    wait (stream_parts_done == 3);
    stream_stop = 1'b0;
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
  endtask

  function automatic void clear_plans();
    frame_plan.delete();
    burst_plan.delete();
  endfunction

  // Scene shifts of up to three pixels each way between frames
  int motion_x [10] = '{0, 1, 3, 0, -3, -1, 2, 0, -2, 3};
  int motion_y [10] = '{0, 0, 1, 3, 0, -3, -2, 2, 0, -1};

  function automatic void plan_moving_frames(int count, int noise, int start = 0);
    int sx;
    int sy;
    sx = 0;
    sy = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      sx += motion_x[(start + k) % 10];
      sy += motion_y[(start + k) % 10];
      plan_frame(KIND_TEXTURE, sx, sy, noise);
    end
  endfunction

  function automatic void print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // The array time of a frame, from STATUS[4] while frame 1 of a stream is matched from idle. Matching takes
  // whole rounds of 512 cycles and its set follows the last round by less than 64, so the busy time is rounded.
  task automatic measure_matching();
    logic [31:0] value;
    longint started;
    longint last_busy;
    longint busy_cycles;
    longint read_start;
    longint burst_first;
    bit seen_busy;
    while (frame_done.size() < 1)
      @(negedge clk);
    wait_cycles(40);
    reg_read(REG_STATUS, value);
    if (value[5:0] !== 6'b000001)
      fail($sformatf("STATUS 0x%02h after a first frame, expected enabled with no matching and no burst", value[5:0]));

    // burst 0 is placed 64 cycles after frame 1, so STATUS[5] is checked well inside and well after it
    while (frame_done.size() < 2)
      @(negedge clk);
    started = frame_done[1];
    burst_first = started + SET_MARGIN;
    seen_busy = 1'b0;
    last_busy = started;
    do begin
      read_start = cycle;
      reg_read(REG_STATUS, value);
      if (value[4] === 1'b1) begin
        seen_busy = 1'b1;
        last_busy = cycle;
      end
      if (read_start > burst_first + 16 && cycle < burst_first + BEATS - 1 && value[5] !== 1'b1)
        fail($sformatf("STATUS 0x%02h inside a burst, burst active low", value[5:0]));
      if (read_start > burst_first + BEATS + 2 * SET_MARGIN && value[5] !== 1'b0)
        fail($sformatf("STATUS 0x%02h after a burst, burst active high", value[5:0]));
    end while ((value[4] !== 1'b0 || !seen_busy) && cycle < started + FRAME_CYCLES + 4 * SET_MARGIN);
    if (!seen_busy || value[4] !== 1'b0) begin
      fail("STATUS[4] did not show the matching of a frame from idle");
      return;
    end
    busy_cycles = (last_busy + cycle) / 2 - started;
    match_cycles = ROUND_CYCLES * ((busy_cycles + ROUND_CYCLES / 2) / ROUND_CYCLES);
    if (match_cycles < ROUND_CYCLES || match_cycles > FRAME_CYCLES) begin
      fail($sformatf("STATUS[4] high for %0d cycles of a matching", busy_cycles));
      match_cycles = FRAME_CYCLES;
    end
    match_measured = 1'b1;
    search_low = int'(match_cycles);
    search_high = int'(match_cycles) + SET_MARGIN;
    $display("matching busy for about %0d cycles: %0d cycles of rounds a frame", busy_cycles, match_cycles);
  endtask

  // ABANDONED MATCHINGS
  localparam int ABANDON_RESET   = 0;
  localparam int ABANDON_DISABLE = 1;
  localparam int ABANDON_SHORT   = 2;
  localparam int ABANDON_LATE    = 3;
  localparam int SET_WAIT = FRAME_CYCLES + SET_MARGIN + 16;   // a set is complete this long after its frame at any n

  // A frame at a word a cycle while a frame-store macro is free is never held back
  task automatic rushed_frame(input int shift_x, input int shift_y, input int seed_value, input longint first_edge,
                              input string what, output longint done);
    longint started;
    started = cycle;
    send_words(KIND_TEXTURE, shift_x, shift_y, 5, seed_value, 0, FRAME_WORDS, 1'b1, first_edge + FRAME_WORDS - 1, 1, done);
    if (first_edge > 0 && done != first_edge + FRAME_WORDS - 1)
      fail($sformatf("%s: completed at edge %0d, planned for %0d", what, done, first_edge + FRAME_WORDS - 1));
    else if (first_edge <= 0 && done - started > FRAME_WORDS + 8)
      fail($sformatf("%s: took %0d cycles at a word a cycle", what, done - started));
  endtask

  // A fresh stream up to frame 2, with set 1 complete and the matching of frame 2 just started
  task automatic prime_sets(input int index, output longint frame2_done);
    longint done;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    rushed_frame(index, 0, seed + index, 0, "frame 0 after a fresh enable", done);
    rushed_frame(index + 2, 1, seed + index, 0, "frame 1 after a fresh enable", done);
    wait_until(done + SET_WAIT - FRAME_WORDS);
    rushed_frame(index + 3, 3, seed + index, 0, "frame 2 after a fresh enable", frame2_done);
  endtask

  // Matching abandoned at a given point by a core reset in a burst that took its set, a disable, a short frame
  // or a late burst; the next sets must be exact
  task automatic abandon_sweep(input int kind, input int points, input int first_id);
    longint frame2_done;
    longint done;
    logic [31:0] value;
    int index;
    int id;
    /*verilator unroll_disable*/
    for (int point = 0; point < points; point++) begin
      int offset;
      id = first_id + 10 * point;
      prime_sets(point, frame2_done);
      if (kind == ABANDON_RESET) begin
        // beats 5 to 509, at a different phase of the zone each time
        offset = 5 + (point * 149) % 505;
        fork
          send_burst(id, frame2_done + SET_MARGIN, BEATS, COUNT_MIXED);
          begin
            wait_slot(frame2_done + SET_MARGIN + offset, "core reset in a burst");
            core_reset(200.0);
          end
        join
        wait_cycles(20);
        if (accepted.exists(id) && accepted[id] > offset)
          fail($sformatf("burst %0d: %0d beats accepted before a core reset at beat %0d", id, accepted[id], offset));
        configure(1'b0);
      end else begin
        send_burst(id, frame2_done + SET_MARGIN, BEATS, COUNT_MIXED);
        check_outcome(id, EXPECT_SET, index);
        offset = ((kind == ABANDON_LATE) ? 1000 : 700) + 37 * point;
        if (kind == ABANDON_DISABLE) begin
          wait_until(frame2_done + offset);
          reg_write(REG_CTRL, 32'h0);
        end else if (kind == ABANDON_SHORT) begin
          send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 20, 1'b1, 0, 1, done);
          send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 1, 1'b1, frame2_done + offset, 1, done);
          if (done != frame2_done + offset)
            fail($sformatf("marker after a short frame taken at edge %0d, planned for %0d", done, frame2_done + offset));
          wait_cycles(2 * LATENCY);
          reg_read(REG_STATUS, value);
          if (value[4] !== 1'b0)
            fail($sformatf("STATUS 0x%02h after a short frame abandoned the matching", value[5:0]));
        end else begin
          // frame 3 while set 2 is matched, then a late burst that drops set 2; frame 4 is matched against frame 3
          rushed_frame(point + 5, 2, seed, frame2_done + offset - SET_MARGIN - FRAME_WORDS + 1, "frame 3 in a matching", done);
          send_burst(id + 1, frame2_done + offset, BEATS, COUNT_MIXED);
          check_outcome(id + 1, EXPECT_LATE, index);
          rushed_frame(point + 6, 0, seed, 0, "frame 4 after a late burst", done);
          wait_until(done + SET_WAIT - FRAME_WORDS);
          rushed_frame(point + 8, 1, seed, 0, "frame 5 after a late burst", done);
          send_burst(id + 2, done + SET_MARGIN, BEATS, COUNT_RANDOM);
          check_outcome(id + 2, EXPECT_SET, index);
        end
      end
      check_counters($sformatf("matching abandoned at point %0d", point));
    end

    // the last point is followed by a checked set
    prime_sets(points, frame2_done);
    id = first_id + 10 * points;
    send_burst(id, frame2_done + SET_MARGIN, BEATS, COUNT_MIXED);
    check_outcome(id, EXPECT_SET, index);
    check_counters("after the abandoned matchings");
  endtask

  // FRAMES AT A MATCHING START
  // A fresh stream whose frames rotate through the three frame-store macros. Frame 1 is matched from idle
  // while frame 2 goes into the third macro, and frame 3, sent once both matchings have ended, is matched
  // from idle while frame 4 goes into the macro of frame 1. Frames 2 and 4 come at a word a cycle with their
  // marker taken 'gap' edges after the frame before, so that at one of the gaps each arrives with the start
  // of a matching. A macro is free each time, so neither may wait.
  task automatic frame_at_start_sweep(input int first_gap, input int last_gap);
    longint done;
    logic [31:0] value;
    int polls;
    /*verilator unroll_disable*/
    for (int gap = first_gap; gap <= last_gap; gap++) begin
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(40);
      rushed_frame(gap, 0, seed + gap, 0, "frame 0 after a fresh enable", done);
      rushed_frame(gap + 2, 1, seed + gap, 0, "frame 1 after a fresh enable", done);
      rushed_frame(gap + 3, 3, seed + gap, done + gap, $sformatf("frame 2, %0d edges after frame 1", gap), done);
      polls = 0;
      do begin
        reg_read(REG_STATUS, value);
        polls++;
      end while (value[4] !== 1'b0 && polls < 2 * FRAME_CYCLES);
      if (value[4] !== 1'b0)
        fail("STATUS[4] still high two frame periods after frame 2");
      wait_cycles(SET_MARGIN);
      rushed_frame(gap + 1, 2, seed + gap, 0, "frame 3 once matching is idle", done);
      rushed_frame(gap + 2, 0, seed + gap, done + gap, $sformatf("frame 4, %0d edges after frame 3", gap), done);
    end
  endtask

  // REQUESTS THAT MEET
  // A burst of one beat taken at edge b ends at b + 8, and SHORT_BURSTS and IRQ_STATUS[1] change at edge b + 9. The
  // clearing write is placed 'offset' edges before that change.
  localparam int SHORT_EVENT = BURST_GAP + 1;

  task automatic clear_meets_event(input logic [11:0] address, input logic [31:0] wdata, input int offset, input int id,
                                   input logic [31:0] expected, input string what);
    longint address_hedge;
    longint access_at;
    bit found;
    logic [31:0] rdata;
    logic [31:0] value;
    wait_cycles(2 * BURST_GAP);
    plan_access(cycle + 40, 1'b0, address_hedge, access_at, found);
    fork
      send_burst(id, access_at + offset - SHORT_EVENT, 1, COUNT_RANDOM);
      issue_access(1'b1, address, wdata, address_hedge, access_at, rdata);
    join
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
    expect_accepted(id, 1);
    reg_read(address, value);
    if (address == REG_IRQ_STATUS)
      value = value & 32'h2;
    if (value !== expected)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, value, expected));
  endtask

  function automatic longint stretched_last_beat(longint first_edge, int idle);
    longint beat_edge;
    beat_edge = first_edge;
    /*verilator unroll_disable*/
    for (int beat = 0; beat + 1 < BEATS; beat++) begin
      beat_edge++;
      if (beat % idle == idle - 1)
        beat_edge += 1 + (beat / idle) % (BURST_GAP - 1);
    end
    return beat_edge;
  endfunction

  // Frame 2 completes while the burst on set 0 still reads one half of the motion store and unused set 1 holds the
  // other, with the array idle. Its matching must wait, and start on the edge after the burst ends, which the
  // STATUS read on the edge after that shows.
  task automatic both_halves_protected(input int id);
    longint done;
    longint frame1_done;
    longint first_edge;
    longint last_beat;
    longint address_hedge;
    longint access_at;
    bit found;
    int index;
    logic [31:0] value;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    rushed_frame(0, 0, seed, 0, "frame 0 before both halves are protected", done);
    rushed_frame(2, 1, seed, 0, "frame 1 before both halves are protected", frame1_done);

    // up to 7 idle cycles after every beat stretch the burst past frame 2
    first_edge = frame1_done + SET_WAIT - 1200;
    found = 1'b0;
    while (!found) begin
      last_beat = stretched_last_beat(first_edge, 1);
      plan_access(last_beat + BURST_GAP + 2, 1'b1, address_hedge, access_at, found);
      if (!found)
        first_edge++;
    end
    fork
      send_burst(id, first_edge, BEATS, COUNT_MIXED, 1);
      begin
        rushed_frame(4, 3, seed, frame1_done + SET_WAIT + 100 - (FRAME_WORDS - 1), "frame 2 while both halves are protected", done);
        wait_cycles(2 * LATENCY);
        reg_read(REG_STATUS, value);
        // bits 5, 4 and 0: burst active, matching busy, enabled
        if ((value[5:0] & 6'h31) !== 6'h21)
          fail($sformatf("STATUS 0x%02h with frame 2 waiting for a half, expected a burst and no matching", value[5:0]));
        issue_access(1'b0, REG_STATUS, '0, address_hedge, access_at, value);
        if ((value[5:0] & 6'h31) !== 6'h11)
          fail($sformatf("STATUS 0x%02h two edges after the burst ended, expected the matching of frame 2 running", value[5:0]));
      end
    join
    check_outcome(id, EXPECT_SET, index);
    check_counters("matching that waited for a half");
  endtask

  // Weight-table writes on every reachable edge of a matching. Flat frames make every zone read WEIGHT[0], and the
  // next burst shows which write each zone saw.

  task automatic weight_meets_lookup(input int id);
    longint done;
    longint frame1_done;
    longint address_hedge;
    longint access_at;
    bit found;
    int index;
    logic [31:0] rdata;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_WEIGHT, 32'h0);
    wait_cycles(40);
    foreach (probe_written[w])
      probe_written[w] = (w == 0);
    probe_edge.delete();
    send_words(KIND_FLAT, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, done);
    send_words(KIND_FLAT, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, frame1_done);
    probe_tag = 1;

    // burst 0 takes the zero set and leaves 4,095 in every bin of its bank
    fork
      send_burst(id, frame1_done + SET_MARGIN, BEATS, COUNT_MAX);
      while (cycle < frame1_done + SET_WAIT - 2 * FRAME_WORDS && probe_edge.size() < 254) begin
        plan_access(cycle, 1'b0, address_hedge, access_at, found);
        probe_written[probe_edge.size() + 1] = 1'b1;
        issue_access(1'b1, REG_WEIGHT, 32'(probe_edge.size() + 1), address_hedge, access_at, rdata);
        probe_edge.push_back(access_at);
      end
    join
    wait_until(frame1_done + SET_WAIT - FRAME_WORDS);
    send_words(KIND_FLAT, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, done);
    send_burst(id + 1, done + SET_MARGIN, BEATS, COUNT_ZERO);
    check_outcome(id + 1, EXPECT_SET, index);
    probe_tag = -1;
    check_lookup_order();
    reg_write(REG_WEIGHT, {24'd0, weight_table[0]});
    check_counters("weight writes during a matching");
  endtask

  // Zone z is looked up at L0 + z * step, and a zone that shows write j was looked up after write j and not after
  // write j+1, so E[j] < L <= E[j+1]. Which of a write and a lookup on one edge goes first cannot be told from the
  // ports (it only moves L0 by one), so the check is that every zone took one whole written value, in write order,
  // and that the writes pin L0 to a single edge: a write landed on each side of the switch of some zone.
  task automatic check_lookup_order();
    int steps [4] = '{16, 20, 24, 28};
    longint low;
    longint high;
    int fitting;
    fitting = 0;
    foreach (probe_weight[z])
      if (probe_weight[z] < 0)
        fail($sformatf("zone %0d took a weight that was never written", z));
    /*verilator unroll_disable*/
    foreach (steps[s]) begin
      low = -64'sd1000000000;
      high = 64'sd1000000000;
      /*verilator unroll_disable*/
      for (int z = 0; z < ZONES; z++) begin
        int j;
        longint lower;
        longint upper;
        j = probe_weight[z] - 1;
        lower = ((j >= 0) ? probe_edge[j] : -64'sd1000000000) - z * steps[s] + 1;
        upper = ((j + 1 < probe_edge.size()) ? probe_edge[j + 1] : 64'sd1000000000) - z * steps[s];
        if (lower > low)
          low = lower;
        if (upper < high)
          high = upper;
      end
      if (low <= high) begin
        fitting++;
        $display("weight lookups every %0d cycles fit a first lookup from edge %0d to %0d, %0d writes", steps[s], low, high,
                 probe_edge.size());
        if (low != high)
          fail("no weight write met a lookup on its edge");
      end
    end
    if (fitting != 1)
      fail($sformatf("weights seen fit %0d lookup periods, expected one", fitting));
  endtask

  // SHORT_FRAMES up to its ceiling: a marker taken every cycle ends a frame of one word every cycle
  localparam int SATURATING_MARKERS = 65536 + 8;

  task automatic saturate_short_frames();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_SHORT_FRAMES, 32'h0);
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int i = 0; i < SATURATING_MARKERS; i++) begin
      intensity_valid = 1'b1;
      intensity_first = 1'b1;
      intensity_data  = 64'(i);
      @(negedge clk);
      if (!intensity_took) begin
        fail($sformatf("marker %0d of a run not taken", i));
        break;
      end
    end
    intensity_idle();
    wait_cycles(2 * LATENCY + 8);
    reg_expect(REG_SHORT_FRAMES, 32'd65535, "SHORT_FRAMES after more short frames than it holds");
    check_counters("SHORT_FRAMES at its ceiling");
    reg_write(REG_SHORT_FRAMES, 32'h0);
    reg_expect(REG_SHORT_FRAMES, 32'h0, "SHORT_FRAMES cleared from its ceiling");
    clear_irq();
  endtask

  // TESTS
  task automatic test_workload();
    longint done;
    longint started;
    longint rushed [4];
    int steady [$];
    int last_search;
    longint longest;
    int window;
    power_on_reset();
    configure();
    measure_latency = 1'b1;

    // zero set, array time, delay search, steady stretch at the minimum delay, then the delay again from above.
    // Frame 2 comes late, so that the matching of frame 1 ends before it.
    clear_plans();
    plan_moving_frames(48, 6);
    frame_plan[2].hold = 400;
    plan_burst(SET_MARGIN, EXPECT_SET);
    for (int i = 0; i < 6; i++)
      plan_burst(SEARCH);
    for (int i = 0; i < 8; i++)
      plan_burst(SET_MARGIN, EXPECT_SET);
    for (int i = 0; i < 4; i++)
      plan_burst(SEARCH_END);
    end_done = 1'b0;
    fork
      measure_matching();
      run_stream(600, 0, seed);
    join
    measure_latency = 1'b0;

    if (debug)
      foreach (frame_done[k])
        if (k > 0)
          $display("frame %0d completed at edge %0d, %0d after the one before", k, frame_done[k], frame_done[k] - frame_done[k - 1]);
    last_search = -1;
    foreach (stream_codes[i])
      if (stream_codes[i] == SEARCH)
        last_search = i;
    foreach (stream_codes[i])
      if (i > last_search && stream_codes[i] == SET_MARGIN)
        steady.push_back(i);
    if (!calibrated || !end_done || steady.size() < 6)
      fail($sformatf("delay not measured at both ends of a steady stretch (%0d bursts in it)", steady.size()));
    else begin
      // the delays count from the start of each set's matching; a later delay at the end of the stretch would
      // mean that matching fell behind the frames, so it is added to the longest interval
      longest = 0;
      for (int j = 0; j + 1 < steady.size(); j++)
        if (frame_done[steady[j + 1] + 1] - frame_done[steady[j] + 1] > longest)
          longest = frame_done[steady[j + 1] + 1] - frame_done[steady[j] + 1];
      $display("set delay %0d cycles after the start of matching before the steady stretch, %0d after it", search_high, end_high);
      if (end_high > search_high)
        longest += end_high - search_high;
      print_figure("frame_cycles", longest);
      window = -1;
      foreach (burst_log[i])
        if (burst_log[i].id == stream_ids[steady[3]])
          window = i;
      if (window < 0)
        fail("no burst for the full-load window");
      else begin
        print_figure("full_load_from_ns", longint'(burst_log[window].first_ns));
        print_figure("full_load_to_ns", longint'(burst_log[window].last_ns) + 1);
      end
    end
    if (latency_value < 0)
      fail("latency not measured");
    else begin
      print_figure("latency_cycles", latency_value);
      if (latency_mismatch)
        fail("latency differs between beats");
      if (latency_value != LATENCY)
        fail($sformatf("latency %0d cycles, specified %0d", latency_value, LATENCY));
    end
    check_counters("workload");

    // bursts with 1 to 7 idle cycles after every 29th or 13th beat, each on its set
    clear_plans();
    plan_moving_frames(3, 6, 5);
    plan_burst(SET_MARGIN, EXPECT_SET, BEATS, COUNT_MIXED, 29);
    plan_burst(SET_MARGIN, EXPECT_SET, BEATS, COUNT_RANDOM, 13);
    run_stream(600, 100, seed);
    expect_accepted(100, BEATS);
    expect_accepted(101, BEATS);
    check_counters("bursts with idle cycles");

    // disable in a burst, then BIST, then the stream again
    fork
      send_burst(110, 0, BEATS, COUNT_MIXED);
      begin
        wait_cycles(150);
        reg_write(REG_CTRL, 32'h0);
      end
    join
    wait_cycles(40);
    if (!accepted.exists(110) || accepted[110] < 150 - LATENCY || accepted[110] >= BEATS)
      fail($sformatf("disable in a burst: %0d beats accepted", accepted.exists(110) ? accepted[110] : 0));
    // BIST with a burst inside it and a long one over its end, all dropped
    fork
      run_bist(1'b0);
      begin
        wait_cycles(100);
        send_burst(111, 0, BEATS, COUNT_RANDOM);
        wait_cycles(3000);
        send_burst(112, 0, 4 * BEATS, COUNT_RANDOM);
      end
    join
    wait_cycles(40);
    expect_accepted(111, 0);
    expect_accepted(112, 0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    check_counters("workload after BIST");

    // the stream again after BIST
    clear_plans();
    plan_moving_frames(3, 6, 7);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 120, seed);
    check_counters("stream after BIST");

    // a fresh start for the frames at full rate
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    // three frames at a word a cycle with no burst, so that frame 2 is matched right after frame 1, then a
    // fourth once that matching runs: it goes into the macro of frame 0 and never waits
    for (int k = 0; k < 4; k++) begin
      if (k == 3)
        wait_until(rushed[1] + match_cycles + SET_MARGIN);
      started = cycle;
      send_words(KIND_TEXTURE, 2 * k, k, 4, seed, 0, FRAME_WORDS, 1'b1, 0, 1, done);
      rushed[k] = done;
    end
    $display("frames at full rate: frame 2 %0d cycles after frame 1, frame 3 taken in %0d cycles", rushed[2] - rushed[1],
             rushed[3] - started);
    if (rushed[3] - started > FRAME_WORDS + 8)
      fail($sformatf("frame sent while a queued matching runs took %0d cycles", rushed[3] - started));
    wait_cycles(2 * FRAME_CYCLES);
    check_counters("frames at full rate");
  endtask

  task automatic test_matching();
    power_on_reset();
    configure();
    clear_plans();
    plan_moving_frames(7, 4);
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      plan_burst(NO_BURST);
    plan_burst(SET_MARGIN, EXPECT_SET);
    fork
      run_stream(400, 0, seed);
      begin
        while (frame_done.size() < 2)
          @(negedge clk);
        print_figure("matching_from_ns", longint'($realtime));
        while (frame_done.size() < 6)
          @(negedge clk);
        print_figure("matching_to_ns", longint'($realtime));
        check_counters("matching before the burst");
      end
    join
    check_counters("matching");
  endtask

  task automatic test_idle();
    power_on_reset();
    configure();
    reg_expect(REG_STATUS, 32'h1, "STATUS while enabled and idle");
    wait_cycles(100);
    print_figure("idle_from_ns", longint'($realtime));
    /*verilator unroll_disable*/
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (hist_out_valid !== 1'b0)
        fail("hist_out_valid while idle");
      if (intensity_ready !== 1'b1)
        fail("intensity_ready low while enabled and idle");
    end
    print_figure("idle_to_ns", longint'($realtime));
    reg_expect(REG_STATUS, 32'h1, "STATUS after idle");
    check_counters("idle");
  endtask

  // March C- takes 10 cycles a word, so each macro's done bit is checked against its word count. BIST can
  // start up to BIST_EARLY cycles before the OKAY of the write that starts it.
  localparam int BIST_EARLY = 24;
  localparam int BIST_SLACK = 100;

  task automatic run_bist(input bit check_irq);
    logic [31:0] value;
    int polls;
    longint started;
    longint seen [20];
    int words;
    reg_write(REG_CTRL, 32'h2);
    started = cycle;
    for (int i = 0; i < 20; i++)
      seen[i] = -1;
    reg_read(REG_STATUS, value);
    if (value[2:1] !== 2'b01)
      fail($sformatf("STATUS 0x%02h just after a BIST start, expected running", value[5:0]));
    polls = 0;
    do begin
      reg_read(REG_BIST_DONE, value);
      for (int i = 0; i < 20; i++)
        if (value[i] && seen[i] < 0)
          seen[i] = cycle;
      polls++;
    end while (value[19:0] !== 20'hFFFFF && polls < 3000);
    for (int i = 0; i < 20; i++) begin
      words = (i < 16) ? 512 : (i == 16) ? 64 : 256;
      if (seen[i] < 0)
        fail($sformatf("BIST_DONE bit %0d never set", i));
      else if (seen[i] - started < 10 * words - BIST_EARLY || seen[i] - started > 10 * words + BIST_SLACK)
        fail($sformatf("BIST_DONE bit %0d seen %0d cycles after the start, expected about %0d", i, seen[i] - started, 10 * words));
    end
    reg_read(REG_STATUS, value);
    if (value[5:0] !== 6'b000100)
      fail($sformatf("STATUS after BIST 0x%02h, expected done, passed, idle and disabled", value[5:0]));
    reg_expect(REG_BIST_DONE, 32'h000F_FFFF, "BIST_DONE");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
    reg_expect(REG_CTRL, 32'h0, "CTRL after BIST start");
    push_event(EVENT_IRQ_SET, 1, 0);
    if (check_irq) begin
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after BIST");
      /*verilator unroll_disable*/
      repeat (6) @(negedge hclk);
      if (irq !== 1'b1)
        fail("irq low after BIST done");
    end
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int polls;
    power_on_reset();
    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after reset");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    configure();

    // ignored while enabled
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a BIST start while enabled");
    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after a BIST start while enabled");

    reg_write(REG_CTRL, 32'h0);
    run_bist(1'b1);
    clear_irq();
    /*verilator unroll_disable*/
    repeat (6) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq high after clearing IRQ_STATUS");

    // the block works after BIST
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h5, "STATUS enabled after BIST");
    clear_plans();
    plan_moving_frames(3, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 0, seed);
    check_counters("bist");

    // an enable written while BIST runs is taken and read back, but beats and intensity words are still refused
    // until BIST is idle
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL with an enable written during BIST");
    reg_expect(REG_STATUS, 32'h3, "STATUS with an enable written during BIST");
    fork
      send_burst(60, 0, BEATS, COUNT_RANDOM);
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 2000; i++) begin
          @(negedge clk);
          if (intensity_ready !== 1'b0) begin
            fail("intensity_ready high while BIST runs");
            break;
          end
        end
      end
    join
    wait_cycles(40);
    expect_accepted(60, 0);
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[1] !== 1'b0 && polls < 1000);
    if (value[1] !== 1'b0)
      fail("BIST with an enable written during it never ended");
    push_event(EVENT_IRQ_SET, 1, 0);
    reg_expect(REG_BIST_DONE, 32'h000F_FFFF, "BIST_DONE after an enable written during BIST");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after an enable written during BIST");
    reg_expect(REG_STATUS, 32'h5, "STATUS after BIST with an enable written during it");

    // the stream starts afresh when BIST ends, with no further write
    clear_plans();
    plan_moving_frames(3, 4, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 70, seed);
    check_counters("bist with an enable written during it");

    // BIST with test_mode high, which holds every macro disabled (interface, Test): every march reads
    // back data that it never wrote, so each macro's fail bit sets. A reset then clears every fail and
    // done bit before any later BIST starts.
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(40);
    @(negedge clk);
    test_mode = 1'b1;
    run_bist_failing();
    @(negedge clk);
    test_mode = 1'b0;
    power_on_reset();
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a reset that follows a failed BIST");
    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after a reset that follows a failed BIST");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a reset that follows a failed BIST");

    // a stuck bit in each macro, then faults inside the array
    run_bist_faults();
    run_bist_array_faults();
    test_bist_interrupt();
  endtask

  // BIST that must fail on every macro: each done bit sets, as does each fail bit and STATUS[3]
  task automatic run_bist_failing();
    logic [31:0] value;
    int polls;
    reg_write(REG_CTRL, 32'h2);
    polls = 0;
    do begin
      reg_read(REG_BIST_DONE, value);
      polls++;
    end while (value[19:0] !== 20'hFFFFF && polls < 3000);
    if (value[19:0] !== 20'hFFFFF)
      fail($sformatf("BIST_DONE 0x%05h in test mode, expected every macro done", value[19:0]));
    reg_read(REG_STATUS, value);
    if (value[5:0] !== 6'b001100)
      fail($sformatf("STATUS after BIST in test mode 0x%02h, expected done, failed, idle and disabled", value[5:0]));
    reg_expect(REG_BIST_FAIL, 32'h000F_FFFF, "BIST_FAIL after BIST in test mode");
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b1 || value[4] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%02h after BIST in test mode, expected bits 0 and 4 set", value));
    push_event(EVENT_IRQ_SET, 5'h11, 0);
  endtask

  // One data bit stuck at 0, then at 1, in each macro in turn: BIST fails on that macro alone. After a reset
  // the registers read their reset values, and the next pass finds the macro sound again.
  task automatic run_bist_faults();
    /*verilator unroll_disable*/
    for (int macro = 0; macro < 20; macro++) begin
      /*verilator unroll_disable*/
      for (int level = 0; level < 2; level++) begin
        fault_kind  = FAULT_READ;
        fault_bit   = (13 * macro + 32 * level) % 64;
        fault_value = 1'(level);
        bist_fault_pass(macro, $sformatf("macro %0d bit %0d stuck at %0d", macro, fault_bit, level));
      end
    end
  endtask

  // Faults inside the array and on its address and write paths, four kinds on one macro of each size: bank A lo of
  // partition 0, the motion store and frame macro 0. A stream after each pass checks normal operation with the
  // macro sound again.
  task automatic run_bist_array_faults();
    int macros [3] = '{0, 16, 17};
    int bits [3] = '{9, 6, 8};
    int pass;
    pass = 0;
    /*verilator unroll_disable*/
    for (int size = 0; size < 3; size++) begin
      int macro;
      int top;
      macro = macros[size];
      top = (1 << bits[size]) - 1;

      fault_kind    = FAULT_ALIAS;
      fault_address = (size == 1) ? 5 : top - 37;
      fault_row     = (size == 1) ? top - 2 : 44;
      array_fault_pass(macro, $sformatf("macro %0d address %0d aliased to row %0d", macro, fault_address, fault_row), pass);

      fault_kind  = FAULT_ADDRESS;
      fault_bit   = (size == 1) ? bits[size] - 1 : size;
      fault_value = 1'(size == 2);
      array_fault_pass(macro, $sformatf("macro %0d address bit %0d stuck at %0d", macro, fault_bit, fault_value), pass);

      fault_kind = FAULT_WRITE;
      fault_bit  = 21 * size + 5;
      array_fault_pass(macro, $sformatf("macro %0d write of bit %0d lost", macro, fault_bit), pass);

      fault_kind    = FAULT_CELL;
      fault_address = top / 3 + size;
      fault_bit     = 63 - 17 * size;
      fault_value   = 1'(size != 1);
      array_fault_pass(macro, $sformatf("macro %0d cell %0d bit %0d stuck at %0d", macro, fault_address, fault_bit,
                                        fault_value), pass);
    end
  endtask

  task automatic array_fault_pass(input int macro, input string what, inout int pass);
    bist_fault_pass(macro, what);
    configure();
    clear_plans();
    plan_moving_frames(3, 4, pass);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(300, 400 + 10 * pass, seed + pass);
    check_counters({what, ", stream after the reset"});
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(40);
    pass++;
  endtask

  // BIST with the fault of the package set on one macro: every done bit sets and that macro's fail bit alone.
  // The fault is then removed and both resets applied.
  task automatic bist_fault_pass(input int macro, input string what);
    logic [31:0] value;
    longint started;
    int polls;
    fault_macro = macro;
    reg_write(REG_CTRL, 32'h2);
    started = cycle;
    reg_read(REG_STATUS, value);
    if (value[2:1] !== 2'b01)
      fail($sformatf("%s: STATUS 0x%02h just after the BIST start, expected running", what, value[5:0]));
    wait_until(started + 10 * 512 - BIST_EARLY);
    polls = 0;
    do begin
      reg_read(REG_BIST_DONE, value);
      polls++;
    end while (value[19:0] !== 20'hFFFFF && polls < 20);
    if (value !== 32'h000F_FFFF)
      fail($sformatf("%s: BIST_DONE 0x%05h, expected every macro done", what, value));
    reg_read(REG_STATUS, value);
    if (value[5:0] !== 6'b001100)
      fail($sformatf("%s: STATUS 0x%02h, expected done, failed, idle and disabled", what, value[5:0]));
    reg_read(REG_BIST_FAIL, value);
    if (value !== 32'(1 << macro))
      fail($sformatf("%s: BIST_FAIL 0x%05h, expected 0x%05h", what, value, 32'(1 << macro)));
    reg_expect(REG_IRQ_STATUS, 32'h11, {"IRQ_STATUS after a BIST with ", what});
    /*verilator unroll_disable*/
    repeat (6) @(negedge hclk);
    if (irq !== |(irq_enable & 5'h11))
      fail($sformatf("%s: irq %b after the BIST with IRQ_ENABLE 0x%02h", what, irq, irq_enable));
    push_event(EVENT_IRQ_SET, 5'h11, 0);
    fault_macro = -1;
    power_on_reset();
    reg_expect(REG_STATUS, 32'h0, {"STATUS after a reset that follows a BIST with ", what});
    reg_expect(REG_BIST_DONE, 32'h0, {"BIST_DONE after a reset that follows a BIST with ", what});
    reg_expect(REG_BIST_FAIL, 32'h0, {"BIST_FAIL after a reset that follows a BIST with ", what});
  endtask

  // BIST INTERRUPT
  // The edge that ends BIST is found once from timed reads of IRQ_STATUS. A read sees the value held before its
  // edge, so one read in each run of a binary search halves the span. The edge of a register access moves in
  // steps of 2 or 3 clk edges, so two accesses cannot be placed any number of edges apart, and each run is started
  // by a beat instead. A one-beat burst is taken at edge b and the write of bist_start lands inside its drain.
  // BIST then starts once the drain is over and ends a fixed number of edges after b, and an access can be placed
  // on any edge after b.
  localparam int BIST_END_SPAN = 128;

  longint bist_end_offset = -1;   // edge that sets IRQ_STATUS[0], counted from the beat's edge
  longint bist_beat_at = 0;
  int     bist_burst_id = 900;

  // Enables the block, takes one beat and starts BIST in its drain. Returns once the starting write is done, with
  // the address phase of an access 'offset' edges after the beat.
  task automatic bist_start_timed(input longint offset, output longint access_hedge);
    longint start_hedge;
    longint start_at;
    longint access_at;
    bit found;
    logic [31:0] rdata;
    reg_write(REG_CTRL, 32'h1);
    wait (ahb_requests.size() == 0);
    /*verilator unroll_disable*/
    repeat (4) @(negedge hclk);
    found = 1'b0;
    start_hedge = hcycle + 10;
    access_hedge = start_hedge;
    start_at = 0;
    access_at = 0;
    /*verilator unroll_disable*/
    for (int tries = 0; tries < 20 && !found; tries++) begin
      if (access_clear(start_hedge)) begin
        start_at = access_edge(start_hedge);
        access_hedge = start_hedge + longint'(real'(offset - 7) * clk_step_ns / hclk_step_ns) - 4;
        while (access_edge(access_hedge) < start_at + offset - 7 || !access_clear(access_hedge))
          access_hedge++;
        access_at = access_edge(access_hedge);
        found = access_at <= start_at + offset - 1;
      end
      if (!found)
        start_hedge++;
    end
    if (!found)
      fail($sformatf("no address phases for a BIST start and an access %0d edges after its beat", offset));
    bist_beat_at = access_at - offset;
    bist_burst_id++;
    fork
      send_burst(bist_burst_id, bist_beat_at, 1, COUNT_RANDOM);
      issue_access(1'b1, REG_CTRL, 32'h2, start_hedge, start_at, rdata);
    join
  endtask

  task automatic bist_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input longint offset,
                             input longint access_hedge, output logic [31:0] rdata);
    issue_access(write, address, wdata, access_hedge, bist_beat_at + offset, rdata);
  endtask

  // Waits for the end of a run started by bist_start_timed and checks its status, with the fault on 'macro' or none
  task automatic bist_finish(input int macro, input string what);
    logic [31:0] value;
    wait_until(bist_beat_at + 10 * 512 + BIST_END_SPAN);
    expect_accepted(bist_burst_id, 1);
    reg_read(REG_STATUS, value);
    if (value[5:0] !== ((macro >= 0) ? 6'b001100 : 6'b000100))
      fail($sformatf("%s: STATUS 0x%02h at the end of BIST", what, value[5:0]));
    reg_expect(REG_BIST_FAIL, (macro >= 0) ? 32'(1 << macro) : 32'h0, {what, ": BIST_FAIL"});
  endtask

  // irq must reach 'level' 2 to 4 hclk cycles after the core changes at clk edge 'change_edge'
  task automatic watch_irq(input longint change_edge, input bit level, input string what);
    real change_ns;
    real delay_ns;
    int waits;
    wait_until(change_edge + 1);
    change_ns = clk_edge_ns;
    if (cycle != change_edge)
      fail($sformatf("%s: edge %0d passed before irq was watched", what, change_edge));
    if (irq !== !level)
      fail($sformatf("%s: irq %b before the change", what, irq));
    waits = 0;
    while (irq !== level && waits < 8) begin
      @(posedge hclk);
      #1.0;
      waits++;
    end
    delay_ns = $realtime - 1.0 - change_ns;
    if (irq !== level)
      fail($sformatf("%s: irq never reached %b", what, level));
    else if (delay_ns < 2.0 * hclk_step_ns || delay_ns > 4.0 * hclk_step_ns)
      fail($sformatf("%s: irq reached %b %.1f ns after the change, expected 2 to 4 hclk cycles", what, level, delay_ns));
  endtask

  // Finds bist_end_offset with the fault of the package on macro 'macro'. Bits 0 and 4 must set on one edge, and
  // bit 1 is set by the short burst of the beat.
  task automatic find_bist_end(input int macro);
    longint low;
    longint high;
    longint middle;
    longint access_hedge;
    logic [31:0] value;
    low = 10 * 512;
    high = low + BIST_END_SPAN;
    fault_macro = macro;
    /*verilator unroll_disable*/
    while (high - low > 1) begin
      middle = (low + high) / 2;
      bist_start_timed(middle, access_hedge);
      bist_access(1'b0, REG_IRQ_STATUS, '0, middle, access_hedge, value);
      if (value !== 32'h02 && value !== 32'h13)
        fail($sformatf("IRQ_STATUS 0x%02h %0d edges into a failing BIST, expected 0x02 or 0x13", value, middle));
      if (value[0] === 1'b1)
        high = middle;
      else
        low = middle;
      bist_finish(macro, "BIST end search");
      push_event(EVENT_IRQ_SET, 5'h11, 0);
      clear_irq();
    end
    fault_macro = -1;
    if (high == 10 * 512 + BIST_END_SPAN)
      fail($sformatf("BIST did not end within %0d edges of its beat", high));
    bist_end_offset = high - 1;
    $display("BIST ends %0d edges after the beat that delays its start", bist_end_offset);
  endtask

  task automatic test_bist_interrupt();
    longint access_hedge;
    longint address_hedge;
    longint access_at;
    bit found;
    logic [31:0] rdata;
    power_on_reset();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    find_bist_end(18);

    // a clear one edge after the end of a failing run on a histogram bank, which leaves bits 0 and 1
    fault_macro = 3;
    bist_start_timed(bist_end_offset + 1, access_hedge);
    push_event_at(bist_beat_at + bist_end_offset, EVENT_IRQ_SET, 5'h11, 0);
    bist_access(1'b1, REG_IRQ_STATUS, 32'h10, bist_end_offset + 1, access_hedge, rdata);
    bist_finish(3, "clear one edge after a failing BIST end");
    fault_macro = -1;
    reg_expect(REG_IRQ_STATUS, 32'h03, "IRQ_STATUS cleared one edge after a failing BIST end");
    clear_irq();

    // with bit 4 alone enabled, irq stays low until a failing run on the motion store ends, and the end wins over
    // a write of 1 to bits 1 and 4 on its edge
    reg_write(REG_IRQ_ENABLE, 32'h10);
    reg_expect(REG_IRQ_ENABLE, 32'h10, "IRQ_ENABLE with bit 4 alone");
    fault_macro = 16;
    bist_start_timed(bist_end_offset, access_hedge);
    fork
      bist_access(1'b1, REG_IRQ_STATUS, 32'h12, bist_end_offset, access_hedge, rdata);
      watch_irq(bist_beat_at + bist_end_offset, 1'b1, "failing BIST end with IRQ_ENABLE 0x10");
    join
    push_event_at(bist_beat_at + bist_end_offset, EVENT_IRQ_SET, 5'h11, 0);
    bist_finish(16, "clear on the edge of a failing BIST end");
    fault_macro = -1;
    reg_expect(REG_IRQ_STATUS, 32'h11, "IRQ_STATUS cleared on the edge of a failing BIST end");

    // bit 4 cleared alone, and irq falls after it
    plan_access(cycle + 40, 1'b0, address_hedge, access_at, found);
    fork
      issue_access(1'b1, REG_IRQ_STATUS, 32'h10, address_hedge, access_at, rdata);
      watch_irq(access_at, 1'b0, "clear of IRQ_STATUS[4]");
    join
    reg_expect(REG_IRQ_STATUS, 32'h01, "IRQ_STATUS after a clear of bit 4");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFEF);
    reg_expect(REG_IRQ_STATUS, 32'h00, "IRQ_STATUS after a write of 1 to every bit but 4");

    // a passing run sets bit 0 alone on the same edge, and irq stays low
    bist_start_timed(bist_end_offset + 1, access_hedge);
    bist_access(1'b0, REG_IRQ_STATUS, '0, bist_end_offset + 1, access_hedge, rdata);
    if (rdata !== 32'h03)
      fail($sformatf("IRQ_STATUS 0x%02h one edge after a passing BIST end, expected 0x03", rdata));
    push_event(EVENT_IRQ_SET, 5'h01, 0);
    bist_finish(-1, "passing BIST");
    if (irq !== 1'b0)
      fail("irq high after a passing BIST with IRQ_ENABLE 0x10");
    clear_irq();

    // a second start while a failing run goes on is ignored: the run keeps its end and its failure, although
    // the fault is gone by then
    fault_macro = 16;
    bist_start_timed(bist_end_offset + 1, access_hedge);
    wait_until(bist_beat_at + 1000);
    fault_macro = -1;
    reg_write(REG_CTRL, 32'h2);
    bist_access(1'b0, REG_IRQ_STATUS, '0, bist_end_offset + 1, access_hedge, rdata);
    if (rdata !== 32'h13)
      fail($sformatf("IRQ_STATUS 0x%02h one edge after a failing BIST end with a second start, expected 0x13", rdata));
    push_event(EVENT_IRQ_SET, 5'h11, 0);
    bist_finish(16, "failing BIST with a second start");
    check_counters("BIST interrupt");

    // a core reset in a failing run, with bits 0 and 4 set and enabled: both registers read 0 after it, and the
    // run does not resume
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    fault_macro = 5;
    bist_start_timed(bist_end_offset + 1, access_hedge);
    wait_until(bist_beat_at + 2000);
    rst_n = 1'b0;
    release_resets(1'b1, 1'b0);
    first_access(1'b1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset during BIST");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset during BIST");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset during BIST");
    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after a core reset during BIST");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset during BIST");
    if (irq !== 1'b0)
      fail("irq high after a core reset during BIST");
    wait_until(bist_beat_at + 10 * 512 + BIST_END_SPAN);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the planned end of a BIST stopped by a core reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the planned end of a BIST stopped by a core reset");
    fault_macro = -1;
    check_counters("BIST interrupt after a core reset");
  endtask

  // Releases the resets just after a rising hclk edge, so that the next address phase falls in the first cycle
  task automatic release_resets(input bit core, input bit bus);
    /*verilator unroll_disable*/
    repeat (10) @(negedge hclk);
    @(posedge hclk);
    #1.0;
    if (bus)
      hresetn = 1'b1;
    if (core)
      rst_n = 1'b1;
  endtask

  task automatic first_access(input bit core);
    logic [31:0] rdata;
    int resp;
    ahb_transfer(1'b0, REG_ID, '0, 3'd2, rdata, resp);
    if (core && resp != RESP_ERROR)
      fail($sformatf("access in the first cycle after a core reset: response %0d, expected ERROR", resp));
    if (!core && (resp != RESP_OKAY || rdata !== ID_VALUE))
      fail($sformatf("access in the first cycle after an AHB reset: response %0d data 0x%08h", resp, rdata));
    if (core) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8 && resp != RESP_OKAY; i++)
        ahb_transfer(1'b0, REG_ID, '0, 3'd2, rdata, resp);
      if (resp != RESP_OKAY || rdata !== ID_VALUE)
        fail("registers never came out of core reset");
      wait_cycles(8);
    end
  endtask

  // A reset that starts offset_ns after the address phase of a register write
  task automatic reset_sweep(input int kind, input int offset_ns);
    logic [31:0] rdata;
    logic [31:0] value;
    int resp;
    logic [7:0] old_weight;
    logic [7:0] new_weight;
    bit core;
    bit bus;
    core = (kind != 1);
    bus = (kind != 0);
    old_weight = model_weights[5];
    new_weight = 8'(random32());
    fork
      ahb_transfer(1'b1, REG_WEIGHT + 12'd20, {24'd0, new_weight}, 3'd2, rdata, resp);
      begin
        @(negedge hclk);
        #(offset_ns);
        if (core)
          rst_n = 1'b0;
        if (bus)
          hresetn = 1'b0;
      end
    join
    if (resp == RESP_OKAY && !core)
      push_event(EVENT_WEIGHT, 5, int'(new_weight));
    release_resets(core, bus);
    first_access(core);

    // the write completed whole or not at all
    reg_read(REG_WEIGHT + 12'd20, value);
    if (core) begin
      if (value !== 32'd0)
        fail($sformatf("WEIGHT[5] 0x%08h after a core reset, expected 0", value));
    end else if (value !== {24'd0, old_weight} && value !== {24'd0, new_weight})
      fail($sformatf("WEIGHT[5] 0x%08h after an AHB reset in a write of 0x%02h over 0x%02h", value, new_weight, old_weight));
    else if (value[7:0] != model_weights[5])
      push_event(EVENT_WEIGHT, 5, int'(value[7:0]));
  endtask

  // A burst, a frame and a register write in flight, then a reset of minimum length
  task automatic traffic_reset(input int kind, input int id);
    longint done;
    logic [31:0] rdata;
    int resp;
    int start;
    bit core;
    bit bus;
    core = (kind != 1);
    bus = (kind != 0);
    start = random_range(20, 480);
    fork
      send_burst(id, 0, BEATS, COUNT_MIXED);
      send_words(KIND_TEXTURE, id, 0, 3, seed, 0, FRAME_WORDS, 1'b1, 0, 2, done);
      begin
        wait_cycles(start - 8);
        // the same value as before, so that an AHB reset leaves the table as the model has it
        ahb_transfer(1'b1, REG_WEIGHT + 12'd8, {24'd0, weight_table[2]}, 3'd2, rdata, resp);
      end
      begin
        wait_cycles(start);
        @(negedge hclk);
        #(random_range(0, 19));
        if (core)
          rst_n = 1'b0;
        if (bus)
          hresetn = 1'b0;
        release_resets(core, bus);
        first_access(core);
        wait_cycles(600);
        stop_intensity = 1'b1;
      end
    join
    stop_intensity = 1'b0;
    if (!core)
      expect_accepted(id, BEATS);
  endtask

  task automatic test_resets();
    power_on_reset();
    configure();

    clear_plans();
    plan_moving_frames(3, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(300, 0, seed);

    // core alone, AHB alone, then both, each in mid-traffic
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      traffic_reset(kind, 100 + kind);
      wait_cycles(40);
      if (kind != 1) begin
        reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
        reg_expect(REG_WEIGHT, 32'h0, "WEIGHT[0] after core reset");
        check_counters("after core reset");
        configure();
      end else begin
        check_counters("after AHB reset");
        // the frame sent in traffic waits behind the stream's last matching, so two matchings must end first
        wait_cycles(2 * FRAME_CYCLES);
      end
      clear_plans();
      plan_moving_frames(3, 4, kind);
      plan_burst(SET_MARGIN, EXPECT_SET);
      plan_burst(SET_MARGIN, EXPECT_SET);
      run_stream(300, 200 + 10 * kind, seed + kind);
    end

    // a reset at each point of one register write
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 240; offset += 7)
        reset_sweep(kind, offset);
    configure();
    check_counters("resets");
  endtask

  // Limits: first frames after reset, bursts without a set, minimum gap, overrun
  task automatic test_first();
    int index;
    power_on_reset();
    configure();

    // a burst before any frame has no set
    send_burst(1, 0, BEATS, COUNT_MIXED);
    check_outcome(1, EXPECT_NOSET, index);

    // zero set first, then edges of the frame, stripes for ties, flat frames
    clear_plans();
    plan_frame(KIND_TEXTURE, 0, 0, 2);
    plan_frame(KIND_TEXTURE, 3, 3, 2);
    plan_frame(KIND_STRIPES, 0, 0, 0);
    plan_frame(KIND_STRIPES, 2, 0, 0);
    plan_frame(KIND_FLAT, 0, 0, 0);
    plan_frame(KIND_FLAT, 20, 0, 0);
    plan_frame(KIND_TEXTURE, -3, -3, 2);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      plan_burst(SET_MARGIN, EXPECT_SET);
    frame_done.delete();
    fork
      begin
        // a burst after frame 0 alone has no set either
        while (frame_done.size() < 1)
          @(negedge clk);
        send_burst(2, frame_done[0] + 200, BEATS, COUNT_MIXED);
        check_outcome(2, EXPECT_NOSET, index);
      end
      run_stream(300, 10, seed);
    join

    // back-to-back bursts at the minimum gap
    send_burst(20, 0, BEATS, COUNT_RANDOM);
    wait_cycles(BURST_GAP - 1);
    send_burst(21, 0, BEATS, COUNT_RANDOM);
    check_outcome(20, EXPECT_NOSET, index);
    check_outcome(21, EXPECT_NOSET, index);
    expect_accepted(20, BEATS);
    expect_accepted(21, BEATS);

    // a gap of seven joins the bursts: the 513th beat and the rest until a full gap are dropped
    send_burst(22, 0, BEATS, COUNT_RANDOM);
    wait_cycles(BURST_GAP - 2);
    send_burst(23, 0, 40, COUNT_RANDOM);
    wait_cycles(BURST_GAP - 2);
    send_burst(24, 0, 40, COUNT_RANDOM);
    wait_cycles(3 * BURST_GAP);
    expect_accepted(22, BEATS);
    expect_accepted(23, 0);
    expect_accepted(24, 0);
    send_burst(25, 0, BEATS, COUNT_RANDOM);
    check_outcome(25, EXPECT_NOSET, index);
    expect_accepted(25, BEATS);
    check_counters("first frames");

    // a frame into the free macro while a matching starts
    frame_at_start_sweep(2, 3);
    check_counters("frames at a matching start");
  endtask

  // Limits: one late frame and the recovery after it, first beats around the set's completion, then bursts
  // soon after a frame whose set is long complete
  task automatic test_late();
    power_on_reset();
    configure();
    clear_plans();
    plan_moving_frames(64, 6, 3);
    frame_plan[2].hold = 400;
    // frame 4 is late, so that frame 5 follows it 600 cycles sooner than its matching needs: burst 4 is late,
    // burst 5 has no set, burst 6 has its set again
    frame_plan[4].late = 1'b1;
    for (int i = 0; i < 4; i++)
      plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_LATE);
    for (int i = 0; i < 2; i++)
      plan_burst(SET_MARGIN, EXPECT_SET);
    for (int i = 0; i < 6; i++)
      plan_burst(SEARCH);
    // the delay moves by a cycle with the stream's history, so only the outer points have a fixed outcome
    for (int offset = -3; offset <= 3; offset++)
      plan_burst(AT_SET + offset, (offset <= -2) ? EXPECT_LATE : (offset >= 1) ? EXPECT_SET : EXPECT_ANY);
    // a frame that completes 600 cycles after its set, and a burst 4 or 12 cycles after it: the set may not be
    // presented yet, and the burst is then late and drops the matching of that frame
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SOON + 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SOON + 12);
    plan_burst(SET_MARGIN, EXPECT_SET);
    fork
      measure_matching();
      run_stream(300, 0, seed);
    join
    if (stream_codes.size() < 6 || stream_codes[5] != AFTER_LATE)
      fail("no burst without a set after the late burst");
    check_counters("late");

    // late bursts at points of a matching, each followed by a frame matched soon after the abandon
    abandon_sweep(ABANDON_LATE, 6, 300);
  endtask

  // Limits: short bursts, and core resets at given beats
  task automatic test_beats();
    int index;
    int reset_beats [5] = '{0, 1, 3, 200, 511};
    int short_lengths [4] = '{1, 3, 200, 511};
    power_on_reset();
    configure();
    clear_plans();
    plan_moving_frames(3, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(300, 0, seed);

    // short bursts mark their bank invalid, so the next full burst reads zeros
    /*verilator unroll_disable*/
    foreach (short_lengths[i]) begin
      send_burst(10 + i, 0, short_lengths[i], COUNT_RANDOM);
      wait_cycles(2 * BURST_GAP);
      expect_accepted(10 + i, short_lengths[i]);
    end
    send_burst(20, 0, BEATS, COUNT_RANDOM);
    check_outcome(20, EXPECT_NOSET, index);
    send_burst(21, 0, BEATS, COUNT_RANDOM);
    check_outcome(21, EXPECT_NOSET, index);
    check_counters("short bursts");

    // a core reset of minimum length from the falling edge before beat b; the rest of that burst is dropped
    /*verilator unroll_disable*/
    foreach (reset_beats[i]) begin
      fork
        send_burst(30 + i, 0, BEATS, COUNT_MIXED);
        begin
          wait_cycles(reset_beats[i] + 1);
          core_reset(200.0);
        end
      join
      wait_cycles(20);
      expect_accepted(30 + i, reset_beats[i] > LATENCY ? reset_beats[i] - LATENCY - 1 : 0);
      configure();
      send_burst(40 + i, 0, BEATS, COUNT_RANDOM);
      check_outcome(40 + i, EXPECT_NOSET, index);
      expect_accepted(40 + i, BEATS);
    end
    clear_plans();
    plan_moving_frames(3, 4, 2);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(300, 50, seed);
    check_counters("beats");

    // core resets in bursts that took their set
    abandon_sweep(ABANDON_RESET, 8, 300);
  endtask

  // Limits: intensity framing, an early marker, a discarded frame, core resets around frames
  task automatic test_intensity();
    longint done;
    longint first_done;
    int index;
    logic [31:0] value;
    power_on_reset();
    configure();

    // words before the first marker are dropped
    send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 40, 1'b0, 0, 1, done);
    clear_plans();
    plan_moving_frames(3, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 0, seed);

    // unmarked words after a complete frame are dropped; an early marker ends a short frame
    send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 30, 1'b0, 0, 2, done);
    send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 100, 1'b1, 0, 1, done);
    clear_plans();
    plan_moving_frames(3, 4, 2);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    frame_done.delete();
    fork
      begin
        // the set of the frame before the discard is invalid
        while (frame_done.size() < 1)
          @(negedge clk);
        send_burst(9, frame_done[0] + SET_MARGIN, BEATS, COUNT_MIXED);
        check_outcome(9, EXPECT_NOSET, index);
      end
      run_stream(400, 10, seed);
    join
    check_counters("early marker");

    // a set that is complete and unused when the discard comes is not used
    clear_plans();
    plan_moving_frames(2, 4, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 20, seed);
    wait_cycles(FRAME_CYCLES);
    send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 60, 1'b1, 0, 1, done);
    clear_plans();
    plan_moving_frames(3, 4, 5);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    frame_done.delete();
    fork
      begin
        while (frame_done.size() < 1)
          @(negedge clk);
        send_burst(29, frame_done[0] + SET_MARGIN, BEATS, COUNT_MIXED);
        check_outcome(29, EXPECT_NOSET, index);
      end
      run_stream(400, 30, seed);
    join
    check_counters("discarded frame");

    // core reset inside a frame
    fork
      send_words(KIND_RANDOM, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 2, done);
      begin
        wait_cycles(200);
        core_reset(200.0);
        wait_cycles(100);
        stop_intensity = 1'b1;
      end
    join
    stop_intensity = 1'b0;
    configure();

    // core reset between a frame and its burst: that burst is dropped, the next stream starts afresh
    clear_plans();
    plan_moving_frames(3, 4, 6);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_DROPPED);
    frame_done.delete();
    fork
      run_stream(400, 40, seed);
      begin
        while (frame_done.size() < 3)
          @(negedge clk);
        wait_cycles(20);
        core_reset(200.0);
      end
    join
    configure();
    clear_plans();
    plan_moving_frames(4, 4, 7);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 50, seed);
    check_counters("intensity");

    // a short frame while a matching runs abandons that matching
    clear_plans();
    plan_moving_frames(2, 4, 8);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 35, seed);
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b1)
      fail($sformatf("STATUS 0x%02h while a matching runs", value[5:0]));
    send_words(KIND_RANDOM, 0, 0, 0, seed, 0, 50, 1'b1, 0, 1, done);
    // the marker of the next frame discards the short one; two frames at a word a cycle then find free macros
    fork
      begin
        send_words(KIND_RANDOM, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, done);
        first_done = done;
        send_words(KIND_TEXTURE, 1, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, done);
      end
      begin
        wait_cycles(60);
        reg_read(REG_STATUS, value);
      end
    join
    if (done - first_done > FRAME_WORDS + 4)
      fail($sformatf("second frame after a short frame completed %0d cycles after the first", done - first_done));
    if (value[4] !== 1'b0)
      fail($sformatf("STATUS 0x%02h after a short frame abandoned the matching", value[5:0]));
    check_counters("short frame in a matching");

    // short frames at other points of a matching
    abandon_sweep(ABANDON_SHORT, 6, 300);
  endtask

  // Limits: disable in a burst, BIST over bursts, AHB errors and register behaviour
  task automatic test_control();
    logic [31:0] value;
    logic [31:0] rdata;
    int resp;
    longint first_edge;
    longint address_hedge;
    longint access_at;
    bit found;
    int polls;
    logic [11:0] bad_address [6] = '{12'h01C, 12'h03C, 12'h080, 12'hFFC, 12'h100, 12'h046};
    power_on_reset();
    configure();
    clear_plans();
    plan_moving_frames(3, 4);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 0, seed);

    // disable with bist_start in mid-burst on a planned edge: the beat at that edge is the last taken, accepted beats
    // leave at the fixed latency and nothing stale follows them, and BIST starts once the drain is over
    first_edge = cycle + 40;
    plan_access(first_edge + 150, 1'b0, address_hedge, access_at, found);
    fork
      send_burst(10, first_edge, BEATS, COUNT_MIXED);
      issue_access(1'b1, REG_CTRL, 32'h2, address_hedge, access_at, rdata);
    join
    wait_cycles(40);
    expect_accepted(10, int'(access_at - first_edge + 1));
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[1] !== 1'b0 && polls < 1000);
    if (value[2:1] !== 2'b10)
      fail($sformatf("STATUS 0x%02h after BIST started in a burst, expected BIST done", value[5:0]));
    reg_expect(REG_BIST_DONE, 32'h000F_FFFF, "BIST_DONE after BIST started in a burst");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after BIST started in a burst");
    push_event(EVENT_IRQ_SET, 1, 0);
    check_counters("disable with BIST in a burst");

    // BIST with a burst inside it and a long one over its end, all dropped while disabled
    fork
      run_bist(1'b0);
      begin
        wait_cycles(100);
        send_burst(11, 0, BEATS, COUNT_RANDOM);
        wait_cycles(3000);
        send_burst(12, 0, 4 * BEATS, COUNT_RANDOM);
      end
    join
    wait_cycles(40);
    expect_accepted(11, 0);
    expect_accepted(12, 0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    check_counters("after BIST");
    clear_irq();
    clear_plans();
    plan_moving_frames(3, 4, 3);
    plan_burst(SET_MARGIN, EXPECT_SET);
    plan_burst(SET_MARGIN, EXPECT_SET);
    run_stream(400, 20, seed);

    // unmapped addresses, other sizes and misalignment give ERROR and change nothing
    /*verilator unroll_disable*/
    foreach (bad_address[i]) begin
      ahb_transfer(1'b1, bad_address[i], 32'hFFFF_FFFF, 3'd2, rdata, resp);
      if (resp != RESP_ERROR)
        fail($sformatf("write to 0x%03h: response %0d, expected ERROR", bad_address[i], resp));
      ahb_transfer(1'b0, bad_address[i], '0, 3'd2, rdata, resp);
      if (resp != RESP_ERROR)
        fail($sformatf("read of 0x%03h: response %0d, expected ERROR", bad_address[i], resp));
    end
    ahb_transfer(1'b1, REG_WEIGHT + 12'd4, 32'hFFFF_FFFF, 3'd0, rdata, resp);
    if (resp != RESP_ERROR)
      fail("byte write: expected ERROR");
    ahb_transfer(1'b1, REG_WEIGHT + 12'd4, 32'hFFFF_FFFF, 3'd1, rdata, resp);
    if (resp != RESP_ERROR)
      fail("halfword write: expected ERROR");
    ahb_transfer(1'b0, REG_ID, '0, 3'd3, rdata, resp);
    if (resp != RESP_ERROR)
      fail("doubleword read: expected ERROR");
    reg_expect(REG_WEIGHT + 12'd4, {24'd0, weight_table[1]}, "WEIGHT[1] after rejected writes");
    reg_expect(REG_WEIGHT + 12'd4, {24'd0, weight_table[1]}, "WEIGHT[1] after rejected writes");

    // read-back, unused bits, read-only registers
    reg_write(REG_WEIGHT + 12'd60, 32'hFFFF_FF5A);
    reg_expect(REG_WEIGHT + 12'd60, 32'h0000_005A, "WEIGHT[15]");
    reg_write(REG_WEIGHT + 12'd60, {24'd0, weight_table[15]});
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFEA);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    ahb_transfer(1'b1, REG_ID, 32'h0, 3'd2, rdata, resp);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_transfer(1'b1, REG_BIST_DONE, 32'h0, 3'd2, rdata, resp);
    reg_expect(REG_BIST_DONE, 32'h000F_FFFF, "BIST_DONE after a write");

    // an address phase held off by another slave's wait states is taken only when hready rises
    @(negedge hclk);
    other_phase = 1'b1;
    other_ready = 1'b0;
    fork
      begin
        ahb_transfer(1'b0, REG_ID, '0, 3'd2, rdata, resp);
        if (resp != RESP_OKAY || rdata !== ID_VALUE)
          fail($sformatf("read behind another slave's wait states: response %0d data 0x%08h", resp, rdata));
      end
      begin
        /*verilator unroll_disable*/
        repeat (4) @(negedge hclk);
        other_ready = 1'b1;
        @(negedge hclk);
        other_phase = 1'b0;
      end
    join

    // IDLE and BUSY transfers with the slave selected
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = REG_CTRL;
    hwrite = 1'b1;
    hwdata = 32'h0;
    /*verilator unroll_disable*/
    repeat (3) @(negedge hclk);
    htrans = 2'b00;
    /*verilator unroll_disable*/
    repeat (3) @(negedge hclk);
    ahb_idle();
    reg_expect(REG_CTRL, 32'h1, "CTRL after IDLE and BUSY transfers");

    // counters clear on write
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++)
      reg_write(REG_LATE + 12'(4 * i), 32'h0);
    clear_irq();
    check_counters("counter clear");

    // requests that meet on one edge
    clear_meets_event(REG_SHORT_BURSTS, 32'h0, 1, 30, 32'h1, "SHORT_BURSTS cleared one edge before its increment");
    clear_meets_event(REG_SHORT_BURSTS, 32'h0, 0, 31, 32'h0, "SHORT_BURSTS cleared on the edge of its increment");
    clear_meets_event(REG_IRQ_STATUS, 32'h2, -1, 32, 32'h0, "IRQ_STATUS[1] cleared one edge after it was set");
    clear_meets_event(REG_IRQ_STATUS, 32'h2, 0, 33, 32'h2, "IRQ_STATUS[1] cleared on the edge it is set");
    check_counters("clears that meet events");
    both_halves_protected(40);
    weight_meets_lookup(50);
    saturate_short_frames();

    // disables at points of a matching
    abandon_sweep(ABANDON_DISABLE, 6, 300);
  endtask

  // Limits: truncation, saturation, weight 0 and every weight table entry
  task automatic test_arith();
    power_on_reset();
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      tables[0][i] = 8'd255;
      tables[1][i] = 8'd128;
      tables[2][i] = 8'd0;
      tables[3][i] = weight_table[i];
    end
    configure();
    clear_plans();
    // a still scene keeps every zone on its own source, so counts build up burst after burst
    plan_frame(KIND_TEXTURE, 0, 0, 0);
    plan_frame(KIND_TEXTURE, 0, 0, 0, 0, 700);
    /*verilator unroll_disable*/
    for (int k = 0; k < 17; k++)
      plan_frame(KIND_TEXTURE, 0, 0, 0);
    plan_frame(KIND_TEXTURE, 0, 0, 0, 1, 700);
    plan_frame(KIND_TEXTURE, 0, 0, 0, 2, 700);
    plan_frame(KIND_RANDOM, 0, 0, 0, 3, 700);
    plan_frame(KIND_TEXTURE, 1, -1, 40);
    /*verilator unroll_disable*/
    for (int k = 0; k < frame_plan.size() - 1; k++)
      plan_burst(SET_MARGIN, EXPECT_SET, BEATS, COUNT_ARITH);
    arith_quiet_burst = 19;
    run_stream(400, 0, seed);
    check_counters("arith");
  endtask

  // FRAME, SET AND COUNTER EDGES
  // Each case starts the stream afresh with every counter and IRQ_STATUS bit cleared, so that a case keeps its own
  // checks whatever the case before it left. Frames carry no noise, so that a frame sent in parts is one image.
  string fault_case = "";

  function automatic bit case_selected(string name);
    return fault_case == "" || fault_case == name;
  endfunction

  task automatic fresh_case(input string what);
    test_name = {"faults: ", what};
    $display("case %s", what);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++)
      reg_write(REG_LATE + 12'(4 * i), 32'h0);
    clear_irq();
    wait_cycles(40);
  endtask

  function automatic int scene_x(int k);
    int sum;
    sum = 0;
    for (int i = 0; i <= k; i++)
      sum += motion_x[i % 10];
    return sum;
  endfunction

  function automatic int scene_y(int k);
    int sum;
    sum = 0;
    for (int i = 0; i <= k; i++)
      sum += motion_y[i % 10];
    return sum;
  endfunction

  // Frame k of the scene at a word a cycle, its last word on edge 'last_edge' or as soon as it can be
  task automatic scene_frame(input int k, input longint last_edge, output longint done);
    send_words(KIND_TEXTURE, scene_x(k), scene_y(k), 0, seed, 0, FRAME_WORDS, 1'b1, last_edge, 1, done);
    if (last_edge > 0 && done != last_edge)
      fail($sformatf("frame %0d: last word taken at edge %0d, planned for %0d", k, done, last_edge));
  endtask

  // Frame k driven here, words 0 to 254 on the edges from 'first_edge' and word 255 on 'last_edge'. The intensity
  // source cannot start a frame on the edge after its last word, this can.
  task automatic driven_frame(input int k, input longint first_edge, input longint last_edge, output longint done);
    frame_t pix;
    make_frame(pix, KIND_TEXTURE, scene_x(k), scene_y(k), 0, seed);
    wait (words_requests.size() == 0);
    /*verilator unroll_disable*/
    for (int word = 0; word < FRAME_WORDS; word++) begin
      longint target;
      target = (word < FRAME_WORDS - 1) ? first_edge + word : last_edge;
      while (cycle < target - 1)
        @(negedge clk);
      if (cycle != target - 1)
        fail($sformatf("frame %0d word %0d: slot for edge %0d missed", k, word, target));
      intensity_valid = 1'b1;
      intensity_first = (word == 0);
      intensity_data  = frame_word(pix, word);
      @(negedge clk);
      if (!intensity_took)
        fail($sformatf("frame %0d word %0d not taken at edge %0d", k, word, cycle));
      intensity_idle();
    end
    done = cycle;
  endtask

  // Marked words on the edges from 'first_edge', each word 0 of scene frame k
  task automatic markers(input int k, input int count, input longint first_edge);
    frame_t pix;
    make_frame(pix, KIND_TEXTURE, scene_x(k), scene_y(k), 0, seed);
    wait (words_requests.size() == 0);
    wait_slot(first_edge, "markers");
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      intensity_valid = 1'b1;
      intensity_first = 1'b1;
      intensity_data  = frame_word(pix, 0);
      @(negedge clk);
      if (!intensity_took)
        fail($sformatf("marker %0d not taken at edge %0d", i, cycle));
    end
    intensity_idle();
  endtask

  function automatic string outcome_name(int index);
    string name;
    if (index < 0)
      return "not seen";
    name = (burst_log[index].form == FORM_SET) ? "set form" : burst_log[index].late ? "late" : "no set";
    if (burst_log[index].mismatches > 0)
      name = $sformatf("%s expected, %0d beats differ", name, burst_log[index].mismatches);
    return name;
  endfunction

  task automatic expect_burst(input int id, input int expected, input string what, output bit late);
    int index;
    check_outcome(id, expected, index);
    late = (index >= 0) && burst_log[index].late;
    $display("burst %0d, %s: %s", id, what, outcome_name(index));
  endtask

  // STATUS[4] a few edges after frame k completed at edge 'done'
  task automatic matching_after(input longint done, input int k);
    logic [31:0] value;
    wait_until(done + 8);
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b1)
      fail($sformatf("STATUS 0x%02h soon after frame %0d, expected its matching running", value[5:0], k));
  endtask

  // FRAME STORE: NEXT MARKER ON THE EDGE AFTER A FRAME
  // Frame k+1's marker is taken 'gap' edges after the last word of frame k, and its last word is held so that the
  // frames complete 3,584 cycles apart. The matching of each frame runs from its completion, and every burst 64
  // cycles after its frame takes its set.
  task automatic case_reference(input int gap, input int frames, input int first_id);
    longint done;
    longint previous;
    bit late;
    fresh_case($sformatf("reference: marker %0d edges after a frame", gap));
    driven_frame(0, cycle + 4, cycle + 4 + FRAME_WORDS - 1, done);
    /*verilator unroll_disable*/
    for (int k = 1; k < frames; k++) begin
      previous = done;
      fork
        driven_frame(k, previous + gap, previous + FRAME_CYCLES, done);
        if (k >= 2)
          send_burst(first_id + k - 2, previous + SET_MARGIN, BEATS, COUNT_MIXED);
        if (k >= 2)
          matching_after(previous, k - 1);
      join
    end
    fork
      send_burst(first_id + frames - 2, done + SET_MARGIN, BEATS, COUNT_MIXED);
      matching_after(done, frames - 1);
    join
    /*verilator unroll_disable*/
    for (int k = 0; k + 1 < frames; k++)
      expect_burst(first_id + k, EXPECT_SET, $sformatf("%0d cycles after frame %0d", SET_MARGIN, k + 1), late);
    check_counters($sformatf("frames whose next marker came %0d edges after them", gap));
  endtask

  // SET RECORDS: A SET MADE EIGHT FRAMES EARLIER
  // Set 2 stays complete and unused, then frames come every 600 cycles with a burst 20 cycles after each, so that
  // every second burst is late and the others find no set. Burst 10 pairs with set 10, which was never made, and
  // must not take set 2.
  task automatic case_old_set(input int first_id);
    longint done;
    longint edges [12];
    int known;
    bit late;
    logic [7:0] random_table [16];
    fresh_case("old set: set 2 unused while eight more frames pass");
    for (int i = 0; i < 16; i++)
      random_table[i] = 8'(1 + random32() % 255);
    write_weights(random_table);
    scene_frame(0, 0, edges[0]);
    scene_frame(1, 0, edges[1]);
    fork
      send_burst(first_id, edges[1] + SET_MARGIN, BEATS, COUNT_MIXED);
      scene_frame(2, edges[1] + FRAME_CYCLES, edges[2]);
    join
    fork
      send_burst(first_id + 1, edges[2] + SET_MARGIN, BEATS, COUNT_MIXED);
      scene_frame(3, edges[2] + FRAME_CYCLES, edges[3]);
    join
    known = 4;
    fork
      begin
        /*verilator unroll_disable*/
        for (int k = 4; k < 12; k++) begin
          scene_frame(k, edges[k - 1] + 600, done);
          edges[k] = done;
          known = k + 1;
        end
      end
      begin
        /*verilator unroll_disable*/
        for (int k = 4; k < 12; k++) begin
          while (known <= k)
            @(negedge clk);
          send_burst(first_id + k - 1, edges[k] + 20, BEATS, COUNT_MIXED);
        end
      end
    join
    expect_burst(first_id, EXPECT_SET, "after frame 1", late);
    expect_burst(first_id + 1, EXPECT_SET, "after frame 2", late);
    /*verilator unroll_disable*/
    for (int k = 4; k < 12; k++)
      expect_burst(first_id + k - 1, (k % 2 == 0) ? EXPECT_LATE : EXPECT_NOSET,
                   $sformatf("20 cycles after frame %0d", k), late);
    check_counters("set 2 unused while eight more frames passed");
  endtask

  // FRAME END AND THE FIRST BEAT
  // Frames 0 and 1 back to back, frame 2 3,584 cycles after frame 1, burst 1's first beat 'offset' edges after
  // frame 2's last word. On that edge frame 2 does not count yet; from the next edge N = 2, and the descriptor on
  // the edge after a frame is always the weight-0 form, so burst 1 is then late unless set 1 was presented before
  // its first beat.
  task automatic case_frame_end(input int offset, input int first_id);
    longint done;
    longint frame1;
    longint frame2;
    bit late;
    int expected;
    expected = (offset == 0) ? EXPECT_NOSET : (offset == 1) ? EXPECT_LATE : EXPECT_ANY;
    fresh_case($sformatf("frame end: first beat %0d edges after frame 2", offset));
    scene_frame(0, 0, done);
    scene_frame(1, 0, frame1);
    fork
      begin
        send_burst(first_id, frame1 + SET_MARGIN, BEATS, COUNT_MIXED);
        send_burst(first_id + 1, frame1 + FRAME_CYCLES + offset, BEATS, COUNT_MIXED);
        expect_burst(first_id + 1, expected, $sformatf("%0d edges after frame 2", offset), late);
      end
      begin
        scene_frame(2, frame1 + FRAME_CYCLES, frame2);
        scene_frame(3, frame2 + FRAME_CYCLES, done);
      end
    join
    send_burst(first_id + 2, done + SET_MARGIN, BEATS, COUNT_MIXED);
    // a late burst skips frame 2, so set 2 is never made
    expect_burst(first_id + 2, late ? EXPECT_NOSET : EXPECT_SET, "after frame 3", late);
    expect_burst(first_id, EXPECT_SET, "after frame 1", late);
    check_counters($sformatf("first beat %0d edges after a frame", offset));
  endtask

  // DISCARD AND THE FIRST BEAT
  // Set 1 is complete, unused and presented, and frame 2 is being matched, when a marker at edge t-1 and another at
  // t end a frame of one word short. Every set is invalid from t.
  task automatic case_discard(input int offset, input int first_id);
    longint done;
    longint frame1;
    longint frame2;
    longint discard;
    logic [31:0] value;
    bit late;
    fresh_case($sformatf("discard: first beat %0d edges after a short frame ends", offset));
    scene_frame(0, 0, done);
    scene_frame(1, 0, frame1);
    fork
      send_burst(first_id, frame1 + SET_MARGIN, BEATS, COUNT_MIXED);
      scene_frame(2, frame1 + FRAME_CYCLES, frame2);
    join
    discard = frame2 + 300;
    fork
      markers(3, 2, discard - 1);
      send_burst(first_id + 1, discard + offset, BEATS, COUNT_MIXED);
    join
    expect_burst(first_id, EXPECT_SET, "after frame 1", late);
    expect_burst(first_id + 1, EXPECT_NOSET, $sformatf("%0d edges after a discard", offset), late);
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b0)
      fail($sformatf("STATUS 0x%02h after a discard, expected the matching abandoned", value[5:0]));
    check_counters($sformatf("first beat %0d edges after a discard", offset));
  endtask

  // DESCRIPTOR AFTER A FRAME
  // Burst 1 is left out, so set 1 is complete, unused and presented while N = 1. Burst 2's first beat comes
  // 'offset' edges after frame 3's last word: on that edge it takes set 1, from the next edge set 2 or nothing.
  task automatic case_descriptor(input int offset, input int first_id);
    longint done;
    longint frame1;
    longint frame3;
    bit late;
    int expected;
    expected = (offset == 0) ? EXPECT_SET : (offset == 1) ? EXPECT_LATE : EXPECT_ANY;
    fresh_case($sformatf("descriptor: first beat %0d edges after frame 3, set 1 unused", offset));
    scene_frame(0, 0, done);
    scene_frame(1, 0, frame1);
    fork
      begin
        send_burst(first_id, frame1 + SET_MARGIN, BEATS, COUNT_MIXED);
        send_burst(first_id + 2, frame1 + 2 * FRAME_CYCLES + offset, BEATS, COUNT_MIXED);
        expect_burst(first_id + 2, expected, $sformatf("%0d edges after frame 3", offset), late);
      end
      begin
        scene_frame(2, frame1 + FRAME_CYCLES, done);
        scene_frame(3, done + FRAME_CYCLES, frame3);
        scene_frame(4, frame3 + FRAME_CYCLES, done);
      end
    join
    // A burst on set 1 at frame 3's edge holds both halves with set 2, and frame 3's matching then waits for
    // the burst to end, which the model does not follow
    if (offset == 1 || offset == 2) begin
      send_burst(first_id + 3, done + SET_MARGIN, BEATS, COUNT_MIXED);
      expect_burst(first_id + 3, late ? EXPECT_NOSET : EXPECT_SET, "after frame 4", late);
    end
    expect_burst(first_id, EXPECT_SET, "after frame 1", late);
    check_counters($sformatf("first beat %0d edges after a frame, older set unused", offset));
  endtask

  // MARKER WAITING FOR A MACRO
  // Frame 3 completes while the matching of frame 2 reads frames 1 and 2, so no macro is free. A marker is taken
  // into the skid buffer and a second one ends that frame short 'gap' edges later: the discard acts at once and
  // abandons the matching, which frees its macros, so both words leave the buffer.
  task automatic case_waiting_marker(input int gap, input bit recovery, input int first_id);
    longint done;
    longint frame1;
    longint frame2;
    longint discard;
    logic [31:0] value;
    int ready_edge;
    bit late;
    fresh_case($sformatf("waiting marker: second marker %0d edges after the first, no free macro", gap));
    scene_frame(0, 0, done);
    scene_frame(1, 0, frame1);
    fork
      send_burst(first_id, frame1 + SET_MARGIN, BEATS, COUNT_MIXED);
      scene_frame(2, frame1 + FRAME_CYCLES, frame2);
    join
    fork
      send_burst(first_id + 1, frame2 + SET_MARGIN, BEATS, COUNT_MIXED);
      scene_frame(3, frame2 + 100 + FRAME_WORDS - 1, done);
    join
    discard = frame2 + 700;
    ready_edge = -1;
    fork
      if (gap == 1)
        markers(5, 2, discard - 1);
      else begin
        markers(5, 1, discard - gap);
        markers(5, 1, discard);
      end
      send_burst(first_id + 2, discard + 100, BEATS, COUNT_MIXED);
      begin
        wait_until(discard + 1);
        /*verilator unroll_disable*/
        for (int i = 1; i <= 16 && ready_edge < 0; i++) begin
          if (intensity_ready === 1'b1)
            ready_edge = i;
          @(negedge clk);
        end
        if (ready_edge < 0)
          fail("intensity_ready still low 16 edges after a discard freed the macros");
      end
      begin
        wait_until(discard + 1);
        reg_read(REG_SHORT_FRAMES, value);
        if (value !== 32'd1)
          fail($sformatf("SHORT_FRAMES %0d just after the discard, expected 1", value));
        reg_read(REG_STATUS, value);
        if (value[4] !== 1'b0)
          fail($sformatf("STATUS 0x%02h just after the discard, expected the matching abandoned", value[5:0]));
        reg_read(REG_IRQ_STATUS, value);
        if (value[3] !== 1'b1)
          fail($sformatf("IRQ_STATUS 0x%02h just after the discard, expected bit 3", value));
      end
    join
    expect_burst(first_id, EXPECT_SET, "after frame 1", late);
    expect_burst(first_id + 1, EXPECT_SET, "after frame 2", late);
    expect_burst(first_id + 2, EXPECT_NOSET, "100 cycles after the discard", late);

    // the second marker's frame completes as a first frame, and the frames after it are matched as usual
    if (!recovery) begin
      check_counters("marker waiting for a macro");
      return;
    end
    send_words(KIND_TEXTURE, scene_x(5), scene_y(5), 0, seed, 1, FRAME_WORDS - 1, 1'b0, 0, 1, frame1);
    scene_frame(6, 0, frame2);
    fork
      send_burst(first_id + 3, frame2 + SET_MARGIN, BEATS, COUNT_MIXED);
      scene_frame(7, frame2 + FRAME_CYCLES, done);
    join
    send_burst(first_id + 4, done + SET_MARGIN, BEATS, COUNT_MIXED);
    expect_burst(first_id + 3, EXPECT_SET, "zero set after the discard", late);
    expect_burst(first_id + 4, EXPECT_SET, "first matched set after the discard", late);
    check_counters("marker waiting for a macro");
  endtask

  // DISABLING EDGE AND A WORD
  // A frame's last word, or a marker that ends a frame of ten words, taken 'offset' edges after the edge of a CTRL
  // write of 0. A word on the write's edge is counted as if the block were still enabled, one on the next edge is
  // dropped.
  task automatic case_disable_word(input bit short_end, input int offset);
    longint done;
    longint address_hedge;
    longint access_at;
    bit found;
    logic [31:0] rdata;
    fresh_case($sformatf("disable word: %s %0d edges after a disabling write", short_end ? "marker" : "last word", offset));
    if (short_end)
      send_words(KIND_TEXTURE, 0, 0, 0, seed, 0, 10, 1'b1, 0, 1, done);
    plan_access(cycle + 300, 1'b0, address_hedge, access_at, found);
    fork
      issue_access(1'b1, REG_CTRL, 32'h0, address_hedge, access_at, rdata);
      begin
        if (short_end)
          send_words(KIND_TEXTURE, 1, 0, 0, seed, 0, 1, 1'b1, access_at + offset, 1, done);
        else
          send_words(KIND_TEXTURE, 1, 0, 0, seed, 0, FRAME_WORDS, 1'b1, access_at + offset, 1, done);
        if (done != access_at + offset)
          fail($sformatf("word taken at edge %0d, planned for %0d", done, access_at + offset));
      end
    join
    wait_cycles(20);
    check_counters($sformatf("%s %0d edges after a disabling write", short_end ? "marker" : "last word", offset));
  endtask

  // COUNTER EDGES
  // A read returns the value held before its edge, so a counter that changes at edge e reads new from edge e+1.
  // FRAMES and SHORT_FRAMES change at t+1 after the word's edge t, NOSET_BURSTS at E+2 after the first beat,
  // OVERRUN_BURSTS at d+1 after the dropped beat.
  localparam int EDGE_FRAMES  = 0;
  localparam int EDGE_SHORT   = 1;
  localparam int EDGE_NOSET   = 2;
  localparam int EDGE_OVERRUN = 3;

  task automatic case_counter_edge(input int kind, input int lag, input int id);
    string names [4] = '{"FRAMES", "SHORT_FRAMES", "NOSET_BURSTS", "OVERRUN_BURSTS"};
    logic [11:0] addresses [4] = '{REG_FRAMES, REG_SHORT_FRAMES, REG_NOSET, REG_OVERRUN};
    int changes [4] = '{1, 1, 2, 1};
    longint done;
    longint address_hedge;
    longint access_at;
    longint event_edge;
    bit found;
    logic [31:0] value;
    fresh_case($sformatf("counter edge: %s read %0d edges after its event", names[kind], lag));
    if (kind == EDGE_SHORT)
      send_words(KIND_TEXTURE, 0, 0, 0, seed, 0, 10, 1'b1, 0, 1, done);
    plan_access(cycle + 300 + ((kind == EDGE_OVERRUN) ? BEATS : 0), 1'b0, address_hedge, access_at, found);
    event_edge = access_at - lag;
    fork
      issue_access(1'b0, addresses[kind], '0, address_hedge, access_at, value);
      case (kind)
        EDGE_FRAMES:  send_words(KIND_TEXTURE, 1, 0, 0, seed, 0, FRAME_WORDS, 1'b1, event_edge, 1, done);
        EDGE_SHORT:   send_words(KIND_TEXTURE, 1, 0, 0, seed, 0, 1, 1'b1, event_edge, 1, done);
        EDGE_NOSET:   send_burst(id, event_edge, 1, COUNT_RANDOM);
        default:      send_burst(id, event_edge - BEATS, BEATS + 1, COUNT_RANDOM);
      endcase
    join
    if ((kind == EDGE_FRAMES || kind == EDGE_SHORT) && done != event_edge)
      fail($sformatf("word taken at edge %0d, planned for %0d", done, event_edge));
    if (value !== 32'((lag > changes[kind]) ? 1 : 0))
      fail($sformatf("%s read at edge %0d, %0d edges after its event: %0d, expected %0d (changes %0d edges after the event)",
                     names[kind], access_at, lag, value, (lag > changes[kind]) ? 1 : 0, changes[kind]));
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
    check_counters($sformatf("%s read %0d edges after its event", names[kind], lag));
  endtask

  // DISABLING EDGE AND A FIRST BEAT
  // A burst of one beat 'offset' edges after the edge of a CTRL write of 0, with no frame: the beat on the write's
  // edge is taken and counted as a burst with no set, one on the next edge is dropped.
  task automatic case_disable_beat(input int offset, input int id);
    longint address_hedge;
    longint access_at;
    bit found;
    bit late;
    logic [31:0] rdata;
    fresh_case($sformatf("disable beat: first beat %0d edges after a disabling write", offset));
    plan_access(cycle + 60, 1'b0, address_hedge, access_at, found);
    fork
      issue_access(1'b1, REG_CTRL, 32'h0, address_hedge, access_at, rdata);
      send_burst(id, access_at + offset, 1, COUNT_RANDOM);
    join
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
    expect_accepted(id, (offset <= 0) ? 1 : 0);
    if (offset <= 0)
      expect_burst(id, EXPECT_NOSET, "one beat at a disable", late);
    check_counters($sformatf("first beat %0d edges after a disabling write", offset));
  endtask

  // The same with set 1 made: frame 2 completes 'lag' edges before the first beat, which comes 'offset' edges after
  // the disabling write. With frame 2 3,584 cycles after frame 1, the burst is late for sure on the edge after
  // frame 2 and may find set 1 presented later. With frame 2 600 cycles after frame 1, set 1 is still being made and
  // the burst is late. The frames are one still image, so that zone 0 of set 1 reads its own bins at WEIGHT[0].
  task automatic case_disable_late(input int spacing, input int lag, input int offset, input int first_id);
    longint done;
    longint frame1;
    longint address_hedge;
    longint access_at;
    bit found;
    bit late;
    bit certain;
    logic [31:0] rdata;
    certain = (lag == 1) || (spacing < 2 * ROUND_CYCLES);
    fresh_case($sformatf("disable late: frame 2 %0d cycles after frame 1 and %0d edges before a first beat %0d edges after a disabling write",
                         spacing, lag, offset));
    send_words(KIND_TEXTURE, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, done);
    send_words(KIND_TEXTURE, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, 0, 1, frame1);
    plan_access(frame1 + spacing + lag - offset, 1'b0, address_hedge, access_at, found);
    fork
      issue_access(1'b1, REG_CTRL, 32'h0, address_hedge, access_at, rdata);
      begin
        send_words(KIND_TEXTURE, 0, 0, 0, seed, 0, FRAME_WORDS, 1'b1, access_at + offset - lag, 1, done);
        if (done != access_at + offset - lag)
          fail($sformatf("frame 2 completed at edge %0d, planned for %0d", done, access_at + offset - lag));
      end
      begin
        send_burst(first_id, frame1 + SET_MARGIN, BEATS, COUNT_MAX);
        send_burst(first_id + 1, access_at + offset, 1, COUNT_RANDOM);
      end
    join
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
    expect_burst(first_id, EXPECT_SET, "after frame 1", late);
    expect_burst(first_id + 1, certain ? EXPECT_LATE : EXPECT_ANY,
                 $sformatf("one beat %0d edges after frame 2, %0d after a disable", lag, offset), late);
    check_counters($sformatf("late first beat %0d edges after a disabling write", offset));
  endtask

  // ARMING AFTER AN ENABLE OR THE END OF BIST
  // The input is armed after 8 consecutive cycles with hist_in_valid low once the block is enabled and BIST idle. With
  // an enabling write at edge A and no beat since, the cycles after edges A to A+7 are idle, so a first beat at A+9 is
  // the first that can be taken, and a beat at A+1 to A+8 is dropped with the rest of its burst. The end of BIST at
  // edge E, with the enable already written, acts as an enabling write at E. Each burst is one beat, taken or dropped.
  task automatic case_enable_arming(input int offset, input int id);
    longint address_hedge;
    longint access_at;
    bit found;
    bit late;
    logic [31:0] rdata;
    fresh_case($sformatf("arming: one beat %0d edges after an enabling write", offset));
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    plan_access(cycle + 60, 1'b0, address_hedge, access_at, found);
    fork
      issue_access(1'b1, REG_CTRL, 32'h1, address_hedge, access_at, rdata);
      send_burst(id, access_at + offset, 1, COUNT_RANDOM);
    join
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
    expect_accepted(id, (offset > BURST_GAP) ? 1 : 0);
    if (offset > BURST_GAP)
      expect_burst(id, EXPECT_NOSET, "one beat after the input is armed", late);
    check_counters($sformatf("one beat %0d edges after an enabling write", offset));
  endtask

  // BIST started by a CTRL write of bist_start at edge S with no drain ends at edge S + 5,127 (Cumbrae-HACC plan,
  // section BIST). The enable is written while BIST runs.
  localparam int BIST_RUN_EDGES = 5127;

  task automatic case_bist_arming(input int offset, input int id);
    longint address_hedge;
    longint start_at;
    longint end_at;
    bit found;
    bit late;
    logic [31:0] rdata;
    fresh_case($sformatf("arming: one beat %0d edges after the end of BIST with the enable written during it", offset));
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    plan_access(cycle + 60, 1'b0, address_hedge, start_at, found);
    issue_access(1'b1, REG_CTRL, 32'h2, address_hedge, start_at, rdata);
    end_at = start_at + BIST_RUN_EDGES;
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h3, "STATUS with the enable written during BIST");
    send_burst(id, end_at + offset, 1, COUNT_RANDOM);
    push_event_at(end_at + 1, EVENT_IRQ_SET, 1, 0);
    wait_cycles(2 * LATENCY + 2 * BURST_GAP);
    reg_expect(REG_STATUS, 32'h5, "STATUS after BIST with the enable written during it");
    expect_accepted(id, (offset > BURST_GAP) ? 1 : 0);
    if (offset > BURST_GAP)
      expect_burst(id, EXPECT_NOSET, "one beat after the input is armed", late);
    check_counters($sformatf("one beat %0d edges after the end of BIST", offset));
  endtask

  task automatic test_faults();
    power_on_reset();
    configure();
    if (!$value$plusargs("case=%s", fault_case))
      fault_case = "";

    if (case_selected("reference")) begin
      case_reference(1, 4, 1000);
      case_reference(2, 3, 1010);
      case_reference(3, 3, 1020);
    end
    if (case_selected("old_set"))
      case_old_set(1100);
    if (case_selected("frame_end"))
      for (int offset = 0; offset <= 3; offset++)
        case_frame_end(offset, 1200 + 10 * offset);
    if (case_selected("discard"))
      for (int offset = 1; offset <= 3; offset++)
        case_discard(offset, 1300 + 10 * offset);
    if (case_selected("descriptor"))
      for (int offset = 0; offset <= 3; offset++)
        case_descriptor(offset, 1400 + 10 * offset);
    if (case_selected("waiting_marker")) begin
      case_waiting_marker(1, 1'b1, 1500);
      case_waiting_marker(4, 1'b0, 1510);
    end
    if (case_selected("disable_word")) begin
      for (int offset = -3; offset <= 1; offset++)
        case_disable_word(1'b0, offset);
      for (int offset = -1; offset <= 1; offset++)
        case_disable_word(1'b1, offset);
    end
    if (case_selected("counter_edges"))
      for (int kind = EDGE_FRAMES; kind <= EDGE_OVERRUN; kind++)
        for (int lag = 1; lag <= 3; lag++)
          case_counter_edge(kind, lag, 1600 + 10 * kind + lag);
    if (case_selected("disable_beat")) begin
      for (int offset = -2; offset <= 1; offset++)
        case_disable_beat(offset, 1700 + offset);
      case_disable_late(FRAME_CYCLES, 1, 0, 1710);
      case_disable_late(FRAME_CYCLES, 5, 0, 1720);
      case_disable_late(600, 10, 0, 1730);
      case_disable_late(600, 10, -1, 1740);
    end
    if (case_selected("arming")) begin
      for (int offset = 0; offset <= BURST_GAP + 1; offset++)
        case_enable_arming(offset, 1800 + offset);
      for (int offset = BURST_GAP - 1; offset <= BURST_GAP + 1; offset++)
        case_bist_arming(offset, 1900 + offset);
    end
  endtask

  // DIRECTED VECTORS
  // The reference model's scenario from tests/cases, one line a cycle event. Vector edge c is the edge after
  // which the bench's cycle count is c + 1.
  localparam int VECTOR_LINES = 8192;
  localparam logic [31:0] VECTOR_END = 32'hFFFF_FFFF;
  localparam int VECTOR_RESET = 1;
  localparam int VECTOR_WRITE = 2;
  localparam int VECTOR_READ  = 3;
  localparam int VECTOR_STOP  = 4;

  logic [79:0]  vector_control   [VECTOR_LINES];
  logic [99:0]  vector_intensity [VECTOR_LINES];
  logic [415:0] vector_beats     [VECTOR_LINES];
  logic [543:0] vector_expected  [VECTOR_LINES];
  int           vector_reads = 0;
  int           vector_reads_done = 0;

  function automatic void vector_mismatch(string message);
    $display("BENCH FAIL: first difference from the model's vectors: %s", message);
    fail(message);
    $finish;
  endfunction

  // Lines up to the end marker; cycles must rise (or not fall, for control lines)
  function automatic int vector_length(string name, input logic [31:0] cycles [VECTOR_LINES], bit strict);
    for (int i = 0; i < VECTOR_LINES; i++) begin
      if (cycles[i] === VECTOR_END)
        return i;
      if ($isunknown(cycles[i]) || (i > 0 && (cycles[i] < cycles[i - 1] || (strict && cycles[i] == cycles[i - 1])))) begin
        vector_mismatch($sformatf("%s: line %0d out of order or unreadable, or no end line", name, i + 1));
        return 0;
      end
    end
    vector_mismatch($sformatf("%s: no end line in %0d lines", name, VECTOR_LINES));
    return 0;
  endfunction

  // Accesses run in a process of their own, so that the player keeps to its cycles
  typedef struct {
    int          line;
    int          kind;
    logic [11:0] address;
    logic [31:0] value;
  } vector_access_t;

  vector_access_t vector_accesses [$];

  initial begin : vector_bus
    forever begin
      vector_access_t access;
      logic [31:0] rdata;
      int resp;
      wait (vector_accesses.size() > 0);
      access = vector_accesses[0];
      ahb_transfer(access.kind == VECTOR_WRITE, access.address, access.value, 3'd2, rdata, resp);
      if (resp != RESP_OKAY)
        vector_mismatch($sformatf("control line %0d: %s of 0x%03h, response %0d", access.line,
                                  (access.kind == VECTOR_WRITE) ? "write" : "read", access.address, resp));
      if (access.kind == VECTOR_READ) begin
        if (rdata !== access.value)
          vector_mismatch($sformatf("control line %0d: read of 0x%03h gave 0x%08h, expected 0x%08h", access.line,
                                    access.address, rdata, access.value));
        vector_reads_done++;
      end
      void'(vector_accesses.pop_front());
    end
  end

  task automatic test_vectors();
    string folder;
    string expected_file;
    logic [31:0] cycles [VECTOR_LINES];
    int controls;
    int words;
    int beats;
    int outputs;
    int next_control;
    int next_word;
    int next_beat;
    int next_output;
    bit stopped;
    longint edge_driven;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("vectors_expected=%s", expected_file))
      expected_file = {folder, "/hacc_directed_expected.hex"};
    vectors_run = 1'b1;

    // read and order
    for (int i = 0; i < VECTOR_LINES; i++) begin
      vector_control[i] = '0;
      vector_intensity[i] = '0;
      vector_beats[i] = '0;
      vector_expected[i] = '0;
    end
    $readmemh({folder, "/hacc_directed_control.hex"}, vector_control);
    $readmemh({folder, "/hacc_directed_intensity.hex"}, vector_intensity);
    $readmemh({folder, "/hacc_directed_beats.hex"}, vector_beats);
    $readmemh(expected_file, vector_expected);
    for (int i = 0; i < VECTOR_LINES; i++)
      cycles[i] = vector_control[i][79:48];
    controls = vector_length("control", cycles, 1'b0);
    for (int i = 0; i < VECTOR_LINES; i++)
      cycles[i] = vector_intensity[i][99:68];
    words = vector_length("intensity", cycles, 1'b1);
    for (int i = 0; i < VECTOR_LINES; i++)
      cycles[i] = vector_beats[i][415:384];
    beats = vector_length("beats", cycles, 1'b1);
    for (int i = 0; i < VECTOR_LINES; i++)
      cycles[i] = vector_expected[i][543:512];
    outputs = vector_length("expected", cycles, 1'b1);
    $display("vectors from %s: %0d control lines, %0d words, %0d beats, %0d output beats expected (%s)",
             folder, controls, words, beats, outputs, expected_file);
    if (controls == 0 || vector_control[controls - 1][47:44] != 4'(VECTOR_STOP))
      vector_mismatch("control: the last line before the end is not the end of the scenario");

    // Power-on: both resets fall before edge 0, hresetn rises before the first access
    #1.0;
    hresetn = 1'b0;
    next_control = 0;
    next_word = 0;
    next_beat = 0;
    next_output = 0;
    stopped = 1'b0;
    while (!stopped) begin
      // inputs for edge 'cycle'
      while (next_control < controls && longint'(vector_control[next_control][79:48]) == cycle) begin
        int kind;
        kind = int'(vector_control[next_control][47:44]);
        case (kind)
          VECTOR_RESET: rst_n = vector_control[next_control][0];
          VECTOR_WRITE, VECTOR_READ: begin
            vector_access_t access;
            access.line = next_control + 1;
            access.kind = kind;
            access.address = vector_control[next_control][43:32];
            access.value = vector_control[next_control][31:0];
            if (kind == VECTOR_READ)
              vector_reads++;
            vector_accesses.push_back(access);
          end
          VECTOR_STOP: stopped = 1'b1;
          default: vector_mismatch($sformatf("control line %0d: kind %0d", next_control + 1, kind));
        endcase
        next_control++;
      end
      if (next_control < controls && longint'(vector_control[next_control][79:48]) < cycle)
        vector_mismatch($sformatf("control line %0d: slot for edge %0d missed", next_control + 1, vector_control[next_control][79:48]));
      if (cycle == 20)
        hresetn = 1'b1;
      if (next_word < words && longint'(vector_intensity[next_word][99:68]) == cycle) begin
        intensity_valid = 1'b1;
        intensity_first = vector_intensity[next_word][64];
        intensity_data  = vector_intensity[next_word][63:0];
        next_word++;
      end else
        intensity_idle();
      if (next_beat < beats && longint'(vector_beats[next_beat][415:384]) == cycle) begin
        hist_in_valid = 1'b1;
        hist_in_data  = vector_beats[next_beat][383:0];
        next_beat++;
      end else begin
        hist_in_valid = 1'b0;
        hist_in_data  = {12{random32()}};
      end
      if (stopped)
        break;

      // what that edge took and drove
      @(negedge clk);
      edge_driven = cycle - 1;
      if (intensity_valid && !intensity_took)
        vector_mismatch($sformatf("intensity word %0d not taken at edge %0d", next_word, edge_driven));
      if (hist_out_valid !== 1'b0 && hist_out_valid !== 1'b1)
        vector_mismatch($sformatf("hist_out_valid unknown after edge %0d", edge_driven));
      if (hist_out_valid === 1'b1) begin
        if (next_output >= outputs || longint'(vector_expected[next_output][543:512]) != edge_driven)
          vector_mismatch($sformatf("output beat from edge %0d, expected %s", edge_driven, (next_output < outputs)
                                    ? $sformatf("beat %0d from edge %0d", next_output, vector_expected[next_output][543:512])
                                    : "no more beats"));
        else begin
          for (int lane = 0; lane < 32; lane++)
            if (hist_out_data[16 * lane +: 16] !== vector_expected[next_output][16 * lane +: 16])
              vector_mismatch($sformatf("output beat %0d from edge %0d, lane %0d: 0x%04h, expected 0x%04h", next_output,
                                        edge_driven, lane, hist_out_data[16 * lane +: 16], vector_expected[next_output][16 * lane +: 16]));
          next_output++;
        end
      end else if (next_output < outputs && longint'(vector_expected[next_output][543:512]) == edge_driven)
        vector_mismatch($sformatf("no output beat from edge %0d, expected beat %0d", edge_driven, next_output));
    end
    intensity_idle();
    hist_in_valid = 1'b0;

    // the whole scenario was played
    if (next_word != words || next_beat != beats || next_output != outputs || next_control != controls)
      vector_mismatch($sformatf("scenario ended with %0d of %0d words, %0d of %0d beats, %0d of %0d output beats and %0d of %0d control lines",
                                next_word, words, next_beat, beats, next_output, outputs, next_control, controls));
    wait_cycles(40);
    if (vector_reads_done != vector_reads)
      vector_mismatch($sformatf("%0d of %0d register reads completed", vector_reads_done, vector_reads));
    $display("vectors: %0d output beats and %0d register reads equal to the model", next_output, vector_reads_done);
  endtask

  // MACRO ACCESS CHECK
  // The checks in the SRAM models judge each edge against the ports and the model as published here.
  always @(negedge clk) begin
    hacc_access_pkg::edge_count = cycle;
    hacc_access_pkg::edge_ns    = clk_edge_ns;
    hacc_access_pkg::core_reset = (rst_n !== 1'b1);
    hacc_access_pkg::out_valid  = (hist_out_valid === 1'b1);
    hacc_access_pkg::model_on   = !vectors_run;
    hacc_access_pkg::model_edge = model_edge;
    hacc_access_pkg::model_busy = (array_tag >= 0 || pending_tag >= 0);
    hacc_access_pkg::tick       = !hacc_access_pkg::tick;
  end

  // WATCHDOG
  initial begin
    #30ms;
    fail("watchdog: test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // TEST SELECTION BY NAME
  task automatic run_test();
    case (test_name)
      "workload":  test_workload();
      "matching":  test_matching();
      "idle":      test_idle();
      "bist":      test_bist();
      "resets":    test_resets();
      "first":     test_first();
      "late":      test_late();
      "beats":     test_beats();
      "intensity": test_intensity();
      "control":   test_control();
      "arith":     test_arith();
      "faults":    test_faults();
      "vectors":   test_vectors();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    random_state = mix32(32'(seed) ^ 32'h5EED_0001);
    if (random_state == 0)
      random_state = 1;
    fault_macro = -1;
    model_reset();
    intensity_idle();
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period_ns);
    // A run may name several tests, separated by commas, which then run one after the other
    run_names = test_name;
    while (run_names.len() > 0) begin
      split = run_names.len();
      for (int i = 0; i < run_names.len(); i++)
        if (run_names[i] == ",") begin
          split = i;
          break;
        end
      test_name = run_names.substr(0, split - 1);
      run_names = (split < run_names.len()) ? run_names.substr(split + 1, run_names.len() - 1) : "";
      run_test();
    end
    wait_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
