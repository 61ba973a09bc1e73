r06: the frozen netlist in the 300 um outline
=============================================

The outline was fixed at 300 x 300 um, with the north-east 150 x 150 um quarter as the notch (Floorplan, Outline).
Nothing else in the flow changed from r05, so this run shows what the smaller box costs. The floorplan read 53.0% of
the L, 34,770 um2 of cells and macros over 65,637 um2. The bump sources were written again for the new straps.

A first pass left the router's uncounted M2 end-of-line marker of r05 at the inner corner:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:VSS obstruction:
       bbox = (149.9940, 150.1200) - (150.0120, 150.1200) on Layer M2

The VSS rail on the line of the notch south edge ended at the inner corner, so half of its end faced the notch's M2
blockage. The check shows it already on the floorplan database. The two rows that share that rail now stop four
sites short of the corner, the check on the floorplan reads no violation, and the router reports none uncounted
("0 as told by DRT-9828 and 9916"). The figures below are of the second pass, which has that fix.

Sign-off ran in part on this layout (parasitics, slack, electrical, clocks, ir and routing, all passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (310 um)
     - r06 (300 um)
   * - Utilization of the L at the floorplan
     - 49.6%
     - 53.0%
   * - Final utilization of the L
     - 52.4%
     - 56.3%
   * - Setup WNS, sign-off, func at SS
     - +68 ps
     - +74.1 ps
   * - Hold WNS, sign-off, FF
     - +6.2 ps
     - +4.1 ps (reassembly bank 0 ``wd_in``, an estimate on the macros' typical view)
   * - IR drop, sign-off
     - 1.16% VDD, 1.83% VSS
     - 1.25% VDD, 1.60% VSS
   * - Clock slew at TT, sign-off
     - 49 ps
     - 31.7 ps
   * - Routing violations
     - 0, and 1 uncounted marker
     - 0, and none uncounted

The flow's own drop estimate (``make ir``) now reads the final database with its parasitics and the bump sources. On
this layout it read 0.64% on VDD and 1.03% on VSS with the timer's default activity at SS, about two thirds of
sign-off's figures, which take the workload's activity at TT and add each macro's library power to the
specification's 4 mW and 1 mW.

Not run on r06: the bench, coverage, mutants, equivalence, crossings, drc, lvs and power checks, and the project's
reports. The constraints had no clock-path slew limit yet.
