Top placement
=============

top-place-1 placed ``rxbf`` with its eight tiles as hardened macros and its five SRAMs. The stages were run by hand through the stock flow with the scripts of flow/rxbf, and the tile views came from an earlier tile floorplan, so the run only shows that the floorplan, grid and placement work at size.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's own cells at synthesis
     - 39,863 (6,148 flip-flops)
   * - core
     - 576.0 x 256.0 um
   * - utilization at placement (cells, SRAMs and tiles over the core)
     - 51.3%
   * - WNS / TNS, slow corner, ideal clocks
     - +4.4 / 0 ps
   * - hold before the tree
     - -7.9 ps
   * - worst path
     - ``ingress.pin_kind[1]`` to ``pass_control.pass_count[6]``

The floorplan check found one fault in this run: ``FAIL port scan_en is south, the plan says north``. The pin script had left ``scan_en`` out and the stock pin placer put it south. The script was fixed, and the next top run checks it.

The die came out 257 um tall, not the plan's 185, because the routed tile needs 133 um of height and the 52% target then sets the rest. The picture (rxbf_place.png) shows the RLS engine's logic gathered at the centre of the north region between the covariance and coefficient SRAMs, and the snapshot SRAMs upright at both ends.
