.. ===========================================================================
.. interface.rst : Yangqin-LOM ports and registers
.. ===========================================================================

=====================================
Yangqin-LOM interface specification
=====================================

1. Ports
========

The block has the following ports. Budgets count from the mean clock arrival
at the block's registers. Every input is driven by a BUFx4_ASAP7_75t_L cell and
every output carries 10 fF.

==================  ===  =====  =========  =====================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  =====================================
clk                 in   1      .          core clock, 1.125 GHz
lite_clk            in   1      .          AXI4-Lite clock, clk divided by two
rst_n               in   1      clk        core reset, active low, synchronous
lite_rst_n          in   1      lite_clk   register reset, active low, synchronous
s_pt_tvalid         in   1      clk        point stream, 360 ps
s_pt_tready         out  1      clk
s_pt_tdata          in   64     clk        x 15:0, y 31:16, z 47:32, range 63:48
s_pt_tlast          in   1      clk        last point of a scan line
s_map_tvalid        in   1      clk        map fill stream, 400 ps
s_map_tready        out  1      clk
s_map_tdata         in   64     clk        feature word format
s_map_tlast         in   1      clk        last map point
m_feat_tvalid       out  1      clk        feature stream, 445 ps
m_feat_tready       in   1      clk
m_feat_tdata        out  64     clk        feature word format
m_feat_tlast        out  1      clk        last feature of the sweep
s_axil_awvalid      in   1      lite_clk   AXI4-Lite, 890 ps
s_axil_awready      out  1      lite_clk
s_axil_awaddr       in   12     lite_clk
s_axil_wvalid       in   1      lite_clk
s_axil_wready       out  1      lite_clk
s_axil_wdata        in   32     lite_clk
s_axil_wstrb        in   4      lite_clk   byte enables
s_axil_bvalid       out  1      lite_clk
s_axil_bready       in   1      lite_clk
s_axil_bresp        out  2      lite_clk   always OKAY
s_axil_arvalid      in   1      lite_clk
s_axil_arready      out  1      lite_clk
s_axil_araddr       in   12     lite_clk
s_axil_rvalid       out  1      lite_clk
s_axil_rready       in   1      lite_clk
s_axil_rdata        out  32     lite_clk
s_axil_rresp        out  2      lite_clk   always OKAY
irq                 out  1      lite_clk   level, from a lite_clk register
scan_en             in   1      .          scan enable, 0 in functional mode
scan_in             in   12     .          scan chain inputs
scan_out            out  12     .          scan chain outputs, tied low in RTL
==================  ===  =====  =========  =====================================

The feature word and the map word share one format: x in bits 15:0, y in
31:16 and z in 47:32 (16-bit two's complement at 1 cm), the type in bit 63 (1
for an edge) and the clipped curvature in bits 62:48.

2. Streams
==========

The three streams are AXI4-Stream without TKEEP, TSTRB, TID or TDEST. A
transfer takes place at a rising clk edge where TVALID and TREADY are both
high.

- s_pt_tready is high while selection is active, the sweep's last line has not
  ended and the stall is low. It is low in every other cycle.
- s_map_tready is high from the cycle after MAP_START is taken until the word
  with TLAST has been accepted.
- s_pt_tready and s_map_tready come from registers, so a transfer can still
  be taken at the first clk edge that samples rst_n low. Its word is
  discarded by the reset.
- m_feat_tvalid is high while the output buffer holds a feature that is not
  held back (section 4.4 of the datasheet). m_feat_tdata and m_feat_tlast are
  stable while TVALID is high and TREADY low.

3. AXI4-Lite
============

The register block is clocked by lite_clk and reset by lite_rst_n. Addresses
are byte addresses, and bits 1:0 are ignored.

- The write address and write data channels are independent. A write is
  performed when both have been accepted, in either order or in the same cycle.
  One write and one read can be in progress. awready and wready are high when
  the channel's holding register is empty.
- WSTRB selects the bytes written in read-write registers. CTRL and IRQ_STATUS
  act on the bits of the bytes selected.
