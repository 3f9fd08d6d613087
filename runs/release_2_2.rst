release_2_2
===========

Release 2.2 is commit b938b96 (tag ``v2.2``): the register port's held
request in the RTL of both grades' tops, laid out again with release 2.1's
flow and the clock slew stage (``vdsp_csr_request``), the slices as in
release 2.1, with the testbench and both grades' limits as locked.

From a fresh clone of b938b96, with ``build/`` a link to an empty folder and
4 threads a tool, ``make signoff`` started at 21:40 UTC on 2026-12-27, beside
the working tree's own runs and CI for its first hour. By 23:38 it had
finished the base grade and begun the faster one; it was still running when
this record was written, so its end, the faster grade's rebuild and its exit
status are not recorded here, and ``signoff run --release`` was not run on
this release (a release allows no open item, and the tops' control-logic
mutants are open as in release 2.1).

Base grade in the clone:

.. code-block:: text

   SIGNOFF PASS vdsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdsp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

In the clone ``lock`` is not applicable, since no lock lies beside it; the
working tree's whole runs passed it. The top's ``record`` check compared the
clone's figures with those that the working tree's runs wrote to
``signoff.csv`` and passed. The base grade's project checks that follow the
sign-off in ``make signoff`` (target, scan shift, four-state reset, BIST
time-out, spares, flat timing, clock tree, gating and Vt shares, power
ratios, hand-off views and their comparison) passed in the clone as well.

Every file that the clone built in ``vdsp_slice``, ``vdsp_top``,
``handoff/vdsp_slice`` and ``handoff/vdsp_top`` (108 files, logs and stamps
left out) equals the working build's byte for byte; the working build has
four more, the layout pictures of ``make picture-top``, which ``make
signoff`` does not draw. The main ones (first 12 digits of SHA-256, equal in
both builds):

========================================  ==============
file                                      SHA-256
========================================  ==============
vdsp_slice/6_final.gds                    903349b08579
vdsp_top/6_final.def                      3c22b5597866
vdsp_top/6_final.v                        3d38eef8b71a
vdsp_top/6_final.gds                      e1a4fa167961
vdsp_top/views/vdsp_top_ss.lib            c7a547fff403
vdsp_top/views/vdsp_top_ff.lib            3c5e19ca05ac
vdsp_top/views/vdsp_top.lef               553d7cf34064
========================================  ==============

The slice's GDS equals release 2.1's (``release_2_1``).
