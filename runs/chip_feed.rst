Static drop with the chip's TopMetal2 feed
==========================================

The sign-off had fed each supply over every TopMetal1 strap of the block as
a block pin, so the whole length of each strap sat at the ideal supply.
The chip will not give that feed.
It joins the block from its own TopMetal2 grid, which runs across the
block's upright TopMetal1 straps and meets each strap only where the two
cross.

The integration notes now state that grid: TopMetal2 straps across the
block (east to west), 10 um wide, VDD and VSS alternating every 100 um, so
each net repeats every 200 um, with the first VDD strap centred 100 um and
the first VSS strap 200 um above the block's south edge.
``make power-sources`` (``scripts/power_sources.py``) reads the TopMetal1
stripes of each net from the final DEF and writes one feed point at each
crossing with a chip strap of the same net into
``signoff/pirita_demod.feed.toml``, which the sign-off configuration
includes as ``power.sources``.
The generated file says so; it must be written again whenever the grid
changes.
The grid itself is unchanged.

Report lines
------------

Both runs used the routed layout of run ``handshake_reset``, rebuilt from
the same inputs, and its workload power of 56.6 mW
(``signoff run ... --only power,ir``):

::

  before (block pins):   note: static, with ideal supplies: VDD over its 24 pin shapes on TopMetal1; VSS over its 26 pin shapes on TopMetal1
  drop/VDD 0.10083 % (at most 3), 1.21 mV at clkbuf_leaf_148_clk (940.277, 650.612)
  drop/VSS 0.090417 % (at most 3), 1.08 mV at clkbuf_2_1_0__00336_ (640.08, 850.889)

  after (chip feed):     note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 170 points of power.sources
  drop/VDD 0.10517 % (at most 3), 1.26 mV at clkbuf_leaf_148_clk (940.277, 650.612)
  drop/VSS 0.0995 % (at most 3), 1.19 mV at clkbuf_2_1_0__00336_ (640.08, 850.889)

==================  ====================  ====================  ==========
Rail                Fed over block pins   Fed at 338 crossings  Limit
==================  ====================  ====================  ==========
VDD                 0.101% (1.21 mV)      0.105% (1.26 mV)      3% (36 mV)
VSS                 0.090% (1.08 mV)      0.100% (1.19 mV)      3% (36 mV)
==================  ====================  ====================  ==========

The drop grew by 0.05 mV on VDD and 0.11 mV on VSS.
Almost all of it lies below TopMetal1, in the rails and their stacks to the
straps, as the floorplan's estimate has it, so the 200 um between feed
points along a strap adds little and the grid needs no change.

Other offsets
-------------

On the final layout (run ``closure``, 57.2 mW), the same script wrote the
feed points with the chip's straps 50 um and 100 um further north
(``--first 150 250`` and ``--first 200 300``) into configurations under
``build/``, and ``signoff run ... --only power,ir`` gave:

==================  ===============  ===============  ===============
Rail                Offset 0         Offset 50 um     Offset 100 um
                    (``closure``)    (``feed_offset   (``feed_offset
                                     _50``)           _100``)
==================  ===============  ===============  ===============
VDD                 0.134%           0.138%           0.139%
VSS                 0.103%           0.109%           0.132%
==================  ===============  ===============  ===============

The worst VSS point moves to (934, 654) at the 100 um offset, beside the
lower of the two short VSS pieces over the bank cluster (x = 922.58 um,
y = 509.67 to 662.13 um), which no chip strap crosses at that offset.

Unchecked
---------

Offsets other than these three were not run.
The drop of the chip's own TopMetal2 grid and its current density are the
chip's, and are not included.
