diff --git a/design.json b/design.json
index b7c49ff..f7aa622 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
     "data": [
       "tests/cases/block_a",
       "tests/cases/block_b",
-      "tests/cases/block_p1"
+      "tests/cases/block_p1",
+      "tests/cases/block_clamp"
     ],
     "seconds": 30,
     "timescale": "1ns/1ps",
@@ -80,7 +81,8 @@
       "+test=test_mode",
       "+test=errors",
       "+test=limits",
-      "+test=sram_reset"
+      "+test=sram_reset",
+      "+test=llr_clamp"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/Makefile b/tb/Makefile
index 62a69b4..ad2eff4 100644
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -1,7 +1,7 @@
 include tools/tools.mk
 
 BENCH_DIR := build/tb
-RUNS ?= workload stalls spi resets resets_soft resets_sweep errors limits sram_reset
+RUNS ?= workload stalls spi resets resets_soft resets_sweep errors limits sram_reset llr_clamp
 CASES ?= tests/cases
 SEED ?= 1
 PERIOD ?= 8.70
diff --git a/tb/lofoten_tdfe_tb.sv b/tb/lofoten_tdfe_tb.sv
index 022b5e6..c52c54b 100644
--- a/tb/lofoten_tdfe_tb.sv
+++ b/tb/lofoten_tdfe_tb.sv
@@ -139,7 +139,8 @@ module lofoten_tdfe_tb;
   localparam int CASE_A  = 0;
   localparam int CASE_B  = 1;
   localparam int CASE_P1 = 2;
-  localparam int CASES   = 3;
+  localparam int CASE_CLAMP = 3;
+  localparam int CASES   = 4;
 
   logic [23:0] case_config   [CASES][5];
   logic [7:0]  case_samples  [CASES][FRAME_BYTES];
@@ -157,6 +158,7 @@ module lofoten_tdfe_tb;
     case (id)
       CASE_A:  return "block_a";
       CASE_B:  return "block_b";
+      CASE_CLAMP: return "block_clamp";
       default: return "block_p1";
     endcase
   endfunction
@@ -359,6 +361,10 @@ module lofoten_tdfe_tb;
   task automatic take_out_llr(input logic [7:0] data);
     logic [7:0] expected;
     out_total++;
+    // Revision 1.1 saturates extrinsic LLRs at -127, because the decoder reads 8'h80 as an erasure
+    if (data === 8'h80)
+      fail($sformatf("pass %0d LLR %0d is 8'h80 on llr_out_data (step %s)", block_pass, out_count,
+                     expect_step.name()));
     if (expect_step == STEP_RESET)
       return;
     if (expect_step != STEP_OUTPUT) begin
@@ -848,6 +854,7 @@ module lofoten_tdfe_tb;
       "errors":       run_errors();
       "limits":       run_limits();
       "sram_reset":   run_sram_reset();
+      "llr_clamp":    run_llr_clamp();
       "xcheck":       run_xcheck();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/tdfe_tb_runs.svh b/tb/tdfe_tb_runs.svh
index cd1a650..a9c1d29 100644
--- a/tb/tdfe_tb_runs.svh
+++ b/tb/tdfe_tb_runs.svh
@@ -833,6 +833,41 @@
     end
   endtask
 
+  // LLR CLAMP
+  // block_clamp brings extrinsic LLRs to both ends of the clamp, from products that round to -127,
+  // -128, below -128, 127 and above 127. Its case files hold -127 wherever release 1.0 sent -128,
+  // and every LLR is compared with them.
+  task automatic run_llr_clamp();
+    int low;
+    int high;
+
+    load_case(CASE_CLAMP);
+    low = 0;
+    high = 0;
+    for (int p = 0; p < case_passes[CASE_CLAMP]; p++)
+      for (int i = 0; i < LLRS; i++) begin
+        low += case_ext[CASE_CLAMP][p][i] == 8'h81;
+        high += case_ext[CASE_CLAMP][p][i] == 8'h7F;
+        if (case_ext[CASE_CLAMP][p][i] === 8'h80)
+          fail($sformatf("block_clamp pass %0d LLR %0d is -128 in the case files", p + 1, i));
+      end
+    if (low == 0 || high == 0)
+      fail($sformatf("block_clamp has %0d LLRs of -127 and %0d of 127, and needs both", low, high));
+
+    power_on();
+    configure_case(CASE_CLAMP);
+    spi_write(REG_IRQ_ENABLE, IRQ_DONE);
+    arm_block(CASE_CLAMP, case_passes[CASE_CLAMP]);
+    sink_mode = SINK_LIGHT;
+    source_mode = SRC_STREAM;
+    send_frame(CASE_CLAMP);
+    wait_block(case_passes[CASE_CLAMP] * pass_timeout_us());
+    wait_irq(done_timeout_us);
+    expect_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_PASS);
+    expect_register(REG_BLOCKS_DONE, 16'd1);
+    note($sformatf("block_clamp: %0d LLRs of -127 and %0d of 127 in the case files", low, high));
+  endtask
+
   // SRAMS AFTER A RESET IN MID-PASS
   // Only the snapshot and energy memories can be read at the pins, through the memory window. The
   // sample, soft and P memories have no read path, and the next frame or a-priori input rewrites
