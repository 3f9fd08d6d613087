diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -100,7 +100,14 @@
                                               slice_timeout, bit 24 + s for slice s
 =========  ==============  ======  =========  =================================================
 
-STATUS.busy is 1 while the queue holds an operation or either pipe is active.
+STATUS.busy is 1 while the queue holds an operation, either pipe is active or
+BIST_STATUS.running is 1. Running rises once the start has reached the core,
+while earlier operations may still drain, and falls one core cycle after
+BIST_STATUS.done rises, so a single read of BIST_STATUS can show both bits set.
+With the queue empty and both pipes idle, busy falls in the same cycle as
+running. Operations accepted during BIST start when it ends and hold busy at 1
+until they complete. Software that waits for busy to fall before it writes CTRL,
+gates slices or resets the core therefore never cuts a BIST short.
 STATUS.queue_empty is 1 while the queue is empty. ERR_OP is captured only while
 STATUS.illegal is 0, and keeps its value when the bit is cleared. BIST_STATUS.done,
 fail and slice_timeout stay until the next start or a core reset.
