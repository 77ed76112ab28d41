--- a/rtl/mf_min_length.sv
+++ b/rtl/mf_min_length.sv
@@ -1,13 +1,11 @@
 // Minimum match length
 
 module mf_min_length (
-  // The distance goes unused while every distance has the same minimum.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [12:0] distance,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [3:0]  min_length
 );
 
-  assign min_length = 4'd4;
+  // Ask one byte more of a match beyond 4 KB
+  assign min_length = distance > 13'd4096 ? 4'd5 : 4'd4;
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,8 +72,8 @@
      - partial last words, gaps after the first word, back-to-back frames, words with no valid byte, keep errors, a last word covered by the previous compare, repeated frames across the 64 KB position wrap
      - exact tokens, ``m_tlast`` within 32 cycles of the last word, ``KEEP_ERRORS`` and its interrupt bit
    * - ``long_matches``
-     - match totals of 1,027 to 1,036 and 2,047 to 2,060 bytes at distances 3,000 and 5,000, then a 40 KB frame
-     - exact tokens, and that the model made every planned total
+     - match totals of 1,027 to 1,036 and 2,047 to 2,060 bytes at distances 3,000 and 5,000, copies of 5 and 4 bytes at distances 3,968, 4,095, 4,096, 4,097, 4,224 and 4,225, then a 40 KB frame
+     - exact tokens, that the model made every planned total, and that every 5-byte copy is a match in the plan
    * - ``stalls``
      - random ``m_tready`` and ``s_tvalid`` gaps, a one-cycle gap swept over every word of a match, a long output stall
      - exact tokens
@@ -101,6 +101,8 @@
 
 The sign-off allows at most twelve runs, and the bench uses all of them, so each reset test has one random start in the sign-off and the other ten runs start from zeros. The mutants check repeats a surviving mutant's runs from all ones, but the start of these two entries takes precedence there too. Both tests also pass by hand from the starts of ``+verilator+seed+21``, ``22`` and ``23``, on the build of the sign-off bench check.
 
+Each copy around 4 KB in ``long_matches`` starts at lane 0 of its word and is sent twice, in frames that differ only in the fifth byte. The 5-byte frame must give a match in the model, which shows that the candidate reaches the compare, so the 4-byte frame tests the minimum length alone. A 4-byte copy is a match at 4,096 bytes and literals at 4,097 and 4,224 bytes, the nearest distances above the boundary with bit 7 of the distance clear and set.
+
 Memory protocol cases
 ---------------------
 
--- a/tb/mf_model.sv
+++ b/tb/mf_model.sv
@@ -26,7 +26,7 @@
 
   // The only place that knows the shortest match
   function automatic int min_match(int distance);
-    return 4;
+    return distance > 4096 ? 5 : 4;
   endfunction
 
   function automatic bit [31:0] xorshift(bit [31:0] value);
--- a/tb/tb_tests_stream.svh
+++ b/tb/tb_tests_stream.svh
@@ -198,12 +198,78 @@
     while (bytes.size() < region + 64) bytes.push_back(bytes[bytes.size() - distance]);
   endfunction
 
