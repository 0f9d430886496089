Integration notes
=================

Clocks and resets
-----------------

``clk`` must come from the channelizer's clock source at twice its sample
rate (120 MHz for 60 Msample/s).
``apb_clk`` may be any clock up to 50 MHz and is treated as asynchronous.
``rst_n`` must be asserted together with the MF-TDMA scheduler's and the
channelizer's burst outputs, because the block pairs bursts with
descriptors by order and a core reset alone empties its descriptor queue.
The packet processor's stream input must be reset together with ``rst_n``
and must discard a packet that has not ended with ``out_tlast``, because
the block drops a packet in progress and starts the next one at word 0.
Outside a burst, ``smp_ready`` stays low while no descriptor is queued, so
the channelizer must be able to hold its output until the scheduler has
sent the next descriptor.
``apb_rst_n`` may be asserted alone; the block resends its configuration
and status across the crossing afterwards (see :doc:`interface`).

Scan
----

Scan shift is entered with ``test_mode`` and ``scan_en`` at 1 and both
clocks at 25 MHz from the tester.
``test_mode`` bypasses both reset synchronizers, so the tester controls
the resets directly.

Power
-----

The block's supply pins are on TopMetal1.
TopMetal2 above the block belongs to the chip and may carry the chip's
grid, which joins the block's TopMetal1 straps.
The block's own static drop is held to 3% of the supply per rail, which
the chip must add to its own drop budget.

Hand-off views
--------------

``make views`` builds the GDS, the LEF abstract, Liberty models at the slow
and fast corners, the netlist with SPEF and the SDC files.
The reference model (``model/``) and its format notes (:doc:`format`)
are part of the hand-off.
