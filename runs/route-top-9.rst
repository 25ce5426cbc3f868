Hold margin and sample inputs of mbf_top, runs eco-top-8 and route-top-9
========================================================================

The whole sign-off run of ``route-top-8`` passed hold at the fast corner with 9 ps in hand, at an address pin of
a bank::

   hold/func/fast_1p32V_m40C 0.008852 ns (at least 0), u_compound.write_address[2][8]$_DFFE_PP_/Q to u_compound.u_bank2.u_macro/B_ADDR[8]

The ECO stage had decided whether to act against zero slack, and it repaired only against the flow's hold
margin, so an end with a few picoseconds was left as it was.

Cause and fix
-------------

The stage now acts on any end under its own margin, ``ECO_HOLD_MARGIN``, and repairs to it. The margin was taken
from the spread between the stage's extraction and sign-off's: on ``route-top-8`` the stage read +0.009 ns and
sign-off +0.0089 ns at the top, and on ``route-tile-3`` +0.060 and +0.050 ns at the tile. With 10 ps of spread
and 20 ps to keep at sign-off, the margin is 35 ps at both levels. The tile's worst end is above it, so the tile's
layout does not change.

``eco-top-8`` ran the new stage on the routed database of ``route-top-8``. It found 4 ends under the margin,
inserted 115 hold buffers, resized 16 cells and routed 234 nets again, with no router violation left.

``route-top-9`` then took the top through the flow again with two more changes:

* The tile's views are written from each corner's own extraction, as sign-off extracts, where all three corners
  had read one extraction with a fifth of the kit's via resistance.
* The project's check of the timing views failed on the top of ``eco-top-8``. At an input slope of 0.5 ns its
  views were 50 ps too kind on the setup of ``smp_data``, because the feeder's input registers had spread up to
  980 um from the sample pins along the feeder band, and each port drove up to 0.36 pF of wire before its first
  buffer. The 81 input registers now stand in a region beside the sample pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup slow (ns)
     - hold fast, func and shift (ns)
     - worst hold end
     - views check, top
   * - ``route-top-8``
     - +0.540
     - +0.009
     - ``u_bank2`` ``B_ADDR[8]``
     - not run
   * - ``eco-top-8``
     - +0.540
     - +0.069
     - ``u_bank5`` ``A_ADDR[6]``
     - fails, -49.7 ps on ``smp_data[38]`` setup
   * - ``route-top-9``
     - +0.339
     - +0.067
     - ``u_bank3`` ``A_ADDR[7]``
     - passes, +39.7 ps on ``s_axi_wvalid`` hold (45.7 allowed)

Slack figures are from sign-off runs with ``--only slack,electrical`` (and ``clocks`` on ``route-top-9``), all of
which passed. The worst setup path of ``route-top-9`` runs from the core reset synchronizer to ``u_tile0/rst_n``,
whose setup in the tile's new views includes the kit's via resistance. In the flow, ``route-top-9`` reached
+0.256 ns after placement and +0.240 ns after the ECO stage (11 ends under the margin, 146 hold buffers, 272 nets
routed again). Global routing left 14 gcell edges over the adjusted capacity, all with free tracks, and detailed
routing ended with no violation.

A clean build of commit f46010a rebuilt both layouts, their views and the hand-off SDC identical to the working
ones, byte for byte. The whole sign-off runs of this layout are recorded in runs/signoff.rst.
