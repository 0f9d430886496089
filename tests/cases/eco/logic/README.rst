Patch cases
===========

``base.v`` is a small base with scan flops, placed by ``base.def`` beside two
spare clusters: ``c0`` lies near the logic and ``c1`` about 1,200 um away.
``spares.json`` lists both clusters in full, while ``spares_short.json`` leaves
the XOR out of ``c0``, so the only free XOR is out of reach.

=================  ===========================================================
File               Change against ``base.v``
=================  ===========================================================
``new.v``          ``r3`` takes ``(a & b) ^ d``, ``r5`` takes the AND of
                   ``x[15:0]`` or their NOR, ``r6`` is added, ``r2`` keeps its
                   function through another structure
``new_r3.v``       ``r3`` alone, as in ``new.v``
``r3_mapped.v``    the patch of ``new_r3.v`` in spare kinds
=================  ===========================================================

The AND in ``r3``'s new logic exists in the base (``g2``, buffered by ``g3``),
so the patch must be cut there. The new ``r5`` logic differs from the base's
AND of ``x[15:0]`` in one minterm (every ``x`` low), which random patterns do
not reach, so only the solver keeps it from being cut.

The bad cases of the mapping check lie in ``../mapping``: ``mapped_wrong.v``
and ``r3_wrong.v`` compute another function, and ``mapped_kind.v`` uses a cell
that no cluster holds. ``tests/test_eco.py`` runs all of them.