- A read returns the register's value at the lite_clk edge where ARVALID and
  ARREADY are both high. A read and a write to the same address in the same
  cycle return the old value, and the write then takes effect.
- Reads of unmapped addresses return 0, and writes to them or to read-only
  registers are ignored. BRESP and RRESP are always OKAY.
- While lite_rst_n is low, or while the core is in reset, awready, wready and
  arready are low and no transfer is accepted. The readies are registers, so
  a transfer can still be accepted at the first lite_clk edge that samples
  the reset low. After a core reset, awready, wready and arready rise at the
  first lite_clk edge that samples rst_n high, and that edge accepts no
  transfer, even when rst_n first read high at the clk edge before it. The
  1.2 GHz grade also waits for its reset copy (section 7).
- A transfer in flight when the core reset begins completes normally, and so
  does a transfer accepted at the reset's first lite_clk edge. A start (a
  CTRL write with WSTRB[0] and a start bit) reaches the core one clk cycle
  after the lite cycle in which its write is performed, and the core refuses
  it with ERROR if rst_n is low at that clk edge. A start whose AW and W are
  accepted at lite_clk edge L with no write response still owed reaches the
  core at clk edge L+3, counting clk edges from L. With rst_n low from clk
  edge L+1 it therefore runs if rst_n is high again at L+3 and is refused
  with ERROR otherwise. A start whose AW or W is accepted at the first
  lite_clk edge that samples rst_n low never reaches the core. It is refused
  with ERROR in the lite cycle in which its write is performed, so before
  its write response can be accepted. Releases 1.1 to 1.5 pass such a start
  to the core (section 8). Every start that meets a core reset runs or is
  refused with ERROR, and none is lost.
- lite_rst_n is the AXI4-Lite interface's reset. A transfer accepted at its
  first lite_clk edge is discarded, a response still owed is not given, and
  the master must be reset with it.

4. Registers
============

The following table lists the registers. Reset values apply at lite_rst_n.

=======  ================  ====  ==========  ===========================================
Offset   Name              Type  Reset       Bits
=======  ================  ====  ==========  ===========================================
0x000    ID                RO    0x4C4F4D01  block identifier
0x004    CTRL              WO    .           0 SEL_START, 1 MAP_START, 2 MATCH_START,
                                             reads 0
0x008    STATUS            RO    .           0 SEL_BUSY, 1 MAP_BUSY, 2 MATCH_BUSY,
                                             8 CORE_RESET
0x00C    IRQ_STATUS        W1C   0           0 SEL_DONE, 1 MAP_DONE, 2 MATCH_DONE,
                                             3 ERROR
0x010    IRQ_ENABLE        RW    0           3:0, one bit for each IRQ_STATUS bit
0x014    VOXEL_SHIFT       RW    6           3:0, values below 2 or above 10 read as
                                             2 or 10
0x018    LINES_PER_SWEEP   RW    16          7:0, 0 reads as 1
0x01C    LINE_CAP          RW    64          10:0, at most 1,024, a value above 1,024
                                             reads as written and acts as 1,024
0x020    MIN_GAP           RW    2           3:0
0x024    EDGE_THR          RW    256         15:0
0x028    PLANE_THR         RW    26          15:0
0x02C    MAX_DIST2         RW    16384       23:0, in cm squared
0x040    POSE_R0 .. R8     RW    identity    15:0 each, Q2.14, row major, 4 bytes
                                             apart (R0, R4, R8 reset to 16384)
0x064    POSE_T0 .. T2     RW    0           15:0 each, cm, 4 bytes apart
0x080    FEAT_COUNT        RO    .           10:0, features of the sweep, counted from
                                             0 at SEL_START
0x084    MAP_COUNT         RO    .           11:0, map points stored
0x088    MAP_DROPPED       RO    .           15:0, map points dropped, saturating
0x08C    USED              RO    .           10:0, features fitted in the last pass
0x090    SKIPPED           RO    .           10:0, features skipped in the last pass
0x094    PASS_CYCLES       RO    .           31:0, clk cycles of the last pass
0x098    STALL_CYCLES      RO    .           31:0, clk cycles of the last pass in
                                             which a lane stalled (release 1.2)
