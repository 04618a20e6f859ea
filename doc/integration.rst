.. ============================================================================
.. integration.rst
.. Integration notes for the root-port complex
.. ============================================================================

========================
tlpchk integration notes
========================

1 Placement in the port
=======================

One tlpchk sits in each x16 root port, between the data link layer on its west
edge and the transaction layer on its east edge. The error port and the AHB-Lite
slave face north, towards the port's control logic and the fabric. The
process and voltage monitor of the port stands in the 24 um keep-out at the
block's north-east corner, and the port's routing may use M5 and above over it.

2 Clocks and resets
===================

``link_clk`` comes from the port PLL through the PHY and enters at the centre of
the west edge. ``hclk`` is the 400 MHz fabric clock and is asynchronous to
``link_clk``. In scan shift the tester drives ``scan_clk`` into both clock
ports.

Each reset is synchronous to its own clock and must be held low for at least
four cycles of both clocks, so that the other domain sees it through its
two-flop synchronizer. The port's reset controller drives ``link_rst_n``, which
must arrive at the pin within 300 ps of the ``link_clk`` edge, 80 ps less than
the ingress signals. The controller must release ``link_rst_n`` in step with
``link_clk`` and ``hresetn`` in step with ``hclk``. After a reset of the block,
the link layer must restart with a flit whose DW 0 is a TLP boundary (the first
beat taken is the first one with ``in_flit_start`` high). A TLP in flight at the
reset is lost, and the link layer's replay or the transaction layer's completion
timeout recovers it.

3 Credits
=========

The block neither stalls ingress nor buffers beyond its hold buffer, so the
port must advertise credits within the bounds below.

==============================  ==============  ====================================================
Bound                           Value           Reason
==============================  ==============  ====================================================
flits between the first         53              a flit holds a hold-buffer place from its beat 0
ingress beat and the last                       until its beat 1 is passed on towards egress, and
egress transfer                                 up to four flits lie beyond the hold buffer, with
                                                credits returned only for beats transferred at
                                                egress
beats after ``eg_ready`` falls  96 (48 flits)   follows from the bound above with the five flits
                                                that the block holds at line rate
header credits                  128             a header credit returns when the beat that holds
                                                its TLP's start is transferred at egress. A beat
                                                of 11 TLPs takes three group cycles, two more
                                                than it takes to arrive, so 128 TLPs in such
                                                beats add at most 24 cycles, a backlog of 12
                                                flits within the bound above
==============================  ==============  ====================================================

A flit whose beat 0 is taken with the hold buffer full is discarded with its
beat 1 and counted in ``OVERFLOW_COUNT``. Framing is then not recovered until
a reset, so the bounds must hold.

4 Power
=======

The block's supply pins are its M7 straps (VDD and VSS), which run north at a
pitch of 10.8 um. The chip grid is assumed to feed them from M8 straps that run
east-west across the block, one VDD and VSS pair every 21.6 um, with a via
stack at each crossing of straps of the same net. The pairs are centred at
10.8 um plus a multiple of 21.6 um from the south edge, with VDD 0.8 um below
the centre line and VSS 0.8 um above it. The static IR-drop analysis
takes these crossings as its feed points, the macros at 6 mW (64x256), 4 mW
(256x128) and 2 mW (256x32), and the logic from the sustained workload. The
whole 3% limit per rail belongs to this block, because it is one flat level.

5 Scan
======

There are 16 chains: 15 on ``link_clk`` and one on ``hclk``. Each flop of the
kit has only an inverted output, so a chain inverts once per flop, and the chain
list gives each chain's length and inversion parity. ``scan_en`` high makes
every clock gate transparent. Functional scan capture is not part of the
present test plan.
