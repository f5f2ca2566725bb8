--- a/rtl/rmm_readout.sv
+++ b/rtl/rmm_readout.sv
@@ -555,7 +555,7 @@
       level_scale      <= re_scale;
       level_negative_i <= !re_reference && aligned[7];
       level_negative_q <= !re_reference && aligned[6];
-      level_tag        <= {6'd0, !re_reference && re_label[11], !re_reference && re_label[12], re_symbol_start, re_reference, re_carrier};
+      level_tag        <= {4'd0, re_reference ? 2'd0 : re_label[9:8], !re_reference && re_label[11], !re_reference && re_label[12], re_symbol_start, re_reference, re_carrier};
       level_last       <= !re_reference && re_label[10];
     end
   end
--- a/model/rmm_model/mapper.py
+++ b/model/rmm_model/mapper.py
@@ -12,6 +12,7 @@
 TAG_SYMBOL_START = 1 << 7
 TAG_BLOCK_FIRST = 1 << 8
 TAG_TRANSPORT_LAST = 1 << 9
+TAG_MODULATION_SHIFT = 10
 
 
 def label(bits, modulation, first, last, transport_last):
--- a/model/rmm_model/exciter.py
+++ b/model/rmm_model/exciter.py
@@ -186,7 +186,7 @@
         for word, filler, wrap in labels:
             added.extend(self._references(state))
             in_phase, quadrature = mapper.map_label(word, state.config.scale)
-            tag = block.carrier | self._symbol_start(state)
+            tag = block.carrier | state.modulation << mapper.TAG_MODULATION_SHIFT | self._symbol_start(state)
             if word & mapper.LABEL_FIRST_OF_BLOCK:
                 tag |= mapper.TAG_BLOCK_FIRST
             if word & mapper.LABEL_LAST_OF_TRANSPORT:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -340,11 +340,14 @@
             position = j % config["symbol"]
             assert word >> 32 & 0x3F == carrier
             assert (word >> 39 & 1) == (position == 0)
+            assert word >> 44 & 0xF == 0
             if word >> 38 & 1:
                 assert config["spacing"] and position % config["spacing"] == config["offset"]
                 assert word & 0xFFFF == word >> 16 & 0xFFFF == config["scale"] >> 1
+                assert word >> 42 & 3 == 0
             else:
                 assert not (config["spacing"] and position % config["spacing"] == config["offset"])
+                assert word >> 42 & 3 == config["modulation"]
 
         # First data RE of the carrier from the loop and the recursion alone
         block = ours[0]
