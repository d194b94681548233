=============================
zouk-rpn integration notes
=============================

zouk-rpn is one flat hard block with an L-shaped outline. The cluster's NoC
router sits in the notch, next to the proposal stream pins. These notes give
what chip integration must know beyond the interface document.

1. Views
========

The hand-off views are listed in the next table. All are built by ``make``
from the repository.

==========================  =========================================================
View                        Contents
==========================  =========================================================
GDS                         Merged layout with the kit's cell layouts
LEF abstract                L-shaped outline, pins, obstructions on M1 to M7
Liberty, SS and FF          Timing models of the block at both sign-off corners
Netlist                     Final netlist with scan, and its cell audit
SPEF                        Extracted parasitics of the final layout
SDC                         Constraints of both modes
Scan chains                 Order of every chain (``scan_chains.json``)
==========================  =========================================================

2. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous and need no relation at the chip level.
Both resets may be asserted asynchronously, and each must be held low for its
minimum length with both clocks running (interface section 5). A reset of the
clk domain in mid-frame abandons the proposal stream without ``prop_tlast``,
so the proposal receiver in the router must be reset together with the block.
The detector head needs no reset, because the block searches for the next
frame start.

3. Test
=======

In scan shift ``scan_en`` and ``test_mode`` are 1, and ``clk`` and ``pclk``
are both driven from the tester at 100 MHz as one synchronous pair. There are
eight chains from ``scan_in[i]`` to ``scan_out[i]``. The scan flip-flops have
only an inverted output, so a chain may invert its data. The chain order
goes out with the netlist as ``scan_chains.json``. In run r08 chains 0 to 4
hold 1,121 flip-flops and invert, and chains 5 to 7 hold 1,120 and do not.
Chains 5 and 6 each pass one lock-up latch where they go from pclk to clk
registers.

4. Power
========

The block's supply pins are on M9. Its static drop limit is 2% per rail with
every macro counted at 4 mW, and the chip-level grid above it must keep its
own share of the drop so that the two levels together stay within the chip's
budget.
