=============================
JAMBU-TXSEG integration notes
=============================

1 Block
=======

JAMBU-TXSEG is one flat hard block, ``txseg``, built in ASAP7 for a core
clock of 1.125 GHz. The NIC carries four, one per fabric port. The block
holds nine SRAM macros and three asynchronous clocks. Its own routing and
supply use M1 to M7, and M8 and M9 are left free over the whole outline for
the chip. The current layout is release 1.2, run signoff-32, a clean build
of commit 98ed890. It passes sign-off and all ten of the project's own
checks, and its open items are listed in section 11. Release 1.1 was run
signoff-27, and release 1.0 run signoff-05.

The outline below was fixed at RTL freeze and is derived in the plan,
section 7.1.

=========================  =====================================================
Figure                     Value
=========================  =====================================================
Die                        144.288 x 229.500 um (33,114.1 um2)
Core                       142.128 x 227.340 um, 1.08 um inside the die
Height to width            1.591
Starting utilization       52.12% in run signoff-32, which passes the project's
                           cells-and-outline check (52%, 0.5 points either way)
Routing and supply layers  M1 to M7
Free for the chip          M8 and M9 over the whole outline
=========================  =====================================================

Figures marked as estimates rest on the SRAMs' abstract, typical-only views.
Run signoff-32 was built at this outline, and sign-off ran on its final
layout after the eco_vt stage. That stage found no path with less than 5 ps
of setup slack at SS, so it swapped no cell to an SLVT twin. The figures
below are those of that final layout unless they name another run.

2 Pins
======

Pins are placed by interface, each group facing the logic that it serves.
Every pin touches the die edge. Pins on the west and east edges are
0.120 x 0.032 um, and pins on the north and south edges 0.032 x 0.120 um. The
table gives each group with its edge, layer and span along the edge, in um
from the die's lower-left corner (y on the west and east edges, x on the
north and south edges).

=====  ===============================================  ====  =====  ===================
Edge   Ports                                            Pins  Layer  Span (um)
=====  ===============================================  ====  =====  ===================
West   rdreq_valid, rdreq_ready, rdreq_data[63:0]       66    M4     8.220 to 27.180
West   rdrsp_valid, rdrsp_tag[5:0], rdrsp_last          8     M4     27.468 to 29.532
West   rdrsp_data[127:0]                                128   M6     69.968 to 88.272
West   rdrsp_data[383:256]                              128   M6     88.400 to 106.704
West   rdrsp_data[255:128]                              128   M6     154.256 to 172.496
West   rdrsp_data[511:384]                              128   M6     172.688 to 190.928
North  desc_data[127:0], desc_ready, desc_valid         130   M5     46.908 to 71.868
North  clk_core                                         1     M5     75.900
North  rst_core_n                                       1     M5     77.868
North  hclk, hresetn and the AHB-Lite slave             96    M5     80.988 to 99.420
North  ack_data, ack_ready, ack_valid, cpl_data,        100   M5     124.092 to 143.292
       cpl_ready, cpl_valid
East   lane 0: tx_data0[63:0], tx_valid[0], tx_fclk[0]  66    M4     18.972 to 49.212
East   lane 1: tx_data1[63:0], tx_valid[1], tx_fclk[1]  66    M4     53.532 to 83.772
East   slot_sync, tx_clk, tx_rst_n                      3     M4     84.444 to 86.460
East   lane 2: tx_data2[63:0], tx_valid[2], tx_fclk[2]  66    M4     88.092 to 118.332
East   lane 3: tx_data3[63:0], tx_valid[3], tx_fclk[3]  66    M4     122.652 to 152.892
South  scan_in[i], scan_out[i], side by side            16    M5     9.468 to 134.844
South  scan_en, test_mode                               2     M5     71.628 to 72.636
=====  ===============================================  ====  =====  ===================

Each response bit lies level with the payload SRAM write-data pin that takes
it. Within a lane the pins run from bit 0 at the south end through bit 31,
then tx_fclk and tx_valid, then bits 32 to 63, so the forwarded clock sits in
the middle of its data. slot_sync lies at 84.444, tx_clk at 85.452 and
tx_rst_n at 86.460. scan_in[i] lies near x = 9.47 + 17.77 i, with
scan_out[i] about 1 um east of it.

