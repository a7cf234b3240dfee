Bank: lane regions
==================

The bank's placer mixes the three lanes' cells across the band between the
SRAM pin rows (``l2t_bank.png``), so flops of two lanes can sit side by side,
and one particle that upsets adjacent cells could then defeat the vote. We
tried one placement region a lane at 4ca26aa (b10), from a copy of the flow
that was not committed:

- Lane 0 above the south-west SRAM and lane 1 above the south-east SRAM, each
  245 um tall, split at the gap between the two SRAMs, and lane 2 in the
  upper half of the band under the north SRAM, with 10 um between regions.
- Regions of the inclusive kind, so that buffers and the output voter could
  go anywhere, from global placement until before repair, as in the top.

Each region held its 5,377 lane cells, but every register feeds a voter in
each of the three lanes, so every voter input now crosses a region:

=====================================  ===========  ===========
figure                                 b9           b10
=====================================  ===========  ===========
placed half-perimeter wire length      0.90 m       1.82 m
global-route wire length               1.44 m       3.23 m
Metal3 usage                           30.5%        80.3%
global-route overflow                  21           67,446
setup and hold after the clock tree    met          met
=====================================  ===========  ===========

::

   [WARNING GRT-9012] 48% of the die asks for more than detailed routing can fill,
   up to 1211% near (648.0, 187.2) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The run stopped at global route. The bank routes signals on Metal2 to Metal4
only, and lane regions of this size need about twice its routing. A finer
interleave, such as columns or rows a few tens of um wide taken by the lanes
in turn with a gap between them, would keep the voter wires short while no
two lanes' cells touch. It has not been tried, and the layout keeps the
mixed placement, which is listed as a weakness in the README.
