Runs
====

Each row is one run of the flow on the real RTL, at 8.333 ns, with six threads.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
setup uncertainty, ideal clocks and placement parasitics.
Hold is not repaired before the clock tree, so its figure only shows the work
ahead.
A dash marks a figure that the stage does not produce yet.

================  ===============  =========  ========  =========  =========  =====  ==================
Run               Stage reached    WNS (ns)   TNS (ns)  Hold (ns)  Overflow   DRC    Cell area (um2)
================  ===============  =========  ========  =========  =========  =====  ==================
synth_workers     synthesis        \-         \-        \-         \-         \-     465,256 (W=4),
                                                                                     323,943 (W=2)
pdn_mesh          floorplan        \-         \-        \-         \-         \-     467,092
place_first       placement        +0.993     0.000     -0.452     0 (trial   \-     563,310 placed
                                                                   route)            (468,026 synthesized)
place_reset_4ns   placement        +0.624     0.000     -0.344     \-         \-     \-
place_reset_8ns   placement        +0.993     0.000     -0.347     \-         \-     557,427 placed
                                                                                     (462,409 synthesized)
================  ===============  =========  ========  =========  =========  =====  ==================

Records
-------

* ``synth_workers.rst``: first synthesis at ``WORKERS`` 4 and 2.
* ``pdn_mesh.rst``: the core's Metal5 straps and the rail stacks.
* ``place_first.rst``: first placement of the full RTL, with its worst paths.
* ``reset_bound.rst``: the bound on the reset pins after the RTL's change.
