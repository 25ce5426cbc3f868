Routing of mbf_tile, run route-tile-3
=====================================

The floorplan check, run on the final layout of ``route-tile-2`` with
``make -f tools/pnr.mk tile-check CHECK_STAGE=6_final``, failed on utilization::

   FAIL  utilization 49.0% (396247 um2 of cells, 0 um2 of blocks), final band 50.0% to 54.0%

Cause and fix
-------------

The core was sized for 15% of growth over the scan netlist (364,921 um2), but the clock tree, repair and
diodes added only 8.6% (to 396,247 um2). The growth allowance of the tile is now 9%, which gives a core of
875.04 x 876.96 um and a die of 895.20 x 899.64 um. The top's floorplan follows from the smaller tile.

The same run also keeps every port buffer. At the top, repair had taken out the input buffer of
``smp_data[78]``, which sign-off's ``port_buffers`` item found (run ``route-top-5``). The buffers that stand
alone at a port are set ``dont_touch`` right after the chains are stitched, which covers both levels.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - final utilization
     - WNS slow (ns)
     - hold (ns)
     - overflow
     - router violations
   * - ``route-tile-2``
     - 918.72 x 922.32
     - 49.0%
     - +2.002
     - +0.066
     - 0
     - 0
   * - ``route-tile-3``
     - 895.20 x 899.64
     - 51.9%
     - +1.902
     - +0.060
     - 0
     - 0

Global routing uses 26.1% of the tracks, against 24.6% before, and the run from netlist to GDS takes about
half a minute of stage time on 8 threads.