The offsets above were read from the final database of run signoff-32, and
every pin lies where it lay in runs signoff-31 and signoff-27. Pins do not
move after the floorplan.

3 Supply
========

3.1 Supply pins
---------------

The block's supply pins are its M7 straps. They run north-south over the
full height of the core, as listed below from the final database of run
signoff-32. The block contains no M8 or M9 shape and no supply ring.

=============  =====================================================
Figure         Value
=============  =====================================================
VDD pins       13 straps on M7, centres at x = 4.168 + 10.8 k um
VSS pins       13 straps on M7, centres at x = 3.080 + 10.8 k um
k              0 to 12
Strap width    0.544 um
Pair pitch     10.8 um
=============  =====================================================

3.2 Chip grid and IR drop
-------------------------

The chip joins the M7 pins from its own M8 and M9 grid. The block assumes an
M8 grid of one VDD and VSS pair every 20 um, running east-west across its M7
straps. Sign-off's static analysis feeds each rail over the whole length of
its 13 M7 pin shapes, which is more optimistic than such a grid
(section 11).

The specification allows a static drop of 3% per rail, and the drops of the
two levels add. The split below, from the plan (section 9.2), holds for each
rail.

======================================  ======  ========================================
Path                                    Share   Figure
======================================  ======  ========================================
Block, from its M7 pins to its cells    1.0%    0.72% VDD (5.07 mV), 0.80% VSS (5.57 mV)
Chip, from its bumps to the M7 pins     2.0%    not known to the block
Total                                   3.0%
======================================  ======  ========================================

The block's figures come from sign-off's static analysis of the final
layout of run signoff-32 at the typical corner (0.70 V), and are estimates.
Both rails lie within the block's 1.0% share. The SRAM power taken for the
analysis is listed in the plan, section 9.2. The same analysis gives
81.5 mW for the whole block at the typical corner (estimate, 12.7 mW of it
in the clock network), about 116 mA per rail.

The worst points of the two rails differ. On VDD it is a clock buffer of the
clk_core port registers, clkbuf_4_11__f_clk_core_port_regs (x = 83.0 um,
y = 196.3 um), and on VSS the hold buffer hold5666 near the north edge
(x = 70.4 um, y = 226.3 um).

4 Clocks
========

The three clocks are asynchronous to each other. The table gives each clock
with its source, its pin and the uncertainty that the block's timing assumes.
The jitter of each clock at its pin must fit within that uncertainty.

=========  ===========================  =========  ===========  =================  ================
Clock      Source                       Pin        Period (ps)  Setup uncertainty  Hold uncertainty
=========  ===========================  =========  ===========  =================  ================
clk_core   core PLL, 1.125 GHz          north, M5  888.889      26.667 ps (3%)     8 ps
hclk       fabric clock, 400 MHz        north, M5  2500.000     75.000 ps (3%)     8 ps
tx_clk     PHY, 830.08 MHz              east, M4   1204.703     36.141 ps (3%)     8 ps
tx_fclk    tx_clk divided by 2 in the   east, M4   2409.406     8 ps               8 ps
           block, one a lane, output
=========  ===========================  =========  ===========  =================  ================

The insertion delays below run from each clock pin to the register and SRAM
clock pins of its domain, as the late arrival that the project's clock-tree
script reads. The chip must account for them when it balances its own
interface registers against the block. They were read on the final layout of
run signoff-32 with its extracted parasitics, and rest on the SRAMs'
typical-only views, so they are estimates.

=========  =====  =====================  =====================
Clock      Sinks  SS min, mean, max      FF min, mean, max
=========  =====  =====================  =====================
clk_core   13396  234.6, 260.3, 295.7    157.7, 177.7, 212.6
tx_clk     986    130.2, 153.2, 174.5    84.8, 102.9, 121.0
hclk       98     67.0, 69.9, 72.2       43.6, 46.5, 48.8
=========  =====  =====================  =====================

All figures are in ps. The skew of each domain, from its earliest to its
latest sink, is 61.1 ps for clk_core, 44.3 ps for tx_clk and 5.2 ps for
hclk at SS, and 54.8 ps, 36.2 ps and 5.2 ps at FF. At both corners the
latest sink of clk_core is the clock pin of the tracker SRAM, and that of
tx_clk the read clock of the lane 3 staging SRAM. The Liberty models of
section 10 carry each clock's insertion as its minimum and maximum clock
tree path.

