Power grid: the Metal5 mesh
===========================

The first grid put the Metal1 rails, the Metal5 straps and the TopMetal1
straps in one core grid, with the rails stacked up to TopMetal1.
``pdngen`` stopped on 53 "remaining channels" of Metal1 rails, bands of about
15.6 um around every Metal5 strap, and could not repair them.
Within one grid, the rails have to reach the next strap layer above them,
which was Metal5, and Metal5 runs parallel to the rails, so no rail met it.
Moving the Metal5 straps into a grid of their own cleared the channels but
shorted the straps to 933 shapes of the rail stacks.
The straps sat on the row grid (offset 18.9 um, five rows), right over a rail
and its stack pads.
With the offset moved by half a row to 20.79 um, each 2 um strap lies midway
between two rails and clears the pads by about 0.6 um on each side.

==============================  ==================  =====================
Grid                            Result              check_power_grid
==============================  ==================  =====================
one grid, Metal5 at 18.9 um     stopped             not run
two grids, Metal5 at 18.9 um    933 shorts          not run
two grids, Metal5 at 20.79 um   clean               VDD and VSS connected
==============================  ==================  =====================

The log lines are in ``tools/logs/pdn_mesh.txt``.
The trials ran on the floorplan database of the day's RTL in a scratch
session; the flow's ``flow/pdn.tcl`` now holds the last row.
Static drop is not measured yet, only estimated in the floorplan document.
