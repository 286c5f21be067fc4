.. ===========================================================================
.. views_models.rst : timing models of release 1.1
.. ===========================================================================

===========================
Timing models of release 1.1
===========================

1. Failing lines
================

The read-back of release 1.0 (run views_b, runs/views_readback.rst section
7) failed on three lines:

.. code-block:: text

   FAIL  func_ss: scan_ in setup flat 170.1, top 161.2
   FAIL  func_ss: worst setup flat 1.4, top -23.8
   FAIL  func_ff: scan_ in setup flat 290.4, top 284.6

The SS functional model stated a minimum period of 912.7 ps for clk, above
the 888.9 ps period, and the functional models read the scan inputs 8.9 ps
(SS) and 5.8 ps (FF) under the flat block. The models also stated an area
of 25,416.9 um², where the outline is 46,171.9 um².

2. Minimum period
=================

2.1 The path
------------

The session that writes the SS functional model reported its own flat setup
as -23.8 ps (views log func_ss of run views_b), against +1.4 ps in sta on the
same netlist, SPEF and constraints. Both timers were run on the release
layout with the model's constraints (scan_en held at 0) and the path from
``u_accumulator.g_multiplier[6].ring[0]`` to ``ring[125]`` was reported with
slews, loads and the delay calculation of each arc (run views_diag). Every
other cell agrees within 0.4 ps, among them three other MAJx2 cells, but three
MAJx2_ASAP7_75t_L cells take about 12 ps more each in the router's timer:

==========  ====  ==========================  ==================  ==================
Cell        Arc   Input slew, Ceff            Sign-off timer      Router's timer
==========  ====  ==========================  ==================  ==================
_174808_    A→Y   25.57 ps, 1.431 fF          35.93               47.24
_174810_    A→Y   18.41 ps (19.16), 1.717 fF  34.88               46.55
_174857_    A→Y   19.65 ps (20.39), 1.273 fF  33.79               47.41
==========  ====  ==========================  ==================  ==================

All three edges fall. The slews in brackets are the router timer's, which are
larger by the slew adder of the cell before. Delays include the 5% late
derate.

2.2 Against the Liberty tables
------------------------------

MAJx2_ASAP7_75t_L has three arcs from A to Y in the SS LVT library: one when
``B * !C``, one when ``!B * C`` and one without a condition, whose fall table
equals that of ``!B * C``. Interpolated by hand in the cell_fall tables
(slew 20 and 40 ps, load 1.44 and 2.88 fF), they give:

==========  ===============  ===============  ================
Cell        ``B * !C``       ``!B * C``       no condition
==========  ===============  ===============  ================
_174808_    34.216           33.676           33.676
_174810_    33.220           32.713           32.713
_174857_    32.185           31.653           31.653
==========  ===============  ===============  ================

Both timers take the worst arc, ``B * !C``, at the same slew and load: the
sign-off timer's table values are 34.216, 33.223 and 32.184 ps, the router
timer's 34.215, 33.398 and 32.372 ps (the last two at its larger slew). The
router's timer then adds a term that it names "inputs that switch together":
10.77, 10.93 and 12.78 ps of delay and 3.6 to 4.2 ps of slew. Times 1.05,
34.215 + 10.774 gives the 47.24 ps of _174808_.

The case value does not reach these cells. With scan_en held at 0, the
router's timer reports the logic value X on every pin of the three cells
and of _172306_ and _172308_ before them. In each of the three, A and another
input carry one signal: B of _174808_ and _174810_ is net1322, which also
reaches their A through _172308_, and C of _174857_ is _024686_, which
reaches its A through _172306_. The adder is
applied only under the case analysis: with scan_en free, or with the case
value put on scan_in[0] instead, the same timer applies none and reads
+3.0 ps. With the case analysis and its joint-input setting off it reads
+3.0 ps too, against sta's +3.05 ps on the same SPEF (views_diag).

2.3 Which timer is right
------------------------

The sign-off timer is. The library's arcs switch one input at a time and
hold no data for two inputs switching together, and the sign-off command
times by those tables. The adder also does not fit this path: at A of
_174808_ the late fall arrives at 951.4 ps, while B's window closes at
553.1 ps (early 467.5 ps), so B cannot switch with the late edge at A. The
flat block is therefore not in error, and nothing goes back to closure.

