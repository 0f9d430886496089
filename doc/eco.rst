Metal-only ECO flow
===================

From release 2.1 the base layers of ``pirita_demod`` hold spare cell
clusters, and every net of the base has one free load.
A fix found after the base masks are made is therefore built from spare
cells and new wiring on Metal1 to Metal3 alone, which changes five masks:
Metal1, Via1, Metal2, Via2 and Metal3.
The flow below turns a changed RTL, or a netlist change such as a delay cell
in front of a pin, into such a layout and its reports, and the sign-off
configurations of both grades judge the result against the base.
The floorplan document gives the clusters and the integration notes give the
spare inventory for the chip team.

Inputs
------

================================  =============================================================================
Make variable                     Meaning
================================  =============================================================================
``ECO``                           name of the change, used for the work folder ``build/eco/ECO`` and new nets
``ECO_BASE``                      results folder of the routed base, ``build/flow/results`` by default
``ECO_BASE_SHA256``               sha256 of the base's ``6_final.def`` (16 hex digits or more); the flow stops
                                  when the base differs
``ECO_RTL_PATCH``                 a patch against ``rtl/`` (``patch -p1`` from the work folder), for a change of
                                  function
``ECO_INSERT``                    ``KIND:INSTANCE/PIN``, a spare of a one-input kind put between a pin and its
                                  net, for a change of timing alone
``ECO_WATCH``                     ports whose worst paths each timing report gives, ``out_tready`` by default
================================  =============================================================================

The base is the release's routed database.
``make eco-base-build ECO_BASE_COMMIT=commit`` rebuilds it from the release
commit in a clone of its own (``build/eco_base/commit``, eight threads, as
the release was built) and prints its DEF checksum, which must equal the
one that the release notes give; ``make eco`` then takes that clone's
results folder as ``ECO_BASE``.
The flow checks the checksum again and copies ``6_final.def``,
``6_final.gds``, ``6_final.v``, the synthesized netlist and the spare list
into ``build/eco/ECO/base``.

Running an ECO
--------------

.. code-block:: sh

   make eco ECO=fix1 ECO_BASE_SHA256=36118ada17d80552 ECO_RTL_PATCH=fix1.patch THREADS=4
   make eco-signoff ECO=fix1

``make eco`` runs these steps, each with its log under ``build/eco/ECO``:

#. Base: the base files are copied and their checksum is checked.
#. RTL: ``rtl/`` is copied and patched, and ``design.json`` is rewritten to
   point at the copy, for the sign-off's ``rtl`` check.
#. Synthesis: the copy is synthesized with the release's script.
   A netlist change keeps the base's synthesized netlist.
#. Patch (``scripts/eco/patch.py``): registers and outputs of the new
   netlist are paired with the base's by name.
   Every net of the new netlist is simulated on random words against the
   base's nets, with the register outputs, ports, macro outputs and clock
   gates as free inputs and ``scan_en`` and ``test_mode`` at 0, and each
   candidate pair is proved equal by a solver.
   An undecided proof counts as not equal.
   The registers whose next state differs, the added registers and the
   changed outputs form the patch, cut at every net proved equal to a base
   net, so that only new logic remains.
   The patch is then mapped onto the spare kinds, the mapped netlist is
   proved equal to the patch, and each gate is given the nearest free spare
   of its kind.
   A patch input taps, among the base nets proved equal to it, the nearest
   one with seven loads or fewer; a net that needs two new loads gets a spare
   ``buf_4``.
   An added register takes a spare ``sdfrbp_1``, which is renamed to the
   register's synthesized name, with ``SCD`` and ``SCE`` left tied low.
   Every base gate that the patch leaves unloaded has its inputs moved to the
   nearest cluster's tie-low net.
   The step writes the change list, a JSON list of pin moves, and a report.
#. Route (``scripts/eco/route_eco.py``): the change list is applied to the
   base DEF.
   Each pin that leaves a net is cut there, together with the net's wiring
   that then ends dead, back to its first branch, on Metal1 to Metal3 only.
   A cluster's tie-low net, which runs from pin to pin of its spares, is
   routed again whole when a spare leaves it.
   The new pieces are routed on Metal1 to Metal3 in a scratch layout in which
   every other net is special, so that the router can't move it, and are
   then spliced into the DEF.
   An antenna on a new piece is mended by a spare ``antennanp`` of the
   nearest cluster.
#. Checks: the layout check compares the ECO DEF with the base (same cells
   in the same places, only listed pins moved, every removed or added shape
   on Metal1 to Metal3, every touched net in one piece), and the GDS of the
   ECO is compared with the base's layer by layer.
   Either fails the run on a fault.
#. Timing: the base and the ECO are extracted as the hand-off views are and
   timed at both corners for both grades, one corner a session.

``make eco-signoff`` runs ``signoff/pirita_demod_eco.toml`` and
``signoff/pirita_demod_140_eco.toml`` with ``-D eco=ECO``, side by side.
Each adds ``[frozen]`` with the base DEF as its start, keeping
``base_layers``, ``pins``, ``pin_order`` and ``outline``, with Via3 to
TopMetal2 held; ``equiv`` compares the layout with the resynthesized netlist
and ``rtl`` with the patched RTL.
The target runs the checks that judge a layout change (``ECO_CHECKS`` in
``eco.mk``).
The testbench, coverage and mutants are left to the RTL's own release
process: a change of function needs the model and the testbench updated and
reviewed before the ECO is released, and the locked testbench can't be
changed here.
Power and drop are left out because the patch adds a handful of cells to the
base's 29,000.

The report
----------

``build/eco/ECO/report.txt`` collects:

* the registers and outputs that changed, the patch cells by kind, each
  spare used with its cluster and its distance from the centroid of its
  connections, and the equal nets used as cuts;
* each tapped or released net's loads before and after (antenna diodes
  aside, as the fanout limit counts);
* the dead gates tied off;
* for each grade and corner, the worst setup and hold slack and setup TNS of
  the base and of the ECO, the worst paths from each watched port, and the
  worst setup and hold path through every patched cell and into every moved
  pin;
* the per-layer comparison with the base's GDS, naming each changed layer
  and its changed area;
* the layout check.

A change is ready for release when both ECO configurations pass the checks
of ``eco-signoff``, every changed layer is one of the five, no tapped net
has more than eight loads, and the timing report meets both grades.

Limits
------

* The patch keeps removed registers in place; their logic stays live.
* Only changed outputs driven through a port buffer are handled.
  An added register with a preset, and a latch, are refused.
* Mapping does not weigh the clusters' stock: it keeps the best of three
  mappings (all kinds, without ``nand2_1``, without ``nor2_1``).
* The cut removes dead-ended wiring on Metal1 to Metal3 beyond the pin
  itself, and tie-low nets are routed again whole; wiring above Metal3 is
  never touched.
* An antenna is mended by a spare diode only.
  A layer change within Metal1 to Metal3 is not tried, and no trial has
  needed either.
* A used spare flop stays off the scan chains, and the report lists it as
  unscanned.
* The two trials of the release were the only designs that went through the
  flow.
