R06: clock tree, routes and GDS
===============================

Commits c7b14c6 to c69d0e4, build ``backend``: the stages ``8_clock_tree``,
``9_route`` and ``10_finish`` after the placement of R05, the Metal5 mesh, port
buffers, repair on extracted wires and the closer TopMetal1 straps. Slack is
from the flow's own reports on extracted wires (``reports/route.summary``),
hold at the fast corner. The first column is the first routed run, before
these commits, with the Metal5 straps laid on the rails, buffers 160 um apart
in the tree and no repair after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - R06
   * - sclk tree buffers
     - 3,522 in up to 36 levels
     - 2,377 in up to 19 levels
   * - func setup WNS after the tree (ns)
     - +0.457
     - +0.493
   * - func setup WNS routed (ns)
     - +0.334
     - +0.511
   * - func hold WNS routed, fast corner (ns)
     - -0.003
     - +0.095
   * - router violations
     - 2
     - 0
   * - ports without a buffer (sign-off)
     - 65
     - 0
   * - worst drop at the placer's 46 mW, strap ends fed
     - 1.45%
     - 0.56%
   * - cells besides fill
     - not recorded
     - 77,118 (1,363,159 um2)

The two router violations were TopVia1 cut shorts on VDD. The Metal5 straps
then lay on the rails of their own net, so that a rail's via stack and the
strap's via to TopMetal1 stood at the same crossing. Where a TopMetal1 strap
ended over the strap, the strap's via was trimmed and its cuts moved 85 nm.
The straps now run midway between rails.

Hold at the fast corner missed by up to 3 ps on four ``ping_index`` paths.
Estimated on the global routes the port wire had 0.21 ns of delay, and
0.03 ns once extracted, so the repair at global route left these paths alone. Hold, slew and
load are now repaired once more on extracted wires, and the new cells are
routed in a second detailed route of a few seconds. The same step buffered a
net that the router had taken round corner-turn bank 3 (2.72 ns of slew).

The drop analysis (``make report-ir``) put the worst point at the west ends of
the rails in the channel between banks 3 and 4, where repeaters crowd and the
first VDD strap stood 51 um in. TopMetal1 straps every 37.8 um, the first at
the edge, cut it to a third.

A sign-off run of placement, grid, antenna, macros, electrical, parasitics,
corners, slack, clocks, power, ir and routing on this layout passed all
twelve: setup slack 0.495 ns and hold slack 0.084 ns, power 127.8 mW on the
workload at the typical corner, static drop 0.054% on VDD and 0.043% on VSS
with the feed points of ``signoff/power_base.toml``, no router violation,
open or short, and 4.05 m of signal wire. The sign-off drop is far below the
placer's own analysis, so the old pitch may well have passed too; that was not
run. drc, lvs, the logic checks and the function checks were not run on this
layout.

On the outline fixed in ea009ae (core 2,551.20 by 1,821.96 um) the same
stages gave a routed setup WNS of +0.464 ns, a hold WNS of +0.092 ns at the
fast corner, no router violation, 78,368 cells and a utilization of 0.502.
The placer's vectorless power estimate took the two clock gates as open 23% of
the time there and gave 183 mW, against 46 mW on the first outline, where it
took them as closed. At 183 mW the worst drop is 2.42% on VDD with the strap
ends alone fed and 1.11% fed along the straps. A later drc and lvs run on the
first outline's GDS passed, with the kit's extra rules and density left out.
