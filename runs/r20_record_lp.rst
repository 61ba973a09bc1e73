r20: first sign-off of release 2.1 with its record
==================================================

``make lp-signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the database of run r19, with the sources of
``a01f337`` (the same RTL, scripts and settings as r19's build, so nothing was built again) and ``views/2.1``
committed. It ran alone on the machine, 45 minutes at 8 jobs, and wrote the record of ``lpc-4800-lp`` into
``runs/signoff.csv``:

::

   SIGNOFF PASS lpc-4800-lp: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... power_mw=116.22 period_ns=0.833 setup_slack_ns=0.039962 hold_slack_ns=0.006354 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (r20)
     - 2.0 (r18)
   * - Power at TT under the workload
     - 116.22 mW (macros 86.29 mW)
     - 156.05 mW (macros 125.72 mW)
   * - Setup WNS at SS, func
     - +40.0 ps, ``host_rdata_ready`` to the enable of the host interface's output gate
     - +54.9 ps, at the enable of a staging clock gate
   * - Hold WNS at FF (estimate)
     - +6.4 ps, ``u_reassembly.port_data[475]`` to ``wd_in[219]`` of reassembly bank 1
     - +6.5 ps, at an SRAM data input
   * - Worst slew at SS
     - 287 ps (limit 320)
     - 305.9 ps
   * - Static IR drop, VDD and VSS (estimate)
     - 0.74% and 1.34%
     - 1.37% and 1.75%
   * - Port skew at SS, clk_mc, clk_dfi, clk_cfg
     - 11.1, 12.3 and 1.5 ps
     - 15.2, 11.0 and 1.6 ps
   * - Frozen against 1.0's final layout
     - 0 changes of ports, pins, pin order and outline
     - the same
   * - Coverage and mutants
     - 779 of 779 lines, 394 of 394 branches; 30 of 30 and 20 of 20
     - the same

Its ``electrical`` check passed at every corner in both modes, so no macro clock pin broke a limit (review case P1),
and ``rebuilt`` found ``views/2.1`` equal to the built views. The setup WNS is now a host port path into an existing
clock gate's enable. The macro gates' enables kept at least +49 ps by the path classes. The hold WNS is an SRAM data
input, as in 2.0, within 0.1 ps of 2.0's figure.

The second mutant draw on 2.1's RTL (``signoff run signoff/lpc_4800_lp.toml --only design,mutants --seed 2``) ran
beside it at 4 jobs: 30 of 30 and 20 of 20 caught, two others proved equivalent, and no survivor (Verification,
Release 2.1 bench).