2.4 Fix
-------

The sessions that write the models now source a timer setting from tools/
that turns the joint-input term off, so the writer times by the tables
alone. On the release 1.0 layout (run views_j0, func_ss and func_ff only) the
SS functional model then met the clock with a minimum period slack of
+3.0 ps, and the m_feat_ input group moved from 16.1 to 18.9 ps, equal to the
flat block. The scan inputs stayed at 161.2 ps (SS) and 284.6 ps (FF), so
the second miss has another cause.

3. Scan inputs
==============

3.1 Cause
---------

The worst scan input path runs from scan_in[9] to the SI pin of
``u_match.g_lane[6].u_lane.finished[173]``. The port's net in the release
layout is 75 um long from the pin to its first cell, rebuffer11631, with
13.59 fF of wire and 1,312 Ω in one segment (the SPEF). The flat block
drives it with the specification's BUFx4_ASAP7_75t_L: 29.3 ps from the port's
input delay to the buffer's input, at a slew of 71.7 ps there. The model
lumps the wire into the pin's capacitance (14.10 fF) and characterizes the
inside from an ideal edge at the pin, so the top first drives the lumped
load (22.1 ps, 48.7 ps slew) and the model then adds the wire from an ideal
48.7 ps edge (17.1 ps, with 87.1 ps of slew at the buffer, whose delay
grows from 78.7 to 82.4 ps). The wire is counted twice, in part, and the
setup arc of scan_in[9] reads 8.9 ps short. The same arc's hold reads 8.0 ps
long, which is optimistic.

Every input with a long wire inside its pin shows it, in proportion to the
wire (run views_diag, SS, model against flat, per port):

==================  =============  ======================  ======================
Port                Pin cap (fF)   Setup, model − flat     Hold, model − flat
==================  =============  ======================  ======================
scan_in[9]          14.10          −8.91                   +7.96
scan_in[6]          16.04          −7.76                   +6.89
s_axil_araddr[9]    15.27          −4.86                   +3.99
s_pt_tlast          11.57          −4.22                   +3.95
rst_n               4.60           −0.30                   +0.29
==================  =============  ======================  ======================

In the release layout placement had pulled the port buffers towards their
loads: of the 200 connected data inputs, the first cell stood a median 13.5
um and up to 101 um from the pin (81 of them over 20 um), and five scan
inputs had none, their chain's first flop taking the port directly until hold
repair. The model writer has no option for a port's wire (its help lists
the scene, the corner and the names only), so the cause lies in the layout.

3.2 Fix
-------

The clock tree stage now starts by putting each input's first cell at its
pin (flow/cts_pre.tcl): 195 port buffers are moved to their pin's location
inside the core and legalized, the five inputs that have none get a
BUFx4_ASAP7_75t_L there, and each of the 200 port nets is then kept from
repair (dont-touch), so that later repair cannot put a new first cell
inside the pin (section 5). In a trial of the step on the placed database of
release 1.0, the farthest first cell stood 12.1 um from its pin after
legalization. The rest of the flow is unchanged.

4. Area
=======

The model writer gives the cell less than the outline as its area
(25,345.6 um² in run views_e). A script (flow/views/model_area.py) sets the
cell's area attribute in each of the four models to the LEF outline,
244.296 × 189.000 um = 46,171.944 um², and changes no other line. It fails
on a LEF without the macro or its SIZE, and on a model without the cell or
its area line (both seen).

5. Results
==========

Run views_d was ``make views`` and ``make views-readback`` at 8 threads on
the layout and scripts of commit e90a661, which moved the port buffers but
did not yet keep the port nets from repair. Every port group agreed within
3.1 ps and the SS functional model met the clock (+9.4 ps), but setup
repair after the tree had put new first cells 75 to 89 um inside scan_in[8],
scan_in[9] and scan_in[10], and scan_in[9] alone still read 6.0 ps off the
flat block per port. Commit 9fafbad keeps each input's port net from repair
once its first cell stands at the pin, and the farthest first cell of the
release layout stands 12.6 um from its pin (s_axil_wdata[19]).

