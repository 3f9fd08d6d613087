diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -96,18 +96,22 @@
 0x020      BIST_CTRL       WO      -          bit 0 start; reads as zero
 0x024      BIST_STATUS     RO      0          bit 0 running, bit 1 done, bit 2 fail (any memory),
                                               bits 19:4 bank fail, bit 4 + 4s + i for bank i of
-                                              slice s, bits 23:20 buffer macro fail
+                                              slice s, bits 23:20 buffer macro fail, bits 27:24
+                                              slice_timeout, bit 24 + s for slice s
 =========  ==============  ======  =========  =================================================
 
 STATUS.busy is 1 while the queue holds an operation or either pipe is active.
 STATUS.queue_empty is 1 while the queue is empty. ERR_OP is captured only while
-STATUS.illegal is 0, and keeps its value when the bit is cleared. BIST_STATUS.done
-and fail stay until the next start or a core reset.
+STATUS.illegal is 0, and keeps its value when the bit is cleared. BIST_STATUS.done,
+fail and slice_timeout stay until the next start or a core reset.
 
 A slice that has not reported its BIST done 16,384 core cycles after the BIST
 engines start is failed on all four banks. Its four bits of BIST_STATUS 19:4 are
-set, and with them BIST_STATUS.fail. The other slices keep the bank results that
-they reported. BIST_STATUS.running stays 1 until then, and done rises 16,385
+set, and with them BIST_STATUS.fail and the slice's bit of slice_timeout
+(bit 24 + s for slice s). The other slices keep the bank results that they
+reported, and their slice_timeout bits stay 0 even where their banks failed, so
+software can tell a silent slice from one whose four banks failed the march.
+BIST_STATUS.running stays 1 until then, and done rises 16,385
 core cycles after the engines start. The engines start at most 8 core cycles
 after the start has reached the core when no operation is in flight, so done
 rises between 16,385 and 16,400 core cycles after that (about 16.7 us). A
