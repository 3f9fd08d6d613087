vdsp_top_views
==============

``make views-top`` wrote the top's abstract and its three timing views from
the routed database of ``vdsp_top_route_b``, one corner in each session, and
``make handoff`` gathered the views of both levels (commit 6b7fe35). Each
session extracts the top's own nets, reads the slice's view of the same corner
and times the functional SDC without set_driving_cell and without the case
analysis on scan_en.

The corners stay apart in the models. The clock-to-output arc of
m_axis_tvalid, at the smallest clock slew and the three smallest loads, and the
hold requirement of op_valid at the smallest slews:

======  ==========================  ============================  ====================
corner  m_axis_tvalid rise (ps)     op_valid hold (ps)            mean clock arrival
======  ==========================  ============================  ====================
SS      707.7, 906.5, 1121.7        242.4                         371.3 ps
TT      509.3, 691.1, 888.4         187.3                         276.7 ps
FF      395.4, 568.5, 756.2         155.4                         222.4 ps
======  ==========================  ============================  ====================

The hold requirements at the inputs follow from the insertion delay of the
top's clock tree, which the model keeps behind the clk pin.

The tool warned in each session that the model leaves out path exceptions with
-through or -to. The top's only such exceptions are the maximum delays between
clk and csr_clk, so the register port's crossing paths are tighter in the
model than in the layout. The SDC written for each mode and corner keeps them.
Neither the views nor the exported SDC were read back into a parent design
here.
