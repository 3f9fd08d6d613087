signoff_clean
=============

``make signoff`` ran on a fresh clone with its own, empty build folder and
4 threads a tool. The first run built the slice to GDS and signed it off, and
stopped at the top's clock tree stage on a missing make dependency (the
slice's FF view, fixed in 8b13785). The second run, from there, built the top
to GDS and ran both sign-off runs and the own checks, and stopped at the power
check, whose activity dumps were not yet a prerequisite (fixed in abcc5db).
The third run, at abcc5db, went from the second's layouts through both
whole sign-off runs, every own check and the hand-off views in 38 minutes,
and ended without error.

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN vdsp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   trace: 80 of 80 chains whole, 17012 of 17012 scan flops, lengths 36 to 245
   xprop_netlist: xprop: 0 X samples, 0 failed
   flat timing func ss: setup WNS 16.3 ps TNS 0.0 ps, hold WNS 29.4 ps TNS 0.0 ps (clocks propagated)
   flat timing shift ff: hold WNS 9.9 ps TNS 0.0 ps (clocks propagated)
   clock tree func ss clk: 16978 registers 376.0 to 429.6 ps, skew 53.6 ps
   ratio one_slice/workload: standard cells 0.270 (at most 0.40), with SRAMs 0.298 (estimate)
   PASS power ratios

The rebuilt files equal those of the working build byte for byte, so the
figures in the README rebuild from the committed files. The GDS of the top is
the one exception, since the stream records its time of writing.

=====================================  ==============  ==============
file (first 12 digits of SHA-256)      working build   clean clone
=====================================  ==============  ==============
vdsp_slice/1_synth.v                   6746d7adcac0    6746d7adcac0
vdsp_slice/6_final.def                 a4b9a5b3d06f    a4b9a5b3d06f
vdsp_slice/6_final.gds                 67d323ae7a3a    67d323ae7a3a
vdsp_top/1_synth.v                     f4d8afcc2ddc    f4d8afcc2ddc
vdsp_top/6_final.def                   f9a78e7caf63    f9a78e7caf63
vdsp_top/6_final.v                     457ef910aa54    457ef910aa54
vdsp_top/views/vdsp_top_ff.lib         8e07b634d050    8e07b634d050
handoff/vdsp_top/vdsp_top.func_ss.sdc  c3b8d2fca527    c3b8d2fca527
power/workload.vcd                     f467d23bfc98    f467d23bfc98
=====================================  ==============  ==============