5 Port budgets
==============

Each port group's budget is the share of the clock period that is taken
outside the block. It is set as the maximum input or output delay, and every
minimum delay is 0. The delays count from the clock edge at the block's
registers, at the mean register clock arrival of the domain (the constraints
name the register nearest that mean as the reference pin at every corner).
With its own interface registers clocked at that arrival, the chip has the
delay below from its launching edge to the block's input pin, or from the
block's output pin to its capturing register, setup included.

=================================  ======  =========  =====  ==========
Ports                              Edge    Clock      Share  Delay (ps)
=================================  ======  =========  =====  ==========
rdreq_*, rdrsp_*                   west    clk_core   65%    577.8
desc_*                             north   clk_core   45%    400.0
ack_*, cpl_*                       north   clk_core   40%    355.6
AHB-Lite (hsel to hrdata)          north   hclk       50%    1250.0
slot_sync                          east    tx_clk     45%    542.1
scan_en, test_mode                 south   clk_core   50%    444.4
scan_in[5:0], scan_out[5:0]        south   clk_core   50%    444.4
scan_in[6], scan_out[6]            south   hclk       50%    1250.0
scan_in[7], scan_out[7]            south   tx_clk     50%    602.4
=================================  ======  =========  =====  ==========

The lane pins have no budget of this kind and are held to their window
(section 6). In the shift mode every port group above, and the lanes, has 50%
of the 5 ns period, 2500 ps. The block's timing assumes a BUFx4_ASAP7_75t_L
driving every input and a load of 5 fF on every output, so the chip must
buffer each output close to the pin. Reset pins carry no budget (section 7).

The mean register clock arrivals from which the delays count are listed
below, in ps. Sign-off read them with the functional constraints on the
final layout of run signoff-32 with its extracted parasitics. The
integration constraints of section 10 list the mean arrivals of the layout
that they are built from in their header. The figures rest on the SRAMs'
typical-only views, so they are estimates.

=========  ======  ======
Clock      SS      FF
=========  ======  ======
clk_core   240.1   164.0
hclk       64.7    43.2
tx_clk     140.4   94.5
=========  ======  ======

The west port registers hang on clock taps of their own, set so that they
clock close to the mean arrival of clk_core (the plan, section 8.1, gives
the structure). The request group holds the registers that rdreq_ready
reaches (the request's header, data and flags), and the response group
those behind rdrsp_*. The eight response control registers behind
rdrsp_valid, rdrsp_tag and rdrsp_last are placed with the request logic and
hang on the request tap, but the table counts them in the response group,
as the west-port check does. Each response input passes a delay cell (an
LVT HB4xp67) beside its register, which gives the path its hold at FF.

The tree stage sets each tap on placement's wire estimate. The ECO measures
every group again on the routed extraction before its repair, and where a
group lies more than 2 ps from its aim at either corner, it swaps the tap
and its delay-chain buffers between SLVT and LVT, which keeps their
footprint and wires. In run signoff-32 it swapped three cells
(west_response1_delay5, west_response2_delay4 and west_response3_tap). The
aims and the offsets measured on the final layout of that run are listed
below, in ps against the mean (negative is earlier). They are estimates, as
the mean is.

========  =========  ====  ==========  =====================  =====================
Group     Registers  Taps  Aim SS, FF  SS min, mean, max      FF min, mean, max
========  =========  ====  ==========  =====================  =====================
request   103        1     -2, -2      -6.8, -5.0, -3.4       -3.2, -1.7, -0.2
response  520        4     -5, -3      -9.2, -5.0, +0.5       -5.1, -1.5, +3.2
========  =========  ====  ==========  =====================  =====================

The project's west-port check allows each register 10 ps from its group's
aim and no hold buffer on a west input path. It passes on this layout at
both corners. Every register, the eight response control registers
included, lies within 6.2 ps of its aim, and no west input path takes a
hold buffer. Sign-off's setup, hold and port-register skew checks pass on
every one of these registers.

6 Lanes and the PHY
===================

Each lane leaves as 64 data pins, a valid pin and a forwarded clock. The data
and valid pins are launched by scan flops on tx_clk, and the forwarded clock
by a toggle flop of the same cell (SLVT SDFHx4) beside them, each through its
own SLVT BUFx6f at the pin. Data is double data rate and edge-aligned, so it
changes together with each rising and falling edge of the lane's tx_fclk, as
the PHY's receiver expects. tx_fclk is tx_clk divided by 2 (415.04 MHz in
operation, 10 ns in the shift mode) and is low while tx_rst_n holds the tx
domain in reset.

