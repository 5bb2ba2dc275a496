Power grid: M6 to the M8 and M9 mesh
====================================

The grid was first built on a stand-in netlist with the real ports and the twelve macros, before the RTL compiled.
It had rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9, with M7 left to signals.

What failed
-----------

pdngen stopped at the first try with ``PDN-0179`` (unable to repair all channels).
Two kinds of area were left unconnected::

    [WARNING PDN-0178] Remaining channel (36.3420, 220.0410) - (56.3220, 221.1390) on M2 for nets: VDD
    [WARNING PDN-0178] Remaining channel (1.0800, 82.4490) - (203.5260, 136.7370) on M6 for nets: VDD, VSS

- The M2 areas were the rows in the 2 um halo strip at the mouth of each pin channel.
  The channel's strap keep-out ended at the macros' edge, so these short rail pieces had no M5 strap above them.
- The M6 areas covered the whole block.
  M6 and M8 both run east to west, so an M6 strap never crosses an M8 strap and ``add_pdn_connect -layers {M6 M8}`` makes no via.
  Connecting M6 straight to M9 failed the same way, since pdngen asks each strap layer for a connection to the next layer of the grid.

Fix
---

- The hard blockage of each pin channel, and with it the strap keep-out, now reaches through the halos to the edge of the logic band.
  The rows there are cut as well, so no rail piece is left without a strap.
- Sparse M7 straps (0.544 um wide, two a 21.6 um pitch) join M6 to M8.
  They take about 5% of the M7 tracks outside the channels, and none inside them.
  The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, for the via spacing rules above M6.

.. list-table::
   :header-rows: 1

   * - Try
     - Grid
     - Result
   * - 1
     - M1, M2, M5, M6, M8, M9
     - PDN-0179 on M2 (channel mouths) and M6 (everywhere)
   * - 2
     - channel keep-out through the halos, M6 joined to M9
     - PDN-0179 on M6
   * - 3
     - channel keep-out through the halos, M7 bridge straps
     - grid built; ``check_power_grid`` connected on VDD and VSS after placement

Not checked yet: the via spacing of the M6 to M7 and M8 to M9 stacks against the DRC deck, and the static drop, which need a routed layout.