0x100    JTJ[0..20]        RO    .           low word at 0x100 + 8k, high at +4
0x1A8    JTR[0..5]         RO    .           low word at 0x1A8 + 8k, high at +4
=======  ================  ====  ==========  ===========================================

Signed register fields read sign-extended to 32 bits. The high word of a
48-bit sum holds bits 47:32 sign-extended. Reading a low word latches bits
47:32 of the same sum, and the next read, if it is of that sum's high word,
returns the latched bits. Any other read returns the live bits.

The core registers behind STATUS, FEAT_COUNT, MAP_COUNT, MAP_DROPPED, USED,
SKIPPED, PASS_CYCLES, STALL_CYCLES and the sums are cleared by rst_n, not by
lite_rst_n.
CORE_RESET is 1 while the core is in reset, from a clk register. A read
accepted at the first lite_clk edge that samples rst_n low returns it as 1
when rst_n first read low at the clk edge before, and so does a read
accepted at the lite_clk edge that follows a core reset of one clk edge
between two lite_clk edges. Every other read returns it as 0, because
arready is low for the rest of the core reset. The host sees a core reset
during a busy phase as ERROR in IRQ_STATUS. A core reset while no phase is
busy sets no bit. A core reset that ends while lite_rst_n is low leaves no
ERROR, because lite_rst_n clears IRQ_STATUS.

STALL_CYCLES counts the clk cycles of a match pass in which the stall source
of a lane is high. It is cleared when MATCH_START is taken and counts only in
cycles that PASS_CYCLES counts, so it never exceeds PASS_CYCLES. It holds its
value after the pass ends until the next MATCH_START is taken, and a read
during a pass returns the live count. A refused MATCH_START leaves it
unchanged. Stalls of the feature output buffer, which come only from
selection, are never counted. A pass cancelled by lite_rst_n keeps the count
it had reached, and rst_n clears it. Its exact value for a pass is given in
the datasheet (Yangqin-LOM lidar odometry engine datasheet, section 6.5).
Release 1.1 has no STALL_CYCLES and reads 0x098 as an unmapped address (0).

IRQ_STATUS bits are set by the core's events and cleared by writing 1. A
completion sets the bit of its phase; a refused start or a core reset during a
busy phase sets ERROR. irq is high while ``IRQ_STATUS & IRQ_ENABLE`` is not
zero, from a lite_clk register, one lite cycle after the cause.

A read accepted after the write response of a start sees its phase busy in
STATUS, or the phase's done bit or ERROR in IRQ_STATUS. The one exception is
a read accepted at the first lite_clk edge after the clk edge at which the
phase ends, which sees the phase idle and its done bit or ERROR not yet set.
A read accepted after a STATUS read that shows the phase idle sees its done
bit or ERROR.

5. Requests that meet
=====================

The following table states the outcome wherever two requests can meet on one
register or resource.

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
configuration or pose write during a phase     taken by the register at once; the core uses it at
                                               the next start of a phase that copies it
CTRL with several start bits                   taken in the order SEL, MAP, MATCH; MATCH_START is
                                               then refused because the others are busy
start while a conflicting phase runs           refused, ERROR set
IRQ_STATUS write-1 and an event on one bit     the event wins, the bit stays set
in the same lite cycle
two-word read of a 48-bit sum                  consistent when the high word follows its low word
map fill during selection                      allowed, they use different memories
map fill or selection during a match pass      the start is refused
read of a sum during a pass                    no defined value; every sum is whole from
                                               MATCH_DONE
read of STALL_CYCLES during a pass             returns the live count, which never exceeds the
                                               pass's final count
MATCH_START refused                            PASS_CYCLES and STALL_CYCLES keep the last pass's
                                               values
selection with the output buffer stalled       STALL_CYCLES keeps the last pass's value
after a pass
AW and W in the same cycle, or in either       one write, performed once both are accepted
order
AXI4-Lite transfer as a reset ends             accepted from the lite_clk edge after the
                                               readies rise (section 3)
=============================================  ======================================================

6. ECO 2, MAP_DROP interrupt
============================

