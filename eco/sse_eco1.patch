diff -ruN a/rtl/sse_ide_port.sv b/rtl/sse_ide_port.sv
--- a/rtl/sse_ide_port.sv
+++ b/rtl/sse_ide_port.sv
@@ -243,6 +243,14 @@
   logic        output_free;
   logic [3:0]  read_index;
   logic [63:0] beat_word;
+  logic [31:0] beat_data;
+  logic        key_load;
+  logic        skid_load;
+  logic        key_skid_valid;
+  logic [31:0] key_skid_data;
+  logic [7:0]  key_skid_stream;
+  logic [3:0]  key_skid_slot;
+  logic        key_skid_last;
 
   sse_sync #(.WIDTH(2)) u_write_pointer_sync (
     .clk   (clk_key),
@@ -262,15 +270,16 @@
 
   assign frame_present = !key_realign && !key_hold_ack && !core_hold_key
                          && read_gray != write_gray_key;
-  // The port register loads only while it is empty, so key_ready reaches
-  // nothing but key_valid. A beat leaves at most every second cycle.
-  assign output_free = !key_valid;
+  // The FIFO moves a beat into the port pair while the skid register is
+  // empty, so key_ready reaches only the pair.
+  assign output_free = !key_skid_valid;
   assign beat_load = output_free && (frame_open || frame_present);
 
   // Storage is read straight from the core flops. A slot is only read after
   // its frame was published through the pointer synchronizer.
   assign read_index = (read_bin[0] ? 4'(FRAME_WORDS) : 4'd0) + {1'b0, beat_index[3:1]};
   assign beat_word = storage_word[read_index];
+  assign beat_data = beat_index[0] ? beat_word[63:32] : beat_word[31:0];
 
   // key hold handshake
   always_ff @(posedge clk_key or negedge rst_key_n) begin
@@ -297,21 +306,49 @@
     if (!rst_key_n) begin
       frame_open <= 1'b0;
       beat_index <= '0;
+    end else if (beat_load) begin
+      frame_open <= beat_index != 4'd9;
+      beat_index <= beat_index == 4'd9 ? 4'd0 : beat_index + 4'd1;
+    end
+  end
+
+  // port pair
+  // The port register takes the skid beat first. The skid register fills
+  // only when a beat arrives while the port holds one that is not taken.
+  assign key_load = (!key_valid || key_ready) && (key_skid_valid || beat_load);
+  assign skid_load = beat_load && key_valid && !key_ready;
+
+  always_ff @(posedge clk_key or negedge rst_key_n) begin
+    if (!rst_key_n) begin
       key_valid <= 1'b0;
       key_data <= '0;
       key_stream <= '0;
       key_slot <= '0;
       key_last <= 1'b0;
-    end else if (beat_load) begin
-      key_valid <= 1'b1;
-      key_data <= beat_index[0] ? beat_word[63:32] : beat_word[31:0];
-      key_stream <= storage_stream[read_bin[0]];
-      key_slot <= storage_slot[read_bin[0]];
-      key_last <= beat_index == 4'd9;
-      frame_open <= beat_index != 4'd9;
-      beat_index <= beat_index == 4'd9 ? 4'd0 : beat_index + 4'd1;
-    end else if (key_ready) begin
-      key_valid <= 1'b0;
+      key_skid_valid <= 1'b0;
+      key_skid_data <= '0;
+      key_skid_stream <= '0;
+      key_skid_slot <= '0;
+      key_skid_last <= 1'b0;
+    end else begin
+      if (!key_valid || key_ready)
+        key_valid <= key_skid_valid || beat_load;
+      if (key_load) begin
+        key_data <= key_skid_valid ? key_skid_data : beat_data;
+        key_stream <= key_skid_valid ? key_skid_stream : storage_stream[read_bin[0]];
+        key_slot <= key_skid_valid ? key_skid_slot : storage_slot[read_bin[0]];
+        key_last <= key_skid_valid ? key_skid_last : beat_index == 4'd9;
+      end
+      if (key_ready)
+        key_skid_valid <= 1'b0;
+      else if (beat_load && key_valid)
+        key_skid_valid <= 1'b1;
+      if (skid_load) begin
+        key_skid_data <= beat_data;
+        key_skid_stream <= storage_stream[read_bin[0]];
+        key_skid_slot <= storage_slot[read_bin[0]];
+        key_skid_last <= beat_index == 4'd9;
+      end
     end
   end
 
diff -ruN a/rtl/sse_pka_link.sv b/rtl/sse_pka_link.sv
--- a/rtl/sse_pka_link.sv
+++ b/rtl/sse_pka_link.sv
@@ -122,7 +122,7 @@
   assign key_base = session ? 8'h70 : 8'h00;
 
   // REQUEST QUEUE
-  // Two entries behind the port register. The entry at the write pointer
+  // Two entries behind the port pair. The entry at the write pointer
   // loads whenever it is free, and push_valid moves only the pointer and the
   // count, so the wide enables come from flops.
   logic        push_valid;
@@ -137,7 +137,13 @@
   logic [1:0]  queue_count;
   logic [1:0]  count_next;
 
-  assign pop = !pka_req_valid && queue_count != 2'd0;
+  logic        req_skid_valid;
+  logic [63:0] req_skid_data;
+  logic        req_skid_last;
+  logic        req_load;
+  logic        skid_load;
+
+  assign pop = !req_skid_valid && queue_count != 2'd0;
   assign push_ready = queue_count != 2'd2;
   assign count_next = queue_count + {1'b0, push_valid} - {1'b0, pop};
 
@@ -161,24 +167,37 @@
   end
 
   // REQUEST PORT REGISTER
-  // The port register loads only while it is empty, so pka_req_ready reaches
-  // nothing but pka_req_valid. A beat leaves at most every second cycle.
+  // The port register and its skid register form a two-entry buffer. The
+  // queue pops while the skid register is empty, so pka_req_ready reaches
+  // only the pair and one beat can leave every cycle.
+  assign req_load = (!pka_req_valid || pka_req_ready) && (req_skid_valid || pop);
+  assign skid_load = pop && pka_req_valid && !pka_req_ready;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pka_req_valid <= 1'b0;
       pka_req_last <= 1'b0;
-    end else if (pop) begin
-      pka_req_valid <= 1'b1;
-      pka_req_last <= queue_last[queue_read];
-    end else if (pka_req_ready) begin
-      pka_req_valid <= 1'b0;
+      req_skid_valid <= 1'b0;
+      req_skid_last <= 1'b0;
+    end else begin
+      if (!pka_req_valid || pka_req_ready)
+        pka_req_valid <= req_skid_valid || pop;
+      if (req_load)
+        pka_req_last <= req_skid_valid ? req_skid_last : queue_last[queue_read];
+      if (pka_req_ready)
+        req_skid_valid <= 1'b0;
+      else if (pop && pka_req_valid)
+        req_skid_valid <= 1'b1;
+      if (skid_load)
+        req_skid_last <= queue_last[queue_read];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (pop) begin
-      pka_req_data <= queue_data[queue_read];
-    end
+    if (req_load)
+      pka_req_data <= req_skid_valid ? req_skid_data : queue_data[queue_read];
+    if (skid_load)
+      req_skid_data <= queue_data[queue_read];
   end
 
   // REQUEST NUMBER
diff -ruN a/tb/sse_tb.sv b/tb/sse_tb.sv
--- a/tb/sse_tb.sv
+++ b/tb/sse_tb.sv
@@ -35,9 +35,11 @@
   localparam logic [7:0] OP_HASH_FINAL = 8'h03;
   localparam logic [7:0] OP_DERIVE_HS = 8'h10;
   localparam logic [7:0] OP_KEY_UPDATE = 8'h12;
+  localparam logic [7:0] OP_SIGN_DIGEST = 8'h13;
   localparam logic [7:0] OP_DECRYPT = 8'h21;
   localparam logic [7:0] OP_PKA_ECDHE = 8'h30;
   localparam logic [7:0] OP_PKA_SIGN = 8'h31;
+  localparam logic [7:0] OP_PKA_VERIFY = 8'h32;
   localparam logic [7:0] OP_KEY_PUSH = 8'h40;
 
   localparam logic [3:0] STATUS_OK = 4'd0;
@@ -99,6 +101,10 @@
   always @(posedge clk_core)
     core_cycle <= core_cycle + 1;
 
+  longint key_cycle = 0;
+  always @(posedge clk_key)
+    key_cycle <= key_cycle + 1;
+
   // PORTS
   logic        rx_valid = 1'b0;
   logic        rx_ready;
@@ -307,15 +313,75 @@
   end
 
   // SINK READY
+  // The cut sweeps hold pka_req_ready and key_ready high whatever the stall setting, and pull one low for
+  // chosen edges. A flag set just after an edge is seen by the engine on the second edge after it.
   bit key_ready_always = 1'b0;
+  bit ready_held = 1'b0;
+  bit request_ready_low = 1'b0;
+  bit key_ready_low = 1'b0;
 
   always @(posedge clk_core) begin
     tx_ready <= !stall_now();
-    pka_req_ready <= !stall_now();
+    pka_req_ready <= !request_ready_low && (ready_held || !stall_now());
   end
 
   always @(posedge clk_key)
-    key_ready <= key_ready_always || !stall_now();
+    key_ready <= !key_ready_low && (ready_held || key_ready_always || !stall_now());
+
+  // PORT TIMING
+  // A request or key frame is timed from its first beat taken to its last beat taken plus one cycle, over
+  // its beats. It counts only if ready was high on every edge in between and the timing window was open
+  // from its first beat to its last, so gaps between requests or frames never count. The closest two
+  // beats of a timed request or frame are also kept, since a slow source can hide a fast port.
+  bit timing_window = 1'b0;
+  longint request_first = 0;
+  longint request_previous = 0;
+  longint request_spacing = 0;
+  longint request_closest = 0;
+  bit request_held = 1'b0;
+  real request_worst = 0.0;
+  real request_worst_of [1:3] = '{0.0, 0.0, 0.0};
+  int requests_timed [1:3] = '{0, 0, 0};
+  longint frame_first = 0;
+  longint frame_previous = 0;
+  longint frame_spacing = 0;
+  longint frame_closest = 0;
+  bit frame_held = 1'b0;
+  real frame_worst = 0.0;
+  int frames_timed = 0;
+
+  function automatic void time_request(logic [7:0] op, longint cycles, int beats);
+    real per_beat;
+
+    if (request_closest == 0 || request_spacing < request_closest)
+      request_closest = request_spacing;
+    per_beat = real'(cycles) / real'(beats);
+    if (per_beat > request_worst)
+      request_worst = per_beat;
+    if (per_beat > request_worst_of[op])
+      request_worst_of[op] = per_beat;
+    requests_timed[op]++;
+  endfunction
+
+  function automatic void time_frame(longint cycles);
+    real per_beat;
+
+    if (frame_closest == 0 || frame_spacing < frame_closest)
+      frame_closest = frame_spacing;
+    per_beat = real'(cycles) / real'(KEY_FRAME_BEATS);
+    if (per_beat > frame_worst)
+      frame_worst = per_beat;
+    frames_timed++;
+  endfunction
+
+  function automatic void show_port_timing(string what);
+    $display("%s: worst request %0.3f cycles per beat, ECDHE %0.3f over %0d, SIGN %0.3f over %0d, VERIFY %0.3f over %0d",
+             what, request_worst, request_worst_of[1], requests_timed[1], request_worst_of[2], requests_timed[2],
+             request_worst_of[3], requests_timed[3]);
+    $display("%s: worst key frame %0.3f cycles per beat over %0d frames", what, frame_worst, frames_timed);
+    $display("%s: smallest beat spacing %0d cycles in a request, %0d in a key frame", what, request_closest,
+             frame_closest);
+  endfunction
 
   // REGISTER MASTER
   int reg_timeout = 2000;
@@ -596,6 +662,7 @@
   int pka_number_epoch = 0;
   bit pka_hold = 1'b0;
   int pka_latency = 40;
+  bit pka_strict = 1'b0;
 
   function automatic int pka_request_length(logic [7:0] op);
     case (op)
@@ -668,29 +735,43 @@
       pka_request_beat = 0;
       if (directed)
         pka_expected.delete();
-    end else if (pka_req_valid && pka_req_ready) begin
-      if (pka_request_beat == 0)
-        pka_check_header(pka_req_data);
-      if (!directed) begin
-        if (pka_expected.size() == 0) begin
-          error($sformatf("unexpected accelerator request beat %016x", pka_req_data));
-        end else begin
+    end else begin
+      if (pka_request_beat != 0 && !pka_req_ready)
+        request_held = 1'b0;
+      if (pka_req_valid && pka_req_ready) begin
+        if (pka_request_beat == 0) begin
+          pka_check_header(pka_req_data);
+          request_first = core_cycle;
+          request_spacing = 0;
+          request_held = timing_window;
+        end else if (request_spacing == 0 || core_cycle - request_previous < request_spacing) begin
+          request_spacing = core_cycle - request_previous;
+        end
+        request_previous = core_cycle;
+
+        // directed runs check the requests they announce, and in strict phases every beat
+        if (pka_expected.size() != 0) begin
           want = pka_expected.pop_front();
           if (want.last != pka_req_last || (want.header && ((pka_req_data ^ want.data) & ~64'hFFFF_0000) != 0)
-              || (!want.header && pka_req_data != want.data))
-            error($sformatf("accelerator request beat %016x last %0d, expected %016x last %0d",
+              || (!want.header && pka_req_data != want.data) || want.header != (pka_request_beat == 0))
+            error($sformatf("accelerator request beat %0d %016x last %0d, expected %016x last %0d", pka_request_beat,
                             pka_req_data, pka_req_last, want.data, want.last));
+        end else if (!directed || pka_strict) begin
+          error($sformatf("unexpected accelerator request beat %016x", pka_req_data));
+        end
+
+        pka_request_beat++;
+        length = pka_request_length(pka_op);
+        if (pka_req_last != (pka_request_beat == length))
+          error($sformatf("pka_req_last %0d on beat %0d of a request of %0d beats", pka_req_last, pka_request_beat, length));
+        if (pka_req_last || pka_request_beat >= length) begin
+          if (request_held && timing_window && pka_req_last && pka_request_beat == length)
+            time_request(pka_op, core_cycle - request_first + 1, length);
+          pka_requests_done++;
+          pka_request_beat = 0;
+          if (directed)
+            pka_answer(pka_op, pka_number);
         end
-      end
-      pka_request_beat++;
-      length = pka_request_length(pka_op);
-      if (pka_req_last != (pka_request_beat == length))
-        error($sformatf("pka_req_last %0d on beat %0d of a request of %0d beats", pka_req_last, pka_request_beat, length));
-      if (pka_req_last || pka_request_beat >= length) begin
-        pka_requests_done++;
-        pka_request_beat = 0;
-        if (directed)
-          pka_answer(pka_op, pka_number);
       end
     end
   end
@@ -755,7 +836,9 @@
   logic [7:0] key_frame_stream = '0;
   logic [3:0] key_frame_slot = '0;
   bit key_started = 1'b0;
+  bit key_strict = 1'b0;
 
+  // A key reset in a directed run drops the frame in flight and every queued frame with their expected beats
   always @(posedge clk_key) begin
     key_beat_t want;
 
@@ -763,31 +846,46 @@
       if (key_beat != 0)
         key_frames_dropped++;
       key_beat = 0;
-    end else if (key_valid && key_ready) begin
-      if (key_beat == 0) begin
-        key_frame_stream = key_stream;
-        key_frame_slot = key_slot;
-      end else if (key_stream != key_frame_stream || key_slot != key_frame_slot) begin
-        error($sformatf("key_stream %02x key_slot %0x changed within a frame", key_stream, key_slot));
-      end
-      if (directed) begin
-        if (key_data != key_reference[key_beat] || key_stream != key_reference_stream || key_slot != key_reference_slot)
+      if (directed)
+        key_expected.delete();
+    end else begin
+      if (key_beat != 0 && !key_ready)
+        frame_held = 1'b0;
+      if (key_valid && key_ready) begin
+        if (key_beat == 0) begin
+          key_frame_stream = key_stream;
+          key_frame_slot = key_slot;
+          frame_first = key_cycle;
+          frame_spacing = 0;
+          frame_held = timing_window;
+        end else begin
+          if (key_stream != key_frame_stream || key_slot != key_frame_slot)
+            error($sformatf("key_stream %02x key_slot %0x changed within a frame", key_stream, key_slot));
+          if (frame_spacing == 0 || key_cycle - frame_previous < frame_spacing)
+            frame_spacing = key_cycle - frame_previous;
+        end
+        frame_previous = key_cycle;
+        if (key_expected.size() != 0) begin
+          want = key_expected.pop_front();
+          if ({key_data, key_stream, key_slot, key_last} != want)
+            error($sformatf("key beat %0d %08x stream %02x slot %0x last %0d, expected %08x %02x %0x %0d", key_beat,
+                            key_data, key_stream, key_slot, key_last, want.data, want.stream, want.slot, want.last));
+        end else if (!directed || key_strict) begin
+          error($sformatf("unexpected key beat %08x", key_data));
+        end else if (key_data != key_reference[key_beat] || key_stream != key_reference_stream
+                     || key_slot != key_reference_slot) begin
           error($sformatf("key beat %0d data %08x stream %02x slot %0x, expected %08x %02x %0x", key_beat, key_data,
                           key_stream, key_slot, key_reference[key_beat], key_reference_stream, key_reference_slot));
-      end else if (key_expected.size() == 0) begin
-        error($sformatf("unexpected key beat %08x", key_data));
-      end else begin
-        want = key_expected.pop_front();
-        if ({key_data, key_stream, key_slot, key_last} != want)
-          error($sformatf("key beat %08x stream %02x slot %0x last %0d, expected %08x %02x %0x %0d", key_data, key_stream,
-                          key_slot, key_last, want.data, want.stream, want.slot, want.last));
-      end
-      key_beat++;
-      if (key_last != (key_beat == KEY_FRAME_BEATS))
-        error($sformatf("key_last %0d on beat %0d of a key frame", key_last, key_beat));
-      if (key_last || key_beat == KEY_FRAME_BEATS) begin
-        key_beat = 0;
-        key_frames++;
+        end
+        key_beat++;
+        if (key_last != (key_beat == KEY_FRAME_BEATS))
+          error($sformatf("key_last %0d on beat %0d of a key frame", key_last, key_beat));
+        if (key_last || key_beat == KEY_FRAME_BEATS) begin
+          if (frame_held && timing_window && key_last && key_beat == KEY_FRAME_BEATS)
+            time_frame(key_cycle - frame_first + 1);
+          key_beat = 0;
+          key_frames++;
+        end
       end
     end
   end
@@ -1069,6 +1167,38 @@
     wait (!command_call);
   endtask
 
+  function automatic void expect_request(logic [7:0] op, bytes_t operands);
+    pka_request_t beat;
+
+    beat.data = {56'h0, op};
+    beat.header = 1'b1;
+    beat.last = operands.size() == 0;
+    pka_expected.push_back(beat);
+    beat.header = 1'b0;
+    for (int base = 0; base < operands.size(); base += 8) begin
+      for (int i = 0; i < 8; i++)
+        beat.data[8*i +: 8] = operands[base + i];
+      beat.last = base + 8 >= operands.size();
+      pka_expected.push_back(beat);
+    end
+  endfunction
+
+  function automatic void expect_key_frame(logic [7:0] stream, logic [3:0] tag);
+    for (int k = 0; k < KEY_FRAME_BEATS; k++)
+      key_expected.push_back({key_reference[k], stream, tag, k == KEY_FRAME_BEATS - 1});
+  endfunction
+
+  function automatic bytes_t signing_digest(bytes_t digest, string context_text);
+    bytes_t message;
+
+    for (int i = 0; i < 4; i++)
+      message = {message, text_bytes("dmtf-spdm-v1.2.*")};
+    repeat (100 - 64 - context_text.len())
+      message.push_back(8'h00);
+    message = {message, text_bytes(context_text), digest};
+    return sha384(message);
+  endfunction
+
   task automatic select_window(int rx_bank, int tx_bank);
     write_register(ADDR_WINDOW, {30'h0, 1'(tx_bank), 1'(rx_bank)});
   endtask
@@ -1119,7 +1249,10 @@
     expect_register(ADDR_RX_STATUS, 32'h0, 32'h3, "receive banks released");
   endtask
 
-  // Puts the link key of the prepared record into a slot through ECDHE, hash, DERIVE_HS and DECRYPT
+  // Puts the link key of the prepared record into a slot through ECDHE, hash, DERIVE_HS and DECRYPT.
+  // The cut sweeps reload the slot after every core reset and skip the window reads.
+  bit slot_windows = 1'b1;
+
   task automatic load_slot_body(int slot);
     bytes_t seen;
     bytes_t want;
@@ -1135,10 +1268,13 @@
     write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
     write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
     write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
+    expect_request(8'd1, peer_key);
     run_command(command_word(OP_PKA_ECDHE, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_ECDHE");
     select_window(1, 0);
-    read_window(ADDR_TX_WIN, 0, 12, seen);
-    compare_bytes(seen, own_key, "own public key in tx0");
+    if (slot_windows) begin
+      read_window(ADDR_TX_WIN, 0, 12, seen);
+      compare_bytes(seen, own_key, "own public key in tx0");
+    end
 
     // transcript
     run_command(command_word(OP_HASH_INIT, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "HASH_INIT");
@@ -1146,8 +1282,10 @@
     run_command(command_word(OP_HASH_UPDATE, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "HASH_UPDATE");
     write_register(ADDR_ARG1, {3'h0, 13'd48, 4'h0, 12'd128});
     run_command(command_word(OP_HASH_FINAL, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "HASH_FINAL");
-    read_window(ADDR_TX_WIN, 16, 6, seen);
-    compare_bytes(seen, transcript, "transcript digest in tx0");
+    if (slot_windows) begin
+      read_window(ADDR_TX_WIN, 16, 6, seen);
+      compare_bytes(seen, transcript, "transcript digest in tx0");
+    end
 
     // keys and record
     run_command(command_word(OP_DERIVE_HS, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "DERIVE_HS");
@@ -1161,8 +1299,10 @@
     want = {};
     for (int i = 0; i < RECORD_TEXT; i++)
       want.push_back((i >= LINK_OFFSET - RECORD_AAD && i < LINK_OFFSET - RECORD_AAD + 40) ? 8'h00 : plaintext[i]);
-    read_window(ADDR_RX_WIN, RECORD_AAD / 8, RECORD_TEXT / 8, seen);
-    compare_bytes(seen, want, "decrypted record in rx1");
+    if (slot_windows) begin
+      read_window(ADDR_RX_WIN, RECORD_AAD / 8, RECORD_TEXT / 8, seen);
+      compare_bytes(seen, want, "decrypted record in rx1");
+    end
     release_receive_banks();
     slot_loaded = 1'b1;
     phase = saved;
@@ -1629,6 +1769,260 @@
     $display("%s: %0d resets", what, last - first + 1);
   endtask
 
+  // TRANSFERS CUT WITH BOTH PORT REGISTERS FULL
+  // Ready is held low until the port has loaded its first beats and is then released, so that the first beat
+  // is taken on edge 0. From an offset of two on, ready is low again on edge offset-1 alone, so that the port
+  // holds two beats when the reset falls between edges offset-1 and offset.
+  task automatic port_edges(bit key_side, int count);
+    repeat (count)
+      if (key_side)
+        @(posedge clk_key);
+      else
+        @(posedge clk_core);
+  endtask
+
+  function automatic void pull_ready_low(bit key_side, bit low);
+    if (key_side)
+      key_ready_low = low;
+    else
+      request_ready_low = low;
+  endfunction
+
+  task automatic wait_port_loaded(bit key_side, string what);
+    longint start;
+
+    start = core_cycle;
+    while (!(key_side ? key_valid : pka_req_valid)) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 2000)
+        fatal($sformatf("%s: %s never rose", what, key_side ? "key_valid" : "pka_req_valid"));
+    end
+    port_edges(key_side, 8);
+  endtask
+
+  task automatic wait_cut(bit key_side, int offset);
+    port_edges(key_side, 1);
+    #0.1;
+    pull_ready_low(key_side, 1'b0);
+    if (offset >= 2) begin
+      port_edges(key_side, offset - 1);
+      #0.1;
+      pull_ready_low(key_side, 1'b1);
+      port_edges(key_side, 1);
+      #0.1;
+      pull_ready_low(key_side, 1'b0);
+      port_edges(key_side, 1);
+    end else begin
+      port_edges(key_side, offset + 1);
+    end
+    #(within_cycle(key_side ? 16.0 : core_period));
+  endtask
+
+  task automatic start_ecdhe();
+    write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
+    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
+    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
+    expect_request(8'd1, peer_key);
+    write_register(ADDR_CMD, command_word(OP_PKA_ECDHE, 1'b0, 1'b0, 2'd0, 4'd0));
+  endtask
+
+  task automatic wait_frames_until(int count, string what);
+    longint start;
+
+    start = key_cycle;
+    while (key_frames < count || key_expected.size() != 0) begin
+      @(posedge clk_key);
+      if (key_cycle - start > 1000) begin
+        error($sformatf("%s: key frames %0d of %0d, %0d expected beats left", what, key_frames, count,
+                        key_expected.size()));
+        key_expected.delete();
+        return;
+      end
+    end
+  endtask
+
+  // An ECDHE request is cut by a core reset at each edge of its transfer. The peer key of the next request
+  // is offered while the reset is held, so that the engine takes it from the first cycle after the reset.
+  task automatic sweep_request_cut(int first, int last, string what);
+    logic [31:0] value;
+    int requests_before;
+    int finished;
+
+    finished = 0;
+    ready_held = 1'b1;
+    pka_strict = 1'b1;
+    release_receive_banks();
+    receive_frame(peer_key, 0, {what, ", peer key"});
+    for (int offset = first; offset <= last; offset++) begin
+      phase = $sformatf("%s, reset at request edge %0d", what, offset);
+      request_ready_low = 1'b1;
+      requests_before = pka_requests_done;
+      start_ecdhe();
+      wait_port_loaded(1'b0, phase);
+      wait_cut(1'b0, offset);
+      fork
+        hold_resets(1'b1, 1'b0, 1'b0);
+        begin
+          #1.0;
+          queue_frame(peer_key);
+        end
+      join
+      finished += pka_requests_done - requests_before;
+
+      // next request
+      wait_engine_ready(phase);
+      wait_receive_idle(phase);
+      poll_register(ADDR_RX_STATUS, 32'h1, 32'h1, 200, {phase, ", peer key in rx0"}, value);
+      start_ecdhe();
+      poll_register(ADDR_PKA_RESULT, 32'h2, 32'h3, 3000, {phase, ", PKA_ECDHE after the reset done"}, value);
+      if (value[7:4] != STATUS_OK)
+        error($sformatf("%s: PKA_ECDHE after the reset gave status %0d", phase, value[7:4]));
+      wait_accelerator_idle(phase);
+    end
+    request_ready_low = 1'b0;
+    pka_strict = 1'b0;
+    ready_held = 1'b0;
+    slot_loaded = 1'b0;
+    $display("%s: %0d resets, %0d requests finished before the reset", what, last - first + 1, finished);
+  endtask
+
+  // Frame A waits at the key port, and for a key reset frame B is queued behind it. A core reset alone must
+  // let A finish whole. A key reset drops A in flight and discards B, and the push issued at once after it
+  // gives one whole frame. With all resets, an ECDHE request also waits with both of its registers full.
+  task automatic sweep_key_cut(bit core, bit key, int first, int last, string what);
+    logic [31:0] value;
+    int frames_before;
+    int frames_at_reset;
+    int dropped_before;
+    int whole;
+    int cut;
+
+    whole = 0;
+    cut = 0;
+    ready_held = 1'b1;
+    key_strict = 1'b1;
+    pka_strict = 1'b1;
+    slot_windows = 1'b0;
+    for (int offset = first; offset <= last; offset++) begin
+      phase = $sformatf("%s, reset at key edge %0d", what, offset);
+      if (!slot_loaded) begin
+        wait_engine_ready(phase);
+        load_slot(0);
+      end
+      frames_before = key_frames;
+      dropped_before = key_frames_dropped;
+
+      // frames and request waiting at their ports
+      key_ready_low = 1'b1;
+      expect_key_frame(8'(8'h60 + offset), 4'(offset));
+      start_push(0, 8'(8'h60 + offset), 4'(offset));
+      poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, {phase, ", first push done"}, value);
+      if (key) begin
+        expect_key_frame(8'(8'hA0 + offset), 4'(~offset));
+        start_push(0, 8'(8'hA0 + offset), 4'(~offset));
+        poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, {phase, ", second push done"}, value);
+      end
+      if (core && key) begin
+        receive_frame(peer_key, 0, {phase, ", peer key"});
+        request_ready_low = 1'b1;
+        start_ecdhe();
+        wait_port_loaded(1'b0, phase);
+      end
+      wait_port_loaded(1'b1, phase);
+
+      wait_cut(1'b1, offset);
+      hold_resets(core, core && key, key);
+      request_ready_low = 1'b0;
+      frames_at_reset = key_frames;
+      whole += frames_at_reset - frames_before;
+      cut += key_frames_dropped - dropped_before;
+      if (core)
+        slot_loaded = 1'b0;
+
+      if (key) begin
+        if (core) begin
+          wait_engine_ready(phase);
+          load_slot(0);
+        end
+        expect_key_frame(8'h5C, 4'hA);
+        push_slot(0, 8'h5C, 4'hA, {phase, ", push after the reset"});
+        repeat (4 * KEY_FRAME_BEATS) @(posedge clk_key);
+        if (key_frames != frames_at_reset + 1)
+          error($sformatf("%s: %0d key frames after the reset, expected only the one pushed after it", phase,
+                          key_frames - frames_at_reset));
+      end else begin
+        wait_frames_until(frames_before + 1, {phase, ", frame finished over the core reset"});
+        repeat (4 * KEY_FRAME_BEATS) @(posedge clk_key);
+        if (key_frames != frames_before + 1)
+          error($sformatf("%s: %0d key frames from one push", phase, key_frames - frames_before));
+      end
+      if (key_beat != 0)
+        error($sformatf("%s: key frame left at beat %0d", phase, key_beat));
+    end
+    key_ready_low = 1'b0;
+    key_strict = 1'b0;
+    pka_strict = 1'b0;
+    ready_held = 1'b0;
+    slot_windows = 1'b1;
+    $display("%s: %0d resets, %0d frames whole before the reset, %0d cut in flight", what, last - first + 1, whole,
+             cut);
+  endtask
+
+  // HELD-READY PORT TIMING
+  // Requests of each operation and several key frames pass with both ready inputs high and nothing else
+  // running, each checked beat by beat.
+  task automatic time_ports();
+    bytes_t digest;
+    bytes_t signature;
+    logic [31:0] value;
+
+    phase = "held-ready port timing";
+    ready_held = 1'b1;
+    pka_strict = 1'b1;
+    key_strict = 1'b1;
+    timing_window = 1'b1;
+    load_slot(0);
+
+    // signature request
+    run_command(command_word(OP_SIGN_DIGEST, 1'b0, 1'b0, 2'd0, 4'd1), ADDR_SHA_RESULT, "SIGN_DIGEST");
+    digest = signing_digest(transcript, "requester-finish signing");
+    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
+    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
+    expect_request(8'd2, digest);
+    run_command(command_word(OP_PKA_SIGN, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_SIGN");
+
+    // verify request
+    for (int i = 0; i < 96; i++)
+      signature.push_back(8'(8'hE1 * i + 8'h2B));
+    receive_frame(signature, 0, "signature frame");
+    write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
+    expect_request(8'd3, {digest, signature});
+    run_command(command_word(OP_PKA_VERIFY, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_VERIFY");
+    release_receive_banks();
+
+    // Each push is issued as soon as the previous one is in the FIFO, so frames also leave back to back
+    for (int frame = 0; frame < 4; frame++) begin
+      expect_key_frame(8'(8'h90 + frame), 4'(frame + 6));
+      start_push(0, 8'(8'h90 + frame), 4'(frame + 6));
+      poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, $sformatf("timed push %0d done", frame), value);
+    end
+    wait_key_frames(0, phase);
+    wait_accelerator_idle(phase);
+    timing_window = 1'b0;
+    key_strict = 1'b0;
+    pka_strict = 1'b0;
+    ready_held = 1'b0;
+
+    show_port_timing(phase);
+    for (int op = 1; op <= 3; op++)
+      if (requests_timed[op] == 0)
+        error($sformatf("no held-ready request of operation %0d was timed", op));
+    if (frames_timed < 4)
+      error($sformatf("%0d of 4 held-ready key frames were timed", frames_timed));
+    $display("FIGURE pka_req_cycles_per_beat %0.3f", request_worst);
+    $display("FIGURE key_cycles_per_beat %0.3f", frame_worst);
+  endtask
+
   // DIRECTED RUNS
   // A frame that starts in the cycle after the second bank fills is held in
   // the engine and goes to the first bank released, here rx1.
@@ -1670,6 +2064,7 @@
     bytes_t frame;
     int taken;
 
+    time_ports();
     check_held_frame();
     phase = "core reset, first use";
     load_slot(0);
@@ -1750,6 +2145,11 @@
     // key frame cut on the core side
     key_ready_always = 1'b1;
     sweep_key_frame(1'b1, 0, 30, "core reset, key frame");
+
+    // both port registers full
+    sweep_request_cut(0, 45, "core reset, request with both registers full");
+    sweep_key_cut(1'b1, 1'b0, 0, 21, "core reset, key frame with both registers full");
+    wait_accelerator_idle("end of the core reset sweeps");
   endtask
 
   task automatic test_reset_reg();
@@ -1801,6 +2201,7 @@
     push_slot(0, 8'h33, 4'h3, "first push");
     write_register(ADDR_VERSION, 32'h5A);
     sweep_key_frame(1'b0, 0, 40, "key reset, key frame");
+    sweep_key_cut(1'b0, 1'b1, 0, 31, "key reset, key frames with both registers full");
 
     // pushes queued during the reset, then the first cycle after it
     phase = "key reset, push during the reset";
@@ -1839,6 +2240,8 @@
                        $sformatf("resets in traffic, round %0d (core %0d, register %0d, key %0d)", round, choice[0],
                                  choice[1], choice[2]));
     end
+    sweep_key_cut(1'b1, 1'b1, 0, 21, "all resets, key frames and request with both registers full");
+    wait_accelerator_idle("end of the all-reset sweep");
   endtask
 
   // MAIN
@@ -1882,7 +2285,10 @@
       phase = "end";
       repeat (100) @(posedge clk_core);
     end else begin
+      timing_window = stall_percent == 0;
       run_script(test_name);
+      if (stall_percent == 0)
+        show_port_timing("held-ready port timing");
     end
 
     if (errors == 0)
diff -ruN a/tb/unit/sse_ide_port_tb.sv b/tb/unit/sse_ide_port_tb.sv
--- a/tb/unit/sse_ide_port_tb.sv
+++ b/tb/unit/sse_ide_port_tb.sv
@@ -105,6 +105,9 @@
   bit  done [4096];
   bit  arrived [4096];
   bit  dropped [4096];                  // queued at a key reset
+  bit  rate_check = 1'b0;
+  int  key_cycle = 0;
+  int  beat_cycle = 0;
 
   always @(posedge clk_key) begin
     if (!rst_key_raw_n) begin
@@ -126,6 +129,9 @@
         fail($sformatf("frame %0d beat %0d data %h", frame_id, beat_count, key_data));
       if (key_last != (beat_count == 9))
         fail($sformatf("frame %0d last flag at beat %0d", frame_id, beat_count));
+      if (rate_check && beat_count != 0 && key_cycle != beat_cycle + 1)
+        fail($sformatf("frame %0d beat %0d %0d cycles after the one before", frame_id, beat_count, key_cycle - beat_cycle));
+      beat_cycle = key_cycle;
       beat_count++;
       if (key_last) begin
         arrived[frame_id] = 1'b1;
@@ -135,6 +141,20 @@
       end
     end
     key_ready <= $urandom_range(0, 99) < ready_percent;
+    key_cycle++;
+  end
+
+  // port pair: held beats, skid register seen full
+  logic        held_valid = 1'b0;
+  logic [44:0] held_beat;
+  int          skid_full = 0;
+
+  always @(posedge clk_key) begin
+    if (rst_key_n && held_valid && !(key_valid && {key_last, key_slot, key_stream, key_data} == held_beat))
+      fail("key beat dropped or changed before ready");
+    held_valid <= rst_key_n && key_valid && !key_ready;
+    held_beat <= {key_last, key_slot, key_stream, key_data};
+    if (dut.key_skid_valid) skid_full++;
   end
 
   // key_valid drops at once with the raw key reset. Flops with random start
@@ -290,11 +310,14 @@
     rst_key_raw_n = 1'b1;
 
     // plain pushes, whole FIFO
+    rate_check = 1'b1;
     for (int i = 0; i < 20; i++) begin
       int id;
       id = new_id();
       push_frame(id);
     end
+    wait_idle();
+    rate_check = 1'b0;
     ready_percent = 40;
     for (int i = 0; i < 40; i++) begin
       int id;
@@ -303,6 +326,36 @@
     end
     wait_idle();
     if (delivered != 60) fail($sformatf("%0d of 60 frames delivered", delivered));
+    if (skid_full == 0) fail("skid register never full");
+
+    // key reset with both port registers full
+    ready_percent = 0;
+    repeat (2) @(posedge clk_key);
+    begin
+      int id;
+      int timeout;
+      id = new_id();
+      push_frame(id);
+      timeout = 0;
+      while (!dut.key_skid_valid && timeout < 200) begin
+        @(posedge clk_key);
+        timeout++;
+      end
+      if (!(key_valid && dut.key_skid_valid)) fail("port pair not full with ready low");
+      @(negedge clk_key);
+      fork
+        reset_side(1, 120.0);
+        begin
+          #1;
+          if (key_valid || dut.key_skid_valid) fail("port pair not cleared by the key reset");
+        end
+      join
+      wait (rst_key_n);
+      ready_percent = 100;
+      id = new_id();
+      push_frame(id);
+      wait_delivered(id, "reset with the pair full");
+    end
 
     // a reset of each side at every point of a transfer
     for (int pass = 0; pass < 4; pass++) begin
diff -ruN a/tb/unit/sse_pka_link_tb.sv b/tb/unit/sse_pka_link_tb.sv
--- a/tb/unit/sse_pka_link_tb.sv
+++ b/tb/unit/sse_pka_link_tb.sv
@@ -273,26 +273,34 @@
 
   // ACCELERATOR MODEL
   logic [63:0] request_beats [$];
+  int          request_cycles [$];
+  int          last_cycles [$];
+  int          clock_count = 0;
   int          requests_seen = 0;
   bit          request_complete = 1'b0;
+  bit          ready_blocked = 1'b0;
 
   always @(posedge clk) begin
+    clock_count++;
     if (rst_n && pka_req_valid && pka_req_ready) begin
       request_beats.push_back(pka_req_data);
+      request_cycles.push_back(clock_count);
       if (pka_req_last) begin
         requests_seen++;
         request_complete = 1'b1;
       end
     end
-    pka_req_ready <= $urandom_range(0, 99) >= stall_percent;
+    pka_req_ready <= !ready_blocked && $urandom_range(0, 99) >= stall_percent;
   end
 
   // port protocol: held request beats, ready high out of reset
   logic        held_valid = 1'b0;
   logic [64:0] held_beat;
   logic        rst_seen = 1'b0;
+  int          skid_full = 0;
 
   always @(posedge clk) begin
+    if (dut.req_skid_valid) skid_full++;
     if (rst_n && held_valid && !(pka_req_valid && {pka_req_last, pka_req_data} == held_beat))
       fail("request beat dropped or changed before ready");
     held_valid <= rst_n && pka_req_valid && !pka_req_ready;
@@ -346,7 +354,9 @@
     if (!request_complete) fail("request never completed");
     #1;
     beats = request_beats;
+    last_cycles = request_cycles;
     request_beats.delete();
+    request_cycles.delete();
     request_complete = 1'b0;
   endtask
 
@@ -432,6 +442,15 @@
       fail($sformatf("%s: %0d discards expected %0d", label, discards - discards_start, count));
   endtask
 
+  // With ready held and one bank beat a cycle, the bank beats leave in
+  // consecutive cycles.
+  task automatic check_rate(int first, int last, string label);
+    if (stall_percent != 0) return;
+    for (int i = first + 1; i <= last && i < last_cycles.size(); i++)
+      if (last_cycles[i] != last_cycles[i - 1] + 1)
+        fail($sformatf("%s beat %0d %0d cycles after the one before", label, i, last_cycles[i] - last_cycles[i - 1]));
+  endtask
+
   // OPERATIONS
   task automatic run_ecdhe(logic session, logic [1:0] rx_bank, logic [11:0] rx_offset,
                            logic [1:0] tx_bank, logic [11:0] tx_offset, int bad_count);
@@ -453,6 +472,7 @@
     for (int i = 1; i < beats.size() && i <= 12; i++)
       if (beats[i] !== bank_word(rx_bank, rx_offset + 8 * (i - 1)))
         fail($sformatf("ECDHE request beat %0d %h", i, beats[i]));
+    check_rate(1, 12, "ECDHE");
     if (!outstanding) fail("not outstanding after request");
 
     discards_start = discards;
@@ -552,6 +572,7 @@
     for (int i = 7; i < beats.size() && i <= 18; i++)
       if (beats[i] !== bank_word(rx_bank, rx_offset + 8 * (i - 7)))
         fail($sformatf("VERIFY signature beat %0d", i));
+    check_rate(7, 18, "VERIFY");
 
     discards_start = discards;
     for (int k = 0; k < bad_count; k++) begin
@@ -645,6 +666,34 @@
     disable fork;
     pka_rsp_valid = 1'b0;
     request_beats.delete();
+    request_cycles.delete();
+    request_complete = 1'b0;
+    repeat (40) @(posedge clk);
+    if (cmd_busy || outstanding) fail("lane busy after reset");
+  endtask
+
+  // a core reset with both port registers full
+  task automatic run_reset_pair_full;
+    int timeout;
+    for (int i = 0; i < 96; i++) bank[1][i] = 8'($urandom);
+    ready_blocked = 1'b1;
+    start(8'h30, 1'b0, 2'd1, 12'd0, 2'd2, 12'd0);
+    timeout = 0;
+    while (!dut.req_skid_valid && timeout < 200) begin
+      @(posedge clk);
+      timeout++;
+    end
+    if (!(pka_req_valid && dut.req_skid_valid)) fail("port pair not full with ready low");
+    fork
+      reset_core();
+      begin
+        #12;
+        if (pka_req_valid || dut.req_skid_valid) fail("port pair not cleared by the core reset");
+      end
+    join
+    ready_blocked = 1'b0;
+    request_beats.delete();
+    request_cycles.delete();
     request_complete = 1'b0;
     repeat (40) @(posedge clk);
     if (cmd_busy || outstanding) fail("lane busy after reset");
@@ -665,6 +714,11 @@
     run_verify(2'd0, 12'd16, 1'b1, 0);
     run_verify(2'd1, 12'd3, 1'b0, 0);
 
+    stall_percent = 0;
+    run_ecdhe(1'b1, 2'd0, 12'd40, 2'd3, 12'd200, 0);
+    run_verify(2'd1, 12'd64, 1'b1, 0);
+    stall_percent = 30;
+
     run_ecdhe(1'b0, 2'd1, 12'd500, 2'd2, 12'd4000, 5);
     run_sign(2'd3, 12'd4000, 5);
     run_verify(2'd0, 12'd99, 1'b1, 5);
@@ -681,10 +735,12 @@
     end
 
     for (int delay = 1; delay < 240; delay += 2) run_reset_in_flight(delay);
+    run_reset_pair_full();
     stall_percent = 20;
     run_ecdhe(1'b0, 2'd0, 12'd8, 2'd2, 12'd16, 2);
     run_sign(2'd3, 12'd5, 1);
 
+    if (skid_full == 0) fail("skid register never full");
     $display("requests %0d, discards %0d", requests_seen, discards);
     if (errors == 0) $display("1 passed, 0 failed");
     else $display("0 passed, 1 failed");
