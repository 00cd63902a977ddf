--- a/design.json	2026-12-21 23:04:25.763428129 +0000
+++ b/design.json	2026-12-21 23:04:25.766423633 +0000
@@ -67,7 +67,7 @@
       "+test=busy_bank",
       "+test=registers",
       "+test=shift",
-      "+test=capture_length"
+      "+test=capture_length,adapt_hold,hold_resets"
     ]
   },
   "spec": "doc/plan.rst",