ECO 2 is a metal revision of the compact derivative's base (release 1.4,
metal revision 0x02). It adds one interrupt, MAP_DROP, which tells the host
that a map fill has dropped points, so that the driver can raise
VOXEL_SHIFT for the next sweep. Bits 7:0 of ID hold the metal revision.
Section 8 gives the fields that differ between the revisions.

The following table gives the registers that ECO 2 changes, as they read in
release 1.4. Reset values apply at lite_rst_n.

=======  ================  ====  ==========  ===========================================
Offset   Name              Type  Reset       Bits
=======  ================  ====  ==========  ===========================================
0x000    ID                RO    0x4C4F4D02  block identifier, 7:0 the metal revision
0x00C    IRQ_STATUS        W1C   0           0 SEL_DONE, 1 MAP_DONE, 2 MATCH_DONE,
                                             3 ERROR, 4 MAP_DROP
0x010    IRQ_ENABLE        RW    0           4:0, one bit for each IRQ_STATUS bit
=======  ================  ====  ==========  ===========================================

MAP_DROP is set by the map-done event itself, in the lite cycle in which
that event sets MAP_DONE, when the fill that ends has dropped at least one
point (MAP_DROPPED not zero). It is set whatever IRQ_STATUS already holds,
so a fill that ends while MAP_DONE is still set from an earlier fill sets it
again. Nothing else sets it, and a fill that drops no point leaves it as it
is. A fill whose only dropped point is its last word sets it, because the
drop is recorded no later than the done event. A fill that ends while
lite_rst_n is asserted raises MAP_DONE after the reset, as the datasheet
states (Yangqin-LOM lidar odometry engine datasheet, section 8.2), and
MAP_DROP with it.

Bit 4 is cleared by writing 1 with WSTRB[0] set, as bits 3:0 are. A write of
1 to bit 4 in the lite cycle in which the event sets it leaves the bit set,
as for the other bits. irq is high while ``IRQ_STATUS & IRQ_ENABLE`` is not
zero over bits 4:0, from the same lite_clk register as before. lite_rst_n
clears both new bits. A core reset clears MAP_DROPPED and leaves IRQ_STATUS
as it is, MAP_DROP included.

Note that a core reset whose first low clk edge falls between the map-done
event leaving the core and the lite_clk edge that takes it into IRQ_STATUS
clears the record of the drops first. The window is one clk cycle and opens
only when the event leaves the core at a lite_clk edge. MAP_DONE is then set
without MAP_DROP, and MAP_DROPPED reads 0 because the reset has cleared it.

7. The 1.2 GHz grade
====================

The 1.2 GHz grade (release 1.5, configuration yangqin_lom_fast) has the
registers, streams and outcomes of release 1.4 with ECO 3, that is of
release 1.6 (ID 0x4C4F4D03, section 8), at clk 833.333 ps and lite_clk
1666.666 ps. Release 1.5 as signed off (run full_s) was built without ECO 3
and has those of release 1.4 (ID 0x4C4F4D02). Port budgets are the
release's in absolute time (section 1). The grade differs from release 1.6
at the ports only at the entry into a core reset and at its end, as stated
below.

7.1 Core reset
--------------

The core reset is split in two. The registers that a port or IRQ_STATUS
shows in the first clk edge that samples rst_n low are reset by rst_n
itself, as in every earlier release. They are the following:

- s_pt_tready, s_map_tready, m_feat_tvalid and m_feat_tlast,
- the AXI4-Lite readies and the core-in-reset indication that holds them low,
- the map-done event, the phase-end events and the ERROR logic,
- the drop flag of ECO 2, MAP_DROPPED and MAP_COUNT.

Every other register of the core is reset by a registered copy of rst_n,
taken by one flip-flop beside the rst_n pin. These registers enter reset one
clk edge after the first edge that samples rst_n low, and leave it one clk
edge after the first edge that samples rst_n high. The datasheet lists both
groups.

