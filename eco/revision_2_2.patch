--- a/rtl/cpt_regs.sv
+++ b/rtl/cpt_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [11:0] ADDR_LS_WORD1 = 12'h044;
   localparam logic [11:0] ADDR_LS_WORD2 = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h4350_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4350_5405;
 
   logic [11:0] byte_addr;
   logic        write;
--- a/tb/cpt_model_pkg.sv
+++ b/tb/cpt_model_pkg.sv
@@ -22,7 +22,7 @@
   localparam bit [11:0] A_LS_WORD0 = 12'h040;
   localparam bit [11:0] A_LS_WORD1 = 12'h044;
   localparam bit [11:0] A_LS_WORD2 = 12'h048;
-  localparam bit [31:0] ID_VALUE = 32'h43505401;
+  localparam bit [31:0] ID_VALUE = 32'h43505405;
 
   localparam int FRAME_RECORDS = 1;
   localparam int FRAME_POWER = 2;
@@ -291,7 +291,7 @@
     r.state.integrator = integrator[23:0];
     r.state.frequency = frequency[23:0];
     r.state.residual = start.residual + 16'(frequency >>> 2);
-    r.state.lock = ((e < 0) ? -e : e) <= int'(cfg.lock_threshold);
+    r.state.lock = ((e < 0) ? -e : e) <= int'(cfg.lock_threshold) && mask == 0;
     r.state.slip = (mask != 0);
     r.state.cycles = cycles;
     r.carrier[63:32] = direct_frequency + 32'(frequency);
--- a/model/cpt_model.py
+++ b/model/cpt_model.py
@@ -69,14 +69,14 @@
     return new_cycles, mask, writes
 
 
-def loop(error, kp, ki, integrator, residual, lock_threshold):
+def loop(error, kp, ki, integrator, residual, lock_threshold, slip_mask):
     e = wrap(error, 16)
     p = (e * kp) >> 12
     i = (e * ki) >> 16
     integrator = sat(integrator + i, 24)
     frequency = sat(integrator + p, 24)
     residual = (residual + (frequency >> 2)) & 0xFFFF
-    return integrator, frequency, residual, abs(e) <= lock_threshold
+    return integrator, frequency, residual, abs(e) <= lock_threshold and slip_mask == 0
 
 
 def closed_loop(kp, ki, phase_offset, frequency_offset, epochs, integrator=0):
@@ -89,7 +89,7 @@
         lag_phase = (reflected + (frequency_offset - frequency) * (EPOCH_SAMPLES // 2)) & 0xFFFFFFFF
         i, q = rotate(*_lag(20000, lag_phase >> 16), residual)
         error = cordic(i, q)
-        integrator, frequency, residual, lock = loop(error, kp, ki, integrator, residual, 400)
+        integrator, frequency, residual, lock = loop(error, kp, ki, integrator, residual, 400, 0)
         errors.append(wrap(error, 16))
         reflected = (reflected + frequency_offset * EPOCH_SAMPLES) & 0xFFFFFFFF
     return errors
@@ -105,6 +105,7 @@
     i, q = rotate(30000, 30000, 0x2000)
     assert i > 32767 and abs(q) < 200
     assert power(3, 8) == 9
+    assert loop(-16, 0, 0, 0, 0, 16, 0)[3] and not loop(-16, 0, 0, 0, 0, 16, 0x80)[3]
 
 
 if __name__ == "__main__":
