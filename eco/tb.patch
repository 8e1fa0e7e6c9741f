--- a/tb/spello_tb.sv
+++ b/tb/spello_tb.sv
@@ -27,6 +27,8 @@
   localparam int STATUS_AXI_ERROR = 4;
   localparam int STATUS_ABANDONED = 5;
   localparam int STATUS_BIST_ACTIVE = 6;
+  localparam int STATUS_PLATE_SENT = 7;
+  localparam logic [31:0] STICKY_BITS = 32'h0000_00B8;    // W1C bits of STATUS and their IRQ_ENABLE bits
 
   localparam int LANES = 12;
   localparam logic [31:0] ID_VALUE = {16'h5D1D, 8'h00, 8'(LANES)};
@@ -237,6 +239,8 @@
 
   // SOFTWARE VIEW OF THE REGISTERS
   logic [31:0] shadow [0:255];
+  bit plate_sent;                         // STATUS.plate_sent as the plate stream and the W1C writes give it
+  realtime clk_rise_time;
 
   // FRAMES STREAMED SINCE THE LAST CORE RESET
   int frames_streamed;
@@ -425,7 +429,7 @@
   function automatic logic [31:0] writable_mask(input logic [7:0] address);
     case (address)
       8'h00: return 32'h0000_0001;
-      8'h02: return 32'h0000_0038;
+      8'h02: return 32'h0000_00B8;
       8'h03: return 32'hFFFF_FFF8;
       8'h04: return 32'h0000_FFF8;
       8'h05: return 32'h1FFF_1FFF;
@@ -480,6 +484,9 @@
     if (is_writable(address)) begin
       shadow[address] = data & writable_mask(address);
     end
+    if (address == STATUS && data[STATUS_PLATE_SENT]) begin
+      plate_sent = 1'b0;
+    end
   endtask
 
   task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
@@ -613,6 +620,19 @@
     end
   end
 
+  // PLATE SENT
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      plate_sent <= 1'b0;
+    end else if (plate_valid && plate_ready && plate_last) begin
+      plate_sent <= 1'b1;
+    end
+  end
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
   // FRAME AND CANDIDATE BOOKKEEPING
   function automatic int floor_eighth(input int value);
     return value >= 0 ? value / 8 : -((7 - value) / 8);
@@ -925,7 +945,8 @@
     check_configuration(what);
   endtask
 
-  // Idle status with the given sticky bits, and reg_irq that follows them.
+  // Idle status with the given sticky bits and with STATUS.plate_sent as the stream left it, and reg_irq that
+  // follows them.
   task automatic check_status_bits(input string what, input bit overflow, input bit error, input bit abandoned);
     logic [31:0] status;
     logic [31:0] expected;
@@ -934,12 +955,13 @@
     expected[STATUS_LABEL_OVERFLOW] = overflow;
     expected[STATUS_AXI_ERROR] = error;
     expected[STATUS_ABANDONED] = abandoned;
+    expected[STATUS_PLATE_SENT] = plate_sent;
     reg_read(STATUS, status);
     if (status !== expected) begin
       fail($sformatf("%s: STATUS reads %h, expected %h", what, status, expected));
     end
     repeat (4) @(posedge reg_clk);
-    if (reg_irq !== |(status[5:3] & shadow[IRQ_ENABLE][5:3])) begin
+    if (reg_irq !== |(status & shadow[IRQ_ENABLE] & STICKY_BITS)) begin
       fail($sformatf("%s: reg_irq is %b with STATUS %h and IRQ_ENABLE %h", what, reg_irq, status, shadow[IRQ_ENABLE]));
     end
   endtask
@@ -1185,6 +1207,9 @@
     if (data[STATUS_AXI_ERROR] !== 1'b1) begin
       fail("writing 0 cleared STATUS.axi_error");
     end
+    if (data[STATUS_PLATE_SENT] !== 1'b1) begin
+      fail($sformatf("STATUS.plate_sent clear after plates were sent, or cleared by writing 0 (STATUS %h)", data));
+    end
     reg_write(STATUS, (32'h1 << STATUS_LABEL_OVERFLOW) | (32'h1 << STATUS_ABANDONED));
     reg_read(STATUS, data);
     if (data[STATUS_AXI_ERROR] !== 1'b1) begin
@@ -1196,8 +1221,21 @@
       fail($sformatf("writing 1 did not clear STATUS.axi_error (STATUS %h)", data));
     end
     expect_irq(1'b0, "sticky bit cleared");
+
+    // PLATE SENT
+    reg_expect(STATUS, 32'h81, "STATUS.plate_sent after writes of other W1C bits");
+    reg_write(IRQ_ENABLE, STICKY_BITS & ~(32'h1 << STATUS_PLATE_SENT));
+    expect_irq(1'b0, "STATUS.plate_sent set but not enabled");
+    reg_write(IRQ_ENABLE, 32'h1 << STATUS_PLATE_SENT);
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled");
+    reg_write(STATUS, ~(32'h1 << STATUS_PLATE_SENT));
+    reg_expect(STATUS, 32'h81, "STATUS.plate_sent after writing ones to every other bit");
+    reg_write(STATUS, 32'h1 << STATUS_PLATE_SENT);
+    reg_expect(STATUS, 32'h01, "STATUS.plate_sent after writing 1");
+    expect_irq(1'b0, "STATUS.plate_sent cleared");
     $display("registers: counters, sticky bits, W1C and reg_irq checked");
     test_event_during_write();
+    test_plate_during_access();
     u_memory.all_errors = 1'b0;
     check_configuration("after the W1C checks");
   endtask
@@ -1240,6 +1278,140 @@
     end
   endtask
 
+  // PLATE SENT DURING A STATUS ACCESS
+  // Failed candidates give one-beat plates, which the sink holds back and lets through one at a time, offset clk
+  // cycles after the edge that first sees the access's reg_req. A read at an offset tells whether the plate came
+  // before the access, so the W1C write at the same offset must leave STATUS.plate_sent clear exactly when the read
+  // saw it set: where they meet in one cycle, the plate wins.
+  localparam int FIRST_OFFSET = -3;
+  localparam int LAST_OFFSET = 8;
+
+  task automatic test_plate_during_access();
+    logic [31:0] data;
+    bit read_set [FIRST_OFFSET:LAST_OFFSET];
+    bit before_seen;
+    bit after_seen;
+    int frame;
+    load_case("exhaustion");
+    write_setup();
+    write_frame_setup(1);
+    reg_write(IRQ_ENABLE, 32'h1 << STATUS_PLATE_SENT);
+    u_plates.hold_low = 1'b1;
+    frame = frames_streamed;
+    start_frame(1);
+    wait_frame_taken(frame);
+    before_seen = 1'b0;
+    after_seen = 1'b0;
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+      for (int write = 0; write < 2; write++) begin
+        automatic string what = $sformatf("%s of STATUS with a plate %0d clk cycles after reg_req",
+                                          write ? "W1C write" : "read", offset);
+        reg_write(STATUS, 32'h1 << STATUS_PLATE_SENT);
+        wait_held_plate(what);
+        reg_read(STATUS, data);
+        if (data[STATUS_PLATE_SENT] !== 1'b0) begin
+          fail($sformatf("%s: STATUS.plate_sent set while the plate was held (STATUS %h)", what, data));
+        end
+        expect_irq(1'b0, {what, ", before the plate"});
+        plate_at_access(offset, write, 32'h1 << STATUS_PLATE_SENT, data);
+        if (!write) begin
+          read_set[offset] = data[STATUS_PLATE_SENT];
+          before_seen |= read_set[offset];
+          after_seen |= !read_set[offset];
+        end
+        reg_read(STATUS, data);
+        plate_sent = data[STATUS_PLATE_SENT];
+        if (data[STATUS_PLATE_SENT] !== (write ? !read_set[offset] : 1'b1)) begin
+          fail($sformatf("%s: STATUS.plate_sent reads %0d afterwards, and the read at this offset gave %0d", what,
+                         data[STATUS_PLATE_SENT], read_set[offset]));
+        end
+        expect_irq(data[STATUS_PLATE_SENT], {what, ", afterwards"});
+      end
+      $display("plate_sent: plate %0d clk cycles after reg_req: the read gives %0d, the W1C write leaves %0d", offset,
+               read_set[offset], data[STATUS_PLATE_SENT]);
+    end
+    if (!before_seen || !after_seen) begin
+      fail("the offsets do not reach both sides of the access, so no plate met the W1C write in its cycle");
+    end
+
+    u_plates.hold_low = 1'b0;
+    wait_plates(plates_awaited, 40000, "plates after the W1C offsets");
+    wait_status(STATUS_IDLE, 1'b1, 20000, "plates after the W1C offsets");
+    reg_expect(STATUS, 32'h91, "plates after the W1C offsets");
+    $display("registers: STATUS.plate_sent against W1C writes from %0d to %0d clk cycles passed", FIRST_OFFSET,
+             LAST_OFFSET);
+  endtask
+
+  task automatic wait_held_plate(input string what);
+    int steady;
+    longint deadline;
+    steady = 0;
+    deadline = cycle + 20000;
+    while (steady < 8) begin
+      if (cycle > deadline) begin
+        fail($sformatf("%s: no plate held at the port", what));
+      end
+      @(posedge clk);
+      steady = (plate_valid && !plate_ready && plate_last) ? steady + 1 : 0;
+    end
+  endtask
+
+  // One access, and the held one-beat plate taken offset clk edges after the edge that first sees reg_req.
+  // reg_req is captured on reg_clk before it crosses, so the clk cycle of the access follows the phase of reg_clk
+  // to clk. Every trial raises reg_req at a reg_clk edge in the same window of the clk period, which keeps that
+  // edge and the next two clear of rising clk edges at 130 MHz, and counts the clk edges up to it in advance.
+  localparam real PHASE_FIRST = 0.09;
+  localparam real PHASE_LAST = 0.31;
+
+  task automatic plate_at_access(input int offset, input logic we, input logic [31:0] wdata,
+                                 output logic [31:0] rdata);
+    realtime request_time;
+    realtime phase;
+    int request_edge;
+    int plates;
+    int tries;
+    bit completed;
+    plates = u_plates.plates_received;
+    u_registers.fast_start = 1'b1;
+    tries = 0;
+    do begin
+      if (tries == 50) begin
+        fail("no reg_clk edge falls in the chosen window of the clk period");
+      end
+      tries++;
+      @(negedge reg_clk);
+      request_time = $realtime + 2.5 * REG_CLK_NS;
+      phase = request_time - clk_rise_time;
+      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
+    end while (phase < PHASE_FIRST * clk_period_ns || phase > PHASE_LAST * clk_period_ns
+               || $realtime - clk_rise_time < 0.5 || $realtime - clk_rise_time > clk_period_ns - 0.5);
+    request_edge = int'($floor((request_time - clk_rise_time) / clk_period_ns)) + 1;
+    if (request_edge + offset < 3) begin
+      fail($sformatf("offset %0d lies before the clk edges that can be counted", offset));
+    end
+    fork
+      begin
+        @(negedge reg_clk);
+        u_registers.access(we, STATUS, wdata, rdata, completed);
+      end
+      begin
+        repeat (request_edge + offset - 2) @(posedge clk);
+        @(negedge clk);
+        u_plates.hold_low = 1'b0;
+        @(negedge clk);
+        u_plates.hold_low = 1'b1;
+      end
+    join
+    u_registers.fast_start = 1'b0;
+    repeat (2) @(posedge clk);
+    if (!completed) begin
+      fail("an access with a held plate was cut off");
+    end
+    if (u_plates.plates_received != plates + 1) begin
+      fail($sformatf("%0d plates taken in one release of plate_ready", u_plates.plates_received - plates));
+    end
+  endtask
+
   // Wait until the fetch owes exactly its last beat, which the memory keeps back.
   task automatic wait_parked(input int limit_cycles);
     int steady;
@@ -1332,6 +1504,27 @@
     end
   endtask
 
+  // The chosen resets, and one access raised raise_ns after they fall, which is performed in the first cycles after
+  // the release. Resets as for cut_write.
+  task automatic reset_with_access(input logic [2:0] resets, input realtime raise_ns, input logic we,
+                                   input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
+    bit completed;
+    fork
+      if (resets[0]) pulse_core_reset(CORE_RESET_NS);
+      if (resets[1]) pulse_register_reset(REGISTER_RESET_NS);
+      if (resets[2]) pulse_test_reset(TEST_RESET_NS);
+      begin
+        #(raise_ns);
+        u_registers.fast_start = 1'b1;
+        u_registers.access(we, address, wdata, rdata, completed);
+        u_registers.fast_start = 1'b0;
+      end
+    join
+    if (!completed) begin
+      fail($sformatf("the %s of register %h raised at a reset was cut off", we ? "write" : "read", address));
+    end
+  endtask
+
   function automatic logic [31:0] setup_value(input logic [7:0] address);
     logic [31:0] value;
     value = reset_value(address);
@@ -1348,6 +1541,7 @@
     logic [31:0] canary;
     load_case(small_case);
     write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
     canary = shadow[GRADIENT_THRESHOLD];
     for (int parity = 0; parity < 2; parity++) begin
       for (int phase = BEFORE_REQUEST; phase <= AFTER_REQUEST; phase++) begin
@@ -1372,8 +1566,9 @@
     run_case("after register-port resets");
   endtask
 
-  // A W1C write of STATUS.axi_error cut off by reg_rst_n during reg_ack, with a failed candidate setting the bit
-  // again while reg_rst_n is low. The bit must still be set afterwards, or the cut write was performed twice.
+  // A W1C write of STATUS.axi_error and STATUS.plate_sent cut off by reg_rst_n during reg_ack, with a failed
+  // candidate setting both again while reg_rst_n is low. They must still be set afterwards, or the cut write was
+  // performed twice.
   task automatic test_register_reset_w1c();
     logic [31:0] data;
     logic [31:0] ignored;
@@ -1385,7 +1580,7 @@
     extra_frame(1'b0);
     wait_parked(20000);
     fork
-      u_registers.access(1'b1, STATUS, 32'h1 << STATUS_AXI_ERROR, ignored, completed);
+      u_registers.access(1'b1, STATUS, (32'h1 << STATUS_AXI_ERROR) | (32'h1 << STATUS_PLATE_SENT), ignored, completed);
       begin
         wait_phase(DURING_ACK);
         fork
@@ -1405,6 +1600,9 @@
     if (data[STATUS_AXI_ERROR] !== 1'b1) begin
       fail($sformatf("STATUS.axi_error was cleared again after reg_rst_n (STATUS %h)", data));
     end
+    if (data[STATUS_PLATE_SENT] !== 1'b1) begin
+      fail($sformatf("STATUS.plate_sent was cleared again after reg_rst_n (STATUS %h)", data));
+    end
     expect_irq(1'b1, "STATUS.axi_error set and enabled before reg_rst_n");
 
     // The monitor checks that reg_irq falls with reg_rst_n. It rises again because the bit is still set.
@@ -1415,24 +1613,42 @@
     reg_write(STATUS, 32'h1 << STATUS_AXI_ERROR);
     u_memory.all_errors = 1'b0;
     $display("reset_reg: W1C write cut during reg_ack, with an event during reg_rst_n, passed");
+
+    // STATUS.plate_sent and its enable through reg_rst_n, then cleared by the first access after it.
+    reg_expect(STATUS, 32'h81, "STATUS.plate_sent after reg_rst_n");
+    expect_irq(1'b1, "STATUS.plate_sent still set and enabled after reg_rst_n");
+    reset_with_access(3'b010, REGISTER_RESET_NS / 2.0, 1'b1, STATUS, 32'h1 << STATUS_PLATE_SENT, data);
+    plate_sent = 1'b0;
+    reg_expect(STATUS, 32'h01, "W1C write of STATUS.plate_sent in the first cycle after reg_rst_n");
+    expect_irq(1'b0, "STATUS.plate_sent cleared after reg_rst_n");
+    check_configuration("after the W1C write that followed reg_rst_n");
+    $display("reset_reg: STATUS.plate_sent and its enable kept through reg_rst_n passed");
   endtask
 
   // CORE RESET IN MID-TRAFFIC
   task automatic test_reset_core();
     bit completed;
     logic [31:0] ignored;
+    logic [31:0] data;
     longint deadline;
     longint pairs;
     int dropped;
     load_case(small_case);
     u_memory.configure(40, 60, 20, 100);
     write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
     start_frame(0);
     wait_frame_taken(0);
     repeat (frame_width[0] / 2 + LINE_GAP) @(posedge clk);
     start_frame(0);
 
-    // Frame 1 streams while frame 0's candidate votes with four bursts outstanding.
+    // Frame 1's last line waits for frame 0's plate, so STATUS.plate_sent is set before the reset.
+    wait_frame_taken(1);
+    repeat (frame_width[0] / 2 + LINE_GAP) @(posedge clk);
+    start_frame(0);
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled before rst_n");
+
+    // Frame 2 streams while frame 1's candidate votes with four bursts outstanding.
     deadline = cycle + 40000;
     while (!(u_memory.owed_bursts() == 4 && u_memory.beats_sent > 16 && u_pixels.state != u_pixels.IDLE)) begin
       if (cycle > deadline) begin
@@ -1477,11 +1693,13 @@
     reg_expect(FRAME_COUNT, 32'h0, "after rst_n");
     reg_expect(PLATE_COUNT, 32'h0, "after rst_n");
     reg_expect(STATUS, 32'h1, "after rst_n");
+    expect_irq(1'b0, "after rst_n");
     $display("reset_core: rst_n in mid-traffic passed");
 
     // Reset after the idle procedure: CTRL.enable is cleared once a candidate fetches, and nothing may be owed
     // when STATUS.idle is set.
     write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
     start_frame(0);
     wait_frame_taken(0);
     deadline = cycle + 20000;
@@ -1497,14 +1715,21 @@
     if (u_memory.owed_bursts() != 0) begin
       fail("STATUS.idle set with bursts outstanding");
     end
+    reg_expect(STATUS, 32'h81, "idle procedure");
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled in the idle procedure");
     dropped = u_memory.dropped_bursts;
-    pulse_core_reset(CORE_RESET_NS);
+    reset_with_access(3'b001, CORE_RESET_NS / 2.0, 1'b0, STATUS, 32'h0, data);
     if (u_memory.dropped_bursts != dropped) begin
       fail("rst_n after the idle procedure dropped owed beats");
     end
+    if (data !== 32'h1) begin
+      fail($sformatf("a read raised during rst_n gives STATUS %h, expected 00000001", data));
+    end
     forget_progress();
     reset_shadow();
     settle();
+    check_configuration("after the idle procedure");
+    expect_irq(1'b0, "after rst_n in the idle procedure");
     $display("reset_core: idle procedure passed");
 
     // A whole case afterwards.
@@ -1684,9 +1909,28 @@
     logic [31:0] word;
     logic [31:0] status;
     realtime offsets [0:6];
+    longint deadline;
     offsets = '{0.0, 10.0, 30.0, 60.0, 100.0, 160.0, 250.0};
     load_case(small_case);
 
+    // trst_n while a plate is sent, which still sets STATUS.plate_sent.
+    write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
+    extra_frame(1'b0);
+    deadline = cycle + 40000;
+    while (!u_plates.in_plate) begin
+      if (cycle > deadline) begin
+        fail("no plate sent after the frame");
+      end
+      @(posedge clk);
+    end
+    pulse_test_reset(TEST_RESET_NS);
+    wait_plates(plates_awaited, 40000, "plate during trst_n");
+    wait_status(STATUS_IDLE, 1'b1, 20000, "plate during trst_n");
+    reg_expect(STATUS, 32'h81, "plate during trst_n");
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled after a plate during trst_n");
+    $display("reset_test: trst_n during a plate passed");
+
     // trst_n at each phase of a start handshake; every start is refused, so no BIST runs.
     reg_write(CTRL, 32'h1);
     for (int trial = 0; trial < 7; trial++) begin
@@ -1697,6 +1941,12 @@
       expect_refused($sformatf("start after a trst_n %0.0f ns into a start handshake", offsets[trial]));
       expect_bist_active(1'b0, "every start refused");
     end
+    reset_with_access(3'b100, TEST_RESET_NS - REG_CLK_NS, 1'b0, STATUS, 32'h0, status);
+    if (status !== 32'h81) begin
+      fail($sformatf("a read at the release of trst_n gives STATUS %h, expected 00000081", status));
+    end
+    expect_irq(1'b1, "STATUS.plate_sent still set and enabled after trst_n");
+    check_configuration("after trst_n in start handshakes");
     $display("reset_test: trst_n in start handshakes passed");
 
     // trst_n during a run, which completes.
@@ -1708,6 +1958,7 @@
     expect_bist_active(1'b1, "trst_n during BIST");
     bist_wait(40000, word);
     expect_pass(word, "BIST with trst_n during the run");
+    reg_expect(STATUS, 32'h81, "after BIST with trst_n during the run");
     $display("reset_test: trst_n during BIST passed");
 
     // rst_n during a refused start. CTRL.enable is clear after the reset, so the start may still be taken.
@@ -1722,6 +1973,9 @@
     reg_read(STATUS, status);
     read_capture(word);
     $display("reset_test: after rst_n during a start, STATUS %h, capture %h at cycle %0d", status, word, cycle);
+    if (status[STATUS_PLATE_SENT] !== 1'b0) begin
+      fail($sformatf("STATUS.plate_sent set after rst_n (STATUS %h)", status));
+    end
     if (status[STATUS_BIST_ACTIVE]) begin
       bist_wait(40000, word);
       expect_pass(word, "BIST started across rst_n");
@@ -1735,6 +1989,7 @@
 
   task automatic test_reset_all();
     logic [31:0] canary;
+    logic [31:0] data;
     load_case(small_case);
     check_reset_values("after all resets from a random state");
     if (reg_irq !== 1'b0 || pix_ready !== 1'b0 || plate_valid !== 1'b0 || axi_arvalid !== 1'b0) begin
@@ -1744,6 +1999,7 @@
     for (int phase = BEFORE_REQUEST; phase <= AFTER_REQUEST; phase++) begin
       automatic string what = $sformatf("all resets %s", phase_name(phase_t'(phase)));
       write_setup();
+      reg_write(IRQ_ENABLE, STICKY_BITS);
       canary = canary + 32'h0000_0022;
       cut_write(phase_t'(phase), 3'b111, GRADIENT_THRESHOLD, canary ^ 32'h0000_01FF, POINT_THRESHOLD, canary);
       forget_progress();
@@ -1757,6 +2013,24 @@
     end
     reg_write(POINT_THRESHOLD, reset_value(POINT_THRESHOLD));
     run_case("after all resets");
+
+    // All resets while a frame streams, with STATUS.plate_sent set and enabled, and a read raised during them.
+    reg_write(IRQ_ENABLE, STICKY_BITS);
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled before all resets");
+    start_frame(0);
+    repeat (frame_height[0] / 2 * (frame_width[0] / 2 + LINE_GAP)) @(posedge clk);
+    reset_with_access(3'b111, REGISTER_RESET_NS / 2.0, 1'b0, STATUS, 32'h0, data);
+    u_pixels.stop();
+    forget_progress();
+    reset_shadow();
+    settle();
+    if (data !== 32'h1) begin
+      fail($sformatf("a read raised during all resets gives STATUS %h, expected 00000001", data));
+    end
+    check_configuration("all resets in mid-traffic");
+    reg_expect(STATUS, 32'h1, "all resets in mid-traffic");
+    expect_irq(1'b0, "after all resets in mid-traffic");
+    $display("reset_all: all resets in mid-traffic passed");
   endtask
 
   // SEQUENCE