In the clk cycle between those two last edges (the reset window), the port
registers are out of reset and the rest of the core is not. No ready rises
in the window: s_pt_tready and s_map_tready stay low, m_feat_tvalid stays
low, and the AXI4-Lite readies stay low while the core-in-reset indication
still covers the window. The AXI4-Lite readies rise at the first lite_clk
edge that samples both rst_n and the copy high, which is one lite cycle
later than in release 1.6 when rst_n first reads high at a lite_clk edge. A
ready rises only for a start that is taken after the whole core has left
reset. Every other behaviour at the ports, the clk edge at which the
map-done event leaves the core and ECO 2's reset window (section 6)
included, is that of release 1.6, but for the read at the entry into reset
stated below. An
assertion in the grade's RTL fails a simulation in which a stream ready,
m_feat_tvalid or an AXI4-Lite ready rises in the reset window.

A core reset of the grade must hold rst_n low for at least two lite_clk
cycles, so that a lite_clk edge samples it and the whole core sees it. The
grade's testbench holds every core reset for eight clk edges or more, but
for the start refusal cases of its core reset run, which hold rst_n low for
one to four clk edges (Yangqin-LOM top-level testbench, section 5.1). A
reset of a single clk edge is outside this rule, and the grade then differs
from release 1.6 at the ports: a STALL_CYCLES read taken at the edge that
ends such a reset returns the count from before the reset, where release
1.6 returns 0, because the copy has not yet cleared the counter.

A read that the register block accepts at the lite_clk edge one clk cycle
after the first edge that samples rst_n low returns the value that
PASS_CYCLES, STALL_CYCLES, FEAT_COUNT, USED, SKIPPED and the sums held
before the reset, where release 1.6 returns 0, because the copy clears
those registers one edge later. m_feat_tdata can take one more word at that
edge while m_feat_tvalid is low.

8. ECO 3, start refusal
=======================

ECO 3 is a metal revision of ECO 2's layout of the compact derivative
(release 1.6, metal revision 0x03). The 1.2 GHz grade holds it in its RTL
(section 7). It changes two things at the ports: a start accepted at the
first lite_clk edge of a core reset is refused however short the reset, and
ID reads 0x4C4F4D03.

The register block marks a write whose AW or W is accepted at a lite_clk
edge that samples rst_n low. When the marked write is performed, a CTRL
write with WSTRB[0] and a start bit starts no phase and sets ERROR
(IRQ_STATUS bit 3) in the lite cycle in which the write is performed, so
before its write response can be accepted. A marked write to any other
register, and a marked CTRL write with no start bit, is performed normally.
The mark is cleared when the write is performed, and by lite_rst_n. A write
whose AW and W are both accepted before that edge is not marked, and its
start reaches the core as section 3 states.

Releases 1.1 to 1.5 carry a fault that ECO 3 removes. They mark no write,
so a start accepted at the first lite_clk edge E that samples rst_n low
reaches the core as any other start: at clk edge E+3 when its AW and W are
both accepted by E and no write response is still owed, and later
otherwise. It runs when rst_n is high again at that clk edge. With no write
response owed, a start accepted at E therefore runs after a core reset whose
rst_n reads high again at clk edge E+3, and sets no ERROR.

The following table gives the fields and outcomes that differ between the
revisions. The 1.2 GHz grade with ECO 3 reads as release 1.6. Every other
register is as in section 4 in each of them.

================  ===================  ===================  ===================  ===================
Field             Release 1.1          Releases 1.2, 1.3    Releases 1.4, 1.5    Release 1.6 (ECO 3)
================  ===================  ===================  ===================  ===================
ID                0x4C4F4D01           0x4C4F4D01           0x4C4F4D02           0x4C4F4D03
IRQ_STATUS bit 4  reads 0              reads 0              MAP_DROP             MAP_DROP
IRQ_ENABLE bit 4  reads 0, not stored  reads 0, not stored  enables MAP_DROP     enables MAP_DROP
STALL_CYCLES      0x098 reads 0        at 0x098             at 0x098             at 0x098
start accepted    runs if rst_n is     as release 1.1       as release 1.1       refused with ERROR
at a core         high when it
reset's first     reaches the core
lite_clk edge
================  ===================  ===================  ===================  ===================
