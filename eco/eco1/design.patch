diff --git a/design.json b/design.json
index bb9d4cf..cd5c83f 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,12 @@
       "tests/cases/workload_expected.hex",
       "tests/cases/arith_combine.hex",
       "tests/cases/arith_gain.hex",
-      "tests/cases/arith_error.hex"
+      "tests/cases/arith_error.hex",
+      "build/mottramite_evm_eco1/tests/cases/layers_setup.hex",
+      "build/mottramite_evm_eco1/tests/cases/layers_weights.hex",
+      "build/mottramite_evm_eco1/tests/cases/layers_obs.hex",
+      "build/mottramite_evm_eco1/tests/cases/layers_ref.hex",
+      "build/mottramite_evm_eco1/tests/cases/layers_expected.hex"
     ],
     "seconds": 40,
     "plusargs": [
@@ -79,7 +84,8 @@
       "+test=small",
       "+test=wide",
       "+test=core_reset +seed=1",
-      "+test=host_reset +seed=2"
+      "+test=host_reset +seed=2",
+      "+test=layers"
     ]
   },
   "spec": "doc/specification.rst",
