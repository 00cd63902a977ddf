--- a/design.json	2026-12-20 21:27:03.712314538 +0000
+++ b/design.json	2026-12-20 21:40:43.527825350 +0000
@@ -66,7 +66,8 @@
       "+test=readback",
       "+test=busy_bank",
       "+test=registers",
-      "+test=shift"
+      "+test=shift",
+      "+test=capture_length"
     ]
   },
   "spec": "doc/plan.rst",
