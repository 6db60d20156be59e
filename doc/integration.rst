=============================
JAMBU-TXSEG integration notes
=============================

1 Block
=======

JAMBU-TXSEG is one flat hard block, ``txseg``, whose outline is given in the
plan, section 7.1. The NIC carries four, one per fabric port. Its host read ports are
on the west edge, descriptors, acknowledgments, completions and AHB-Lite on
the north edge, the four lanes on the east edge and the test ports on the
south edge. Its own routing uses M1 to M7, and M8 and M9 are left free over the
whole block for the chip.

The block's ports, formats, registers and host contract are given in the
interface specification, and its floorplan and clocking in the plan.

2 Power
=======

The block's supply pins are its VDD and VSS straps on M7, which run
north-south over the full height of the core at the pitch given in the plan,
section 9.1. The chip joins them from its own M8 and M9 grid, which the block
does not contain.

The chip is expected to join the block from an M8 grid of one VDD and VSS
pair every 20 um, running east-west, across the block's M7 straps. Sign-off's
analysis feeds each rail over the whole length of its M7 pin shapes, which
stands for such a grid; a chip grid that is coarser over the block must be
checked with the block's own drop added.

The specification allows a static drop of 3% per rail, shared between the
levels. The block takes 1.2% from its M7 pins to its cells, and the chip has
1.8% from its bumps to the block's M7 pins. Sign-off's static analysis of the
routed layout, fed over the block's 13 M7 pin shapes per rail at the typical
corner (0.70 V), read a worst drop of 7.08 mV (1.01%) on VDD and 7.04 mV
(1.01%) on VSS in run signoff-02, which leaves the block's share 0.2 points
of margin. That figure is an estimate: the SRAMs' power is only what their
abstract, typical-only views state, and the SRAM power taken for the block's
analysis is listed in the plan, section 9.2.

3 Lanes and the PHY
===================

Each lane leaves as 64 data pins, a valid pin and a forwarded clock, all
launched by flops on tx_clk. Data is double data rate and edge-aligned, so it
changes together with each rising and falling edge of the lane's tx_fclk, as
the PHY's receiver expects. The block holds the window below at its pins at the
slow and fast corners.

- Each data and valid pin switches within ±30 ps of its lane's tx_fclk edge.
- The lane-to-lane skew of the four tx_fclk is at most 120 ps, which is the
  PHY's deskew range.

The chip's routing from the block to the PHY must keep each lane's 66 nets
matched, so that the window still holds at the PHY, and may differ from lane
to lane only within what remains of the deskew range. The block reports each
lane's pin-window spread at both corners with its hand-off.

slot_sync comes from the PHY in the tx_clk domain, with an input delay of 45%
of the tx_clk period. The first word of a slot is at the pins at most 4 tx_clk
cycles after slot_sync at its pin.

4 Host
======

The host interface sits across the die, so the host read ports carry an
input and output delay of 65% of the clk_core period, and inside the block
they reach their registers through a buffer only. The chip must deliver them
within that budget through its own repeaters.

The response port has no ready. The host must keep to the joint bound of the
interface specification, section 7, in which every read returns its last beat
within the latency bound T of its request and fill beats are at most B in any
window of W cycles. Beyond the bound frames are aborted, and their messages
complete ABORTED.

The host must have returned every outstanding read before it releases
rst_core_n, because the payload frames that the reads were tagged with no
longer exist after the reset. It must not reuse a message ID while an
acknowledgment for it can still arrive, across rst_core_n too.

5 Resets and start-up
=====================

The three resets are asynchronous, active low and may be asserted and released
in any order. Each must last at least the minimum length of the interface
specification, section 9.3, with every clock that it reaches running. After
power-up the host must write the whole calendar and then set CONTROL.ENABLE.
After every rst_core_n it must set ENABLE again, and the calendar keeps its
contents through that reset.

6 Test
======

The block has eight scan chains, each within one clock domain, on scan_in[7:0]
and scan_out[7:0]. Shift runs at 200 MHz on all three clocks with scan_en and
test_mode high. Both are held low in operation.
