.. ----------------------------------------------------------------------------
.. integration.rst  notes for placing vouzela_fw in the gateway SoC
.. ----------------------------------------------------------------------------

==============================
Vouzela-FW Integration Notes
==============================

1 Block
=======

``vouzela_fw`` is a hard block of 332.64 x 133.11 um in ASAP7 with the metal
stack cut to M7. It sits beside the switch core, with which it shares its long
south edge, and takes its APB, clocks, resets and test signals from the north.
Its ports and registers are described in the interface description, and its
function in the specification.

2 Views
=======

The block is handed over as the views below, all built by ``make`` from the
routed database.

=================== ======================================================
View                Use
=================== ======================================================
GDS                 merged layout, no shape on M8, M9, V7 or V8
abstract LEF        placement and routing at the top, obstructions up to M7
Liberty (SS, TT,    timing at the top; each corner written in a session of
FF)                 its own, from constraints without a driving cell
Verilog netlist     final netlist with scan
SPEF (SS, TT, FF)   parasitics of the final layout
SDC (func, shift)   the block's constraints by mode
pin order           edge, layer and position of every pin
=================== ======================================================

The SRAM and register-file macros have a typical-corner Liberty only, which
the block's timing derates by 10%. Every timing figure that rests on them,
including the block's Liberty at SS and FF, is therefore an estimate.

3 Clocks and Resets
===================

``clk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous. Both must run while
either reset is asserted. ``rst_n`` must stay low for at least 4 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles. A reset of one domain
alone leaves the other running, as the specification describes.

When ``rst_n`` asserts, ``s_axis_tready`` and ``m_axis_tvalid`` fall at once,
through logic from the port. An egress frame in progress then ends without
``tlast``, and the switch core must discard such a partial frame. A frame cut
on the ingress side is not resumed: the switch core restarts its stream at a
frame boundary after the reset.

4 Start-up
==========

The tables are not reset. After power-up software must load the displacement,
key, policy and flow-state tables through the staging registers and
``TABLE_CMD``, write the profiles, the hash seed and the time base, and only
then set ``CTRL.ENABLE``. Until then every frame of two beats or more is
dropped and counted as disabled. The table compiler in ``model/`` produces
the displacement and key tables and the hash seed from a list of flows.

5 Physical Interface
====================

The stream pins lie on the south edge in lane order from the west, each lane's
ingress and egress bytes side by side, with the stream control group between
lanes 15 and 16. The switch core's lane order must match, so that the buses
run straight across the boundary.

The port budgets assume the switch core launches and captures within 470 ps of
the block's mean clock arrival at SS. The block's port registers sit within
40 ps of its mean ``clk`` arrival, so the top-level tree must balance the
block's clock pin against the switch core's registers by the latency that the
block's Liberty gives.

6 Power
=======

The block's supply pins are the north and south ends of its M7 straps, VDD at
12k + 5.4 um and VSS at 12k + 6.6 um from the west edge (28 pairs). The
top-level grid must meet every strap end on both edges. The block's inner M7
pairs, 6 um east of those, stop short of the edges and carry no pins. No layer lies above the block, so
the grid cannot feed the straps along their length. The block's own static
drop, with the rails fed at those ends alone, is held within the 3% limit of
the specification. The top level's drop adds to it, so the chip's drop budget
must be shared between the levels.

7 Test
======

In test mode (``test_mode`` high) the reset ports reach the registers directly
and ``scan_en`` opens every clock gate. Sixteen chains run from ``scan_in[i]``
to ``scan_out[i]``, and hops between the clock domains pass through lockup
latches. The chains invert where the scan flop has only an inverted output,
so the chain report that the flow writes gives each chain's length and
polarity for the tester.
