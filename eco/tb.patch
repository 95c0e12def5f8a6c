diff -ru a/tb/hacc_tb.sv b/tb/hacc_tb.sv
--- a/tb/hacc_tb.sv
+++ b/tb/hacc_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] REG_FRAMES       = 12'h034;
   localparam logic [11:0] REG_BURSTS       = 12'h038;
   localparam logic [11:0] REG_WEIGHT       = 12'h040;
-  localparam logic [31:0] ID_VALUE         = 32'h4843_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h4843_0101;
 
   // AHB RESPONSES
   localparam int RESP_OKAY  = 0;
@@ -344,8 +344,8 @@
   bit          model_enable = 1'b0;
   logic [7:0]  model_weights [16];
   int          counters [7];
-  logic [3:0]  irq_status = '0;
-  logic [3:0]  irq_enable = '0;
+  logic [4:0]  irq_status = '0;
+  logic [4:0]  irq_enable = '0;
   longint      model_edge = 0;
   longint      irq_short_edge = -1;        // edge at which the port sets IRQ_STATUS[1] for the last short burst
 
@@ -845,9 +845,9 @@
       EVENT_WEIGHT:    model_weights[item.a] = 8'(item.b);
       EVENT_CLEAR:     counters[item.a] = 0;
       // the port sets bit 1 of a short burst one edge after the model ends it, and a set wins over a clear
