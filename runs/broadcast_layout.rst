Broadcast pair phase, first layout
==================================

The RTL of the fourth pair-phase change, frozen at daff8cc, was taken through
the layout flow at full size in the outlines that its placement gives (plan,
"Floorplan"). Synthesis gave 82,138 cells, 17,107 registers and 17,238 um2 of
cell area, against 60,287, 13,407 and 13,933 for release 1.0.

Placement of the pair stream first missed setup by 141.9 ps (total -47,438
ps over about 1,100 endpoints), mostly on the path from a held group's count
through the fit check into the request queue, and on the lookup's slot ring.
A group stage between the grouping and the queue, registered union requests, an
output buffer of two at the lookup and narrower lane ranges took the slice to
+8.8 ps at placement in the release outline at 77% utilization, where runs of
nearly the same RTL spread from -63.6 to +12.2 ps. In the new outline, at 62%,
placement met setup with +13.84 ps.

.. list-table:: Slack of the slice (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - outline
     - setup
     - hold
   * - placement
     - 173.34 x 145.26 um, 77%
     - +8.81
     - -6.3
   * - placement
     - 188.784 x 166.59 um, 60%
     - +17.72
     - -6.28
   * - placement
     - 188.784 x 162.0 um, 62%
     - +13.84
     - -6.07
   * - routed (6_final)
     - 188.784 x 162.0 um
     - -3.58
     - +9.21

The routed slice misses setup at one endpoint, the enable of the root clock
gate (``u_root_gate.u_icg/ENA``, required 827.00 ps, arrival 830.58 ps), and
meets everywhere else. The routed top in 815.184 x 390.42 um has +56.50 ps of
setup and +10.17 ps of hold.

The floorplan check first counted 3,509 scan flops without their test enable.
Repair had put clock-class inverters (``CKINVDCx16``, ``CKINVDCx20``) into the
scan enable's tree of the larger slice, and the check followed only inverters
named ``INV``. It now follows both kinds, and passes.

Not run on this layout: an ECO for the root gate's enable, the whole sign-off
runs of either level, IR drop, DRC, LVS, the report scripts, and the late-rule
revision's ECO stage. No layout picture was taken of it.
