--- a/design.json
+++ b/design.json
@@ -69,13 +69,13 @@
       "+test=workload",
       "+test=sparse",
       "+test=stalls",
-      "+test=reset_core",
-      "+test=reset_bus",
+      "+test=reset_core,reset_both",
+      "+test=reset_bus,reset_bus_tiles",
       "+test=boundary",
       "+test=range",
       "+test=rounding",
-      "+test=ahb",
-      "+test=conflict",
+      "+test=ahb,reset_bus_copy",
+      "+test=conflict,reset_bus_fill",
       "+test=base_latch",
       "+test=psum_cases"
     ]
--- a/design_1ghz.json
+++ b/design_1ghz.json
@@ -69,13 +69,13 @@
       "+test=workload",
       "+test=sparse",
       "+test=stalls",
-      "+test=reset_core",
-      "+test=reset_bus",
+      "+test=reset_core,reset_both",
+      "+test=reset_bus,reset_bus_tiles",
       "+test=boundary",
       "+test=range",
       "+test=rounding",
-      "+test=ahb",
-      "+test=conflict",
+      "+test=ahb,reset_bus_copy",
+      "+test=conflict,reset_bus_fill",
       "+test=base_latch",
       "+test=psum_cases"
     ]
--- a/design_f6p6.json
+++ b/design_f6p6.json
@@ -69,13 +69,13 @@
       "+test=workload",
       "+test=sparse",
       "+test=stalls",
-      "+test=reset_core",
-      "+test=reset_bus",
+      "+test=reset_core,reset_both",
+      "+test=reset_bus,reset_bus_tiles",
       "+test=boundary",
       "+test=range",
       "+test=rounding",
-      "+test=ahb",
-      "+test=conflict",
+      "+test=ahb,reset_bus_copy",
+      "+test=conflict,reset_bus_fill",
       "+test=base_latch",
       "+test=psum_cases"
     ]
