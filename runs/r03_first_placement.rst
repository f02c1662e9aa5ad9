==========================================
r03: first placement and the hold bands
==========================================

The first placement of the whole design (synthesized netlist of 05083a3,
37,283 cells) ran through floorplan, grid, scan swap, global placement,
chain stitching, repair and legalization in about 11 seconds. The outline
computed for 46% utilization was 243.54 um by 121.77 um with the notch
from (158.328, 66.960), an L core of 23,812.3 um2.

=====================================  ==================
figure                                 value
=====================================  ==================
placed utilization of the L core       50.40%
worst slack at SS, ideal clocks        +85.4 ps (clk)
scan flops in eight chains             10,553 (1,319 to 1,320 a chain)
global placement overflow              0.099
=====================================  ==================

The floorplan check failed one item::

  check_floorplan: FAIL hold band: u_gather.u_rep_odd.u_ram: band 32% filled, limit 30%

Each macro has a band of free rows along its pin edge, kept sparse for the
hold buffers that its 50 ps hold needs. The bands beside the 256x32 macros
are only 0.756 um wide. Lowering the bands' density during global
placement from 10% to 5% brought them to 27%, but once every port had a
buffer (r05) the same band reached 31%, and 2% made it no better. The
cells in it were the gather engine's logic at the macro's pins (AO32 muxes
and flops), moved there by legalization, which reads a partial blockage as
open. The bands are now closed while cells are legalized and softened
after, for hold repair.

==============================  ======================
band of u_gather.u_rep_odd      filled after placement
==============================  ======================
first placement, density 10%    32%
density 5%                      27%
with port buffers, density 5%   30%
with port buffers, density 2%   31%
closed while legalizing         14%
==============================  ======================

The 14% left are the row endcaps beside the macro, which stand in the band
by design.