Each data and valid pin must switch within ±30 ps of its lane's tx_fclk edge
at the pins, at the slow and fast corners. Sign-off takes 8 ps of uncertainty
from each side, so the block's own paths must stay within ±22 ps. The
lane-to-lane skew of the four tx_fclk is at most 120 ps, which is the PHY's
deskew range. The table gives the offsets of every data and valid pin
against its tx_fclk at the pins, the least margin inside the window, the
lane-to-lane tx_fclk skew and the tx_fclk delay from the tx_clk pin.

======  ===================  ===========  ====================  ==================
Corner  Offsets (ps)         Margin (ps)  Lane-to-lane tx_fclk  tx_clk to tx_fclk
                                          skew (ps)             pins (ps)
======  ===================  ===========  ====================  ==================
SS      -14.0 to +12.4       +8.0         27.0                  192.9 to 236.3
FF      -9.5 to +8.6         +12.5        20.8                  122.7 to 154.4
======  ===================  ===========  ====================  ==================

These figures come from the project's pin-window script, which reads the
window as sign-off does (5% OCV, common clock path pessimism removed, the
8 ps kept apart), on the final layout of run signoff-32 with its extracted
parasitics. Sign-off's output setup and hold checks pass on the same
layout. Margin is 30 ps less the 8 ps less the worse offset. The margins of
the four lanes lie within 1.1 ps of each other at SS and 0.7 ps at FF. With
the pessimism of the shared tree removed, the largest skew lies between
lane 3's tx_fclk, the later, and lane 2's.

The PHY's deskew must absorb the block's lane-to-lane tx_fclk skew, 27.0 ps
at SS, and whatever difference the chip's routing adds between lanes, all
within its 120 ps. That leaves about 93 ps for the chip's routing from the
block to the PHY. Within a lane the chip must keep the 66 nets matched,
because any mismatch adds directly to the offsets above at the PHY.

slot_sync comes from the PHY in the tx_clk domain. The first word of a slot
is at the pins at most 4 tx_clk cycles after slot_sync at its pin. The
project's slot-latency simulation measured 3 cycles in every header on the
RTL and on the final netlist of run signoff-32, without delays and with its
SS and FF delays.

7 Resets
========

The three resets are asynchronous and active low. They may be asserted and
released in any order, and each is synchronized inside the block, so the
chip needs only a glitch-free level at each pin. Every clock that a reset
reaches must run for the whole of its minimum length. The lengths below are
derived in the interface specification, section 9.3, and the time to leave
reset in its section 9.4.

==========  ======================  ========================  =================================
Pin         Clocks it reaches       Minimum length            Domain out of reset after the
                                                              pin rises, at most
==========  ======================  ========================  =================================
rst_core_n  clk_core, tx_clk, hclk  5 hclk cycles, 12.5 ns    12 clk_core cycles
tx_rst_n    tx_clk, clk_core        7 tx_clk cycles, 8.43 ns  6 tx_clk cycles
hresetn     hclk, clk_core          5 hclk cycles, 12.5 ns    5 hclk cycles
==========  ======================  ========================  =================================

The following rules apply to the chip and the host.

- At power-up all three resets must be asserted together with every clock
  running. The host must then write the whole calendar and set
  CONTROL.ENABLE.
- At power-up tx_valid, tx_data, tx_fclk and hreadyout are undefined until
  their domain is in reset, within the minimum length above. The rst_core_n
  pin closes the four clk_core handshake ports (desc, ack, rdreq and cpl)
  directly, so no transfer passes on them from the first clk_core edge at
  power-up, or from one clk_core period after the pin falls later on.
- After every rst_core_n the host must set ENABLE again. The calendar keeps
  its contents through that reset.