Run views_e is ``make views-readback`` at 8 threads in the clean clone of
commit 9fafbad, after its ``make signoff`` (run full_e), on the release
layout. It passed in 14 minutes:

.. code-block:: text

   PASS  LEF pins: 339 pins with 604 shapes equal the final DEF's by name, direction, layer and rectangle; size 244.296 x 189.0 um
   PASS  GDS cells: every master of the netlist and the DEF is placed in the GDS as often as the DEF places it, and only fakeram_256x64, fakeram_256x128 have no layout
   sign-off setup at SS: flat 10.0 ps, sign-off 8.6 ps, within 3 ps
   sign-off hold at FF: flat 11.7 ps, sign-off 11.7 ps, within 3 ps
   PASS  slack: every port group of the top within 5 ps of the flat block in 4 runs, the flat block within 3 ps of sign-off

The following table gives the port groups of the functional mode at SS,
flat block against the test top, before (views_b, release 1.0) and after
(views_e, release 1.1).

==========  ===  =================  =================  =================  =================
Group       Dir  Setup, views_b     Setup, views_e     Hold, views_b      Hold, views_e
==========  ===  =================  =================  =================  =================
irq         out  675.1 / 674.8      669.6 / 669.3      144.6 / 144.4      151.0 / 151.0
lite_rst_n  in   279.0 / 276.5      254.0 / 253.8      154.4 / 156.7      145.3 / 145.4
m_feat_     in   18.9 / 16.1        21.8 / 21.8        90.7 / 90.5        89.5 / 89.3
m_feat_     out  152.7 / 152.6      154.0 / 153.7      147.0 / 146.8      144.0 / 143.8
rst_n       in   1.4 / 0.6          11.3 / 11.3        82.8 / 83.0        95.8 / 95.7
s_axil_     in   11.8 / 11.4        23.6 / 23.5        44.4 / 44.7        48.2 / 48.4
s_axil_     out  608.9 / 608.4      614.7 / 614.2      141.1 / 140.7      141.8 / 141.4
s_map_      in   222.2 / 222.3      219.7 / 219.7      65.2 / 65.3        63.3 / 63.2
s_map_      out  230.8 / 230.5      237.0 / 236.6      176.1 / 175.8      166.5 / 166.2
s_pt_       in   117.0 / 116.2      108.7 / 108.8      43.4 / 44.3        68.7 / 68.6
s_pt_       out  174.3 / 174.0      147.6 / 147.1      192.9 / 192.7      199.8 / 199.7
scan_       in   170.1 / 161.2      151.2 / 151.1      55.0 / 59.2        64.7 / 64.8
scan_       out  105.6 / 105.0      136.1 / 136.0      123.6 / 123.6      120.9 / 121.0
==========  ===  =================  =================  =================  =================

Each cell gives flat / top in ps. The following table gives the minimum
period and the groups that failed or came closest, at both corners.

====================================  ====================  ====================
Figure                                views_b               views_e
====================================  ====================  ====================
SS func, minimum period slack of clk  −23.8 ps (912.7 ps)   +10.0 ps
SS func, worst setup flat / top       +1.4 / −23.8 ps       +10.0 / +10.0 ps
FF func, minimum period slack of clk  +364.4 ps             +369.0 ps
SS func, scan inputs' setup           170.1 / 161.2 ps      151.2 / 151.1 ps
FF func, scan inputs' setup           290.4 / 284.6 ps      286.3 / 286.4 ps
FF func, scan inputs' hold            19.0 / 20.8 ps        23.4 / 23.2 ps
largest of 104 differences, 4 runs    8.9 ps                0.6 ps (s_pt_ out, shift)
====================================  ====================  ====================

The shift mode agrees in the same way. The models state an area of 46,171.944 um² (25,345.6 um² as written).

6. Not checked
==============

- Why the router's timer applies the joint-input term only under case
  analysis was not found; it was seen on this path and these settings
  only.
- The per-port comparison of section 3.1 was run at SS in the functional
  mode only.
- The models keep the other limits of runs/views_readback.rst section 6:
  nominal RC in both SPEF views, no internal hold paths in the models, and a
  test top without wires.