-      EVENT_IRQ_CLEAR: irq_status = irq_status & ~(4'(item.a) & ((irq_short_edge == item.at_edge) ? 4'b1101 : 4'b1111));
-      EVENT_IRQ_SET:   irq_status = irq_status | 4'(item.a);
-      EVENT_IRQ_ENABLE: irq_enable = 4'(item.a);
+      EVENT_IRQ_CLEAR: irq_status = irq_status & ~(5'(item.a) & ((irq_short_edge == item.at_edge) ? 5'b11101 : 5'b11111));
+      EVENT_IRQ_SET:   irq_status = irq_status | 5'(item.a);
+      EVENT_IRQ_ENABLE: irq_enable = 5'(item.a);
       default: ;
     endcase
   endfunction
@@ -1082,9 +1082,9 @@
     else if (address >= REG_LATE && address <= REG_BURSTS)
       push_event_at(at_edge, EVENT_CLEAR, int'((address - REG_LATE) / 4), 0);
     else if (address == REG_IRQ_STATUS)
-      push_event_at(at_edge, EVENT_IRQ_CLEAR, int'(value[3:0]), 0);
+      push_event_at(at_edge, EVENT_IRQ_CLEAR, int'(value[4:0]), 0);
     else if (address == REG_IRQ_ENABLE)
-      push_event_at(at_edge, EVENT_IRQ_ENABLE, int'(value[3:0]), 0);
+      push_event_at(at_edge, EVENT_IRQ_ENABLE, int'(value[4:0]), 0);
   endfunction
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit expect_okay = 1'b1);
@@ -1486,7 +1486,7 @@
   task automatic configure(input bit enable = 1'b1);
     reg_expect(REG_ID, ID_VALUE, "ID");
     write_weights(weight_table);
-    reg_write(REG_IRQ_ENABLE, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
     if (enable)
       reg_write(REG_CTRL, 32'h1);
     wait_cycles(40);
@@ -1502,7 +1502,7 @@
         fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d", where, REG_LATE + 12'(4 * i), value, counters[i]));
     end
     reg_read(REG_IRQ_STATUS, value);
-    if (value !== {28'd0, irq_status})
+    if (value !== {27'd0, irq_status})
       fail($sformatf("%s: IRQ_STATUS reads 0x%0h, expected 0x%0h", where, value, irq_status));
     /*verilator unroll_disable*/
     repeat (6) @(negedge hclk);
@@ -1511,7 +1511,7 @@
   endtask
 
   task automatic clear_irq();
-    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
   endtask
 
   // STREAM RUNNER
@@ -2586,6 +2586,7 @@
     // a stuck bit in each macro, then faults inside the array
     run_bist_faults();
     run_bist_array_faults();
+    test_bist_interrupt();
   endtask
 
   // BIST that must fail on every macro: each done bit sets, as does each fail bit and STATUS[3]
@@ -2604,7 +2605,10 @@
     if (value[5:0] !== 6'b001100)
       fail($sformatf("STATUS after BIST in test mode 0x%02h, expected done, failed, idle and disabled", value[5:0]));
     reg_expect(REG_BIST_FAIL, 32'h000F_FFFF, "BIST_FAIL after BIST in test mode");
-    push_event(EVENT_IRQ_SET, 1, 0);
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[0] !== 1'b1 || value[4] !== 1'b1)
+      fail($sformatf("IRQ_STATUS 0x%02h after BIST in test mode, expected bits 0 and 4 set", value));
+    push_event(EVENT_IRQ_SET, 5'h11, 0);
   endtask
 
   // One data bit stuck at 0, then at 1, in each macro in turn: BIST fails on that macro alone. After a reset
@@ -2700,7 +2704,12 @@
     reg_read(REG_BIST_FAIL, value);
     if (value !== 32'(1 << macro))
       fail($sformatf("%s: BIST_FAIL 0x%05h, expected 0x%05h", what, value, 32'(1 << macro)));
-    push_event(EVENT_IRQ_SET, 1, 0);
+    reg_expect(REG_IRQ_STATUS, 32'h11, {"IRQ_STATUS after a BIST with ", what});
+    /*verilator unroll_disable*/
+    repeat (6) @(negedge hclk);
+    if (irq !== |(irq_enable & 5'h11))
+      fail($sformatf("%s: irq %b after the BIST with IRQ_ENABLE 0x%02h", what, irq, irq_enable));
+    push_event(EVENT_IRQ_SET, 5'h11, 0);
     fault_macro = -1;
     power_on_reset();
     reg_expect(REG_STATUS, 32'h0, {"STATUS after a reset that follows a BIST with ", what});
@@ -2708,6 +2717,227 @@
     reg_expect(REG_BIST_FAIL, 32'h0, {"BIST_FAIL after a reset that follows a BIST with ", what});
   endtask
 
+  // BIST INTERRUPT
+  // The edge that ends BIST is found once from timed reads of IRQ_STATUS. A read sees the value held before its
+  // edge, so one read in each run of a binary search halves the span. The edge of a register access moves in
+  // steps of 2 or 3 clk edges, so two accesses cannot be placed any number of edges apart, and each run is started
+  // by a beat instead. A one-beat burst is taken at edge b and the write of bist_start lands inside its drain.
+  // BIST then starts once the drain is over and ends a fixed number of edges after b, and an access can be placed
+  // on any edge after b.
+  localparam int BIST_END_SPAN = 128;
+
+  longint bist_end_offset = -1;   // edge that sets IRQ_STATUS[0], counted from the beat's edge
+  longint bist_beat_at = 0;
+  int     bist_burst_id = 900;
+
+  // Enables the block, takes one beat and starts BIST in its drain. Returns once the starting write is done, with
+  // the address phase of an access 'offset' edges after the beat.
+  task automatic bist_start_timed(input longint offset, output longint access_hedge);
+    longint start_hedge;
+    longint start_at;
+    longint access_at;
+    bit found;
+    logic [31:0] rdata;
+    reg_write(REG_CTRL, 32'h1);
+    wait (ahb_requests.size() == 0);
+    /*verilator unroll_disable*/
+    repeat (4) @(negedge hclk);
+    found = 1'b0;
+    start_hedge = hcycle + 10;
+    access_hedge = start_hedge;
+    start_at = 0;
+    access_at = 0;
+    /*verilator unroll_disable*/
+    for (int tries = 0; tries < 20 && !found; tries++) begin
+      if (access_clear(start_hedge)) begin
+        start_at = access_edge(start_hedge);
+        access_hedge = start_hedge + longint'(real'(offset - 7) * clk_step_ns / hclk_step_ns) - 4;
+        while (access_edge(access_hedge) < start_at + offset - 7 || !access_clear(access_hedge))
+          access_hedge++;
+        access_at = access_edge(access_hedge);
+        found = access_at <= start_at + offset - 1;
+      end
+      if (!found)
+        start_hedge++;
+    end
+    if (!found)
+      fail($sformatf("no address phases for a BIST start and an access %0d edges after its beat", offset));
+    bist_beat_at = access_at - offset;
+    bist_burst_id++;
+    fork
+      send_burst(bist_burst_id, bist_beat_at, 1, COUNT_RANDOM);
+      issue_access(1'b1, REG_CTRL, 32'h2, start_hedge, start_at, rdata);
+    join
+  endtask
+
+  task automatic bist_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input longint offset,
+                             input longint access_hedge, output logic [31:0] rdata);
+    issue_access(write, address, wdata, access_hedge, bist_beat_at + offset, rdata);
+  endtask
+
+  // Waits for the end of a run started by bist_start_timed and checks its status, with the fault on 'macro' or none
+  task automatic bist_finish(input int macro, input string what);
+    logic [31:0] value;
+    wait_until(bist_beat_at + 10 * 512 + BIST_END_SPAN);
+    expect_accepted(bist_burst_id, 1);
+    reg_read(REG_STATUS, value);
+    if (value[5:0] !== ((macro >= 0) ? 6'b001100 : 6'b000100))
+      fail($sformatf("%s: STATUS 0x%02h at the end of BIST", what, value[5:0]));
+    reg_expect(REG_BIST_FAIL, (macro >= 0) ? 32'(1 << macro) : 32'h0, {what, ": BIST_FAIL"});
+  endtask
+
+  // irq must reach 'level' 2 to 4 hclk cycles after the core changes at clk edge 'change_edge'
+  task automatic watch_irq(input longint change_edge, input bit level, input string what);
+    real change_ns;
+    real delay_ns;
+    int waits;
+    wait_until(change_edge + 1);
+    change_ns = clk_edge_ns;
+    if (cycle != change_edge)
+      fail($sformatf("%s: edge %0d passed before irq was watched", what, change_edge));
+    if (irq !== !level)
+      fail($sformatf("%s: irq %b before the change", what, irq));
+    waits = 0;
+    while (irq !== level && waits < 8) begin
+      @(posedge hclk);
+      #1.0;
+      waits++;
+    end
+    delay_ns = $realtime - 1.0 - change_ns;
+    if (irq !== level)
+      fail($sformatf("%s: irq never reached %b", what, level));
+    else if (delay_ns < 2.0 * hclk_step_ns || delay_ns > 4.0 * hclk_step_ns)
+      fail($sformatf("%s: irq reached %b %.1f ns after the change, expected 2 to 4 hclk cycles", what, level, delay_ns));
+  endtask
+
+  // Finds bist_end_offset with the fault of the package on macro 'macro'. Bits 0 and 4 must set on one edge, and
+  // bit 1 is set by the short burst of the beat.
+  task automatic find_bist_end(input int macro);
+    longint low;
+    longint high;
+    longint middle;
+    longint access_hedge;
+    logic [31:0] value;
+    low = 10 * 512;
+    high = low + BIST_END_SPAN;
+    fault_macro = macro;
+    /*verilator unroll_disable*/
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      bist_start_timed(middle, access_hedge);
+      bist_access(1'b0, REG_IRQ_STATUS, '0, middle, access_hedge, value);
+      if (value !== 32'h02 && value !== 32'h13)
+        fail($sformatf("IRQ_STATUS 0x%02h %0d edges into a failing BIST, expected 0x02 or 0x13", value, middle));
+      if (value[0] === 1'b1)
+        high = middle;
+      else
+        low = middle;
+      bist_finish(macro, "BIST end search");
+      push_event(EVENT_IRQ_SET, 5'h11, 0);
+      clear_irq();
+    end
+    fault_macro = -1;
+    if (high == 10 * 512 + BIST_END_SPAN)
+      fail($sformatf("BIST did not end within %0d edges of its beat", high));
+    bist_end_offset = high - 1;
+    $display("BIST ends %0d edges after the beat that delays its start", bist_end_offset);
+  endtask
+
+  task automatic test_bist_interrupt();
+    longint access_hedge;
+    longint address_hedge;
+    longint access_at;
+    bit found;
+    logic [31:0] rdata;
+    power_on_reset();
+    reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
+    find_bist_end(18);
+
+    // a clear one edge after the end of a failing run on a histogram bank, which leaves bits 0 and 1
+    fault_macro = 3;
+    bist_start_timed(bist_end_offset + 1, access_hedge);
+    push_event_at(bist_beat_at + bist_end_offset, EVENT_IRQ_SET, 5'h11, 0);
+    bist_access(1'b1, REG_IRQ_STATUS, 32'h10, bist_end_offset + 1, access_hedge, rdata);
+    bist_finish(3, "clear one edge after a failing BIST end");
+    fault_macro = -1;
+    reg_expect(REG_IRQ_STATUS, 32'h03, "IRQ_STATUS cleared one edge after a failing BIST end");
+    clear_irq();
+
+    // with bit 4 alone enabled, irq stays low until a failing run on the motion store ends, and the end wins over
+    // a write of 1 to bits 1 and 4 on its edge
+    reg_write(REG_IRQ_ENABLE, 32'h10);
+    reg_expect(REG_IRQ_ENABLE, 32'h10, "IRQ_ENABLE with bit 4 alone");
+    fault_macro = 16;
+    bist_start_timed(bist_end_offset, access_hedge);
+    fork
+      bist_access(1'b1, REG_IRQ_STATUS, 32'h12, bist_end_offset, access_hedge, rdata);
+      watch_irq(bist_beat_at + bist_end_offset, 1'b1, "failing BIST end with IRQ_ENABLE 0x10");
+    join
+    push_event_at(bist_beat_at + bist_end_offset, EVENT_IRQ_SET, 5'h11, 0);
+    bist_finish(16, "clear on the edge of a failing BIST end");
+    fault_macro = -1;
+    reg_expect(REG_IRQ_STATUS, 32'h11, "IRQ_STATUS cleared on the edge of a failing BIST end");
+
+    // bit 4 cleared alone, and irq falls after it
+    plan_access(cycle + 40, 1'b0, address_hedge, access_at, found);
+    fork
+      issue_access(1'b1, REG_IRQ_STATUS, 32'h10, address_hedge, access_at, rdata);
+      watch_irq(access_at, 1'b0, "clear of IRQ_STATUS[4]");
+    join
+    reg_expect(REG_IRQ_STATUS, 32'h01, "IRQ_STATUS after a clear of bit 4");
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFEF);
+    reg_expect(REG_IRQ_STATUS, 32'h00, "IRQ_STATUS after a write of 1 to every bit but 4");
+
+    // a passing run sets bit 0 alone on the same edge, and irq stays low
+    bist_start_timed(bist_end_offset + 1, access_hedge);
+    bist_access(1'b0, REG_IRQ_STATUS, '0, bist_end_offset + 1, access_hedge, rdata);
+    if (rdata !== 32'h03)
+      fail($sformatf("IRQ_STATUS 0x%02h one edge after a passing BIST end, expected 0x03", rdata));
+    push_event(EVENT_IRQ_SET, 5'h01, 0);
+    bist_finish(-1, "passing BIST");
+    if (irq !== 1'b0)
+      fail("irq high after a passing BIST with IRQ_ENABLE 0x10");
+    clear_irq();
+
+    // a second start while a failing run goes on is ignored: the run keeps its end and its failure, although
+    // the fault is gone by then
+    fault_macro = 16;
+    bist_start_timed(bist_end_offset + 1, access_hedge);
+    wait_until(bist_beat_at + 1000);
+    fault_macro = -1;
+    reg_write(REG_CTRL, 32'h2);
+    bist_access(1'b0, REG_IRQ_STATUS, '0, bist_end_offset + 1, access_hedge, rdata);
+    if (rdata !== 32'h13)
+      fail($sformatf("IRQ_STATUS 0x%02h one edge after a failing BIST end with a second start, expected 0x13", rdata));
+    push_event(EVENT_IRQ_SET, 5'h11, 0);
+    bist_finish(16, "failing BIST with a second start");
+    check_counters("BIST interrupt");
+
+    // a core reset in a failing run, with bits 0 and 4 set and enabled: both registers read 0 after it, and the
+    // run does not resume
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    fault_macro = 5;
+    bist_start_timed(bist_end_offset + 1, access_hedge);
+    wait_until(bist_beat_at + 2000);
+    rst_n = 1'b0;
+    release_resets(1'b1, 1'b0);
+    first_access(1'b1);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset during BIST");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset during BIST");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset during BIST");
+    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after a core reset during BIST");
+    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset during BIST");
+    if (irq !== 1'b0)
+      fail("irq high after a core reset during BIST");
+    wait_until(bist_beat_at + 10 * 512 + BIST_END_SPAN);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the planned end of a BIST stopped by a core reset");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after the planned end of a BIST stopped by a core reset");
+    fault_macro = -1;
+    check_counters("BIST interrupt after a core reset");
+  endtask
+
   // Releases the resets just after a rising hclk edge, so that the next address phase falls in the first cycle
   task automatic release_resets(input bit core, input bit bus);
     /*verilator unroll_disable*/
@@ -3233,8 +3463,10 @@
     reg_expect(REG_WEIGHT + 12'd60, 32'h0000_005A, "WEIGHT[15]");
     reg_write(REG_WEIGHT + 12'd60, {24'd0, weight_table[15]});
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
-    reg_expect(REG_IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
-    reg_write(REG_IRQ_ENABLE, 32'hF);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFEA);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
     ahb_transfer(1'b1, REG_ID, 32'h0, 3'd2, rdata, resp);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     ahb_transfer(1'b1, REG_BIST_DONE, 32'h0, 3'd2, rdata, resp);
