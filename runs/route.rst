Routing of the frozen RTL
=========================

The build of commit 4070049 (flow and constraints of that commit, eight
threads) is the first to run every stage of the main flow. Global routing
kept the layer adjustments of the development build (M2 0.35, M3 0.25, M4 to
M7 0.20) and ended without overflow. Hold repair with the routed parasitics
then added 4,949 buffers in about 55 minutes of mostly single-threaded work,
and closed hold at both corners.

.. code-block:: text

   M2   553976  283725  51.22%   M3  932416  487711  52.31%   M4  716249  345176  48.19%
   M5   810242  243265  30.02%   M6  775926  187256  24.13%   M7  774820   37326   4.82%
   overflow: 0 at the end of the route, antenna violations: 0, hold buffers added: 4949
   after global route, WC setup WNS -141.4 TNS -90750, WC hold WNS 25.4 TNS 0, BC setup WNS 118.1 TNS 0, BC hold WNS 8.5 TNS 0
   core_clk WC: 13774 registers, insertion 329.9 to 509.0 ps, mean 388.8, spread 179.1 ps; 2997 port registers -33.1 to +120.2 ps of the mean; 16 macros +15.5 to +124.7 ps of the mean

Setup lost 78 ps against the placement estimate after the tree (-63.6 ps),
and every one of the 21 worst endpoints is an FL register of the allocator
loop fed from an index-map bank, whose clock pin now arrives up to 125 ps
after the mean. The reset synchronizer's length bound is also 0.6 ps short.
The tree record gives the causes and the changes that follow.