+  // Token that the model gives for the byte at a frame position
+  function automatic bit [23:0] token_at(const ref bit [7:0] bytes [$], input int at);
+    mf_model probe = new();
+    int position = 0;
+    for (int word = 0; word * 8 < bytes.size(); word++) begin
+      bit [63:0] data = '0;
+      bit [7:0] keep = '0;
+      for (int lane = 0; lane < 8; lane++)
+        if (word * 8 + lane < bytes.size()) begin
+          data[8*lane +: 8] = bytes[word * 8 + lane];
+          keep[lane] = 1;
+        end
+      probe.push_word(data, keep, (word + 1) * 8 >= bytes.size());
+    end
+    foreach (probe.expected[t]) begin
+      bit [23:0] token = probe.expected[t].token;
+      if (position == at) return token;
+      if (position > at) break;
+      position += token[23] ? int'(token[22:13]) + 4 : 1;
+    end
+    return '1;
+  endfunction
+
+  // Frames with one copy of a string at a distance, once 5 bytes long and once 4
+  // The copy starts at lane 0 of its word, so its lookup wins the bank and is the
+  // first candidate of the word, and the two frames differ only behind the lookup.
+  // The filler keeps off the bucket of the source string, and the 5-byte frame must
+  // match, which shows that the 4-byte copy reaches the compare as well.
+  function automatic void boundary_frames(ref bit [7:0] bytes [$], ref bit [7:0] shorter [$], input int distance);
+    int source = 16 + (8 - distance % 8) % 8;
+    int copy = source + distance;
+    bit [23:0] token;
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      bit [31:0] hashed;
+
+      // source string and filler
+      bytes.delete();
+      random_bytes(bytes, source + 6);
+      hashed = xorshift({bytes[source+3], bytes[source+2], bytes[source+1], bytes[source]});
+      while (bytes.size() < copy - 8) begin
+        random_bytes(bytes, 8);
+        if (hits_bucket(bytes, bank_of(hashed), index_of(hashed), bytes.size() - 11, bytes.size() - 3))
+          repeat (8) void'(bytes.pop_back());
+      end
+      random_bytes(bytes, copy - bytes.size());
+      if (bytes[copy-1] == bytes[source-1]) bytes[copy-1] ^= 8'h01;
+
+      // copy of 5 bytes, then one of 4
+      for (int k = 0; k < 5; k++) bytes.push_back(bytes[source + k]);
+      bytes.push_back(bytes[source + 5] ^ 8'h5a);
+      random_bytes(bytes, 26);
+      if (hits_bucket(bytes, bank_of(hashed), index_of(hashed), source + 1, copy)) continue;
+      if (token_at(bytes, copy) != match_token(5, distance)) continue;
+      shorter = bytes;
+      shorter[copy+4] = bytes[source+4] ^ 8'h5a;
+      token = token_at(shorter, copy);
+      if (min_match(distance) == 4 && token != match_token(4, distance))
+        fail($sformatf("planning: a 4-byte copy %0d back gives %s", distance, token_text(token)));
+      if (min_match(distance) == 5 && token[23])
+        fail($sformatf("planning: a 4-byte copy %0d back gives %s", distance, token_text(token)));
+      return;
+    end
+    fail($sformatf("planning found no 5-byte match at distance %0d", distance));
+  endfunction
+
   // Matches of 1,027 to 1,036 and 2,047 to 2,060 bytes, near and far
   task automatic test_long_matches();
     int distances [2] = '{3000, 5000};
     int groups [3][$] = '{'{1027, 1028, 1029, 1030, 1031, 1032, 1033, 1034, 1035, 1036},
                           '{2047, 2048, 2049, 2050, 2051, 2052, 2053},
                           '{2054, 2055, 2056, 2057, 2058, 2059, 2060}};
+    int boundary [6] = '{3968, 4095, 4096, 4097, 4224, 4225};
     start_run();
     check_latency = 1;
     foreach (distances[k]) begin
@@ -225,6 +291,17 @@
         end
     note($sformatf("%0d cut pieces, longest token %0d", model.cut_tokens, scoreboard.longest));
 
+    // Copies of 4 and 5 bytes around the 4 KB boundary, and across bit 7 of the distance beside it
+    foreach (boundary[k]) begin
+      bit [7:0] bytes [$];
+      bit [7:0] shorter [$];
+      boundary_frames(bytes, shorter, boundary[k]);
+      send_frame(bytes);
+      send_frame(shorter);
+      report_progress($sformatf("copies of 5 and 4 bytes at distance %0d", boundary[k]));
+    end
+    drain();
+
     // Send a frame past 32 KB, where the 16-bit lead from the frame start turns
     // negative while the age must stay saturated
     begin