- tx_rst_n must stay high for at least 2,880 tx_clk cycles between two
  assertions.
- The host must have returned every outstanding read before it releases
  rst_core_n, and must not reuse a message ID while an acknowledgment for it
  can still arrive, across rst_core_n too.

8 Host read bound
=================

The response port has no ready and returns no credit, so the block cannot
hold fill back. The host must keep to the joint bound of the interface
specification, section 7.1, whose figures are listed below.

============================================  ======================================
Figure                                        Value
============================================  ======================================
Latency, request to the last beat of a read   T = 431 ns (484.9 clk_core cycles)
Fill beats in any window of W cycles          B = 50
Window                                        W = 146 clk_core cycles
============================================  ======================================

Latency counts from the first cycle in which rdreq_valid is high with the
read. The bound assumes that rdreq_ready is high whenever rdreq_valid is, and
a host that holds rdreq_ready low must return its reads that much sooner.
Every read must return in full, and no beat may come for a tag with no read
outstanding. Beyond the bound, a frame whose reads have not all returned
29 clk_core cycles after the core sees the start of the slot three before its
own is dropped without a move. Its slot leaves empty and its messages
complete ABORTED, and the frames whose reads return within the bound keep
their slots. A frame is discarded after its move only when fill comes faster
than B in W or a tx reset voids it (interface specification, section 7.3).

9 Test
======

The block is full scan with eight chains, each within one clock domain, so
no chain needs a lockup latch. scan_en and test_mode are held low in
operation. In the shift mode both are high, every clock gate passes its
clock, each domain takes its reset straight from its pin, and all three
clocks run at 5 ns (200 MHz). The chains of run signoff-32 are listed below.

=====  ========  ======
Chain  Clock     Length
=====  ========  ======
0      clk_core  2231
1      clk_core  2231
2      clk_core  2231
3      clk_core  2231
4      clk_core  2231
5      clk_core  2232
6      hclk      98
7      tx_clk    982
=====  ========  ======

A full load takes 2,232 shift cycles, 11.16 us at 200 MHz. Note that the scan
flops have only an inverting output, so the data inverts at every stage of a
chain. The project's shift simulation passed through all eight chains on the
final netlist of run signoff-32 at 5 ns.

10 Hand-off views
=================

``make handoff`` builds the views below from the final database into
build/txseg/handoff and reads each back once. The read-back fails on a
missing or empty view or on any warning or error from a reader.

==================  ================================================  ==============================================
View                Produced by                                       Read back by
==================  ================================================  ==============================================
txseg.gds           streamed in the final stage with the kit's cells  KLayout: top cell txseg alone, its box equal
                                                                      to the abstract's size
txseg.lef           write_abstract_lef -bloat_occupied_layers         placed in a test top under an M8 and M9 grid
                                                                      of 20 um pitch, vias found onto both rails'
                                                                      M7 pins
txseg.v             write_verilog, without fill, decap and tap cells  linked in OpenSTA and timed with the SPEF
                                                                      and each SDC at SS and FF
txseg_physical.v    write_verilog with supplies, every cell           linked against the LEF, no supply pin open,
                                                                      the same number of function cells as
                                                                      txseg.v
txseg.spef          the final stage's extraction, kit's rules         every driver with a load annotated
txseg_SS.lib,       write_timing_model on the final database with     every port a pin, with setup, hold,
txseg_FF.lib        its SPEF and the functional constraints, one      clock-to-output and insertion arcs
                    corner a session
txseg_func.sdc,     the block's constraints read on the final         the timing read-back above, in each mode
txseg_shift.sdc     database at SS and FF, written by write_sdc
==================  ================================================  ==============================================

The views were built from the final database of run signoff-32, which is
144.288 x 229.500 um with 1,201 pins and 13 M7 shapes on each rail. It
holds 60,203 function cells, the nine SRAMs included, and 86,302 fill,
decap and tap cells. Every read-back passed, and the test top's grid
reaches each rail with 156 vias. Timed from the views, both modes have no
failing endpoint at SS and FF. The worst functional slacks are listed
below (estimates). Each equals sign-off's worst slack on that layout, and
the read-back does not name its worst paths.

======  ==========  =========
Corner  Setup (ps)  Hold (ps)
======  ==========  =========
SS      +9.6        +8.0
FF      +13.4       +6.3
======  ==========  =========

