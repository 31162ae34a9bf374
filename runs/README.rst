.. ----------------------------------------------------------------------------
.. README.rst  table of runs and records of the runs that decided something
.. ----------------------------------------------------------------------------

==================
Vouzela-FW Runs
==================

1 Table of Runs
===============

Each run below was made with the flow at 8 threads at the slow corner (SS,
5% OCV, 35 ps setup uncertainty) with ideal clocks, so no hold, overflow or
DRC figure exists before the clock tree and routing. Areas are standard cells
plus macros as synthesis or placement report them.

==== ================================ =============== ========== ========= ====== ========= ===== ===========
Run  Change                           Stage reached   WNS (ps)   TNS (ps)  Hold   Overflow  DRC   Area (um2)
==== ================================ =============== ========== ========= ====== ========= ===== ===========
R01  first synthesis, 128-byte window synthesis       +1 (est.)  0         ---    ---       ---   16,962
R02  160-byte window                  synthesis       +1 (est.)  0         ---    ---       ---   17,438
R03  CI flow on a clean clone         global place    -7         -7        ---    ---       ---   ---
R03  same run, repair and legalize    detail place    +92        0         ---    ---       ---   ---
==== ================================ =============== ========== ========= ====== ========= ===== ===========

2 R01 and R02: Cell Count and the Parse Window
==============================================

The first synthesis of the full RTL at the planned 128-byte window gave
32,281 cells, 7,693 of them registers, and an area of 16,961.5 um2 with the
24 macros (12,091 um2). The plan estimated 50,000 cells in 5,500 um2 with
scan. The window is the one parameter that may move the size, so the same RTL
was synthesized at 160 bytes, the top of its range:

======== ======== =========== ============= ===========================
Window   Cells    Registers   Area (um2)    Standard cells (um2)
======== ======== =========== ============= ===========================
128      32,281   7,693       16,961.5      4,870
160      35,319   7,952       17,437.7      5,347
======== ======== =========== ============= ===========================

The window was set to 160 bytes, the value nearest the planned count. The
count stays about 30% short of the plan at the end of the range, while the
standard-cell area is within 3% of the planned 5,500 um2: ASAP7's crossbar
and compare cells are larger than the plan assumed. Nothing was added to reach
the figure. The fixed delay becomes 19 cycles, which the bench's workload run
measures against the bound of 20. Both counts come from the synthesis
report's FLOW-040 line. A later synthesis of the final RTL gave 35,098 cells.

3 R03: First Placement at 1.176 ns
==================================

The CI flow ran from a clean clone: synthesis (35,098 cells, no SLVT), the
floorplan (319.7 x 128.0 um, ratio 2.50), scan swap of 7,942 flops, the grid,
timing-driven global placement, 16 chains of 496 to 497 flops with two lockup
latches, then repair and legalization. The five worst endpoints after
stitching all end on the 32-bit drop counters, fed from the verdict
register:

.. code-block:: text

   -6.98  u_flow_state.verdict_code[1] -> u_csr.g_counter[5].count[31]
    6.72  u_flow_state.verdict_code[1] -> u_csr.g_counter[1].count[31]
   14.74  u_flow_state.verdict_code[1] -> u_csr.g_counter[7].count[31]

Repair (resizing and 539 buffers) and legalization moved the worst slack to
+91.89 ps, with the state loop to the register-file write pins among the
worst:

.. code-block:: text

   91.89  u_flow_state.verdict_valid -> u_csr.g_counter[1].count[30]
   93.18  u_lookup.res_fresh[1]      -> state bank 6 wdata_in
   96.38  u_csr.access_addr[8]       -> u_csr.resp_rdata[7]

Placed utilization is 47.8% (48.0% after legalization), the strap shares are
7.1% of M6 and 10.8% of M7 tracks, and the placed netlist was proved equal to
the RTL. The placement shows the logic drawn to the centre of the die, where
the crossbar meets the table macros, while the stream band along the south
edge is sparse. The clock tree, hold at the fast corner, the shift mode and
routing were not run.
