Scan input buffer removed by timing repair
==========================================

In run ``route_first`` the sign-off's electrical check failed on one port::

  FAIL  electrical   18 of 19 items passed, 245 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

Scan stitching puts a ``sg13g2_buf_2`` behind every ``scan_in`` port and ahead
of every ``scan_out`` port.
All sixteen stood in the placed netlist, but the setup repair after the clock
tree took out ``scan_in_buffer_2``, one of 589 buffers that it removed, and
left the port wired straight to the first flip-flop of chain 2.
The stitching script (``flow/scan_stitch.tcl``) now puts each port buffer
under dont_touch once it is wired, so no later repair removes or resizes it.

.. image:: port_buffer.png
   :width: 400

The flow ran again from synthesis, because the day's RTL had changed as well,
so the layouts differ beyond the buffers.

=====================================  ==================  ==================
Figure                                 ``route_first``     ``port_buffer``
=====================================  ==================  ==================
port buffers in the final netlist      15 of 16            16 of 16
setup WNS (slow, sign-off)             +0.955 ns           +1.026 ns
hold WNS (fast, sign-off)              +0.034 ns           +0.037 ns
global route overflow                  0                   0
router violations                      0                   0
hold buffers (tree, global route)      224, 110            163, 98
antenna diodes                         7                   1
standard-cell area                     579,108 um2         576,586 um2
=====================================  ==================  ==================

The sign-off's electrical, slack and clocks checks passed on the new layout
(``--only electrical,slack,clocks``), and the whole sign-off then ran on it
again (``signoff_second.rst``).
