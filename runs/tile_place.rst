Tile placement
==============

Three placements of ``rxbf_tile`` took it from -136 ps to -2.3 ps at the slow corner, each after an RTL change that the worst paths called for. The core is 60.0 x 131.8 um, sized from the scan netlist (3,805.6 um2 times 1.2 over 0.58).

tile-place-1
------------

The first tile RTL selected each element's coefficients, weights and sample window with the element phase register, in the same cycle as the 8 x 12 and 10 x 12 products. After resizing the worst path ran from ``lane.done_delay`` through a buffer tree, the weight-select AND-OR and the steering multiplier::

   Startpoint: lane.done_delay[5]$_SDFF_PN0_
   Endpoint: steer.steer_beam0_ii[20]$_DFF_P_
   wns max -136.02
   clk period_min = 1077.02 fmax = 928.49

A 12-minute repair reached -62.8 ps. The fix was to register the next element's coefficients and weights a cycle ahead (the bank mux and its fan-out leave the product stage) and to move the commit copy one cycle earlier to keep its boundary.

tile-place-2
------------

With the banks selected a cycle ahead the worst paths were the band sum and the window select::

   band.band_product_qi[3] -> band.band_sum_q[21]      -33.2 ps
   lane.done_delay[1]      -> band.band_product_qq[98] -32.6 ps
   steer.steer_weight[0]   -> steer.steer_beam0_qi[21] -31.0 ps

The window select still went through a decode of the phase register and a fan-out of about 400 mux inputs. Each tap now has its own registered one-hot select.

tile-place-3
------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-2
     - tile-place-3
   * - WNS after resizing (ps)
     - -159.4
     - -64.4
   * - WNS after the capped repair (ps)
     - -33.2
     - -2.3
   * - TNS (ps)
     - -1,253
     - -6.4
   * - hold, fast corner, ideal clocks (ps)
     - -8.6
     - -8.2

The worst path is now the band sum (``band.band_product_qi[60]`` to ``band.band_sum_q[22]``), a ten-term 24-bit sum that the mapper builds as a ripple of majority cells. The floorplan script passed every check: 52.7% utilization at placement (58% is the routed target), signal routing up to M5, every port on its side, halo pins matched, 1,052 column registers held in their slots, and 2,885 scan flip-flops on two chains.

Not run: clock tree, routing, extraction and sign-off timing. Hold is reported before the tree and is for repair there.