The views have the following limits.

- The abstract blocks every layer that the block uses, M1 to M7, over the
  whole outline. The M7 supply straps are pins inside that blockage.
- The GDS holds the SRAM cells empty, because the kit ships its SRAMs as
  abstracts only.
- The kit has one set of extraction rules, so one SPEF serves both corners.
- The Liberty models describe the functional mode only. scan_out and the
  constant outputs of the completion and request formats have no arc.
- write_timing_model adds the clock pin's driving cell to every arc, so the
  models are built with the driving cell left out. They hold no derate and
  no port delay.
- The models keep no tx_fclk clocks. Each tx_fclk pin has an arc from tx_clk,
  and the chip must declare the forwarded clocks on the block's pins, as the
  integration constraints do. The models also keep no common clock path
  between a data pin and its tx_fclk, so the lane window should be timed on
  the netlist and SPEF with the integration constraints, as the read-back
  does, rather than on the models.
- The integration constraints give every port delay as a fixed figure in ps
  on a reference register, chosen at both corners on the final layout.
- In the shift mode the kit's clock-gate view passes no rising edge with
  scan_en high. The shift constraints' mean arrival therefore leaves out the
  registers behind clock gates, and a timer that reads the kit's views leaves
  those registers untimed. Sign-off reads a view without that condition and
  times them.

11 Sign-off and open items
==========================

The final layout of run signoff-32 gave the results below. Slacks are
estimates.

=========================  =====================================================
Check                      Result
=========================  =====================================================
Sign-off                   SIGNOFF PASS, 27 passed, figures recorded
Setup at SS                +11.8 ps on registers (rdrsp_data[221]), +9.6 ps at
                           the lane outputs (tx_data0[53])
Hold at FF                 +6.3 ps (staging write data into the lane 3 staging
                           SRAM)
Project's own checks       all ten pass
Release run                SIGNOFF PASS, 28 passed, record 19 of 19 items passed
Hand-off views             every view built and read back (section 10)
=========================  =====================================================

The items below remain open, each with its figure from run signoff-32
where it has one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Reset gate crossings
     - The 314 paths from rst_core_n into the registers behind the four
       gated handshake inputs are listed to sign-off's crossing check with
       a reason (scheme "other"), and are not verified structurally.
   * - IR drop with the chip's grid
     - Sign-off feeds each rail over the whole of its M7 pins (section
       3.2). Fed only at the crossings of the assumed M8 grid, an analysis
       outside the flow read about 10.8 mV on VDD, above the block's 1.0%
       share, for the layout of run signoff-24 with M5 straps every 3.6 um
       (the plan, section 9.2). The chip's grid must therefore be checked
       with the block's drop added.
   * - DRC coverage
     - The deck ran on 69 of the die's 345 windows and found no violation
       in them. The rest of the die is unchecked.
   * - Response path hold
     - Each response path takes its hold at FF from the delay cell after
       its port buffer (section 5), not from the clock, because with the
       derates on both clock paths the response registers would have to
       clock about 26 ps before the mean.
   * - Verification reach
     - Branch coverage is 99.61%, and two tracker branches are reached by
       no run. A frame build with a stopped message at its latest
       (27.3 cycles, against the working figure of 28) is counted from the
       RTL but reached by no run. With that figure a frame within the host
       bound can start its move only 0.2 cycles before the earliest read
       deadline (interface specification, section 7.3). The committed runs
       offer an initialization that takes the held cut, and not-sent
       segments ahead of a sent frame, but do not count either case.
   * - Flow repeatability
     - Placement can orient two registers differently from run to run
       (optimize_mirroring), and the tree stage returns every cell to its
       row's orientation, so the layout from that stage on repeats. The
       ECO routes every signal net of the block again. In run signoff-32
       it lost 5.1 ps of setup and 1.7 ps of hold, and its check stops a
       build with less than 3 ps of setup or 1 ps of hold.

The route stage places V1 obstructions beside the pin cuts of the
dual-clock clock gates, which keeps the router's access vias clear of those
cuts. They stay in the database through the ECO stage, which routes the
signal nets again, and the finish stage deletes them. The deck found no
V1.S.2 marker in the windows of run signoff-32.
