diff -ru a/model/ctb_model.py b/model/ctb_model.py
--- a/model/ctb_model.py
+++ b/model/ctb_model.py
@@ -40,7 +40,7 @@
 # ---------------------------------------------------------------------------
 REG_ID           = 0x000
 REG_CONFIG       = 0x004
-ID_VALUE         = 0x43544201
+ID_VALUE         = 0x43544202
 CONFIG_VALUE     = LANES_PER_SENSOR
 
 STREAM_BASE      = 0x100
