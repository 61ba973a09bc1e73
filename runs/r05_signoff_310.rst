r05: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 BACKEND_THREADS=8`` ran on a fresh clone of commit ``8fb91a4``, with
an empty build folder. It synthesized the RTL of ``08850cb``, built the floorplan, placement, tree, routing, ECO, fill
and GDS, ran the whole sign-off command in both modes at SS, TT and FF, and then the project's own reports. The final
DEF was byte for byte the one that the working tree's build had made with the same thread counts.

The sign-off command ended SIGNOFF PASS with 27 checks passed. Lock had nothing to compare beside the clean clone,
and record wrote ``runs/signoff.csv``. A second whole run on the same build, from a checkout of ``3ea95af`` that has
the lock folder beside it and the committed record, ended SIGNOFF PASS with 29 checks passed, lock and record (19
figures within 2%) among them. The excerpt of both is ``doc/reports/signoff_r05.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - Cells after synthesis
     - 68,105
     - 68,098
   * - Instances after the tree and repair, taps and fill aside
     - 86,323
     - 92,337
   * - Utilization of the L
     - 51.8%
     - 52.4%
   * - Setup WNS at SS (sign-off)
     - +55 ps
     - +68 ps
   * - Hold WNS at FF (sign-off)
     - +6.9 ps
     - +6.2 ps
   * - Static drop VDD, VSS
     - 3.46%, 4.35%
     - 1.16%, 1.83%
   * - Power, workload at TT
     - 142 mW
     - 142.7 mW
   * - Routing markers
     - 9
     - 0
   * - Ports without a buffer
     - 11
     - 0
   * - clk_mc insertion mean at SS, joint clk_mc and clk_dfi skew
     - 275 ps, 49 ps
     - 265 ps, 38 ps
   * - SLVT share of instances
     - 4.5%
     - 4.39%

The instance count grew by the 1,757 port buffers and the hold buffers of the SRAM data inputs. The worst hold path at
FF runs from ``u_reassembly.port_data[397]`` to ``wd_in[141]`` of reassembly bank 3, as in r03. The worst VSS drop is
now at a leaf clock buffer by the north edge, where the VSS bumps stand furthest from the staging banks, and no longer
at the regfiles.

make signoff then ran the clock report at SS and FF, the path-group table (no multicycle path), the SLVT share, the
four-state reset check, the scan shift of all 16 chains and the floorplan check on the final DEF. All eight steps
passed.
