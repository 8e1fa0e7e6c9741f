--- a/model/spello_model.py
+++ b/model/spello_model.py
@@ -31,7 +31,7 @@
 
 WRITE_MASKS = {
     CTRL: 0x0000_0001,
-    IRQ_ENABLE: 0x0000_0038,
+    IRQ_ENABLE: 0x0000_00B8,
     FRAME_BASE: 0xFFFF_FFF8,
     LINE_STRIDE: 0x0000_FFF8,
     FRAME_SIZE: 0x1FFF_1FFF,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -218,6 +218,16 @@
     assert (flat == 77).all()
 
 
+# REGISTERS
+def test_register_masks():
+    registers = model.RegisterFile()
+    assert registers.values[model.IRQ_ENABLE] == 0
+    registers.write(model.IRQ_ENABLE, 0xFFFF_FFFF)
+    assert registers.values[model.IRQ_ENABLE] == 0xB8
+    registers.write(model.IRQ_ENABLE, 0x0000_0080)
+    assert registers.values[model.IRQ_ENABLE] == 0x80
+
+
 def main():
     tests = [(name, function) for name, function in globals().items()
              if name.startswith("test_") and callable(function)]
