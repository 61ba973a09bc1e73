r09: sign-off at the 300 um outline
===================================

``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean checkout of ``75d2dc8``, beside the lock folder. The
flow rebuilt the layout of r08 from the RTL of ``08850cb``: the hand-off views came out byte for byte equal to the
views committed from r08, and the flow's final figures were the same (setup +37.6 ps at SS, hold +7.5 ps at FF). The
flow took 13 minutes to the views.

The sign-off step stopped at once with "CI and releases compare figures with the record; write it in a run of your
own", since the command takes ``--record`` and ``--release`` only in separate runs. The project's reports that follow
it all passed. ``make signoff-run SIGNOFF_FLAGS=--record`` then ran the command alone on the same build, in 63
minutes, and ended SIGNOFF PASS with 29 checks passed and lock, rebuilt and goals among them. Its record is
``runs/signoff.csv`` at ``37189ba``, and run r10 checks the release against it. The project's clock and path-group
reports were then run again to read the sign-off's parasitics, as ``make signoff`` does when the command has left
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (flow and own extraction)
     - r09 (sign-off and its parasitics)
   * - Setup WNS at SS, func
     - +34.8 ps, between flops
     - +48.7 ps at ``u_read_seq.u_state0.u_macro/ren_in`` (estimate); +44.6 ps between flops
   * - Hold WNS at FF
     - +8.4 ps, between flops
     - +7.3 ps at ``u_reassembly.g_bank[1].u_bank.u_macro/wd_in[209]`` (estimate)
   * - Hold WNS at SS
     - +24.3 ps
     - +23.9 ps, between flops
   * - Insertion at SS, clk_mc, clk_dfi, clk_cfg (mean)
     - 273.5, 267.0, 267.1 ps
     - 268.7, 264.4, 263.1 ps
   * - Skew at SS, clk_mc, clk_dfi, clk_cfg, across clk_mc and clk_dfi
     - 43.1, 28.7, 4.8, 52.3 ps
     - 40.3, 28.1, 4.1, 47.9 ps
   * - Worst clock slew at SS and FF (limit 74 ps)
     - 69.2 and 58.6 ps
     - 69.2 and 58.6 ps (the report reads the flow's SPEF)
   * - Static drop, VDD and VSS
     - 0.67% and 1.04% (``make ir``)
     - 1.24% and 1.59% (sign-off ``ir``, estimate); ``make ir`` 0.67% and 1.04%
   * - Power at TT with the workload
     - not run
     - 142.4 mW, 114.8 mW of it in the macros (estimate)
   * - Die and cell area
     - 90,000 um2
     - 90,000 um2, 14,334 um2 of cells
   * - Instances without fill and taps
     - 93,279
     - 93,279 (93,263 standard cells and 16 macros)

The sign-off's worst setup and hold paths both end at macro pins, whose views are typical only. The constraints derate
the macros by 0.90 and 1.10 on delay and by 1.10 on their checks in their place, so both figures are estimates. The
path-group table reads a lower hold figure at FF (+4.1 ps, also at an SRAM pin) than the sign-off (+7.3 ps). Both
pass, and the table's is taken as the margin to keep.

The macro power is the specification's 58 mW added to the 56.8 mW that the macros' own typical views give under the
workload. The logic draws 27.6 mW.

Gate-level simulation ran all 12 bench runs on the synthesized and the final netlist from three random starts and
from all ones (24 of 24). DRC ran on 180 of the die's 900 windows, the command's own sample.

The router's closing summary counts no violation, and lists ten loops that it does not count. ``check_wiring`` on
the final database places them on M1 on eight leaf nets of the clk_mc tree, between y = 123 and 138 um
(``clknet_leaf_17__09623_`` at 182.9, 133.2 and 183.0, 133.0 um, the others at x = 31 to 120 um). Sign-off's routing
check reads no open, short or rule violation. Three of them were looked at: each lies on the CLK pin of a clock gate
(``u_cwb.g_entry[40].u_entry_gate.u_icg``, an ICGx5p33DC, and ICGx8DC gates of the host port and the staging address
slots), next to the net's leaf buffer. The rest were not traced, no fix was
tried, and they stay listed in the README.
