--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
    "+test=apb_reset_even",
    "+test=config_change",
    "+test=registers +core_period_ns=40",
-   "+test=noisy"
+   "+test=noisy,preamble,preamble_lengths"
   ]
  },
  "spec": "doc/specification.rst",
